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
ATPG_UNIT      ?= all
ATPG_CELLS     ?= liberty
ATPG_TIMEOUT_S ?= 1500
ATPG_CPUS      ?= 0-2
ATPG_MEMORY_GB ?= 8
ATPG_OPTIONS   ?=
ATPG_RUN_DIR   := $(ATPG_DIR)/$(ATPG_UNIT)

$(ATPG_VENV)/bin/fault:
	python3.11 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet $(ATPG_PACKAGE)

# Take one unit or all with plain names, cut the flops into pseudo inputs and outputs, then generate and grade
# patterns, all within the time limit
# The package starts one simulation per processor of the machine, so taskset keeps them on ATPG_CPUS and the run
# is stopped when they hold ATPG_MEMORY_GB.
atpg: $(ATPG_VENV)/bin/fault $(CELL_MODELS) $(call netlist_for,$(ATPG_NETLIST))
	$(call need_file,atpg,$(ATPG_NETLIST))
	@rm -rf $(ATPG_RUN_DIR) && mkdir -p $(ATPG_RUN_DIR)
	@python3 checks/atpg_setup.py $(ATPG_NETLIST) --lef $(MACRO_LEFS) --out $(ATPG_RUN_DIR)
	@python3 checks/atpg_unit.py $(ATPG_NETLIST) --lef $(PLACE_LEFS) --unit $(ATPG_UNIT) --out $(ATPG_RUN_DIR)/netlist.v
	@echo "atpg: unit $(ATPG_UNIT) of $(ATPG_NETLIST), at most $(ATPG_TIMEOUT_S) s on processors $(ATPG_CPUS)"
	@CELL_LIBERTY="$(CELL_LIBERTY)" ATPG_MEMORY_GB=$(ATPG_MEMORY_GB) bash checks/atpg_run.sh $(ATPG_RUN_DIR) $(ATPG_VENV) \
	  $(if $(filter liberty,$(ATPG_CELLS)),liberty,$(CELL_MODELS)) $(ATPG_TIMEOUT_S) $(ATPG_CPUS) "$(ATPG_OPTIONS)" $(MACRO_LEFS)

# Stand-in measure: random patterns, then solver patterns for the faults left, one capture cycle

FAULT_DIR      ?= build/fault_coverage
FAULT_EDITS    ?= eco/release_1_3.edits
FAULT_NETLIST  ?= $(STITCH_ECO_NETLIST)
FAULT_CHAINS   ?= $(RESULTS_DIR)/scan_chains.txt
FAULT_PATTERNS ?= 8192
FAULT_SEED     ?= 1
FAULT_PINS     ?= u_core.u_counters.macro_bypass_q=1
FAULT_TEST_FLOOR ?= 95
FAULT_FLOOR    ?= 90
FAULT_SIM      := $(CHECKS_DIR)/fault_sim
FAULT_VENV     := build/fault_venv
FAULT_SOLVER   := python-sat==1.9.dev24
FAULT_THREADS  ?= 4
TOPOFF_S       ?= 2400
TOPOFF_CONTROLLED_S ?= $(TOPOFF_S)
TOPOFF_BUDGET  ?= 1000
TOPOFF_RETRY_BUDGET ?= 10000
space          := $(subst ,, )

# Spare cells are graded on a line of their own, outside the totals, until a metal change lists them as used
FAULT_APART      ?= spares=spare_*
FAULT_APART_USED ?= $(FAULT_EDITS)

$(FAULT_SIM): checks/fault_sim.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -o $@ $<

$(FAULT_VENV)/bin/python:
	python3.11 -m venv $(FAULT_VENV)
	$(FAULT_VENV)/bin/pip install --quiet $(FAULT_SOLVER)

# Model and random patterns of one macro treatment, then the solver run: (1) check, (2) folder,
# (3) netlist, (4) chain list, (5) macro LEFs, (6) pins, (7) unknown or controlled, (8) solver seconds,
# (9) status files whose detected faults the solver skips, (10) units graded apart as UNIT=GLOB
define fault_run
	python3 checks/fault_model.py $(3) --liberty $(CELL_LIBERTY) $(if $(5),--macro-lef $(5)) --macros $(7) \
	  --chains $(4) $(if $(6),--pin $(6)) $(if $(10),--apart $(foreach item,$(10),'$(item)') $(if $(FAULT_APART_USED),--apart-used $(FAULT_APART_USED))) \
	  --out $(2)/model_$(7).txt --names $(2)/names_$(7).txt || exit 1; \
	$(FAULT_SIM) --model $(2)/model_$(7).txt --status $(2)/random_$(7).txt --patterns $(FAULT_PATTERNS) \
	  --seed $(FAULT_SEED) --dump $(2)/patterns_$(7).txt --dump-count 16 --first $(2)/first_$(7).txt \
	  --known $(2)/known_$(7).txt --rows $(2)/rows_$(7).txt --xcount $(2)/xcount_$(7).txt || exit 1; \
	$(FAULT_VENV)/bin/python checks/fault_topoff.py --model $(2)/model_$(7).txt --status $(2)/random_$(7).txt \
	  --known $(2)/known_$(7).txt --simulator $(FAULT_SIM) --out $(2)/topoff_$(7).txt --folder $(2)/topoff_$(7) \
	  --threads $(FAULT_THREADS) $(if $(9),--skip $(9)) --budget $(TOPOFF_BUDGET) --retry-budget $(TOPOFF_RETRY_BUDGET) \
	  --time-limit $(8) --seed $(FAULT_SEED) > $(2)/topoff_$(7).log 2>&1; \
	tail -n 1 $(2)/topoff_$(7).log; \
	grep -q '^fault-topoff: FAIL' $(2)/topoff_$(7).log && exit 1; \
	test -f $(2)/topoff_$(7).txt || { echo "$(1): no result from the solver run"; exit 1; }; true
endef

# Grade with the macro outputs unknown, then look for proofs with them controlled only among the faults left
# A fault detected with the macros unknown is detected whatever they read, so the second solver run skips it.
# (1) check, (2) folder, (3) netlist, (4) chain list, (5) macro LEFs, (6) test floor, (7) fault floor, (8) pins,
# (9) --expect-fail or nothing, (10) units graded apart as UNIT=GLOB
define fault_coverage
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@rm -rf $(2) && mkdir -p $(2)
	@$(call fault_run,$(1),$(2),$(3),$(4),$(5),$(8),unknown,$(TOPOFF_S),,$(10))
	@$(call fault_run,$(1),$(2),$(3),$(4),$(5),$(8),controlled,$(TOPOFF_CONTROLLED_S),$(2)/topoff_unknown.txt,$(10))
	@cmp -s $(2)/names_unknown.txt $(2)/names_controlled.txt || { echo "$(1): the two models list other faults"; exit 1; }
	@python3 checks/fault_report.py --names $(2)/names_unknown.txt \
	  --title "$(3), $(FAULT_PATTERNS) random patterns with seed $(FAULT_SEED) and solver patterns" --pins "$(8)" \
	  --unknown $(2)/topoff_unknown.txt --controlled $(2)/topoff_controlled.txt \
	  --random $(2)/random_unknown.txt --xcount $(2)/xcount_unknown.txt \
	  --report $(2)/report.txt --undetected $(2)/undetected.txt --test-floor $(6) --fault-floor $(7) \
	  $(if $(10),--apart $(foreach item,$(10),$(firstword $(subst =, ,$(item))))); status=$$?; \
	if [ -n "$(9)" ]; then \
	  if [ $$status -eq 1 ]; then echo "$(1): PASS, the check failed as it should"; else echo "$(1): FAIL, the check passed"; exit 1; fi; \
	else exit $$status; fi
endef

fault-coverage: $(FAULT_SIM) $(FAULT_VENV)/bin/python $(call netlist_for,$(FAULT_NETLIST))
	$(call fault_coverage,fault-coverage,$(FAULT_DIR),$(FAULT_NETLIST),$(FAULT_CHAINS),$(MACRO_LEFS),$(FAULT_TEST_FLOOR),$(FAULT_FLOOR),$(FAULT_PINS),,$(FAULT_APART))

# Grade five small netlists at floors of 100%: every fault of the first is detected, the second holds a redundant
# term whose faults the solver proves untestable while every other fault is detected, in the third a pinned flop
# blocks a gate, whose faults must be exactly those proved untestable, while the same netlist unpinned passes, in
# the fourth a 24-input AND leaves faults that random patterns miss, which the solver's patterns must detect, and
# the fifth passes with its tied spare cells graded apart and fails with them counted, and fails again when the
# release's edit lists used spares that it lacks
FAULT_CASES := tests/cases/fault_coverage

# Release 1.3's edit lists spares that spare.v lacks, in either part, since the grade has no edit of its own
FAULT_BAD_EDITS := eco/release_1_3.edits

fault-coverage-bad: FAULT_APART_USED = flow/spares_used.txt

fault-coverage-bad: $(FAULT_SIM) $(FAULT_VENV)/bin/python
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/detectable,$(FAULT_CASES)/detectable.v,$(FAULT_CASES)/chains.txt,,100,100)
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/redundant,$(FAULT_CASES)/redundant.v,$(FAULT_CASES)/chains.txt,,100,100,,--expect-fail)
	@diff $(FAULT_CASES)/redundant_untestable.txt $(FAULT_DIR)_bad/redundant/undetected.txt || \
	  { echo "fault-coverage-bad: FAIL, the faults left in redundant.v are not the seven of the planted term"; exit 1; }
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/unpinned,$(FAULT_CASES)/pinned.v,$(FAULT_CASES)/chains_pinned.txt,,100,100)
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/pinned,$(FAULT_CASES)/pinned.v,$(FAULT_CASES)/chains_pinned.txt,,100,100,hold=1,--expect-fail)
	@diff $(FAULT_CASES)/pinned_untestable.txt $(FAULT_DIR)_bad/pinned/undetected.txt || \
	  { echo "fault-coverage-bad: FAIL, the faults left in pinned.v are not those that the pinned flop blocks"; exit 1; }
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/wide,$(FAULT_CASES)/wide.v,$(FAULT_CASES)/chains_wide.txt,,100,100)
	@grep -q '^fault-topoff: [1-9][0-9]* patterns' $(FAULT_DIR)_bad/wide/topoff_unknown.log || \
	  { echo "fault-coverage-bad: FAIL, the solver wrote no pattern for wide.v"; exit 1; }
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/spare_apart,$(FAULT_CASES)/spare.v,$(FAULT_CASES)/chains.txt,,100,100,,,spares=spare_*)
	@grep -q '^spares, outside the total ' $(FAULT_DIR)_bad/spare_apart/report.txt || \
	  { echo "fault-coverage-bad: FAIL, the report of spare.v has no line for the spares"; exit 1; }
	$(call fault_coverage,fault-coverage-bad,$(FAULT_DIR)_bad/spare_counted,$(FAULT_CASES)/spare.v,$(FAULT_CASES)/chains.txt,,100,100,,--expect-fail)
	@mkdir -p $(FAULT_DIR)_bad/no_match $(FAULT_DIR)_bad/used_stray
	@if python3 checks/fault_model.py $(FAULT_CASES)/spare.v --liberty $(CELL_LIBERTY) --chains $(FAULT_CASES)/chains.txt \
	  --apart 'spares=spare_*' --apart-used $(FAULT_BAD_EDITS) --out $(FAULT_DIR)_bad/used_stray/model.txt \
	  --names $(FAULT_DIR)_bad/used_stray/names.txt > $(FAULT_DIR)_bad/used_stray/model.log 2>&1; then \
	  echo "fault-coverage-bad: FAIL, used spares that spare.v lacks were accepted"; exit 1; fi; \
	grep -q 'cells of $(FAULT_BAD_EDITS) are not in the netlist' $(FAULT_DIR)_bad/used_stray/model.log || \
	  { cat $(FAULT_DIR)_bad/used_stray/model.log; echo "fault-coverage-bad: FAIL, spare.v failed for another reason"; exit 1; }
	@if python3 checks/fault_model.py $(FAULT_CASES)/pinned.v --liberty $(CELL_LIBERTY) --chains $(FAULT_CASES)/chains_pinned.txt \
	  --pin missing_flop=1 --out $(FAULT_DIR)_bad/no_match/model.txt --names $(FAULT_DIR)_bad/no_match/names.txt; then \
	  echo "fault-coverage-bad: FAIL, a pin that matches no flop was accepted"; exit 1; fi
	@echo "fault-coverage-bad: PASS, every fault of detectable.v, of pinned.v unpinned and of wide.v was detected, the planted term's seven faults and the pinned flop's faults were proved untestable, spare.v passed with its spares apart and failed with them counted or with the edit's spares used, and a pin that matches nothing failed"

# Sample patterns shifted through the chains of the routed netlist

PATTERN_NETLIST ?= $(RESULTS_DIR)/final/$(DESIGN).v
PATTERN_COUNT   ?= 16

scan-patterns scan-patterns-bad: SIM_THREADS = 4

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

# Tie the data input of a scan flop that the first pattern tests, in a copy of the routed netlist, which must fail
scan-patterns-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_patterns_bad
	@python3 tests/cases/scan_patterns/tie_tested_pin.py $(PATTERN_NETLIST) $(FAULT_DIR) $(CHECKS_DIR)/scan_patterns_bad/tied.v
	$(call scan_patterns,scan-patterns-bad,$(CHECKS_DIR)/scan_patterns_bad/run,$(CHECKS_DIR)/scan_patterns_bad/tied.v,--expect-fail)

# Compacted pattern set and tester file, from the macros-unknown results of make fault-coverage

PATTERN_SET_DIR := $(FAULT_DIR)/pattern_set
PATTERN_SET     := $(PATTERN_SET_DIR)/expected.txt
SHIFT_MHZ       ?= 100

.PHONY: scan-pattern-set scan-patterns-all scan-patterns-all-bad scan-patterns-sdf

scan-pattern-set: $(FAULT_SIM)
	$(call need_file,scan-pattern-set,$(FAULT_DIR)/model_unknown.txt)
	$(call need_file,scan-pattern-set,$(FAULT_DIR)/rows_unknown.txt)
	@rm -rf $(PATTERN_SET_DIR)
	python3 checks/scan_pattern_set.py --model $(FAULT_DIR)/model_unknown.txt --names $(FAULT_DIR)/names_unknown.txt \
	  --chains $(FAULT_CHAINS) --simulator $(FAULT_SIM) --random-rows $(FAULT_DIR)/rows_unknown.txt \
	  --topoff $(FAULT_DIR)/topoff_unknown --coverage $(FAULT_DIR)/topoff_unknown.txt --seed $(FAULT_SEED) --shift-mhz $(SHIFT_MHZ) \
	  --title "$(FAULT_NETLIST), chains $(FAULT_CHAINS), pins $(FAULT_PINS)" --out $(PATTERN_SET_DIR)

# Every pattern of the set through the chains of the routed netlist, in parallel jobs of one thread each

PATTERN_JOBS      ?= 4
PATTERN_TIMEOUT_S ?= 7200

scan-patterns-all scan-patterns-all-bad: SIM_THREADS = 1

# (1) check, (2) folder, (3) netlist, (4) first pattern, (5) patterns, or all, (6) jobs, (7) simulator options,
# (8) options of each job's verdict, (9) options of the joint verdict, (10) pattern set, or the stuck-at set,
# (11) names of its fault model, (12) options of the vector writer
define scan_patterns_jobs
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(or $(10),$(PATTERN_SET)))
	@rm -rf $(2) && mkdir -p $(2)
	@total=$$(grep -c '^pattern ' $(or $(10),$(PATTERN_SET))); \
	first=$(4); count=$(if $(filter all,$(5)),$$(( total - first )),$(5)); \
	test $$count -ge 1 -a $$(( first + count )) -le $$total || { echo "$(1): patterns $$first to $$(( first + count - 1 )) of $$total asked"; exit 1; }; \
	share=$$(( (count + $(6) - 1) / $(6) )); \
	echo "$(1): patterns $$first to $$(( first + count - 1 )) of $$total through the chains of $(3), $(6) jobs"; \
	for job in $$(seq 0 $$(( $(6) - 1 ))); do \
	  start=$$(( first + job * share )); size=$$(( first + count - start )); [ $$size -gt $$share ] && size=$$share; \
	  [ $$size -ge 1 ] || continue; \
	  mkdir -p $(2)/job_$$job; \
	  printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) checks/scan_pattern_tb.sv > $(2)/job_$$job/files.f; \
	  python3 checks/scan_patterns.py --patterns $(or $(10),$(PATTERN_SET)) --names $(or $(11),$(FAULT_DIR)/names_unknown.txt) \
	    --chains $(FAULT_CHAINS) --start $$start --count $$size $(12) --out $(2)/job_$$job/vectors.txt > $(2)/job_$$job/vectors.log || \
	    { cat $(2)/job_$$job/vectors.log; exit 1; }; \
	  echo "$$start $$size" > $(2)/job_$$job/range.txt; \
	  ( $(SIM_CHECK) --timeout $(PATTERN_TIMEOUT_S) --name $(1)-$$job --log $(2)/job_$$job/sim.log $(8) \
	      --show '^scan-pattern: (mismatch|at speed|PASS|FAIL)' --pass-line '^scan-pattern: PASS' --fail-line '^scan-pattern: FAIL' -- \
	      $(call sim_run,scan_pattern_tb,$(2)/job_$$job/files.f,$(7) +vectors=$(2)/job_$$job/vectors.txt +first=$$start); \
	    echo $$? > $(2)/job_$$job/status.txt ) > $(2)/job_$$job/check.log 2>&1 & \
	done; \
	wait
	@python3 checks/scan_pattern_jobs.py --name $(1) --folder $(2) $(9)
endef

scan-patterns-all: $(CELL_MODELS)
	$(call scan_patterns_jobs,scan-patterns-all,$(CHECKS_DIR)/scan_patterns_all,$(PATTERN_NETLIST),0,all,$(PATTERN_JOBS),$(SIM_CELL_OPTIONS))

# Tie the data input of a scan flop that the set's first pattern tests, in a copy of the routed netlist, and run
# the whole set, which must fail
scan-patterns-all-bad: $(CELL_MODELS)
	$(call need_file,scan-patterns-all-bad,$(PATTERN_SET_DIR)/first.txt)
	@mkdir -p $(CHECKS_DIR)/scan_patterns_all_bad
	@python3 tests/cases/scan_patterns/tie_tested_pin.py $(PATTERN_NETLIST) $(FAULT_DIR) \
	  $(CHECKS_DIR)/scan_patterns_all_bad/tied.v $(PATTERN_SET_DIR)/first.txt
	$(call scan_patterns_jobs,scan-patterns-all-bad,$(CHECKS_DIR)/scan_patterns_all_bad/run,$(CHECKS_DIR)/scan_patterns_all_bad/tied.v,0,all,$(PATTERN_JOBS),$(SIM_CELL_OPTIONS),,--expect-fail)

# A sample of the set with the routed delays: shift and capture with FF delays for hold, and with the capture
# mode's SS delays for setup, as two targets that make -j2 runs side by side
PATTERN_SDF_FIRST ?= 0
PATTERN_SDF_COUNT ?= 4
PATTERN_SDF_DIR   := $(CHECKS_DIR)/scan_patterns_sdf

.PHONY: scan-patterns-sdf-ff scan-patterns-sdf-ss
scan-patterns-sdf-ff scan-patterns-sdf-ss: SIM_THREADS = 1

# (1) check, (2) SDF file, (3) folder
define scan_patterns_sdf
	$(call scan_patterns_jobs,$(1),$(3),$(PROCEDURE_NETLIST),$(PATTERN_SDF_FIRST),$(PATTERN_SDF_COUNT),1,$(call sim_sdf,scan_pattern_tb.dut,$(2),$(3)/job_0/timing_checks.txt),--require '$(SIM_SDF_LOADED)' --require '$(SIM_TCHK_CLEAN)')
endef

scan-patterns-sdf-ff: $(CELL_MODELS) $(PROCEDURE_SDF)/shift_ff.sdf
	$(call scan_patterns_sdf,scan-patterns-sdf-ff,$(PROCEDURE_SDF)/shift_ff.sdf,$(PATTERN_SDF_DIR)/shift_ff)

scan-patterns-sdf-ss: $(CELL_MODELS) $(PROCEDURE_SDF)/capture_ss.sdf
	$(call scan_patterns_sdf,scan-patterns-sdf-ss,$(PROCEDURE_SDF)/capture_ss.sdf,$(PATTERN_SDF_DIR)/capture_ss)

scan-patterns-sdf: scan-patterns-sdf-ff scan-patterns-sdf-ss
	@echo "scan-patterns-sdf: PASS, $(PATTERN_SDF_COUNT) patterns from $(PATTERN_SDF_FIRST) with FF delays and with SS delays"

# At-speed transition faults, launch on capture

ATSPEED_DIR         ?= $(dir $(FAULT_DIR))atspeed_coverage
ATSPEED_NETLIST     ?= $(FAULT_NETLIST)
ATSPEED_CHAINS      ?= $(FAULT_CHAINS)
ATSPEED_CLOCK       ?= clk
ATSPEED_PATTERNS    ?= $(FAULT_PATTERNS)
ATSPEED_TEST_FLOOR  ?= 80
ATSPEED_FAULT_FLOOR ?= 0
ATSPEED_BUDGET      ?= $(TOPOFF_BUDGET)
ATSPEED_RETRY_BUDGET ?= $(TOPOFF_RETRY_BUDGET)
ATSPEED_SET_DIR     := $(ATSPEED_DIR)/pattern_set
ATSPEED_CAPTURE_CYCLES ?= 2

# The solver's results must not depend on the machine's load, so its conflict budgets end the run and the time
# limit only guards against a run that would never end: a fault left untried at the limit fails the check.
ATSPEED_TOPOFF_S    ?= 3600

.PHONY: atspeed-coverage atspeed-coverage-bad atspeed-pattern-set atspeed-pattern-set-bad

# Model, random patterns and solver run of one macro treatment: (1) check, (2) folder, (3) netlist, (4) chain list,
# (5) macro LEFs, (6) pins, (7) unknown or controlled, (8) more options of the solver, (9) units graded apart
define atspeed_run
	python3 checks/fault_model.py $(3) --liberty $(CELL_LIBERTY) $(if $(5),--macro-lef $(5)) --macros $(7) \
	  --chains $(4) $(if $(6),--pin $(6)) $(if $(9),--apart $(foreach item,$(9),'$(item)') $(if $(FAULT_APART_USED),--apart-used $(FAULT_APART_USED))) \
	  --launch-clock $(ATSPEED_CLOCK) --classes $(2)/classes_$(7).txt \
	  --out $(2)/model_$(7).txt --names $(2)/names_$(7).txt > $(2)/model_$(7).log 2>&1 || { cat $(2)/model_$(7).log; exit 1; }; \
	grep -E 'flops clocked by|held by a pin|outside the .* domain|transition sites' $(2)/model_$(7).log; \
	$(FAULT_SIM) --launch --model $(2)/model_$(7).txt --status $(2)/random_$(7).txt --patterns $(ATSPEED_PATTERNS) \
	  --seed $(FAULT_SEED) --first $(2)/first_$(7).txt --known $(2)/known_$(7).txt --rows $(2)/rows_$(7).txt \
	  --xcount $(2)/xcount_$(7).txt > $(2)/random_$(7).log 2>&1 || { tail -n 5 $(2)/random_$(7).log; exit 1; }; \
	tail -n 2 $(2)/random_$(7).log; \
	$(FAULT_VENV)/bin/python checks/fault_topoff.py --launch --model $(2)/model_$(7).txt --status $(2)/random_$(7).txt \
	  --known $(2)/known_$(7).txt --simulator $(FAULT_SIM) --out $(2)/topoff_$(7).txt --folder $(2)/topoff_$(7) \
	  --threads $(FAULT_THREADS) --budget $(ATSPEED_BUDGET) --retry-budget $(ATSPEED_RETRY_BUDGET) \
	  --time-limit $(ATSPEED_TOPOFF_S) --seed $(FAULT_SEED) $(8) > $(2)/topoff_$(7).log 2>&1; \
	tail -n 1 $(2)/topoff_$(7).log; \
	grep -q '^fault-topoff: FAIL' $(2)/topoff_$(7).log && exit 1; \
	test -f $(2)/topoff_$(7).txt || { echo "$(1): no result from the solver run"; exit 1; }; \
	grep -q ' 0 untried at the limit' $(2)/topoff_$(7).log || \
	  { echo "$(1): the solver left faults untried at its limit of $(ATSPEED_TOPOFF_S) s"; exit 1; }
endef

# Grade with the macro outputs unknown, then with them controlled for the faults left, taking over the proofs that
# read no macro output: (1) check, (2) folder, (3) netlist, (4) chain list, (5) macro LEFs, (6) test floor,
# (7) fault floor, (8) pins, (9) --expect-fail or nothing, (10) units graded apart as UNIT=GLOB
define atspeed_coverage
	$(call need_file,$(1),$(3))
	$(call need_file,$(1),$(4))
	@rm -rf $(2) && mkdir -p $(2)
	@echo "$(1): $(ATSPEED_CLOCK) launch and capture on $(3), $(FAULT_THREADS) solver processes"
	@start=$$(date +%s); \
	$(call atspeed_run,$(1),$(2),$(3),$(4),$(5),$(8),unknown,--write-proofs $(2)/proofs_unknown.txt,$(10)); \
	$(call atspeed_run,$(1),$(2),$(3),$(4),$(5),$(8),controlled,--skip $(2)/topoff_unknown.txt --read-proofs $(2)/proofs_unknown.txt,$(10)); \
	echo "$(1): graded in $$(( $$(date +%s) - start )) s"
	@cmp -s $(2)/names_unknown.txt $(2)/names_controlled.txt || { echo "$(1): the two models list other faults"; exit 1; }
	@python3 checks/fault_report.py --check $(1) --launch $(ATSPEED_CLOCK) --names $(2)/names_unknown.txt \
	  --classes $(2)/classes_unknown.txt \
	  --title "$(3), $(ATSPEED_PATTERNS) random patterns with seed $(FAULT_SEED) and solver patterns" --pins "$(8)" \
	  --unknown $(2)/topoff_unknown.txt --controlled $(2)/topoff_controlled.txt \
	  --random $(2)/random_unknown.txt --xcount $(2)/xcount_unknown.txt \
	  --report $(2)/report.txt --undetected $(2)/undetected.txt --test-floor $(6) --fault-floor $(7) \
	  $(if $(10),--apart $(foreach item,$(10),$(firstword $(subst =, ,$(item))))); status=$$?; \
	if [ -n "$(9)" ]; then \
	  if [ $$status -eq 1 ]; then echo "$(1): PASS, the check failed as it should"; else echo "$(1): FAIL, the check passed"; exit 1; fi; \
	else exit $$status; fi
endef

atspeed-coverage: $(FAULT_SIM) $(FAULT_VENV)/bin/python $(call netlist_for,$(ATSPEED_NETLIST))
	$(call atspeed_coverage,atspeed-coverage,$(ATSPEED_DIR),$(ATSPEED_NETLIST),$(ATSPEED_CHAINS),$(MACRO_LEFS),$(ATSPEED_TEST_FLOOR),$(ATSPEED_FAULT_FLOOR),$(FAULT_PINS),,$(FAULT_APART))

# Compacted set of the launch-on-capture patterns, from the macros-unknown results of make atspeed-coverage
# (1) folder of the grading, (2) folder to write, (3) netlist, (4) chain list, (5) pins, (6) status files of the grading
define atspeed_pattern_set
	$(call need_file,atspeed-pattern-set,$(1)/model_unknown.txt)
	$(call need_file,atspeed-pattern-set,$(1)/rows_unknown.txt)
	@rm -rf $(2)
	python3 checks/scan_pattern_set.py --launch $(ATSPEED_CLOCK) --launch-period-ps $(CLK_PERIOD_PS) \
	  --capture-cycles $(ATSPEED_CAPTURE_CYCLES) --model $(1)/model_unknown.txt --names $(1)/names_unknown.txt \
	  --chains $(4) --simulator $(FAULT_SIM) --random-rows $(1)/rows_unknown.txt --topoff $(1)/topoff_unknown \
	  --coverage $(6) --seed $(FAULT_SEED) --shift-mhz $(SHIFT_MHZ) \
	  --title "$(3), chains $(4), pins $(5), $(ATSPEED_CLOCK) launch and capture $(CLK_PERIOD_PS) ps apart" --out $(2)
endef

ATSPEED_COVERAGE ?= $(ATSPEED_DIR)/topoff_unknown.txt

atspeed-pattern-set: $(FAULT_SIM)
	$(call atspeed_pattern_set,$(ATSPEED_DIR),$(ATSPEED_SET_DIR),$(ATSPEED_NETLIST),$(ATSPEED_CHAINS),$(FAULT_PINS),$(ATSPEED_COVERAGE))

# Grade two small netlists with 4 random patterns, so that the solver writes most patterns. Every transition fault
# of launch.v is detected in two frames, and its pattern set graded with the launch pulse dropped detects none
# and fails the test-coverage floor of the check. In ring.v the faults that reach only the ring_clk flop, or that
# only it feeds, must be exactly those left, and they fail a fault-coverage floor of 100%.
ATSPEED_CASES := tests/cases/atspeed_coverage

atspeed-coverage-bad atspeed-pattern-set-bad: ATSPEED_PATTERNS = 4

atspeed-coverage-bad: $(FAULT_SIM) $(FAULT_VENV)/bin/python
	$(call atspeed_coverage,atspeed-coverage-bad,$(ATSPEED_DIR)_bad/launch,$(ATSPEED_CASES)/launch.v,$(ATSPEED_CASES)/chains_launch.txt,,100,100)
	$(call atspeed_pattern_set,$(ATSPEED_DIR)_bad/launch,$(ATSPEED_DIR)_bad/launch/pattern_set,$(ATSPEED_CASES)/launch.v,$(ATSPEED_CASES)/chains_launch.txt,,$(ATSPEED_DIR)_bad/launch/topoff_unknown.txt)
	@$(FAULT_SIM) --launch --drop-launch --model $(ATSPEED_DIR)_bad/launch/model_unknown.txt \
	  --apply $(ATSPEED_DIR)_bad/launch/pattern_set/patterns.rows --status $(ATSPEED_DIR)_bad/launch/dropped.txt | tail -n 1
	@if grep -q D $(ATSPEED_DIR)_bad/launch/dropped.txt; then \
	  echo "atspeed-coverage-bad: FAIL, the set of launch.v still detects faults with the launch pulse dropped"; exit 1; fi
	@if python3 checks/fault_report.py --check atspeed-coverage-bad --launch $(ATSPEED_CLOCK) \
	  --names $(ATSPEED_DIR)_bad/launch/names_unknown.txt --unknown $(ATSPEED_DIR)_bad/launch/dropped.txt \
	  --controlled $(ATSPEED_DIR)_bad/launch/topoff_controlled.txt --random $(ATSPEED_DIR)_bad/launch/dropped.txt \
	  --xcount $(ATSPEED_DIR)_bad/launch/xcount_unknown.txt --report $(ATSPEED_DIR)_bad/launch/dropped_report.txt \
	  --test-floor $(ATSPEED_TEST_FLOOR) --fault-floor $(ATSPEED_FAULT_FLOOR); then \
	  echo "atspeed-coverage-bad: FAIL, the set of launch.v passed with the launch pulse dropped"; exit 1; fi
	$(call atspeed_coverage,atspeed-coverage-bad,$(ATSPEED_DIR)_bad/ring,$(ATSPEED_CASES)/ring.v,$(ATSPEED_CASES)/chains_ring.txt,,100,100,,--expect-fail)
	@diff $(ATSPEED_CASES)/ring_undetected.txt $(ATSPEED_DIR)_bad/ring/undetected.txt || \
	  { echo "atspeed-coverage-bad: FAIL, the faults left in ring.v are not those beyond and behind its ring_clk flop"; exit 1; }
	@echo "atspeed-coverage-bad: PASS, every fault of launch.v was detected in two frames and none with the launch dropped, which failed the floor, and ring.v failed with exactly the faults of its ring_clk flop left"

# The set of ring.v against a grading that claims every fault, which the set must fail to match
atspeed-pattern-set-bad: $(FAULT_SIM) $(FAULT_VENV)/bin/python
	$(call atspeed_coverage,atspeed-pattern-set-bad,$(ATSPEED_DIR)_bad/set,$(ATSPEED_CASES)/ring.v,$(ATSPEED_CASES)/chains_ring.txt,,100,0)
	@sed 's/./D/g' $(ATSPEED_DIR)_bad/set/topoff_unknown.txt > $(ATSPEED_DIR)_bad/set/claimed.txt
	@if $(CASE_MAKE) atspeed-pattern-set ATSPEED_DIR=$(ATSPEED_DIR)_bad/set ATSPEED_NETLIST=$(ATSPEED_CASES)/ring.v \
	  ATSPEED_CHAINS=$(ATSPEED_CASES)/chains_ring.txt FAULT_PINS= ATSPEED_COVERAGE=$(ATSPEED_DIR)_bad/set/claimed.txt \
	  > $(ATSPEED_DIR)_bad/set/pattern_set.log 2>&1; then \
	  echo "atspeed-pattern-set-bad: FAIL, the set met a grading that claims every fault of ring.v"; exit 1; fi
	@grep -q 'the final set misses' $(ATSPEED_DIR)_bad/set/pattern_set.log || \
	  { tail -n 5 $(ATSPEED_DIR)_bad/set/pattern_set.log; echo "atspeed-pattern-set-bad: FAIL, the set failed for another reason"; exit 1; }
	@echo "atspeed-pattern-set-bad: PASS, $$(grep -o 'the final set misses .*' $(ATSPEED_DIR)_bad/set/pattern_set.log)"
