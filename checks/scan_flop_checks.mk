# Timing checks of the scan flop models

# One scan flop with SDF limits, its SI or D changed 10 ps before each clock edge, with SE low or high: a change of
# the pin that SE selects must raise timing check violations and a change of the other pin none. The kit's own
# model, whose unconditional checks the cell models take out, must raise them on SI with SE low.
SCAN_FLOP_CASE := tests/cases/scan_flop_checks
SCAN_FLOP_DIR  := $(CHECKS_DIR)/scan_flop_checks
SCAN_FLOP_KIT  := $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TCHK_SEEN  := ^\[tchk\] timing checks .*: [1-9][0-9]* violation

.PHONY: scan-flop-checks scan-flop-checks-bad

# Run one case: (1) cell models, (2) SE, (3) pin, (4) pattern of the timing check line that the run must give
define scan_flop_run
	@mkdir -p $(SCAN_FLOP_DIR)
	@printf '%s\n' $(1) $(SCAN_FLOP_CASE)/flop.v $(SCAN_FLOP_CASE)/tb.sv > $(SCAN_FLOP_DIR)/files_$(2)_$(3).f
	@$(SIM_CHECK) --name scan-flop-checks --log $(SCAN_FLOP_DIR)/se$(2)_$(3).log --pass-line '^scan-flop-checks: done' \
	  --fail-line '^scan-flop-checks: FAIL' --require '^\[sdf\] .*cells 1/1 matched .*TIMINGCHECK 12 \(12 applied\)' \
	  --require '$(4)' -- \
	  $(call sim_run,scan_flop_checks_tb,$(SCAN_FLOP_DIR)/files_$(2)_$(3).f,$(call sim_sdf,scan_flop_checks_tb.dut,$(SCAN_FLOP_CASE)/flop.sdf,$(SCAN_FLOP_DIR)/tchk_$(2)_$(3).txt) +se=$(2) +pin=$(3)) \
	  > $(SCAN_FLOP_DIR)/se$(2)_$(3).verdict || { cat $(SCAN_FLOP_DIR)/se$(2)_$(3).verdict; \
	  echo "scan-flop-checks: FAIL, $(3) with SE $(2) did not give a line matching $(4)"; exit 1; }
	@echo "scan-flop-checks: $(3) changed with SE $(2): $$(grep -o 'timing checks .*' $(SCAN_FLOP_DIR)/se$(2)_$(3).log)"
endef

scan-flop-checks: $(CELL_MODELS)
	$(call scan_flop_run,$(CELL_MODELS),0,si,$(SIM_TCHK_CLEAN))
	$(call scan_flop_run,$(CELL_MODELS),1,si,$(SIM_TCHK_SEEN))
	$(call scan_flop_run,$(CELL_MODELS),0,d,$(SIM_TCHK_SEEN))
	$(call scan_flop_run,$(CELL_MODELS),1,d,$(SIM_TCHK_CLEAN))
	@echo "scan-flop-checks: PASS, the cell models check the pin that SE selects and not the other"

scan-flop-checks-bad:
	$(call need_file,scan-flop-checks-bad,$(SCAN_FLOP_KIT))
	$(call scan_flop_run,$(SCAN_FLOP_KIT),0,si,$(SIM_TCHK_SEEN))
	@echo "scan-flop-checks-bad: PASS, the kit's model checks SI with SE low, which the cell models do not"
