# Spare islands and revision pairs

SPARES_DEF      ?= $(RESULTS_DIR)/3_3_stitch.def
SPARES_DIR      ?= $(CHECKS_DIR)/spares
SPARES_USED     := flow/spares_used.txt
SPARES_REVISION ?= u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x01
SPARES_REACH    ?= 25
SPARES_OPTIONS  ?=
SPARES_CASES    := tests/cases/spares
SPARES_RUN = python3 checks/spare_list.py --lef $(PLACE_LEFS) --used $(SPARES_USED) \
	--revision $(SPARES_REVISION) --reach $(SPARES_REACH)

.PHONY: check-spares check-spares-bad spares-picture

# List the spares and revision pairs, and measure how far logic lies from each type of spare
check-spares: $(if $(filter $(RESULTS_DIR)/3_3_stitch.def,$(SPARES_DEF)),stitch)
	$(call need_file,spares,$(SPARES_DEF))
	@mkdir -p $(SPARES_DIR)
	$(SPARES_RUN) $(SPARES_OPTIONS) $(SPARES_DEF) --report $(SPARES_DIR)/spares.txt

# The uncut case must pass, then each planted fault must fail with its own message
# (1) case, (2) options, (3) log, (4) message
define spares_bad
	@echo "check-spares-bad: $(1) $(2)"
	@$(SPARES_RUN) $(2) $(SPARES_CASES)/$(1).def --report $(SPARES_DIR)_bad/$(1).txt > $(3) 2>&1; status=$$?; \
	grep -E '(error|FAIL)' $(3) | head -n 3 | sed 's/^/  /'; \
	if [ $$status -ne 1 ] || ! grep -q '^spares: FAIL' $(3); then echo "check-spares-bad: FAIL, $(1) was accepted"; exit 1; fi; \
	grep -qE '$(4)' $(3) || { echo "check-spares-bad: FAIL, $(1) failed for another reason"; exit 1; }
endef

check-spares-bad:
	@rm -rf $(SPARES_DIR)_bad && mkdir -p $(SPARES_DIR)_bad
	@$(SPARES_RUN) $(SPARES_CASES)/good.def --report $(SPARES_DIR)_bad/good.txt > $(SPARES_DIR)_bad/good.log 2>&1 || \
	  { sed 's/^/  /' $(SPARES_DIR)_bad/good.log; echo "check-spares-bad: FAIL, the uncut case failed"; exit 1; }
	@echo "check-spares-bad: the uncut case $(SPARES_CASES)/good.def passed"
	$(call spares_bad,no_spares,,$(SPARES_DIR)_bad/no_spares.log,holds no spare cell)
	$(call spares_bad,untied_input,,$(SPARES_DIR)_bad/untied_input.log,spare_01_nand2_0/B is on no net)
	$(call spares_bad,logic_input,,$(SPARES_DIR)_bad/logic_input.log,spare_01_nor2_1/A is on .* not driven by a tie cell alone)
	$(call spares_bad,loaded_output,,$(SPARES_DIR)_bad/loaded_output.log,spare_00_inv_1/Y drives 1 loads)
	$(call spares_bad,flop_off_clock,,$(SPARES_DIR)_bad/flop_off_clock.log,spare_01_flop_1/CLK is on ring_clk.* does not trace up)
	$(call spares_bad,pair_split,,$(SPARES_DIR)_bad/pair_split.log,revision bit u_tap.u_version_2: its cells are .* apart)
	$(call spares_bad,pair_missing,,$(SPARES_DIR)_bad/pair_missing.log,revision bit u_core.u_counters.u_id_5 lacks a placed)
	$(call spares_bad,revision_value,,$(SPARES_DIR)_bad/revision_value.log,revision u_tap.u_version reads 0x3. not 0x1)
	$(call spares_bad,unreadable_line,,$(SPARES_DIR)_bad/unreadable_line.log,unreadable connection of spare_00_low)
	$(call spares_bad,good,--hold-reach,$(SPARES_DIR)_bad/good_reach.log,a cell lies .* from the nearest)
	@echo "check-spares-bad: PASS, the uncut case passed and every planted fault failed with its own message"

# Draw the routed layout with the islands marked and numbered
# Highlighting needs the GUI, which a script run with -gui and -exit gives without a display.
SPARES_PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def

spares-picture:
	$(call need_file,spares,$(SPARES_PICTURE_DEF))
	@mkdir -p $(SPARES_DIR)
	@SPARES_DEF=$(SPARES_PICTURE_DEF) SPARES_PICTURE=$(SPARES_DIR)/islands.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 checks/spares_picture.tcl \
	  > $(SPARES_DIR)/picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(SPARES_DIR)/picture.log; echo "spares: FAIL, see $(SPARES_DIR)/picture.log"; exit 1; }
	@grep -E '^spares: ' $(SPARES_DIR)/picture.log
