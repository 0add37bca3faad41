# shift mode of pea_array_compact: pea_array's constraints (flow/pea_array/pea_array_shift.sdc)
# on the fakeram_256x64 halves, with the 250 ps transition limit.
# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# test controls
# shifting: every scan flop takes its SI input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode: the reset ports bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the context SRAM has a typical view only, so its delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# transition limit of pea_array_compact
# The tile was closed for input edges of at most 250 ps, its own limit, and its
# views carry no transition limit, so the top holds every net to 250 ps. The
# electrical check of sign-off then holds each tile input pin to the edge for
# which the tile was closed (release 1.0 reached 263.5 ps at a row 3 context
# pin, where only the cells' 320 ps applied).
set_max_transition 250 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# scan chains
# bits 0 to 15 are the tile chains and 16 and 17 the top's core chains
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18]}]

# core ports
# In test mode rst_core_n drives the core reset directly, so it is timed as
# a core input here.
set core_inputs [get_ports {row_in_data* row_in_valid* row_out_ready* array_stall rst_core_n}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {row_in_ready* row_out_data* row_out_valid*}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric ports
# In test mode rst_fabric_n drives the fabric reset directly, so it is timed
# as a fabric input here.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# crossings from clk_fabric to clk_core
# The functional crossings stay in the netlist while shifting, and the two
# clocks are no more related than in functional operation, so the same bound
# applies: handshake requests into two-flop synchronizers and data held stable
# from request to acknowledge. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# crossings from clk_core to clk_fabric
# acknowledge, verdict and status into two-flop synchronizers, bounded as in
# functional operation; hold does not apply between asynchronous clocks
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
