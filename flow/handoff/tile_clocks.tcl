set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

set tile_corners [list $corner]
source flow/pe_tile/libraries.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# the constraints that the tile's view was written with
set ::clock_tree_built 1
read_sdc $out/pe_tile_views_$corner.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_timing_derate

source flow/handoff/clock_insertion.tcl
set table [open $out/pe_tile_clocks_$corner.txt w]
puts $table [insertion_row pe_tile $corner clk_core registers [register_clock_pins clk_core]]
close $table
