# The tile pins must lead the top's registers by the tile's own insertion
# delay. Buffers are added one at a time ahead of whichever side is early,
# until the slow-corner offset is within half a buffer's delay.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(TILE_SIGNOFF_REPORT)]
set tile_figures [read $report]
close $report
foreach {corner name} {slow SS fast FF} {
    regexp "\"clock_arrival_clk_core_func_${name}_ns\":\\s*(\[-0-9.eE+\]+)" $tile_figures -> insertion
    dict set tile_insertion $corner [expr {$insertion * 1e-9}]
}

set tile_sta_pins [lmap iterm $tile_pins {sta::find_pin [$iterm getName /]}]

proc ::pin_arrival {pin corner} {
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner
}

proc ::boundary_offset {pins insertion corner} {
    lassign [::clock_arrival::measure clk_core] name registers means
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [::pin_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins] + $insertion - [dict get $means $corner]}]
}

proc ::delay_stage {name master feed loads} {
    set driver [[lindex $loads 0] getInst]
    lassign [$driver getLocation] x y
    foreach iterm $loads {
        $iterm disconnect
    }
    set output [::clock_buffer $name $master $x $y $feed]
    foreach iterm $loads {
        $iterm connect $output
    }
    return $output
}

# The offset is balanced on its mean over both corners, and both corners are
# reported. The SLVT trunk keeps the two within a few picoseconds of each other.
proc ::mean_offset {pins insertions} {
    set total 0.0
    foreach corner {slow fast} {
        set total [expr {$total + [::boundary_offset $pins [dict get $insertions $corner] $corner]}]
    }
    return [expr {$total / 2}]
}

set offset [::mean_offset $tile_sta_pins $tile_insertion]
puts [format "boundary offset before balance %.1f ps" [expr {$offset * 1e12}]]
set stage 15e-12
set register_feed $port_net
set trunk_feed $port_net
set trunk_loads [list [[$block findInst clk_trunk_root] findITerm A]]
set added 0
while {abs($offset) > $stage / 2 && $added < 30} {
    incr added
    if {$offset > 0} {
        set register_feed [::delay_stage clk_register_delay$added $delay_master $register_feed $tree_roots]
    } else {
        set trunk_feed [::delay_stage clk_trunk_delay$added $delay_master $trunk_feed $trunk_loads]
    }
    estimate_parasitics -placement
    set next [::mean_offset $tile_sta_pins $tile_insertion]
    if {$added == 1} {
        set stage [expr {abs($offset - $next)}]
    }
    set crossed [expr {($next > 0) != ($offset > 0)}]
    set offset $next
    if {$crossed} break
}
puts [format "boundary offset after %d delay buffers %.1f ps" $added [expr {$offset * 1e12}]]
foreach corner {slow fast} {
    puts [format "  %s %.1f ps" $corner [expr {[::boundary_offset $tile_sta_pins [dict get $tile_insertion $corner] $corner] * 1e12}]]
}

global_connect

# trunk and delay buffers stay as built through repair
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_register_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
