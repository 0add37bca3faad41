source flow/pe_tile/pe_tile_func.sdc

# scan control
# the flow leaves scan_en and test_mode free so that repair sees the shift paths (QN to SI) for hold as well
unset_case_analysis [get_ports {scan_en test_mode}]
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $scan_controls
set_input_delay {*}$outside -min -30 $scan_controls
