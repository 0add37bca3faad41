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

# long nets split again, and slew repaired with more in hand, before the tree's timing repair:
# nets that repair at placement passed on the estimate can still exceed the kit's 320 ps at SS
# once routed, so repair here keeps 40% in hand and splits nets over 110 um.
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
