# Static IR drop at placement, at the BIST power

IR_PLACE_DIR          ?= $(RESULTS_DIR)/ir_place
IR_PLACE_BAD_DIR      ?= $(RESULTS_DIR)/ir_place_bad
IR_PLACE_DB           ?= $(RESULTS_DIR)/3_3_stitch.odb
IR_PLACE_NETLIST      ?= $(RESULTS_DIR)/3_3_stitch.v
IR_PLACE_SDC          ?= constraints/bist.sdc
IR_PLACE_SOURCES      ?= signoff/kvs_slice.power.toml
IR_PLACE_SUPPLY_V     ?= 0.63
IR_PLACE_LIMIT_PCT    ?= 2.4
IR_PLACE_MIN_COVERAGE ?= $(POWER_MIN_COVERAGE)
IR_PLACE_TIMEOUT_S    ?= 1800
IR_PLACE_THREADS      ?= 4
# Each feed point is a square as wide as the M8 and M9 straps; 0.2 um and 5 um give the same drop within 0.1 mV
IR_PLACE_SOURCE_UM    ?= 1.6

# The stated macro power at one access a cycle; the grade's is the 850 MHz part's times 1000/850, rounded up
IR_PLACE_MACRO_MW_kvs_slice     = $(MACRO_POWER_MW)
IR_PLACE_MACRO_MW_kvs_slice_1g  = fakeram7_256x256=3.53 fakeram_256x128=2.12 fakeram_256x64=1.18
IR_PLACE_MACRO_MW              ?= $(IR_PLACE_MACRO_MW_$(PART))

.PHONY: ir-place ir-place-bad

# Run in bash for pipefail, on the check's own threads
ir-place ir-place-bad: SHELL := /bin/bash
ir-place ir-place-bad: CHECK_THREADS = $(IR_PLACE_THREADS)

# Inputs, pin activity, analysis and verdict: (1) folder, (2) net dump, (3) feed points
define ir_place_analysis
set -o pipefail; \
	python3 checks/ir_place.py inputs --kit-dir $(KIT_DIR) --macro-mw $(IR_PLACE_MACRO_MW) --sources $(3) \
	  --volts VDD=$(IR_PLACE_SUPPLY_V) VSS=0 --size $(IR_PLACE_SOURCE_UM) --out-dir $(1) && \
	python3 checks/activity_pins.py --netlist $(IR_PLACE_NETLIST) --vcd $(2) --out $(1)/pins.vcd \
	  --rates $(1)/macro_rates.tsv --period-ns $(POWER_PERIOD_NS) | sed -u 's/^func-power: /ir-place: /' && \
	echo "ir-place: analysis of $(IR_PLACE_DB), log in $(1)/analysis.log" && \
	{ IR_PLACE_DIR=$(1) IR_PLACE_DB=$(IR_PLACE_DB) IR_PLACE_SDC=$(IR_PLACE_SDC) IR_PLACE_ACTIVITY=$(1)/pins.vcd \
	  IR_PLACE_SCOPE=$(POWER_SCOPE) timeout $(IR_PLACE_TIMEOUT_S) $(POWER_RUN) checks/ir_place.tcl 2>&1 | \
	  tee $(1)/analysis.log | { grep --line-buffered '^ir-place: ' || true; } || \
	  { tail -n 5 $(1)/analysis.log; echo "ir-place: analysis failed, see $(1)/analysis.log"; echo "ir-place: FAIL"; false; }; } && \
	python3 checks/ir_place.py summary --log $(1)/analysis.log --macro-mw $(IR_PLACE_MACRO_MW) \
	  --volts VDD=$(IR_PLACE_SUPPLY_V) VSS=0 --supply-v $(IR_PLACE_SUPPLY_V) --limit-pct $(IR_PLACE_LIMIT_PCT) \
	  --min-coverage $(IR_PLACE_MIN_COVERAGE) --voltage-dir $(1) --out $(1)/summary.txt
endef

# Run March C- on the stitched netlist at the part's period, dumping its nets over the March run alone
ir-place: $(CELL_MODELS)
	$(call need_file,ir-place,$(IR_PLACE_DB))
	$(call need_file,ir-place,$(IR_PLACE_NETLIST))
	$(call need_file,ir-place,$(IR_PLACE_SOURCES))
	@test $(IR_PLACE_NETLIST) -nt $(IR_PLACE_DB) || \
	  { echo "ir-place: $(IR_PLACE_NETLIST) is older than $(IR_PLACE_DB); make netlist writes it again"; echo "ir-place: FAIL"; exit 1; }
	@test -n "$(IR_PLACE_MACRO_MW)" || { echo "ir-place: no stated macro powers for the part $(PART)"; echo "ir-place: FAIL"; exit 1; }
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(POWER_PERIOD_NS)" || \
	  { echo "ir-place: no bench or clock period in $(DESIGN_JSON)"; echo "ir-place: FAIL"; exit 1; }
	@rm -rf $(IR_PLACE_DIR) && mkdir -p $(IR_PLACE_DIR)
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(IR_PLACE_NETLIST) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) \
	  checks/bist_window.sv > $(IR_PLACE_DIR)/files.f
	@echo "ir-place: mbist_all on $(IR_PLACE_NETLIST) at $(POWER_PERIOD_NS) ns, $(IR_PLACE_THREADS) threads"
	@python3 checks/sim_check.py --timeout $(IR_PLACE_TIMEOUT_S) --name ir-place --log $(IR_PLACE_DIR)/bist.log \
	  --show '^(phase|bist-window|FIGURE|march|BENCH)' --pass-line '^BENCH PASS' --fail-line '^BENCH FAIL' -- \
	  $(call power_sim_run,$(BENCH_TOP) bist_window,$(IR_PLACE_DIR)/files.f,$(BENCH_DEFINE_OPTIONS) +test=mbist_all \
	  +period_ns=$(POWER_PERIOD_NS) +vcd=$(IR_PLACE_DIR)/bist.vcd) || { rm -f $(IR_PLACE_DIR)/bist.vcd; exit 1; }
	@python3 checks/ir_place.py window --log $(IR_PLACE_DIR)/bist.log --period-ns $(POWER_PERIOD_NS) || \
	  { rm -f $(IR_PLACE_DIR)/bist.vcd; exit 1; }
	@( $(call ir_place_analysis,$(IR_PLACE_DIR),$(IR_PLACE_DIR)/bist.vcd,$(IR_PLACE_SOURCES)) ); status=$$?; \
	rm -f $(IR_PLACE_DIR)/bist.vcd $(IR_PLACE_DIR)/pins.vcd; exit $$status

# An empty dump, a dump of another design, feed points without a point and a VDD point on a VSS bump, each of
# which must fail
IR_PLACE_BAD_CASES := empty_dump:tests/cases/func_power/empty.vcd:$(IR_PLACE_SOURCES) \
	other_design:tests/cases/func_power/other_design.vcd:$(IR_PLACE_SOURCES) \
	no_points:tests/cases/func_power/other_design.vcd:$(IR_PLACE_BAD_DIR)/no_points.toml \
	point_off_rail:tests/cases/func_power/other_design.vcd:$(IR_PLACE_BAD_DIR)/point_off_rail.toml

ir-place-bad:
	$(call need_file,ir-place-bad,$(IR_PLACE_DB))
	$(call need_file,ir-place-bad,$(IR_PLACE_NETLIST))
	@rm -rf $(IR_PLACE_BAD_DIR) && mkdir -p $(IR_PLACE_BAD_DIR)
	@printf '[power]\nsources.VDD = []\nsources.VSS = []\n' > $(IR_PLACE_BAD_DIR)/no_points.toml
	@printf '[power]\nsources.VDD = [["M9", 37.5, 37.5]]\nsources.VSS = [["M9", 37.5, 87.5]]\n' \
	  > $(IR_PLACE_BAD_DIR)/point_off_rail.toml
	@for case in $(IR_PLACE_BAD_CASES); do \
	  IFS=: read name dump sources <<< "$$case"; \
	  folder=$(IR_PLACE_BAD_DIR)/$$name; \
	  mkdir -p $$folder; \
	  echo "ir-place-bad: $$name, $$dump with $$sources"; \
	  if ( $(call ir_place_analysis,$$folder,$$dump,$$sources) ) > $$folder/check.log 2>&1; then \
	    sed 's/^/  /' $$folder/check.log; echo "ir-place-bad: FAIL, $$name was accepted"; exit 1; \
	  fi; \
	  sed 's/^/  /' $$folder/check.log; \
	  grep -q '^ir-place: FAIL' $$folder/check.log || { echo "ir-place-bad: FAIL, $$name gave no verdict"; exit 1; }; \
	done
	@echo "ir-place-bad: PASS, every bad input was refused"
