# flat timing of the top against its timing on the tile's views, same inputs as flat-timing
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLAT_DESIGN ?= pea_array
FLAT_RESULTS ?= build/$(FLAT_DESIGN)/results/asap7/$(FLAT_DESIGN)/base
FLAT_TILE_RESULTS ?= build/pe_tile/results/asap7/pe_tile/base
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_FUNC_SDC ?= flow/$(FLAT_DESIGN)/$(FLAT_DESIGN)_func.sdc
FLAT_OUT ?= build/own_checks/$(FLAT_DESIGN)
CORRELATION_TOP_DB ?= $(FLAT_RESULTS)/6_final.odb
CORRELATION_TILE_VIEWS ?= build/pe_tile/views
CORRELATION_JOBS ?= 3

.PHONY: timing-correlation

timing-correlation:
	env FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/timing_correlation.py --top-netlist $(FLAT_TOP_NETLIST) \
		--top-spef $(FLAT_TOP_SPEF) --top-db $(CORRELATION_TOP_DB) --tile-netlist $(FLAT_TILE_NETLIST) \
		--tile-spef $(FLAT_TILE_SPEF) --tile-views $(CORRELATION_TILE_VIEWS) --func-sdc $(FLAT_FUNC_SDC) \
		--config flow/$(FLAT_DESIGN)/config.mk --jobs $(CORRELATION_JOBS) --out $(FLAT_OUT)/timing_correlation
