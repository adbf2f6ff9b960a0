# Column ADC back end: physical flow of cadc_tile and cadc_top

CADC_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Yosys's abc can hang without a terminal when TMPDIR is long.
export TMPDIR := /tmp

.DEFAULT_GOAL := help

# Form: base is release 1.0 at two lanes, l4 the four-lane form. Both levels
# take the form as their flow variant.
FORM ?= base
cadc_tile_VARIANT ?= $(FORM)
cadc_top_VARIANT ?= $(FORM)

# Sign-off names and output folders of the form
FORM_SUFFIX = $(if $(filter base,$(FORM)),,_$(FORM))
TILE_NAME = cadc_tile$(FORM_SUFFIX)
TOP_NAME = cadc_top$(FORM_SUFFIX)

include flow/common/flow.mk
include flow/cadc_tile/rules.mk
-include flow/cadc_top/rules.mk
include checks/rules.mk
include checks/slot_phase.mk
include flow/common/views.mk

.PHONY: help
help:
	@echo "make LEVEL-STAGE   LEVEL cadc_tile or cadc_top, STAGE one of: $(STAGES)"
	@echo "make ci            tile to global placement with its checks"
	@echo "make early-check   sign-off's early checks on the placed tile and the top's netlist"
	@echo "make LEVEL-timing-cts, LEVEL-timing-final   timing after the tree and on the final layout"
	@echo "make cadc_tile-abstract   the tile's LEF and Liberty views for the top, from its final layout"
	@echo "make views         hand-off views of both levels with their manifest in build/views; -o cadc_tile-abstract -o cadc_top-eco takes the results as they are"
	@echo "make spef-compare  the top's SPEF views against the parasitics of its sign-off run"
	@echo "make count         cell counts of the tile at 4 and 2 lanes and of the top"
	@echo "make signoff       every level rebuilt to GDS, its sign-off run and the own checks (hours)"

# CI: the tile to global placement with its checks. A level adds its own as
# a further prerequisite of ci.
.PHONY: ci
ci: cadc_tile-ci

# Placed-cell estimate at first synthesis, ABC's buffers left out, for both
# forms, each top with its own size package
COUNT_REPORT = build/cadc_tile/count.txt
TILE_STAT = build/cadc_tile/reports/ihp-sg13g2/cadc_tile
TOP_STAT = build/cadc_top/reports/ihp-sg13g2/cadc_top

.PHONY: count
count:
	$(MAKE) FORM=l4 cadc_tile-synth cadc_top-netlist
	$(MAKE) FORM=base cadc_tile-synth cadc_top-netlist
	$(PYTHON) flow/common/count_cells.py "cadc_tile, 4 lanes x4=$(TILE_STAT)/l4/synth_stat.txt" \
	  "cadc_top=$(TOP_STAT)/l4/synth_stat.txt" > $(COUNT_REPORT)
	$(PYTHON) flow/common/count_cells.py "cadc_tile, 2 lanes x4=$(TILE_STAT)/base/synth_stat.txt" \
	  "cadc_top=$(TOP_STAT)/base/synth_stat.txt" >> $(COUNT_REPORT)
	cat $(COUNT_REPORT)

# Landing check, the README's test command: model tests, the bench with its
# coverage and mutants at both levels, the tile's flow to global placement with its checks,
# and the early sign-off runs on the placed tile and the synthesized top, for
# the release and then for the four-lane form.
SIGNOFF_OUT = build/signoff

# The two forms are checked side by side, each in a make of its own.
.PHONY: check check-base check-l4 check-form model-test function-check early-check
check: model-test release-netlist-check release-netlist-check-bad
	$(MAKE) -j2 --output-sync=recurse check-base check-l4

check-base:
	$(MAKE) -j1 FORM=base check-form

check-l4:
	$(MAKE) -j1 FORM=l4 check-form slot-phase-check slot-phase-check-bad

check-form: reset-check reset-check-bad function-check ci early-check

model-test:
	cd model && $(PYTHON) -m unittest discover -s . -q
	find model -name __pycache__ -prune -exec rm -rf {} +

function-check:
	signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_$(TOP_NAME)_function
	signoff run signoff/$(TILE_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_$(TILE_NAME)_function

# Both levels run even when the first fails, so one landing shows every failing item.
early-check: cadc_tile-gp cadc_top-netlist
	@status=0; \
	signoff run signoff/$(TILE_NAME).toml --early $(cadc_tile_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_$(TILE_NAME)_early || status=1; \
	signoff run signoff/$(TOP_NAME).toml --early $(cadc_top_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_$(TOP_NAME)_early || status=1; \
	exit $$status

# Full sign-off, outside CI: every level rebuilt to GDS from this checkout, the
# tile's views for the top, the top's ECO stage, sign-off of both levels, the
# project's own checks, the hand-off views and their SPEF against sign-off's. The tile's sign-off runs beside
# the top's flow, and the top's beside the own checks, whose sessions are short
# next to its DRC. Every
# step runs even when one before it fails, so that one run shows every miss.
# Each sign-off run's output is in its log beside its folder.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS = reset-check reset-check-bad \
	scan-check-tile scan-check-tile-bad scan-check-top scan-check-top-bad \
	cadc_tile-check-floorplan cadc_tile-check-floorplan-bad \
	cadc_top-check-floorplan cadc_top-check-floorplan-bad layout-checks flat-checks

# make signoff-l4 does the same for the four-lane form, with its own names
# and folders.
.PHONY: signoff signoff-l4 own-checks
signoff:
	@mkdir -p $(SIGNOFF_OUT); start=$$(date +%s); status=0; \
	$(MAKE) cadc_tile-abstract || status=1; \
	signoff run signoff/$(TILE_NAME).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) --out $(SIGNOFF_OUT)/$(TILE_NAME) \
	  > $(SIGNOFF_OUT)/$(TILE_NAME).log 2>&1 & tile=$$!; \
	$(MAKE) cadc_top-eco || status=1; \
	echo "make signoff: top layout done after $$(( $$(date +%s) - start )) s"; \
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_NAME) \
	  > $(SIGNOFF_OUT)/$(TOP_NAME).log 2>&1 & top=$$!; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -o cadc_tile-abstract -o cadc_top-eco views || status=1; \
	wait $$tile || status=1; \
	wait $$top || status=1; \
	$(MAKE) spef-compare spef-compare-bad || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/$(TILE_NAME).log $(SIGNOFF_OUT)/$(TOP_NAME).log; \
	echo "make signoff: done after $$(( $$(date +%s) - start )) s"; \
	exit $$status

signoff-l4:
	$(MAKE) FORM=l4 signoff

own-checks: $(OWN_CHECKS)
