# Length of the item-store and BIST buses

BUS_LENGTH_DEF ?= $(RESULTS_DIR)/final/$(DESIGN).def
BUS_LENGTH_DIR ?= build/bus_length
BUS_LENGTH_RUN = python3 checks/bus_length.py --lef $(PLACE_LEFS)

.PHONY: bus-length bus-length-bad

# Sum the wire of every net between the ends of each bus, and find its longest span
bus-length:
	@rm -rf $(BUS_LENGTH_DIR) && mkdir -p $(BUS_LENGTH_DIR)
	@echo "bus-length: reading $(BUS_LENGTH_DEF), log in $(BUS_LENGTH_DIR)/bus_length.log"
	@$(BUS_LENGTH_RUN) --def $(BUS_LENGTH_DEF) --out $(BUS_LENGTH_DIR)/bus_length.txt > $(BUS_LENGTH_DIR)/bus_length.log 2>&1 || \
	  { tail -n 5 $(BUS_LENGTH_DIR)/bus_length.log; echo "bus-length: FAIL, see $(BUS_LENGTH_DIR)/bus_length.log"; exit 1; }
	@grep -E '^bus-length: ' $(BUS_LENGTH_DIR)/bus_length.log
	@cat $(BUS_LENGTH_DIR)/bus_length.txt

# A layout without macros and a missing layout must both fail for their own reason
bus-length-bad:
	@rm -rf $(BUS_LENGTH_DIR)_bad && mkdir -p $(BUS_LENGTH_DIR)_bad
	@for case in "no_macros tests/cases/unit_regions/no_macros.def the layout holds no macro" \
	             "missing $(BUS_LENGTH_DIR)_bad/none.def cannot read"; do \
	  set -- $$case; name=$$1; layout=$$2; shift 2; \
	  echo "bus-length-bad: $$name ($$layout)"; \
	  if $(MAKE) --no-print-directory bus-length BUS_LENGTH_DEF=$$layout \
	      BUS_LENGTH_DIR=$(BUS_LENGTH_DIR)_bad/$$name > $(BUS_LENGTH_DIR)_bad/$$name.log 2>&1; then \
	    sed 's/^/  /' $(BUS_LENGTH_DIR)_bad/$$name.log; echo "bus-length-bad: FAIL, $$name was accepted"; exit 1; \
	  fi; \
	  grep -q "$$*" $(BUS_LENGTH_DIR)_bad/$$name/bus_length.log || \
	    { sed 's/^/  /' $(BUS_LENGTH_DIR)_bad/$$name.log; echo "bus-length-bad: FAIL, $$name failed for another reason"; exit 1; }; \
	done
	@echo "bus-length-bad: PASS, a layout without macros and a missing layout were refused"
