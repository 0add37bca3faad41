PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
VIEWS_BUILD ?= build
VIEWS_OUT ?= build/handoff
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow typical fast

# TOP_DESIGN=pea_array_compact gives the derivative's views beside the tile's, named after its folder.
# The cell in them is pea_array, the top module of both.
TOP_DESIGN ?= pea_array
VIEWS_TILE_RESULTS = $(VIEWS_BUILD)/pe_tile/results/asap7/pe_tile/base
VIEWS_TOP_RESULTS = $(VIEWS_BUILD)/$(TOP_DESIGN)/results/asap7/$(TOP_DESIGN)/base
VIEWS_SIGNOFF = $(VIEWS_BUILD)/signoff
VIEWS_TILE = $(VIEWS_OUT)/pe_tile
VIEWS_TOP = $(VIEWS_OUT)/$(TOP_DESIGN)
VIEWS_INPUTS = $(foreach result,odb v spef gds,$(VIEWS_TILE_RESULTS)/6_final.$(result) $(VIEWS_TOP_RESULTS)/6_final.$(result)) \
	$(VIEWS_SIGNOFF)/pe_tile/report.json $(VIEWS_SIGNOFF)/$(TOP_DESIGN)/report.json
VIEWS_OPENROAD = env FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit

VIEWS_TILE_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/pe_tile_$(corner).lib)
VIEWS_TOP_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/$(TOP_DESIGN)_$(corner).lib)
VIEWS_TILE_MIN_LIBS = $(VIEWS_TILE_LIBS:.lib=_min.lib)
VIEWS_TOP_MIN_LIBS = $(VIEWS_TOP_LIBS:.lib=_min.lib)
VIEWS_TILE_MODELS = $(VIEWS_TILE_LIBS:.lib=_model.lib)
VIEWS_TOP_MODELS = $(VIEWS_TOP_LIBS:.lib=_model.lib)
VIEWS_COPIES = $(foreach level,pe_tile $(TOP_DESIGN),$(foreach kind,gds v spef,$(VIEWS_OUT)/$(level)/$(level).$(kind)) \
	$(foreach mode,func shift,$(VIEWS_OUT)/$(level)/$(level)_$(mode).sdc))
VIEWS_STAMP = $(PYTHON) flow/handoff/stamp.py

# The derivative's top views name the variable that selects them, and its summary and comparison go to its
# own folder, so that the release's stay where they are.
VIEWS_ARCS = $(PYTHON) flow/handoff/port_arcs.py
ifeq ($(TOP_DESIGN),pea_array)
VIEWS_TOP_STAMP = $(VIEWS_STAMP)
VIEWS_TOP_ARCS = $(VIEWS_ARCS)
VIEWS_SUMMARY = $(VIEWS_OUT)/summary.txt
VIEWS_SUMMARY_WRITER = $(PYTHON) flow/handoff/summary.py
VIEWS_COMPARE = $(VIEWS_OUT)/compare
else
VIEWS_TOP_COMMAND = "make views TOP_DESIGN=$(TOP_DESIGN) (flow/handoff/rules.mk)"
VIEWS_TOP_STAMP = $(VIEWS_STAMP) --command $(VIEWS_TOP_COMMAND)
VIEWS_TOP_ARCS = $(VIEWS_ARCS) --command $(VIEWS_TOP_COMMAND)
VIEWS_SUMMARY = $(VIEWS_TOP)/summary.txt
VIEWS_SUMMARY_WRITER = $(PYTHON) flow/handoff/summary.py --top $(TOP_DESIGN)
VIEWS_COMPARE = $(VIEWS_TOP)/compare
endif

# the kit's Liberty warnings fill a screen, so each session writes its log and shows the end only on failure
views_session = $(VIEWS_OPENROAD) $(1) > $(2) 2>&1 || { grep -v STA-1212 $(2) | tail -n 20; echo "views: $(1) failed, see $(2)"; exit 1; }

.PHONY: views views-inputs views-compare views-tile views-top

# the committed views of each level (views/LEVEL), which sign-off compares under [[rebuilt]] with these
views-tile: $(VIEWS_TILE)/pe_tile.lef $(VIEWS_TILE_LIBS) $(VIEWS_TILE_MIN_LIBS)

views-top: $(VIEWS_TOP)/$(TOP_DESIGN).lef $(VIEWS_TOP_LIBS) $(VIEWS_TOP_MIN_LIBS)

# the routed databases are inputs here, never rebuilt
views: views-inputs
	$(MAKE) --no-print-directory $(VIEWS_COPIES) $(VIEWS_TILE)/pe_tile.lef $(VIEWS_TILE_LIBS) $(VIEWS_TILE_MIN_LIBS) \
		$(VIEWS_TOP)/$(TOP_DESIGN).lef $(VIEWS_TOP_LIBS) $(VIEWS_TOP_MIN_LIBS)
	$(MAKE) --no-print-directory $(VIEWS_SUMMARY)
	$(MAKE) --no-print-directory views-compare

views-inputs:
	@missing=0; \
	for input in $(VIEWS_INPUTS); do \
		test -f $$input || { echo "views: $$input is missing (VIEWS_BUILD=$(VIEWS_BUILD))"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "views: the routed build is incomplete, run make signoff first"; exit 1; }

# netlists, parasitics, layouts and constraints as the flow wrote them
$(VIEWS_OUT)/%.gds: | views-inputs
	mkdir -p $(@D)
	cp $(VIEWS_BUILD)/$(*D)/results/asap7/$(*F)/base/6_final.gds $@

$(VIEWS_OUT)/%.v: | views-inputs
	mkdir -p $(@D)
	cp $(VIEWS_BUILD)/$(*D)/results/asap7/$(*F)/base/6_final.v $@

$(VIEWS_OUT)/%.spef: | views-inputs
	mkdir -p $(@D)
	cp $(VIEWS_BUILD)/$(*D)/results/asap7/$(*F)/base/6_final.spef $@

$(VIEWS_TILE)/pe_tile_%.sdc: flow/pe_tile/pe_tile_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/$(TOP_DESIGN)_%.sdc: flow/$(TOP_DESIGN)/$(TOP_DESIGN)_%.sdc
	mkdir -p $(@D)
	cp $< $@

# tile model over the range of clock edges that the array's trunk delivers
# The hand-off's tile views differ from the flow's, which take one clock edge and have no hold view.
$(VIEWS_TILE_MODELS): $(VIEWS_TILE)/pe_tile_%_model.lib: $(VIEWS_TILE_RESULTS)/6_final.odb \
		$(VIEWS_TILE_RESULTS)/6_final.spef flow/handoff/tile_views.tcl flow/handoff/port_arrivals.tcl \
		flow/pe_tile/pe_tile_func.sdc flow/handoff/tile_clocks.tcl flow/handoff/stamp.py
	mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TILE_RESULTS)/6_final.spef VIEWS_CORNER=$* \
		VIEWS_DIR=$(@D) $(call views_session,flow/handoff/tile_views.tcl,$(@D)/pe_tile_$*.log)
	VIEWS_DB=$(VIEWS_TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TILE_RESULTS)/6_final.spef VIEWS_CORNER=$* \
		VIEWS_DIR=$(@D) $(call views_session,flow/handoff/tile_clocks.tcl,$(@D)/pe_tile_clocks_$*.log)
	$(VIEWS_STAMP) $@ $(if $(filter slow,$*),$(@D)/pe_tile.lef)

$(VIEWS_TILE)/pe_tile.lef: $(VIEWS_TILE)/pe_tile_slow_model.lib

# the top's model on the tile's late and hold views of the same corner, with the SRAM view of TOP_DESIGN
$(VIEWS_TOP_MODELS): export VIEWS_SRAM = $(TOP_SRAM)
$(VIEWS_TOP_MODELS): $(VIEWS_TOP)/$(TOP_DESIGN)_%_model.lib: $(VIEWS_TOP_RESULTS)/6_final.odb \
		$(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_TILE)/pe_tile_%.lib $(VIEWS_TILE)/pe_tile_%_min.lib \
		flow/$(TOP_DESIGN)/$(TOP_DESIGN)_func.sdc flow/handoff/write_views.tcl flow/handoff/port_arrivals.tcl \
		flow/handoff/clock_insertion.tcl flow/handoff/stamp.py
	mkdir -p $(@D)
	SDC_SCAN_FREE=1 VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
		VIEWS_SDC=flow/$(TOP_DESIGN)/$(TOP_DESIGN)_func.sdc VIEWS_TILE_LIB=$(VIEWS_TILE)/pe_tile_$*.lib \
		VIEWS_TILE_MIN_LIB=$(VIEWS_TILE)/pe_tile_$*_min.lib VIEWS_CORNER=$* \
		VIEWS_DIR=$(@D) $(call views_session,flow/handoff/write_views.tcl,$(@D)/$(TOP_DESIGN)_$*.log)
	$(VIEWS_TOP_STAMP) $@ $(if $(filter slow,$*),$(@D)/$(TOP_DESIGN).lef)

$(VIEWS_TOP)/$(TOP_DESIGN).lef: $(VIEWS_TOP)/$(TOP_DESIGN)_slow_model.lib

# late views for setup, and hold views read with read_liberty -min beside them
# Both take their clock-to-output tables from the arrivals that the model's session measured at each load.
$(VIEWS_TILE_LIBS): %.lib: %_model.lib flow/handoff/port_arcs.py
	$(VIEWS_ARCS) --model $< --arrivals $*_arrivals.txt --bound late --out $@

$(VIEWS_TILE_MIN_LIBS): %_min.lib: %_model.lib flow/handoff/port_arcs.py
	$(VIEWS_ARCS) --model $< --arrivals $*_arrivals.txt --bound early --out $@

$(VIEWS_TOP_LIBS): %.lib: %_model.lib flow/handoff/port_arcs.py
	$(VIEWS_TOP_ARCS) --model $< --arrivals $*_arrivals.txt --bound late --out $@

$(VIEWS_TOP_MIN_LIBS): %_min.lib: %_model.lib flow/handoff/port_arcs.py
	$(VIEWS_TOP_ARCS) --model $< --arrivals $*_arrivals.txt --bound early --out $@

# port arcs of the array's views against flat timing, at every corner
views-compare:
	$(PYTHON) flow/handoff/compare_views.py --liberty $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_TOP)/$(TOP_DESIGN)_$(corner).lib) \
		--hold-liberty $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_TOP)/$(TOP_DESIGN)_$(corner)_min.lib) \
		--top-netlist $(VIEWS_TOP_RESULTS)/6_final.v --top-spef $(VIEWS_TOP_RESULTS)/6_final.spef \
		--tile-netlist $(VIEWS_TILE_RESULTS)/6_final.v --tile-spef $(VIEWS_TILE_RESULTS)/6_final.spef \
		--threads $(VIEWS_THREADS) --out $(VIEWS_COMPARE)

# clock insertion and workload power of both levels
$(VIEWS_SUMMARY): $(VIEWS_TILE_LIBS) $(VIEWS_TOP_LIBS) $(VIEWS_SIGNOFF)/pe_tile/report.json \
		$(VIEWS_SIGNOFF)/$(TOP_DESIGN)/report.json flow/handoff/summary.py
	$(VIEWS_SUMMARY_WRITER) --views $(VIEWS_OUT) --signoff $(VIEWS_SIGNOFF) --out $@
