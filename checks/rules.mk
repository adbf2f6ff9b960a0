# Reset and scan flush simulations, the project's own checks beside sign-off

CHECKS_OUT := build/checks$(FORM_SUFFIX)

.PHONY: checks
checks: reset-check reset-check-bad scan-check-tile scan-check-tile-bad scan-check-top scan-check-top-bad

# Four-state reset simulation of the RTL
.PHONY: reset-check reset-check-bad
RESET_SIZE_PKG = rtl/$(if $(filter l4,$(FORM)),l4/)cadc_size_pkg.sv

reset-check:
	@RESET_SIZE_PKG=$(RESET_SIZE_PKG) checks/reset_check.sh $(CHECKS_OUT)/reset

# The check must fail on the RTL with the ring's marker delay left without reset,
# and for that register's output alone.
reset-check-bad:
	@rc=0; RESET_SIZE_PKG=$(RESET_SIZE_PKG) checks/reset_check.sh $(CHECKS_OUT)/reset_bad tests/cases/reset_check_bad.patch || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the reset check did not fail the patched RTL (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL .* ring_out_sync is X or Z" $(CHECKS_OUT)/reset_bad/reset_check.log
	@! grep "^FAIL" $(CHECKS_OUT)/reset_bad/reset_check.log | grep -v ring_out_sync
	@echo "the reset check failed the patched RTL on ring_out_sync, as it must"

# The release's RTL is frozen, so its synthesized netlists at two lanes must
# stay those of release 1.0.1.
RELEASE_NETLISTS = runs/release_1.0.1_netlists.sha256

.PHONY: release-netlist-check release-netlist-check-bad
release-netlist-check:
	@mkdir -p $(CHECKS_OUT)
	@$(MAKE) --no-print-directory FORM=base cadc_tile-synth cadc_top-netlist > $(CHECKS_OUT)/release_netlists_synth.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/release_netlists_synth.log; echo "FAIL release-netlist-check: synthesis failed"; exit 1; }
	@grep -v '^#' $(RELEASE_NETLISTS) | sha256sum --check --strict \
	  && echo "PASS release-netlist-check: both netlists of release 1.0.1 unchanged" \
	  || { echo "FAIL release-netlist-check: a netlist differs from release 1.0.1"; exit 1; }

# The comparison must fail on a digest list with the tile's digest changed.
release-netlist-check-bad: release-netlist-check
	@! grep -v '^#' tests/cases/release_netlists_bad.sha256 | sha256sum --check --strict > $(CHECKS_OUT)/release_netlists_bad.log 2>&1
	@grep -q "cadc_tile/base/1_2_yosys.v: FAILED" $(CHECKS_OUT)/release_netlists_bad.log
	@grep -q "cadc_top/base/1_2_yosys.v: OK" $(CHECKS_OUT)/release_netlists_bad.log
	@echo "the netlist comparison failed the changed tile digest, as it must"

# The top's final layout is the one that its ECO stage writes.
TOP_FINAL = $(cadc_top_ECO_RESULTS)/6_final

# Scan flush of the stitched netlists
# Each level's newest stage database from global placement on is taken (for the
# top, its final layout once it exists), unless SCAN_TILE_DB or SCAN_TOP_DB
# names one. The chains are stitched at global placement.
SCAN_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place 3_3_place_gp
newest_db = $(firstword $(shell ls -t $(foreach stage,$(SCAN_STAGES),$($(1)_RESULTS)/$(stage).odb) 2>/dev/null))
SCAN_TILE_DB ?= $(call newest_db,cadc_tile)
SCAN_TOP_DB ?= $(firstword $(wildcard $(TOP_FINAL).odb) $(call newest_db,cadc_top))
SCAN_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

scan_check = PYTHON=$(PYTHON) SCAN_CELL_LIB=$(SCAN_CELL_LIB) \
	SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_TILE_CHAINS=$(cadc_tile_REPORTS)/scan_chains.txt \
	SCAN_TOP_DB=$(SCAN_TOP_DB) SCAN_TOP_CHAINS=$(cadc_top_REPORTS)/scan_chains.txt \
	SCAN_TOP_HOPS=$(cadc_top_REPORTS)/scan_tile_hops.txt checks/scan_check.sh

.PHONY: scan-check-tile-build scan-check-tile scan-check-tile-bad
scan-check-tile-build:
	@$(scan_check) build cadc_tile $(CHECKS_OUT)/scan_tile

scan-check-tile: scan-check-tile-build
	@$(scan_check) run cadc_tile $(CHECKS_OUT)/scan_tile flush

# The flush must fail chains 1 and 2 of a tile netlist in which one flop of
# each takes its scan input from the other chain, and pass the rest.
scan-check-tile-bad:
	@$(scan_check) build cadc_tile $(CHECKS_OUT)/scan_tile_bad tests/cases/scan_check_tile_bad.tcl
	@rc=0; $(scan_check) run cadc_tile $(CHECKS_OUT)/scan_tile_bad flush || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the scan flush did not fail the swapped flops (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL chain 1: .* pattern never seen" $(CHECKS_OUT)/scan_tile_bad/flush.log
	@grep -q "^FAIL chain 2: .* pattern never seen" $(CHECKS_OUT)/scan_tile_bad/flush.log
	@grep -qx "[0-9]* shift cycles, 2 of 5 chains failed" $(CHECKS_OUT)/scan_tile_bad/flush.log
	@echo "the scan flush failed chains 1 and 2 of the faulty tile netlist, as it must"

.PHONY: scan-check-top-build scan-check-top scan-check-top-bad
scan-check-top-build:
	@$(scan_check) build cadc_top $(CHECKS_OUT)/scan_top

scan-check-top: scan-check-top-build
	@$(scan_check) run cadc_top $(CHECKS_OUT)/scan_top flush

# The flush must find chain 5 one flop longer than a chain list that leaves
# one of its flops out, and pass the other chains.
scan-check-top-bad: scan-check-top-build
	@rc=0; $(scan_check) run cadc_top $(CHECKS_OUT)/scan_top flush_bad tests/cases/scan_check_top_bad.py || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the scan flush did not fail the short chain list (exit $$rc)"; exit 1; fi
	@awk '/^FAIL chain 5:/ { found = $$9 == $$4 + 1 } END { exit !found }' $(CHECKS_OUT)/scan_top/flush_bad.log
	@grep -qx "[0-9]* shift cycles, 1 of 8 chains failed" $(CHECKS_OUT)/scan_top/flush_bad.log
	@echo "the scan flush found chain 5 one flop longer than the faulty list, as it must"

# Layout checks of the placed and final databases
# Each reads copies of its inputs and ends with one verdict line. The top is
# taken at its final layout, or before that at its newest stage, from
# placement on for the channels and from the floorplan on for the grid, unless
# LAYOUT_TOP_DB or GRID_TOP_DB names one.
LAYOUT_CHECKS_OUT ?= $(CHECKS_OUT)/layout
LAYOUT_PLACED_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place
LAYOUT_GRID_STAGES := $(LAYOUT_PLACED_STAGES) 3_3_place_gp 2_floorplan
newest_stage_db = $(firstword $(shell ls -t $(foreach stage,$(2),$($(1)_RESULTS)/$(stage).odb) 2>/dev/null))
LAYOUT_TOP_DB ?= $(firstword $(wildcard $(TOP_FINAL).odb) $(call newest_stage_db,cadc_top,$(LAYOUT_PLACED_STAGES)))
GRID_TOP_DB ?= $(firstword $(wildcard $(TOP_FINAL).odb) $(call newest_stage_db,cadc_top,$(LAYOUT_GRID_STAGES)))
LAYOUT_SLOW_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYOUT_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

layout_check = checks/layout_check.sh
tile_final = $(cadc_tile_RESULTS)/6_final

.PHONY: layout-checks
layout-checks: channel-check channel-check-bad clock-check-tile clock-check-tile-bad \
	hold-buffer-check hold-buffer-check-bad tm2-check tm2-check-bad

# Channels between the tiles of the top
.PHONY: channel-check channel-check-bad
channel-check:
	@$(layout_check) channel-check $(LAYOUT_CHECKS_OUT)/channel top=$(LAYOUT_TOP_DB)

# The check must fail a copy of the top with u_tile3 moved 40 um east of u_tile2.
channel-check-bad:
	@rc=0; $(layout_check) channel-check $(LAYOUT_CHECKS_OUT)/channel_bad tests/cases/channel_check_bad.tcl \
		top=$(LAYOUT_TOP_DB) || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the channel check did not fail the moved tile (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL channel-check: widest channel 40.00 um (u_tile2 to u_tile3)" $(LAYOUT_CHECKS_OUT)/channel_bad/channel-check.log
	@echo "the channel check failed the 40 um channel, as it must"

# Clock trees of the final tile at the slow corner
.PHONY: clock-check-tile clock-check-tile-bad
clock_check_tile_inputs = tile=$(tile_final).odb sdc=$(tile_final).sdc spef=$(tile_final).spef lib=$(LAYOUT_SLOW_LIB)

clock-check-tile:
	@$(layout_check) clock-check-tile $(LAYOUT_CHECKS_OUT)/clock_tile $(clock_check_tile_inputs)

# The check must find the clk insertion and skew over their limits once one
# leaf buffer of clk is made weak and loaded.
clock-check-tile-bad:
	@rc=0; $(layout_check) clock-check-tile $(LAYOUT_CHECKS_OUT)/clock_tile_bad tests/cases/clock_check_tile_bad.tcl \
		$(clock_check_tile_inputs) || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the clock check did not fail the slow leaf (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL clock-check-tile: .*over the limit: clk insertion, clk skew" $(LAYOUT_CHECKS_OUT)/clock_tile_bad/clock-check-tile.log
	@echo "the clock check failed insertion and skew behind the slow leaf, as it must"

# Hold buffers of the final tile
.PHONY: hold-buffer-check hold-buffer-check-bad
hold-buffer-check:
	@$(layout_check) hold-buffer-check $(LAYOUT_CHECKS_OUT)/hold_buffer tile=$(tile_final).odb

# The check must fail the tile with 2,500 more cells named as hold buffers.
hold-buffer-check-bad:
	@rc=0; $(layout_check) hold-buffer-check $(LAYOUT_CHECKS_OUT)/hold_buffer_bad tests/cases/hold_buffer_check_bad.tcl \
		tile=$(tile_final).odb || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the hold buffer check did not fail the added buffers (exit $$rc)"; exit 1; fi
	@awk '/^FAIL hold-buffer-check: / { found = $$3 >= 2500 } END { exit !found }' $(LAYOUT_CHECKS_OUT)/hold_buffer_bad/hold-buffer-check.log
	@echo "the hold buffer check failed the added buffers, as it must"

# Wide TopMetal2 lines of the top's grid
.PHONY: tm2-check tm2-check-bad
tm2-check:
	@$(layout_check) tm2-check $(LAYOUT_CHECKS_OUT)/tm2 grid=$(GRID_TOP_DB)

# The check must fail two 10 um stripes 4 um apart, one of them stored in pieces.
tm2-check-bad:
	@rc=0; $(layout_check) tm2-check $(LAYOUT_CHECKS_OUT)/tm2_bad grid=tests/cases/tm2_check_bad.def \
		tech=$(LAYOUT_TECH_LEF) || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the TopMetal2 check did not fail the close stripes (exit $$rc)"; exit 1; fi
	@grep -q "^  4.00 um apart over 180.00 um: VDD .* and VSS " $(LAYOUT_CHECKS_OUT)/tm2_bad/tm2-check.log
	@grep -q "^FAIL tm2-check: .* 1 pair too close" $(LAYOUT_CHECKS_OUT)/tm2_bad/tm2-check.log
	@echo "the TopMetal2 check failed the stripes 4 um apart, as it must"

# Flat timing of the top with its tiles expanded, the tile's Liberty view
# against it, and the top's clock trees
# The three checks share their sessions under FLAT_OUT. Each level's SPEF is
# extracted from its database, unless FLAT_TOP_SPEF or FLAT_TILE_SPEF names one.
FLAT_OUT ?= build/flat$(FORM_SUFFIX)
FLAT_TOP_DB ?= $(TOP_FINAL).odb
FLAT_TOP_V ?= $(TOP_FINAL).v
FLAT_TILE_DB ?= $(cadc_tile_RESULTS)/6_final.odb
FLAT_TILE_V ?= $(cadc_tile_RESULTS)/6_final.v
FLAT_TILE_VIEWS ?= $(cadc_tile_RESULTS)
FLAT_TOP_SPEF ?=
FLAT_TILE_SPEF ?=
FLAT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist

flat_check = checks/flat_check.sh
flat_inputs = top_v=$(FLAT_TOP_V) tile_v=$(FLAT_TILE_V) \
	$(if $(FLAT_TOP_SPEF),top_spef=$(FLAT_TOP_SPEF),top_db=$(FLAT_TOP_DB)) \
	$(if $(FLAT_TILE_SPEF),tile_spef=$(FLAT_TILE_SPEF),tile_db=$(FLAT_TILE_DB)) \
	rules=$(FLAT_PLATFORM)/rcx_patterns.rules \
	cells_slow=$(FLAT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	cells_fast=$(FLAT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	cells_typ=$(FLAT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	sram_slow=$(FLAT_SRAM)_slow_1p08V_125C.lib sram_fast=$(FLAT_SRAM)_fast_1p32V_m55C.lib \
	sram_typ=$(FLAT_SRAM)_typ_1p20V_25C.lib \
	model_slow=$(FLAT_TILE_VIEWS)/cadc_tile_slow.lib model_fast=$(FLAT_TILE_VIEWS)/cadc_tile_fast.lib \
	model_typ=$(FLAT_TILE_VIEWS)/cadc_tile_typ.lib \
	$(if $(filter l4,$(FORM)),$(foreach corner,slow fast typ,model_early_$(corner)=$(FLAT_TILE_VIEWS)/cadc_tile_$(corner)_early.lib)) \
	sdc_func=constraints/cadc_top.func.sdc sdc_shift=constraints/cadc_top.shift.sdc

.PHONY: flat-checks
flat-checks: flat-timing flat-timing-bad model-check model-check-bad clock-check-top clock-check-top-bad

# Setup at slow and hold at both corners, in func and shift
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@$(flat_check) flat-timing $(FLAT_OUT) $(flat_inputs)

# The check must fail setup in func at slow once clk runs at twice its rate.
flat-timing-bad:
	@rc=0; $(flat_check) flat-timing $(FLAT_OUT)/bad/flat_timing tests/cases/flat_timing_bad.tcl \
		$(flat_inputs) scenes=func:slow || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "flat timing did not fail the fast clock (exit $$rc)"; exit 1; fi
	@grep -q "^  fault: clk period 3.571 ns" $(FLAT_OUT)/bad/flat_timing/scenes/flat-func-slow/session.log
	@grep -q "^FAIL flat-timing: .*negative slack in: setup func slow" $(FLAT_OUT)/bad/flat_timing/flat-timing.log
	@echo "flat timing failed setup with clk at twice its rate, as it must"

# The tile's Liberty views against flat timing, pin by pin: setup at slow, hold
# at fast, both at typical
.PHONY: model-check model-check-bad
model-check:
	@$(flat_check) model-check $(FLAT_OUT) $(flat_inputs)

# The check must find u_tile2/coef_word[40] and u_tile1/col_data[5] off by the
# 1 ns that the fault puts on their nets in the flat view alone, for setup and
# for hold, and at typical both ways.
model-check-bad:
	@rc=0; $(flat_check) model-check $(FLAT_OUT)/bad/model_check tests/cases/model_check_bad.tcl \
		$(flat_inputs) "scenes=func:slow func:fast func:typ" || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the model check did not fail the delayed net (exit $$rc)"; exit 1; fi
	@grep -q '^  u_tile2/coef_word\[40\] *setup func slow .* +[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q '^  u_tile2/coef_word\[40\] *hold func fast .* -[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q '^  u_tile1/col_data\[5\] *setup func slow .* +[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q '^  u_tile1/col_data\[5\] *hold func fast .* -[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q '^  u_tile2/coef_word\[40\] *setup func typ .* +[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q '^  u_tile2/coef_word\[40\] *hold func typ .* -[0-9.]*$$' $(FLAT_OUT)/bad/model_check/model-check.log
	@grep -q "^FAIL model-check: " $(FLAT_OUT)/bad/model_check/model-check.log
	@echo "the model check failed the delayed nets into u_tile2 and u_tile1, as it must"

# Insertion, skew, SRAM clocks and the ring tree of the flat top at slow
.PHONY: clock-check-top clock-check-top-bad
clock-check-top:
	@$(flat_check) clock-check-top $(FLAT_OUT) $(flat_inputs)

# The check must find insertion and skew over their limits, with the latest
# register behind the leaf buffer that the fault weakens, and in a second
# session the tile pins' spread behind a weak driver.
clock-check-top-bad:
	@rc=0; $(flat_check) clock-check-top $(FLAT_OUT)/bad/clock_check tests/cases/clock_check_top_bad.tcl \
		$(flat_inputs) || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the top's clock check did not fail the slow leaf (exit $$rc)"; exit 1; fi
	@leaf=$$(sed -n 's/^  fault: sg13g2_buf_1 and 0.5 pF on //p' $(FLAT_OUT)/bad/clock_check/scenes/flat-func-slow/session.log); \
	[ -n "$$leaf" ] && grep "^  latest core register: " $(FLAT_OUT)/bad/clock_check/clock-check-top.log | grep -qF "clock from $$leaf"
	@grep -q "^FAIL clock-check-top: .*over the limit: clk insertion, core skew" $(FLAT_OUT)/bad/clock_check/clock-check-top.log
	@echo "the top's clock check failed insertion and skew behind the slow leaf, as it must"
	@rc=0; $(flat_check) clock-check-top $(FLAT_OUT)/bad/clock_check_pins tests/cases/clock_check_top_bad_pins.tcl \
		$(flat_inputs) || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the top's clock check did not fail the late tile pin (exit $$rc)"; exit 1; fi
	@grep -q "^  tile clk pins, spread .* over$$" $(FLAT_OUT)/bad/clock_check_pins/clock-check-top.log
	@echo "the top's clock check failed the spread of the tile pins behind the weak driver, as it must"

# The top's SPEF views against the parasitics of the top's sign-off run, value
# for value in the units that each file states, at each corner
SPEF_VIEWS ?= $(VIEWS_OUT)/cadc_top
SPEF_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP_NAME)/parasitics
spef_corners = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: spef-compare spef-compare-bad
spef-compare:
	@status=0; for pair in $(spef_corners); do \
	  $(PYTHON) checks/spef_compare.py $${pair%%:*} $(SPEF_VIEWS)/cadc_top_$${pair%%:*}.spef \
	    $(SPEF_SIGNOFF)/$${pair#*:}.spef || status=1; \
	done; exit $$status

# The fast view must fail against the slow corner's parasitics.
spef-compare-bad:
	@mkdir -p $(CHECKS_OUT); rc=0; \
	$(PYTHON) checks/spef_compare.py fast $(SPEF_VIEWS)/cadc_top_fast.spef $(SPEF_SIGNOFF)/slow_1p08V_125C.spef \
	  > $(CHECKS_OUT)/spef_compare_bad.log || rc=$$?; \
	if [ $$rc -ne 1 ]; then cat $(CHECKS_OUT)/spef_compare_bad.log; echo "the SPEF comparison did not fail the fast view against slow parasitics (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL spef-compare fast: " $(CHECKS_OUT)/spef_compare_bad.log
	@echo "the SPEF comparison failed the fast view against the slow parasitics, as it must"
