# Workload power

include tools/power.mk

POWER_DIR          := $(CHECKS_DIR)/power
POWER_FINAL        := $(RESULTS_DIR)/final
POWER_NETLIST      ?= $(POWER_FINAL)/$(DESIGN).v
POWER_DEF          ?= $(POWER_FINAL)/$(DESIGN).def
POWER_SPEF         ?= $(POWER_FINAL)/$(DESIGN).spef
POWER_SDC          ?= constraints/func.sdc
POWER_SCOPE        ?= $(BENCH_TOP)/dut
POWER_TIMEOUT_S    ?= 1800
POWER_MIN_COVERAGE ?= 0.90
POWER_PERIOD_NS    := $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' $(DESIGN_JSON) 2>/dev/null)

# The specification's macro power at one access a cycle
MACRO_POWER_MW := fakeram7_256x256=3.0 fakeram_256x128=1.8 fakeram_256x64=1.0

.PHONY: func-power func-power-bad

# Pin activity, power analysis and total: (1) check, (2) folder, (3) net dump
define power_analysis
python3 checks/activity_pins.py --netlist $(POWER_NETLIST) --vcd $(3) --out $(2)/pins.vcd \
	  --rates $(2)/macro_rates.tsv --period-ns $(POWER_PERIOD_NS) && \
	echo "$(1): power analysis of $(POWER_DEF) with $(2)/pins.vcd" && \
	{ POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(2)/pins.vcd \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$(2)/power.rpt \
	  timeout $(POWER_TIMEOUT_S) $(POWER_RUN) checks/func_power.tcl > $(2)/analysis.log 2>&1 || \
	  { tail -n 5 $(2)/analysis.log; echo "$(1): power analysis failed, see $(2)/analysis.log"; echo "$(1): FAIL"; false; }; } && \
	python3 checks/power_summary.py --log $(2)/analysis.log --rates $(2)/macro_rates.tsv \
	  --macro-mw $(MACRO_POWER_MW) --min-coverage $(POWER_MIN_COVERAGE) --out $(2)/summary.txt
endef

# Run the workload on the routed netlist, dumping its nets over the measured window
func-power: $(CELL_MODELS)
	$(call need_file,func-power,$(POWER_NETLIST))
	$(call need_file,func-power,$(POWER_DEF))
	$(call need_file,func-power,$(POWER_SPEF))
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(POWER_PERIOD_NS)" || \
	  { echo "func-power: no bench or clock period in $(DESIGN_JSON)"; echo "func-power: FAIL"; exit 1; }
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(POWER_NETLIST) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) \
	  checks/power_window.sv > $(POWER_DIR)/files.f
	@echo "func-power: workload on $(POWER_NETLIST) at $(POWER_PERIOD_NS) ns, scan_en and scan_mode low"
	@python3 checks/sim_check.py --timeout $(POWER_TIMEOUT_S) --name func-power --log $(POWER_DIR)/workload.log \
	  --show '^(phase|power-window|FIGURE|window:|BENCH)' --pass-line '^BENCH PASS' --fail-line '^BENCH FAIL' -- \
	  $(call power_sim_run,$(BENCH_TOP) power_window,$(POWER_DIR)/files.f,$(BENCH_DEFINE_OPTIONS) +test=workload +period_ns=$(POWER_PERIOD_NS) +vcd=$(POWER_DIR)/window.vcd)
	@$(call power_analysis,func-power,$(POWER_DIR),$(POWER_DIR)/window.vcd)
	@rm -f $(POWER_DIR)/window.vcd $(POWER_DIR)/pins.vcd

# An empty activity file, a dump of another design and one of another bench, each of which must fail
POWER_BAD_CASES := $(addprefix tests/cases/func_power/,empty.vcd other_design.vcd other_bench.vcd)

func-power-bad:
	$(call need_file,func-power-bad,$(POWER_DEF))
	@for case in $(POWER_BAD_CASES); do \
	  folder=$(CHECKS_DIR)/power_bad/$$(basename $$case .vcd); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  echo "func-power-bad: $$case"; \
	  if ( $(call power_analysis,func-power,$$folder,$$case) ) > $$folder/check.log 2>&1; then \
	    sed 's/^/  /' $$folder/check.log; echo "func-power-bad: FAIL, $$case was accepted"; exit 1; \
	  fi; \
	  sed 's/^/  /' $$folder/check.log; \
	  grep -q '^func-power: FAIL' $$folder/check.log || { echo "func-power-bad: FAIL, $$case gave no verdict"; exit 1; }; \
	done
	@echo "func-power-bad: PASS, every bad activity file was refused"
