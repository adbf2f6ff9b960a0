# cadc_top targets

$(eval $(call level,cadc_top))

# Files that the hooks source, by the stage that reads them
cadc_top_synth_FILES = constraints/cadc_top.func.sdc
cadc_top_floorplan_FILES = constraints/cadc_top.func.sdc flow/common/scan.tcl flow/cadc_top/geometry.tcl
cadc_top_gp_FILES = constraints/cadc_top.func.sdc flow/common/scan.tcl flow/common/supplies.tcl flow/cadc_top/scan_report.tcl flow/cadc_top/geometry.tcl
# At four lanes the placement hook sources a further script.
cadc_top_place_FILES = $(if $(filter l4,$(cadc_top_VARIANT)),flow/cadc_top/tile_inputs.tcl)
cadc_top_cts_FILES = constraints/cadc_top.func.sdc flow/cadc_top/wire_rc.tcl flow/cadc_top/geometry.tcl flow/cadc_top/clock_groups.tcl flow/cadc_top/clock_balance.tcl flow/common/supplies.tcl \
  flow/cadc_top/clock.tcl flow/cadc_top/sram_clock.tcl
cadc_top_grt_FILES = flow/cadc_top/wire_rc.tcl flow/common/route_layers.tcl flow/common/antenna_guard.tcl flow/common/supplies.tcl flow/cadc_top/scan_mode.tcl flow/cadc_top/route_layers.tcl \
  flow/cadc_top/geometry.tcl flow/cadc_top/clock_groups.tcl flow/cadc_top/clock_balance.tcl \
  flow/cadc_top/route_repair.tcl flow/cadc_top/sram_clock.tcl

cadc_top_ASSIGN = CADC_TILE_VIEWS=synth,floorplan CADC_SDC=cts

# Netlist alone, for the early sign-off run while the tile has no views yet
.PHONY: cadc_top-netlist
cadc_top-netlist:
	$(call orfs,cadc_top) do-yosys-canonicalize do-yosys

SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_TILE_VIEWS ?= $(cadc_tile_RESULTS)
TOP_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIBS)_slow_1p08V_125C.lib $(wildcard $(TOP_TILE_VIEWS)/cadc_tile_slow.lib)
TOP_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIBS)_fast_1p32V_m55C.lib $(wildcard $(TOP_TILE_VIEWS)/cadc_tile_fast.lib)

# Timing at both corners against the functional constraints: placed with ideal
# clocks, then with the tree built, and on the final layout with its extracted
# parasitics

# $(call top_timing,STAGE,DB,TREE,SPEF)
top_timing = CADC_HOME=$(CADC_HOME) CADC_TIMING_DB=$(2) CADC_TIMING_SDC=$(CADC_HOME)/constraints/cadc_top.func.sdc \
	CADC_TIMING_TREE=$(3) CADC_TIMING_SPEF=$(4) CADC_TIMING_OUT=$(cadc_top_REPORTS)/$(1)_timing.rpt \
	SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/timing_report.tcl \
	> $(cadc_top_LOGS)/$(1)_timing.log 2>&1 || (tail -20 $(cadc_top_LOGS)/$(1)_timing.log; false); \
	sed -n '/== Setup/,/== Worst setup endpoints/p' $(cadc_top_REPORTS)/$(1)_timing.rpt

.PHONY: cadc_top-timing cadc_top-timing-cts cadc_top-timing-final
cadc_top-timing: cadc_top-place
	@$(call top_timing,place,$(cadc_top_RESULTS)/3_place.odb,0,)

cadc_top-timing-cts: cadc_top-cts
	@$(call top_timing,cts,$(cadc_top_RESULTS)/4_cts.odb,1,)

cadc_top-timing-final: cadc_top-finish
	@$(call top_timing,final,$(cadc_top_RESULTS)/6_final.odb,1,$(cadc_top_RESULTS)/6_final.spef)

# Floorplan facts of the placed top and the floorplan check
TOP_SCAN_INS = scan_in[4] scan_in[5] scan_in[6] u_tile3/scan_out[4]
TOP_SCAN_OUTS = scan_out[4] scan_out[5] scan_out[6] scan_out[7]

.PHONY: cadc_top-floorplan-report cadc_top-check-floorplan
# Global placement leaves about a thousand cells inside the SRAM keep-outs, which
# only legalization clears, so the top is checked after detailed placement.
cadc_top-floorplan-report: cadc_top-place
	CADC_HOME=$(CADC_HOME) CADC_REPORT_DB=$(cadc_top_RESULTS)/3_place.odb \
	  CADC_REPORT_JSON=$(cadc_top_REPORTS)/floorplan.json \
	  CADC_SCAN_INS="$(TOP_SCAN_INS)" CADC_SCAN_OUTS="$(TOP_SCAN_OUTS)" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/floorplan_report.tcl \
	  > $(cadc_top_LOGS)/floorplan_report.log 2>&1 || (tail -20 $(cadc_top_LOGS)/floorplan_report.log; false)

cadc_top-check-floorplan: cadc_top-floorplan-report
	$(PYTHON) scripts/check_floorplan.py --report $(cadc_top_REPORTS)/floorplan.json \
	  --targets flow/cadc_top/floorplan.toml --settings $(cadc_top_STAMPS)/vars.txt \
	  --sizing $(cadc_top_RESULTS)/floorplan_sizing.json

# The check must fail on a report with a pixel pin over the wrong tile, cells in
# a keep-out, the free area overfilled and a die 4.34 times as wide as tall,
# for exactly those faults.
TOP_BAD_FAULTS = "FAIL utilization.placed" "FAIL keepouts.cells" "FAIL pins.tiles pix_data" \
	"FAIL outline.aspect" "4 failed"

.PHONY: cadc_top-check-floorplan-bad
cadc_top-check-floorplan-bad:
	@mkdir -p $(cadc_top_LOGS)
	@! $(PYTHON) scripts/check_floorplan.py --report tests/cases/cadc_top_floorplan_bad.json \
	  --targets flow/cadc_top/floorplan.toml --settings tests/cases/cadc_top_floorplan_bad.vars \
	  --sizing tests/cases/cadc_top_floorplan_bad.sizing.json > $(cadc_top_LOGS)/check_floorplan_bad.log
	@for fault in $(TOP_BAD_FAULTS); do \
	  grep -qF "$$fault" $(cadc_top_LOGS)/check_floorplan_bad.log \
	    || { cat $(cadc_top_LOGS)/check_floorplan_bad.log; echo "missed: $$fault"; exit 1; }; \
	done
	@grep FAIL $(cadc_top_LOGS)/check_floorplan_bad.log
	@echo "the floorplan check failed the bad report on its four faults, as it must"

# Picture of the placed top: tiles, SRAMs, keep-outs and the cells by group
.PHONY: cadc_top-picture
cadc_top-picture: cadc_top-place
	CADC_PICTURE_DB=$(cadc_top_RESULTS)/3_place.odb CADC_PICTURE_BOXES=$(cadc_top_RESULTS)/3_place_boxes.txt \
	  openroad -no_init -no_splash -exit flow/cadc_top/picture_dump.tcl > $(cadc_top_LOGS)/picture.log 2>&1
	klayout -zz -r flow/cadc_top/picture.py -rd boxes=$(cadc_top_RESULTS)/3_place_boxes.txt \
	  -rd out=runs/cadc_top$(FORM_SUFFIX)_placed.png -rd width=2400
	rm -f runs/cadc_top$(FORM_SUFFIX)_placed.gds

# Picture of the routed top, drawn from its DEF with the macros' LEFs
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(TOP_TILE_VIEWS)/cadc_tile.lef

.PHONY: cadc_top-picture-routed
cadc_top-picture-routed: cadc_top-finish
	echo 'read_db $(cadc_top_RESULTS)/6_final.odb; write_def $(cadc_top_RESULTS)/6_final_picture.def' \
	  | openroad -no_init -no_splash -exit > $(cadc_top_LOGS)/6_final_def.log 2>&1
	klayout -zz -r flow/common/picture.py -rd def_file=$(cadc_top_RESULTS)/6_final_picture.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd out=runs/cadc_top$(FORM_SUFFIX)_routed.png -rd width=2400 -rd routed=1

# The chain report must fail on a broken chain.
.PHONY: cadc_top-scan-check-bad
cadc_top-scan-check-bad: cadc_top-gp
	@mkdir -p $(cadc_top_WORK)/scratch/scan_bad
	@if CADC_HOME=$(CADC_HOME) CADC_SCAN_DB=$(cadc_top_RESULTS)/3_3_place_gp.odb REPORTS_DIR=$(cadc_top_WORK)/scratch/scan_bad \
	  openroad -no_init -no_splash -exit $(CADC_HOME)/flow/cadc_top/scan_check_bad.tcl > $(cadc_top_LOGS)/scan_check_bad.log 2>&1; then \
	  echo "the chain report passed a broken chain"; false; \
	else grep -E 'FLW-09(45|46|47|48|49)' $(cadc_top_LOGS)/scan_check_bad.log && echo "the chain report failed the broken chain, as it must"; fi

# ECO stage: the clock groups trimmed and the last timing and electrical misses
# repaired on a variant's routed layout, in a variant of its own (eco for base,
# VARIANT_eco for the others), which then makes its own report and GDS.
cadc_top_ECO_VARIANT = $(if $(filter base,$(cadc_top_VARIANT)),eco,$(cadc_top_VARIANT)_eco)
cadc_top_ECO_RESULTS = $(cadc_top_WORK)/results/$(PLATFORM)/cadc_top/$(cadc_top_ECO_VARIANT)
cadc_top_ECO_LOGS = $(cadc_top_WORK)/logs/$(PLATFORM)/cadc_top/$(cadc_top_ECO_VARIANT)
cadc_top_ECO_STAMP = $(cadc_top_WORK)/stamps/$(cadc_top_ECO_VARIANT)/eco.sha256
cadc_top_eco_FILES = flow/cadc_top/eco.tcl flow/cadc_top/eco_steps.tcl flow/cadc_top/eco_size.tcl flow/cadc_top/wire_rc.tcl flow/cadc_top/eco_extract.tcl flow/cadc_top/clock_sinks.tcl flow/cadc_top/clock_groups.tcl flow/cadc_top/clock_balance.tcl flow/cadc_top/scan_mode.tcl flow/cadc_top/route_layers.tcl \
  flow/cadc_top/geometry.tcl flow/common/supplies.tcl flow/common/route_layers.tcl constraints/cadc_top.flow.sdc constraints/cadc_top.func.sdc \
  flow/cadc_top/sram_clock.tcl
eco_stamp = $(STAMP) $(1) $(cadc_top_ECO_STAMP) --stage finish --vars $(cadc_top_STAMPS)/vars.txt \
	--previous $(cadc_top_STAMPS)/finish.sha256 --files $(cadc_top_eco_FILES) \
	--outputs $(addprefix $(cadc_top_ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.gds)
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CADC_HOME)/flow/cadc_top/config.mk WORK_HOME=$(cadc_top_WORK) \
	FLOW_VARIANT=$(cadc_top_ECO_VARIANT) NUM_CORES=$(cadc_top_CORES) CADC_HOME=$(CADC_HOME)

.PHONY: cadc_top-eco cadc_top-eco-run
cadc_top-eco: cadc_top-finish
	@mkdir -p $(dir $(cadc_top_ECO_STAMP))
	@rc=0; $(call eco_stamp,check) || rc=$$?; \
	if [ $$rc -eq 10 ]; then \
	  $(MAKE) --no-print-directory cadc_top-eco-run && $(call eco_stamp,commit); \
	else exit $$rc; fi

# The ECO alone, on whatever routed layout the variant's results hold. It reads
# the flow's constraints afresh, so that the port budgets follow the layout's
# clock arrivals, and each round's log must end on FLW-0993, since the flow's
# run target does not pass on the tool's exit code. The second round starts
# from the first one's routed layout and its extraction: nets that the first
# round routed again can come out longer than their estimate, and only the
# extraction shows it. The sizing pass after the rounds sizes up the drivers
# that the last round's routes leave over a limit.
cadc_top_ECO_ROUNDS ?= 1

cadc_top-eco-run:
	@mkdir -p $(cadc_top_ECO_RESULTS) $(cadc_top_ECO_LOGS)
	@start=$$(date +%s); results=$(cadc_top_ECO_RESULTS); \
	rm -f $(addprefix $(cadc_top_ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.gds) && \
	cp $(cadc_top_RESULTS)/6_final.odb $$results/5_eco_in.odb && \
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CADC_HOME)/constraints/cadc_top.flow.sdc \
	  > $$results/5_eco_in.sdc || exit 1; \
	for round in $$(seq 1 $(cadc_top_ECO_ROUNDS)); do \
	  rm -f $$results/5_eco_in_slow.spef $$results/5_eco_in_fast.spef $$results/6_1_fill.odb $$results/6_1_fill.sdc; \
	  $(orfs_eco) run RUN_SCRIPT=$(CADC_HOME)/flow/cadc_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract_$$round > /dev/null && \
	  test -s $$results/5_eco_in_fast.spef && \
	  $(orfs_eco) run RUN_SCRIPT=$(CADC_HOME)/flow/cadc_top/eco.tcl RUN_LOG_NAME_STEM=5_eco_$$round > /dev/null && \
	  grep -q "FLW-0993" $(cadc_top_ECO_LOGS)/5_eco_$$round.log || \
	  { tail -20 $(cadc_top_ECO_LOGS)/5_eco_$$round.log; echo "cadc_top eco: round $$round failed"; exit 1; }; \
	  echo "cadc_top eco: round $$round done after $$(( $$(date +%s) - start )) s"; \
	  if [ $$round -lt $(cadc_top_ECO_ROUNDS) ]; then cp $$results/6_1_fill.odb $$results/5_eco_in.odb || exit 1; fi; \
	done; \
	$(orfs_eco) run RUN_SCRIPT=$(CADC_HOME)/flow/cadc_top/eco_size.tcl RUN_LOG_NAME_STEM=5_eco_size > /dev/null && \
	grep -q "FLW-0965" $(cadc_top_ECO_LOGS)/5_eco_size.log || \
	{ tail -20 $(cadc_top_ECO_LOGS)/5_eco_size.log; echo "cadc_top eco: sizing failed"; exit 1; }; \
	cp $$results/6_1_fill.sdc $$results/6_final.sdc && \
	$(orfs_eco) do-6_report do-gds && \
	echo "cadc_top eco: done in $$(( $$(date +%s) - start )) s" || \
	{ echo "cadc_top eco: report or GDS failed"; false; }
