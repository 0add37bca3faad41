# the project's own checks; the variables default to the tile, OWN_LEVEL=pea_array gives the top's
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OWN_LEVEL ?= pe_tile
OWN_CHECKS = build/own_checks/$(OWN_LEVEL)
OWN_RESULTS = build/$(OWN_LEVEL)/results/asap7/$(OWN_LEVEL)/base
OWN_TILE = build/pe_tile/results/asap7/pe_tile/base
OWN_SRAM_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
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

ifeq ($(OWN_LEVEL),pea_array)
# the top's tile chains run through the tile's own netlist, and its gate simulation needs the SRAM model
SCAN_OPTIONS ?= --clock clk_core --clock clk_fabric --block $(OWN_TILE)/6_final.v=$(OWN_TILE)/scan_chains.txt \
	--model $(OWN_SRAM_MODEL) --timeout 7200
RESET_OPTIONS ?= --check rst_core_n=row_in_ready,row_out_valid --check rst_fabric_n=ahb_hreadyout,ahb_hresp \
	--min-cycles clk_core=8 --min-cycles clk_fabric=4 --model $(OWN_SRAM_MODEL)
MIX_OPTIONS ?= --slvt-max 32
else
SCAN_OPTIONS ?= --clock clk_core
RESET_OPTIONS ?= --check rst_core_n=res_out_valid,op_out_valid --min-cycles clk_core=8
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
	$(OWN_ENV) $(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --top $(OWN_LEVEL) \
		$(SCAN_OPTIONS) --out $(OWN_CHECKS)/scan_sim

reset-check:
	$(OWN_ENV) $(PYTHON) scripts/reset_xcheck.py $(RESET_DESIGN) $(RESET_OPTIONS) --out $(OWN_CHECKS)/reset_xcheck

# the pipeline stages are the tile's, so this one has no top variant
stage-slack:
	$(OWN_ENV) $(PYTHON) scripts/stage_slack.py --db $(SLACK_DB) --sdc $(SLACK_SDC) $(if $(SLACK_SPEF),--spef $(SLACK_SPEF)) \
		--table build/own_checks/pe_tile/stage_slack.txt --log build/own_checks/pe_tile/stage_slack.log

cell-mix:
	$(OWN_ENV) $(PYTHON) scripts/cell_mix.py --db $(MIX_DB) $(MIX_OPTIONS)

# flat timing of the top with the tile's netlist, so these two have no tile variant
FLAT_RESULTS = build/pea_array/results/asap7/pea_array/base
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(OWN_TILE)/6_final.v
FLAT_TILE_SPEF ?= $(OWN_TILE)/6_final.spef
FLAT_FUNC_SDC ?= flow/pea_array/pea_array_func.sdc
FLAT_SHIFT_SDC ?= flow/pea_array/pea_array_shift.sdc
FLAT_OUT ?= build/own_checks/pea_array
FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --tile-netlist $(FLAT_TILE_NETLIST) \
	--tile-spef $(FLAT_TILE_SPEF) --func-sdc $(FLAT_FUNC_SDC) --config flow/pea_array/config.mk

.PHONY: flat-timing boundary-skew

flat-timing:
	$(OWN_ENV) $(PYTHON) scripts/flat_timing.py --check timing $(FLAT_INPUTS) --shift-sdc $(FLAT_SHIFT_SDC) \
		--out $(FLAT_OUT)/flat_timing

boundary-skew:
	$(OWN_ENV) $(PYTHON) scripts/flat_timing.py --check skew $(FLAT_INPUTS) --skew-limit 30 \
		--out $(FLAT_OUT)/boundary_skew
