# Scan capture through the macros

CAPTURE_NETLIST  ?= $(EQUIV_NETLIST)
CAPTURE_CHAINS   ?= $(RESULTS_DIR)/scan_chains.txt
CAPTURE_SEED     ?= 1
CAPTURE_DIRECTED ?= u_core.u_counters.macro_bypass_q=0
CAPTURE_DIR      := $(CHECKS_DIR)/scan_capture
CAPTURE_BAD_DIR  := $(CHECKS_DIR)/scan_capture_bad
CAPTURE_KEPT_DIR := $(CHECKS_DIR)/scan_capture_failed
CAPTURE_FAULT    := tests/cases/scan_capture/stuck_compare.py
CAPTURE_STALE    := tests/cases/scan_capture/restitched_chains.py
CAPTURE_DROP     := tests/cases/scan_capture/drop_flop.py
comma            := ,

.PHONY: scan-capture scan-capture-bad

# Map the chains to the RTL registers and run the RTL reference, whose states go to the folder
# The map first traces the chains in the netlist, so that a chain list of another stitch fails there.
# (1) check, (2) folder, (3) chain list, (4) netlist to trace the chains in, or nothing
define capture_reference
	$(call need_file,$(1),$(3))
	@rm -rf $(2) && mkdir -p $(2)
	@python3 checks/capture_map.py $(3) --scope scan_capture_rtl_tb.dut --module $(2)/capture_state.sv \
	  --table $(2)/flops.txt --rtl $(RTL_FILES) $(if $(4),--netlist $(4)) \
	  $(foreach register,$(CAPTURE_DIRECTED),--directed $(register)) > $(2)/map.log || { cat $(2)/map.log; exit 1; }
	@cat $(2)/map.log
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(RTL_FILES) $(2)/capture_state.sv checks/scan_capture_rtl_tb.sv > $(2)/rtl_files.f
	@echo "$(1): RTL reference of the capture patterns"
	@$(SIM_CHECK) --name $(1) --log $(2)/rtl.log --show '^scan-capture-rtl: ' \
	  --pass-line '^scan-capture-rtl: PASS' --fail-line '^scan-capture-rtl: FAIL' -- \
	  $(call sim_run,scan_capture_rtl_tb,$(2)/rtl_files.f,$(SIM_CELL_OPTIONS) +out=$(2) +background=$(CAPTURE_SEED))
endef

# Load, capture and unload a netlist against the reference in a folder
# (1) check, (2) reference folder, (3) netlist, (4) log, (5) fail line, (6) other options of the run
define capture_netlist
	$(call need_file,$(1),$(3))
	@printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(3) checks/scan_capture_tb.sv > $(basename $(4)).f
	@echo "$(1): loading, capturing and unloading $(3)"
	@$(SIM_CHECK) --name $(1) --log $(4) --show '^scan-capture: ' \
	  --pass-line '^scan-capture: PASS' --fail-line '$(5)' $(6) -- \
	  $(call sim_run,scan_capture_tb,$(basename $(4)).f,$(SIM_CELL_OPTIONS) +dir=$(2))
endef

# Check the netlist and keep the log of a failing run, which the next run would overwrite
scan-capture: $(call netlist_for,$(CAPTURE_NETLIST)) $(CELL_MODELS)
	$(call capture_reference,scan-capture,$(CAPTURE_DIR),$(CAPTURE_CHAINS),$(CAPTURE_NETLIST))
	$(call capture_netlist,scan-capture,$(CAPTURE_DIR),$(CAPTURE_NETLIST),$(CAPTURE_DIR)/sim.log,^scan-capture: FAIL,--keep-failed $(CAPTURE_KEPT_DIR))

# Hold K2's collar compare at equal, then K2's key compare at differ, each of which must fail on a differing flop.
# Then take a chain list of another stitch, which the chain trace must refuse and which, run without the trace,
# must fail the shift check at the TAP flops. Last, a chain list without a directed register's flop must fail the map.
scan-capture-bad: $(call netlist_for,$(CAPTURE_NETLIST)) $(CELL_MODELS)
	$(call need_file,scan-capture-bad,$(CAPTURE_NETLIST))
	$(call capture_reference,scan-capture-bad,$(CAPTURE_BAD_DIR),$(CAPTURE_CHAINS),$(CAPTURE_NETLIST))
	@python3 $(CAPTURE_FAULT) $(CAPTURE_NETLIST) $(CAPTURE_BAD_DIR)/collar.v --site collar
	$(call capture_netlist,scan-capture-bad,$(CAPTURE_BAD_DIR),$(CAPTURE_BAD_DIR)/collar.v,$(CAPTURE_BAD_DIR)/collar.log,^scan-capture: FAIL$(comma) [1-9][0-9]* of,--expect-fail)
	@python3 $(CAPTURE_FAULT) $(CAPTURE_NETLIST) $(CAPTURE_BAD_DIR)/keycmp.v --site keycmp
	$(call capture_netlist,scan-capture-bad,$(CAPTURE_BAD_DIR),$(CAPTURE_BAD_DIR)/keycmp.v,$(CAPTURE_BAD_DIR)/keycmp.log,^scan-capture: FAIL$(comma) [1-9][0-9]* of,--expect-fail)
	@mkdir -p $(CAPTURE_BAD_DIR)/stale
	@python3 $(CAPTURE_STALE) $(CAPTURE_CHAINS) $(CAPTURE_BAD_DIR)/stale_chains.txt
	@if python3 checks/capture_map.py $(CAPTURE_BAD_DIR)/stale_chains.txt --scope scan_capture_rtl_tb.dut \
	    --module $(CAPTURE_BAD_DIR)/stale/capture_state.sv --table $(CAPTURE_BAD_DIR)/stale/flops.txt \
	    --rtl $(RTL_FILES) --netlist $(CAPTURE_NETLIST) > $(CAPTURE_BAD_DIR)/stale_trace.log; then \
	  echo "scan-capture-bad: FAIL, the chain trace took the stale chain list"; exit 1; \
	fi
	@grep -q 'the two come from different stitches' $(CAPTURE_BAD_DIR)/stale_trace.log || \
	  { cat $(CAPTURE_BAD_DIR)/stale_trace.log; echo "scan-capture-bad: FAIL, the chain trace failed for another reason"; exit 1; }
	@sed -n 1p $(CAPTURE_BAD_DIR)/stale_trace.log
	$(call capture_reference,scan-capture-bad,$(CAPTURE_BAD_DIR)/stale,$(CAPTURE_BAD_DIR)/stale_chains.txt,)
	$(call capture_netlist,scan-capture-bad,$(CAPTURE_BAD_DIR)/stale,$(CAPTURE_NETLIST),$(CAPTURE_BAD_DIR)/stale/sim.log,^scan-capture: FAIL$(comma) [1-9][0-9]* of,--expect-fail \
	  --require '^scan-capture: shift check$(comma) differing flops by clock: .*tck [1-9]')
	@for setting in $(CAPTURE_DIRECTED); do \
	  register=$${setting%%=*}; \
	  python3 $(CAPTURE_DROP) $(CAPTURE_CHAINS) $$register $(CAPTURE_BAD_DIR)/no_directed.txt; status=$$?; \
	  if [ $$status -eq 2 ]; then echo "scan-capture-bad: note, $$register has no flop here, its case is skipped"; continue; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	  if python3 checks/capture_map.py $(CAPTURE_BAD_DIR)/no_directed.txt --scope scan_capture_rtl_tb.dut \
	      --module $(CAPTURE_BAD_DIR)/stale/no_directed.sv --table $(CAPTURE_BAD_DIR)/stale/no_directed_flops.txt \
	      --rtl $(RTL_FILES) --directed $$setting > $(CAPTURE_BAD_DIR)/no_directed.log; then \
	    echo "scan-capture-bad: FAIL, the map took a chain list without $$register"; exit 1; \
	  fi; \
	  grep -q 'has no flop in the chain list' $(CAPTURE_BAD_DIR)/no_directed.log || \
	    { cat $(CAPTURE_BAD_DIR)/no_directed.log; echo "scan-capture-bad: FAIL, the map failed for another reason"; exit 1; }; \
	  sed -n 1p $(CAPTURE_BAD_DIR)/no_directed.log; \
	done
	@echo "scan-capture-bad: PASS, the collar compare stuck at equal, the key compare stuck at differ, and the stale chain list failed, and so did each directed register that has a flop once left out of the list"
