# Bucket lock bound, in the RTL and a netlist

LOCK_NETLIST  ?= $(EQUIV_NETLIST)
LOCK_TESTS    ?= workload stress
LOCK_DIR      := $(CHECKS_DIR)/lock_bound
LOCK_FILES    := tb/kvs_lock_monitor.sv checks/lock_watch.sv
LOCK_BAD_CASE := tests/cases/lock_bound/limit_6.plusargs

.PHONY: lock-bound lock-bound-bad

# (1) check, (2) folder, (3) design name, (4) design files, (5) tests, (6) options, (7) fail line,
# (8) --expect-fail or nothing
define lock_run
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" || { echo "$(1): no bench in $(DESIGN_JSON)"; echo "$(1): FAIL"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(4) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) $(LOCK_FILES) > $(2)/files.f
	@for test in $(5); do \
	  echo "$(1): bench test $$test on $(3)"; \
	  $(SIM_CHECK) --name $(1) --log $(2)/$$test.log --show '^(phase|BENCH|FIGURE lock|lock-monitor)' \
	    --pass-line '^lock-monitor: PASS' --fail-line '$(7)' $(8) -- \
	    $(call sim_run,$(BENCH_TOP) lock_watch,$(2)/files.f,$(SIM_CELL_OPTIONS) $(BENCH_DEFINE_OPTIONS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) $(6)) || exit 1; \
	  $(if $(8),,grep -q '^BENCH PASS' $(2)/$$test.log || { echo "$(1): FAIL, no BENCH PASS in $(2)/$$test.log"; exit 1; };) \
	  echo "$(1): $$test, longest lock $$(sed -n 's/^FIGURE lock_cycles_max //p' $(2)/$$test.log) cycles"; \
	done
endef

LOCK_FAIL_LINE := ^(BENCH FAIL|lock-monitor: FAIL)

lock-bound: $(call netlist_for,$(LOCK_NETLIST)) $(CELL_MODELS)
	$(call need_file,lock-bound,$(LOCK_NETLIST))
	$(call lock_run,lock-bound,$(LOCK_DIR)/rtl,the RTL,$(RTL_FILES),$(LOCK_TESTS),,$(LOCK_FAIL_LINE))
	$(call lock_run,lock-bound,$(LOCK_DIR)/netlist,$(LOCK_NETLIST),$(LOCK_NETLIST),$(LOCK_TESTS),$(call sim_define,KVS_NETLIST),$(LOCK_FAIL_LINE))
	@echo "lock-bound: PASS, $(LOCK_TESTS) on the RTL and on $(LOCK_NETLIST)"

# Hold the stress run to a limit under its longest lock, which must fail on the limit
LOCK_BAD_OPTIONS = $(shell grep -v '^\#' $(LOCK_BAD_CASE))
LOCK_BAD_LINE    := ^lock-monitor: FAIL, entry [0-9]+ locked for [0-9]+ cycles, over the limit

lock-bound-bad: $(call netlist_for,$(LOCK_NETLIST)) $(CELL_MODELS)
	$(call need_file,lock-bound-bad,$(LOCK_BAD_CASE))
	$(call need_file,lock-bound-bad,$(LOCK_NETLIST))
	@echo "lock-bound-bad: $(LOCK_BAD_CASE) gives $(LOCK_BAD_OPTIONS)"
	$(call lock_run,lock-bound-bad,$(LOCK_DIR)/bad_rtl,the RTL,$(RTL_FILES),stress,$(LOCK_BAD_OPTIONS),$(LOCK_BAD_LINE),--expect-fail)
	$(call lock_run,lock-bound-bad,$(LOCK_DIR)/bad_netlist,$(LOCK_NETLIST),$(LOCK_NETLIST),stress,$(call sim_define,KVS_NETLIST) $(LOCK_BAD_OPTIONS),$(LOCK_BAD_LINE),--expect-fail)
	@echo "lock-bound-bad: PASS, the limit in $(LOCK_BAD_CASE) failed on the RTL and on $(LOCK_NETLIST)"
