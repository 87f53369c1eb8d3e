# kvs_slice implementation flow

.DEFAULT_GOAL := all

DESIGN       := kvs_slice
NUM_THREADS  ?= 7
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff

# Part to build: kvs_slice, the 850 MHz part, or kvs_slice_1g, the 1 GHz grade
PART      ?= kvs_slice
PART_MAKE := flow/parts/$(PART).mk
ifeq ($(wildcard $(PART_MAKE)),)
$(error no part $(PART): $(PART_MAKE) is missing)
endif
include $(PART_MAKE)
SDC_FILE     ?= constraints/flow.sdc
SDC_FILES    ?= $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
OPENROAD     ?= openroad
FLOW_SETTINGS ?=

# A trial of other settings (FLOW_SETTINGS) builds beside the part in a folder of its own
VARIANT     ?=
RESULTS_DIR := build/$(PART)$(if $(VARIANT),_$(VARIANT))
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR     := $(RESULTS_DIR)/logs
KIT_DIR     := build/kit

include tools/tools.mk

# Threads of one check session, which no stage stamp holds, so checks can run side by side without rerunning the layout
CHECK_THREADS ?= $(NUM_THREADS)
CHECK_PNR_RUN  = $(subst -threads $(NUM_THREADS),-threads $(CHECK_THREADS),$(PNR_RUN))

# Bad cases call make through this name, so that make -n prints the call rather than running it dry, which the
# case would read as a pass of its bad input
CASE_MAKE = $(MAKE) --no-print-directory

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Defines of the design file, which the synthesis reads with the RTL
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DESIGN_JSON) 2>/dev/null)

export DESIGN PART NUM_THREADS PLATFORM_DIR SIGNOFF_DIR SDC_FILE RTL_FILES RTL_DEFINES FLOW_SETTINGS CLK_PERIOD_PS
export RESULTS_DIR REPORTS_DIR KIT_DIR

SETTINGS   := flow/settings.tcl flow/parts/$(PART).tcl $(FLOW_SETTINGS)
KIT_LIBS   := $(KIT_DIR)/fakeram7_256x256.lib $(KIT_DIR)/fakeram_256x64.lib $(KIT_DIR)/fakeram_256x128.lib
PLACE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Sum the named files and words
inputs_md5 = { md5sum $(1) && echo '$(2)'; } | md5sum | cut -c1-32

# Run a stage unless its stamp holds the sum of its inputs and its outputs exist
# (1) stage, (2) input files, (3) settings words, (4) outputs, (5) command
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@sum=$$($(call inputs_md5,$(2),$(3))) || exit 1; \
	if [ "$$sum" = "$$(cat $(RESULTS_DIR)/$(1).md5 2>/dev/null)" ] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(RESULTS_DIR)/$(1).md5; \
	  echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(5) ) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo $$sum > $(RESULTS_DIR)/$(1).md5; \
	    grep -E '^(kit|unit_counts|constraints|floorplan|macros|power grid|supplies|scan|place|picture): ' $(LOG_DIR)/$(1).log | sed 's/^/  /'; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(LOG_DIR)/$(1).log; echo "$(1): FAILED, see $(LOG_DIR)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: all kit base-sources synth floorplan place picture clean

all: picture

kit:
	$(call run_stage,0_kit,flow/kit.tcl $(SETTINGS) $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib,$(KIT_DIR),$(KIT_LIBS),\
	  tclsh flow/kit.tcl)

# A part whose base layers come before a metal-only edit names the edit's patch (BASE_PATCH), and synthesis then
# reads rtl/ with the patch taken out. A part without one reads rtl/ as it is.
BASE_SOURCES   := $(RESULTS_DIR)/base_sources
ifneq ($(BASE_PATCH),)
BASE_RTL_FILES  = $(addprefix $(BASE_SOURCES)/,$(RTL_FILES))
BASE_SOURCES_RUN = rm -rf $(BASE_SOURCES) && mkdir -p $(BASE_SOURCES) && cp -r rtl $(BASE_SOURCES)/ && \
  { patch -s -R -d $(BASE_SOURCES) -p1 -i $(CURDIR)/$(BASE_PATCH) || { echo "synth: $(BASE_PATCH) does not come out of rtl/"; exit 1; }; } && \
  echo "synth: rtl/ without $(BASE_PATCH) in $(BASE_SOURCES)"
else
BASE_RTL_FILES  = $(RTL_FILES)
BASE_SOURCES_RUN = echo "synth: rtl/ as it is, with the defines $(or $(RTL_DEFINES),none)"
endif

base-sources:
	@$(BASE_SOURCES_RUN)

synth: kit
	$(call run_stage,1_synth,$(DESIGN_JSON) $(RTL_FILES) $(BASE_PATCH) $(SDC_FILES) $(SETTINGS) $(KIT_LIBS) $(TOOL_FILES) flow/unit_counts.py,$(SYNTH_VERSION) $(RTL_FILES) $(RTL_DEFINES),\
	  $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/synth_by_unit.txt $(SYNTH_GUIDES),\
	  $(BASE_SOURCES_RUN) && RTL_FILES="$(BASE_RTL_FILES)" $(SYNTH_RUN) && \
	  python3 flow/unit_counts.py $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/synth_by_unit.txt $(PLACE_LEFS))

floorplan: synth
	$(call run_stage,2_1_floorplan,$(RESULTS_DIR)/1_synth.v $(SDC_FILES) $(SETTINGS) flow/floorplan.tcl flow/common.tcl $(KIT_LIBS) $(TOOL_FILES),$(PNR_VERSION),\
	  $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_1_floorplan.def,\
	  $(PNR_RUN) flow/floorplan.tcl)
	$(call run_stage,2_2_pdn,$(RESULTS_DIR)/2_1_floorplan.odb $(SETTINGS) flow/pdn.tcl flow/common.tcl $(TOOL_FILES),$(PNR_VERSION),\
	  $(RESULTS_DIR)/2_2_pdn.odb $(RESULTS_DIR)/2_2_pdn.def,\
	  $(PNR_RUN) flow/pdn.tcl)

place: floorplan
	$(call run_stage,3_1_scan,$(RESULTS_DIR)/2_2_pdn.odb $(SETTINGS) flow/scan_swap.tcl flow/common.tcl $(TOOL_FILES),$(PNR_VERSION),\
	  $(RESULTS_DIR)/3_1_scan.odb $(RESULTS_DIR)/3_1_scan.def,\
	  $(PNR_RUN) flow/scan_swap.tcl)
	$(call run_stage,3_2_place,$(RESULTS_DIR)/3_1_scan.odb $(SDC_FILES) $(SETTINGS) flow/place.tcl flow/spares.tcl flow/common.tcl $(KIT_LIBS) $(TOOL_FILES),$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/3_2_place.odb $(RESULTS_DIR)/3_2_place.def $(REPORTS_DIR)/place_setup.rpt,\
	  $(PNR_RUN) flow/place.tcl)

picture: place
	$(call run_stage,3_3_picture,$(RESULTS_DIR)/3_2_place.def flow/picture.tcl $(SETTINGS),,\
	  $(RESULTS_DIR)/place.png,\
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_THREADS) flow/picture.tcl)

clean:
	rm -rf $(RESULTS_DIR) $(KIT_DIR)

# Later stages
include flow/scan.mk
include flow/backend.mk
EQUIV_STAGE := 3_3_stitch
EQUIV_AFTER := stitch
# The stitched netlist is release 1.2's, so its reference is rtl/ without release 1.3's change
EQUIV_RTL_FILES = $(BASE_RTL_FILES)
equiv equiv-bad: base-sources
include tools/equiv.mk

# The stitched netlist with release 1.3's edit, which the checks that hold a netlist to rtl/ take
# A part without a base patch is rtl/ as it is, so they take its stitched netlist.
STITCH_ECO_NETLIST := $(RESULTS_DIR)/3_3_stitch_eco.v
ifneq ($(BASE_PATCH),)
CAPTURE_NETLIST    ?= $(STITCH_ECO_NETLIST)
SCAN_NETLIST       ?= $(STITCH_ECO_NETLIST)
BIST_NETLIST       ?= $(STITCH_ECO_NETLIST)
LOCK_NETLIST       ?= $(STITCH_ECO_NETLIST)
endif

.PHONY: stitch-eco
stitch-eco: netlist
	$(call run_stage,3_3_stitch_eco,$(EQUIV_NETLIST) $(RELEASE_EDITS) eco/edit_netlist.py flow/settings.tcl,,\
	  $(STITCH_ECO_NETLIST),\
	  python3 eco/edit_netlist.py --synth $(EQUIV_NETLIST) --edits $(RELEASE_EDITS) --settings flow/settings.tcl --out $(STITCH_ECO_NETLIST))
include model/model.mk

# Continuous integration: sign-off of the sources and bench, then the flow through global placement
SIGNOFF_CONFIG := signoff/$(PART).toml
CI_DIR         ?= build/ci

.PHONY: ci ci-function ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: stitch
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_3_stitch.def --out $(CI_DIR)/early

ci: ci-function picture check-floorplan check-floorplan-bad equiv equiv-bad ci-early checks checks-bad ci-grade
	@echo "ci: every step passed"

# The 1 GHz grade: the sign-off of its sources, bench, coverage and mutants, its flow through scan stitching with
# the floorplan and scan check, the equivalence of its stitched netlist with rtl/ and its early sign-off
.PHONY: ci-grade
ci-grade:
	$(CASE_MAKE) PART=kvs_slice_1g ci-function picture check-floorplan equiv ci-early
	@echo "ci-grade: every step of the 1 GHz grade passed"

include checks/checks.mk
include checks/lock.mk
include checks/power.mk
include checks/ir_place.mk
include checks/timing.mk
include checks/route_usage.mk
include checks/unit_regions.mk
include checks/bus_length.mk
include checks/atpg.mk
include checks/atspeed_patterns.mk
include flow/signoff.mk

# The README's picture, from the routed layout picture of the final stage
.PHONY: readme-picture
readme-picture: final
	convert $(RESULTS_DIR)/final/layout.png -resize 900x -colors 64 doc/images/layout.png
include flow/views.mk
