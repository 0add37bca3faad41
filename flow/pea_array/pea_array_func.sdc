# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# test controls
# scan_en and test_mode are held at 0 in functional operation. The flow sets
# SDC_SCAN_FREE to leave both free, so that placement and repair also see the
# shift paths and the reset bypass.
if {![info exists ::env(SDC_SCAN_FREE)] || !$::env(SDC_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the context SRAM has a typical view only, so its delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# row streams
set row_inputs [get_ports {row_in_data* row_in_valid* row_out_ready*}]
set row_outputs [get_ports {row_in_ready* row_out_data* row_out_valid*}]
set_input_delay {*}$core_outside -max 450 $row_inputs
set_input_delay {*}$core_outside -min 0 $row_inputs
set_output_delay {*}$core_outside -max 400 $row_outputs
set_output_delay {*}$core_outside -min 0 $row_outputs

# array stall
set_input_delay {*}$core_outside -max 450 [get_ports array_stall]
set_input_delay {*}$core_outside -min 0 [get_ports array_stall]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# resets
# Each reset port is asynchronous and reaches only the first stage of its
# domain's two-flop synchronizer. The bound of one core period keeps that wire
# short, and hold has no meaning on an asynchronous input.
if {![info exists ::env(SDC_SCAN_FREE)] || !$::env(SDC_SCAN_FREE)} {
    # asynchronous ports into the synchronizers' first stages
    set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
    set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_fabric_n]
    set_false_path -hold -from [get_ports rst_fabric_n]
} else {
    # In test mode the reset ports drive their domains' resets directly, and
    # the shift mode times them as inputs. The flow repairs from this file
    # alone, so it is given those budgets here. With the bound above in
    # place as well, the hold of the ports went unrepaired, and run
    # pea_array-08 kept -64 ps on rst_core_n in shift mode at FF.
    set_input_delay {*}$core_outside -max 450 [get_ports rst_core_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
    set_input_delay {*}$fabric_outside -max 1000 [get_ports rst_fabric_n]
    set_input_delay {*}$fabric_outside -min 0 [get_ports rst_fabric_n]
}

# crossings from clk_fabric to clk_core
# These are the request of the command handshake, which enters a two-flop
# synchronizer, and the command, context address, staging buffer and sequencer
# settings, which are held stable from the request's rise to the acknowledge's
# fall. The core reads the held data two core edges after the request reaches
# its synchronizer at the earliest, so one core period covers it. Hold does not
# apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# crossings from clk_core to clk_fabric
# These are the acknowledge with its verdict and the running, done and core
# reset status, each entering a two-flop synchronizer; the verdict is held with
# the acknowledge. One core period is well inside the two fabric cycles that
# pass before the fabric reads the verdict. Hold does not apply between
# asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# acknowledge ahead of the core reset
# The fabric must see an executed command's acknowledge no later than the core
# reset status (u_status.core_rst_late_n), which is registered one core cycle
# after the edge that can raise the acknowledge. Under the bound of one core
# period above, the acknowledge could arrive as late as the reset status, and
# the skew between the two launching registers is not counted. Half a core
# period keeps it at least 500 ps, less that skew, ahead. The running, done and
# verdict crossings need no such bound, since the fabric reads them at least
# one fabric cycle after the acknowledge's synchronizer shows it.
# The bound names the register's output net, since the flow replaces every
# register by its scan twin after the floorplan and a bound on the cell would
# then be lost.
set_max_delay -ignore_clock_latency 500 -through [get_nets {u_command.acknowledge}] -to [get_clocks clk_fabric]

# scan ports
# The chains carry no data while scan_en is low, and the shift mode holds them
# to their own budget. Here every scan port has the budget of the row streams,
# against its chain's clock: bits 0 to 17 on clk_core, bit 18 on clk_fabric.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$fabric_outside -max 450 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_outside -max 400 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18]}]
