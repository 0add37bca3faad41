# port registers' clock leaves fed from nearer the root
# Sign-off holds each port register within 50 ps of the mean register arrival.
# The tree builder reaches the die's corners through repair buffers that it adds
# after balancing, and in run pea_array-08 the row 3 output FIFO in the south-east
# corner arrived 78 ps after the mean at SS behind two of them. Each leaf whose
# port registers arrive late is tried on the output of each buffer above it, up
# to five levels, through a straight chain of new buffers at most 70 um apart,
# and the feed that brings its port registers nearest the mean at both SS and
# FF is kept. A buffer that a refed leaf leaves without a load is removed.
# Where a level brings the registers early, up to two more buffers in its chain
# are tried as well: in run pea_array-15 the row 3 output FIFO's leaf
# (clknet_leaf_42) had the choice of +26.2 ps one level up and -29.3 ps two
# levels up, kept the first, and its near_full register was then clocked
# 35.0 ps after the tile that feeds it at FF once routed, over sign-off's
# 30 ps for the tile boundary.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::port_leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::port_leaf_step [ord::microns_to_dbu 70.0]
set ::port_leaf_threshold 20e-12

proc ::port_leaf_registers {} {
    set found {}
    set outputs [get_ports {row_out_data* row_out_valid* row_in_ready*}]
    set inputs [get_ports {row_in_data* row_in_valid* row_out_ready* array_stall}]
    foreach inst [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
                      [get_fanout -from $inputs -endpoints_only -only_cells]] {
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential]} continue
        dict set found $name $db_inst
    }
    return $found
}

proc ::port_leaf_arrivals {registers} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set by_name {}
    dict for {pin corners} $pins {
        dict set by_name [sta::get_full_name $pin] $corners
    }
    set arrivals {}
    dict for {name inst} $registers {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set key "$name/CLK"
        if {![dict exists $by_name $key]} continue
        dict lappend arrivals [[$clock_pin getNet] getName] [dict get $by_name $key]
    }
    return [list $means $arrivals]
}

# a leaf's offset from the register mean at whichever corner is further out
proc ::port_leaf_offset {means times} {
    set result 0.0
    foreach corner {slow fast} {
        set total 0.0
        foreach time $times {
            set total [expr {$total + [dict get $time $corner]}]
        }
        set offset [expr {$total / [llength $times] - [dict get $means $corner]}]
        if {abs($offset) > abs($result)} {
            set result $offset
        }
    }
    return $result
}

proc ::port_leaf_late {leaf_net registers} {
    lassign [::port_leaf_arrivals $registers] means arrivals
    return [::port_leaf_offset $means [dict get $arrivals $leaf_net]]
}

# a clock buffer left without a load goes, and so on up the tree
proc ::port_leaf_prune {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        puts "  removed [$inst getName], left without a load"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# the buffers above a leaf buffer, nearest first, to the register tree's root
proc ::port_leaf_ancestors {leaf} {
    set found {}
    set inst $leaf
    while {[llength $found] < 5} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        lappend found $inst
    }
    return $found
}

# feed the leaf buffer from the output of source through a chain; returns the new buffers
proc ::port_leaf_feed {leaf source tag {extra 0}} {
    set block [ord::get_db_block]
    set source_net [[$source findITerm Y] getNet]
    lassign [[$source findITerm Y] getAvgXY] ok sx sy
    lassign [[$leaf findITerm A] getAvgXY] ok lx ly
    set length [expr {abs($lx - $sx) + abs($ly - $sy)}]
    set count [expr {int($length / $::port_leaf_step) + $extra}]
    set feed $source_net
    set added {}
    for {set i 1} {$i <= $count} {incr i} {
        # along the L from the source, x first
        set d [expr {$length * $i / ($count + 1)}]
        set dx [expr {abs($lx - $sx)}]
        if {$d <= $dx} {
            set x [expr {$sx + ($lx > $sx ? $d : -$d)}]
            set y $sy
        } else {
            set x $lx
            set y [expr {$sy + ($ly > $sy ? 1 : -1) * ($d - $dx)}]
        }
        set name port_leaf_${tag}_$i
        set inst [odb::dbInst_create $block $::port_leaf_master $name]
        $inst setLocation [expr {int($x) - [$::port_leaf_master getWidth] / 2}] [expr {int($y) - [$::port_leaf_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        lappend added $inst
        set feed $net
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $feed
    return $added
}

proc ::port_leaf_undo {leaf old_net added} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $old_net
    foreach inst [lreverse $added] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

set port_registers [::port_leaf_registers]
estimate_parasitics -placement
lassign [::port_leaf_arrivals $port_registers] means arrivals
puts [format "port registers %d on %d leaves, register mean %.1f ps SS, %.1f ps FF" [dict size $port_registers] [dict size $arrivals] \
    [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
set port_leaf_count 0
set port_leaf_added {}
dict for {leaf_net times} $arrivals {
    set late [::port_leaf_offset $means $times]
    if {$late < $::port_leaf_threshold} continue
    set net [$block findNet $leaf_net]
    set leaf [[$net getFirstOutput] getInst]
    set old_net [[$leaf findITerm A] getNet]
    set best [list $late -1 0]
    set level 0
    foreach source [::port_leaf_ancestors $leaf] {
        incr level
        if {$level == 1} continue
        set early 0
        foreach extra {0 1 2} {
            set added [::port_leaf_feed $leaf $source t$port_leaf_count $extra]
            estimate_parasitics -placement
            set trial [::port_leaf_late $leaf_net $port_registers]
            puts [format "  %s: from %s (%d buffers) %+.1f ps" $leaf_net [$source getName] [llength $added] [expr {$trial * 1e12}]]
            ::port_leaf_undo $leaf $old_net $added
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial $level $extra]
            }
            if {$trial >= 0} break
            set early 1
        }
        # each level further up is earlier still
        if {$early} break
    }
    if {[lindex $best 1] > 0} {
        set source [lindex [::port_leaf_ancestors $leaf] [expr {[lindex $best 1] - 1}]]
        lappend port_leaf_added {*}[::port_leaf_feed $leaf $source $port_leaf_count [lindex $best 2]]
        ::port_leaf_prune $old_net
        incr port_leaf_count
    }
    puts [format "port leaf %s: %+.1f ps late, %+.1f ps after" $leaf_net [expr {$late * 1e12}] [expr {[lindex $best 0] * 1e12}]]
}
estimate_parasitics -placement
lassign [::port_leaf_arrivals $port_registers] means arrivals
foreach corner {slow fast} {
    set worst 0
    dict for {leaf_net times} $arrivals {
        foreach time $times {
            set worst [expr {max($worst, abs([dict get $time $corner] - [dict get $means $corner]))}]
        }
    }
    puts [format "port leaves refed: %d, worst port register %.1f ps from the mean at %s" $port_leaf_count [expr {$worst * 1e12}] $corner]
}
global_connect
# the new buffers stay as built through repair, like the trunk
foreach inst $port_leaf_added {
    $inst setDoNotTouch 1
}
