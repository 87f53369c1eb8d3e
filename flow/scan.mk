# Scan stitching and the floorplan and scan target check

.PHONY: stitch check-floorplan check-floorplan-bad

stitch: place
	$(call run_stage,3_3_stitch,$(RESULTS_DIR)/3_2_place.odb $(SDC_FILES) $(SETTINGS) flow/scan_stitch.tcl flow/common.tcl $(KIT_LIBS) $(TOOL_FILES),$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/3_3_stitch.odb $(RESULTS_DIR)/3_3_stitch.def $(RESULTS_DIR)/scan_chains.txt $(REPORTS_DIR)/scan_chains.rpt,\
	  $(PNR_RUN) flow/scan_stitch.tcl)

# Check the stitched design unless another DEF is named, such as a routed one
CHECK_DEF    ?= $(RESULTS_DIR)/3_3_stitch.def
CHECK_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --settings flow/settings.tcl \
	--limits signoff/$(PART).limits.toml --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def

check-floorplan: stitch
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --chains $(CHECK_CHAINS)

# Run the check on bad copies of the stitched design and bad settings, each of which must fail
check-floorplan-bad: stitch
	python3 tests/floorplan_cases.py --check "$(FLOORPLAN_CHECK)" --def $(RESULTS_DIR)/3_3_stitch.def \
	  --chains $(RESULTS_DIR)/scan_chains.txt --out $(RESULTS_DIR)/floorplan_cases
