source $::env(TOP_FLOW)/context_regions.tcl
source $::env(TOP_COMPACT_FLOW)/control_regions.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
