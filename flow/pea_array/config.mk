export PLATFORM = asap7
export DESIGN_NAME = pea_array
export DESIGN_NICKNAME = pea_array
export NUM_CORES = 12

# design
DESIGN_JSON ?= designs/pea_array.json
TILE_VIEWS ?= build/pe_tile/views
export WORK_HOME ?= build/pea_array
# The tile is read as its Liberty view, so its RTL stays out of synthesis.
export VERILOG_FILES = $(filter-out rtl/tile/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/pea_array/pea_array_func.sdc
export SDC_SCAN_FREE = 1

# libraries
# The logic is LVT, with SLVT for repair. clock_gate instantiates the RVT ICG
# and the port budgets name the RVT BUFx4 as driver, so the RVT sequential and
# buffer libraries are read for those two cells alone (rules.mk bars the rest).
export ASAP7_USE_VT = LVT SLVT
RVT_SEQ = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT
RVT_BUFFERS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/pe_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# the routed tile: its GDS for the merge, its netlist and parasitics for the ECO stage's flat timing
export TILE_RESULTS ?= build/pe_tile/results/asap7/pe_tile/base
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(TILE_RESULTS)/6_final.gds
export ADDITIONAL_LIBS = $(TILE_VIEWS)/pe_tile_slow.lib $(SRAM_LIB) \
	$(RVT_SEQ)_SS_nldm_220123.lib $(RVT_BUFFERS)_SS_nldm_220122.lib.gz

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/pe_tile_slow.lib $(SRAM_LIB) \
	$(RVT_SEQ)_SS_nldm_220123.lib $(RVT_BUFFERS)_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/pe_tile_fast.lib $(SRAM_LIB) \
	$(RVT_SEQ)_FF_nldm_220123.lib $(RVT_BUFFERS)_FF_nldm_220122.lib.gz

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# floorplan
export FLOORPLAN_GEOMETRY = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk
# Pins are placed in the floorplan step through FOOTPRINT_TCL, which also keeps
# the flow's own pin placer from moving them.
export FOOTPRINT_TCL = flow/pea_array/pin_place.tcl
export MACRO_PLACEMENT_TCL = flow/pea_array/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = flow/pea_array/tapcell.tcl
export PDN_TCL = flow/pea_array/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/pea_array/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/pea_array/place_repair.tcl

# clock tree
export TOP_FLOW = flow/pea_array
export TOP_SDC = $(SDC_FILE)
export TILE_SIGNOFF_REPORT ?= build/signoff/pe_tile/report.json
export LAYER_PARASITICS_FILE = flow/pea_array/wire_rc.tcl
export PRE_CTS_TCL = flow/pea_array/cts_prepare.tcl
# The clock gates are the tree builder's macro sinks here. Its full delay
# buffering put nine buffers ahead of the ungated registers, which then
# trailed the gated ones by about 120 ps at FF, so the delay is derated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/pea_array/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Slew repair with a quarter in hand: in run pea_array-08 the extracted slew at
# SS ran up to 15% over the limit (368 ps against 320) on nets that repair had
# passed with the estimate, the 250 um context_data nets from the north strip
# and a 95-load select in the row 2 output FIFO among them.
export SLEW_MARGIN = 25

# routing
# Repair at global route is held to the violations themselves. With the 10 ps
# hold margin of the tree stage it spent over a minute on each hundred of the
# 1,428 endpoints inside the margin.
export PRE_GLOBAL_ROUTE_TCL = flow/pea_array/global_route_margin.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# boundary offset and hold repaired on the extracted routed database, ahead of the fill
export PRE_FILLCELL_TCL = flow/pea_array/route_eco.tcl
# delay cells in that stage, with an incremental route (1), or where the swaps leave hold short at FF (auto)
export ECO_DELAY_CELLS ?= 0
# the boundary clock trim in that stage (clock_trim.tcl), and the skew it aims at
export CLOCK_TRIM ?= 1
export CLOCK_TRIM_AIM_PS ?= 20
# its first step (new buffers and feeds, with an incremental detailed route) is off: see route_eco.tcl
export CLOCK_TRIM_STRUCTURE ?= 0
# the last slew and boundary misses mended with new wires, routed incrementally (route_eco.tcl)
export ECO_REROUTE ?= 0

# final report
export PRE_FINAL_REPORT_TCL = flow/pea_array/final_layers.tcl
export POST_FINAL_REPORT_TCL = flow/pea_array/final_report.tcl
