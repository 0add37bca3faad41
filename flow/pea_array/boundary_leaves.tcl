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
# (tile_insertion, tile_sta_pins and the port-leaf procedures).

set ::boundary_threshold 6e-12
set ::boundary_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::boundary_delay_limit 6

# {register {tile ...}}: top registers in the fan-in of a tile's data inputs or the fan-out of its outputs
proc ::boundary_registers {} {
    set found {}
    foreach tile [get_cells -filter "ref_name == pe_tile"] {
        set tile_name [get_full_name $tile]
        set inputs [get_pins -of_objects $tile -filter "direction == input"]
        set inputs [lmap pin $inputs {if {[get_property $pin lib_pin_name] eq "clk_core"} continue; set pin}]
        set outputs [get_pins -of_objects $tile -filter "direction == output"]
        foreach inst [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                          [get_fanout -from $outputs -endpoints_only -only_cells]] {
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL"} continue
            set master [$db_inst getMaster]
            if {![$master isSequential] || [$master getName] eq "pe_tile" || [$master getType] ne "CORE"} continue
            set name [$db_inst getName]
            if {![dict exists $found $name] || $tile_name ni [dict get $found $name]} {
                dict lappend found $name $tile_name
            }
        }
    }
    return $found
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

# {corner seconds}: the flops of each tile, midway across the tiles named
proc ::boundary_target {tiles tile_insertion} {
    set target {}
    foreach corner {slow fast} {
        set times [lmap tile $tiles {
            expr {[::pin_arrival [sta::find_pin $tile/clk_core] $corner] + [dict get $tile_insertion $corner]}
        }]
        dict set target $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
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
set boundary_targets {}
set boundary_leaves {}
dict for {register tiles} $boundary {
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set boundary_targets $register [::boundary_target $tiles $tile_insertion]
    dict lappend boundary_leaves [[$clock_pin getNet] getName] $register
}
estimate_parasitics -placement
puts "boundary registers [dict size $boundary_targets] on [dict size $boundary_leaves] leaves"

set boundary_added {}
set ::boundary_chains {}
set boundary_count 0
set boundary_moved 0
dict for {leaf_net registers} $boundary_leaves {
    set net [$block findNet $leaf_net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        puts "boundary leaf $leaf_net: driven by [[$leaf getMaster] getName], left as it is"
        continue
    }
    set before [::boundary_leaf_offsets $registers $boundary_targets]
    set worse [::boundary_worse $before]
    if {abs($worse) <= $::boundary_threshold} continue
    set old_net [[$leaf findITerm A] getNet]
    # {worse offset, kind, level or count}
    set best [list $worse none 0]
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
    } else {
        # one buffer first, then the count that its delay suggests and its neighbours
        # Most early leaves are the FIFO entries' gated leaves, alike in driver and offset, so a chain found for
        # one is reused for the next leaf of the same kind without trials.
        set kind_key [list [[$leaf getMaster] getName] [expr {round([lindex $before 0] / 4e-12)}] \
            [expr {round([lindex $before 1] / 4e-12)}]]
        if {[dict exists $::boundary_chains $kind_key]} {
            set best [list [dict get $::boundary_chains $kind_key after] delay [dict get $::boundary_chains $kind_key count]]
        }
        set tried {}
        set queue [expr {[lindex $best 1] eq "delay" ? "" : 1}]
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
        lappend boundary_added {*}[::port_leaf_feed $leaf $source b$boundary_count]
        ::port_leaf_prune $old_net
        incr boundary_moved
    } elseif {$kind eq "delay"} {
        lappend boundary_added {*}[::boundary_delay_chain $leaf $amount b$boundary_count]
        incr boundary_moved
        if {![dict exists $::boundary_chains $kind_key]} {
            dict set ::boundary_chains $kind_key [dict create count $amount after $after]
        }
    }
    incr boundary_count
    puts [format "boundary leaf %s (%d registers): %+.1f / %+.1f ps at SS / FF, %s %d, worse corner now %+.1f ps" \
        $leaf_net [llength $registers] [expr {[lindex $before 0] * 1e12}] [expr {[lindex $before 1] * 1e12}] \
        $kind $amount [expr {$after * 1e12}]]
}
estimate_parasitics -placement

# every boundary register against its own target, after the moves
sta::worst_slack_cmd max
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
    puts [format "boundary leaves moved: %d of %d judged; %d registers measured, worst %.1f ps from its tiles at %s, %d over 15 ps" \
        $boundary_moved $boundary_count $measured [expr {$worst * 1e12}] $corner $over]
}
global_connect
foreach inst $boundary_added {
    $inst setDoNotTouch 1
}
