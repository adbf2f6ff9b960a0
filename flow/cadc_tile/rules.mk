# cadc_tile targets

$(eval $(call level,cadc_tile))

# Files that the hooks source, by the stage that reads them
cadc_tile_synth_FILES = constraints/cadc_tile.func.sdc
cadc_tile_floorplan_FILES = flow/common/scan.tcl
cadc_tile_gp_FILES = flow/common/scan.tcl flow/common/supplies.tcl
cadc_tile_cts_FILES = constraints/cadc_tile.func.sdc flow/common/supplies.tcl flow/common/clock_delay.tcl
cadc_tile_grt_FILES = flow/common/route_layers.tcl flow/common/antenna_guard.tcl flow/common/supplies.tcl

cadc_tile_ASSIGN = CADC_CORE_WIDTH=floorplan CADC_UTILIZATION=floorplan CADC_SDC=cts

TILE_SCAN_INS = scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
TILE_SCAN_OUTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
TILE_CHECK_DB ?= $(cadc_tile_RESULTS)/3_3_place_gp.odb

# Floorplan facts of the placed tile, its DEF, and the floorplan check
.PHONY: cadc_tile-floorplan-report cadc_tile-check-floorplan
cadc_tile-floorplan-report: cadc_tile-gp
	CADC_HOME=$(CADC_HOME) CADC_REPORT_DB=$(TILE_CHECK_DB) \
	  CADC_REPORT_JSON=$(cadc_tile_REPORTS)/floorplan.json \
	  CADC_SCAN_INS="$(TILE_SCAN_INS)" CADC_SCAN_OUTS="$(TILE_SCAN_OUTS)" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/floorplan_report.tcl \
	  > $(cadc_tile_LOGS)/floorplan_report.log 2>&1 || (tail -20 $(cadc_tile_LOGS)/floorplan_report.log; false)

cadc_tile-check-floorplan: cadc_tile-floorplan-report
	$(PYTHON) scripts/check_floorplan.py --report $(cadc_tile_REPORTS)/floorplan.json \
	  --targets flow/cadc_tile/floorplan.toml --settings $(cadc_tile_STAMPS)/vars.txt \
	  --sizing $(cadc_tile_RESULTS)/floorplan_sizing.json

# The check must fail on a report with a grid layer, a pin and a chain end out
# of place, for exactly those faults.
TILE_BAD_FAULTS = "FAIL routing.grid VDD" "FAIL pins.twins" "FAIL pins.lanes col_data" \
	"FAIL scan.synchronizers scan_in[4]" "4 failed"

.PHONY: cadc_tile-check-floorplan-bad
cadc_tile-check-floorplan-bad:
	@mkdir -p $(cadc_tile_LOGS)
	@! $(PYTHON) scripts/check_floorplan.py --report tests/cases/cadc_tile_floorplan_bad.json \
	  --targets flow/cadc_tile/floorplan.toml --settings tests/cases/cadc_tile_floorplan_bad.vars \
	  --sizing tests/cases/cadc_tile_floorplan_bad.sizing.json > $(cadc_tile_LOGS)/check_floorplan_bad.log
	@for fault in $(TILE_BAD_FAULTS); do \
	  grep -qF "$$fault" $(cadc_tile_LOGS)/check_floorplan_bad.log \
	    || { cat $(cadc_tile_LOGS)/check_floorplan_bad.log; echo "missed: $$fault"; exit 1; }; \
	done
	@grep FAIL $(cadc_tile_LOGS)/check_floorplan_bad.log
	@echo "the floorplan check failed the bad report on its four faults, as it must"

# Constraints of each mode, supplies and macros on the placed tile
TILE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call ci_check,DB,SDC,GRID,LOG): fails on any warning and unless the checks ran to their end
ci_check = CADC_HOME=$(CADC_HOME) CADC_CHECK_DB=$(1) CADC_CHECK_SDC=$(2) CADC_CHECK_GRID=$(3) \
	CADC_CHECK_LIBS="$(TILE_SLOW_LIBS)" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/ci_checks.tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(Warning|\[WARNING|\[ERROR|Error)' $(4); \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(4))" != "CI checks ended" ] \
	   || grep -qE '^(Warning|\[WARNING|\[ERROR|Error)' $(4); then \
	  echo "FAIL $(notdir $(2)) on $(notdir $(1)), see $(4)"; false; \
	else echo "PASS $(notdir $(2)) on $(notdir $(1))"; fi

.PHONY: cadc_tile-ci-checks cadc_tile-ci-checks-bad
cadc_tile-ci-checks: cadc_tile-gp
	@$(call ci_check,$(TILE_CHECK_DB),constraints/cadc_tile.flow.sdc,1,$(cadc_tile_LOGS)/ci_flow.log)
	@$(call ci_check,$(TILE_CHECK_DB),constraints/cadc_tile.func.sdc,0,$(cadc_tile_LOGS)/ci_func.log)
	@$(call ci_check,$(TILE_CHECK_DB),constraints/cadc_tile.shift.sdc,0,$(cadc_tile_LOGS)/ci_shift.log)

# The checks must fail on constraints with a misspelt port and outputs left
# without a delay, and name both faults.
cadc_tile-ci-checks-bad: cadc_tile-gp
	@! ( $(call ci_check,$(TILE_CHECK_DB),tests/cases/cadc_tile_bad.sdc,0,$(cadc_tile_LOGS)/ci_bad.log) ) > /dev/null
	@grep -q "port 'row_in_blnk' not found" $(cadc_tile_LOGS)/ci_bad.log
	@grep -q "output ports missing set_output_delay" $(cadc_tile_LOGS)/ci_bad.log
	@grep -E '^(Warning|\[WARNING)' $(cadc_tile_LOGS)/ci_bad.log | sort -u
	@echo "the CI checks failed the bad constraints on both faults, as they must"

.PHONY: cadc_tile-ci
cadc_tile-ci: cadc_tile-ci-checks cadc_tile-check-floorplan cadc_tile-check-floorplan-bad cadc_tile-ci-checks-bad

# Timing at both corners: placed with ideal clocks, then with the tree built,
# and on the final layout with its extracted parasitics
TILE_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# $(call tile_timing,STAGE,DB,SDC,TREE,SPEF)
tile_timing = CADC_HOME=$(CADC_HOME) CADC_TIMING_DB=$(2) CADC_TIMING_SDC=$(3) CADC_TIMING_TREE=$(4) \
	CADC_TIMING_SPEF=$(5) CADC_TIMING_OUT=$(cadc_tile_REPORTS)/$(1)_timing.rpt \
	SLOW_LIB_FILES=$(TILE_SLOW_LIBS) FAST_LIB_FILES=$(TILE_FAST_LIBS) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/timing_report.tcl \
	> $(cadc_tile_LOGS)/$(1)_timing.log 2>&1 || (tail -20 $(cadc_tile_LOGS)/$(1)_timing.log; false); \
	sed -n '/== Setup/,/== Worst setup endpoints/p' $(cadc_tile_REPORTS)/$(1)_timing.rpt

.PHONY: cadc_tile-timing cadc_tile-timing-cts cadc_tile-timing-final
cadc_tile-timing: cadc_tile-place
	@$(call tile_timing,place,$(cadc_tile_RESULTS)/3_place.odb,$(cadc_tile_RESULTS)/3_place.sdc,0,)

cadc_tile-timing-cts: cadc_tile-cts
	@$(call tile_timing,cts,$(cadc_tile_RESULTS)/4_cts.odb,$(CADC_HOME)/constraints/cadc_tile.flow.sdc,1,)

cadc_tile-timing-final: cadc_tile-finish
	@$(call tile_timing,final,$(cadc_tile_RESULTS)/6_final.odb,$(CADC_HOME)/constraints/cadc_tile.flow.sdc,1,$(cadc_tile_RESULTS)/6_final.spef)

# Views for the top: one session per corner, then the LEF. By default they come
# from the final layout, with its clock tree and extracted parasitics.
# TILE_ABSTRACT_FROM=4_cts lets the top start before the tile is routed.
# TILE_ABSTRACT_FROM=3_place gives ideal clocks, and the clock insertion of the
# unbuffered clock net (about 5 ns at slow), so those views serve the top's
# placement only and never its tree.
TILE_ABSTRACT_FROM ?= 6_final
TILE_ABSTRACT_STAGE_6_final = finish
TILE_ABSTRACT_STAGE_4_cts = cts
TILE_ABSTRACT_STAGE_3_place = place
TILE_ABSTRACT_TREE = $(if $(filter 3_place,$(TILE_ABSTRACT_FROM)),0,1)
TILE_LIB_slow = $(TILE_SLOW_LIBS)
TILE_LIB_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TILE_LIB_fast = $(TILE_FAST_LIBS)

# Transition at the clock pins in ns, from the top's pin buffers through 20 um
# of Metal4 (make cadc_tile-clock-edge), for each form
TILE_CLOCK_EDGE_base_slow = clk 0.058 ring_clk 0.030
TILE_CLOCK_EDGE_base_typ = clk 0.038 ring_clk 0.019
TILE_CLOCK_EDGE_base_fast = clk 0.026 ring_clk 0.012
TILE_CLOCK_EDGE_l4_slow = clk 0.062 ring_clk 0.029
TILE_CLOCK_EDGE_l4_typ = clk 0.040 ring_clk 0.019
TILE_CLOCK_EDGE_l4_fast = clk 0.027 ring_clk 0.012
TILE_CLOCK_EDGE_slow = $(TILE_CLOCK_EDGE_$(cadc_tile_VARIANT)_slow)
TILE_CLOCK_EDGE_typ = $(TILE_CLOCK_EDGE_$(cadc_tile_VARIANT)_typ)
TILE_CLOCK_EDGE_fast = $(TILE_CLOCK_EDGE_$(cadc_tile_VARIANT)_fast)

# The four-lane form has an early view of each corner as well.
TILE_EARLY_VIEWS = $(if $(filter l4,$(cadc_tile_VARIANT)),1,0)

# $(call abstract,CORNER,LEF)
abstract = CADC_HOME=$(CADC_HOME) CADC_ABSTRACT_DB=$(cadc_tile_RESULTS)/$(TILE_ABSTRACT_FROM).odb \
	CADC_ABSTRACT_CORNER=$(1) CADC_ABSTRACT_LIBS="$(TILE_LIB_$(1))" \
	CADC_ABSTRACT_CLOCK_EDGE="$(TILE_CLOCK_EDGE_$(1))" \
	CADC_ABSTRACT_SDC=$(CADC_HOME)/constraints/cadc_tile.flow.sdc \
	CADC_ABSTRACT_DIR=$(cadc_tile_RESULTS) CADC_ABSTRACT_LEF=$(2) CADC_ABSTRACT_TREE=$(TILE_ABSTRACT_TREE) \
	CADC_ABSTRACT_EARLY=$(TILE_EARLY_VIEWS) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CADC_HOME)/flow/common/abstract.tcl \
	> $(cadc_tile_LOGS)/abstract_$(1).log 2>&1 || (tail -20 $(cadc_tile_LOGS)/abstract_$(1).log; false)

.PHONY: cadc_tile-abstract
cadc_tile-abstract: cadc_tile-$(TILE_ABSTRACT_STAGE_$(TILE_ABSTRACT_FROM))
	$(call abstract,slow,1)
	$(call abstract,typ,0)
	$(call abstract,fast,0)
	@ls -l $(cadc_tile_RESULTS)/cadc_tile.lef $(cadc_tile_RESULTS)/cadc_tile_*.lib

# The edge that the top's buffer beside each clock pin gives, from the pin
# capacitance in the tile's views. The buffers are those of the top's clock
# groups, fed by the tree's buffer. Fails when a setting above differs.
TILE_CLOCK_DRIVERS = clk sg13g2_buf_16 ring_clk sg13g2_buf_8

# $(call clock_edge,CORNER)
clock_edge = CADC_EDGE_CORNER=$(1) CADC_EDGE_LIBS="$(TILE_LIB_$(1))" \
	CADC_EDGE_VIEW=$(cadc_tile_RESULTS)/cadc_tile_$(1).lib CADC_EDGE_DIR=$(cadc_tile_LOGS) \
	CADC_EDGE_DRIVERS="$(TILE_CLOCK_DRIVERS)" CADC_EDGE_TREE_BUFFER=sg13g2_buf_16 \
	CADC_EDGE_LAYER=Metal4 CADC_EDGE_LENGTH=20 FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -threads 1 -exit $(CADC_HOME)/flow/cadc_tile/clock_edge.tcl \
	> $(cadc_tile_LOGS)/clock_edge_$(1).log 2>&1 || (tail -20 $(cadc_tile_LOGS)/clock_edge_$(1).log; false); \
	grep -F "clock edge $(1): $(TILE_CLOCK_EDGE_$(1))" $(cadc_tile_LOGS)/clock_edge_$(1).log \
	  || { grep "clock edge" $(cadc_tile_LOGS)/clock_edge_$(1).log; echo "FAIL TILE_CLOCK_EDGE_$(1) is $(TILE_CLOCK_EDGE_$(1))"; false; }

.PHONY: cadc_tile-clock-edge
cadc_tile-clock-edge:
	@mkdir -p $(cadc_tile_LOGS)
	@$(call clock_edge,slow)
	@$(call clock_edge,typ)
	@$(call clock_edge,fast)

# Pictures of the placed and the routed tile
TILE_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# $(call tile_picture,DB,PNG,ROUTED)
tile_picture = echo 'read_db $(cadc_tile_RESULTS)/$(1).odb; write_def $(cadc_tile_RESULTS)/$(1).def' \
	  | openroad -no_init -no_splash -exit > $(cadc_tile_LOGS)/$(1)_def.log 2>&1 && \
	klayout -zz -r flow/common/picture.py -rd def_file=$(cadc_tile_RESULTS)/$(1).def \
	  -rd lefs="$(TILE_PICTURE_LEFS)" -rd out=runs/$(2) -rd width=1600 -rd routed=$(3)

.PHONY: cadc_tile-picture cadc_tile-picture-routed
cadc_tile-picture: cadc_tile-place
	$(call tile_picture,3_place,cadc_tile$(FORM_SUFFIX)_placed.png,0)

cadc_tile-picture-routed: cadc_tile-finish
	$(call tile_picture,6_final,cadc_tile$(FORM_SUFFIX)_routed.png,1)
