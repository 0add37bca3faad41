# The tile chains run through the tiles as wired in the RTL. The top's own
# scan flops are stitched here after global placement: the western half of the
# core flops into chain 16, the eastern half into chain 17, the fabric flops
# into chain 18, each walked in columns of about three flop spacings, down one
# column and up the next.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set west_chain 16
set east_chain 17
set fabric_chain 18

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

# the flop or port behind a data pin, through buffers and inverters
proc data_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# the clock gate nearest a clock pin, or none for an ungated register
proc clock_gate_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

# scan flops by clock domain and by clock gate
set domain {}
set gate {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        dict set domain $inst [clock_root $clock_net]
        dict set gate $inst [clock_gate_of $clock_net]
    }
}

# synchronizer first stages: fed by an asynchronous reset port or by a flop of
# the other domain; none may end a chain, where scan_out would load it
set first_stages {}
dict for {inst clock} $domain {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {($kind eq "port" && $object in {rst_core_n rst_fabric_n})
        || ($kind eq "inst" && [dict exists $domain $object] && [dict get $domain $object] ne $clock)} {
        lappend first_stages $inst
    }
}

# the core flops are split at their median x, so both core chains are of one length
set places {}
set core_xs {}
dict for {inst clock} $domain {
    if {$clock ni {clk_core clk_fabric}} {
        utl::error FLW 531 "scan stitch: [$inst getName] is clocked from no clock port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set places $inst [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$clock eq "clk_core"} {
        lappend core_xs $x
    }
}
set core_xs [lsort -integer $core_xs]
set middle [lindex $core_xs [expr {[llength $core_xs] / 2}]]
set members [dict create $west_chain {} $east_chain {} $fabric_chain {}]
dict for {inst clock} $domain {
    lassign [dict get $places $inst] x y
    if {$clock eq "clk_fabric"} {
        set chain $fabric_chain
    } else {
        set chain [expr {$x < $middle ? $west_chain : $east_chain}]
    }
    dict lappend members $chain [list $inst $x $y]
}

# points {name x y ...} in a snake down one strip of about three spacings and up the next
proc ::snake {points} {
    set block [ord::get_db_block]
    set xs [lsort -integer -index 1 $points]
    set ys [lsort -integer -index 2 $points]
    set area [expr {double(max([lindex $xs end 1] - [lindex $xs 0 1], 1)) * max([lindex $ys end 2] - [lindex $ys 0 2], 1)}]
    set column [expr {max(int(sqrt(3.0 * $area / [llength $points])), [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach point $points {
        lassign $point name x y
        set strip [expr {($x - [lindex $xs 0 1]) / $column}]
        lappend keyed [list $point $strip [expr {$strip % 2 ? $y : -$y}] $x]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {lindex $entry 0}]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $members {
    if {![llength $flops]} {
        utl::error FLW 532 "scan stitch: chain $chain has no flops"
    }

    # walk order
    # The chain visits each clock gate's registers in one run, so that only
    # the hops between groups cross between branches of the tree. The groups
    # follow the snake of their centres, and each group is walked in a snake
    # of its own.
    set groups {}
    foreach flop $flops {
        dict lappend groups [dict get $gate [lindex $flop 0]] $flop
    }
    set centres {}
    dict for {name members} $groups {
        set x_sum 0
        set y_sum 0
        foreach flop $members {
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        lappend centres [list $name [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
    }
    set walk {}
    set rank 0
    foreach centre [::snake $centres] {
        foreach step [::snake [dict get $groups [lindex $centre 0]]] {
            lappend walk [list [lindex $step 0] $rank 0 [lindex $step 1]]
        }
        incr rank
    }

    # The hop to scan_out has less of the cycle than the hop from scan_in, so
    # the walk ends at whichever of its ends lies nearer the scan_out pin.
    lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] out_x out_y
    lassign [lindex $walk 0] - - - first_x
    lassign [lindex $walk end] - - - last_x
    set first_y [lindex [dict get $places [lindex $walk 0 0]] 1]
    set last_y [lindex [dict get $places [lindex $walk end 0]] 1]
    if {abs($first_x - $out_x) + abs($first_y - $out_y) < abs($last_x - $out_x) + abs($last_y - $out_y)} {
        set walk [lreverse $walk]
    }
    if {[lindex $walk end 0] in $first_stages} {
        set walk [linsert [lrange $walk 0 end-1] end-1 [lindex $walk end]]
    }

    # scan_in port, through a buffer, to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_0"]
    [$in_buffer findITerm Y] connect $net
    place_near $in_buffer [pin_centre $in_port]

    set index 0
    foreach step $walk {
        set flop [lindex $step 0]
        [$flop findITerm SI] connect $net
        puts $report "$chain $index [$flop getName]"
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[expr {$index + 1}]"]
            [$flop findITerm QN] connect $net
        }
        incr index
    }

    # last flop to scan_out; every hop inverts through QN, so an odd chain
    # ends on an inverter
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    foreach iterm [$tied getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $out_port connect $out_net
    set length [llength $walk]
    set driver [odb::dbInst_create $block [expr {$length % 2 ? $inverter_master : $buffer_master}] "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $out_net
    place_near $driver [pin_centre $out_port]

    puts $report "# chain $chain: $length flops"
    utl::info FLW 533 "scan stitch: chain $chain has $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report

global_connect
