# Stuck-at ATPG and fault coverage

CELL_LIBERTY := $(foreach vt,R L SL,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LEFS := $(filter %fakeram7_256x256.lef %fakeram_256x64.lef %fakeram_256x128.lef,$(PLACE_LEFS))

.PHONY: atpg fault-coverage fault-coverage-bad scan-patterns scan-patterns-bad

# Open ATPG package

ATPG_DIR       := build/atpg
ATPG_VENV      := $(ATPG_DIR)/venv
ATPG_PACKAGE   := fault-dft==0.9.4
ATPG_NETLIST   ?= $(RESULTS_DIR)/3_3_stitch.v
ATPG_UNIT      ?=
ATPG_CELLS     ?= kit
ATPG_TIMEOUT_S ?= 1500
ATPG_CPUS      ?= 0-2
ATPG_OPTIONS   ?=
ATPG_RUN_DIR   := $(ATPG_DIR)/$(if $(ATPG_UNIT),$(ATPG_UNIT),whole)

$(ATPG_VENV)/bin/fault:
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet $(ATPG_PACKAGE)

# Cut the flops into inputs and outputs, then generate and grade patterns, all within the time limit
# The package starts one simulation per processor it sees, so taskset keeps them on ATPG_CPUS.
atpg: $(ATPG_VENV)/bin/fault $(CELL_MODELS) $(call netlist_for,$(ATPG_NETLIST))
	$(call need_file,atpg,$(ATPG_NETLIST))
	@rm -rf $(ATPG_RUN_DIR) && mkdir -p $(ATPG_RUN_DIR)
	@python3 checks/atpg_setup.py $(ATPG_NETLIST) --lef $(MACRO_LEFS) --out $(ATPG_RUN_DIR)
	@if [ -n "$(ATPG_UNIT)" ]; then \
	  python3 checks/atpg_unit.py $(ATPG_NETLIST) --lef $(PLACE_LEFS) --unit $(ATPG_UNIT) --out $(ATPG_RUN_DIR)/netlist.v; \
	else cp $(ATPG_NETLIST) $(ATPG_RUN_DIR)/netlist.v; fi
	@clock=$$(grep -owE 'clk|tck|ring_clk' $(ATPG_RUN_DIR)/netlist.v | head -1); \
	bypass=$$(for port in clk tck ring_clk scan_mode; do \
	  [ $$port != $$clock ] && grep -qw "input $$port" $(ATPG_RUN_DIR)/netlist.v && echo "--bypassing $$port"; done; \
	  grep -qw 'input scan_en' $(ATPG_RUN_DIR)/netlist.v && echo '--bypassing scan_en=0'); \
	reset=$$(grep -qw 'input rst_n' $(ATPG_RUN_DIR)/netlist.v && echo '--reset rst_n --reset-active-low' || echo '--reset none'); \
	blackboxes=$$(for lef in $(MACRO_LEFS); do echo "--blackbox $$(basename $$lef .lef)"; done); \
	start=$$(date +%s); cd $(ATPG_RUN_DIR) && . $(abspath $(ATPG_VENV))/bin/activate && \
	echo "atpg: cutting the flops of $(if $(ATPG_UNIT),unit $(ATPG_UNIT) of )$(ATPG_NETLIST), clock $$clock, log in $(ATPG_RUN_DIR)/cut.log" && \
	timeout $(ATPG_TIMEOUT_S) taskset -c $(ATPG_CPUS) fault cut --scl-config flops.yml $$blackboxes \
	  --blackbox-models macros.v --clock $$clock $$bypass $$reset -o cut.v netlist.v > cut.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 5 cut.log; echo "atpg: FAIL, the cut ended with exit $$status after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	echo "atpg: cut done in $$(( $$(date +%s) - start )) s, $$(grep -c '^ *input' cut.v) inputs and $$(grep -c '^ *output' cut.v) outputs"; \
	if [ "$(ATPG_CELLS)" = liberty ]; then \
	  python3 $(abspath checks/atpg_cells.py) cut.v --liberty $(CELL_LIBERTY) --out cells.v || exit 1; cells=cells.v; \
	else cells=$(abspath $(CELL_MODELS)); fi; \
	left=$$(( $(ATPG_TIMEOUT_S) - ($$(date +%s) - start) )); \
	echo "atpg: generating patterns with the cell models $$cells for at most $$left s, log in $(ATPG_RUN_DIR)/atpg.log"; \
	timeout $$left taskset -c $(ATPG_CPUS) fault atpg --cell-model $$cells --clock $$clock $$bypass $$reset \
	  $(ATPG_OPTIONS) -o patterns.json --output-coverage-metadata coverage.yml cut.v > atpg.log 2>&1; status=$$?; \
	grep -E '^(Found|Initial coverage|Simulations concluded|Time elapsed)' atpg.log | sed 's/^/  /'; \
	if [ $$status -eq 124 ]; then echo "atpg: FAIL, no result within $(ATPG_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 5 atpg.log; echo "atpg: FAIL, exit $$status"; exit 1; fi; \
	echo "atpg: PASS, $$(grep -o 'Coverage [0-9.]*%' atpg.log | tail -1) after $$(( $$(date +%s) - start )) s, patterns in $(ATPG_RUN_DIR)/patterns.json"

# Stand-in measure: random patterns through the fault simulator, one capture cycle

FAULT_DIR      := build/fault_coverage
FAULT_NETLIST  ?= $(RESULTS_DIR)/3_3_stitch.v
FAULT_CHAINS   ?= $(RESULTS_DIR)/scan_chains.txt
FAULT_PATTERNS ?= 8192
FAULT_SEED     ?= 1
FAULT_MINIMUM  ?= 50
FAULT_SIM      := $(CHECKS_DIR)/fault_sim

$(FAULT_SIM): checks/fault_sim.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -o $@ $<

# (1) check, (2) folder, (3) netlist, (4) chain list, (5) macro LEFs, (6) least coverage, (7) --expect-fail or nothing
define fault_coverage
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@rm -rf $(2) && mkdir -p $(2)
	@for macros in unknown controlled; do \
	  python3 checks/fault_model.py $(3) --liberty $(CELL_LIBERTY) $(if $(5),--macro-lef $(5)) --macros $$macros \
	    --chains $(4) --out $(2)/model_$$macros.txt --names $(2)/names_$$macros.txt || exit 1; \
	  $(FAULT_SIM) --model $(2)/model_$$macros.txt --status $(2)/status_$$macros.txt --patterns $(FAULT_PATTERNS) \
	    --seed $(FAULT_SEED) --dump $(2)/patterns_$$macros.txt --dump-count 16 --first $(2)/first_$$macros.txt || exit 1; \
	done
	@cmp -s $(2)/names_unknown.txt $(2)/names_controlled.txt || { echo "$(1): the two models list other faults"; exit 1; }
	@python3 checks/fault_report.py --names $(2)/names_unknown.txt --title "$(3), $(FAULT_PATTERNS) random patterns, seed $(FAULT_SEED), macro outputs unknown or controlled" \
	  --status unknown=$(2)/status_unknown.txt controlled=$(2)/status_controlled.txt \
	  --report $(2)/report.txt --undetected $(2)/undetected.txt --minimum $(6); status=$$?; \
	if [ -n "$(7)" ]; then \
	  if [ $$status -eq 1 ]; then echo "$(1): PASS, the check failed as it should"; else echo "$(1): FAIL, the check passed"; exit 1; fi; \
	else exit $$status; fi
endef

fault-coverage: $(FAULT_SIM) $(call netlist_for,$(FAULT_NETLIST))
	$(call fault_coverage,fault-coverage,$(FAULT_DIR),$(FAULT_NETLIST),$(FAULT_CHAINS),$(MACRO_LEFS),$(FAULT_MINIMUM))

# Grade two small netlists at a floor of 100%: every fault of the first is detected, the second holds a redundant term
FAULT_CASES := tests/cases/fault_coverage

fault-coverage-bad: $(FAULT_SIM)
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/detectable,$(FAULT_CASES)/detectable.v,$(FAULT_CASES)/chains.txt,,100)
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/redundant,$(FAULT_CASES)/redundant.v,$(FAULT_CASES)/chains.txt,,100,--expect-fail)
	@grep -q 'g6/Y stuck-at-0 undetected' $(FAULT_DIR)_bad/redundant/undetected.txt || \
	  { echo "fault-coverage-bad: FAIL, the planted fault g6/Y stuck-at-0 is not listed"; exit 1; }
	@echo "fault-coverage-bad: PASS, the redundant term's faults were left undetected and the floor failed"

# Sample patterns shifted through the chains of the routed netlist

PATTERN_NETLIST ?= $(RESULTS_DIR)/final/$(DESIGN).v
PATTERN_COUNT   ?= 4

# (1) check, (2) folder, (3) netlist, (4) --expect-fail or nothing
define scan_patterns
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(FAULT_DIR)/patterns_unknown.txt)
	@rm -rf $(2) && mkdir -p $(2)
	@python3 checks/scan_patterns.py --patterns $(FAULT_DIR)/patterns_unknown.txt --names $(FAULT_DIR)/names_unknown.txt \
	  --chains $(FAULT_CHAINS) --count $(PATTERN_COUNT) --out $(2)/vectors.txt
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) checks/scan_pattern_tb.sv > $(2)/files.f
	@echo "$(1): $(PATTERN_COUNT) patterns through the chains of $(3)"
	@$(SIM_CHECK) --name $(1) --log $(2)/sim.log --show '^scan-pattern: (pattern|mismatch|PASS|FAIL)' \
	  --pass-line '^scan-pattern: PASS' --fail-line '^scan-pattern: FAIL' $(4) -- \
	  $(call sim_run,scan_pattern_tb,$(2)/files.f,$(SIM_CELL_OPTIONS) +vectors=$(2)/vectors.txt)
endef

scan-patterns: $(CELL_MODELS)
	$(call scan_patterns,scan-patterns,$(CHECKS_DIR)/scan_patterns,$(PATTERN_NETLIST))

# Tie one gate input that the first pattern tests in a copy of the routed netlist, which must fail
scan-patterns-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_patterns_bad
	@python3 tests/cases/scan_patterns/tie_tested_pin.py $(PATTERN_NETLIST) $(FAULT_DIR) $(CHECKS_DIR)/scan_patterns_bad/tied.v
	$(call scan_patterns,scan-patterns-bad,$(CHECKS_DIR)/scan_patterns_bad/run,$(CHECKS_DIR)/scan_patterns_bad/tied.v,--expect-fail)
