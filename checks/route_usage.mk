# Global-route usage by layer and region

# The flow saves each stage's database in the place-and-route tool's schema, which openroad cannot read, and
# writes a DEF beside it, so the usage is measured on the DEF of the global-route stage unless named otherwise.
ROUTE_USAGE_DESIGN ?= $(RESULTS_DIR)/5_1_global_route.def
ROUTE_USAGE_DIR    ?= build/route_usage
ROUTE_USAGE_LAYER  ?= M6

.PHONY: route-usage route-usage-bad

# Route the design globally again and sum the router's cells over the regions of the strip
route-usage:
	@test -f $(ROUTE_USAGE_DESIGN) || { echo "route-usage: no file $(ROUTE_USAGE_DESIGN)"; echo "route-usage: FAIL"; exit 1; }
	@rm -rf $(ROUTE_USAGE_DIR) && mkdir -p $(ROUTE_USAGE_DIR)
	@echo "route-usage: global route of $(ROUTE_USAGE_DESIGN), log in $(ROUTE_USAGE_DIR)/route_usage.log"
	@ROUTE_USAGE_DESIGN=$(ROUTE_USAGE_DESIGN) ROUTE_USAGE_TABLE=$(ROUTE_USAGE_DIR)/usage.txt \
	  ROUTE_USAGE_GRID=$(ROUTE_USAGE_DIR)/cells.tsv ROUTE_USAGE_IMAGE=$(ROUTE_USAGE_DIR)/congestion_$(ROUTE_USAGE_LAYER).png \
	  ROUTE_USAGE_IMAGE_LAYER=$(ROUTE_USAGE_LAYER) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -threads 1 checks/route_usage.tcl \
	  > $(ROUTE_USAGE_DIR)/route_usage.log 2>&1 || \
	  { tail -n 20 $(ROUTE_USAGE_DIR)/route_usage.log; echo "route-usage: FAIL, see $(ROUTE_USAGE_DIR)/route_usage.log"; exit 1; }
	@grep -E '^route-usage: ' $(ROUTE_USAGE_DIR)/route_usage.log
	@cat $(ROUTE_USAGE_DIR)/usage.txt

# A layout without macros, which has no regions to measure, must fail
route-usage-bad:
	@rm -rf $(ROUTE_USAGE_DIR)_bad && mkdir -p $(ROUTE_USAGE_DIR)_bad
	@if $(MAKE) --no-print-directory route-usage ROUTE_USAGE_DESIGN=tests/cases/route_usage/no_macros.def \
	    ROUTE_USAGE_DIR=$(ROUTE_USAGE_DIR)_bad/no_macros > $(ROUTE_USAGE_DIR)_bad/no_macros.log 2>&1; then \
	  sed 's/^/  /' $(ROUTE_USAGE_DIR)_bad/no_macros.log; echo "route-usage-bad: FAIL, a layout without macros was accepted"; exit 1; \
	fi
	@grep -q 'the layout holds no macro' $(ROUTE_USAGE_DIR)_bad/no_macros/route_usage.log || \
	  { sed 's/^/  /' $(ROUTE_USAGE_DIR)_bad/no_macros.log; echo "route-usage-bad: FAIL, it failed for another reason"; exit 1; }
	@echo "route-usage-bad: PASS, a layout without macros was refused"
