# pea_array_compact: the ECO stage's hook
# flow/pea_array/route_eco.tcl, then one more set of hold rounds with a wider
# margin on the row output FIFOs.
source $::env(TOP_FLOW)/route_eco.tcl

# hold margin of the flat reading
# Flat timing of run pea_array_compact-03 read the paths from column 3's
# res_out_data into row 2's output FIFO at least 11 ps worse at FF than the
# tile's views, more than the shared margin of 10 ps, and missed hold by
# 0.025 ps there after the shared rounds had ended at +1.0 ps. The 23
# endpoints that flat timing then read within 3 ps of hold were all on that
# FIFO. The rounds therefore run once more with ECO_TILE_HOLD_PS (20 ps by
# default) of hold uncertainty above the clock's at the registers fed from
# the tiles' res_out pins, which are the output FIFOs of every row. The setup
# keep of the shared rounds still applies.
set ::eco_report [open $::env(REPORTS_DIR)/5_2_eco.txt a]
set ::eco_tile_hold_ps [expr {[info exists ::env(ECO_TILE_HOLD_PS)] ? $::env(ECO_TILE_HOLD_PS) : 20.0}]
set ::eco_tile_capture {}
set tile_outputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pe_tile" *] -filter "direction == output"] {
    if {[string match res_out* [get_property $pin name]]} {
        lappend tile_outputs $pin
    }
}
foreach cell [get_fanout -from $tile_outputs -endpoints_only -only_cells] {
    if {[get_property $cell ref_name] eq "pe_tile"} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} {
        lappend ::eco_tile_capture $clock_pin
    }
}
if {![llength $::eco_tile_capture]} {
    error "route_eco: no register fed from the tiles' res_out pins"
}

rename ::eco_budgets ::eco_budgets_shared
proc ::eco_budgets {corner} {
    ::eco_budgets_shared $corner
    set_clock_uncertainty -hold [expr {8.0 + $::eco_tile_hold_ps}] $::eco_tile_capture
}
puts $::eco_report [format "hold margin of %.0f ps on %d output FIFO registers" $::eco_tile_hold_ps \
    [llength $::eco_tile_capture]]
::eco_hold_rounds "output FIFO margin"
puts $::eco_report [::eco_summary "after the output FIFO margin rounds"]
rename ::eco_budgets ""
rename ::eco_budgets_shared ::eco_budgets

# the later stages keep the SDC as the flow reads it, with both corners
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/hold_margin.tcl
close $::eco_report
