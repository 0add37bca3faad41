# boundary registers' clock leaves moved to the arrival of the tile flops that they talk to
# A top register that launches into a tile pin, or captures from one, meets a
# tile flop across the boundary, and the project holds every such pair within
# 30 ps (make boundary-skew). The tree builder balances the top's registers
# among themselves only, and in run pea_array-10 those at the boundary arrived
# from 486 to 589 ps at SS while the tile flops arrived from 532 to 578 ps:
# 790 pairs over 30 ps. Here each leaf net that clocks boundary registers is
# judged against its partners' arrival (tile clock pin plus the tile's own
# insertion, midway across the tiles that a register talks to) at SS and FF. A
# late leaf is fed from a buffer further up, as port_leaves.tcl does; an early
# one gets a chain of delay buffers at its input. The change that brings the
# leaf's worse corner nearest zero is kept.
# Needs clock_trunk.tcl, port_leaves.tcl and clock_balance.tcl before it
# (tile_insertion, tile_sta_pins and the port-leaf procedures), and the routed
# tile's database and parasitics (TILE_RESULTS).

set ::boundary_threshold 6e-12
set ::boundary_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::boundary_delay_limit 6
# The leaves are judged with the clock wires estimated at M7's resistance.
# The router lays the long clock nets on M6 and M7, whose resistance is 61%
# and 65% of M5's, and the flow's M5 estimate (wire_rc.tcl) put them up to
# twice too slow: on run pea_array-11 it missed the extracted routed arrival
# of a boundary register against its tile pin by 11.5 ps (standard deviation)
# and up to 42.5 ps. At M7 the miss was 5.8 ps (up to 21.7 ps) at SS and
# 4.4 ps at FF, with the registers 8.4 ps (SS) and 7.7 ps (FF) earlier than
# extracted on average, as their short leaf nets run on M4 and M5. The
# targets allow for that bias.
set ::boundary_clock_layer M7
set ::boundary_bias {slow 8.4e-12 fast 7.7e-12}

# {register {{tile port} ...}}: top registers in the fan-in of a tile's data inputs or the fan-out of its outputs,
# with the tile pins through which they meet the tile's flops
proc ::boundary_registers {} {
    set found {}
    foreach tile [get_cells -filter "ref_name == pe_tile"] {
        set tile_name [get_full_name $tile]
        foreach pin [get_pins -of_objects $tile] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk_core"} continue
            if {[get_property $pin direction] eq "input"} {
                set cells [get_fanin -to $pin -startpoints_only -only_cells]
            } else {
                set cells [get_fanout -from $pin -endpoints_only -only_cells]
            }
            foreach inst $cells {
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL"} continue
                set master [$db_inst getMaster]
                if {![$master isSequential] || [$master getName] eq "pe_tile" || [$master getType] ne "CORE"} continue
                dict lappend found [$db_inst getName] [list $tile_name $port]
            }
        }
    }
    return $found
}

# {port {slow seconds fast seconds}}: each tile port's registers against the tile's mean register latency,
# from the routed tile timed alone (tile_port_latency.tcl, in a session of its own)
proc ::boundary_port_latency {} {
    set out $::env(RESULTS_DIR)/4_tile_port_latency.tsv
    set libs {}
    foreach {corner list} [list SLOW $::env(SLOW_LIB_FILES) FAST $::env(FAST_LIB_FILES)] {
        set ::env(TILE_LATENCY_${corner}_LIBS) [lmap lib $list {if {[string match */pe_tile_* $lib]} continue; set lib}]
    }
    set ::env(TILE_LATENCY_DB) $::env(TILE_RESULTS)/6_final.odb
    set ::env(TILE_LATENCY_SPEF) $::env(TILE_RESULTS)/6_final.spef
    set ::env(TILE_LATENCY_OUT) $out
    file delete -force $out
    exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(TOP_FLOW)/tile_port_latency.tcl \
        > $::env(LOG_DIR)/4_tile_port_latency.log 2>@1
    set table {}
    set handle [open $out]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line \t] port count slow fast
        dict set table $port [dict create slow [expr {$slow * 1e-12}] fast [expr {$fast * 1e-12}]]
    }
    close $handle
    if {![dict exists $table *]} {
        error "boundary_leaves: $out has no mean row"
    }
    set mean [dict get $table *]
    set result {}
    dict for {port times} $table {
        if {$port eq "*"} continue
        dict set result $port [dict create slow [expr {[dict get $times slow] - [dict get $mean slow]}] \
            fast [expr {[dict get $times fast] - [dict get $mean fast]}]]
    }
    puts "tile port latency: [dict size $result] ports, from $out"
    return $result
}

# {corner seconds} at a clock pin, midway between early and late
proc ::boundary_pin_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return ""
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals clk_core]} {
        return ""
    }
    return [dict get $arrivals clk_core]
}

# {corner seconds}: the tile flops that a register meets, midway across them: each tile pin's arrival plus the
# tile's insertion and its port's difference from the tile's mean latency, less the estimate's bias
proc ::boundary_target {partners tile_insertion port_latency} {
    set target {}
    foreach corner {slow fast} {
        set times {}
        foreach partner $partners {
            lassign $partner tile port
            set offset [expr {[dict exists $port_latency $port] ? [dict get $port_latency $port $corner] : 0.0}]
            lappend times [expr {[::pin_arrival [sta::find_pin $tile/clk_core] $corner] + [dict get $tile_insertion $corner] + $offset}]
        }
        dict set target $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - [dict get $::boundary_bias $corner]}]
    }
    return $target
}

# {slow fast}: mean offset of a leaf's boundary registers from their targets
proc ::boundary_leaf_offsets {registers targets} {
    sta::worst_slack_cmd max
    set result {}
    foreach corner {slow fast} {
        set total 0.0
        set count 0
        foreach register $registers {
            set arrival [::boundary_pin_arrival $register/CLK]
            if {$arrival eq ""} continue
            set total [expr {$total + [dict get $arrival $corner] - [dict get $targets $register $corner]}]
            incr count
        }
        lappend result [expr {$count ? $total / $count : 0.0}]
    }
    return $result
}

proc ::boundary_worse {offsets} {
    lassign $offsets slow fast
    return [expr {abs($slow) > abs($fast) ? $slow : $fast}]
}

# a chain of count delay buffers ahead of the leaf buffer; returns the new buffers
proc ::boundary_delay_chain {leaf count tag} {
    set block [ord::get_db_block]
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [$input getAvgXY] ok x y
    set added {}
    for {set i 1} {$i <= $count} {incr i} {
        set name boundary_delay_${tag}_$i
        set inst [odb::dbInst_create $block $::boundary_delay_master $name]
        $inst setLocation [expr {int($x) - [$::boundary_delay_master getWidth] / 2}] [expr {int($y) - [$::boundary_delay_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        lappend added $inst
        set feed $net
    }
    $input disconnect
    $input connect $feed
    return $added
}

set block [ord::get_db_block]
set boundary [::boundary_registers]
set boundary_port_latency [::boundary_port_latency]
set_wire_rc -clock -layer $::boundary_clock_layer
estimate_parasitics -placement
sta::worst_slack_cmd max
set boundary_targets {}
set boundary_leaves {}
dict for {register partners} $boundary {
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set boundary_targets $register [::boundary_target [lsort -unique $partners] $tile_insertion $boundary_port_latency]
    dict lappend boundary_leaves [[$clock_pin getNet] getName] $register
}
puts "boundary registers [dict size $boundary_targets] on [dict size $boundary_leaves] leaves"

# every boundary register against its own target; returns the count over 15 ps at the worse corner
proc ::boundary_report {boundary_leaves boundary_targets label} {
    sta::worst_slack_cmd max
    set worst_over 0
    foreach corner {slow fast} {
        set worst 0.0
        set over 0
        set measured 0
        dict for {leaf_net registers} $boundary_leaves {
            foreach register $registers {
                set arrival [::boundary_pin_arrival $register/CLK]
                if {$arrival eq ""} continue
                incr measured
                set offset [expr {[dict get $arrival $corner] - [dict get $boundary_targets $register $corner]}]
                set worst [expr {max($worst, abs($offset))}]
                if {abs($offset) > 15e-12} {
                    incr over
                }
            }
        }
        puts [format "%s: %d registers measured, worst %.1f ps from its tiles at %s, %d over 15 ps" \
            $label $measured [expr {$worst * 1e12}] $corner $over]
        set worst_over [expr {max($worst_over, $over)}]
    }
    return $worst_over
}

# The leaves are judged in passes. A feed loads the buffer that it hangs from,
# and so slows every leaf below it, some of them judged before: in run
# pea_array-12 the one pass left row 2's near_full register 45 ps late on this
# same estimate (a delay buffer chosen for it, then its feeding buffers
# loaded by later feeds), and routed it was 51 ps late. Each later pass
# judges again every leaf still outside the threshold, from the state that
# the passes before left: a leaf's own delay chain is taken out first and
# its count chosen again, zero included.
# A later pass takes only the leaves over 15 ps: one delay buffer is about
# 24 ps at SS and 10 ps at FF, so most leaves stay a few ps outside the first
# pass's threshold whatever the count, and judging them again took about 25 s
# a leaf without a change (run pea_array-13c).
set ::boundary_passes 3
set ::boundary_pass_threshold 15e-12
set boundary_added {}
set ::boundary_chains {}
set ::boundary_leaf_chain {}
set boundary_count 0
set boundary_moved 0
for {set pass 1} {$pass <= $::boundary_passes} {incr pass} {
estimate_parasitics -placement
sta::worst_slack_cmd max
set pass_moved 0
dict for {leaf_net registers} $boundary_leaves {
    set net [$block findNet $leaf_net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        if {$pass == 1} {
            puts "boundary leaf $leaf_net: driven by [[$leaf getMaster] getName], left as it is"
        }
        continue
    }
    set before [::boundary_leaf_offsets $registers $boundary_targets]
    set worse [::boundary_worse $before]
    if {abs($worse) <= ($pass == 1 ? $::boundary_threshold : $::boundary_pass_threshold)} continue
    # a chain from an earlier pass is taken out, and kept as the choice to beat
    set current {}
    if {[dict exists $::boundary_leaf_chain $leaf_net]} {
        lassign [dict get $::boundary_leaf_chain $leaf_net] chain_feed chain_names
        set current [list $worse delay [llength $chain_names]]
        set boundary_added [lmap name $boundary_added {if {$name in $chain_names} continue; set name}]
        ::port_leaf_undo $leaf $chain_feed [lmap name $chain_names {$block findInst $name}]
        dict unset ::boundary_leaf_chain $leaf_net
        estimate_parasitics -placement
        set before [::boundary_leaf_offsets $registers $boundary_targets]
        set worse [::boundary_worse $before]
    }
    set old_net [[$leaf findITerm A] getNet]
    # {worse offset, kind, level or count}
    set best [list $worse none 0]
    if {[llength $current] && abs([lindex $current 0]) < abs($worse)} {
        set best $current
    }
    if {$worse > 0} {
        set level 0
        foreach source [::port_leaf_ancestors $leaf] {
            incr level
            if {$level == 1} continue
            set added [::port_leaf_feed $leaf $source b$boundary_count]
            estimate_parasitics -placement
            set trial [::boundary_worse [::boundary_leaf_offsets $registers $boundary_targets]]
            ::port_leaf_undo $leaf $old_net $added
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial feed $level]
            }
            if {$trial < 0} break
        }
        if {[llength $current] && [lindex $current 2] > 1} {
            # a shorter chain than before
            set count [expr {[lindex $current 2] - 1}]
            set added [::boundary_delay_chain $leaf $count b$boundary_count]
            estimate_parasitics -placement
            set trial [::boundary_worse [::boundary_leaf_offsets $registers $boundary_targets]]
            ::port_leaf_undo $leaf $old_net $added
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial delay $count]
            }
        }
    } else {
        # one buffer first, then the count that its delay suggests and its neighbours
        # Most early leaves are the FIFO entries' gated leaves, alike in driver and offset, so in the first
        # pass a chain found for one is reused for the next leaf of the same kind without trials.
        set kind_key [list [[$leaf getMaster] getName] [expr {round([lindex $before 0] / 4e-12)}] \
            [expr {round([lindex $before 1] / 4e-12)}]]
        set queue 1
        if {$pass == 1 && [dict exists $::boundary_chains $kind_key]} {
            set best [list [dict get $::boundary_chains $kind_key after] delay [dict get $::boundary_chains $kind_key count]]
            set queue {}
        }
        if {[llength $current]} {
            lappend queue [expr {[lindex $current 2] - 1}] [expr {[lindex $current 2] + 1}]
        }
        set tried {}
        while {[llength $queue]} {
            set count [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$count < 1 || $count > $::boundary_delay_limit || [dict exists $tried $count]} continue
            set added [::boundary_delay_chain $leaf $count b$boundary_count]
            estimate_parasitics -placement
            set trial [::boundary_worse [::boundary_leaf_offsets $registers $boundary_targets]]
            ::port_leaf_undo $leaf $old_net $added
            dict set tried $count $trial
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial delay $count]
            }
            if {$count == 1 && $trial < -$::boundary_threshold} {
                set step [expr {max($trial - $worse, 1e-12)}]
                set estimate [expr {int(round(-$worse / $step))}]
                lappend queue $estimate
            } elseif {$trial < -$::boundary_threshold} {
                lappend queue [expr {$count + 1}]
            } elseif {$trial > $::boundary_threshold} {
                lappend queue [expr {$count - 1}]
            }
        }
    }
    lassign $best after kind amount
    if {$kind eq "feed"} {
        set source [lindex [::port_leaf_ancestors $leaf] [expr {$amount - 1}]]
        lappend boundary_added {*}[lmap inst [::port_leaf_feed $leaf $source b$boundary_count] {$inst getName}]
        ::port_leaf_prune $old_net
        incr pass_moved
    } elseif {$kind eq "delay"} {
        set added [::boundary_delay_chain $leaf $amount b$boundary_count]
        lappend boundary_added {*}[lmap inst $added {$inst getName}]
        dict set ::boundary_leaf_chain $leaf_net [list $old_net [lmap inst $added {$inst getName}]]
        if {!([llength $current] && $amount == [lindex $current 2])} {
            incr pass_moved
        }
        if {$pass == 1 && ![dict exists $::boundary_chains $kind_key]} {
            dict set ::boundary_chains $kind_key [dict create count $amount after $after]
        }
    } elseif {[llength $current]} {
        incr pass_moved
    }
    incr boundary_count
    puts [format "boundary leaf %s (%d registers, pass %d): %+.1f / %+.1f ps at SS / FF%s, %s %d, worse corner now %+.1f ps" \
        $leaf_net [llength $registers] $pass [expr {[lindex $before 0] * 1e12}] [expr {[lindex $before 1] * 1e12}] \
        [expr {[llength $current] ? " without its [lindex $current 2] delay buffers" : ""}] \
        $kind $amount [expr {$after * 1e12}]]
}
incr boundary_moved $pass_moved
estimate_parasitics -placement
::boundary_report $boundary_leaves $boundary_targets "boundary leaves, pass $pass: $pass_moved leaves changed"
if {!$pass_moved} break
}
puts "boundary leaves: $boundary_moved changes in $boundary_count judgements"

# boundary registers split from a shared late leaf
# A leaf that also clocks port registers hangs below the port-leaf chain that
# port_leaves.tcl built for them, whose buffers are held, so the passes above
# find no buffer further up to feed it from and leave it as it is. In run
# pea_array-16 row 3's near_full register shared such a leaf
# (clknet_leaf_42_clk_core_regs) with three port registers of row 2's output
# FIFO: the port registers wanted it 44 ps later than the tree gave, near_full
# wanted it 50 ps earlier, and once routed near_full was clocked 38.5 ps after
# the tile that feeds it at FF. Here the boundary registers of an ungated leaf
# that is still later than the threshold at the worse corner, and that clocks
# other sinks too, move to a buffer of their own at their centroid. That buffer
# is fed from the leaf's own input or from a buffer further up (held ones
# included), through a chain as port_leaves.tcl lays it, and the feed that
# brings the registers nearest their tiles is kept if it gains at least 5 ps.
set ::boundary_split_threshold 20e-12
set ::boundary_split_gain 5e-12
set ::boundary_split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# the buffers above a leaf buffer to the register tree's root, held ones included, nearest first
proc ::boundary_split_sources {leaf} {
    set found {}
    set inst $leaf
    while {[llength $found] < 8} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend found $inst
    }
    return $found
}

proc ::boundary_split_undo {split registers leaf_net} {
    set net [[$split findITerm Y] getNet]
    foreach register $registers {
        set iterm [[[ord::get_db_block] findInst $register] findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    odb::dbInst_destroy $split
    odb::dbNet_destroy $net
}

set port_net [$block findNet clk_core]
set boundary_splits 0
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach leaf_net [dict keys $boundary_leaves] {
    set registers [dict get $boundary_leaves $leaf_net]
    set net [$block findNet $leaf_net]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || ![::ungated $net $port_net]} continue
    if {[llength [$net getITerms]] <= [llength $registers] + 1} continue
    set before [::boundary_leaf_offsets $registers $boundary_targets]
    set worse [::boundary_worse $before]
    if {$worse <= $::boundary_split_threshold} continue
    # the new buffer at the registers' centroid, first on the leaf's own input
    set sx 0.0
    set sy 0.0
    foreach register $registers {
        lassign [[[$block findInst $register] findITerm CLK] getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set sx [expr {int($sx / [llength $registers])}]
    set sy [expr {int($sy / [llength $registers])}]
    set name boundary_split_$boundary_splits
    set split [odb::dbInst_create $block $::boundary_split_master $name]
    $split setLocation [expr {$sx - [$::boundary_split_master getWidth] / 2}] [expr {$sy - [$::boundary_split_master getHeight] / 2}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$split findITerm Y] connect $split_net
    set leaf_input [[$leaf findITerm A] getNet]
    [$split findITerm A] connect $leaf_input
    foreach register $registers {
        set iterm [[$block findInst $register] findITerm CLK]
        $iterm disconnect
        $iterm connect $split_net
    }
    # {worse offset, level, extra}: level 0 is the leaf's own input, level n the output of the nth buffer above
    # the leaf; extra is the number of chain buffers beyond those that the distance asks for. A feed that comes
    # out early takes up to three extra buffers, as port_leaves.tcl does, since the buffers above a leaf lie
    # about 25 ps apart at SS and a leaf's boundary registers can want a time between two of them. A feed
    # from higher up also loads the buffers above it and so moves the port registers below them; the ECO
    # stage holds those within the port aim on the extraction (clock_trim.tcl, port registers).
    set sources [::boundary_split_sources $leaf]
    estimate_parasitics -placement
    set best [list [::boundary_worse [::boundary_leaf_offsets $registers $boundary_targets]] 0 0]
    set level 0
    foreach source [lrange $sources 1 end] {
        incr level
        set early 0
        foreach extra {0 1 2 3} {
            set added [::port_leaf_feed $split $source s${boundary_splits}_$level $extra]
            estimate_parasitics -placement
            set trial [::boundary_worse [::boundary_leaf_offsets $registers $boundary_targets]]
            ::port_leaf_undo $split $leaf_input $added
            puts [format "  %s: split fed from %s (%d buffers) %+.1f ps" $leaf_net [$source getName] [llength $added] \
                [expr {$trial * 1e12}]]
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial $level $extra]
            }
            if {$trial >= 0} break
            set early 1
        }
        # each level further up is earlier still
        if {$early} break
    }
    lassign $best after level extra
    if {abs($after) > abs($worse) - $::boundary_split_gain} {
        ::boundary_split_undo $split $registers $net
        puts [format "boundary leaf %s (%d registers): %+.1f / %+.1f ps at SS / FF, no split gains %.0f ps (best %+.1f ps)" \
            $leaf_net [llength $registers] [expr {[lindex $before 0] * 1e12}] [expr {[lindex $before 1] * 1e12}] \
            [expr {$::boundary_split_gain * 1e12}] [expr {$after * 1e12}]]
        continue
    }
    set feed_names {}
    if {$level > 0} {
        set source [lindex $sources $level]
        set feed_names [lmap inst [::port_leaf_feed $split $source s$boundary_splits $extra] {$inst getName}]
        lappend boundary_added {*}$feed_names
    }
    lappend boundary_added $name
    dict unset boundary_leaves $leaf_net
    dict set boundary_leaves ${name}_net $registers
    incr boundary_splits
    estimate_parasitics -placement
    set now [::boundary_leaf_offsets $registers $boundary_targets]
    puts [format "boundary leaf %s (%d registers): %+.1f / %+.1f ps at SS / FF, split to %s fed from %s with %d buffers, now %+.1f / %+.1f ps" \
        $leaf_net [llength $registers] [expr {[lindex $before 0] * 1e12}] [expr {[lindex $before 1] * 1e12}] \
        $name [expr {$level ? [[lindex $sources $level] getName] : "the leaf's input"}] [llength $feed_names] \
        [expr {[lindex $now 0] * 1e12}] [expr {[lindex $now 1] * 1e12}]]
}
estimate_parasitics -placement
::boundary_report $boundary_leaves $boundary_targets "boundary leaves after $boundary_splits splits"
global_connect
# (by name, since a later feed can remove a feed chain of an earlier pass)
foreach name $boundary_added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
# the flow's own estimate again for what follows
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
