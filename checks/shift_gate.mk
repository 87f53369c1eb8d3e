# Write gate case in shift

SHIFT_GATE_CASE    := tests/cases/shift_gate
SHIFT_GATE_OUT     ?= build/shift_gate
SHIFT_GATE_FIX     ?= $(SHIFT_GATE_CASE)/shift_gate_fix.sdc
STA                ?= sta

.PHONY: shift-gate-case shift-gate-case-bad shift-gate-layout

# Time the case once: (1) SDC files, (2) timed or untimed
define shift_gate_run
	@SHIFT_GATE_CASE=$(SHIFT_GATE_CASE) SHIFT_GATE_SDC="$(1)" SHIFT_GATE_EXPECT=$(2) \
	  SHIFT_GATE_KIT=$(SHIFT_GATE_OUT)/kit timeout 60 $(STA) -no_init -no_splash -exit checks/shift_gate_case.tcl 2>&1 | \
	  grep -v '^Warning'; exit $${PIPESTATUS[0]}
endef

# The shift constraints must leave the flop untimed while the timer ties the gate's output to 0, and the fix
# must time it
shift-gate-case: SHELL := /bin/bash
shift-gate-case:
	$(call shift_gate_run,$(SHIFT_GATE_CASE)/shift_gate.sdc,untimed)
	$(call shift_gate_run,$(SHIFT_GATE_CASE)/shift_gate.sdc $(SHIFT_GATE_FIX),timed)
	@echo "shift-gate-case: PASS"

# A fix on the gate's test enable, which must fail
shift-gate-case-bad: SHELL := /bin/bash
shift-gate-case-bad:
	@mkdir -p $(dir $(SHIFT_GATE_OUT))
	@if $(CASE_MAKE) shift-gate-case SHIFT_GATE_FIX=$(SHIFT_GATE_CASE)/bad/shift_gate_fix.sdc \
	    > $(SHIFT_GATE_OUT)_bad.log 2>&1; then \
	  sed 's/^/  /' $(SHIFT_GATE_OUT)_bad.log; echo "shift-gate-case-bad: FAIL, the bad fix was accepted"; exit 1; \
	fi
	@sed 's/^/  /' $(SHIFT_GATE_OUT)_bad.log
	@grep -q 'flop left untimed where it should be timed' $(SHIFT_GATE_OUT)_bad.log || \
	  { echo "shift-gate-case-bad: FAIL, it failed for another reason"; exit 1; }
	@echo "shift-gate-case-bad: PASS, the fix on the test enable failed"

# Lay out the case for the sign-off run of tests/cases/shift_gate/shift_gate.toml
shift-gate-layout:
	@mkdir -p $(SHIFT_GATE_OUT)
	@SHIFT_GATE_OUT=$(SHIFT_GATE_OUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit $(SHIFT_GATE_CASE)/layout.tcl \
	  > $(SHIFT_GATE_OUT)/layout.log 2>&1 || { tail -n 20 $(SHIFT_GATE_OUT)/layout.log; exit 1; }
	@grep '^shift-gate-layout: ' $(SHIFT_GATE_OUT)/layout.log
