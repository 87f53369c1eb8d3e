# Bench runs on the RTL with the collar shadow watch and the invariant watch

BENCH_DIR         := $(CHECKS_DIR)/bench
BENCH_BAD_DIR     := $(CHECKS_DIR)/bench_bad
BENCH_BAD_CASES   := $(sort $(wildcard tests/cases/scan_bypass/*.patch))
BENCH_BAD_TEST    := +test=scan_bypass
BENCH_WATCH_FILES := tb/kvs_shadow_monitor.sv checks/shadow_watch.sv tb/kvs_collar_monitor.sv checks/invariant_watch.sv
BENCH_WATCH_TOPS  := shadow_watch invariant_watch
BENCH_FAIL_LINE   := ^BENCH FAIL|shadow-watch: FAIL|invariant-watch: FAIL
BENCH_WATCH_PASS  := --require '^shadow-watch: PASS' --require '^invariant-watch: PASS'

# Runs of design.json with commas for spaces, and the period of its first clock
BENCH_RUNS      := $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)

.PHONY: bench bench-bad

# (1) check, (2) folder, (3) RTL files, (4) runs, (5) --expect-fail or nothing
define bench_run
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(4)" || { echo "$(1): no bench runs in $(DESIGN_JSON)"; echo "$(1): FAIL"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' $(3) $(MACRO_MODELS) $(CELL_MODELS) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) $(BENCH_WATCH_FILES) > $(2)/files.f
	@echo "$(1): $(DESIGN_JSON), clk period $(BENCH_PERIOD_NS) ns, defines $(or $(strip $(RTL_DEFINES) $(BENCH_DEFINES)),none)"
	@start=$$(date +%s%N); \
	for run in $(4); do \
	  name=$$(echo $$run | sed 's/^+//; s/,+/,/g'); \
	  echo "$(1): $$name"; \
	  $(SIM_CHECK) --name $(1) --log $(2)/$$name.log --show '^BENCH|shadow-watch|invariant-watch' \
	    --pass-line '^BENCH PASS' --fail-line '$(BENCH_FAIL_LINE)' $(if $(5),$(5),$(BENCH_WATCH_PASS)) -- \
	    $(call sim_run,$(BENCH_TOP) $(BENCH_WATCH_TOPS),$(2)/files.f,$(SIM_CELL_OPTIONS) $(BENCH_DEFINE_OPTIONS) $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD_NS)) \
	    || exit 1; \
	done; \
	echo "$(1): wall time of the runs $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# Run every run of the bench once
bench: $(CELL_MODELS)
	@rm -rf $(BENCH_DIR)
	$(call bench_run,bench,$(BENCH_DIR),$(RTL_FILES),$(BENCH_RUNS))
	@echo "bench: PASS, every run passed with the shadow registers held in service and every invariant kept"

# Run the bypass test on a broken copy of the RTL for each case, each of which must fail
bench-bad: $(CELL_MODELS)
	@test -n "$(BENCH_BAD_CASES)" || { echo "bench-bad: no cases in tests/cases/scan_bypass"; echo "bench-bad: FAIL"; exit 1; }
	@rm -rf $(BENCH_BAD_DIR)
	@for case in $(BENCH_BAD_CASES); do \
	  name=$$(basename $$case .patch); \
	  mkdir -p $(BENCH_BAD_DIR)/$$name && cp -r rtl $(BENCH_BAD_DIR)/$$name/rtl; \
	  patch --quiet -p1 -d $(BENCH_BAD_DIR)/$$name < $$case || { echo "bench-bad: $$case does not apply"; exit 1; }; \
	  echo "bench-bad: $$case applied to a copy of the RTL, $$(head -n 1 $$case)"; \
	  $(MAKE) --no-print-directory bench-bad-case BENCH_BAD_CASE=$$name || exit 1; \
	done
	@echo "bench-bad: PASS, the bypass test failed on all $(words $(BENCH_BAD_CASES)) broken copies"

.PHONY: bench-bad-case
bench-bad-case:
	$(call bench_run,bench-bad,$(BENCH_BAD_DIR)/$(BENCH_BAD_CASE),$(patsubst rtl/%,$(BENCH_BAD_DIR)/$(BENCH_BAD_CASE)/rtl/%,$(RTL_FILES)),$(BENCH_BAD_TEST),--expect-fail)

# Bench built from a design file without the bench defines

BENCH_DEFINES_CASE    := tests/cases/bench_defines/design.json
BENCH_DEFINES_DIR     := $(CHECKS_DIR)/bench_defines_bad
BENCH_DEFINE_NAMES    := $(foreach define,$(BENCH_DEFINES),$(firstword $(subst =, ,$(define))))
BENCH_DEFINE_PATTERN  := `($(shell echo $(BENCH_DEFINE_NAMES) | tr ' ' '|'))\b
VERILATOR             ?= verilator
BENCH_VERILATOR       := --timing --timescale 1ns/1ps -Wno-fatal

# Top, files and defines of the case, read as those of the part
BENCH_CASE_TOP     := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DEFINES_CASE) 2>/dev/null)
BENCH_CASE_RTL     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DEFINES_CASE) 2>/dev/null)
BENCH_CASE_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(BENCH_DEFINES_CASE) 2>/dev/null)
BENCH_CASE_DEFINES := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); defines = {**(design.get("defines") or {}), **(design["bench"].get("defines") or {})}; print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(BENCH_DEFINES_CASE) 2>/dev/null)

.PHONY: bench-defines-bad

# Build the case's bench with the simulator, which must name each missing macro and start no run, and with
# Verilator as the sign-off builds it, which must stop on each of them. Verilator then checks the same files with
# the part's defines, so that the failure is known to come from the missing macros alone.
bench-defines-bad: $(CELL_MODELS)
	$(call need_file,bench-defines-bad,$(BENCH_DEFINES_CASE))
	@test -n "$(BENCH_DEFINE_NAMES)" || { echo "bench-defines-bad: no bench defines in $(DESIGN_JSON) to leave out"; echo "bench-defines-bad: FAIL"; exit 1; }
	@test -n "$(BENCH_CASE_TOP)" -a -n "$(BENCH_CASE_RTL)" -a -n "$(BENCH_CASE_FILES)" || { echo "bench-defines-bad: no bench in $(BENCH_DEFINES_CASE)"; echo "bench-defines-bad: FAIL"; exit 1; }
	@for name in $(BENCH_DEFINE_NAMES); do \
	  case " $(BENCH_CASE_DEFINES) " in *" $$name="*) echo "bench-defines-bad: $(BENCH_DEFINES_CASE) defines $$name"; echo "bench-defines-bad: FAIL"; exit 1;; esac; \
	done
	@rm -rf $(BENCH_DEFINES_DIR) && mkdir -p $(BENCH_DEFINES_DIR)
	@printf '%s\n' $(BENCH_CASE_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(filter-out $(MACRO_MODELS),$(BENCH_CASE_FILES)) > $(BENCH_DEFINES_DIR)/files.f
	@echo "bench-defines-bad: $(BENCH_DEFINES_CASE) leaves out $(BENCH_DEFINE_NAMES) of $(DESIGN_JSON)"
	@echo "bench-defines-bad: the simulator's build"
	@$(SIM_CHECK) --name bench-defines-bad --log $(BENCH_DEFINES_DIR)/simulator.log --show '$(BENCH_DEFINE_PATTERN)' \
	  --pass-line '^(bench: test|BENCH)' --fail-line '$(BENCH_DEFINE_PATTERN)' $(foreach name,$(BENCH_DEFINE_NAMES),--require '`$(name)\b') \
	  --expect-fail -- $(call sim_run,$(BENCH_CASE_TOP),$(BENCH_DEFINES_DIR)/files.f,$(SIM_CELL_OPTIONS) \
	  $(foreach define,$(BENCH_CASE_DEFINES),$(call sim_define,$(define))) +test=tap +period_ns=$(BENCH_PERIOD_NS))
	@echo "bench-defines-bad: Verilator's build, as the sign-off's"
	@status=0; \
	$(VERILATOR) --binary $(BENCH_VERILATOR) --top-module $(BENCH_CASE_TOP) --Mdir $(BENCH_DEFINES_DIR)/obj \
	  $(addprefix -D,$(BENCH_CASE_DEFINES)) -f $(BENCH_DEFINES_DIR)/files.f > $(BENCH_DEFINES_DIR)/verilator.log 2>&1 || status=$$?; \
	grep '^%Error' $(BENCH_DEFINES_DIR)/verilator.log | sed 's/^/  bench-defines-bad: /'; \
	if [ $$status -eq 0 ]; then echo "bench-defines-bad: FAIL, Verilator built the bench without $(BENCH_DEFINE_NAMES)"; exit 1; fi; \
	for name in $(BENCH_DEFINE_NAMES); do \
	  grep -q "^%Error: .*: Define or directive not defined: '\`$$name'$$" $(BENCH_DEFINES_DIR)/verilator.log || \
	    { echo "bench-defines-bad: FAIL, Verilator's build failed (exit $$status), but not on $$name undefined"; exit 1; }; \
	done
	@echo "bench-defines-bad: the same files with the defines of $(DESIGN_JSON)"
	@$(VERILATOR) --lint-only $(BENCH_VERILATOR) --top-module $(BENCH_CASE_TOP) \
	  $(addprefix -D,$(BENCH_CASE_DEFINES) $(RTL_DEFINES) $(BENCH_DEFINES)) -f $(BENCH_DEFINES_DIR)/files.f \
	  > $(BENCH_DEFINES_DIR)/verilator_defined.log 2>&1 || \
	  { grep '^%Error' $(BENCH_DEFINES_DIR)/verilator_defined.log | head -n 5 | sed 's/^/  bench-defines-bad: /'; \
	    echo "bench-defines-bad: FAIL, Verilator refused these files with the defines too, see $(BENCH_DEFINES_DIR)/verilator_defined.log"; exit 1; }
	@echo "bench-defines-bad: PASS, both builds failed on the undefined $(BENCH_DEFINE_NAMES) alone"

# Invariant watch on broken copies of the RTL and the bench

INVARIANT_BAD_DIR   := $(CHECKS_DIR)/invariant_watch_bad
INVARIANT_BAD_CASES := $(sort $(wildcard tests/cases/invariant_watch/*.patch))
INVARIANT_CASE_DIR   = $(INVARIANT_BAD_DIR)/$(INVARIANT_BAD_CASE)

.PHONY: invariant-watch-bad invariant-watch-bad-case

# Apply each case to a copy of rtl/ and tb/ and run the bench run that its "test:" line names, which must end in
# the watch's failure that its "fails:" line gives
invariant-watch-bad: $(CELL_MODELS)
	@test -n "$(INVARIANT_BAD_CASES)" || { echo "invariant-watch-bad: no cases in tests/cases/invariant_watch"; echo "invariant-watch-bad: FAIL"; exit 1; }
	@rm -rf $(INVARIANT_BAD_DIR)
	@for case in $(INVARIANT_BAD_CASES); do \
	  name=$$(basename $$case .patch); \
	  test=$$(sed -n 's/^test: //p' $$case); \
	  failure=$$(sed -n 's/^fails: //p' $$case); \
	  [ -n "$$test" -a -n "$$failure" ] || { echo "invariant-watch-bad: $$case lacks its test: or fails: line"; echo "invariant-watch-bad: FAIL"; exit 1; }; \
	  mkdir -p $(INVARIANT_BAD_DIR)/$$name && cp -r rtl tb $(INVARIANT_BAD_DIR)/$$name/ || exit 1; \
	  patch --quiet -p1 -d $(INVARIANT_BAD_DIR)/$$name < $$case || { echo "invariant-watch-bad: $$case does not apply"; echo "invariant-watch-bad: FAIL"; exit 1; }; \
	  echo "invariant-watch-bad: $$case applied to a copy, $$(head -n 1 $$case)"; \
	  $(CASE_MAKE) invariant-watch-bad-case INVARIANT_BAD_CASE=$$name INVARIANT_BAD_TEST=$$test INVARIANT_BAD_FAILURE="$$failure" || exit 1; \
	done
	@echo "invariant-watch-bad: PASS, the invariant watch failed on all $(words $(INVARIANT_BAD_CASES)) broken copies"

invariant-watch-bad-case:
	@printf '%s\n' $(patsubst rtl/%,$(INVARIANT_CASE_DIR)/rtl/%,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(patsubst tb/%,$(INVARIANT_CASE_DIR)/tb/%,$(filter-out $(MACRO_MODELS),$(BENCH_FILES)) $(BENCH_WATCH_FILES)) > $(INVARIANT_CASE_DIR)/files.f
	@echo "invariant-watch-bad: test=$(INVARIANT_BAD_TEST), which must fail with: $(INVARIANT_BAD_FAILURE)"
	@$(SIM_CHECK) --name invariant-watch-bad --log $(INVARIANT_CASE_DIR)/test=$(INVARIANT_BAD_TEST).log --show '^BENCH|invariant-watch' \
	  --pass-line '^BENCH PASS' --fail-line '$(BENCH_FAIL_LINE)' --expect-fail --require '^invariant-watch: FAIL, .*$(INVARIANT_BAD_FAILURE)' -- \
	  $(call sim_run,$(BENCH_TOP) $(BENCH_WATCH_TOPS),$(INVARIANT_CASE_DIR)/files.f,$(SIM_CELL_OPTIONS) $(BENCH_DEFINE_OPTIONS) \
	  +test=$(INVARIANT_BAD_TEST) +period_ns=$(BENCH_PERIOD_NS))

# Counter carry run, which is not one of the design file's runs, since it takes over two million cycles

COUNTER_CARRY_DIR       := $(CHECKS_DIR)/counter_carry
COUNTER_CARRY_BAD_DIR   := $(CHECKS_DIR)/counter_carry_bad
COUNTER_CARRY_BAD_CASES := $(sort $(wildcard tests/cases/counter_carry/*.patch))
COUNTER_CARRY_RUN       := +test=counter_carry,+watchdog_us=4000

.PHONY: counter-carry counter-carry-bad counter-carry-bad-case

# Park the delete counter at 2^20 - 1 and carry it, carry both stall counters, and clear them under a stall
counter-carry: $(CELL_MODELS)
	@rm -rf $(COUNTER_CARRY_DIR)
	$(call bench_run,counter-carry,$(COUNTER_CARRY_DIR),$(RTL_FILES),$(COUNTER_CARRY_RUN))
	@echo "counter-carry: PASS, the delete, error and stall counters carried into their high half, and a clear under a stall cleared both halves"

# Run it on a broken copy of the RTL for each case, each of which must fail it
counter-carry-bad: $(CELL_MODELS)
	@test -n "$(COUNTER_CARRY_BAD_CASES)" || { echo "counter-carry-bad: no cases in tests/cases/counter_carry"; echo "counter-carry-bad: FAIL"; exit 1; }
	@rm -rf $(COUNTER_CARRY_BAD_DIR)
	@for case in $(COUNTER_CARRY_BAD_CASES); do \
	  name=$$(basename $$case .patch); \
	  mkdir -p $(COUNTER_CARRY_BAD_DIR)/$$name && cp -r rtl $(COUNTER_CARRY_BAD_DIR)/$$name/rtl; \
	  patch --quiet -p1 -d $(COUNTER_CARRY_BAD_DIR)/$$name < $$case || { echo "counter-carry-bad: $$case does not apply"; exit 1; }; \
	  echo "counter-carry-bad: $$case applied to a copy of the RTL, $$(head -n 1 $$case)"; \
	  $(CASE_MAKE) counter-carry-bad-case COUNTER_CARRY_BAD_CASE=$$name || exit 1; \
	done
	@echo "counter-carry-bad: PASS, the counter carry run failed on all $(words $(COUNTER_CARRY_BAD_CASES)) broken copies"

counter-carry-bad-case:
	$(call bench_run,counter-carry-bad,$(COUNTER_CARRY_BAD_DIR)/$(COUNTER_CARRY_BAD_CASE),$(patsubst rtl/%,$(COUNTER_CARRY_BAD_DIR)/$(COUNTER_CARRY_BAD_CASE)/rtl/%,$(RTL_FILES)),$(COUNTER_CARRY_RUN),--expect-fail --require '^BENCH FAIL .*counter')

# The bench's crossing checks, each failing on a broken copy of the RTL or with the ring and TCK clocks locked

BENCH_CROSSING_CASES := $(sort $(wildcard tests/cases/bench_crossings/*.case))
BENCH_CROSSING_DIR   := $(CHECKS_DIR)/bench_crossings_bad

.PHONY: bench-crossings-bad bench-crossings-bad-case

# Each case names its run, its patch if any, and the failure that the run must end on
bench-crossings-bad: $(CELL_MODELS)
	@test -n "$(BENCH_CROSSING_CASES)" || { echo "bench-crossings-bad: no cases in tests/cases/bench_crossings"; echo "bench-crossings-bad: FAIL"; exit 1; }
	@rm -rf $(BENCH_CROSSING_DIR)
	@for case in $(BENCH_CROSSING_CASES); do \
	  name=$$(basename $$case .case); \
	  run=$$(sed -n 's/^run: //p' $$case); \
	  patch=$$(sed -n 's/^patch: //p' $$case); \
	  fails=$$(sed -n 's/^fails: //p' $$case); \
	  test -n "$$run" -a -n "$$fails" || { echo "bench-crossings-bad: $$case names no run or no failure"; echo "bench-crossings-bad: FAIL"; exit 1; }; \
	  mkdir -p $(BENCH_CROSSING_DIR)/$$name && cp -r rtl $(BENCH_CROSSING_DIR)/$$name/rtl; \
	  if [ -n "$$patch" ]; then \
	    patch --quiet -p1 -d $(BENCH_CROSSING_DIR)/$$name < $$(dirname $$case)/$$patch || \
	      { echo "bench-crossings-bad: $$patch does not apply"; echo "bench-crossings-bad: FAIL"; exit 1; }; \
	  fi; \
	  echo "bench-crossings-bad: $$name, $$(head -n 1 $$case)"; \
	  $(MAKE) --no-print-directory bench-crossings-bad-case BENCH_CROSSING_CASE=$$name BENCH_CROSSING_RUN="$$run" \
	    BENCH_CROSSING_FAILS="$$fails" || exit 1; \
	done
	@echo "bench-crossings-bad: PASS, the bench failed as expected on all $(words $(BENCH_CROSSING_CASES)) cases"

bench-crossings-bad-case:
	$(call bench_run,bench-crossings-bad,$(BENCH_CROSSING_DIR)/$(BENCH_CROSSING_CASE),$(patsubst rtl/%,$(BENCH_CROSSING_DIR)/$(BENCH_CROSSING_CASE)/rtl/%,$(RTL_FILES)),$(BENCH_CROSSING_RUN),--expect-fail --require '^BENCH FAIL [a-z_]+: $(BENCH_CROSSING_FAILS)')

# Edge watch on the case of a dropped clock edge

EDGE_WATCH_CASE := tests/cases/edge_watch/edge_wait.sv
EDGE_WATCH_DIR  := $(CHECKS_DIR)/edge_watch_bad
EDGE_WATCH_FAIL := ^BENCH FAIL edge watch: clk made [0-9]+ edges but the bench saw [0-9]+

.PHONY: edge-watch-bad

# Build the case with Verilator, as the sign-off builds the bench: the timed waits that end on a falling and on a
# rising edge must each fail the watch on a dropped edge, and the waits on the edges themselves must pass with
# every edge seen
edge-watch-bad:
	$(call need_file,edge-watch-bad,$(EDGE_WATCH_CASE))
	@rm -rf $(EDGE_WATCH_DIR) && mkdir -p $(EDGE_WATCH_DIR)
	@for variant in bad_fall bad_rise good; do \
	  define=$$(case $$variant in bad_fall) echo -DBAD_FALL;; bad_rise) echo -DBAD_RISE;; esac); \
	  $(VERILATOR) --binary -j 2 $(BENCH_VERILATOR) $$define --top-module edge_wait_case --Mdir $(EDGE_WATCH_DIR)/$$variant \
	    tb/kvs_edge_watch.sv $(EDGE_WATCH_CASE) > $(EDGE_WATCH_DIR)/$$variant.build.log 2>&1 || \
	    { tail -n 5 $(EDGE_WATCH_DIR)/$$variant.build.log; echo "edge-watch-bad: FAIL, the $$variant case did not build"; exit 1; }; \
	done
	@for variant in bad_fall bad_rise; do \
	  echo "edge-watch-bad: $$variant, a timed wait that ends on the opposite edge"; \
	  $(SIM_CHECK) --name edge-watch-bad --log $(EDGE_WATCH_DIR)/$$variant.log --show '^BENCH|^edge-wait-case' \
	    --pass-line '^BENCH PASS' --fail-line '$(EDGE_WATCH_FAIL)' --expect-fail -- $(EDGE_WATCH_DIR)/$$variant/Vedge_wait_case \
	    || exit 1; \
	done
	@echo "edge-watch-bad: good, the waits on the edges themselves"
	@$(SIM_CHECK) --name edge-watch-bad --log $(EDGE_WATCH_DIR)/good.log --show '^BENCH|^edge-wait-case' \
	  --pass-line '^BENCH PASS' --fail-line '^BENCH FAIL' --require '^edge-wait-case: [0-9]+ falling edges seen' \
	  -- $(EDGE_WATCH_DIR)/good/Vedge_wait_case
	@echo "edge-watch-bad: PASS, the watch failed on both dropped edges and passed with every edge seen"
