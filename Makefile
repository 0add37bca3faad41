PYTHON ?= python3
JOBS ?= 8
SIGNOFF = signoff run
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
CI_OUT = build/ci

.PHONY: all model cases cases-check bench mutants ci-tile ci-views ci-top-synth early floorplan-check ci \
	signoff signoff-tile signoff-top signoff-compact views clean-ci

all: ci

# file dates follow content, so a fresh checkout reruns only the stages whose inputs changed
ifndef CONTENT_DATES
export CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py 2>&1)
ifeq ($(filter content_dates:,$(firstword $(CONTENT_DATES))),)
$(error $(CONTENT_DATES))
endif
endif

-include flow/pe_tile/rules.mk
-include flow/pea_array/rules.mk
-include scripts/rules.mk
-include scripts/correlation.mk
-include flow/handoff/rules.mk
-include tests/formal/rules.mk

# reference model and generated vectors
model:
	$(PYTHON) model/pea_model.py --self-test
	$(PYTHON) model/array_model.py --self-test
	$(MAKE) --no-print-directory cases

cases:
	$(PYTHON) model/gen_tile_cases.py
	$(PYTHON) model/gen_array_cases.py

cases-check: cases
	git diff --exit-code -- tests/cases

# function checks of both levels
bench:
	$(SIGNOFF) signoff/pe_tile.toml --only lock,design,bench --out $(CI_OUT)/pe_tile.bench -j $(JOBS)
	$(SIGNOFF) signoff/pea_array.toml --only lock,design,bench --out $(CI_OUT)/pea_array.bench -j $(JOBS)

mutants:
	$(SIGNOFF) signoff/pe_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/pe_tile.function -j $(JOBS)
	$(SIGNOFF) signoff/pea_array.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/pea_array.function -j $(JOBS)

mutants-compact:
	$(SIGNOFF) signoff/pea_array_compact.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/pea_array_compact.function -j $(JOBS)

# the tile through global placement in its own folder, then views of that placement for the top's synthesis
CI_TILE = $(CI_OUT)/pe_tile
CI_TILE_DB = $(CI_TILE)/results/asap7/pe_tile/base/3_3_place_gp.odb
CI_VIEWS = $(CI_OUT)/tile_views
CI_TOP = $(CI_OUT)/pea_array

ci-tile:
	$(MAKE) --no-print-directory tile-ci TILE_WORK=$(CI_TILE)

ci-views: ci-tile
	mkdir -p $(CI_VIEWS)
	for corner in slow typical fast; do \
		TILE_DB=$(CI_TILE_DB) TILE_SPEF= TILE_CORNER=$$corner TILE_OUT=$(CI_VIEWS) \
		openroad -no_splash -no_init -threads 8 -exit -log $(CI_VIEWS)/pe_tile_$$corner.log flow/pe_tile/write_views.tcl || exit 1; \
	done

ci-top-synth: ci-views
	$(MAKE) --no-print-directory top-synth TOP_WORK=$(CI_TOP) TOP_TILE_VIEWS=$(CI_VIEWS)

# constraints and taps of both levels before routing
early: ci-tile ci-top-synth
	$(SIGNOFF) signoff/pe_tile.toml --early $(CI_TILE_DB) --out $(CI_OUT)/pe_tile.early -j $(JOBS)
	$(SIGNOFF) signoff/pea_array.toml -D tile_views=$(CI_VIEWS) --early $(CI_TOP)/results/asap7/pea_array/base/1_2_yosys.v \
		--out $(CI_OUT)/pea_array.early -j $(JOBS)

floorplan-check: ci-tile
	openroad -python -no_splash -exit flow/common/check_floorplan.py --db $(CI_TILE_DB) \
		--config flow/pe_tile/config.mk --floorplan $(CI_TILE)/floorplan/floorplan.json \
		--chains $(CI_TILE)/results/asap7/pe_tile/base/scan_chains.txt

# the derivative pea_array_compact on the same tile views: synthesis, early run, floorplan and global placement
CI_COMPACT = $(CI_OUT)/pea_array_compact
CI_COMPACT_RESULTS = $(CI_COMPACT)/results/asap7/pea_array_compact/base
CI_COMPACT_DB = $(CI_COMPACT_RESULTS)/3_3_place_gp.odb
CI_COMPACT_MAKE = $(MAKE) --no-print-directory TOP_DESIGN=pea_array_compact TOP_WORK=$(CI_COMPACT) TOP_TILE_VIEWS=$(CI_VIEWS)

.PHONY: mutants-compact ci-compact-synth early-compact ci-compact-place floorplan-check-compact ci-compact

ci-compact-synth: ci-views
	$(CI_COMPACT_MAKE) top-synth

early-compact: ci-compact-synth
	$(SIGNOFF) signoff/pea_array_compact.toml -D tile_views=$(CI_VIEWS) --early $(CI_COMPACT_RESULTS)/1_2_yosys.v \
		--out $(CI_OUT)/pea_array_compact.early -j $(JOBS)

# The check reads the regions that the post-placement hook sets, so placement stops after global placement and
# its hook, as the tile's does. Resizing and detailed placement would add minutes and change nothing it reads.
ci-compact-place: ci-compact-synth
	$(CI_COMPACT_MAKE) top-floorplan
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pea_array_compact/config.mk \
		WORK_HOME=$(CI_COMPACT) TILE_VIEWS=$(CI_VIEWS) NUM_CORES=12 FILL_CELLS="$(TOP_FILL)" \
		DONT_USE_CELLS='$(TOP_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

floorplan-check-compact: ci-compact-place
	openroad -python -no_splash -exit flow/pea_array_compact/check_floorplan.py \
		--db $(CI_COMPACT_DB) --floorplan $(CI_COMPACT)/floorplan/floorplan.tcl \
		--config flow/pea_array_compact/config.mk \
		--sdc flow/pea_array_compact/pea_array_compact_func.sdc flow/pea_array_compact/pea_array_compact_shift.sdc

ci-compact: early-compact floorplan-check-compact

# The derivative's checks run beside those of the release, at a lower priority, so that CI stays near 20
# minutes: its function checks from the start, beside the tile's placement, and its synthesis, early run and
# placement once the tile views exist. The sub-makes after that point take the tile and its views as made,
# so that none rebuilds them under another.
ci: cases-check
	mkdir -p $(CI_OUT)
	status=0; \
	nice -n 10 $(MAKE) --no-print-directory mutants-compact > $(CI_OUT)/pea_array_compact.function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-views || status=1; \
	if [ $$status = 0 ]; then \
		nice -n 10 $(MAKE) --no-print-directory -o ci-tile -o ci-views ci-compact > $(CI_OUT)/pea_array_compact.log 2>&1 & compact=$$!; \
		$(MAKE) --no-print-directory -o ci-tile -o ci-views mutants early floorplan-check mutant-proof || status=1; \
		wait $$compact || { status=1; echo "ci: pea_array_compact synthesis, early run or floorplan check failed"; }; \
		cat $(CI_OUT)/pea_array_compact.log; \
	fi; \
	wait $$function || { status=1; echo "ci: pea_array_compact function checks failed"; }; \
	cat $(CI_OUT)/pea_array_compact.function.log; \
	exit $$status

# every level from its sources to GDS, then the sign-off command and the own checks
# A level's checks all run, failing or not, and the target fails at the end if any failed.
# The top is built on the tile's views and reads the tile's sign-off report (clock latency)
# from its tree stage on, so its synthesis, floorplan and placement run beside the tile's
# checks, and its tree stage starts once the tile's sign-off run has written that report,
# pass or fail. Each sub-make runs its targets one after another (-j1).
signoff-tile:
	$(MAKE) --no-print-directory -j1 tile-final
	$(MAKE) --no-print-directory -j1 tile-views
	$(MAKE) --no-print-directory -j1 signoff-tile-checks

signoff-tile-checks:
	status=0; \
	$(MAKE) --no-print-directory -j1 views-tile || status=1; \
	$(SIGNOFF) signoff/pe_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 -k scan-sim reset-check stage-slack cell-mix || status=1; \
	exit $$status

TOP_CHECKS = top-signoff-run top-own-checks
.PHONY: top-build signoff-tile-checks $(TOP_CHECKS)

# the placement report only reads the placed database, so it runs beside the tree stage
top-build:
	$(MAKE) --no-print-directory -j1 top-place
	status=0; \
	$(MAKE) --no-print-directory -j1 top-place-report & report=$$!; \
	$(MAKE) --no-print-directory -j1 top-cts top-global-route top-route top-fill top-final top-gds || status=1; \
	wait $$report || status=1; \
	exit $$status

top-signoff-run:
	$(SIGNOFF) signoff/$(TOP_DESIGN).toml -j $(JOBS) $(SIGNOFF_FLAGS)

# the top's scan simulation takes the better part of an hour, so the own checks run beside the sign-off run
top-own-checks:
	$(MAKE) --no-print-directory -j1 -k scan-sim reset-check cell-mix flat-timing boundary-skew \
		$(if $(filter pea_array_compact,$(TOP_DESIGN)),floorplan-check-routed) OWN_LEVEL=$(TOP_DESIGN)

# the derivative's floorplan check on its routed database
.PHONY: floorplan-check-routed
floorplan-check-routed:
	openroad -python -no_splash -exit flow/pea_array_compact/check_floorplan.py \
		--db build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.odb \
		--floorplan build/pea_array_compact/floorplan/floorplan.tcl --config flow/pea_array_compact/config.mk \
		--sdc flow/pea_array_compact/pea_array_compact_func.sdc flow/pea_array_compact/pea_array_compact_shift.sdc

# the hand-off views come before the checks, since sign-off compares the committed ones with them
signoff-top: top-build
	status=0; \
	$(MAKE) --no-print-directory -j1 views-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 $(TOP_CHECKS) || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) --no-print-directory -j1 tile-final || status=1; \
	$(MAKE) --no-print-directory -j1 tile-views || status=1; \
	$(MAKE) --no-print-directory -j1 top-place & place=$$!; \
	$(MAKE) --no-print-directory -j1 signoff-tile-checks || status=1; \
	wait $$place || status=1; \
	test -f build/signoff/pe_tile/report.json || exit 1; \
	$(MAKE) --no-print-directory -j1 signoff-top || status=1; \
	exit $$status

# release 1.1: the tile and the derivative pea_array_compact, as signoff builds release 1.0
signoff-compact:
	$(MAKE) --no-print-directory signoff TOP_DESIGN=pea_array_compact

clean-ci:
	rm -rf $(CI_OUT)
