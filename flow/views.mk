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

# Thread count of the view and check sessions, which no stamp holds, so it can change without rerunning the layout
VIEWS_THREADS ?= $(CHECK_THREADS)
VIEWS_PNR_RUN  = $(subst -threads $(NUM_THREADS),-threads $(VIEWS_THREADS),$(PNR_RUN))

# Write the models on the sign-off's extraction once it exists, which the integration check compares them with,
# and on the router's extraction before that
SIGNOFF_SPEF_slow := $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_SPEF_fast := $(SIGNOFF_OUT)/parasitics/FF.spef
VIEW_SPEF_slow    ?= $(firstword $(wildcard $(SIGNOFF_SPEF_slow)) $(FINAL_DIR)/$(DESIGN).spef)
VIEW_SPEF_fast    ?= $(firstword $(wildcard $(SIGNOFF_SPEF_fast)) $(FINAL_DIR)/$(DESIGN).spef)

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
	  VIEW_STEP=abstract $(VIEWS_PNR_RUN) flow/views.tcl)
	@VIEW_STEP=lef $(VIEWS_PNR_RUN) flow/views.tcl > $(LOG_DIR)/7_1_abstract_read.log 2>&1 \
	  || { tail -n 15 $(LOG_DIR)/7_1_abstract_read.log; echo "views: FAIL, see $(LOG_DIR)/7_1_abstract_read.log"; exit 1; }
	@grep '^views: ' $(LOG_DIR)/7_1_abstract_read.log

# Mode constraints that stand alone
# OpenROAD resolves each clock's mean-arrival options on the routed layout at both corners, with the part's clk
# period, and the hand-off and model copies take them as words, so that neither sources the sign-off install nor
# reads CLK_PERIOD_PS. It reads the final DEF as sign-off does, because it can't read the router's database schema.
# The router is not used here, since it runs the install's stand-in procs, which leave the lockup latches out and
# picked other ring_clk and tck registers on the same layout.
VIEW_ARRIVAL_INPUTS = $(FINAL_DIR)/$(DESIGN).def $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(SETTINGS) $(KIT_LIBS) \
	$(PLACE_LEFS) $(wildcard constraints/*.sdc constraints/*.tcl) $(SIGNOFF_DIR)/sdc.tcl flow/views_arrival.tcl
VIEW_SDC_HELPER    := $(SIGNOFF_DIR)/sdc.tcl

.PHONY: views-sdc $(addprefix views-sdc-,$(VIEW_MODES))
views-sdc: $(addprefix views-sdc-,$(VIEW_MODES))

$(addprefix views-sdc-,$(VIEW_MODES)): views-sdc-%: views-abstract
	$(call run_stage,7_1_arrival_$*,$(VIEW_ARRIVAL_INPUTS),$(CLK_PERIOD_PS),\
	  $(VIEWS_WORK_DIR)/$*_arrival.tcl,\
	  VIEW_MODE=$* ARRIVAL_LAYOUT=$(FINAL_DIR)/$(DESIGN).def ARRIVAL_TREE=1 ARRIVAL_OUTPUT=$(VIEWS_WORK_DIR)/$*_arrival.tcl \
	  ARRIVAL_SPEF_slow=$(VIEW_SPEF_slow) ARRIVAL_SPEF_fast=$(VIEW_SPEF_fast) \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(VIEWS_THREADS) flow/views_arrival.tcl)
	@grep '^views: .* port delays take' $(LOG_DIR)/7_1_arrival_$*.log
	@tclsh flow/views_sdc.tcl constraints/$*.sdc $(VIEWS_DIR)/sdc/$(DESIGN)_$*.sdc $(VIEWS_WORK_DIR)/$*_model.sdc \
	  $(CLK_PERIOD_PS) $(VIEWS_WORK_DIR)/$*_arrival.tcl $(VIEW_SDC_HELPER)

# Timing read-back, copies and manifest
views: $(addprefix view-,$(VIEW_TIMING))
	@DESIGN=$(DESIGN) VIEW_MODELS="$(VIEW_MODELS)" sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
	  flow/views_liberty.tcl > $(LOG_DIR)/7_3_liberty_read.log 2>&1 \
	  || { cat $(LOG_DIR)/7_3_liberty_read.log; echo "views: FAIL, see $(LOG_DIR)/7_3_liberty_read.log"; exit 1; }
	@grep '^views: ' $(LOG_DIR)/7_3_liberty_read.log
	@for mode in $(VIEW_MODES); do \
	  python3 flow/views_corners.py --slow $(VIEWS_DIR)/$(DESIGN)_$${mode}_slow.lib --fast $(VIEWS_DIR)/$(DESIGN)_$${mode}_fast.lib || exit 1; \
	done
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
	    spef=$(VIEW_SPEF_slow); [ $$corner = fast ] && spef=$(VIEW_SPEF_fast); \
	    view $(VIEWS_DIR)/$(DESIGN)_$$name.lib "write_timing_model on $(RESULTS_DIR)/6_final.odb and $$spef, $$corner corner alone, constraints/$$mode.sdc without set_driving_cell, output and clock tree delays derated and loads counted from the pin by flow/views_model.py"; \
	  done; \
	  for suffix in .gds .v .spef; do view $(VIEWS_DIR)/$(DESIGN)$$suffix "copy of $(FINAL_DIR)/$(DESIGN)$$suffix"; done; \
	  for mode in $(VIEW_MODES); do \
	    view $(VIEWS_DIR)/sdc/$(DESIGN)_$$mode.sdc "constraints/$$mode.sdc with the files it sources inlined, clk at $(CLK_PERIOD_PS) ps and the mean-arrival options of $(FINAL_DIR)/$(DESIGN).def"; \
	  done; \
	} > $(VIEWS_DIR)/$(DESIGN).manifest
	@$(call need_views,$(VIEWS_DIR)/$(DESIGN).manifest) || { echo "views: FAIL"; exit 1; }
	@echo "views: $(words $(VIEW_FILES)) views and the manifest in $(VIEWS_DIR), in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK_DIR)/start) )) s"

# Write each timing view in a session of its own, with one corner loaded
# The writer leaves the derates out of the output and clock tree delays and counts each output's load with its own
# net, so flow/views_model.py derates them and indexes the loads from the pin.
$(addprefix view-,$(VIEW_TIMING)): view-%: views-abstract views-sdc
	$(call run_stage,7_2_timing_$*,$(VIEW_INPUTS) $(VIEW_SPEF_$(word 2,$(subst _, ,$*))) $(KIT_LIBS) $(VIEWS_WORK_DIR)/$(word 1,$(subst _, ,$*))_model.sdc $(PLATFORM_DIR)/setRC.tcl flow/views_model.py,$(PNR_VERSION),\
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib,\
	  VIEW_STEP=timing VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SPEF=$(VIEW_SPEF_$(word 2,$(subst _, ,$*))) $(VIEWS_PNR_RUN) flow/views.tcl \
	  && python3 flow/views_model.py $(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_WORK_DIR)/$(word 1,$(subst _, ,$*))_model.sdc)

# Read back an abstract that lacks pins and a truncated timing view, and check an empty view, each of which must fail
views-bad: views
	@$(call need_views,$(VIEWS_WORK_DIR)/pins.txt) || { echo "views-bad: run make views first"; exit 1; }
	@if VIEWS_DIR=tests/cases/views_bad VIEW_STEP=lef $(VIEWS_PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_bad_abstract.log 2>&1; then \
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
	@if python3 flow/views_corners.py --slow $(VIEWS_DIR)/$(DESIGN)_func_slow.lib --fast $(VIEWS_DIR)/$(DESIGN)_func_slow.lib \
	  > $(LOG_DIR)/views_bad_corners.log 2>&1; then \
	  echo "views-bad: the corner check passed a fast view with the slow clock-to-output"; exit 1; \
	elif ! grep -q 'are as slow as in' $(LOG_DIR)/views_bad_corners.log; then \
	  tail -n 5 $(LOG_DIR)/views_bad_corners.log; echo "views-bad: the corner check failed for another reason"; exit 1; \
	fi
	@mkdir -p $(VIEWS_WORK_DIR)/bad
	@echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]' > $(VIEWS_WORK_DIR)/bad/driver.tcl
	@echo 'source $(abspath $(VIEWS_WORK_DIR))/bad/driver.tcl' > $(VIEWS_WORK_DIR)/bad/mode.sdc
	@if tclsh flow/views_sdc.tcl $(VIEWS_WORK_DIR)/bad/mode.sdc $(VIEWS_WORK_DIR)/bad/handoff.sdc $(VIEWS_WORK_DIR)/bad/model.sdc \
	  $(CLK_PERIOD_PS) $(VIEWS_WORK_DIR)/func_arrival.tcl $(VIEW_SDC_HELPER) > $(LOG_DIR)/views_bad_driver.log 2>&1; then \
	  echo "views-bad: the hand-off constraints kept a sourced file with a driving cell"; exit 1; \
	elif ! grep -q "which the hand-off would need beside it" $(LOG_DIR)/views_bad_driver.log; then \
	  tail -n 5 $(LOG_DIR)/views_bad_driver.log; echo "views-bad: the mode constraints failed for another reason"; exit 1; \
	fi
	@if tclsh flow/views_sdc.tcl $(VIEWS_SDC_CASES)/environment.sdc $(VIEWS_WORK_DIR)/bad/environment.sdc \
	  $(VIEWS_WORK_DIR)/bad/environment_model.sdc $(CLK_PERIOD_PS) $(VIEWS_WORK_DIR)/func_arrival.tcl $(VIEW_SDC_HELPER) \
	  > $(LOG_DIR)/views_bad_environment.log 2>&1; then \
	  echo "views-bad: the hand-off constraints kept a test of the environment"; exit 1; \
	elif ! grep -q "reads the environment" $(LOG_DIR)/views_bad_environment.log; then \
	  tail -n 5 $(LOG_DIR)/views_bad_environment.log; echo "views-bad: the mode constraints failed for another reason"; exit 1; \
	fi
	@mkdir -p $(HANDOFF_DIR)/bad
	@for name in $(HANDOFF_BAD_CASES); do \
	  expected=$$(python3 $(VIEWS_SDC_CASES)/bad_handoff.py --case $$name --period $(HANDOFF_BAD_PERIOD) \
	    $(VIEWS_DIR)/sdc/$(DESIGN)_func.sdc $(HANDOFF_DIR)/bad/$(DESIGN)_func_$$name.sdc) || exit 1; \
	  if $(HANDOFF_CHECK) --mode func --sdc $(HANDOFF_DIR)/bad/$(DESIGN)_func_$$name.sdc --drivers $(HANDOFF_DRIVER) \
	    --work $(HANDOFF_DIR)/bad > $(LOG_DIR)/views_bad_handoff_$$name.log 2>&1; then \
	    echo "views-bad: the hand-off check passed $(HANDOFF_DIR)/bad/$(DESIGN)_func_$$name.sdc"; exit 1; \
	  elif ! grep -q -F -- "$$expected" $(LOG_DIR)/views_bad_handoff_$$name.log; then \
	    tail -n 5 $(LOG_DIR)/views_bad_handoff_$$name.log; echo "views-bad: the hand-off check failed on $$name for another reason"; exit 1; \
	  fi; \
	  grep -m 1 -F -- "$$expected" $(LOG_DIR)/views_bad_handoff_$$name.log; \
	done
	@echo "views-bad: the read-backs refuse an abstract without its pins and a truncated timing view, the check an empty view,"
	@echo "views-bad: the corner check a fast view with the slow clock-to-output, the mode constraints a file sourced by its"
	@echo "views-bad: own path and a test of the environment, and the hand-off check a source line, the clk period of"
	@echo "views-bad: $(HANDOFF_BAD_PERIOD) ps, the CLK_PERIOD_PS test and a proc that the file does not define"

# Hand-off constraints as the chip team reads them: the timer alone on the hand-off netlist, without CLK_PERIOD_PS
# and with the sign-off install out of reach, held to the part's clock periods, port delays, bounds and drivers.
# The model copies follow the same rules without their drivers.
HANDOFF_DIR     := $(VIEWS_WORK_DIR)/handoff
HANDOFF_DRIVER  := BUFx4_ASAP7_75t_R
HANDOFF_CHECK    = env -u CLK_PERIOD_PS python3 flow/views_handoff.py --netlist $(VIEWS_DIR)/$(DESIGN).v \
	--design-json $(DESIGN_JSON) --hide $(SIGNOFF_DIR) --references pins

# Bad cases: edits of the func hand-off file, each of which tests/cases/views_sdc/bad_handoff.py makes and names the
# message that the check must give. The period case takes the other part's clk period.
VIEWS_SDC_CASES    := tests/cases/views_sdc
HANDOFF_BAD_PERIOD := $(if $(filter 1176,$(CLK_PERIOD_PS)),1000,1176)
HANDOFF_BAD_CASES  := source period environment undefined

.PHONY: views-handoff $(addprefix views-handoff-,$(VIEW_MODES))
views-handoff: $(addprefix views-handoff-,$(VIEW_MODES))

$(addprefix views-handoff-,$(VIEW_MODES)): views-handoff-%: views
	@$(HANDOFF_CHECK) --mode $* --sdc $(VIEWS_DIR)/sdc/$(DESIGN)_$*.sdc --drivers $(HANDOFF_DRIVER) --work $(HANDOFF_DIR)
	@$(HANDOFF_CHECK) --mode $* --sdc $(VIEWS_WORK_DIR)/$*_model.sdc --drivers none --work $(HANDOFF_DIR)


# Integration check: a top with registers on every port, timed through each view and compared port by port with the
# flat block on the sign-off's parasitics
CHECK_DIR       ?= build/views_check
CHECK_TOP       := tests/cases/integration_top
CHECK_LISTED    ?= $(CHECK_TOP)/listed_differences.tsv
CHECK_SPEF_slow := $(SIGNOFF_SPEF_slow)
CHECK_SPEF_fast := $(SIGNOFF_SPEF_fast)
CHECK_FLAT_INPUTS = $(FINAL_DIR)/$(DESIGN).v $(wildcard constraints/*.sdc constraints/*.tcl) flow/settings.tcl \
	flow/views_flat.tcl $(KIT_LIBS) $(SIGNOFF_DIR)/sdc.tcl

# The tolerance covers the view's tables, which lump each pin's net into one capacitance and interpolate between
# 3 loads and 8 slews. Every driver of the top takes its delay and slew into the routed port, so it adds nothing.
VIEWS_TOLERANCE ?= 30
BUMP_PITCH      := $(shell sed -n 's/^set bump_pitch *//p' flow/settings.tcl)

.PHONY: views-check views-check-bad views-check-signoff views-check-top $(addprefix views-flat-,$(VIEW_TIMING)) \
	$(addprefix views-top-,$(VIEW_TIMING))

# Stop unless the sign-off's parasitics belong to the layout of the views
views-check-signoff:
	@python3 -c 'import hashlib, json, sys; \
	  inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(0 if inputs.get(sys.argv[2]) == digest else "views-check: FAIL, the sign-off in " + sys.argv[1] + " ran on another " + sys.argv[2])' \
	  $(SIGNOFF_OUT)/report.json $(FINAL_DIR)/$(DESIGN).def
	@echo "views-check: the sign-off in $(SIGNOFF_OUT) ran on this $(FINAL_DIR)/$(DESIGN).def"

# Time the flat block in each mode and corner on the sign-off's parasitics, kept while their content is the same
$(addprefix views-flat-,$(VIEW_TIMING)): views-flat-%:
	@test -s $(CHECK_SPEF_$(word 2,$(subst _, ,$*))) || { echo "views-check: FAIL, $(CHECK_SPEF_$(word 2,$(subst _, ,$*))) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(call run_stage,7_4_flat_$*,$(CHECK_FLAT_INPUTS) $(CHECK_SPEF_$(word 2,$(subst _, ,$*))),,\
	  $(CHECK_DIR)/flat_$*.tsv,\
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) CHECK_SPEF=$(CHECK_SPEF_$(word 2,$(subst _, ,$*))) \
	  CHECK_OUTPUT=$(CHECK_DIR)/flat_$*.tsv CHECK_KIT=$(CHECK_DIR)/kit_$* sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views_flat.tcl)

# Build the top from the abstract and time it with each view and the hand-off constraints, which it reads without
# CLK_PERIOD_PS: (1) view name, (2) view file, (3) output folder, (4) folder of the flat timing, the check's own by default
define time_top
	VIEW_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1))) CHECK_VIEW=$(2) \
	  CHECK_LEF=$(VIEWS_DIR)/$(DESIGN).lef CHECK_SDC=$(VIEWS_DIR)/sdc/$(DESIGN)_$(word 1,$(subst _, ,$(1))).sdc \
	  CHECK_FLAT=$(or $(4),$(CHECK_DIR))/flat_$(1).tsv CHECK_TOP_DIR=$(CHECK_DIR)/top CHECK_OUTPUT=$(3)/top_$(1).tsv \
	  env -u CLK_PERIOD_PS $(OPENROAD) -exit -no_splash -no_init -threads $(VIEWS_THREADS) $(CHECK_TOP)/top.tcl > $(3)/top_$(1).log 2>&1 \
	  || { tail -n 15 $(3)/top_$(1).log; echo "views-check: FAIL, see $(3)/top_$(1).log"; exit 1; }; \
	  grep '^views-check: ' $(3)/top_$(1).log | tail -n 1
endef

# Build the top after the abstract, which a parallel run may be writing
views-check-top: views-abstract
	@mkdir -p $(CHECK_DIR)/top
	@python3 $(CHECK_TOP)/make_top.py --lef $(VIEWS_DIR)/$(DESIGN).lef --macro $(DESIGN) \
	  --netlist $(CHECK_DIR)/top/integration_top.v --ports $(CHECK_DIR)/top/ports.tsv

# Time the top with one view against its own flat run
$(addprefix views-top-,$(VIEW_TIMING)): views-top-%: views views-check-top views-flat-%
	@$(call time_top,$*,$(VIEWS_DIR)/$(DESIGN)_$*.lib,$(CHECK_DIR))

views-check: views-handoff $(addprefix views-top-,$(VIEW_TIMING)) views-check-signoff
	@python3 flow/views_notes.py --lef $(VIEWS_DIR)/$(DESIGN).lef --macro $(DESIGN) --power signoff/$(DESIGN).power.toml \
	  --bump-pitch $(BUMP_PITCH) --check-dir $(CHECK_DIR)
	@python3 flow/views_compare.py --flat-dir $(CHECK_DIR) --top-dir $(CHECK_DIR) --views $(VIEW_TIMING) \
	  --tolerance $(VIEWS_TOLERANCE) --listed $(CHECK_LISTED) --table $(CHECK_DIR)/slack.rst

# Slow one arc of a view by 40 ps and expect the comparison to fail on that port, and take the early driver
# delays out of a flat table and expect the top to stop
CHECK_BAD_DIR := $(CHECK_DIR)/bad
views-check-bad: views views-check-top views-flat-func_slow views-flat-shift_slow
	@mkdir -p $(CHECK_BAD_DIR)
	@python3 $(CHECK_TOP)/slow_arc.py $(VIEWS_DIR)/$(DESIGN)_func_slow.lib $(CHECK_BAD_DIR)/$(DESIGN)_func_slow.lib rsp_valid 40
	@$(call time_top,func_slow,$(CHECK_BAD_DIR)/$(DESIGN)_func_slow.lib,$(CHECK_BAD_DIR))
	@if python3 flow/views_compare.py --flat-dir $(CHECK_DIR) --top-dir $(CHECK_BAD_DIR) --views func_slow \
	  --tolerance $(VIEWS_TOLERANCE) --listed $(CHECK_LISTED) --table $(CHECK_BAD_DIR)/slack.rst > $(CHECK_BAD_DIR)/compare.log 2>&1; then \
	  echo "views-check-bad: the comparison passed a view with a slow arc"; exit 1; \
	elif ! grep -q 'rsp_valid setup reads' $(CHECK_BAD_DIR)/compare.log; then \
	  tail -n 5 $(CHECK_BAD_DIR)/compare.log; echo "views-check-bad: the comparison failed for another reason"; exit 1; \
	fi
	@grep 'rsp_valid setup reads' $(CHECK_BAD_DIR)/compare.log
	@awk -F '\t' -v OFS='\t' '$$1 == "driver" { $$4 = "none"; $$6 = "none" } { print }' \
	  $(CHECK_DIR)/flat_shift_slow.tsv > $(CHECK_BAD_DIR)/flat_shift_slow.tsv
	@if ( $(call time_top,shift_slow,$(VIEWS_DIR)/$(DESIGN)_shift_slow.lib,$(CHECK_BAD_DIR),$(CHECK_BAD_DIR)) ) \
	  > $(CHECK_BAD_DIR)/drivers.log 2>&1; then \
	  echo "views-check-bad: the top ran with flat timing that lacks the early driver delays"; exit 1; \
	elif ! grep -q 'but gives no driver delay for it' $(CHECK_BAD_DIR)/top_shift_slow.log; then \
	  tail -n 5 $(CHECK_BAD_DIR)/top_shift_slow.log; echo "views-check-bad: the top failed for another reason"; exit 1; \
	fi
	@grep -o -m 1 'views-check: .* but gives no driver delay for it' $(CHECK_BAD_DIR)/top_shift_slow.log
	@echo "views-check-bad: the comparison refuses a view with one arc 40 ps slow, and the top flat timing without its early driver delays"
