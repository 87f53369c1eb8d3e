# Metal-only ECO on a routed database, in a build folder of its own

# The trial patches a copy of the sources and edits a copy of the routed database; main's build stays as it is
ECO_NAME     ?= trial
ECO_EDIT     ?= eco/$(ECO_NAME).tcl
ECO_PATCH    ?= eco/trial.patch

# Start from the layout and synthesis of make final and the parasitics of make signoff-run
ECO_START       ?= build/$(DESIGN)/6_1_base.odb
ECO_START_SYNTH ?= build/$(DESIGN)/1_synth.v
ECO_SPEF_DIR    ?= $(SIGNOFF_OUT)/parasitics
ECO_NETLIST_EDIT ?= eco/trial_netlist.py

ECO_DIR      ?= build/$(DESIGN)_eco/$(ECO_NAME)
ECO_CONFIG   ?= signoff/$(DESIGN)_eco_trial.toml
ECO_CHECKS   ?= logic,timing
ECO_OUT      ?= build/signoff/$(DESIGN)_eco_$(ECO_NAME)

# Stages of the ECO run in a second make with the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(ECO_DIR) ECO_NAME=$(ECO_NAME) ECO_EDIT=$(ECO_EDIT) \
  ECO_PATCH=$(ECO_PATCH) ECO_START=$(ECO_START) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_DIR=$(ECO_DIR)

.PHONY: eco-sources eco-synth eco-reference eco-route eco-route-stage eco-gds eco-gds-stage eco eco-picture eco-signoff eco-trial eco-trial-bad

# Copy the sources and bench, apply the patch to the copy, and point a copy of design.json at it
eco-sources:
	@rm -rf $(ECO_DIR)/source && mkdir -p $(ECO_DIR)/source
	@cp -r rtl tb $(DESIGN_JSON) $(ECO_DIR)/source/
	@if [ -n "$(ECO_PATCH)" ]; then \
	  patch -s -d $(ECO_DIR)/source -p1 -i $(CURDIR)/$(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }; \
	  echo "eco: $(ECO_PATCH) applied to $(ECO_DIR)/source"; \
	fi
	@python3 flow/eco_design.py $(ECO_DIR)/source/$(notdir $(DESIGN_JSON)) $(ECO_DIR)/source

# Synthesize the patched copy, which equivalence compares with the changed layout
eco-synth: eco-sources
	$(ECO_MAKE) synth DESIGN_JSON=$(ECO_DIR)/source/$(notdir $(DESIGN_JSON))

# Edit the routed database and route the touched nets
eco-route:
	@test -f $(ECO_START) || { echo "eco: no routed database at $(ECO_START), run make final or set ECO_START"; exit 1; }
	@test -f $(ECO_SPEF_DIR)/SS.spef -a -f $(ECO_SPEF_DIR)/FF.spef || { echo "eco: no sign-off parasitics in $(ECO_SPEF_DIR), run make signoff-run or set ECO_SPEF_DIR"; exit 1; }
	$(ECO_MAKE) eco-route-stage

eco-route-stage:
	$(call run_stage,6_eco,$(ECO_START) $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef $(ECO_EDIT) $(wildcard eco/*.tcl) $(BACKEND_FILES) flow/eco.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/start.def $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef,\
	  ECO_START=$(ECO_START) ECO_START_DEF=$(RESULTS_DIR)/start.def ECO_SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef \
	  ECO_SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef ECO_EDIT=$(ECO_EDIT) $(PNR_RUN) flow/eco.tcl)
	@grep '^eco: ' $(LOG_DIR)/6_eco.log | sed 's/^/  /'

# Stream the changed layout
eco-gds: eco-route
	$(ECO_MAKE) eco-gds-stage

eco-gds-stage:
	$(call run_stage,6_eco_gds,$(FINAL_DIR)/$(DESIGN).def flow/stream_gds.py $(LAYER_MAP) $(CELL_GDS),,\
	  $(FINAL_DIR)/$(DESIGN).gds,\
	  $(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DIR)/$(DESIGN).def --lyt $(LAYER_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(PLACE_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	    --empty 'fakeram.*' --out $(FINAL_DIR)/$(DESIGN).gds)

# Write the edit into the start's synthesis, which the equivalence check compares with the changed layout
# A synthesis of the patched sources maps the whole block anew, and the proof of a CRC register against the
# layout then ran out of its conflict limit.
eco-reference:
	@test -f $(ECO_START_SYNTH) || { echo "eco: no synthesized netlist at $(ECO_START_SYNTH), run make final or set ECO_START_SYNTH"; exit 1; }
	@mkdir -p $(ECO_DIR)
	python3 $(ECO_NETLIST_EDIT) --synth $(ECO_START_SYNTH) --out $(ECO_DIR)/1_synth_edited.v

eco: eco-synth eco-reference eco-gds

# Draw the rerouted nets of the ECO around the cells whose pins moved
eco-picture:
	@test -f $(ECO_DIR)/final/$(DESIGN).def || { echo "eco: no changed layout in $(ECO_DIR), run make eco first"; exit 1; }
	@ECO_PICTURE_DEF=$(ECO_DIR)/final/$(DESIGN).def ECO_PICTURE_LOG=$(ECO_DIR)/logs/6_eco.log \
	  ECO_PICTURE=$(ECO_DIR)/final/eco_nets.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 flow/eco_picture.tcl > $(ECO_DIR)/logs/eco_picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(ECO_DIR)/logs/eco_picture.log; echo "eco: picture FAILED, see $(ECO_DIR)/logs/eco_picture.log"; exit 1; }
	@grep '^picture: ' $(ECO_DIR)/logs/eco_picture.log

# Judge the ECO with its own configuration; the whole sign-off is not run
eco-signoff:
	signoff run $(ECO_CONFIG) -D eco=$(ECO_NAME) --only $(ECO_CHECKS) --out $(ECO_OUT)

# The trial, and a bad trial that also adds a cell, which the frozen check must refuse
eco-trial:
	$(MAKE) --no-print-directory eco eco-signoff ECO_NAME=trial ECO_EDIT=eco/trial.tcl

eco-trial-bad:
	$(MAKE) --no-print-directory eco eco-signoff ECO_NAME=trial_bad ECO_EDIT=eco/trial_bad.tcl ECO_CHECKS=frozen
