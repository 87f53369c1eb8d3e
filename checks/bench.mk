# Bench runs on the RTL with the collar shadow watch

BENCH_DIR         := $(CHECKS_DIR)/bench
BENCH_BAD_DIR     := $(CHECKS_DIR)/bench_bad
BENCH_BAD_CASES   := $(sort $(wildcard tests/cases/scan_bypass/*.patch))
BENCH_BAD_TEST    := +test=scan_bypass
BENCH_WATCH_FILES := tb/kvs_shadow_monitor.sv checks/shadow_watch.sv
BENCH_FAIL_LINE   := ^BENCH FAIL|shadow-watch: FAIL

# Runs of design.json with commas for spaces, and the period of its first clock
BENCH_RUNS      := $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)

.PHONY: bench bench-bad

# (1) check, (2) folder, (3) RTL files, (4) runs, (5) --expect-fail or nothing
define bench_run
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(4)" || { echo "$(1): no bench runs in $(DESIGN_JSON)"; echo "$(1): FAIL"; exit 1; }
	@mkdir -p $(2)
	@printf '%s\n' $(3) $(MACRO_MODELS) $(CELL_MODELS) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) $(BENCH_WATCH_FILES) > $(2)/files.f
	@start=$$(date +%s%N); \
	for run in $(4); do \
	  name=$$(echo $$run | sed 's/^+//; s/,+/,/g'); \
	  echo "$(1): $$name"; \
	  $(SIM_CHECK) --name $(1) --log $(2)/$$name.log --show '^BENCH|shadow-watch' \
	    --pass-line '^BENCH PASS' --fail-line '$(BENCH_FAIL_LINE)' $(if $(5),$(5),--require '^shadow-watch: PASS') -- \
	    $(call sim_run,$(BENCH_TOP) shadow_watch,$(2)/files.f,$(SIM_CELL_OPTIONS) $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD_NS)) \
	    || exit 1; \
	done; \
	echo "$(1): wall time of the runs $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
endef

# Run every run of the bench once
bench: $(CELL_MODELS)
	@rm -rf $(BENCH_DIR)
	$(call bench_run,bench,$(BENCH_DIR),$(RTL_FILES),$(BENCH_RUNS))
	@echo "bench: PASS, every run passed with the shadow registers held in service"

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
