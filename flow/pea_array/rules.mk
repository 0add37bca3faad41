FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# TOP_DESIGN=pea_array_compact builds the derivative on the same rules, with
# its own configuration (flow/pea_array_compact) and folder
TOP_DESIGN ?= pea_array
TOP_WORK ?= build/$(TOP_DESIGN)
TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP_DESIGN)/base
TOP_CONFIG_MK = flow/$(TOP_DESIGN)/config.mk
ifeq ($(TOP_DESIGN),pea_array_compact)
TOP_SRAM = fakeram_256x64
TOP_FLOORPLAN_ARGS = --pairs
TOP_COMPACT_SCRIPTS = flow/pea_array_compact/post_global_place.tcl flow/pea_array_compact/control_regions.tcl \
	flow/pea_array_compact/place_repair.tcl
else
TOP_SRAM = fakeram_256x128
TOP_FLOORPLAN_ARGS =
TOP_COMPACT_SCRIPTS =
endif
TOP_TILE_VIEWS ?= build/pe_tile/views
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The platform's own DONT_USE_CELLS overrides the design's, so the list goes on
# the command line. DFFHQx4 has no scan twin, and RVT is read for the clock
# gate and the port driver alone. Synthesis maps to LVT only, so that SLVT
# comes only where repair needs it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
# Each filler takes the implant of its neighbours, so the RVT clock gates and
# port buffers need RVT fillers beside them (DPL-0050 otherwise). Decaps are
# left out, since placed after routing they can break spacing to the wires.
TOP_FILL = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# twelve threads from run pea_array-10 on: detailed routing took 83 minutes at eight
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG_MK) WORK_HOME=$(TOP_WORK) \
	TILE_VIEWS=$(TOP_TILE_VIEWS) NUM_CORES=12 FILL_CELLS="$(TOP_FILL)"

TOP_FLOORPLAN_SCRIPTS = flow/pea_array/pin_place.tcl flow/pea_array/macro_place.tcl \
	flow/pea_array/tapcell.tcl flow/pea_array/pdn.tcl flow/common/scan_swap.tcl
TOP_PLACE_SCRIPTS = flow/pea_array/post_global_place.tcl flow/pea_array/context_regions.tcl flow/pea_array/scan_stitch.tcl flow/pea_array/place_repair.tcl \
	$(TOP_COMPACT_SCRIPTS)

.PHONY: top-synth top-floorplan top-place top-place-report top-cts top-global-route top-route top-fill top-final top-gds \
	top-picture top-routed-picture top-power-sources top-tile-offsets

$(TOP_WORK)/floorplan/floorplan.tcl: flow/pea_array/floorplan.py $(TOP_TILE_VIEWS)/pe_tile.lef
	$(PYTHON_EXE) flow/pea_array/floorplan.py --tile-lef $(TOP_TILE_VIEWS)/pe_tile.lef \
		--sram-lef $(TOP_PLATFORM)/lef/$(TOP_SRAM).lef $(TOP_FLOORPLAN_ARGS) \
		--cell-lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--out $(TOP_WORK)/floorplan

top-power-sources: $(TOP_WORK)/floorplan/floorplan.tcl
	$(PYTHON_EXE) flow/pea_array/floorplan.py --tile-lef $(TOP_TILE_VIEWS)/pe_tile.lef \
		--sram-lef $(TOP_PLATFORM)/lef/$(TOP_SRAM).lef $(TOP_FLOORPLAN_ARGS) \
		--cell-lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--out $(TOP_WORK)/floorplan --sources flow/$(TOP_DESIGN)/power_sources.toml

top-synth:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE) *_ASAP7_75t_SL' synth

# each stage reruns whole when anything it reads has changed
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/floorplan/floorplan.tcl \
		$(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONFIG_MK)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place

top-floorplan: top-synth
	$(MAKE) --no-print-directory -f flow/pea_array/rules.mk $(TOP_RESULTS)/2_floorplan.odb

top-place: top-floorplan
	$(MAKE) --no-print-directory -f flow/pea_array/rules.mk $(TOP_RESULTS)/3_place.odb

# utilization, cell mix and timing of the placed top (3_top_summary.txt); reads the placed database only
top-place-report:
	$(TOP_ORFS) run RUN_SCRIPT=flow/pea_array/place_report.tcl RUN_LOG_NAME_STEM=3_top_report

# each stage below starts from the database that the one before it saved
top-cts:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts

top-global-route:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_1_grt

top-route:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route

top-fill:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish

top-gds:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-gds

top-picture: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_WORK)/picture
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_BOXES=$(TOP_WORK)/picture/boxes.txt \
		openroad -no_splash -exit flow/pea_array/layout_boxes.tcl
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_picture.py \
		--boxes $(TOP_WORK)/picture/boxes.txt --out $(TOP_WORK)/picture/$(TOP_DESIGN)_place.png --pixels 640

top-routed-picture: $(TOP_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/gds_picture.py --gds $< \
		--lyp $(TOP_PLATFORM)/KLayout/asap7.lyp --out runs/pictures/$(TOP_DESIGN)-routed.png \
		--pixels 640 --layers M2 M3 M4 M5 M6 M7

# offset of each tile clock pin plus the tile's insertion against the top's register mean, one corner a session
TOP_OFFSETS = $(TOP_WORK)/reports/asap7/$(TOP_DESIGN)/base
TOP_TILE_REPORT ?= build/signoff/pe_tile/report.json
top-tile-offsets: export OFFSET_SRAM = $(TOP_SRAM)
top-tile-offsets: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
	for corner in slow typical fast; do \
		OFFSET_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM) TILE_VIEWS=$(TOP_TILE_VIEWS) \
		OFFSET_DB=$(TOP_RESULTS)/6_final.odb OFFSET_SPEF=$(TOP_RESULTS)/6_final.spef \
		OFFSET_SDC=flow/$(TOP_DESIGN)/$(TOP_DESIGN)_func.sdc TILE_SIGNOFF_REPORT=$(TOP_TILE_REPORT) \
		OFFSET_REPORT=$(TOP_OFFSETS)/6_tile_offsets_$$corner.txt \
		openroad -no_splash -no_init -threads 2 -exit flow/pea_array/tile_offsets.tcl > $(TOP_OFFSETS)/6_tile_offsets_$$corner.log 2>&1 \
		|| { tail -5 $(TOP_OFFSETS)/6_tile_offsets_$$corner.log; exit 1; }; \
		cat $(TOP_OFFSETS)/6_tile_offsets_$$corner.txt; \
	done

# worst paths of the known timing risks, one view and corner a session; RISK_BUILD names the build folder
RISK_BUILD ?= build
RISK_OUT ?= $(RISK_BUILD)/own_checks/$(TOP_DESIGN)/risk_paths
RISK_SESSIONS = top:SS top:FF placed:SS flat:SS flat:FF

.PHONY: top-risk-paths

# risk_paths.tcl takes the design from the environment and falls back to pea_array without it
top-risk-paths: export RISK_DESIGN = $(TOP_DESIGN)

top-risk-paths:
	mkdir -p $(RISK_OUT)
	for session in $(RISK_SESSIONS); do \
		view=$${session%:*}; corner=$${session#*:}; tool=openroad; test $$view = flat && tool=sta; \
		RISK_BUILD=$(RISK_BUILD) RISK_VIEW=$$view RISK_CORNER=$$corner RISK_OUT=$(RISK_OUT)/$${view}_$$corner.txt \
			FLOW_HOME=$(FLOW_HOME) $$tool -no_splash -no_init -threads 4 -exit flow/pea_array/risk_paths.tcl \
			> $(RISK_OUT)/$${view}_$$corner.log 2>&1 || { grep -e '^FAIL' -e '^Error' $(RISK_OUT)/$${view}_$$corner.log; exit 1; }; \
		grep '^PATH' $(RISK_OUT)/$${view}_$$corner.txt; \
	done
