# Back end: detailed placement, clock trees, routing and final views

# The back end starts from the stitched placement; PLACED_STAGE=3_2_place PLACED_TARGET=place starts it earlier
PLACED_STAGE  ?= 3_3_stitch
PLACED_TARGET ?= stitch
PYTHON_EXE    ?= python3
export PLACED_STAGE

FINAL_DIR     := $(RESULTS_DIR)/final
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP     := $(PLATFORM_DIR)/KLayout/asap7.lyt
BACKEND_FILES := $(SDC_FILES) $(SETTINGS) flow/common.tcl $(KIT_LIBS) $(TOOL_FILES)

.PHONY: detail_place cts route clock_eco base base_gds final final_views gds power_sources layout_picture

detail_place: $(PLACED_TARGET)
	$(call run_stage,3_4_detail_place,$(RESULTS_DIR)/$(PLACED_STAGE).odb $(BACKEND_FILES) flow/detail_place.tcl,$(PNR_VERSION) $(NUM_THREADS) $(PLACED_STAGE),\
	  $(RESULTS_DIR)/3_4_detail_place.odb $(RESULTS_DIR)/3_4_detail_place.def,\
	  $(PNR_RUN) flow/detail_place.tcl)

cts: detail_place
	$(call run_stage,4_1_cts,$(RESULTS_DIR)/3_4_detail_place.odb $(BACKEND_FILES) flow/cts.tcl flow/clock_lift.tcl flow/vt_swap.tcl checks/clock_report.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/4_1_cts.odb $(RESULTS_DIR)/4_1_cts.def,\
	  $(PNR_RUN) flow/cts.tcl)

route: cts
	$(call run_stage,5_2_route,$(RESULTS_DIR)/4_1_cts.odb $(BACKEND_FILES) flow/route.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/5_1_global_route.odb $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route.def,\
	  $(PNR_RUN) flow/route.tcl)

clock_eco: route
	$(call run_stage,5_3_clock_eco,$(RESULTS_DIR)/5_2_route.odb $(BACKEND_FILES) flow/clock_eco.tcl flow/clock_lift.tcl checks/clock_report.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/5_3_clock_eco.odb $(RESULTS_DIR)/5_3_clock_eco.def,\
	  $(PNR_RUN) flow/clock_eco.tcl)

final: route clock_eco gds power_sources layout_picture

# The base layout is release 1.2's, which the ECO of release 1.3 starts from
BASE_DIR  := $(RESULTS_DIR)/base
BASE_ODB  ?= $(RESULTS_DIR)/6_1_base.odb
BASE_SPEF ?= $(BASE_DIR)/$(DESIGN).spef

base: clock_eco
	$(call run_stage,6_1_base,$(RESULTS_DIR)/5_3_clock_eco.odb $(BACKEND_FILES) flow/final.tcl checks/clock_report.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/6_1_base.odb $(BASE_DIR)/$(DESIGN).def $(BASE_DIR)/$(DESIGN).v $(BASE_DIR)/$(DESIGN).spef,\
	  $(PNR_RUN) flow/final.tcl)

base_gds: base
	$(call run_stage,6_1_base_gds,$(BASE_DIR)/$(DESIGN).def flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),,\
	  $(BASE_DIR)/$(DESIGN).gds,\
	  $(PYTHON_EXE) flow/stream_gds.py --def $(BASE_DIR)/$(DESIGN).def --lyt $(LAYER_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(PLACE_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	    --empty 'fakeram.*' --out $(BASE_DIR)/$(DESIGN).gds)

# The last edit on the base's routed database: release 1.3's metal-only edit, with the same edit on its synthesis,
# or the grade's timing ECO, which changes no logic
RELEASE_EDIT  ?= eco/release_1_3.tcl
RELEASE_EDITS ?= eco/release_1_3.edits
RELEASE_SYNTH := $(RESULTS_DIR)/1_synth_eco.v

final_views: base
	$(call run_stage,6_5_eco,$(BASE_ODB) $(BASE_SPEF) $(RELEASE_EDIT) $(RELEASE_EDITS) $(BACKEND_FILES) flow/eco.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/6_final.odb $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef,\
	  ECO_START=$(BASE_ODB) ECO_SPEF_SLOW=$(BASE_SPEF) ECO_SPEF_FAST=$(BASE_SPEF) \
	  ECO_EDIT=$(RELEASE_EDIT) $(PNR_RUN) flow/eco.tcl)
	@grep '^eco: ' $(LOG_DIR)/6_5_eco.log | grep -v 'moved from\|taken off\|swapped' | sed 's/^/  /'
	$(if $(RELEASE_EDITS),$(call run_stage,6_5_eco_synth,$(RESULTS_DIR)/1_synth.v $(RELEASE_EDITS) eco/edit_netlist.py flow/settings.tcl,,\
	  $(RELEASE_SYNTH),\
	  python3 eco/edit_netlist.py --synth $(RESULTS_DIR)/1_synth.v --edits $(RELEASE_EDITS) --settings flow/settings.tcl --out $(RELEASE_SYNTH)))

gds: final_views
	$(call run_stage,6_2_gds,$(FINAL_DIR)/$(DESIGN).def flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),,\
	  $(FINAL_DIR)/$(DESIGN).gds,\
	  $(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DIR)/$(DESIGN).def --lyt $(LAYER_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(PLACE_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	    --empty 'fakeram.*' --out $(FINAL_DIR)/$(DESIGN).gds)

power_sources: final_views
	$(call run_stage,6_3_power_sources,$(RESULTS_DIR)/6_final.odb $(SETTINGS) flow/common.tcl flow/power_sources.tcl,$(PNR_VERSION),\
	  $(FINAL_DIR)/power_sources.toml,\
	  $(PNR_RUN) flow/power_sources.tcl)

layout_picture: final_views
	$(call run_stage,6_4_layout_picture,$(FINAL_DIR)/$(DESIGN).def $(SETTINGS) flow/layout_picture.tcl,,\
	  $(FINAL_DIR)/layout.png,\
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_THREADS) flow/layout_picture.tcl)

# Run the clock report on the detailed placement, which has no tree, and expect it to refuse
.PHONY: check-clocks-bad
check-clocks-bad: detail_place
	@if $(CHECK_PNR_RUN) tests/cases/clock_report_without_tree.tcl > $(LOG_DIR)/clock_report_bad.log 2>&1; then \
	  echo "clocks: the report passed a placement without clock trees"; exit 1; \
	elif ! grep -q 'is ideal, so it has no tree' $(LOG_DIR)/clock_report_bad.log; then \
	  tail -n 5 $(LOG_DIR)/clock_report_bad.log; echo "clocks: the report failed for another reason"; exit 1; \
	else \
	  echo "clocks: the report refuses a placement without clock trees"; \
	fi
