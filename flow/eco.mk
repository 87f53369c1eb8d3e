# Release 1.3's metal-only edit: its picture, and a bad edit that the frozen check must refuse

.PHONY: eco-picture eco-bad eco-bad-route

# Draw the rerouted nets of the edit around the cells whose pins moved
eco-picture: final_views
	@ECO_PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def ECO_PICTURE_LOG=$(LOG_DIR)/6_5_eco.log \
	  ECO_PICTURE=$(FINAL_DIR)/eco_nets.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 flow/eco_picture.tcl > $(LOG_DIR)/eco_picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(LOG_DIR)/eco_picture.log; echo "eco: picture FAILED, see $(LOG_DIR)/eco_picture.log"; exit 1; }
	@grep '^picture: ' $(LOG_DIR)/eco_picture.log

# The release's edit and one added buffer, in a folder of its own; the sign-off's frozen check must fail on it
ECO_BAD_DIR := build/$(DESIGN)_eco_bad
ECO_BAD_OUT := build/signoff/$(DESIGN)_eco_bad

eco-bad-route:
	$(call run_stage,6_5_eco,$(BASE_ODB) $(BASE_SPEF) $(RELEASE_EDIT) $(RELEASE_EDITS) eco/add_buffer.tcl eco/release_1_3_bad.tcl $(BACKEND_FILES) flow/eco.tcl,$(PNR_VERSION) $(NUM_THREADS),\
	  $(RESULTS_DIR)/6_final.odb $(FINAL_DIR)/$(DESIGN).def,\
	  ECO_START=$(BASE_ODB) ECO_SPEF_SLOW=$(BASE_SPEF) ECO_SPEF_FAST=$(BASE_SPEF) ECO_EDIT=eco/release_1_3_bad.tcl $(PNR_RUN) flow/eco.tcl)

eco-bad: base
	@$(MAKE) --no-print-directory eco-bad-route RESULTS_DIR=$(ECO_BAD_DIR) BASE_ODB=$(BASE_ODB) BASE_SPEF=$(BASE_SPEF)
	@grep -E '^eco: (.* added|eco_added_buffer)' $(ECO_BAD_DIR)/logs/6_5_eco.log | sed 's/^/  /'
	@echo "eco-bad: frozen check of $(ECO_BAD_DIR), log in $(ECO_BAD_OUT).log"
	@signoff run $(SIGNOFF_CONFIG) -D layout=$(ECO_BAD_DIR) --only frozen --out $(ECO_BAD_OUT) > $(ECO_BAD_OUT).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR) +frozen|fail base_layers|fail placement|figures:|SIGNOFF' $(ECO_BAD_OUT).log | cut -c1-200 | sed 's/^/  /'; \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL +frozen' $(ECO_BAD_OUT).log; then echo "eco-bad: FAIL, the frozen check did not refuse the added buffer"; exit 1; fi; \
	grep -q 'eco_added_buffer' $(ECO_BAD_OUT).log || { echo "eco-bad: FAIL, the frozen check failed for another reason"; exit 1; }
	@echo "eco-bad: PASS, the frozen check refused the edit with an added buffer"
