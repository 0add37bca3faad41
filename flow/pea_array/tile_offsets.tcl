# tile clock pins against the top's register mean, and the edges at the tile inputs, one corner a session
set corner $::env(OFFSET_CORNER)
set name [dict get {slow SS typical TT fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*] 0]
    }
}
foreach group {INVBUF SEQ} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_RVT_${name}_nldm_*.lib*] 0]
}
# OFFSET_SRAM names the SRAM master (fakeram_256x128, or fakeram_256x64 in pea_array_compact)
read_liberty $libraries/$::env(OFFSET_SRAM).lib
read_liberty $::env(TILE_VIEWS)/pe_tile_$corner.lib

read_db $::env(OFFSET_DB)
foreach instance [get_cells -quiet -filter "ref_name =~ fakeram_*" *] {
    if {[$instance liberty_cell] eq "NULL"} {
        error "[get_full_name $instance] has no Liberty view"
    }
}
read_spef $::env(OFFSET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(TILE_SIGNOFF_REPORT)]
set tile_figures [read $report]
close $report
if {![regexp "\"clock_arrival_clk_core_func_${name}_ns\":\\s*(\[-0-9.eE+\]+)" $tile_figures -> insertion]} {
    error "no tile insertion at $name in $::env(TILE_SIGNOFF_REPORT)"
}
set insertion [expr {$insertion * 1e-9}]

lassign [::clock_arrival::measure clk_core] clock registers means
set mean [dict get $means default]
set output [open $::env(OFFSET_REPORT) w]
puts $output [format "%s: register mean %.1f ps, tile insertion %.1f ps" $name [expr {$mean * 1e12}] [expr {$insertion * 1e12}]]
set offsets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pe_tile"} continue
    set pin [sta::find_pin [$inst getName]/clk_core]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core default]
    set offset [expr {$arrival + $insertion - $mean}]
    lappend offsets $offset
    puts $output [format "  %-34s arrival %6.1f ps, offset %+6.1f ps" [$inst getName] [expr {$arrival * 1e12}] [expr {$offset * 1e12}]]
}
puts $output [format "  offsets from %+.1f to %+.1f ps, mean %+.1f ps" [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] * 1e12}]]

# input edges at the tile pins, against the 250 ps that the tile's own constraints allow
set worst {0 ""}
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pe_tile"} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > 250} {
            incr over
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
}
puts $output [format "  tile input edges: worst %.1f ps at %s, %d pins over 250 ps" {*}$worst $over]
close $output
puts [exec cat $::env(OFFSET_REPORT)]
