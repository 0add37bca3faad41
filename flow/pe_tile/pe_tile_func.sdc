# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# scan_en low selects the functional input of every scan flop and leaves each clock gate to its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode low is the functional setting that the array drives outside test
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# the driver stands for the neighbouring tile's port buffer across the channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# stream inputs
# the minimum is the 30 ps window on the tile clock against the array's register mean, so the tile pads its own S0 inputs
set stream_inputs [get_ports {op_in_* res_in_*}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min -30 $stream_inputs

# scan inputs
# column 0 takes its chains from the array's scan_in ports, which carry their own 450 ps in the array's functional mode
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min -30 $scan_inputs

# context and stall
set control_inputs [get_ports {ctx_* stall}]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min -30 $control_inputs

# reset
# one register of the array drives rst_core_n of all sixteen tiles, so it gets 50 ps more than the context
set reset_input [get_ports rst_core_n]
set_input_delay {*}$outside -max 650 $reset_input
set_input_delay {*}$outside -min -30 $reset_input

# stream and scan outputs
set stream_outputs [get_ports {op_out_* res_out_* scan_out*}]
set_output_delay {*}$outside -max 650 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
