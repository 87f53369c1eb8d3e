# Sign-off of the routed layout, and the project checks on its netlist and DEF

ROUTED_NETLIST := $(FINAL_DIR)/$(DESIGN).v
ROUTED_DEF     := $(FINAL_DIR)/$(DESIGN).def
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)

.PHONY: signoff signoff-run signoff-checks check-clocks

# Build every stage to the GDS, then run the sign-off and the checks on the routed design
signoff: final
	$(MAKE) signoff-run
	$(MAKE) signoff-checks
	@echo "signoff: the sign-off and every check passed on $(ROUTED_DEF)"

# The configuration names the routed files of build/$(DESIGN)
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

signoff-checks:
	$(MAKE) checks SCAN_NETLIST=$(ROUTED_NETLIST) BIST_NETLIST=$(ROUTED_NETLIST) VT_DESIGN=$(ROUTED_DEF) \
	  LOCK_NETLIST=$(ROUTED_NETLIST) CAPTURE_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) check-floorplan CHECK_DEF=$(ROUTED_DEF)
	$(MAKE) check-clocks
	$(MAKE) func-power

# Report each tree's insertion and skew at both corners on the extracted wires
check-clocks: final_views
	$(PNR_RUN) flow/clock_check.tcl > $(LOG_DIR)/clock_check.log 2>&1 || { tail -n 20 $(LOG_DIR)/clock_check.log; echo "clocks: FAIL, see $(LOG_DIR)/clock_check.log"; exit 1; }
	@grep '^clocks: ' $(LOG_DIR)/clock_check.log
	@echo "clocks: every tree reaches its registers at both corners"
