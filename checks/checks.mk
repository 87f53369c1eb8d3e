# Scan, reset, BIST and threshold checks

include tools/sim.mk

CHECKS_DIR      ?= build/checks
CHECK_TIMEOUT_S ?= 600
KIT_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS     := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS    := tb/macros/kvs_sram_fault_pkg.sv $(sort $(wildcard tb/macros/fakeram*.sv))
SIM_CHECK        = python3 checks/sim_check.py --timeout $(CHECK_TIMEOUT_S)

BENCH_TOP   := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Defines of the bench, which get the design's own beside them as in the sign-off
BENCH_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in json.load(open(sys.argv[1]))["bench"].get("defines", {}).items()))' $(DESIGN_JSON) 2>/dev/null)
BENCH_DEFINE_OPTIONS = $(foreach define,$(RTL_DEFINES) $(BENCH_DEFINES),$(call sim_define,$(define)))

# Rebuild the flow's netlist first when a check takes it
netlist_for = $(if $(filter $(EQUIV_NETLIST),$(1)),netlist)$(if $(filter $(STITCH_ECO_NETLIST),$(1)),stitch-eco)

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad \
	bist-netlist bist-netlist-bad slvt-share slvt-share-bad

checks: scan-shift reset-xcheck bist-netlist slvt-share check-spares-start lock-bound scan-capture test-note-tables shift-gate-case bench \
	scan-flop-checks \
	mutant-proof property-proof
	@echo "checks: every check passed"

checks-bad: scan-shift-bad reset-xcheck-bad bist-netlist-bad slvt-share-bad check-spares-bad lock-bound-bad scan-capture-bad \
	test-note-tables-bad shift-gate-case-bad bench-bad bench-defines-bad bench-crossings-bad invariant-watch-bad edge-watch-bad \
	mutant-proof-bad property-proof-bad scan-flop-checks-bad
	@echo "checks-bad: every check failed on its bad inputs"

# Cell models of all three threshold flavours, from the kit's RVT models
$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py --kit $(KIT_CELL_MODELS) --out $@

# Fail at once on a missing input: (1) check, (2) file
define need_file
	@test -f $(2) || { echo "$(1): no file $(2)"; echo "$(1): FAIL"; exit 1; }
endef

# Scan shift through every chain

SCAN_NETLIST ?= $(EQUIV_NETLIST)
SCAN_CHAINS  ?= $(RESULTS_DIR)/scan_chains.txt

# (1) check, (2) folder, (3) netlist, (4) chain list, (5) --expect-fail or nothing
define scan_shift
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@rm -rf $(2) && mkdir -p $(2)
	@python3 checks/scan_chains.py $(4) --expect $(2)/expect.txt > $(2)/chains.log || { cat $(2)/chains.log; exit 1; }
	@tail -n 1 $(2)/chains.log
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) checks/scan_shift_tb.sv > $(2)/files.f
	@echo "$(1): shifting $(3) with the chain list $(4)"
	@$(SIM_CHECK) --name $(1) --log $(2)/sim.log --show '^scan-shift: (chain|PASS|FAIL)' \
	  --pass-line '^scan-shift: PASS' --fail-line '^scan-shift: FAIL' $(5) -- \
	  $(call sim_run,scan_shift_tb,$(2)/files.f,$(SIM_CELL_OPTIONS) +chains=$(2)/expect.txt)
endef

scan-shift: $(call netlist_for,$(SCAN_NETLIST)) $(CELL_MODELS)
	$(call scan_shift,scan-shift,$(CHECKS_DIR)/scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS))

# Swap the scan inputs of two flops, then shorten a chain in the list, each of which must fail
scan-shift-bad: $(call netlist_for,$(SCAN_NETLIST)) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@python3 tests/cases/scan_shift/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift_bad/swapped.v
	$(call scan_shift,scan-shift-bad,$(CHECKS_DIR)/scan_shift_bad/swapped,$(CHECKS_DIR)/scan_shift_bad/swapped.v,$(SCAN_CHAINS),--expect-fail)
	@python3 tests/cases/scan_shift/short_chain_list.py $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift_bad/short_chains.txt
	$(call scan_shift,scan-shift-bad,$(CHECKS_DIR)/scan_shift_bad/short,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift_bad/short_chains.txt,--expect-fail)
	@echo "scan-shift-bad: PASS, the swapped scan inputs and the short chain list both failed"

# Control outputs known after reset, in the RTL

RESET_RANDOM_SEEDS ?= 1 2 3

# (1) check, (2) folder, (3) RTL files, (4) options, (5) --expect-fail or nothing
define reset_xcheck
	@mkdir -p $(2)
	@printf '%s\n' $(3) $(MACRO_MODELS) $(CELL_MODELS) checks/reset_xcheck_tb.sv > $(2)/files.f
	@$(SIM_CHECK) --name $(1) --log $(2)/sim.log --show '^reset-xcheck: ' \
	  --pass-line '^reset-xcheck: PASS' --fail-line '^reset-xcheck: FAIL' $(5) -- \
	  $(call sim_run,reset_xcheck_tb,$(2)/files.f,$(SIM_CELL_OPTIONS) $(4))
endef

reset-xcheck: $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/reset_xcheck
	@echo "reset-xcheck: four-state run from X"
	$(call reset_xcheck,reset-xcheck,$(CHECKS_DIR)/reset_xcheck,$(RTL_FILES))
	@for seed in $(RESET_RANDOM_SEEDS); do \
	  echo "reset-xcheck: random start, seed $$seed"; \
	  $(SIM_CHECK) --name reset-xcheck --log $(CHECKS_DIR)/reset_xcheck/random_$$seed.log --show '^reset-xcheck: ' \
	    --pass-line '^reset-xcheck: PASS' --fail-line '^reset-xcheck: FAIL' -- \
	    $(call sim_run,reset_xcheck_tb,$(CHECKS_DIR)/reset_xcheck/files.f,$(SIM_CELL_OPTIONS) $(call sim_random_start,$$seed,$(DESIGN))) \
	    || exit 1; \
	done
	@echo "reset-xcheck: PASS, from X and from $(words $(RESET_RANDOM_SEEDS)) random start states"

# Take the reset off the response valid flop in a copy of the RTL, which must fail
RESET_BAD_DIR   := $(CHECKS_DIR)/reset_xcheck_bad
RESET_BAD_PATCH := tests/cases/reset_xcheck/rspq_valid_without_reset.patch

reset-xcheck-bad: $(CELL_MODELS)
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	@cp -r rtl $(RESET_BAD_DIR)/rtl
	@patch --quiet -p1 -d $(RESET_BAD_DIR) < $(RESET_BAD_PATCH) || { echo "reset-xcheck-bad: $(RESET_BAD_PATCH) does not apply"; exit 1; }
	@echo "reset-xcheck-bad: $(RESET_BAD_PATCH) applied to a copy of the RTL"
	$(call reset_xcheck,reset-xcheck-bad,$(RESET_BAD_DIR),$(patsubst rtl/%,$(RESET_BAD_DIR)/rtl/%,$(RTL_FILES)),,--expect-fail)

# Memory BIST on a netlist

BIST_NETLIST ?= $(EQUIV_NETLIST)
BIST_TESTS   ?= mbist_all mbist_fault

# (1) check, (2) folder, (3) netlist, (4) tests, (5) --expect-fail or nothing
define bist_run
	$(call need_file,$(1),$(3))
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" || { echo "$(1): no bench in $(DESIGN_JSON)"; echo "$(1): FAIL"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) checks/tdo_watch.sv > $(2)/files.f
	@for test in $(4); do \
	  echo "$(1): bench test $$test on $(3)"; \
	  $(SIM_CHECK) --name $(1) --log $(2)/$$test.log --show '^(phase|march|req_ready low|BENCH|tdo-watch)' \
	    --pass-line '^BENCH PASS' --fail-line '^(BENCH FAIL|tdo-watch: FAIL)' $(5) -- \
	    $(call sim_run,$(BENCH_TOP) tdo_watch,$(2)/files.f,$(SIM_CELL_OPTIONS) $(BENCH_DEFINE_OPTIONS) +test=$$test +period_ns=$(BENCH_PERIOD_NS)) || exit 1; \
	done
endef

bist-netlist: $(call netlist_for,$(BIST_NETLIST)) $(CELL_MODELS)
	$(call bist_run,bist-netlist,$(CHECKS_DIR)/bist_netlist,$(BIST_NETLIST),$(BIST_TESTS))
	@echo "bist-netlist: PASS, $(BIST_TESTS) on $(BIST_NETLIST)"

# Tie one read data bit of a macro high in a copy of the netlist, which must fail
bist-netlist-bad: $(call netlist_for,$(BIST_NETLIST)) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bist_netlist_bad
	@python3 tests/cases/bist_netlist/stuck_read_bit.py $(BIST_NETLIST) $(CHECKS_DIR)/bist_netlist_bad/stuck.v
	$(call bist_run,bist-netlist-bad,$(CHECKS_DIR)/bist_netlist_bad/run,$(CHECKS_DIR)/bist_netlist_bad/stuck.v,mbist_all,--expect-fail)

# Share of SLVT cells

VT_DESIGN      ?= $(RESULTS_DIR)/3_3_stitch.def
SLVT_LIMIT_PCT ?= 25
VT_BAD_CASES   := tests/cases/slvt_share/mostly_slvt.def tests/cases/slvt_share/no_components.def

slvt-share: $(if $(filter $(RESULTS_DIR)/3_3_stitch.def,$(VT_DESIGN)),stitch)
	python3 checks/vt_share.py $(VT_DESIGN) --limit $(SLVT_LIMIT_PCT)

# Too many SLVT cells and a design without cells, each of which must fail
slvt-share-bad:
	@for case in $(VT_BAD_CASES); do \
	  echo "slvt-share-bad: $$case"; \
	  output=$$(python3 checks/vt_share.py $$case --limit $(SLVT_LIMIT_PCT)); status=$$?; \
	  echo "$$output" | sed 's/^/  /'; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^slvt-share: FAIL'; then \
	    echo "slvt-share-bad: FAIL, $$case was not refused"; exit 1; \
	  fi; \
	done
	@echo "slvt-share-bad: PASS, every bad design was refused"

include checks/spares.mk
include checks/capture.mk
include checks/bench.mk
include checks/mutant_proof.mk
include checks/property_proof.mk
include checks/procedure.mk
include checks/shift_gate.mk
include checks/scan_flop_checks.mk
