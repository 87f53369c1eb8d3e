# Cells of each unit by floorplan region

UNIT_REGIONS_DEF ?= $(RESULTS_DIR)/final/$(DESIGN).def
UNIT_REGIONS_DIR ?= build/unit_regions
UNIT_REGIONS_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
UNIT_REGIONS_RUN = python3 checks/unit_regions.py --lef $(PLACE_LEFS) --lib $(UNIT_REGIONS_LIBS)

.PHONY: unit-regions unit-regions-picture unit-regions-bad spare-reach spare-reach-bad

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

# Cells beyond the spares' reach by unit and region, with each region's islands and cell area
SPARE_REACH_DEF  ?= $(FINAL_DIR)/$(DESIGN).def
SPARE_REACH_DIR  ?= build/spare_reach
SPARE_REACH_TYPE ?= inv
SPARE_REACH_OPTIONS ?= $(if $(SPARES_EDITS),--edits $(SPARES_EDITS)) --revision $(SPARES_REVISION)

# (1) folder, (2) spare listing
define spare_reach
	$(UNIT_REGIONS_RUN) --def $(SPARE_REACH_DEF) --out $(1)/unit_regions.txt --pins $(1)/pins.tsv \
	  --spares $(2) --spare-type $(SPARE_REACH_TYPE) --reach $(SPARES_REACH) --beyond $(1)/beyond.txt
endef

spare-reach:
	$(call need_file,spare-reach,$(SPARE_REACH_DEF))
	@rm -rf $(SPARE_REACH_DIR) && mkdir -p $(SPARE_REACH_DIR)
	@echo "spare-reach: listing the spares of $(SPARE_REACH_DEF), log in $(SPARE_REACH_DIR)/spares.log"
	@$(SPARES_RUN) $(SPARE_REACH_OPTIONS) --report $(SPARE_REACH_DIR)/spares.txt $(SPARE_REACH_DEF) \
	  > $(SPARE_REACH_DIR)/spares.log 2>&1 || \
	  { tail -n 5 $(SPARE_REACH_DIR)/spares.log; echo "spare-reach: FAIL, see $(SPARE_REACH_DIR)/spares.log"; exit 1; }
	@grep -E '^spares: reach $(SPARE_REACH_TYPE) ' $(SPARE_REACH_DIR)/spares.log
	@$(call spare_reach,$(SPARE_REACH_DIR),$(SPARE_REACH_DIR)/spares.txt) > $(SPARE_REACH_DIR)/unit_regions.log 2>&1 || \
	  { tail -n 5 $(SPARE_REACH_DIR)/unit_regions.log; echo "spare-reach: FAIL, see $(SPARE_REACH_DIR)/unit_regions.log"; exit 1; }
	@grep -E '^unit-regions: .* beyond ' $(SPARE_REACH_DIR)/unit_regions.log
	@sed -n '/^Spare islands and the cells beyond/,$$p' $(SPARE_REACH_DIR)/unit_regions.txt
	@echo "spare-reach: cells beyond the reach listed in $(SPARE_REACH_DIR)/beyond.txt"

# A listing with an unreadable line and one without the spare type must both fail for their own reason
spare-reach-bad:
	@test -f $(SPARE_REACH_DIR)/spares.txt || { echo "spare-reach-bad: run make spare-reach first"; echo "spare-reach-bad: FAIL"; exit 1; }
	@rm -rf $(SPARE_REACH_DIR)_bad && mkdir -p $(SPARE_REACH_DIR)_bad
	@sed '5s/^\( *[0-9]*\) /\1 ? /' $(SPARE_REACH_DIR)/spares.txt > $(SPARE_REACH_DIR)_bad/unreadable.txt
	@grep -v '^ *[0-9]*  $(SPARE_REACH_TYPE) ' $(SPARE_REACH_DIR)/spares.txt > $(SPARE_REACH_DIR)_bad/no_type.txt
	@for case in "unreadable unreadable spare line" "no_type holds no spare of type $(SPARE_REACH_TYPE)"; do \
	  set -- $$case; name=$$1; shift; \
	  echo "spare-reach-bad: $$name"; \
	  if $(call spare_reach,$(SPARE_REACH_DIR)_bad,$(SPARE_REACH_DIR)_bad/$$name.txt) > $(SPARE_REACH_DIR)_bad/$$name.log 2>&1; then \
	    echo "spare-reach-bad: FAIL, $$name was accepted"; exit 1; \
	  fi; \
	  grep -q "$$*" $(SPARE_REACH_DIR)_bad/$$name.log || \
	    { sed 's/^/  /' $(SPARE_REACH_DIR)_bad/$$name.log; echo "spare-reach-bad: FAIL, $$name failed for another reason"; exit 1; }; \
	done
	@echo "spare-reach-bad: PASS, an unreadable listing and one without the spare type were refused"
