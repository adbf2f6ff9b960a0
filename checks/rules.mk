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
