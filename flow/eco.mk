# Picture of release 1.3's metal-only edit

.PHONY: eco-picture

# Draw the rerouted nets of the edit around the cells whose pins moved
eco-picture: final_views
	@ECO_PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def ECO_PICTURE_LOG=$(LOG_DIR)/6_5_eco.log \
	  ECO_PICTURE=$(FINAL_DIR)/eco_nets.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 flow/eco_picture.tcl > $(LOG_DIR)/eco_picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(LOG_DIR)/eco_picture.log; echo "eco: picture FAILED, see $(LOG_DIR)/eco_picture.log"; exit 1; }
	@grep '^picture: ' $(LOG_DIR)/eco_picture.log
