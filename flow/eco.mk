# Picture of release 1.3's metal-only edit

.PHONY: eco-picture

# Draw the rerouted nets of the edit around the cells whose pins moved
eco-picture: final_views
	@ECO_PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def ECO_PICTURE_LOG=$(LOG_DIR)/6_5_eco.log \
	  ECO_PICTURE=$(FINAL_DIR)/eco_nets.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 flow/eco_picture.tcl > $(LOG_DIR)/eco_picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(LOG_DIR)/eco_picture.log; echo "eco: picture FAILED, see $(LOG_DIR)/eco_picture.log"; exit 1; }
	@grep '^picture: ' $(LOG_DIR)/eco_picture.log

# Spares, nets and layers of the edit against the start, and the DRC windows of the last sign-off run that hold
# its wires
ECO_REPORT_CLIPS ?= $(wildcard $(SIGNOFF_OUT)/drc)

.PHONY: eco-report
eco-report: final_views
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON_EXE) flow/eco_report.py --start $(BASE_DIR)/$(DESIGN).def --final $(FINAL_DIR)/$(DESIGN).def \
	  --edits $(RELEASE_EDITS) $(if $(ECO_REPORT_CLIPS),--clips $(ECO_REPORT_CLIPS)) > $(REPORTS_DIR)/eco_report.txt; \
	  status=$$?; grep '^eco-report: ' $(REPORTS_DIR)/eco_report.txt; exit $$status
