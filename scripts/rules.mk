# the project's own checks; the variables default to the tile, OWN_LEVEL=pea_array or pea_array_compact gives a top's
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OWN_LEVEL ?= pe_tile
OWN_CHECKS = build/own_checks/$(OWN_LEVEL)
OWN_RESULTS = build/$(OWN_LEVEL)/results/asap7/$(OWN_LEVEL)/base
OWN_TILE = build/pe_tile/results/asap7/pe_tile/base

# both tops have the module pea_array, each in a folder of its own name
OWN_TOPS = pea_array pea_array_compact
OWN_MODULE = $(if $(filter $(OWN_TOPS),$(OWN_LEVEL)),pea_array,$(OWN_LEVEL))
ifeq ($(OWN_LEVEL),pea_array_compact)
OWN_SRAM = fakeram_256x64
else
OWN_SRAM = fakeram_256x128
endif
OWN_SRAM_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/$(OWN_SRAM).v
OWN_ENV = env FLOW_HOME=$(FLOW_HOME)

# before routing the netlist is written from the placed database
OWN_PLACED = $(OWN_CHECKS)/3_place.v
SCAN_NETLIST ?= $(if $(wildcard $(OWN_RESULTS)/6_final.v),$(OWN_RESULTS)/6_final.v,$(OWN_PLACED))
SCAN_CHAINS ?= $(OWN_RESULTS)/scan_chains.txt
RESET_DESIGN ?= designs/$(OWN_LEVEL).json
SLACK_DB ?= $(OWN_TILE)/6_final.odb
SLACK_SDC ?= flow/pe_tile/pe_tile_func.sdc
SLACK_SPEF ?= $(OWN_TILE)/6_final.spef
MIX_DB ?= $(OWN_RESULTS)/6_final.odb

ifneq ($(filter $(OWN_TOPS),$(OWN_LEVEL)),)
# the top's tile chains run through the tile's own netlist, and its gate simulation needs the SRAM model
SCAN_OPTIONS ?= --clock clk_core --clock clk_fabric --block $(OWN_TILE)/6_final.v=$(OWN_TILE)/scan_chains.txt \
	--model $(OWN_SRAM_MODEL) --timeout 7200
RESET_OPTIONS ?= --check rst_core_n=row_in_ready:0,row_out_valid:0 --check rst_fabric_n=ahb_hreadyout:0,ahb_hresp:0 \
	--settle rst_core_n=clk_core:4 --settle rst_fabric_n=clk_fabric:4 --min-cycles clk_core=8 --min-cycles clk_fabric=4 \
	--drive rst_core_n=row_in_valid:0,row_out_ready:0,array_stall:0,scan_en:0,test_mode:0 \
	--drive rst_fabric_n=ahb_hsel:0,ahb_hready:1,scan_en:0,test_mode:0 \
	--drive rst_fabric_n=ahb_hsel:1,ahb_htrans:2,ahb_hsize:0,ahb_haddr:0,ahb_hready:1,scan_en:0,test_mode:0 \
	--unmoved row_out_valid --model $(OWN_SRAM_MODEL)
MIX_OPTIONS ?= --slvt-max 32
else
SCAN_OPTIONS ?= --clock clk_core
RESET_OPTIONS ?= --check rst_core_n=res_out_valid:0,op_out_valid:0 --settle rst_core_n=clk_core:2 --min-cycles clk_core=8 \
	--drive rst_core_n=op_in_valid:1,res_in_valid:1,ctx_valid:0,stall:0,scan_en:0,test_mode:0
MIX_OPTIONS ?= --utilization 62 --tolerance 1.0 --slvt-max 32
endif

.PHONY: scan-sim reset-check stage-slack cell-mix

scan-sim:
ifeq ($(SCAN_NETLIST),$(OWN_PLACED))
	mkdir -p $(OWN_CHECKS)
	rm -f $(OWN_PLACED)
	printf 'read_db %s\nwrite_verilog %s\n' $(OWN_RESULTS)/3_place.odb $(OWN_PLACED) > $(OWN_CHECKS)/write_placed.tcl
	-openroad -no_splash -no_init -threads 2 -exit $(OWN_CHECKS)/write_placed.tcl > $(OWN_CHECKS)/write_placed.log 2>&1
endif
	$(OWN_ENV) $(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --top $(OWN_MODULE) \
		$(SCAN_OPTIONS) --out $(OWN_CHECKS)/scan_sim

reset-check:
	$(OWN_ENV) $(PYTHON) scripts/reset_xcheck.py $(RESET_DESIGN) $(RESET_OPTIONS) --out $(OWN_CHECKS)/reset_xcheck

# the pipeline stages are the tile's, so this one has no top variant
stage-slack:
	$(OWN_ENV) $(PYTHON) scripts/stage_slack.py --db $(SLACK_DB) --sdc $(SLACK_SDC) $(if $(SLACK_SPEF),--spef $(SLACK_SPEF)) \
		--table build/own_checks/pe_tile/stage_slack.txt --log build/own_checks/pe_tile/stage_slack.log

cell-mix:
	$(OWN_ENV) $(PYTHON) scripts/cell_mix.py --db $(MIX_DB) $(MIX_OPTIONS)

# flat timing of a top with the tile's netlist, so these two have no tile variant
# The top is OWN_LEVEL where that names one, as in the top's own checks, and TOP_DESIGN otherwise.
TOP_DESIGN ?= pea_array
FLAT_DESIGN = $(or $(filter $(OWN_TOPS),$(OWN_LEVEL)),$(TOP_DESIGN))
FLAT_RESULTS = build/$(FLAT_DESIGN)/results/asap7/$(FLAT_DESIGN)/base
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(OWN_TILE)/6_final.v
FLAT_TILE_SPEF ?= $(OWN_TILE)/6_final.spef
FLAT_FUNC_SDC ?= flow/$(FLAT_DESIGN)/$(FLAT_DESIGN)_func.sdc
FLAT_SHIFT_SDC ?= flow/$(FLAT_DESIGN)/$(FLAT_DESIGN)_shift.sdc
FLAT_OUT ?= build/own_checks/$(FLAT_DESIGN)
FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --tile-netlist $(FLAT_TILE_NETLIST) \
	--tile-spef $(FLAT_TILE_SPEF) --func-sdc $(FLAT_FUNC_SDC) --config flow/$(FLAT_DESIGN)/config.mk

.PHONY: flat-timing boundary-skew

flat-timing:
	$(OWN_ENV) $(PYTHON) scripts/flat_timing.py --check timing $(FLAT_INPUTS) --shift-sdc $(FLAT_SHIFT_SDC) \
		--out $(FLAT_OUT)/flat_timing

boundary-skew:
	$(OWN_ENV) $(PYTHON) scripts/flat_timing.py --check skew $(FLAT_INPUTS) --skew-limit 30 \
		--out $(FLAT_OUT)/boundary_skew
