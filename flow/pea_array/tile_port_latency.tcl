# clock latency of the routed tile's port registers, by port and corner
# The top balances its boundary registers against the tile flops that they
# meet across a tile pin. The tile's mean insertion (its sign-off figure)
# misses them by up to 14 ps: in run pea_array-11 the output registers
# arrived 191 ps after the tile's clock pin at SS, the input registers 203 ps
# and the stall and reset registers 213 ps, against a mean of 199 ps. This
# session times the routed tile alone, with its extracted parasitics and an
# ideal clock edge at its pin, and writes the mean latency of the registers
# behind each data port at SS and FF, and on the row named * the mean over
# every register of the tile. boundary_leaves.tcl reads each port's
# difference from that mean.
# Environment: TILE_LATENCY_DB, TILE_LATENCY_SPEF, TILE_LATENCY_SLOW_LIBS,
# TILE_LATENCY_FAST_LIBS, TILE_LATENCY_OUT.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(TILE_LATENCY_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(TILE_LATENCY_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_LATENCY_SPEF)
}
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max

proc ::latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { return "" }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals clk_core]} { return "" }
    return [dict get $arrivals clk_core]
}

# the registers behind a port, through combinational cells, found on the database
# (get_fanin -to an output port stops this OpenROAD with signal 11)
proc ::port_registers {bterm} {
    set found {}
    set seen {}
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set stack [list [$bterm getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {CLK GCLK}} continue
            set inst [$iterm getInst]
            if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                    lappend stack [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

set out [open $::env(TILE_LATENCY_OUT) w]
puts $out "# port\tregisters\tslow_ps\tfast_ps (written by flow/pea_array/tile_port_latency.tcl)"
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk_core" || [$bterm getSigType] in {POWER GROUND}} continue
    set cells [lmap inst [::port_registers $bterm] {sta::find_instance [$inst getName]}]
    set times {slow {} fast {}}
    foreach cell $cells {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {![llength $clock_pin]} continue
        set latency [::latency [lindex $clock_pin 0]]
        if {$latency eq ""} continue
        foreach corner {slow fast} {
            dict lappend times $corner [dict get $latency $corner]
        }
    }
    set count [llength [dict get $times slow]]
    if {!$count} continue
    puts $out [format "%s\t%d\t%.2f\t%.2f" $name $count \
        [expr {[tcl::mathop::+ {*}[dict get $times slow]] / $count * 1e12}] \
        [expr {[tcl::mathop::+ {*}[dict get $times fast]] / $count * 1e12}]]
    incr ports
}
# the mean over every register, against which the port rows are read
set times {slow {} fast {}}
foreach pin [sta::all_registers -clock_pins] {
    set latency [::latency $pin]
    if {$latency eq ""} continue
    foreach corner {slow fast} {
        dict lappend times $corner [dict get $latency $corner]
    }
}
set count [llength [dict get $times slow]]
if {!$count} {
    error "tile_port_latency: no register of the tile is clocked"
}
puts $out [format "*\t%d\t%.2f\t%.2f" $count \
    [expr {[tcl::mathop::+ {*}[dict get $times slow]] / $count * 1e12}] \
    [expr {[tcl::mathop::+ {*}[dict get $times fast]] / $count * 1e12}]]
close $out
if {!$ports} {
    error "tile_port_latency: no port of the tile reaches a register"
}
puts "tile_port_latency: $ports ports written to $::env(TILE_LATENCY_OUT)"
