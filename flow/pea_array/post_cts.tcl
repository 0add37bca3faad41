source $::env(TOP_FLOW)/clock_trunk.tcl
source $::env(TOP_FLOW)/port_leaves.tcl
source $::env(TOP_FLOW)/sram_leaves.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(TOP_FLOW)/boundary_leaves.tcl

# port budgets follow the built tree, so the SDC is read again before timing repair
source $::env(TOP_SDC)
source $::env(TOP_FLOW)/hold_margin.tcl
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_trunk.txt
source $::env(TOP_FLOW)/clock_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# long nets split again, and slew repaired with more in hand, before the tree's timing repair
# In run pea_array-16 the extracted slew at SS reached 334.8 ps, over the
# kit's 320, at wire4953/A, the far end of a 156 um context net from a
# BUFx6f_SL that the router laid on M2 and M3. Of that run's signal nets, 18
# buffer-driven ones reached 250 ps or more, each spanning 130 um or more from
# its driver, and 41 driven by scan flops over 75 to 93 um (a QN to the next
# SI and an inverter) up to 292 ps, where repair at placement and global
# route, a quarter in hand on the estimate, had passed them. Repair here keeps
# 40% in hand on the placement estimate and splits nets over 110 um.
estimate_parasitics -placement
repair_design -max_wire_length 110 -slew_margin 40

# The scan hops between the gated and ungated branches need about 10,000 hold
# buffers, above the default share of 20% of the instances.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "$corner setup [sta::worst_slack -corner $corner -max], hold [sta::worst_slack -corner $corner -min]"
}
