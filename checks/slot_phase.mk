# Row starts of the four-lane bench by slot phase

PYTHON ?= python3
SLOT_PHASE_OUT ?= build/slot_phase
SLOT_PHASE_BAD_OUT ?= build/slot_phase_bad

.PHONY: slot-phase-check slot-phase-check-bad
slot-phase-check:
	@checks/slot_phase.sh $(SLOT_PHASE_OUT)
	@rc=0; $(PYTHON) checks/slot_phase.py $(SLOT_PHASE_OUT)/runs > $(SLOT_PHASE_OUT)/slot_phase.log || rc=$$?; \
	cat $(SLOT_PHASE_OUT)/slot_phase.log; exit $$rc

# The logs of the bad case reach minimum blanking in slot phase 0 alone.
slot-phase-check-bad:
	@mkdir -p $(SLOT_PHASE_BAD_OUT); rc=0; \
	$(PYTHON) checks/slot_phase.py tests/cases/slot_phase_bad > $(SLOT_PHASE_BAD_OUT)/slot_phase.log || rc=$$?; \
	cat $(SLOT_PHASE_BAD_OUT)/slot_phase.log; \
	if [ $$rc -ne 1 ]; then echo "the slot phase check did not fail the bad case (exit $$rc)"; exit 1; fi
	@grep -qx "FAIL slot-phase: no run with every pixel checked and right has a row at minimum blanking in slot phase 1" \
		$(SLOT_PHASE_BAD_OUT)/slot_phase.log
	@echo "the slot phase check failed the bad case for the missing slot phase 1, as it must"
