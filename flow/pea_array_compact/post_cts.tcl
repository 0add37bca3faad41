# pea_array_compact: the tree stage's hook
# It differs from flow/pea_array/post_cts.tcl in these ways: the leaves'
# distant sinks go to the nearest leaf first (leaf_outliers.tcl); the port
# leaves are the derivative's (port_leaves.tcl here: deeper sources, chains
# around the macros), whose procedures boundary_leaves.tcl then uses; it does
# not give the SRAMs' clock pins leaves of their own (sram_leaves.tcl); and it
# does not split long nets or repair slew again after the tree.
source $::env(TOP_COMPACT_FLOW)/leaf_outliers.tcl
source $::env(TOP_FLOW)/clock_trunk.tcl
source $::env(TOP_COMPACT_FLOW)/port_leaves.tcl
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
