# At-speed patterns through the routed netlist

# The launch-on-capture set of make atspeed-pattern-set
ATSPEED_DIR     ?= $(dir $(FAULT_DIR))atspeed_coverage
ATSPEED_SET_DIR ?= $(ATSPEED_DIR)/pattern_set
ATSPEED_SET     ?= $(ATSPEED_SET_DIR)/expected.txt
ATSPEED_NAMES   ?= $(ATSPEED_DIR)/names_unknown.txt

ATSPEED_PATTERN_DIR := $(CHECKS_DIR)/atspeed_patterns
ATSPEED_HALF_PS     := $(shell echo $$(( $(CLK_PERIOD_PS) / 2 )))
ATSPEED_SETTLE_PS   := 10000
ATSPEED_PULSES      := +clk_period_ps=$(CLK_PERIOD_PS)

.PHONY: atspeed-patterns-all atspeed-patterns-all-bad atspeed-patterns-sdf-ss atspeed-patterns-sdf-ff \
	atspeed-patterns-sdf-ss-bad atspeed-patterns-sdf-ff-bad atspeed-patterns-sdf atspeed-patterns-sdf-bad

atspeed-patterns-all atspeed-patterns-all-bad atspeed-patterns-sdf-ss atspeed-patterns-sdf-ff \
atspeed-patterns-sdf-ss-bad atspeed-patterns-sdf-ff-bad: SIM_THREADS = 1

# Waveform line of a run whose every capture gave clk (1) pulses, (2) ps apart and (3) ps wide, after scan_en had
# settled for the note's time, or (4), with no ring_clk or tck pulse
atspeed_waveform = ^scan-pattern: at speed, [0-9]+ captures, $(1) clk pulses each, rising edges $(2) ps apart, $(3) ps wide, scan_en low $(or $(4),$(ATSPEED_SETTLE_PS)) ps or more before launch, 0 ring_clk or tck pulses$$
ATSPEED_AT_PERIOD = --require-line '$(call atspeed_waveform,2,$(CLK_PERIOD_PS),$(ATSPEED_HALF_PS))'

# Jobs of the at-speed set: (1) check, (2) folder, (3) netlist, (4) first pattern, (5) patterns, or all, (6) jobs,
# (7) simulator options, (8) options of each job's verdict, (9) options of the joint verdict
atspeed_jobs = $(call scan_patterns_jobs,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(ATSPEED_SET),$(ATSPEED_NAMES),--at-speed)

# Every pattern, without delays
atspeed-patterns-all: $(CELL_MODELS)
	$(call atspeed_jobs,atspeed-patterns-all,$(ATSPEED_PATTERN_DIR)/all,$(PATTERN_NETLIST),0,all,$(PATTERN_JOBS),$(SIM_CELL_OPTIONS) $(ATSPEED_PULSES),,--every-bit $(ATSPEED_AT_PERIOD))

# The whole set with the launch pulse dropped, then with the data input of a flop that the first pattern tests
# tied in a copy of the routed netlist, each of which must fail, and 16 patterns whose capture pulse comes a period
# late, which match every bit without delays and must fail all the same
ATSPEED_BAD_DIR   := $(ATSPEED_PATTERN_DIR)/all_bad
ATSPEED_NO_LAUNCH  = --require-line '$(call atspeed_waveform,1,0,$(ATSPEED_HALF_PS),[0-9]+)'
ATSPEED_LATE_CAPTURE_PS := $(shell echo $$(( 2 * $(CLK_PERIOD_PS) )))

.PHONY: atspeed-patterns-late-capture
atspeed-patterns-late-capture: SIM_THREADS = 1
atspeed-patterns-late-capture: $(CELL_MODELS)
	$(call atspeed_jobs,atspeed-patterns-late-capture,$(ATSPEED_BAD_DIR)/late_capture,$(PATTERN_NETLIST),0,16,1,$(SIM_CELL_OPTIONS) +clk_period_ps=$(ATSPEED_LATE_CAPTURE_PS),,--every-bit $(ATSPEED_AT_PERIOD))

atspeed-patterns-all-bad: $(CELL_MODELS)
	$(call need_file,atspeed-patterns-all-bad,$(ATSPEED_SET_DIR)/first.txt)
	$(call atspeed_jobs,atspeed-patterns-all-bad,$(ATSPEED_BAD_DIR)/no_launch,$(PATTERN_NETLIST),0,all,$(PATTERN_JOBS),$(SIM_CELL_OPTIONS) $(ATSPEED_PULSES) +drop_launch,,--expect-fail $(ATSPEED_NO_LAUNCH))
	@python3 tests/cases/scan_patterns/tie_tested_pin.py $(PATTERN_NETLIST) $(ATSPEED_DIR) $(ATSPEED_BAD_DIR)/tied.v \
	  $(ATSPEED_SET_DIR)/first.txt $(ATSPEED_NAMES)
	$(call atspeed_jobs,atspeed-patterns-all-bad,$(ATSPEED_BAD_DIR)/tied,$(ATSPEED_BAD_DIR)/tied.v,0,all,$(PATTERN_JOBS),$(SIM_CELL_OPTIONS) $(ATSPEED_PULSES),,--expect-fail $(ATSPEED_AT_PERIOD))
	@if $(CASE_MAKE) atspeed-patterns-late-capture > $(ATSPEED_BAD_DIR)/late_capture.log 2>&1; then \
	  cat $(ATSPEED_BAD_DIR)/late_capture.log; echo "atspeed-patterns-all-bad: FAIL, a capture pulse a period late passed"; exit 1; \
	fi; \
	grep -q '^atspeed-patterns-late-capture: job_0, patterns 0 to 15, [0-9]* bits compared, 0 differ' $(ATSPEED_BAD_DIR)/late_capture.log && \
	grep -q 'has no line matching .*rising edges $(CLK_PERIOD_PS) ps apart' $(ATSPEED_BAD_DIR)/late_capture.log || \
	  { tail -n 5 $(ATSPEED_BAD_DIR)/late_capture.log; echo "atspeed-patterns-all-bad: FAIL, the late capture failed for another reason"; exit 1; }; \
	echo "atspeed-patterns-all-bad: the capture pulse $(ATSPEED_LATE_CAPTURE_PS) ps after launch matched every bit and failed on its spacing"
	@echo "atspeed-patterns-all-bad: PASS, the set failed without its launch pulse, with a tied data input and with a late capture pulse"

# A sample with the capture mode's routed delays at the slow corner and the fast one, as two targets that make -j2
# runs side by side
ATSPEED_SDF_FIRST ?= 0
ATSPEED_SDF_COUNT ?= 4
ATSPEED_SDF_VERDICT = --require '$(SIM_SDF_LOADED)' --require '$(SIM_TCHK_CLEAN)'

# (1) check, (2) SDF file, (3) folder
define atspeed_sdf
	$(call atspeed_jobs,$(1),$(3),$(PROCEDURE_NETLIST),$(ATSPEED_SDF_FIRST),$(ATSPEED_SDF_COUNT),1,$(call sim_sdf,scan_pattern_tb.dut,$(2),$(3)/job_0/timing_checks.txt) $(ATSPEED_PULSES),$(ATSPEED_SDF_VERDICT),--every-bit $(ATSPEED_AT_PERIOD))
endef

atspeed-patterns-sdf-ss: $(CELL_MODELS) $(PROCEDURE_SDF)/capture_ss.sdf
	$(call atspeed_sdf,atspeed-patterns-sdf-ss,$(PROCEDURE_SDF)/capture_ss.sdf,$(ATSPEED_PATTERN_DIR)/sdf_ss)

atspeed-patterns-sdf-ff: $(CELL_MODELS) $(PROCEDURE_SDF)/capture_ff.sdf
	$(call atspeed_sdf,atspeed-patterns-sdf-ff,$(PROCEDURE_SDF)/capture_ff.sdf,$(ATSPEED_PATTERN_DIR)/sdf_ff)

atspeed-patterns-sdf: atspeed-patterns-sdf-ss atspeed-patterns-sdf-ff
	@echo "atspeed-patterns-sdf: PASS, $(ATSPEED_SDF_COUNT) patterns from $(ATSPEED_SDF_FIRST) with SS and with FF delays, clk pulses $(CLK_PERIOD_PS) ps apart"

# A capture pulse a quarter of the period after launch, on the SS delays, must fail with setup violations
ATSPEED_SHORT_PS  := $(shell echo $$(( $(CLK_PERIOD_PS) / 4 )))
ATSPEED_SDF_BAD   := $(ATSPEED_PATTERN_DIR)/sdf_bad
ATSPEED_TCHK_SEEN := --require-line '$(SIM_SDF_LOADED)' --require-line '^\[tchk\] timing checks .*: [1-9][0-9]* violation'

atspeed-patterns-sdf-ss-bad: $(CELL_MODELS) $(PROCEDURE_SDF)/capture_ss.sdf
	$(call atspeed_jobs,atspeed-patterns-sdf-ss-bad,$(ATSPEED_SDF_BAD)/short,$(PROCEDURE_NETLIST),$(ATSPEED_SDF_FIRST),1,1,$(call sim_sdf,scan_pattern_tb.dut,$(PROCEDURE_SDF)/capture_ss.sdf,$(ATSPEED_SDF_BAD)/short/job_0/timing_checks.txt) +clk_period_ps=$(ATSPEED_SHORT_PS),,--expect-fail $(ATSPEED_TCHK_SEEN) --require-line '$(call atspeed_waveform,2,$(ATSPEED_SHORT_PS),$(shell echo $$(( $(ATSPEED_SHORT_PS) / 2 ))))')
	@report=$(ATSPEED_SDF_BAD)/short/job_0/timing_checks.txt; \
	setup=$$(awk -F'\t' 'NR > 1 && $$4 == "$$setup"' $$report | wc -l); \
	test $$setup -gt 0 || { echo "atspeed-patterns-sdf-ss-bad: FAIL, $$report holds no setup violation"; exit 1; }; \
	echo "atspeed-patterns-sdf-ss-bad: PASS, clk pulses $(ATSPEED_SHORT_PS) ps apart failed with $$setup setup violations of $$(( $$(wc -l < $$report) - 1 ))"

# The clock pin of a core flop 200 ps late on the FF delays, in the first pattern that tests its data input, must
# fail most in the flop's own chain, whose shift races through it, with no timing check failing at any other
# instance
# A race through one flop is a hold fault of the paths into it, which the flop's own checks need not see, since
# the data can change before its late edge.
ATSPEED_LATE_CLOCK_PS  ?= 200
ATSPEED_LATE_CLOCK_DIR = $(ATSPEED_SDF_BAD)/late

atspeed-patterns-sdf-ff-bad: $(CELL_MODELS) $(PROCEDURE_SDF)/capture_ff.sdf
	$(call need_file,atspeed-patterns-sdf-ff-bad,$(ATSPEED_SET_DIR)/first.txt)
	@mkdir -p $(ATSPEED_SDF_BAD)
	@python3 tests/cases/atspeed_patterns/late_clock.py $(PROCEDURE_SDF)/capture_ff.sdf $(ATSPEED_NAMES) \
	  $(ATSPEED_SET_DIR)/first.txt $(ATSPEED_LATE_CLOCK_PS) $(ATSPEED_SDF_BAD)/late_clock.sdf > $(ATSPEED_SDF_BAD)/late_clock.log; \
	status=$$?; cat $(ATSPEED_SDF_BAD)/late_clock.log; exit $$status
	$(call atspeed_jobs,atspeed-patterns-sdf-ff-bad,$(ATSPEED_LATE_CLOCK_DIR),$(PROCEDURE_NETLIST),$$(sed -n 's/.*whose data input pattern \([0-9]*\) tests.*/\1/p' $(ATSPEED_SDF_BAD)/late_clock.log),1,1,$(call sim_sdf,scan_pattern_tb.dut,$(ATSPEED_SDF_BAD)/late_clock.sdf,$(ATSPEED_LATE_CLOCK_DIR)/job_0/timing_checks.txt) $(ATSPEED_PULSES),,--expect-fail --require-line '$(SIM_SDF_LOADED)' $(ATSPEED_AT_PERIOD))
	@flop=$$(sed -n 's/^late_clock: the clock pin of \([^,]*\), whose.*/\1/p' $(ATSPEED_SDF_BAD)/late_clock.log); \
	chain=$$(awk -v flop="$$flop" '{ name = $$4; gsub(/\\/, "", name) } $$3 == "flop" && name == flop { print $$1 }' $(FAULT_CHAINS)); \
	counts=$$(sed -n 's/^scan-pattern: unload mismatches of chains 0 to 15://p' $(ATSPEED_LATE_CLOCK_DIR)/job_0/sim.log); \
	wrong=$$(echo $$counts | awk -v chain="$$chain" '{ print $$(chain + 1) }'); \
	most=$$(echo $$counts | tr ' ' '\n' | sort -n | tail -n 1); \
	other=$$(awk -F'\t' -v flop="scan_pattern_tb.dut.$$flop" 'NR > 1 && $$2 != flop' $(ATSPEED_LATE_CLOCK_DIR)/job_0/timing_checks.txt | wc -l); \
	test -n "$$chain" -a "$${wrong:-0}" -gt 0 -a "$${wrong:-0}" = "$$most" -a -f $(ATSPEED_LATE_CLOCK_DIR)/job_0/timing_checks.txt -a $$other -eq 0 || \
	  { echo "atspeed-patterns-sdf-ff-bad: FAIL, chain $$chain of $$flop has $${wrong:-no} mismatches of the chains' $$counts, $$other timing check failures at other instances"; exit 1; }; \
	echo "atspeed-patterns-sdf-ff-bad: PASS, with $$flop $(ATSPEED_LATE_CLOCK_PS) ps late its chain $$chain unloaded the most mismatches (by chain$$counts), and the timing checks failed at no other instance"

atspeed-patterns-sdf-bad: atspeed-patterns-sdf-ss-bad atspeed-patterns-sdf-ff-bad
	@echo "atspeed-patterns-sdf-bad: PASS, the short capture and the late clock both failed"
