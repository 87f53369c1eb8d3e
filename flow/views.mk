# Hand-off views of the routed block

VIEWS_DIR      := $(RESULTS_DIR)/views
VIEWS_WORK_DIR := $(RESULTS_DIR)/views_work
VIEW_MODES     := func shift capture bist
VIEW_CORNERS   := slow fast
VIEW_TIMING    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_MODELS    := $(foreach view,$(VIEW_TIMING),$(VIEWS_DIR)/$(DESIGN)_$(view).lib)
VIEW_SDCS      := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(DESIGN)_$(mode).sdc)
VIEW_COPIES    := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef)
VIEW_FILES     := $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDCS)
VIEW_INPUTS    := $(RESULTS_DIR)/6_final.odb $(SETTINGS) flow/common.tcl flow/views.tcl $(TOOL_FILES)
export VIEWS_DIR VIEWS_WORK_DIR

# The views start from the streamed layout; VIEWS_AFTER= takes the routed files as they stand
VIEWS_AFTER ?= gds

.PHONY: views views-abstract views-bad $(addprefix view-,$(VIEW_TIMING))

# Check that every named view exists and holds data: (1) files
need_views = missing=0; for file in $(1); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; missing=1; }; \
	done; [ $$missing = 0 ]

# Abstract, its read-back and the mode constraints
views-abstract: $(VIEWS_AFTER)
	@mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_WORK_DIR)
	@date +%s > $(VIEWS_WORK_DIR)/start
	$(call run_stage,7_1_abstract,$(VIEW_INPUTS),$(PNR_VERSION),\
	  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_WORK_DIR)/pins.txt,\
	  VIEW_STEP=abstract $(PNR_RUN) flow/views.tcl)
	@VIEW_STEP=lef $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/7_1_abstract_read.log 2>&1 \
	  || { tail -n 15 $(LOG_DIR)/7_1_abstract_read.log; echo "views: FAIL, see $(LOG_DIR)/7_1_abstract_read.log"; exit 1; }
	@grep '^views: ' $(LOG_DIR)/7_1_abstract_read.log
	@for mode in $(VIEW_MODES); do \
	  tclsh flow/views_sdc.tcl constraints/$$mode.sdc $(VIEWS_DIR)/sdc/$(DESIGN)_$$mode.sdc \
	    $(VIEWS_WORK_DIR)/$${mode}_model.sdc || exit 1; \
	done

# Timing read-back, copies and manifest
views: $(addprefix view-,$(VIEW_TIMING))
	@DESIGN=$(DESIGN) VIEW_MODELS="$(VIEW_MODELS)" sta -no_init -no_splash -exit -threads $(NUM_THREADS) \
	  flow/views_liberty.tcl > $(LOG_DIR)/7_3_liberty_read.log 2>&1 \
	  || { cat $(LOG_DIR)/7_3_liberty_read.log; echo "views: FAIL, see $(LOG_DIR)/7_3_liberty_read.log"; exit 1; }
	@grep '^views: ' $(LOG_DIR)/7_3_liberty_read.log
	@for suffix in .gds .v .spef; do cp -p $(FINAL_DIR)/$(DESIGN)$$suffix $(VIEWS_DIR)/ || exit 1; done
	@$(call need_views,$(VIEW_FILES)) || { echo "views: FAIL"; exit 1; }
	@{ echo "# $(DESIGN) hand-off views, written by make views"; \
	  echo "commit $$(git rev-parse --short HEAD)"; \
	  if [ -n "$$(git --no-optional-locks status --porcelain --untracked-files=no)" ]; then \
	    echo "note: the work tree had uncommitted changes"; fi; \
	  echo; \
	  printf '%-34s %11s  %s\n' view bytes source; \
	  view() { printf '%-34s %11s  %s\n' "$${1#$(VIEWS_DIR)/}" "$$(stat -c %s $$1)" "$$2"; }; \
	  view $(VIEWS_DIR)/$(DESIGN).lef "write_abstract_lef -bloat_occupied_layers on $(RESULTS_DIR)/6_final.odb"; \
	  for name in $(VIEW_TIMING); do \
	    mode=$${name%_*}; corner=$${name#*_}; \
	    view $(VIEWS_DIR)/$(DESIGN)_$$name.lib "write_timing_model on $(RESULTS_DIR)/6_final.odb and $(FINAL_DIR)/$(DESIGN).spef, $$corner corner alone, constraints/$$mode.sdc without set_driving_cell"; \
	  done; \
	  for suffix in .gds .v .spef; do view $(VIEWS_DIR)/$(DESIGN)$$suffix "copy of $(FINAL_DIR)/$(DESIGN)$$suffix"; done; \
	  for mode in $(VIEW_MODES); do \
	    view $(VIEWS_DIR)/sdc/$(DESIGN)_$$mode.sdc "constraints/$$mode.sdc with the files it sources inlined"; \
	  done; \
	} > $(VIEWS_DIR)/$(DESIGN).manifest
	@$(call need_views,$(VIEWS_DIR)/$(DESIGN).manifest) || { echo "views: FAIL"; exit 1; }
	@echo "views: $(words $(VIEW_FILES)) views and the manifest in $(VIEWS_DIR), in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK_DIR)/start) )) s"

# Write each timing view in a session of its own, with one corner loaded
$(addprefix view-,$(VIEW_TIMING)): view-%: views-abstract
	$(call run_stage,7_2_timing_$*,$(VIEW_INPUTS) $(FINAL_DIR)/$(DESIGN).spef $(KIT_LIBS) $(VIEWS_WORK_DIR)/$(word 1,$(subst _, ,$*))_model.sdc $(SIGNOFF_DIR)/sdc.tcl $(PLATFORM_DIR)/setRC.tcl,$(PNR_VERSION),\
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib,\
	  VIEW_STEP=timing VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_RUN) flow/views.tcl)

# Read back an abstract that lacks pins and a truncated timing view, and check an empty view, each of which must fail
views-bad:
	@$(call need_views,$(VIEWS_WORK_DIR)/pins.txt) || { echo "views-bad: run make views first"; exit 1; }
	@if VIEWS_DIR=tests/cases/views_bad VIEW_STEP=lef $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_bad_abstract.log 2>&1; then \
	  echo "views-bad: the read-back passed an abstract without its pins"; exit 1; \
	elif ! grep -q 'disagrees with the layout' $(LOG_DIR)/views_bad_abstract.log; then \
	  tail -n 5 $(LOG_DIR)/views_bad_abstract.log; echo "views-bad: the abstract read-back failed for another reason"; exit 1; \
	fi
	@if DESIGN=$(DESIGN) VIEW_MODELS=tests/cases/views_bad/kvs_slice_truncated.lib sta -no_init -no_splash -exit \
	  flow/views_liberty.tcl > $(LOG_DIR)/views_bad_liberty.log 2>&1; then \
	  echo "views-bad: the read-back passed a truncated timing view"; exit 1; \
	elif ! grep -q 'does not read' $(LOG_DIR)/views_bad_liberty.log; then \
	  tail -n 5 $(LOG_DIR)/views_bad_liberty.log; echo "views-bad: the timing read-back failed for another reason"; exit 1; \
	fi
	@if ( $(call need_views,tests/cases/views_bad/empty.lib) ) > $(LOG_DIR)/views_bad_empty.log 2>&1; then \
	  echo "views-bad: the check passed an empty view"; exit 1; \
	fi
	@echo "views-bad: the read-backs refuse an abstract without its pins and a truncated timing view, and the check an empty view"

