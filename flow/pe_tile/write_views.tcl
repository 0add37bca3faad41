# one corner a session: with several loaded, the fast view takes the slow clock-to-output and hides hold at the array
# no set_driving_cell either, since the model would count the clock port's driver into every arc
set corner $::env(TILE_CORNER)
set out $::env(TILE_OUT)

set tile_corners [list $corner]
source flow/pe_tile/libraries.tcl
read_db $::env(TILE_DB)

set source [open flow/pe_tile/pe_tile_func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set views_sdc [open $out/pe_tile_views_$corner.sdc w]
puts $views_sdc $constraints
close $views_sdc

# the routed tree is propagated, and scan_en stays free so that the view also carries the shift arcs
set ::clock_tree_built 1
read_sdc $out/pe_tile_views_$corner.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# the clock edge that the array's trunk delivers at the tile pins, as routed in run pea_array-09 at SS and FF, with TT between them
set clock_transition [dict get {slow 48 typical 42 fast 37} $corner]
set_input_transition $clock_transition [get_ports clk_core]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# ci writes views from global placement, where no SPEF exists yet
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name pe_tile_$corner -cell_name pe_tile $out/pe_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pe_tile.lef
}
