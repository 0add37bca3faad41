# setup repair at placement
# The flow's placement repairs slew and load only. The flow-control decision
# crosses the die from the output FIFOs in the east margin to the input FIFOs
# in the west, the two ends of the top's clock tree, so those paths are
# repaired here with 50 ps kept in hand for the skew that the tree will add.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 50

# long nets split before routing
# In run pea_array-09 one inverter drove the 226 um context_data[235] net from
# the north strip and its extracted slew was 322.9 ps against 320, although the
# estimate had passed it with a quarter in hand.
repair_design -max_wire_length 150 -slew_margin 25
detailed_placement
check_placement -verbose

# cells added by repair get their supply pins joined to the grid
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
