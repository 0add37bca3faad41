# SRAM clock pins on buffers of their own, fed from nearer the root
# clock_trunk.tcl hangs each SRAM clock pin on the nearest ungated leaf of the
# register tree. In run pea_array-15 that leaf's buffer stood 92.9 um from
# column 0's pin, whose edge was 207 ps at FF, and the routed SRAM clock
# arrived 118 ps after the register that drives its address at FF, past what
# the tree stage's repair had allowed for on placement estimates: hold at
# addr_in[1] missed by 15.8 ps after the ECO stage's swaps. Each SRAM clock pin
# here gets a buffer beside it that drives it alone, fed through a straight
# chain (port_leaves.tcl) from the buffer that brings the pin nearest the
# register mean at both SS and FF: the four ungated register leaves nearest the
# pin and up to three buffers above each are tried, and where a feed brings the
# pin early, up to two more buffers in its chain. The nearest leaf alone was not
# enough: on run 15's tree column 3's SRAM hung on a leaf 106 ps early at SS.
# The SRAMs launch and capture against the registers around them, so the mean
# is their aim, as for the port registers. Sourced after port_leaves.tcl, whose
# procedures it uses, and after clock_trunk.tcl, whose ::ungated it uses.
set block [ord::get_db_block]
set ::sram_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# the buffer stands this far outside the SRAM's edge, beyond the pin
set ::sram_leaf_gap [ord::microns_to_dbu 1.5]

# the pin's arrival at each corner, from the midpoint of its early and late latency
proc ::sram_leaf_arrival {cell} {
    set pin [$cell find_pin clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $times clk_core]
}

proc ::sram_leaf_offset {cell} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set arrival [::sram_leaf_arrival $cell]
    set result 0.0
    foreach corner {slow fast} {
        set offset [expr {[dict get $arrival $corner] - [dict get $means $corner]}]
        if {abs($offset) > abs($result)} {
            set result $offset
        }
    }
    return $result
}

proc ::sram_leaf_text {cell} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set arrival [::sram_leaf_arrival $cell]
    set words {}
    foreach corner {slow fast} label {SS FF} {
        lappend words [format "%+.1f ps %s" [expr {([dict get $arrival $corner] - [dict get $means $corner]) * 1e12}] $label]
    }
    return [join $words ", "]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    utl::error FLW 531 "sram_leaves.tcl: expected 4 SRAMs, found [llength $srams]"
}
# the ungated register leaves, as clock_trunk.tcl finds them
set ::sram_leaf_leaves {}
set port_net [$block findNet clk_core]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers && [::ungated $net $port_net]} {
        lappend ::sram_leaf_leaves $inst
    }
}
set ::sram_leaf_added {}
estimate_parasitics -placement
foreach sram $srams {
    set name [$sram getName]
    set cell ""
    foreach candidate [get_cells -filter "ref_name == fakeram_256x128" *] {
        if {[sta::sta_to_db_inst $candidate] eq $sram} {
            set cell $candidate
        }
    }
    set clock_pin [$sram findITerm clk]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq "NULL"} {
        utl::error FLW 532 "sram_leaves.tcl: $name has no clock net"
    }
    set before [::sram_leaf_text $cell]

    # the SRAM's own buffer, just outside the edge that holds the pin
    lassign [$clock_pin getAvgXY] found px py
    set box [$sram getBBox]
    set edges [list \
        [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $::sram_leaf_gap - [$::sram_leaf_master getWidth] / 2}] $py] \
        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $::sram_leaf_gap + [$::sram_leaf_master getWidth] / 2}] $py] \
        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $::sram_leaf_gap - [$::sram_leaf_master getHeight] / 2}]] \
        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $::sram_leaf_gap + [$::sram_leaf_master getHeight] / 2}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set column [lindex [regexp -all -inline {\d+} $name] end]
    set buffer_name sram_clock_$column
    set buffer [odb::dbInst_create $block $::sram_leaf_master $buffer_name]
    $buffer setLocation [expr {$bx - [$::sram_leaf_master getWidth] / 2}] [expr {$by - [$::sram_leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin connect $buffer_net
    lappend ::sram_leaf_added $buffer

    # the feed
    set nearest [lrange [lsort -integer -index 0 [lmap leaf $::sram_leaf_leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found lx ly
        list [expr {abs($lx - $px) + abs($ly - $py)}] $leaf
    }]] 0 3]
    set candidates {}
    foreach entry $nearest {
        set leaf [lindex $entry 1]
        foreach source [concat [list $leaf] [lrange [::port_leaf_ancestors $leaf] 0 2]] {
            dict set candidates [$source getName] $source
        }
    }
    # A source whose own output is more than 150 ps early at both corners is
    # left out, since each trial takes about ten seconds: on run 15's tree such
    # sources (wire5086, wire5087 and clkbuf_1_0_1_clk_core) stayed 70 ps
    # or more early with their chain and two more buffers.
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk_core] clock_name clock_pins means
    dict for {source_name source} $candidates {
        set output [get_pins -quiet "$source_name/Y"]
        if {![llength $output]} continue
        set times [dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1] clk_core]
        set late [expr {max([dict get $times slow] - [dict get $means slow], [dict get $times fast] - [dict get $means fast])}]
        if {$late < -150e-12} {
            puts [format "  %s: %s left out, its output %+.1f ps" $name $source_name [expr {$late * 1e12}]]
            dict unset candidates $source_name
        }
    }
    set best [list [::sram_leaf_offset $cell] "" 0]
    puts [format "  %s: on %s %+.1f ps" $name [$leaf_net getName] [expr {[lindex $best 0] * 1e12}]]
    dict for {source_name source} $candidates {
        foreach extra {0 1 2} {
            set added [::port_leaf_feed $buffer $source sram$column $extra]
            estimate_parasitics -placement
            set trial [::sram_leaf_offset $cell]
            puts [format "  %s: from %s (%d buffers) %+.1f ps" $name $source_name [llength $added] [expr {$trial * 1e12}]]
            ::port_leaf_undo $buffer $leaf_net $added
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial $source $extra]
            }
            if {$trial >= 0} break
        }
    }
    set fed_from [$leaf_net getName]
    if {[lindex $best 1] ne ""} {
        lappend ::sram_leaf_added {*}[::port_leaf_feed $buffer [lindex $best 1] sram$column [lindex $best 2]]
        set fed_from "[[lindex $best 1] getName] with [lindex $best 2] more buffers"
    }
    estimate_parasitics -placement
    puts "sram clock $name: $before on [$leaf_net getName], [::sram_leaf_text $cell] on its own buffer fed from $fed_from"
}
global_connect
# the new buffers stay as built through repair, like the trunk
foreach inst $::sram_leaf_added {
    $inst setDoNotTouch 1
}
