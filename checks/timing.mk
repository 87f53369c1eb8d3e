# Timing by path group

PATH_GROUPS_SIGNOFF ?= build/signoff/$(DESIGN)
PATH_GROUPS_MODES   ?= func shift capture bist
PATH_GROUPS_JOBS    ?= 3
PATH_GROUPS_SPEF    ?=
PATH_GROUPS_DIR     ?= build/timing
PATH_GROUPS_TABLE   := $(PATH_GROUPS_DIR)/path_groups.rst
PATH_GROUPS_CASES   := tests/cases/path_groups
PATH_GROUPS_RUNS    := $(foreach mode,$(PATH_GROUPS_MODES),$(mode)_SS $(mode)_FF)

.PHONY: path-groups path-groups-bad path-groups-runs

# One timing run on one thread: (1) folder, (2) mode, (3) corner, (4) SPEF
define path_groups_run
	@mkdir -p $(1)
	@echo "path-groups: timing $(2) at $(3) from $(PATH_GROUPS_SIGNOFF) with $(4)"
	@PATH_GROUPS_SIGNOFF=$(PATH_GROUPS_SIGNOFF) PATH_GROUPS_MODE=$(2) PATH_GROUPS_CORNER=$(3) PATH_GROUPS_SPEF=$(4) \
	  PATH_GROUPS_OUT=$(1)/$(2)_$(3).tsv $(OPENROAD) -exit -no_splash -no_init -threads 1 checks/path_groups.tcl \
	  > $(1)/$(2)_$(3).log 2>&1 || { grep -E '^(path-groups: |Error|\[ERROR)' $(1)/$(2)_$(3).log; \
	  echo "path-groups: $(2) $(3) FAILED, see $(1)/$(2)_$(3).log"; exit 1; }
	@grep -E '^path-groups: .*(worst|PASS)' $(1)/$(2)_$(3).log
endef

run_mode   = $(firstword $(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))

path-groups-run-%:
	$(call path_groups_run,$(PATH_GROUPS_DIR),$(call run_mode,$*),$(call run_corner,$*),$(or $(PATH_GROUPS_SPEF),$(PATH_GROUPS_SIGNOFF)/parasitics/$(call run_corner,$*).spef))

path-groups-runs: $(addprefix path-groups-run-,$(PATH_GROUPS_RUNS))

# Time every mode at both corners, then tabulate
path-groups:
	@rm -rf $(PATH_GROUPS_DIR) && mkdir -p $(PATH_GROUPS_DIR)
	@$(MAKE) --no-print-directory -k -j $(PATH_GROUPS_JOBS) path-groups-runs
	@python3 checks/path_groups_table.py --dir $(PATH_GROUPS_DIR) --modes $(PATH_GROUPS_MODES) \
	  --signoff $(PATH_GROUPS_SIGNOFF) --out $(PATH_GROUPS_TABLE)
	@echo "path-groups: PASS, table in $(PATH_GROUPS_TABLE)"

# A missing SPEF and one that holds a single net, each of which must fail: (1) case, (2) SPEF, (3) expected message
define path_groups_bad_case
	@echo "path-groups-bad: $(1)"
	@if $(MAKE) --no-print-directory path-groups-run-func_SS PATH_GROUPS_DIR=$(PATH_GROUPS_DIR)_bad/$(1) \
	    PATH_GROUPS_SPEF=$(2) > $(PATH_GROUPS_DIR)_bad/$(1).log 2>&1; then \
	  sed 's/^/  /' $(PATH_GROUPS_DIR)_bad/$(1).log; echo "path-groups-bad: FAIL, $(2) was accepted"; exit 1; \
	fi
	@sed 's/^/  /' $(PATH_GROUPS_DIR)_bad/$(1).log
	@grep -q '$(3)' $(PATH_GROUPS_DIR)_bad/$(1)/func_SS.log || \
	  { echo "path-groups-bad: FAIL, $(1) failed without '$(3)'"; exit 1; }
endef

path-groups-bad:
	@rm -rf $(PATH_GROUPS_DIR)_bad && mkdir -p $(PATH_GROUPS_DIR)_bad
	$(call path_groups_bad_case,missing_spef,$(PATH_GROUPS_CASES)/missing.spef,cannot read $(PATH_GROUPS_CASES)/missing.spef)
	$(call path_groups_bad_case,one_net,$(PATH_GROUPS_CASES)/one_net.spef,differs from sign-off)
	@echo "path-groups-bad: PASS, the missing SPEF and the SPEF of one net both failed"

# Slack by path group on a stage before routing, at SS for setup and FF for hold
PLACE_GROUPS_STAGE ?= 3_3_stitch
PLACE_GROUPS_MODE  ?= func
PLACE_GROUPS_CONE_MARGIN ?= 50
PLACE_GROUPS_DIR   ?= $(RESULTS_DIR)/place_groups

.PHONY: place-groups place-groups-bad

place-groups:
	$(call need_file,place-groups,$(RESULTS_DIR)/$(PLACE_GROUPS_STAGE).odb)
	@mkdir -p $(PLACE_GROUPS_DIR)
	@echo "place-groups: $(PART) $(PLACE_GROUPS_STAGE) in $(PLACE_GROUPS_MODE) mode, log in $(PLACE_GROUPS_DIR)/$(PLACE_GROUPS_STAGE)_$(PLACE_GROUPS_MODE).log"
	@PLACE_GROUPS_STAGE=$(PLACE_GROUPS_STAGE) PLACE_GROUPS_MODE=$(PLACE_GROUPS_MODE) PLACE_GROUPS_OUT=$(PLACE_GROUPS_DIR) \
	  PLACE_GROUPS_CONE_MARGIN=$(PLACE_GROUPS_CONE_MARGIN) \
	  $(CHECK_PNR_RUN) checks/place_groups.tcl > $(PLACE_GROUPS_DIR)/$(PLACE_GROUPS_STAGE)_$(PLACE_GROUPS_MODE).log 2>&1 || \
	  { grep -E '^(place-groups: |Error|\[ERROR)' $(PLACE_GROUPS_DIR)/$(PLACE_GROUPS_STAGE)_$(PLACE_GROUPS_MODE).log; \
	  echo "place-groups: FAIL, see $(PLACE_GROUPS_DIR)/$(PLACE_GROUPS_STAGE)_$(PLACE_GROUPS_MODE).log"; exit 1; }
	@grep -E '^place-groups: .*(max |min |worst|cells |PASS)' $(PLACE_GROUPS_DIR)/$(PLACE_GROUPS_STAGE)_$(PLACE_GROUPS_MODE).log | grep -v ' none$$'

# A stage that was never built and a mode without constraints, each of which must fail
place-groups-bad:
	@for case in PLACE_GROUPS_STAGE=3_9_missing PLACE_GROUPS_MODE=nomode; do \
	  echo "place-groups-bad: $$case"; \
	  if $(CASE_MAKE) place-groups $$case PLACE_GROUPS_DIR=$(PLACE_GROUPS_DIR)_bad > $(RESULTS_DIR)/place_groups_bad.log 2>&1; then \
	    sed 's/^/  /' $(RESULTS_DIR)/place_groups_bad.log; echo "place-groups-bad: FAIL, $$case was accepted"; exit 1; \
	  fi; \
	  grep -E '^place-groups: (FAIL|no file)|cannot read' $(RESULTS_DIR)/place_groups_bad.log | sed 's/^/  /'; \
	  grep -qE 'place-groups: FAIL' $(RESULTS_DIR)/place_groups_bad.log || { echo "place-groups-bad: FAIL, $$case gave no verdict"; exit 1; }; \
	done
	@echo "place-groups-bad: PASS, the missing stage and the missing mode both failed"
