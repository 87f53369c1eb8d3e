# Test note procedure and chain tables

PROCEDURE_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
PROCEDURE_NOTE    ?= doc/test_note.rst
PROCEDURE_STEPS   ?= tap,bist,faults,flush,capture
PROCEDURE_DIR     := $(CHECKS_DIR)/test_procedure
PROCEDURE_CASES   := tests/cases/test_procedure
NOTE_CHAINS       ?= $(RESULTS_DIR)/scan_chains.txt

# The netlist takes scan_en after its shift budget from the part's sign-off limits
SCAN_EN_BUDGET_NS := $(shell python3 checks/scan_en_budget.py signoff/$(PART).limits.toml)

.PHONY: test-procedure test-procedure-bad test-note-tables test-note-tables-update test-note-tables-bad \
	test-procedure-sdf test-procedure-sdf-bad

# (1) check, (2) folder, (3) netlist, (4) note, (5) steps, (6) simulator options, (7) options of the verdict
define test_procedure
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@test -n "$(SCAN_EN_BUDGET_NS)" || { echo "$(1): no scan_en budget from signoff/$(PART).limits.toml"; echo "$(1): FAIL"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@python3 checks/test_note_params.py $(4) --part $(PART) --out $(2)/test_note_pkg.sv
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) $(2)/test_note_pkg.sv checks/test_procedure_tb.sv > $(2)/files.f
	@echo "$(1): steps $(5) of $(PART) on $(3), figures from $(4), scan_en $(SCAN_EN_BUDGET_NS) ns late"
	@$(SIM_CHECK) --name $(1) --log $(2)/sim.log --show '^test-procedure: ' \
	  --pass-line '^test-procedure: PASS' --fail-line '^test-procedure: FAIL' $(7) -- \
	  $(call sim_run,test_procedure_tb,$(2)/files.f,$(6) +steps=$(5) +scan_en_budget_ns=$(SCAN_EN_BUDGET_NS))
endef

# The note's procedure on the routed netlist, without delays
test-procedure: $(CELL_MODELS)
	$(call test_procedure,test-procedure,$(PROCEDURE_DIR)/zero_delay,$(PROCEDURE_NETLIST),$(PROCEDURE_NOTE),$(PROCEDURE_STEPS),$(SIM_CELL_OPTIONS))

# A note with one wrong figure must fail: (1) check, (2) patch, (3) folder, (4) steps, (5) simulator options,
# (6) options of the verdict
# The patch must change one or two lines of the committed note, so that it stays the note with one figure changed.
define test_procedure_bad
	@rm -rf $(3) && mkdir -p $(3)
	@cp $(PROCEDURE_NOTE) $(3)/test_note.rst
	@patch --quiet $(3)/test_note.rst < $(2) || { echo "$(1): $(2) does not apply to $(PROCEDURE_NOTE)"; echo "$(1): FAIL"; exit 1; }
	@changed=$$(python3 -c 'import sys; a, b = (open(p).read().splitlines() for p in sys.argv[1:]); print(sum(x != y for x, y in zip(a, b)) if len(a) == len(b) else -1)' $(PROCEDURE_NOTE) $(3)/test_note.rst); \
	if [ "$$changed" -lt 1 ] || [ "$$changed" -gt 2 ]; then \
	  echo "$(1): $(2) changes $$changed lines of $(PROCEDURE_NOTE), not one figure"; \
	  echo "$(1): FAIL"; exit 1; \
	fi; \
	echo "$(1): $(2) changes $(PROCEDURE_NOTE) in $$changed lines:"; \
	diff $(PROCEDURE_NOTE) $(3)/test_note.rst | grep '^[<>]' | sed 's/^/  /'
	$(call test_procedure,$(1),$(3)/run,$(PROCEDURE_NETLIST),$(3)/test_note.rst,$(4),$(5),--expect-fail $(6))
endef

# The part's chain table has one chain a flop longer, the part's IDCODE is one digit off, and scan_en settles for
# less than its shift budget
PROCEDURE_LONGER_CHAIN := $(PROCEDURE_DIR)/cases/longer_chain.patch

test-procedure-bad: $(CELL_MODELS)
	@mkdir -p $(dir $(PROCEDURE_LONGER_CHAIN))
	@python3 $(PROCEDURE_CASES)/longer_chain.py $(PROCEDURE_NOTE) $(PART) $(PROCEDURE_LONGER_CHAIN)
	$(call test_procedure_bad,test-procedure-bad,$(PROCEDURE_LONGER_CHAIN),$(PROCEDURE_DIR)/bad_chain_length,$(PROCEDURE_STEPS),$(SIM_CELL_OPTIONS))
	$(call test_procedure_bad,test-procedure-bad,$(PROCEDURE_CASES)/wrong_idcode_$(PART).patch,$(PROCEDURE_DIR)/bad_idcode,$(PROCEDURE_STEPS),$(SIM_CELL_OPTIONS))
	$(call test_procedure_bad,test-procedure-bad,$(PROCEDURE_CASES)/short_scan_en_settle.patch,$(PROCEDURE_DIR)/bad_scan_en_settle,capture,$(SIM_CELL_OPTIONS),--require '^test-procedure: capture: FAIL: TEST bit 0')
	@echo "test-procedure-bad: PASS, the procedure of $(PART) failed on all three wrong notes"

# Chain tables of the note against the layout's chain list
test-note-tables:
	$(call need_file,test-note-tables,$(NOTE_CHAINS))
	python3 checks/test_note_tables.py $(NOTE_CHAINS) $(PROCEDURE_NOTE) --part $(PART) --check

test-note-tables-update:
	$(call need_file,test-note-tables-update,$(NOTE_CHAINS))
	python3 checks/test_note_tables.py $(NOTE_CHAINS) $(PROCEDURE_NOTE) --part $(PART) --write

# A chain list with one flop left out must disagree with the note
test-note-tables-bad:
	$(call need_file,test-note-tables-bad,$(NOTE_CHAINS))
	@mkdir -p $(PROCEDURE_DIR)/tables_bad
	@python3 tests/cases/scan_shift/short_chain_list.py $(NOTE_CHAINS) $(PROCEDURE_DIR)/tables_bad/short_chains.txt
	@if python3 checks/test_note_tables.py $(PROCEDURE_DIR)/tables_bad/short_chains.txt $(PROCEDURE_NOTE) --part $(PART) --check; then \
	  echo "test-note-tables-bad: FAIL, the short chain list was accepted"; exit 1; \
	fi
	@echo "test-note-tables-bad: PASS, the note disagreed with the short chain list"

# Routed delays

# The sign-off's own extraction of each corner, so run make signoff-run first
PROCEDURE_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
PROCEDURE_SDF    := $(PROCEDURE_DIR)/sdf
STA              ?= sta
STA_THREADS      ?= 2
BIST_SDF_STEPS   := tap,bist,faults
SHIFT_SDF_STEPS  := flush
SDF_TIMEOUT_S    ?= 1800
SDF_REQUIRED      = --timeout $(SDF_TIMEOUT_S) --require '$(SIM_SDF_LOADED)' --require '$(SIM_TCHK_CLEAN)'

# SDF of one corner and mode from the sign-off parasitics: (1) SDF file, (2) corner, (3) mode constraints, (4) SPEF
define write_sdf
	$(call need_file,sdf,$(PROCEDURE_NETLIST))
	$(call need_file,sdf,$(4))
	@mkdir -p $(dir $(1))
	@echo "sdf: writing $(1), corner $(2), constraints $(3)"
	@SDF_NETLIST=$(PROCEDURE_NETLIST) SDF_SPEF=$(4) SDF_SDC=$(3) SDF_CORNER=$(2) SDF_OUT=$(1) \
	  $(STA) -no_splash -threads $(STA_THREADS) -exit checks/write_sdf.tcl > $(1:.sdf=.log) 2>&1 \
	  || { tail -n 20 $(1:.sdf=.log); echo "sdf: FAIL, see $(1:.sdf=.log)"; exit 1; }
	@grep '^sdf: ' $(1:.sdf=.log)
endef

$(PROCEDURE_SDF)/bist_ss.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/SS.spef checks/write_sdf.tcl constraints/bist.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,SS,constraints/bist.sdc,$(PROCEDURE_SPEF_DIR)/SS.spef)

$(PROCEDURE_SDF)/bist_ff.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/FF.spef checks/write_sdf.tcl constraints/bist.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,FF,constraints/bist.sdc,$(PROCEDURE_SPEF_DIR)/FF.spef)

$(PROCEDURE_SDF)/shift_ff.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/FF.spef checks/write_sdf.tcl constraints/shift.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,FF,constraints/shift.sdc,$(PROCEDURE_SPEF_DIR)/FF.spef)

$(PROCEDURE_SDF)/shift_ss.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/SS.spef checks/write_sdf.tcl constraints/shift.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,SS,constraints/shift.sdc,$(PROCEDURE_SPEF_DIR)/SS.spef)

$(PROCEDURE_SDF)/capture_ss.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/SS.spef checks/write_sdf.tcl constraints/capture.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,SS,constraints/capture.sdc,$(PROCEDURE_SPEF_DIR)/SS.spef)

$(PROCEDURE_SDF)/capture_ff.sdf: $(PROCEDURE_NETLIST) $(PROCEDURE_SPEF_DIR)/FF.spef checks/write_sdf.tcl constraints/capture.sdc $(SDC_FILES) $(KIT_LIBS)
	$(call write_sdf,$@,FF,constraints/capture.sdc,$(PROCEDURE_SPEF_DIR)/FF.spef)

# BIST and the TAP steps at both corners, the flush at the fast corner for hold and at the slow one for the strobe
SDF_RUNS  := bist_ss bist_ff shift_ff shift_ss
sdf_steps  = $(if $(filter bist_%,$(1)),$(BIST_SDF_STEPS),$(SHIFT_SDF_STEPS))

.PHONY: $(addprefix test-procedure-sdf-,$(SDF_RUNS))

$(addprefix test-procedure-sdf-,$(SDF_RUNS)): test-procedure-sdf-%: $(CELL_MODELS) $(PROCEDURE_SDF)/%.sdf
	$(call test_procedure,test-procedure-sdf-$*,$(PROCEDURE_DIR)/$*,$(PROCEDURE_NETLIST),$(PROCEDURE_NOTE),$(call sdf_steps,$*),$(call sim_sdf,test_procedure_tb.dut,$(PROCEDURE_SDF)/$*.sdf,$(PROCEDURE_DIR)/$*/timing_checks.txt),$(SDF_REQUIRED))

test-procedure-sdf: $(addprefix test-procedure-sdf-,$(SDF_RUNS))
	@echo "test-procedure-sdf: PASS, BIST and the flush with SS and FF delays"

# A strobe earlier than the annotated scan_out delay must fail, which the zero-delay run cannot see
test-procedure-sdf-bad: $(CELL_MODELS) $(PROCEDURE_SDF)/shift_ff.sdf
	$(call test_procedure_bad,test-procedure-sdf-bad,$(PROCEDURE_CASES)/early_strobe.patch,$(PROCEDURE_DIR)/bad_strobe,$(SHIFT_SDF_STEPS),$(call sim_sdf,test_procedure_tb.dut,$(PROCEDURE_SDF)/shift_ff.sdf,$(PROCEDURE_DIR)/bad_strobe/timing_checks.txt),--timeout $(SDF_TIMEOUT_S) --require '$(SIM_SDF_LOADED)')
