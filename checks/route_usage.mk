# Global-route usage by layer and region

# The usage is measured with the flow's own router on the database saved after the repairs of the global-route
# stage. OpenROAD draws the picture from the DEF beside it, with its own router's map.
ROUTE_USAGE_DESIGN ?= $(RESULTS_DIR)/5_1_global_route.odb
ROUTE_USAGE_DEF    ?= $(basename $(ROUTE_USAGE_DESIGN)).def
ROUTE_USAGE_DIR    ?= build/route_usage
ROUTE_USAGE_LAYER  ?= M6
ROUTE_USAGE_LIMIT  ?= 90
export ROUTE_USAGE_LIMIT

.PHONY: route-usage route-usage-picture route-usage-bad

# Route the design globally again and sum the router's cells over the regions of the strip
route-usage:
	@test -f $(ROUTE_USAGE_DESIGN) || { echo "route-usage: no file $(ROUTE_USAGE_DESIGN)"; echo "route-usage: FAIL"; exit 1; }
	@rm -rf $(ROUTE_USAGE_DIR) && mkdir -p $(ROUTE_USAGE_DIR)
	@echo "route-usage: global route of $(ROUTE_USAGE_DESIGN), log in $(ROUTE_USAGE_DIR)/route_usage.log"
	@ROUTE_USAGE_DESIGN=$(ROUTE_USAGE_DESIGN) ROUTE_USAGE_TABLE=$(ROUTE_USAGE_DIR)/usage.txt \
	  ROUTE_USAGE_GRID=$(ROUTE_USAGE_DIR)/cells.tsv ROUTE_USAGE_IMAGE= ROUTE_USAGE_IMAGE_LAYER=$(ROUTE_USAGE_LAYER) \
	  $(CHECK_PNR_RUN) checks/route_usage.tcl > $(ROUTE_USAGE_DIR)/route_usage.log 2>&1 || \
	  { tail -n 20 $(ROUTE_USAGE_DIR)/route_usage.log; echo "route-usage: FAIL, see $(ROUTE_USAGE_DIR)/route_usage.log"; exit 1; }
	@grep -E '^route-usage: ' $(ROUTE_USAGE_DIR)/route_usage.log
	@cat $(ROUTE_USAGE_DIR)/usage.txt

# Draw one layer's routing congestion from the DEF
route-usage-picture:
	@test -f $(ROUTE_USAGE_DEF) || { echo "route-usage: no file $(ROUTE_USAGE_DEF)"; echo "route-usage: FAIL"; exit 1; }
	@mkdir -p $(ROUTE_USAGE_DIR)/picture
	@ROUTE_USAGE_DESIGN=$(ROUTE_USAGE_DEF) ROUTE_USAGE_TABLE=$(ROUTE_USAGE_DIR)/picture/usage.txt \
	  ROUTE_USAGE_GRID=$(ROUTE_USAGE_DIR)/picture/cells.tsv ROUTE_USAGE_IMAGE=$(ROUTE_USAGE_DIR)/congestion_$(ROUTE_USAGE_LAYER).png \
	  ROUTE_USAGE_IMAGE_LAYER=$(ROUTE_USAGE_LAYER) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads 1 checks/route_usage.tcl \
	  > $(ROUTE_USAGE_DIR)/picture/route_usage.log 2>&1 || \
	  { tail -n 20 $(ROUTE_USAGE_DIR)/picture/route_usage.log; echo "route-usage: FAIL, see $(ROUTE_USAGE_DIR)/picture/route_usage.log"; exit 1; }
	@grep -E '^route-usage: picture' $(ROUTE_USAGE_DIR)/picture/route_usage.log

# A layout without macros, which has no regions to measure, must fail
route-usage-bad:
	@rm -rf $(ROUTE_USAGE_DIR)_bad && mkdir -p $(ROUTE_USAGE_DIR)_bad
	@if $(CASE_MAKE) route-usage ROUTE_USAGE_DESIGN=tests/cases/route_usage/no_macros.def \
	    ROUTE_USAGE_DIR=$(ROUTE_USAGE_DIR)_bad/no_macros > $(ROUTE_USAGE_DIR)_bad/no_macros.log 2>&1; then \
	  sed 's/^/  /' $(ROUTE_USAGE_DIR)_bad/no_macros.log; echo "route-usage-bad: FAIL, a layout without macros was accepted"; exit 1; \
	fi
	@grep -q 'the layout holds no macro' $(ROUTE_USAGE_DIR)_bad/no_macros/route_usage.log || \
	  { sed 's/^/  /' $(ROUTE_USAGE_DIR)_bad/no_macros.log; echo "route-usage-bad: FAIL, it failed for another reason"; exit 1; }
	@if $(CASE_MAKE) route-usage ROUTE_USAGE_LIMIT=50 ROUTE_USAGE_DIR=$(ROUTE_USAGE_DIR)_bad/limit_50 \
	    > $(ROUTE_USAGE_DIR)_bad/limit_50.log 2>&1; then \
	  echo "route-usage-bad: FAIL, a usage limit of 50% was met"; exit 1; \
	fi
	@grep -q 'regions at 50% of their free capacity or more' $(ROUTE_USAGE_DIR)_bad/limit_50/route_usage.log || \
	  { sed 's/^/  /' $(ROUTE_USAGE_DIR)_bad/limit_50.log; echo "route-usage-bad: FAIL, it failed for another reason"; exit 1; }
	@echo "route-usage-bad: PASS, a layout without macros was refused and a usage limit of 50% failed"

# Worst slack by path group on the global routes of a layout
ROUTE_TIMING_DESIGN ?= $(RESULTS_DIR)/5_1_global_route.odb
ROUTE_TIMING_DIR    ?= build/route_timing

.PHONY: route-timing route-timing-bad

route-timing:
	@rm -rf $(ROUTE_TIMING_DIR) && mkdir -p $(ROUTE_TIMING_DIR)
	@echo "route-timing: global route and timing of $(ROUTE_TIMING_DESIGN), log in $(ROUTE_TIMING_DIR)/route_timing.log"
	@ROUTE_TIMING_DESIGN=$(ROUTE_TIMING_DESIGN) ROUTE_TIMING_OUT=$(ROUTE_TIMING_DIR)/route_timing.tsv \
	  $(PNR_RUN) checks/route_timing.tcl > $(ROUTE_TIMING_DIR)/route_timing.log 2>&1 || \
	  { tail -n 20 $(ROUTE_TIMING_DIR)/route_timing.log; echo "route-timing: FAIL, see $(ROUTE_TIMING_DIR)/route_timing.log"; exit 1; }
	@grep -E '^route-timing: ' $(ROUTE_TIMING_DIR)/route_timing.log

# A missing database must fail
route-timing-bad:
	@rm -rf $(ROUTE_TIMING_DIR)_bad && mkdir -p $(ROUTE_TIMING_DIR)_bad
	@if $(MAKE) --no-print-directory route-timing ROUTE_TIMING_DESIGN=$(ROUTE_TIMING_DIR)_bad/none.odb \
	    ROUTE_TIMING_DIR=$(ROUTE_TIMING_DIR)_bad/missing > $(ROUTE_TIMING_DIR)_bad/missing.log 2>&1; then \
	  sed 's/^/  /' $(ROUTE_TIMING_DIR)_bad/missing.log; echo "route-timing-bad: FAIL, a missing database was accepted"; exit 1; \
	fi
	@grep -q 'cannot read' $(ROUTE_TIMING_DIR)_bad/missing/route_timing.log || \
	  { sed 's/^/  /' $(ROUTE_TIMING_DIR)_bad/missing.log; echo "route-timing-bad: FAIL, it failed for another reason"; exit 1; }
	@echo "route-timing-bad: PASS, a missing database was refused"
