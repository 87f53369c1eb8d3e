# Test note procedure and chain tables

PROCEDURE_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
PROCEDURE_NOTE    ?= doc/test_note.rst
PROCEDURE_STEPS   ?= tap,bist,faults,flush
PROCEDURE_DIR     := $(CHECKS_DIR)/test_procedure
PROCEDURE_CASES   := tests/cases/test_procedure
NOTE_CHAINS       ?= $(RESULTS_DIR)/scan_chains.txt

.PHONY: test-procedure test-procedure-bad test-note-tables test-note-tables-update test-note-tables-bad \
	test-procedure-sdf

# (1) check, (2) folder, (3) netlist, (4) note, (5) steps, (6) simulator options, (7) --expect-fail or nothing
define test_procedure
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@rm -rf $(2) && mkdir -p $(2)
	@python3 checks/test_note_params.py $(4) --out $(2)/test_note_pkg.sv
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) $(2)/test_note_pkg.sv checks/test_procedure_tb.sv > $(2)/files.f
	@echo "$(1): steps $(5) on $(3), figures from $(4)"
	@$(SIM_CHECK) --name $(1) --log $(2)/sim.log --show '^test-procedure: ' \
	  --pass-line '^test-procedure: PASS' --fail-line '^test-procedure: FAIL' $(7) -- \
	  $(call sim_run,test_procedure_tb,$(2)/files.f,$(6) +steps=$(5))
endef

# The note's procedure on the routed netlist, without delays
test-procedure: $(CELL_MODELS)
	$(call test_procedure,test-procedure,$(PROCEDURE_DIR)/zero_delay,$(PROCEDURE_NETLIST),$(PROCEDURE_NOTE),$(PROCEDURE_STEPS),$(SIM_CELL_OPTIONS))

# A note copy with one wrong figure must fail: (1) copy, (2) folder
# The copy must differ from the committed note in one or two lines, so that it stays the note with one figure changed.
define test_procedure_bad
	@changed=$$(python3 -c 'import sys; a, b = (open(p).read().splitlines() for p in sys.argv[1:]); print(sum(x != y for x, y in zip(a, b)) if len(a) == len(b) else -1)' $(PROCEDURE_NOTE) $(1)); \
	if [ "$$changed" -lt 1 ] || [ "$$changed" -gt 2 ]; then \
	  echo "test-procedure-bad: $(1) is not $(PROCEDURE_NOTE) with one figure changed ($$changed lines differ), copy the note again"; \
	  echo "test-procedure-bad: FAIL"; exit 1; \
	fi; \
	echo "test-procedure-bad: $(1) differs from $(PROCEDURE_NOTE), changed lines $$changed:"; \
	diff $(PROCEDURE_NOTE) $(1) | grep '^[<>]' | sed 's/^/  /'
	$(call test_procedure,test-procedure-bad,$(2),$(PROCEDURE_NETLIST),$(1),$(PROCEDURE_STEPS),$(SIM_CELL_OPTIONS),--expect-fail)
endef

test-procedure-bad: $(CELL_MODELS)
	$(call test_procedure_bad,$(PROCEDURE_CASES)/wrong_chain_length.rst,$(PROCEDURE_DIR)/bad_chain_length)
	$(call test_procedure_bad,$(PROCEDURE_CASES)/wrong_idcode.rst,$(PROCEDURE_DIR)/bad_idcode)
	@echo "test-procedure-bad: PASS, the procedure failed on both wrong notes"

# Chain tables of the note against the layout's chain list
test-note-tables:
	$(call need_file,test-note-tables,$(NOTE_CHAINS))
	python3 checks/test_note_tables.py $(NOTE_CHAINS) $(PROCEDURE_NOTE) --check

test-note-tables-update:
	$(call need_file,test-note-tables-update,$(NOTE_CHAINS))
	python3 checks/test_note_tables.py $(NOTE_CHAINS) $(PROCEDURE_NOTE) --write

# A chain list with one flop left out must disagree with the note
test-note-tables-bad:
	$(call need_file,test-note-tables-bad,$(NOTE_CHAINS))
	@mkdir -p $(PROCEDURE_DIR)/tables_bad
	@python3 tests/cases/scan_shift/short_chain_list.py $(NOTE_CHAINS) $(PROCEDURE_DIR)/tables_bad/short_chains.txt
	@if python3 checks/test_note_tables.py $(PROCEDURE_DIR)/tables_bad/short_chains.txt $(PROCEDURE_NOTE) --check; then \
	  echo "test-note-tables-bad: FAIL, the short chain list was accepted"; exit 1; \
	fi
	@echo "test-note-tables-bad: PASS, the note disagreed with the short chain list"
