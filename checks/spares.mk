# Spare islands and revision pairs

# The release layout, whose used spares are those that its edit list names
# A part without a metal change sets SPARES_EDITS empty, and every spare of its layout is checked as unused.
SPARES_DEF      ?= $(FINAL_DIR)/$(DESIGN).def
SPARES_EDITS    ?= eco/release_1_3.edits
SPARES_REVISION ?= u_tap.u_version:4=0x2 u_core.u_counters.u_id:8=0x02

# The start of the ECO, release 1.2's stitched placement, with every spare tied
SPARES_START_DEF      ?= $(RESULTS_DIR)/3_3_stitch.def
SPARES_START_REVISION ?= u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x01

SPARES_DIR      ?= $(CHECKS_DIR)/spares
SPARES_REACH    ?= 25
SPARES_OPTIONS  ?=
SPARES_CASES    := tests/cases/spares
SPARES_RUN = python3 checks/spare_list.py --lef $(PLACE_LEFS) --reach $(SPARES_REACH)

.PHONY: check-spares check-spares-start check-spares-bad spares-picture

# List the spares and revision pairs, and measure how far logic lies from each type of spare
check-spares:
	$(call need_file,spares,$(SPARES_DEF))
	$(if $(SPARES_EDITS),$(call need_file,spares,$(SPARES_EDITS)))
	@mkdir -p $(SPARES_DIR)
	$(SPARES_RUN) $(SPARES_OPTIONS) $(if $(SPARES_EDITS),--edits $(SPARES_EDITS)) --revision $(SPARES_REVISION) \
	  --report $(SPARES_DIR)/spares.txt $(SPARES_DEF)

# CI has no routed layout and checks the start
check-spares-start: $(if $(filter $(RESULTS_DIR)/3_3_stitch.def,$(SPARES_START_DEF)),stitch)
	$(call need_file,spares,$(SPARES_START_DEF))
	@mkdir -p $(SPARES_DIR)
	$(SPARES_RUN) $(SPARES_OPTIONS) --revision $(SPARES_START_REVISION) \
	  --report $(SPARES_DIR)/spares_start.txt $(SPARES_START_DEF)

# The uncut cases must pass, then each planted fault must fail with its own message
# (1) case, (2) DEF, (3) options, (4) message
define spares_bad
	@echo "check-spares-bad: $(1), $(2) $(3)"
	@$(SPARES_RUN) $(3) --report $(SPARES_DIR)_bad/$(1).txt $(SPARES_CASES)/$(2) > $(SPARES_DIR)_bad/$(1).log 2>&1; \
	status=$$?; grep -E '(error|FAIL)' $(SPARES_DIR)_bad/$(1).log | head -n 3 | sed 's/^/  /'; \
	if [ $$status -ne 1 ] || ! grep -q '^spares: FAIL' $(SPARES_DIR)_bad/$(1).log; then \
	  echo "check-spares-bad: FAIL, $(1) was accepted"; exit 1; \
	fi; \
	grep -qE '$(4)' $(SPARES_DIR)_bad/$(1).log || { echo "check-spares-bad: FAIL, $(1) failed for another reason"; exit 1; }
endef

# (1) case, (2) DEF, (3) options
define spares_good
	@$(SPARES_RUN) $(3) --report $(SPARES_DIR)_bad/$(1).txt $(SPARES_CASES)/$(2) > $(SPARES_DIR)_bad/$(1).log 2>&1 || \
	  { sed 's/^/  /' $(SPARES_DIR)_bad/$(1).log; echo "check-spares-bad: FAIL, the uncut case $(1) failed"; exit 1; }
	@echo "check-spares-bad: the uncut case $(1) passed, $(2) $(3)"
endef

# The cases carry release 1.2's and 1.3's revision values, whichever part is built
SPARES_CASE_REVISION       := u_tap.u_version:4=0x2 u_core.u_counters.u_id:8=0x02
SPARES_CASE_START_REVISION := u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x01
SPARES_START_CASE := --revision $(SPARES_CASE_START_REVISION)
SPARES_USED_CASE  := --edits $(SPARES_CASES)/used.edits --revision $(SPARES_CASE_REVISION)

check-spares-bad:
	@rm -rf $(SPARES_DIR)_bad && mkdir -p $(SPARES_DIR)_bad
	$(call spares_good,good,good.def,$(SPARES_START_CASE))
	$(call spares_good,used,used.def,$(SPARES_USED_CASE))
	$(call spares_bad,no_spares,no_spares.def,$(SPARES_START_CASE),holds no spare cell)
	$(call spares_bad,untied_input,untied_input.def,$(SPARES_START_CASE),spare_01_nand2_0/B is on no net)
	$(call spares_bad,logic_input,logic_input.def,$(SPARES_START_CASE),spare_01_nor2_1/A is on .* not driven by a tie cell alone)
	$(call spares_bad,loaded_output,loaded_output.def,$(SPARES_START_CASE),spare_00_inv_1/Y drives 1 loads)
	$(call spares_bad,flop_off_clock,flop_off_clock.def,$(SPARES_START_CASE),spare_01_flop_1/CLK is on ring_clk.* does not trace up)
	$(call spares_bad,pair_split,pair_split.def,$(SPARES_START_CASE),revision bit u_tap.u_version_2: its cells are .* apart)
	$(call spares_bad,pair_missing,pair_missing.def,$(SPARES_START_CASE),revision bit u_core.u_counters.u_id_5 lacks a placed)
	$(call spares_bad,revision_value,revision_value.def,$(SPARES_START_CASE),revision u_tap.u_version reads 0x3. not 0x1)
	$(call spares_bad,unreadable_line,unreadable_line.def,$(SPARES_START_CASE),unreadable connection of spare_00_low)
	$(call spares_bad,good_reach,good.def,$(SPARES_START_CASE) --hold-reach,a cell lies .* from the nearest)
	$(call spares_bad,used_tied,good.def,--edits $(SPARES_CASES)/used.edits $(SPARES_START_CASE),spare_00_nand2_0/A is still on spare_00_low. which the tie cell)
	$(call spares_bad,used_open,used_open.def,$(SPARES_USED_CASE),spare_00_inv_0/Y drives no load)
	$(call spares_bad,unlisted,used.def,--edits $(SPARES_CASES)/unlisted.edits --revision $(SPARES_CASE_REVISION),spare_00_inv_0/A is on eco_inverted. which is not driven by a tie cell alone)
	$(call spares_bad,miswired,used.def,--edits $(SPARES_CASES)/miswired.edits --revision $(SPARES_CASE_REVISION),spare_00_inv_0/A is on eco_inverted. not on _13967_)
	@echo "check-spares-bad: PASS, the uncut cases passed and every planted fault failed with its own message"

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
