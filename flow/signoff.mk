# Sign-off of the routed layout, and the project checks on its netlist and DEF

ROUTED_NETLIST := $(FINAL_DIR)/$(DESIGN).v
ROUTED_DEF     := $(FINAL_DIR)/$(DESIGN).def
SIGNOFF_OUT    ?= build/signoff/$(PART)

.PHONY: signoff signoff-part signoff-run signoff-checks check-clocks check-clocks-budget-bad

# Build both parts to the GDS, then run each one's sign-off and checks on its routed design
SIGNOFF_PARTS ?= kvs_slice kvs_slice_1g
signoff:
	@start=$$(date +%s); \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory PART=$$part signoff-part || exit 1; \
	done; \
	echo "signoff: $(SIGNOFF_PARTS) built, signed off and checked in $$(( $$(date +%s) - start )) s"

# The at-speed grading and its pattern set read the stitched netlist alone, so they run beside the back end and the
# sign-off, with a log of their own. The stitched netlist comes first, so that no two makes find a stage out of
# date and rebuild it together.
ATSPEED_SET_LOG = $(LOG_DIR)/atspeed_set.log

signoff-part:
	$(MAKE) $(call netlist_for,$(ATSPEED_NETLIST))
	@mkdir -p $(LOG_DIR); \
	$(MAKE) --no-print-directory atspeed-set > $(ATSPEED_SET_LOG) 2>&1 & grading=$$!; \
	echo "signoff: at-speed grading and pattern set of $(PART) started, log in $(ATSPEED_SET_LOG)"; \
	$(MAKE) final && $(MAKE) signoff-run; status=$$?; \
	wait $$grading; graded=$$?; \
	grep -E '^(atspeed|pattern-set|fault-topoff)[^ ]*: (PASS|FAIL)' $(ATSPEED_SET_LOG) | sed 's/^/  /'; \
	[ $$status -eq 0 ] || exit $$status; \
	[ $$graded -eq 0 ] || { tail -n 20 $(ATSPEED_SET_LOG); echo "signoff: the at-speed grading FAILED, see $(ATSPEED_SET_LOG)"; exit 1; }
	$(MAKE) signoff-checks
	@echo "signoff: the sign-off and every check passed on $(ROUTED_DEF)"

# The at-speed grading, then the pattern set that the checks run
.PHONY: atspeed-set
atspeed-set:
	$(MAKE) --no-print-directory atspeed-coverage
	$(MAKE) --no-print-directory atspeed-pattern-set

# The configuration names the routed files of build/$(DESIGN)
# SIGNOFF_OPTIONS=--release applies the release bars within make signoff.
SIGNOFF_OPTIONS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_OPTIONS)

# Run the checks side by side, CHECK_JOBS sessions of CHECK_JOB_THREADS threads each
# Every layout stage is brought up to date first, so that no two jobs find a stage out of date and rebuild it
# together. Make goes on past a failing check (-k), so that one run names every failure.
# Make starts the goals in the order listed, so the longest ones come first: the routed-delay simulations and the
# eight flat timing runs of views-check.
CHECK_JOBS        ?= 6
CHECK_JOB_THREADS ?= 2
SIGNOFF_CHECKS    := test-procedure-sdf views-check views-check-bad \
	atspeed-patterns-sdf-ss atspeed-patterns-sdf-ff test-procedure-sdf-bad atspeed-patterns-sdf-ss-bad \
	atspeed-patterns-sdf-ff-bad func-power atspeed-patterns-all atspeed-patterns-all-bad route-usage route-usage-bad \
	checks test-procedure test-procedure-bad check-floorplan check-clocks check-clocks-bad check-clocks-budget-bad \
	views views-bad check-spares
SIGNOFF_CHECK_FILES := SCAN_NETLIST=$(ROUTED_NETLIST) BIST_NETLIST=$(ROUTED_NETLIST) LOCK_NETLIST=$(ROUTED_NETLIST) \
	CAPTURE_NETLIST=$(ROUTED_NETLIST) PROCEDURE_NETLIST=$(ROUTED_NETLIST) VT_DESIGN=$(ROUTED_DEF) CHECK_DEF=$(ROUTED_DEF) \
	PROCEDURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics PATTERN_NETLIST=$(ROUTED_NETLIST)

signoff-checks: final_views $(CELL_MODELS)
	@echo "signoff-checks: $(words $(SIGNOFF_CHECKS)) checks, $(CHECK_JOBS) at a time on $(CHECK_JOB_THREADS) threads each"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(SIGNOFF_CHECKS) $(SIGNOFF_CHECK_FILES) CHECK_THREADS=$(CHECK_JOB_THREADS) \
	  PATTERN_JOBS=$(CHECK_JOB_THREADS) \
	  || { echo "signoff-checks: FAILED after $$(( $$(date +%s) - start )) s, see the FAIL lines above"; exit 1; }; \
	echo "signoff-checks: every check passed in $$(( $$(date +%s) - start )) s"

# Report each tree's insertion and skew at both corners on the sign-off's extraction, and hold clk to its budget
# The folder goes to the session on its command line, not by export, which would carry one part's extraction
# into the make of the other part under make signoff.
CLOCK_SPEF_DIR    ?= $(SIGNOFF_OUT)/parasitics
CLOCK_SKEW_BUDGET ?= 40

check-clocks: final_views
	$(call need_file,clocks,$(CLOCK_SPEF_DIR)/SS.spef)
	$(call need_file,clocks,$(CLOCK_SPEF_DIR)/FF.spef)
	CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_SKEW_BUDGET=$(CLOCK_SKEW_BUDGET) $(CHECK_PNR_RUN) flow/clock_check.tcl > $(LOG_DIR)/clock_check.log 2>&1 || { tail -n 20 $(LOG_DIR)/clock_check.log; echo "clocks: FAIL, see $(LOG_DIR)/clock_check.log"; exit 1; }
	@grep '^clocks: ' $(LOG_DIR)/clock_check.log
	@echo "clocks: every tree reaches its registers at both corners, and clk is within its skew budget"

# Hold the tree to a budget below its skew, which must fail
check-clocks-budget-bad: final_views
	@if $(CASE_MAKE) check-clocks CLOCK_SKEW_BUDGET=20 LOG_DIR=$(LOG_DIR)/clocks_bad > /dev/null 2>&1; then \
	  echo "check-clocks-budget-bad: FAIL, a budget of 20 ps passed"; exit 1; \
	fi
	@grep -q 'over the budget of 20.0 ps' $(LOG_DIR)/clocks_bad/clock_check.log || { tail -n 5 $(LOG_DIR)/clocks_bad/clock_check.log; echo "check-clocks-budget-bad: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-clocks-budget-bad: PASS, $$(grep -o 'clk skew .* budget of 20.0 ps' $(LOG_DIR)/clocks_bad/clock_check.log)"
