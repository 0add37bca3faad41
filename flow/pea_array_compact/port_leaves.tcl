# pea_array_compact: port registers' clock leaves fed from nearer the root
# This is flow/pea_array/port_leaves.tcl for the derivative, which sources it
# in place of that file (flow/pea_array_compact/post_cts.tcl). It differs in
# three things, set below the shared settings:
# - A late leaf may be fed from up to eight buffers above it, to the register
#   tree's root, where release 1.0 stops at five. In run pea_array_compact-02
#   the tree builder fed the west margin's row FIFOs from a branch buffer at
#   the north end of the centre channel (x 210, y 261), so that the five
#   levels reached no buffer below the tree's root in the middle of the die:
#   row 3's input FIFO leaves, 300 to 380 um of chain away in the south-west
#   corner, stayed 78.6 to 80.7 ps after the register mean at the tree stage, and
#   routed, row 3's input registers arrived 54 ps after the tile flops that
#   they feed at both SS and FF (make boundary-skew, before the trim).
# - Where a source leaves the leaf early, the same chain with one to four
#   more buffers is tried too, since one level of the tree is up to 80 ps.
# - The chain of new buffers follows the shortest path around the tiles and
#   SRAMs (::port_leaf_path) instead of a straight L, so that each buffer
#   lands in a channel or a margin, where the estimate sees it, and not on a
#   tile, from which the legalizer would move it later.
# port registers' clock leaves fed from nearer the root
# Sign-off holds each port register within 50 ps of the mean register arrival.
# The tree builder reaches the die's corners through repair buffers that it adds
# after balancing, and in run pea_array-08 the row 3 output FIFO in the south-east
# corner arrived 78 ps after the mean at SS behind two of them. Each leaf whose
# port registers arrive late is tried on the output of each buffer above it, up
# to five levels, through a straight chain of new buffers at most 70 um apart,
# and the feed that brings its port registers nearest the mean at both SS and
# FF is kept. A buffer that a refed leaf leaves without a load is removed.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::port_leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::port_leaf_step [ord::microns_to_dbu 70.0]
set ::port_leaf_threshold 20e-12
# (derivative) levels above a leaf that may feed it, and the path grid's pitch
set ::port_leaf_levels 8
# and the most buffers added to a chain beyond one every ::port_leaf_step, where a source is early
set ::port_leaf_extra_limit 4
set ::port_leaf_grid [ord::microns_to_dbu 2.5]
# kept from the macros' edges, beyond their 1.08 um row halo, so that a buffer lands on a row
set ::port_leaf_halo [ord::microns_to_dbu 2.0]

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
    while {[llength $found] < $::port_leaf_levels} {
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

# (derivative) the shortest rectilinear path from one point to another that
# keeps ::port_leaf_halo off the macros (tiles and SRAMs), on a grid of ::port_leaf_grid, with
# each bend counted as four grid steps so that the path keeps to few bends;
# returns {x y x y ...} in DBU, from the first point to the second
proc ::port_leaf_grid_setup {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set g $::port_leaf_grid
    set ::port_leaf_nx [expr {[$core xMax] / $g + 1}]
    set ::port_leaf_ny [expr {[$core yMax] / $g + 1}]
    set ::port_leaf_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    array unset ::port_leaf_blocked
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set h $::port_leaf_halo
        lassign [list [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]] x0 y0 x1 y1
        for {set i [expr {max(0, $x0 / $g)}]} {$i <= $x1 / $g + 1} {incr i} {
            set x [expr {$i * $g}]
            if {$x < $x0 || $x > $x1} continue
            for {set j [expr {max(0, $y0 / $g)}]} {$j <= $y1 / $g + 1} {incr j} {
                set y [expr {$j * $g}]
                if {$y < $y0 || $y > $y1} continue
                set ::port_leaf_blocked($i,$j) 1
            }
        }
    }
    for {set i 0} {$i <= $::port_leaf_nx} {incr i} {
        for {set j 0} {$j <= $::port_leaf_ny} {incr j} {
            set x [expr {$i * $g}]
            set y [expr {$j * $g}]
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
                set ::port_leaf_blocked($i,$j) 1
            }
        }
    }
    array unset ::port_leaf_paths
}

# the free grid point nearest a point
proc ::port_leaf_snap {x y} {
    set g $::port_leaf_grid
    set i0 [expr {int(round(double($x) / $g))}]
    set j0 [expr {int(round(double($y) / $g))}]
    for {set r 0} {$r < 40} {incr r} {
        set best {}
        for {set di -$r} {$di <= $r} {incr di} {
            foreach dj [lsort -unique [list [expr {$r - abs($di)}] [expr {abs($di) - $r}]]] {
                set i [expr {$i0 + $di}]
                set j [expr {$j0 + $dj}]
                if {$i < 0 || $j < 0 || $i > $::port_leaf_nx || $j > $::port_leaf_ny} continue
                if {[info exists ::port_leaf_blocked($i,$j)]} continue
                lappend best [list $i $j]
            }
        }
        if {[llength $best]} {
            return [lindex [lsort $best] 0]
        }
    }
    error "port_leaf_snap: no free grid point near $x $y"
}

proc ::port_leaf_path {sx sy lx ly} {
    set key "$sx,$sy,$lx,$ly"
    if {[info exists ::port_leaf_paths($key)]} {
        return $::port_leaf_paths($key)
    }
    set g $::port_leaf_grid
    lassign [::port_leaf_snap $sx $sy] si sj
    lassign [::port_leaf_snap $lx $ly] ti tj
    # Dial's algorithm on (point, direction); a step costs 1, a bend 4 more
    set moves {0 {1 0} 1 {-1 0} 2 {0 1} 3 {0 -1}}
    array set cost {}
    array set from {}
    set buckets [dict create 0 [list [list $si $sj -1]]]
    set cost($si,$sj,-1) 0
    set level 0
    set found {}
    set last [expr {4 * ($::port_leaf_nx + $::port_leaf_ny) * 4}]
    while {$level <= $last} {
        if {![dict exists $buckets $level]} {
            incr level
            continue
        }
        set states [dict get $buckets $level]
        dict unset buckets $level
        foreach state $states {
            lassign $state i j d
            if {$cost($i,$j,$d) != $level} continue
            if {$i == $ti && $j == $tj} {
                set found $state
                break
            }
            dict for {nd step} $moves {
                lassign $step di dj
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                if {[info exists ::port_leaf_blocked($ni,$nj)] || $ni < 0 || $nj < 0 \
                        || $ni > $::port_leaf_nx || $nj > $::port_leaf_ny} continue
                set c [expr {$level + 1 + (($d >= 0 && $d != $nd) ? 4 : 0)}]
                if {![info exists cost($ni,$nj,$nd)] || $c < $cost($ni,$nj,$nd)} {
                    set cost($ni,$nj,$nd) $c
                    set from($ni,$nj,$nd) $state
                    dict lappend buckets $c [list $ni $nj $nd]
                }
            }
        }
        if {[llength $found]} break
        incr level
    }
    if {![llength $found]} {
        error "port_leaf_path: no path from $sx $sy to $lx $ly"
    }
    # back from the leaf, keeping the corners only
    set points {}
    set state $found
    while 1 {
        lassign $state i j d
        lappend points [list [expr {$i * $g}] [expr {$j * $g}]]
        if {![info exists from($i,$j,$d)]} break
        set state $from($i,$j,$d)
    }
    set points [lreverse $points]
    set path [list $sx $sy]
    lassign [lindex $points 0] px py
    lappend path $px $py
    for {set k 1} {$k < [llength $points] - 1} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] ax ay
        lassign [lindex $points $k] bx by
        lassign [lindex $points [expr {$k + 1}]] cx cy
        if {($ax == $bx) != ($bx == $cx)} {
            lappend path $bx $by
        }
    }
    lassign [lindex $points end] px py
    lappend path $px $py $lx $ly
    set ::port_leaf_paths($key) $path
    return $path
}

# a path's length, and the point at distance d along it
proc ::port_leaf_path_length {path} {
    set length 0.0
    for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
        lassign [lrange $path $k [expr {$k + 3}]] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc ::port_leaf_path_point {path d} {
    for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
        lassign [lrange $path $k [expr {$k + 3}]] x0 y0 x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$d <= $segment || $k + 5 >= [llength $path]} {
            set f [expr {$segment > 0 ? min(1.0, $d / double($segment)) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
        }
        set d [expr {$d - $segment}]
    }
    return [lrange $path end-1 end]
}

# feed the leaf buffer from the output of source through a chain along the path around the macros, with extra
# buffers beyond one every ::port_leaf_step; returns the new buffers
proc ::port_leaf_feed {leaf source tag {extra 0}} {
    set block [ord::get_db_block]
    set source_net [[$source findITerm Y] getNet]
    lassign [[$source findITerm Y] getAvgXY] ok sx sy
    lassign [[$leaf findITerm A] getAvgXY] ok lx ly
    set path [::port_leaf_path $sx $sy $lx $ly]
    set length [::port_leaf_path_length $path]
    set count [expr {int($length / $::port_leaf_step) + $extra}]
    set feed $source_net
    set added {}
    for {set i 1} {$i <= $count} {incr i} {
        lassign [::port_leaf_path_point $path [expr {$length * $i / ($count + 1)}]] x y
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

::port_leaf_grid_setup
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
    # {offset, level, extra buffers}
    set best [list $late -1 0]
    set level 0
    foreach source [::port_leaf_ancestors $leaf] {
        incr level
        if {$level == 1} continue
        set added [::port_leaf_feed $leaf $source t$port_leaf_count]
        estimate_parasitics -placement
        set trial [::port_leaf_late $leaf_net $port_registers]
        puts [format "  %s: from %s (%d buffers) %+.1f ps" $leaf_net [$source getName] [llength $added] [expr {$trial * 1e12}]]
        ::port_leaf_undo $leaf $old_net $added
        if {abs($trial) < abs([lindex $best 0])} {
            set best [list $trial $level 0]
        }
        if {$trial < 0} {
            # (derivative) Early from this source: the same path with more buffers on it, each about 20 ps
            # at SS and 14 ps at FF, about the tree's own ratio, since one level up of the tree
            # moved the row FIFO leaves by 80 ps at SS (run pea_array_compact-03a).
            for {set extra 1} {$extra <= $::port_leaf_extra_limit} {incr extra} {
                set added [::port_leaf_feed $leaf $source t$port_leaf_count $extra]
                estimate_parasitics -placement
                set longer [::port_leaf_late $leaf_net $port_registers]
                puts [format "  %s: from %s (%d buffers) %+.1f ps" $leaf_net [$source getName] [llength $added] [expr {$longer * 1e12}]]
                ::port_leaf_undo $leaf $old_net $added
                if {abs($longer) < abs([lindex $best 0])} {
                    set best [list $longer $level $extra]
                }
                if {$longer >= 0} break
            }
            # each level further up is earlier still
            break
        }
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
