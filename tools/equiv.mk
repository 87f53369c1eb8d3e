# Equivalence of the layout netlist and the RTL

# The last netlist of the flow, and the target that makes it
EQUIV_STAGE  ?= 3_2_place
EQUIV_AFTER  ?= place
EQUIV_PORTS_REMOVED ?= scan_out
EQUIV_CONSTANTS     ?= scan_en=0
EQUIV_RESETS        ?=
EQUIV_BUDGET_S      ?= 900
# A flipped gate took 701 and 851 s to find in CI (at fcabfc0 and a997b24), and under a load of about 20 on
# 15 cores the search ran out of its share at 794 s (INCONCLUSIVE, exit 2), so the bad case has a budget of its own.
EQUIV_BAD_BUDGET_S  ?= 1800
EQUIV_MUTATION      ?= tests/cases/equiv/flip_gate.py
EQUIV_RTL_FILES     ?= $(RTL_FILES)

EQUIV_NETLIST := $(RESULTS_DIR)/$(EQUIV_STAGE).v

# Libraries of synthesis, read from the flow settings
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [join [concat $$slow_libs $$macro_libs]]' | tclsh)

# Write the reference and the job, and run the check in the resolved folder
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so build/ is resolved
# and the inputs go one folder below the job.
# (1) folder, (2) netlist, (3) verdict and (4) exit status expected
define equiv_check
	@folder=$$(realpath -m $(1)); \
	rm -rf $$folder && mkdir -p $$folder/in || exit 1; \
	libs="$(EQUIV_LIBS)"; \
	[ -n "$$libs" ] || { echo "equiv: no libraries in flow/settings.tcl"; exit 1; }; \
	echo "equiv: reference of $(DESIGN) from the RTL"; \
	$(SYNTH_EXE) ref --top $(DESIGN) $$(for lib in $$libs; do echo --lib $$lib; done) \
	  $(foreach port,$(EQUIV_PORTS_REMOVED),--remove-port $(port)) --threads $(NUM_THREADS) \
	  --findings $$folder/in/ref.findings -o $$folder/in/ref.v $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  $(EQUIV_RTL_FILES) > $$folder/ref.log 2>&1 \
	  || { tail -n 20 $$folder/ref.log; echo "equiv: the reference failed, see $$folder/ref.log"; exit 1; }; \
	[ -f $(SYNTH_GUIDES) ] || { echo "equiv: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }; \
	cp -r $(SYNTH_STAGES) $$folder/in/stages || exit 1; \
	python3 tools/equiv_job.py job --hints in/stages --netlist $(2) --folder $$folder --top $(DESIGN) --design $(DESIGN_JSON) \
	  $$(for lib in $$libs; do echo --lib $$lib; done) \
	  $(foreach port,$(EQUIV_PORTS_REMOVED),--remove-port $(port)) \
	  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	  $(foreach reset,$(EQUIV_RESETS),--reset $(reset)) \
	  --threads $(NUM_THREADS) --budget $(EQUIV_BUDGET_S) || exit 1; \
	echo "equiv: checking, log in $$folder/eqcheck.out"; \
	start=$$(date +%s); \
	( cd $$folder && $(EQUIV_EXE) --config job.yaml ) > $$folder/eqcheck.out 2>&1; \
	status=$$?; \
	echo "equiv: $(EQUIV_EXE) exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 tools/equiv_job.py verdict --folder $$folder --status $$status --expect $(3) --expect-status $(4) || { tail -n 5 $$folder/eqcheck.out; exit 1; }
endef

.PHONY: netlist equiv equiv-bad

# Netlist of the last layout stage, without the taps
netlist: $(EQUIV_AFTER)
	$(call run_stage,$(EQUIV_STAGE)_netlist,$(RESULTS_DIR)/$(EQUIV_STAGE).odb $(SETTINGS) flow/write_netlist.tcl flow/common.tcl $(KIT_LIBS) $(TOOL_FILES),$(PNR_VERSION),\
	  $(EQUIV_NETLIST),\
	  NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$(EQUIV_NETLIST) $(PNR_RUN) flow/write_netlist.tcl)

# Prove the netlist equal to the RTL; only a proof passes
equiv: netlist
	$(call equiv_check,$(RESULTS_DIR)/equiv,$(EQUIV_NETLIST),EQUIVALENT,0)
	@echo "equiv: $(EQUIV_STAGE) netlist proved equal to the RTL"

# Check a netlist with one gate flipped; only a difference found passes
equiv-bad: EQUIV_BUDGET_S = $(EQUIV_BAD_BUDGET_S)
equiv-bad: netlist
	@mkdir -p $(RESULTS_DIR)/equiv_bad
	@python3 $(EQUIV_MUTATION) $(EQUIV_NETLIST) $(RESULTS_DIR)/equiv_bad/mutant.v
	$(call equiv_check,$(RESULTS_DIR)/equiv_bad/check,$(RESULTS_DIR)/equiv_bad/mutant.v,NOT-EQUIVALENT,1)
	@echo "equiv-bad: the flipped gate was found"
