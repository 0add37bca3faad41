# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode
# scan_en high shifts every chain from its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high is the test setting that the array drives while it shifts
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# the driver stands for the neighbouring tile's port buffer across the channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# every input, chains and streams alike
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min -30 $shift_inputs

# every output
set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
