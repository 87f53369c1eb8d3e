# Cells of each unit by floorplan region

UNIT_REGIONS_DEF ?= $(RESULTS_DIR)/final/$(DESIGN).def
UNIT_REGIONS_DIR ?= build/unit_regions
UNIT_REGIONS_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
UNIT_REGIONS_RUN = python3 checks/unit_regions.py --lef $(PLACE_LEFS) --lib $(UNIT_REGIONS_LIBS)

.PHONY: unit-regions unit-regions-picture unit-regions-bad

# Sum the cells, area and flops of each unit over the regions that the macros mark out
unit-regions:
	@rm -rf $(UNIT_REGIONS_DIR) && mkdir -p $(UNIT_REGIONS_DIR)
	@echo "unit-regions: reading $(UNIT_REGIONS_DEF), log in $(UNIT_REGIONS_DIR)/unit_regions.log"
	@$(UNIT_REGIONS_RUN) --def $(UNIT_REGIONS_DEF) --out $(UNIT_REGIONS_DIR)/unit_regions.txt \
	  --pins $(UNIT_REGIONS_DIR)/pins.tsv --members $(UNIT_REGIONS_DIR)/members.txt \
	  > $(UNIT_REGIONS_DIR)/unit_regions.log 2>&1 || \
	  { tail -n 5 $(UNIT_REGIONS_DIR)/unit_regions.log; echo "unit-regions: FAIL, see $(UNIT_REGIONS_DIR)/unit_regions.log"; exit 1; }
	@grep -E '^unit-regions: ' $(UNIT_REGIONS_DIR)/unit_regions.log
	@cat $(UNIT_REGIONS_DIR)/unit_regions.txt

# Draw the test and ring units over the layout
# Highlighting needs the GUI, which a script run with -gui and -exit gives without a display.
unit-regions-picture: unit-regions
	@UNIT_REGIONS_DEF=$(UNIT_REGIONS_DEF) UNIT_REGIONS_MEMBERS=$(UNIT_REGIONS_DIR)/members.txt \
	  UNIT_REGIONS_PICTURE=$(UNIT_REGIONS_DIR)/units.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit -no_splash -no_init -threads 1 checks/unit_regions_picture.tcl \
	  > $(UNIT_REGIONS_DIR)/picture.log 2>&1 < /dev/null || \
	  { tail -n 5 $(UNIT_REGIONS_DIR)/picture.log; echo "unit-regions: FAIL, see $(UNIT_REGIONS_DIR)/picture.log"; exit 1; }
	@grep -E '^unit-regions: ' $(UNIT_REGIONS_DIR)/picture.log

# A layout without macros and a missing layout must both fail for their own reason
unit-regions-bad:
	@rm -rf $(UNIT_REGIONS_DIR)_bad && mkdir -p $(UNIT_REGIONS_DIR)_bad
	@for case in "no_macros tests/cases/unit_regions/no_macros.def the layout holds no macro" \
	             "missing $(UNIT_REGIONS_DIR)_bad/none.def cannot read"; do \
	  set -- $$case; name=$$1; layout=$$2; shift 2; \
	  echo "unit-regions-bad: $$name ($$layout)"; \
	  if $(MAKE) --no-print-directory unit-regions UNIT_REGIONS_DEF=$$layout \
	      UNIT_REGIONS_DIR=$(UNIT_REGIONS_DIR)_bad/$$name > $(UNIT_REGIONS_DIR)_bad/$$name.log 2>&1; then \
	    sed 's/^/  /' $(UNIT_REGIONS_DIR)_bad/$$name.log; echo "unit-regions-bad: FAIL, $$name was accepted"; exit 1; \
	  fi; \
	  grep -q "$$*" $(UNIT_REGIONS_DIR)_bad/$$name/unit_regions.log || \
	    { sed 's/^/  /' $(UNIT_REGIONS_DIR)_bad/$$name.log; echo "unit-regions-bad: FAIL, $$name failed for another reason"; exit 1; }; \
	done
	@echo "unit-regions-bad: PASS, a layout without macros and a missing layout were refused"
