# boundary clock trim on the extracted routed database
# make boundary-skew holds every register pair across a tile boundary within
# 30 ps at SS and at FF. boundary_leaves.tcl moves the top's boundary leaves
# on the placement estimate, but in run pea_array-11 that estimate and the
# routed extraction differed by up to 40 ps on a leaf against its tile's pin
# (the global-route estimate by up to 60 ps), so that 378 pairs ended over the
# limit at SS: column 3's distribution registers 56 ps early, the row FIFOs'
# control registers up to 62 ps late. Here the leaves are judged by the same
# flat timing that the check runs, on this database's extraction, and moved in
# two steps, after which the port registers are held:
# 1. structure: a late leaf loses buffers from the chain that feeds it alone
#    (delay buffers and port-leaf buffers that the tree stage added); an early
#    leaf gets BUFx2 delay buffers at its input. The nets that change are
#    routed again incrementally and the database is extracted anew.
# 2. threshold voltage: the buffers that clock one leaf alone are swapped to
#    their SLVT or RVT twins, judged exactly on the new extraction, since a
#    swap keeps footprint and pins.
#    A leaf still outside the aim then takes a swap further up, at a buffer
#    that clocks other leaves too (step 3), unless it takes another boundary
#    leaf near the limit or a port register outside the port aim.
# 3. port registers (step 4): the buffers that clock a port leaf alone are
#    swapped alike where its port registers lie outside the port aim of the
#    mean register arrival, which sign-off's clocks check holds within 50 ps.
# Sourced by route_eco.tcl, which provides the extraction, the routing and
# the corner-limited port budgets.

set ::trim_aim [expr {[info exists ::env(CLOCK_TRIM_AIM_PS)] ? $::env(CLOCK_TRIM_AIM_PS) * 1e-12 : 20e-12}]
set ::trim_limit 30e-12
set ::trim_delay_master BUFx2_ASAP7_75t_L
set ::trim_delay_limit 4
# setup kept at SS on the paths of a moved leaf's registers
set ::trim_setup_keep 5e-12
# how close to the limit a shared swap (step 3) may take the other boundary leaves below it
set ::trim_shared_margin 3e-12
set ::trim_python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# Port registers, held within this of the mean register arrival at SS and FF on this extraction
# (sign-off's clocks check holds them within 50 ps at every corner, on its own extraction)
set ::trim_port_aim [expr {[info exists ::env(CLOCK_TRIM_PORT_AIM_PS)] ? $::env(CLOCK_TRIM_PORT_AIM_PS) * 1e-12 : 35e-12}]

# {corner seconds} at a pin of the clock network, midway between early and late
proc ::trim_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_trim: no pin $pin_name"
    }
    # the timing is brought up to date first, since a swap leaves the arrivals stale
    # (vertex_worst_arrival_path alone left them unchanged, run pea_array-12s)
    set vertex [lindex [$pin vertices] 0]
    sta::find_timing_cmd 0
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core]} {
        error "clock_trim: no clk_core arrival at $pin_name"
    }
    return [dict get $arrivals clk_core]
}

# the flat boundary-skew run of make boundary-skew on this database
# returns {top clock pin {slow {arrival partners} fast {arrival partners}}}, in seconds
proc ::trim_flat {tag spef} {
    set netlist $::env(RESULTS_DIR)/5_2_trim_$tag.v
    write_verilog $netlist -remove_cells [find_physical_only_masters]
    set out $::env(REPORTS_DIR)/5_2_trim_$tag
    file delete -force $out
    set command [list $::trim_python scripts/flat_timing.py --check skew --top-netlist $netlist --top-spef $spef \
        --tile-netlist $::env(TILE_RESULTS)/6_final.v --tile-spef $::env(TILE_RESULTS)/6_final.spef \
        --func-sdc $::env(TOP_SDC) --config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/pea_array/config.mk"}] --skew-limit 30 --out $out \
        --threads $::env(NUM_CORES)]
    # the check exits 1 while pairs are over the limit; its reports are read either way
    catch {exec {*}$command > $::env(LOG_DIR)/5_2_trim_$tag.log 2>@1}
    set found {}
    foreach {corner name} {slow SS fast FF} {
        set log_file $out/skew_$name.log
        set report_file $out/skew_$name.rpt
        if {![file exists $log_file] || ![file exists $report_file]} {
            error "clock_trim: the flat skew run wrote no $report_file (see $::env(LOG_DIR)/5_2_trim_$tag.log)"
        }
        set log [open $log_file]
        set text [read $log]
        close $log
        if {![regexp "FIGURE boundary_pairs_$name (\\d+)" $text -> pairs]} {
            error "clock_trim: no pair count in $log_file"
        }
        set report [open $report_file]
        set rows 0
        while {[gets $report line] >= 0} {
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(top_to_tile|tile_to_top|tile_to_tile)\s+(\S+)\s+(\S+)\s*$} \
                    $line -> skew launch capture kind launch_pin capture_pin]} continue
            incr rows
            if {$kind eq "tile_to_tile"} continue
            if {$kind eq "top_to_tile"} {
                lassign [list $launch_pin [expr {$launch * 1e-12}] [expr {$capture * 1e-12}]] top arrival partner
            } else {
                lassign [list $capture_pin [expr {$capture * 1e-12}] [expr {$launch * 1e-12}]] top arrival partner
            }
            dict set found $top $corner arrival $arrival
            # (dict lappend takes one key only: with two it kept the last partner of each register alone,
            # so that each window allowed for the pair nearest in skew, runs pea_array-12s to 12y)
            set partners [expr {[dict exists $found $top $corner.partners] ? [dict get $found $top $corner.partners] : {}}]
            lappend partners $partner
            dict set found $top $corner.partners $partners
        }
        close $report
        if {$rows != $pairs} {
            error "clock_trim: $report_file has $rows pair lines, its log counts $pairs"
        }
        regexp "FIGURE boundary_skew_ps_$name (\[-0-9.\]+)" $text -> worst
        regexp "FIGURE boundary_skew_over_$name (\\d+)" $text -> over
        puts $::eco_report [format "  flat boundary skew (%s) at %s: worst %.1f ps, %d of %d pairs over 30 ps" $tag $name $worst $over $pairs]
    }
    return $found
}

# {leaf net {registers {corner {low high}}}}: the shift that brings every pair of a leaf's registers within the aim
# (or within another skew, where one is given)
proc ::trim_leaves {flat {aim ""}} {
    if {$aim eq ""} {
        set aim $::trim_aim
    }
    set block [ord::get_db_block]
    set leaves {}
    dict for {top record} $flat {
        set register [string range $top 0 end-4]
        set inst [sta::sta_to_db_inst [sta::find_instance $register]]
        if {$inst eq "NULL" || $inst eq ""} {
            error "clock_trim: no instance $register"
        }
        set net [[$inst findITerm CLK] getNet]
        foreach corner {slow fast} {
            set partners [dict get $record $corner.partners]
            set arrival [dict get $record $corner arrival]
            set low [expr {[tcl::mathfunc::max {*}$partners] - $aim - $arrival}]
            set high [expr {[tcl::mathfunc::min {*}$partners] + $aim - $arrival}]
            if {$low > $high} {
                set low [expr {($low + $high) / 2}]
                set high $low
            }
            if {[dict exists $leaves [$net getName] window $corner]} {
                lassign [dict get $leaves [$net getName] window $corner] old_low old_high
                set low [expr {max($low, $old_low)}]
                set high [expr {min($high, $old_high)}]
            }
            dict set leaves [$net getName] window $corner [list $low $high]
        }
        dict set leaves [$net getName] registers [$inst getName] $inst
    }
    # the registers as a list
    dict for {name record} $leaves {
        dict set leaves $name registers [dict values [dict get $record registers]]
    }
    return $leaves
}

# how far a shift falls outside a window, the worse corner; the distance from the middle breaks ties
proc ::trim_miss {window shift} {
    set miss 0.0
    set centre 0.0
    foreach corner {slow fast} {
        lassign [dict get $window $corner] low high
        set x [dict get $shift $corner]
        if {$low > $high} {
            set middle [expr {($low + $high) / 2}]
            set low $middle
            set high $middle
        }
        set miss [expr {max($miss, $low - $x, $x - $high)}]
        set centre [expr {$centre + abs($x - ($low + $high) / 2)}]
    }
    return [list [expr {max($miss, 0.0)}] $centre]
}

proc ::trim_better {a b} {
    lassign $a miss_a centre_a
    lassign $b miss_b centre_b
    if {$miss_a < $miss_b - 0.5e-12} { return 1 }
    if {$miss_a > $miss_b + 0.5e-12} { return 0 }
    return [expr {$centre_a < $centre_b - 0.5e-12}]
}

# the leaf buffer of a leaf net, or "" where the leaf is driven otherwise
proc ::trim_leaf_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clk_trunk_* [$inst getName]]} { return "" }
    return $inst
}

# the buffers above inst that feed it alone, nearest first, up to a clock gate, a fork or the trunk
proc ::trim_chain {inst} {
    set chain {}
    set current $inst
    while {1} {
        set net [[::trim_input $current] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr sinks }
        }
        if {$sinks != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {![regexp {^BUF} $master] || [string match clk_trunk_* [$above getName]]} break
        lappend chain $above
        set current $above
    }
    return $chain
}

# {slow seconds fast seconds}: the delay from a buffer's input to its output
proc ::trim_stage_delay {inst} {
    set name [$inst getName]
    set in [::trim_arrival $name/A]
    set out [::trim_arrival $name/Y]
    return [dict create slow [expr {[dict get $out slow] - [dict get $in slow]}] \
        fast [expr {[dict get $out fast] - [dict get $in fast]}]]
}

# the delay of one trim buffer ahead of a leaf buffer, and of one ahead of another, from those in the design
proc ::trim_delay_steps {} {
    set block [ord::get_db_block]
    set into_leaf {slow {} fast {}}
    set into_delay {slow {} fast {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::trim_delay_master} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set sinks [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
        if {[llength $sinks] != 1} continue
        set sink_master [[[lindex $sinks 0] getInst] getMaster]
        set delay [::trim_stage_delay $inst]
        if {[$sink_master getName] eq $::trim_delay_master} {
            foreach corner {slow fast} { dict lappend into_delay $corner [dict get $delay $corner] }
        } elseif {[regexp {^BUF} [$sink_master getName]]} {
            foreach corner {slow fast} { dict lappend into_leaf $corner [dict get $delay $corner] }
        }
    }
    set steps {}
    foreach {kind values fallback} [list leaf $into_leaf {slow 40e-12 fast 26e-12} delay $into_delay {slow 24e-12 fast 14e-12}] {
        foreach corner {slow fast} {
            set list [lsort -real [dict get $values $corner]]
            set value [expr {[llength $list] >= 3 ? [lindex $list [expr {[llength $list] / 2}]] : [dict get $fallback $corner]}]
            dict set steps $kind $corner $value
        }
        puts $::eco_report [format "  a %s ahead of a %s takes %.1f ps at SS, %.1f ps at FF (median of %d in the design)" \
            $::trim_delay_master [expr {$kind eq "leaf" ? "leaf buffer" : "delay buffer"}] \
            [expr {[dict get $steps $kind slow] * 1e12}] [expr {[dict get $steps $kind fast] * 1e12}] [llength [dict get $values slow]]]
    }
    return $steps
}

# worst setup slack at SS of the paths that a leaf's registers launch and capture
proc ::trim_setup_sides {registers} {
    set cells [lmap inst $registers {sta::find_instance [$inst getName]}]
    set launch 1.0
    set capture 1.0
    foreach end [find_timing_paths -path_delay max -corner slow -from $cells -group_path_count 1] {
        set launch [expr {min($launch, [$end slack])}]
    }
    foreach end [find_timing_paths -path_delay max -corner slow -to $cells -group_path_count 1] {
        set capture [expr {min($capture, [$end slack])}]
    }
    return [list $launch $capture]
}

# a chain of count delay buffers ahead of the leaf buffer, placed at its input; returns the new buffers
proc ::trim_insert_delay {leaf count tag} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trim_delay_master]
    set input [::trim_input $leaf]
    set feed [$input getNet]
    lassign [$input getAvgXY] ok x y
    set added {}
    for {set i 1} {$i <= $count} {incr i} {
        set name clock_trim_${tag}_$i
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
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

# every register that a clock net reaches, through buffers and clock gates
proc ::trim_registers_below {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [[$iterm getMTerm] getName]
            if {[regexp {^ICG} [$master getName]]} {
                if {$name ne "CLK"} continue
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
            } else {
                if {[$master isSequential] && $name eq "CLK"} {
                    lappend found $inst
                }
                continue
            }
            if {$output ne "NULL"} {
                lappend stack $output
            }
        }
    }
    return $found
}

# the clock input of a trim node: A of a buffer, CLK of a clock gate
proc ::trim_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

# the buffers above a node, nearest first, up to the trunk, a port or a clock gate
proc ::trim_ancestors {inst limit} {
    set found {}
    set current $inst
    while {[llength $found] < $limit} {
        set net [[::trim_input $current] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        if {![regexp {^BUF} [[$above getMaster] getName]] || [string match clk_trunk_* [$above getName]]} break
        lappend found $above
        set current $above
    }
    return $found
}

# the clock gate above a leaf buffer, through buffers, or ""
proc ::trim_gate_of {leaf} {
    set current $leaf
    while {1} {
        set net [[::trim_input $current] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[regexp {^ICG} $master]} { return $above }
        if {![regexp {^BUF} $master] || [string match clk_trunk_* [$above getName]]} { return "" }
        set current $above
    }
}

proc ::trim_intersect {windows} {
    set result {}
    foreach corner {slow fast} {
        set low -1.0
        set high 1.0
        foreach window $windows {
            lassign [dict get $window $corner] a b
            set low [expr {max($low, $a)}]
            set high [expr {min($high, $b)}]
        }
        dict set result $corner [list $low $high]
    }
    return $result
}

proc ::trim_empty {window} {
    foreach corner {slow fast} {
        lassign [dict get $window $corner] low high
        if {$low > $high} { return 1 }
    }
    return 0
}

proc ::trim_less {window shift} {
    set result {}
    foreach corner {slow fast} {
        lassign [dict get $window $corner] low high
        set x [dict get $shift $corner]
        dict set result $corner [list [expr {$low - $x}] [expr {$high - $x}]]
    }
    return $result
}

# the best move at a node (a leaf buffer or a clock gate) for a window, or kind none:
# a chain of delay buffers at its input, or its input fed from a buffer further up
proc ::trim_choose {node window registers first_step next_step} {
    set none [::trim_miss $window {slow 0.0 fast 0.0}]
    lassign [::trim_setup_sides $registers] launch_setup capture_setup
    set candidates {}
    set input [::trim_input $node]
    set here [::trim_arrival "[$node getName]/[[$input getMTerm] getName]"]
    set level 0
    foreach above [::trim_ancestors $node 3] {
        incr level
        if {$level == 1} continue
        # fed from the output of the buffer that drives the one above: the levels in between are skipped
        set source [::trim_arrival "[$above getName]/Y"]
        lappend candidates [list [dict create slow [expr {[dict get $source slow] - [dict get $here slow]}] \
            fast [expr {[dict get $source fast] - [dict get $here fast]}]] feed $above]
    }
    for {set count 1} {$count <= $::trim_delay_limit} {incr count} {
        set shift {}
        foreach corner {slow fast} {
            dict set shift $corner [expr {[dict get $first_step $corner] + ($count - 1) * [dict get $next_step $corner]}]
        }
        lappend candidates [list $shift delay $count]
    }
    set best [list {slow 0.0 fast 0.0} none 0]
    set best_score $none
    foreach candidate $candidates {
        lassign $candidate shift kind amount
        set later [dict get $shift slow]
        # a later clock takes setup from the paths that the registers launch, an earlier one from those they capture
        if {$later > 0 && $launch_setup - $later < $::trim_setup_keep} continue
        if {$later < 0 && $capture_setup + $later < $::trim_setup_keep} continue
        set score [::trim_miss $window $shift]
        if {[::trim_better $score $best_score]} {
            set best $candidate
            set best_score $score
        }
    }
    return [concat $best [list $launch_setup $capture_setup]]
}

proc ::trim_window_text {window} {
    format "SS %+.1f to %+.1f, FF %+.1f to %+.1f ps" \
        {*}[lmap x [concat [dict get $window slow] [dict get $window fast]] {expr {$x * 1e12}}]
}

# a buffer left without a load goes, and so on up; returns the surviving nets that lost a pin
proc ::trim_prune {net} {
    set changed {}
    while {$net ne "NULL"} {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr sinks }
        }
        if {$sinks || [llength [$net getBTerms]]} {
            lappend changed $net
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        puts $::eco_report "    [$inst getName] left without a load, removed"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
    return $changed
}

# step 1: every leaf and clock gate is judged on the extraction before any
# change, since a changed net loses its parasitics. A clock gate's boundary
# leaves move together first where one move fits them all; each leaf then
# takes what is left. Returns {new instances} {nets to route again}.
proc ::trim_structure {flat} {
    set block [ord::get_db_block]
    set leaves [::trim_leaves $flat]
    set steps [::trim_delay_steps]
    set decisions {}
    set judged 0

    # leaf buffers, and the clock gates above them
    set leaf_of {}
    set gates {}
    dict for {leaf_net record} $leaves {
        set leaf [::trim_leaf_buffer [$block findNet $leaf_net]]
        if {$leaf eq ""} {
            puts $::eco_report "  leaf $leaf_net: not driven by a buffer, left as it is"
            continue
        }
        dict set leaf_of $leaf_net $leaf
        set gate [::trim_gate_of $leaf]
        if {$gate ne ""} {
            dict lappend gates [$gate getName] $leaf_net
        }
    }

    dict for {gate_name leaf_nets} $gates {
        set windows [lmap leaf_net $leaf_nets {dict get $leaves $leaf_net window}]
        set window [::trim_intersect $windows]
        if {[::trim_empty $window]} continue
        if {[lindex [::trim_miss $window {slow 0.0 fast 0.0}] 0] <= 0.0} continue
        set gate [$block findInst $gate_name]
        set registers [::trim_registers_below [[$gate findITerm GCLK] getNet]]
        lassign [::trim_choose $gate $window $registers [dict get $steps delay] [dict get $steps delay]] \
            shift kind amount launch_setup capture_setup
        set text [format "  clock gate %s (%d leaves, %d registers): window %s" $gate_name [llength $leaf_nets] \
            [llength $registers] [::trim_window_text $window]]
        if {$kind eq "none"} {
            puts $::eco_report "$text: no move fits"
            continue
        }
        incr judged
        lappend decisions [list $gate $kind $amount $shift $text]
        foreach leaf_net $leaf_nets {
            dict set leaves $leaf_net window [::trim_less [dict get $leaves $leaf_net window] $shift]
        }
    }

    dict for {leaf_net leaf} $leaf_of {
        set window [dict get $leaves $leaf_net window]
        if {[lindex [::trim_miss $window {slow 0.0 fast 0.0}] 0] <= 0.0} continue
        incr judged
        set registers [::trim_registers_below [$block findNet $leaf_net]]
        lassign [::trim_choose $leaf $window $registers [dict get $steps leaf] [dict get $steps delay]] \
            shift kind amount launch_setup capture_setup
        set text [format "  leaf %s (%d registers): window %s" $leaf_net [llength $registers] [::trim_window_text $window]]
        if {$kind eq "none"} {
            puts $::eco_report "$text: no move fits (setup at SS: launch [format %.1f [expr {$launch_setup * 1e12}]],\
                capture [format %.1f [expr {$capture_setup * 1e12}]] ps)"
            continue
        }
        lappend decisions [list $leaf $kind $amount $shift $text]
    }

    set added_all {}
    set nets {}
    set tag 0
    if {[llength $decisions]} {
        ::eco_routing_layers
        global_route -start_incremental
    }
    foreach decision $decisions {
        lassign $decision node kind amount shift text
        incr tag
        set input [::trim_input $node]
        if {$kind eq "feed"} {
            set old [$input getNet]
            set source [[$amount findITerm Y] getNet]
            $input disconnect
            $input connect $source
            lappend nets $source {*}[::trim_prune $old]
            set what "fed from [$amount getName]"
        } else {
            set feed [$input getNet]
            set added [::trim_insert_delay $node $amount t$tag]
            lappend added_all {*}$added
            lappend nets $feed {*}[lmap inst $added {[$inst findITerm Y] getNet}]
            set what "$amount delay buffers at its input"
        }
        puts $::eco_report [format "%s: %s, expected shift %+.1f / %+.1f ps" $text $what \
            [expr {[dict get $shift slow] * 1e12}] [expr {[dict get $shift fast] * 1e12}]]
    }
    puts $::eco_report "  step 1: $judged clock gates and leaves outside the aim of\
        [format %.0f [expr {$::trim_aim * 1e12}]] ps, [llength $decisions] moved"
    return [list $added_all $nets]
}

# The clock cells above the registers that the port budgets refer to (at_mean_arrival,
# with each corner's budgets), which the swaps leave alone: a swap there moves every
# port budget of the clock at once. In run pea_array-12s the swaps made column 1's
# clock gate LVT, above the slow corner's reference register, and the hold rounds
# then slowed input-port paths by 45 ps at SS. The slow corner's budgets stay
# loaded afterwards, since the swaps judge setup at SS.
proc ::trim_reference_cells {} {
    set block [ord::get_db_block]
    set fixed {}
    foreach corner {fast slow} {
        array unset ::clock_arrival::chosen
        ::eco_budgets $corner
        foreach key [array names ::clock_arrival::chosen clk_core,*] {
            set inst [sta::sta_to_db_inst [$::clock_arrival::chosen($key) instance]]
            puts $::eco_report "  port budgets of the $corner corner refer to [$inst getName]"
            set net [[$inst findITerm CLK] getNet]
            while {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
                set above [[$net getFirstOutput] getInst]
                if {![regexp {^(BUF|INV|HB|ICG)} [[$above getMaster] getName]]} break
                dict set fixed [$above getName] 1
                set net [[::trim_input $above] getNet]
            }
        }
    }
    if {![dict size $fixed]} {
        error "clock_trim: no reference register of the port budgets found"
    }
    return $fixed
}

# the twins of a buffer that keep its footprint, by name suffix
proc ::trim_twins {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $name -> stem flavour]} { return {} }
    set twins {}
    foreach other {SL L R} {
        if {$other eq $flavour} continue
        set cells [get_lib_cells -quiet */${stem}_ASAP7_75t_$other]
        if {[llength $cells]} {
            lappend twins [lindex $cells 0]
        }
    }
    return $twins
}

# swaps at the candidates in turn, each kept where it brings the probe register's shift nearer the window
# returns {shift score changes}
proc ::trim_swap_node {candidates probe window registers} {
    set start [::trim_arrival $probe]
    set best_score [::trim_miss $window {slow 0.0 fast 0.0}]
    lassign [::trim_setup_sides $registers] launch_setup capture_setup
    set changes {}
    foreach inst $candidates {
        if {[dict exists $::trim_fixed [$inst getName]]} continue
        set original [[$inst getMaster] getName]
        set keep ""
        foreach twin [::trim_twins $inst] {
            ::replace_held $inst $twin
            set now [::trim_arrival $probe]
            set shift [dict create slow [expr {[dict get $now slow] - [dict get $start slow]}] \
                fast [expr {[dict get $now fast] - [dict get $start fast]}]]
            set later [dict get $shift slow]
            set fits [expr {!($later > 0 && $launch_setup - $later < $::trim_setup_keep) &&
                            !($later < 0 && $capture_setup + $later < $::trim_setup_keep)}]
            set score [::trim_miss $window $shift]
            if {$fits && [::trim_better $score $best_score]} {
                set best_score $score
                set keep [get_full_name $twin]
            }
        }
        if {$keep ne ""} {
            ::replace_held $inst [get_lib_cells $keep]
            lappend changes "[$inst getName] $original to [[$inst getMaster] getName]"
        } else {
            ::replace_held $inst [lindex [get_lib_cells */$original] 0]
        }
    }
    set now [::trim_arrival $probe]
    set shift [dict create slow [expr {[dict get $now slow] - [dict get $start slow]}] \
        fast [expr {[dict get $now fast] - [dict get $start fast]}]]
    return [list $shift $best_score $changes]
}

# The port registers of clk_core: those in the fan-in of the row stream and
# scan outputs and the fan-out of the row stream and scan inputs. port_leaves.tcl
# takes the row streams only, but sign-off's clocks check also counts each
# scan chain's first and last register: in run pea_array-19 its worst port
# register at SS was column 3's SRAM capture register captured[73], first on
# chain 16, 43.6 ps early. Their clock arrival counts from the mean over every
# register (signoff's sdc.tcl); a register without a clk_core arrival is left out.
proc ::trim_port_registers {} {
    set outputs [get_ports -quiet {row_out_data* row_out_valid* row_in_ready* scan_out*}]
    set inputs [get_ports -quiet {row_in_data* row_in_valid* row_out_ready* array_stall scan_in*}]
    sta::find_timing_cmd 0
    set found {}
    foreach inst [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
                      [get_fanout -from $inputs -endpoints_only -only_cells]] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential]} continue
        set pin [sta::find_pin [$db_inst getName]/CLK]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq "" || ![dict exists [::clock_arrival::at_vertex $vertex $edge] clk_core]} continue
        dict set found [$db_inst getName] $db_inst
    }
    if {![dict size $found]} {
        error "clock_trim: no port registers found"
    }
    return $found
}
set ::trim_port_set [::trim_port_registers]

# {register {slow seconds fast seconds}}: each register's clock arrival less the mean register arrival
proc ::trim_port_offsets {registers} {
    sta::find_timing_cmd 0
    lassign [::clock_arrival::measure clk_core] name pins means
    set result {}
    foreach inst $registers {
        set arrival [::trim_arrival [$inst getName]/CLK]
        foreach corner {slow fast} {
            dict set result [$inst getName] $corner [expr {[dict get $arrival $corner] - [dict get $means $corner]}]
        }
    }
    return $result
}

# {register slow fast} of the first register that ends outside the port aim and further out than it began, or {}
proc ::trim_port_worsened {before after} {
    dict for {name corners} $after {
        foreach corner {slow fast} {
            set was [expr {abs([dict get $before $name $corner])}]
            set is [expr {abs([dict get $corners $corner])}]
            if {$is > $::trim_port_aim && $is > $was + 0.5e-12} {
                return [list $name [dict get $corners slow] [dict get $corners fast]]
            }
        }
    }
    return {}
}

# the port registers' worst offsets from the mean, as a report line
proc ::trim_port_text {label} {
    set offsets [::trim_port_offsets [dict values $::trim_port_set]]
    set parts {}
    foreach corner {slow fast} {
        set worst {0.0 ""}
        set over 0
        dict for {name corners} $offsets {
            set x [dict get $corners $corner]
            if {abs($x) > abs([lindex $worst 0])} {
                set worst [list $x $name]
            }
            if {abs($x) > $::trim_port_aim} {
                incr over
            }
        }
        lappend parts [format "%s %+.1f ps at %s, %d over %.0f ps" [dict get {slow SS fast FF} $corner] \
            [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1] $over [expr {$::trim_port_aim * 1e12}]]
    }
    return "  port registers from the mean register arrival ($label, [dict size $offsets] registers): [join $parts {; }]"
}

# step 4: a leaf whose port registers lie outside the port aim at SS or FF
# takes threshold-voltage swaps of the buffers that clock it alone, judged
# exactly, within a window that brings every port register of the leaf inside
# the aim and keeps any boundary register on it within the limit less
# ::trim_shared_margin (the loose windows of steps 2 and 3). The tree stage
# judges the port leaves on the placement estimate, which the routed
# extraction can miss by more than the tree stage's 20 ps threshold leaves in
# hand, and steps 2 and 3 judge boundary pairs, not port registers.
proc ::trim_ports {loose} {
    set block [ord::get_db_block]
    puts $::eco_report [::trim_port_text "before step 4"]
    set offsets [::trim_port_offsets [dict values $::trim_port_set]]
    set by_leaf {}
    dict for {name corners} $offsets {
        set net [[[dict get $::trim_port_set $name] findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend by_leaf [$net getName] $name
    }
    set judged 0
    set swapped 0
    dict for {leaf_net names} $by_leaf {
        set window {}
        set outside 0.0
        foreach corner {slow fast} {
            set values [lmap name $names {dict get $offsets $name $corner}]
            set low [expr {-$::trim_port_aim - [tcl::mathfunc::min {*}$values]}]
            set high [expr {$::trim_port_aim - [tcl::mathfunc::max {*}$values]}]
            set outside [expr {max($outside, $low, -$high)}]
            if {$low > $high} {
                set low [expr {($low + $high) / 2}]
                set high $low
            }
            dict set window $corner [list $low $high]
        }
        if {$outside <= 0.0} continue
        incr judged
        if {[dict exists $loose $leaf_net]} {
            set window [::trim_intersect [list $window [dict get $loose $leaf_net window]]]
        }
        set leaf [::trim_leaf_buffer [$block findNet $leaf_net]]
        if {$leaf eq "" || [::trim_empty $window]} {
            puts $::eco_report [format "  port leaf %s (%d port registers): %.1f ps outside the port aim, %s" $leaf_net \
                [llength $names] [expr {$outside * 1e12}] [expr {$leaf eq "" ? "not driven by a buffer" : "no window that keeps its boundary registers"}]]
            continue
        }
        set registers [::trim_registers_below [$block findNet $leaf_net]]
        set probe "[lindex $names 0]/CLK"
        lassign [::trim_swap_node [concat [list $leaf] [::trim_chain $leaf]] $probe $window $registers] shift score changes
        incr swapped [llength $changes]
        puts $::eco_report [format "  port leaf %s (%d port registers): %.1f ps outside the port aim; %s; shift %+.1f / %+.1f ps, %.1f ps outside its window" \
            $leaf_net [llength $names] [expr {$outside * 1e12}] [expr {[llength $changes] ? [join $changes {, }] : "no swap helps"}] \
            [expr {[dict get $shift slow] * 1e12}] [expr {[dict get $shift fast] * 1e12}] [expr {[lindex $score 0] * 1e12}]]
    }
    puts $::eco_report "  step 4: $judged port leaves outside the port aim of [format %.0f [expr {$::trim_port_aim * 1e12}]] ps, $swapped cells swapped"
    puts $::eco_report [::trim_port_text "after step 4"]
}

# step 2: threshold-voltage swaps of the buffers that clock one clock gate's
# leaves or one leaf alone, judged exactly: a gate's boundary leaves first
# (the gate, the buffer after it and the chain that feeds it alone), then each leaf
proc ::trim_swaps {flat} {
    set block [ord::get_db_block]
    set ::trim_fixed [::trim_reference_cells]
    puts $::eco_report "  [dict size $::trim_fixed] clock cells above those registers are left as they are"
    set leaves [::trim_leaves $flat]
    # the same leaves' windows against the limit less the shared margin, for step 3, moved alike
    set loose [::trim_leaves $flat [expr {$::trim_limit - $::trim_shared_margin}]]
    set swapped 0
    set judged 0
    set gates {}
    dict for {leaf_net record} $leaves {
        set leaf [::trim_leaf_buffer [$block findNet $leaf_net]]
        if {$leaf eq ""} continue
        set gate [::trim_gate_of $leaf]
        if {$gate ne ""} {
            dict lappend gates [$gate getName] $leaf_net
        }
    }
    dict for {gate_name leaf_nets} $gates {
        set window [::trim_intersect [lmap leaf_net $leaf_nets {dict get $leaves $leaf_net window}]]
        if {[::trim_empty $window]} continue
        if {[lindex [::trim_miss $window {slow 0.0 fast 0.0}] 0] <= 0.0} continue
        incr judged
        set gate [$block findInst $gate_name]
        set output [[$gate findITerm GCLK] getNet]
        set candidates [concat [list $gate] [::trim_chain $gate]]
        set after [$output getITerms]
        set sinks [lmap iterm $after {if {![$iterm isInputSignal]} continue; $iterm getInst}]
        if {[llength $sinks] == 1 && [regexp {^BUF} [[[lindex $sinks 0] getMaster] getName]]} {
            lappend candidates [lindex $sinks 0]
        }
        set registers [::trim_registers_below $output]
        set probe "[[lindex [dict get $leaves [lindex $leaf_nets 0] registers] 0] getName]/CLK"
        lassign [::trim_swap_node $candidates $probe $window $registers] shift score changes
        incr swapped [llength $changes]
        foreach leaf_net $leaf_nets {
            dict set leaves $leaf_net window [::trim_less [dict get $leaves $leaf_net window] $shift]
            dict set loose $leaf_net window [::trim_less [dict get $loose $leaf_net window] $shift]
        }
        puts $::eco_report [format "  clock gate %s: %s; shift %+.1f / %+.1f ps, %.1f ps outside the aim" $gate_name \
            [expr {[llength $changes] ? [join $changes {, }] : "no swap helps"}] \
            [expr {[dict get $shift slow] * 1e12}] [expr {[dict get $shift fast] * 1e12}] [expr {[lindex $score 0] * 1e12}]]
    }
    dict for {leaf_net record} $leaves {
        set window [dict get $record window]
        if {[lindex [::trim_miss $window {slow 0.0 fast 0.0}] 0] <= 0.0} continue
        incr judged
        set leaf [::trim_leaf_buffer [$block findNet $leaf_net]]
        if {$leaf eq ""} continue
        set registers [::trim_registers_below [$block findNet $leaf_net]]
        set probe "[[lindex [dict get $record registers] 0] getName]/CLK"
        lassign [::trim_swap_node [concat [list $leaf] [::trim_chain $leaf]] $probe $window $registers] shift score changes
        dict set leaves $leaf_net window [::trim_less $window $shift]
        dict set loose $leaf_net window [::trim_less [dict get $loose $leaf_net window] $shift]
        incr swapped [llength $changes]
        puts $::eco_report [format "  leaf %s: %s; shift %+.1f / %+.1f ps, %.1f ps outside the aim" $leaf_net \
            [expr {[llength $changes] ? [join $changes {, }] : "no swap helps"}] \
            [expr {[dict get $shift slow] * 1e12}] [expr {[dict get $shift fast] * 1e12}] [expr {[lindex $score 0] * 1e12}]]
    }
    puts $::eco_report "  step 2: $judged clock gates and leaves outside the aim, $swapped cells swapped"
    lassign [::trim_shared $leaves $loose] leaves loose
    ::trim_ports $loose
}

# the leaf nets below a clock cell, through buffers and clock gates
proc ::trim_nets_below {inst} {
    set found {}
    set stack [list [[$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        if {$current eq "NULL"} continue
        lappend found [$current getName]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set below [$iterm getInst]
            set master [[$below getMaster] getName]
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend stack [[$below findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend stack [[$below findITerm Y] getNet]
            }
        }
    }
    return $found
}

# step 3: a leaf still outside the aim takes a swap further up, at a buffer that
# clocks other leaves too, where every boundary leaf below that buffer has room
# for the shift. In run pea_array-12s u_flow.tile_stall stayed 31 ps late at SS
# and 39 ps at FF after its leaf buffer went to SLVT, and the buffers above it
# clock 7 to 13 leaves each, which step 2 leaves alone.
# The other leaves below are held within the limit less ::trim_shared_margin
# (the loose windows), not within the aim. In run pea_array-13d the row 0 FIFO
# count leaf (clknet_leaf_32) stayed 10.6 ps outside the aim, 30.8 ps at FF
# against tile (0, 3), after three shared swaps, each -4 to -5 ps at SS and
# -1 to -2 ps at FF, by which the window of the leaves below the third
# (clkbuf_1_1_0_clk_core_regs) had narrowed to -5.3 to -2.6 ps at SS.
proc ::trim_shared {leaves loose} {
    set block [ord::get_db_block]
    set swapped 0
    set judged 0
    set tried {}
    dict for {leaf_net record} $leaves {
        if {[lindex [::trim_miss [dict get $leaves $leaf_net window] {slow 0.0 fast 0.0}] 0] <= 0.0} continue
        set leaf [::trim_leaf_buffer [$block findNet $leaf_net]]
        if {$leaf eq ""} continue
        incr judged
        set chain [::trim_chain $leaf]
        set changes {}
        foreach above [::trim_ancestors $leaf 8] {
            if {$above in $chain || [dict exists $tried [$above getName]]} continue
            dict set tried [$above getName] 1
            if {[dict exists $::trim_fixed [$above getName]]} continue
            set below [lmap net [::trim_nets_below $above] {if {![dict exists $leaves $net]} continue; set net}]
            set window [::trim_intersect [lmap net $below {
                dict get [expr {$net eq $leaf_net ? $leaves : $loose}] $net window
            }]]
            if {[::trim_empty $window]} continue
            set registers [::trim_registers_below [[$above findITerm Y] getNet]]
            set probe "[[lindex [dict get $leaves $leaf_net registers] 0] getName]/CLK"
            # each boundary leaf below is read before and after, since the shift differs from leaf to leaf
            set starts {}
            foreach net $below {
                dict set starts $net [::trim_arrival "[[lindex [dict get $leaves $net registers] 0] getName]/CLK"]
            }
            # every port register is read, since a swap also moves the mean that they count from
            set ports_all [dict values $::trim_port_set]
            set ports_before [::trim_port_offsets $ports_all]
            set original [[$above getMaster] getName]
            lassign [::trim_swap_node [list $above] $probe $window $registers] shift score change
            if {![llength $change]} continue
            set shifts {}
            set blocked {}
            foreach net $below {
                set now [::trim_arrival "[[lindex [dict get $leaves $net registers] 0] getName]/CLK"]
                set own [dict create slow [expr {[dict get $now slow] - [dict get $starts $net slow]}] \
                    fast [expr {[dict get $now fast] - [dict get $starts $net fast]}]]
                dict set shifts $net $own
                if {$net eq $leaf_net} continue
                set was [lindex [::trim_miss [dict get $loose $net window] {slow 0.0 fast 0.0}] 0]
                set is [lindex [::trim_miss [dict get $loose $net window] $own] 0]
                if {$is > max($was, 0.0) + 0.5e-12} {
                    lappend blocked $net
                }
            }
            if {[llength $blocked]} {
                ::replace_held $above [lindex [get_lib_cells */$original] 0]
                lappend changes [format "%s put back, it took %s within %.0f ps of the limit" [$above getName] [join $blocked {, }] \
                    [expr {$::trim_shared_margin * 1e12}]]
                continue
            }
            # nor may it take a port register further outside the port aim
            set ports_after [::trim_port_offsets $ports_all]
            set port_blocked [::trim_port_worsened $ports_before $ports_after]
            if {[llength $port_blocked]} {
                ::replace_held $above [lindex [get_lib_cells */$original] 0]
                lappend changes [format "%s put back, it took port register %s %+.1f / %+.1f ps from the mean, outside %.0f ps" \
                    [$above getName] [lindex $port_blocked 0] {*}[lmap x [lrange $port_blocked 1 2] {expr {$x * 1e12}}] \
                    [expr {$::trim_port_aim * 1e12}]]
                continue
            }
            incr swapped
            lappend changes [format "%s (%d boundary leaves below, window %s, shift %+.1f / %+.1f ps)" [join $change] \
                [llength $below] [::trim_window_text $window] [expr {[dict get $shift slow] * 1e12}] [expr {[dict get $shift fast] * 1e12}]]
            foreach net $below {
                dict set leaves $net window [::trim_less [dict get $leaves $net window] [dict get $shifts $net]]
                dict set loose $net window [::trim_less [dict get $loose $net window] [dict get $shifts $net]]
            }
            if {[lindex [::trim_miss [dict get $leaves $leaf_net window] {slow 0.0 fast 0.0}] 0] <= 0.0} break
        }
        set left [lindex [::trim_miss [dict get $leaves $leaf_net window] {slow 0.0 fast 0.0}] 0]
        puts $::eco_report [format "  leaf %s, shared buffers: %s; %.1f ps outside the aim" $leaf_net \
            [expr {[llength $changes] ? [join $changes {, }] : "no swap helps"}] [expr {$left * 1e12}]]
    }
    puts $::eco_report "  step 3: $judged leaves outside the aim, $swapped shared buffers swapped"
    return [list $leaves $loose]
}
