# Reset and scan flush simulations, the project's own checks beside sign-off

CHECKS_OUT := build/checks

.PHONY: checks
checks: reset-check reset-check-bad scan-check-tile scan-check-tile-bad scan-check-top scan-check-top-bad

# Four-state reset simulation of the RTL
.PHONY: reset-check reset-check-bad
reset-check:
	@checks/reset_check.sh $(CHECKS_OUT)/reset

# The check must fail on the RTL with the ring's marker delay left without reset,
# and for that register's output alone.
reset-check-bad:
	@rc=0; checks/reset_check.sh $(CHECKS_OUT)/reset_bad tests/cases/reset_check_bad.patch || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the reset check did not fail the patched RTL (exit $$rc)"; exit 1; fi
	@grep -q "^FAIL .* ring_out_sync is X or Z" $(CHECKS_OUT)/reset_bad/reset_check.log
	@! grep "^FAIL" $(CHECKS_OUT)/reset_bad/reset_check.log | grep -v ring_out_sync
	@echo "the reset check failed the patched RTL on ring_out_sync, as it must"

# Scan flush of the stitched netlists
# Each level's newest stage database from global placement on is taken, unless
# SCAN_TILE_DB or SCAN_TOP_DB names one. The chains are stitched at global placement.
SCAN_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place 3_3_place_gp
newest_db = $(firstword $(shell ls -t $(foreach stage,$(SCAN_STAGES),$($(1)_RESULTS)/$(stage).odb) 2>/dev/null))
SCAN_TILE_DB ?= $(call newest_db,cadc_tile)
SCAN_TOP_DB ?= $(call newest_db,cadc_top)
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
# taken at its newest stage, from placement on for the channels and from the
# floorplan on for the grid, unless LAYOUT_TOP_DB or GRID_TOP_DB names one.
LAYOUT_CHECKS_OUT ?= $(CHECKS_OUT)/layout
LAYOUT_PLACED_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place
LAYOUT_GRID_STAGES := $(LAYOUT_PLACED_STAGES) 3_3_place_gp 2_floorplan
newest_stage_db = $(firstword $(shell ls -t $(foreach stage,$(2),$($(1)_RESULTS)/$(stage).odb) 2>/dev/null))
LAYOUT_TOP_DB ?= $(call newest_stage_db,cadc_top,$(LAYOUT_PLACED_STAGES))
GRID_TOP_DB ?= $(call newest_stage_db,cadc_top,$(LAYOUT_GRID_STAGES))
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

# The check must fail the tile with 1,500 more cells named as hold buffers.
hold-buffer-check-bad:
	@rc=0; $(layout_check) hold-buffer-check $(LAYOUT_CHECKS_OUT)/hold_buffer_bad tests/cases/hold_buffer_check_bad.tcl \
		tile=$(tile_final).odb || rc=$$?; \
	if [ $$rc -ne 1 ]; then echo "the hold buffer check did not fail the added buffers (exit $$rc)"; exit 1; fi
	@awk '/^FAIL hold-buffer-check: / { found = $$3 >= 1500 } END { exit !found }' $(LAYOUT_CHECKS_OUT)/hold_buffer_bad/hold-buffer-check.log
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
