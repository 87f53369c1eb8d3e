# Rebuilt start of the ECO

# Release 1.2's DEF (run 30) and database (run 29)
START_DEF     ?= $(RESULTS_DIR)/base/$(DESIGN).def
START_ODB     ?= $(RESULTS_DIR)/6_1_base.odb
START_DEF_MD5 ?= a45f22f24955c736051940ce873e0cb6
START_ODB_MD5 ?= 46866e0c99f6319181e998f441f54814
START_FILES    = $(START_DEF)=$(START_DEF_MD5) $(START_ODB)=$(START_ODB_MD5)

START_BAD_DIR ?= $(CHECKS_DIR)/start_bad
START_BAD_DEF ?= $(RESULTS_DIR)/5_2_route.def

.PHONY: check-start check-start-bad

# Compare each file's md5 with release 1.2's, naming every file that differs or is missing
check-start:
	@status=0; \
	for item in $(START_FILES); do \
	  file=$${item%=*}; expected=$${item##*=}; \
	  if [ ! -f "$$file" ]; then echo "start: no file $$file"; status=1; continue; fi; \
	  sum=$$(md5sum < "$$file" | cut -c1-32); \
	  if [ "$$sum" = "$$expected" ]; then \
	    echo "start: $$file has md5 $$sum, as release 1.2"; \
	  else \
	    echo "start: $$file differs from release 1.2, md5 $$sum where $$expected is recorded"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "start: FAIL, the rebuilt start is not release 1.2's layout"; exit 1; fi
	@echo "start: PASS, the rebuilt DEF and database are release 1.2's byte for byte"

# The routed DEF before the clock ECO must be refused, and so must a missing database
# (1) case, (2) variables, (3) message
define start_bad
	@echo "check-start-bad: $(1), $(2)"
	@$(CASE_MAKE) check-start $(2) > $(START_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	sed 's/^/  /' $(START_BAD_DIR)/$(1).log | grep -E '^  start: '; \
	if [ $$status -eq 0 ] || ! grep -q '^start: FAIL' $(START_BAD_DIR)/$(1).log; then \
	  echo "check-start-bad: FAIL, $(1) was accepted"; exit 1; \
	fi; \
	grep -qE '$(3)' $(START_BAD_DIR)/$(1).log || { echo "check-start-bad: FAIL, $(1) failed for another reason"; exit 1; }
endef

check-start-bad:
	$(call need_file,check-start-bad,$(START_BAD_DEF))
	@rm -rf $(START_BAD_DIR) && mkdir -p $(START_BAD_DIR)
	$(call start_bad,route_def,START_DEF=$(START_BAD_DEF),^start: $(START_BAD_DEF) differs from release 1.2)
	$(call start_bad,missing_odb,START_ODB=$(START_BAD_DIR)/missing.odb,^start: no file $(START_BAD_DIR)/missing.odb)
	@echo "check-start-bad: PASS, the routed DEF before the clock ECO and a missing database were both refused"
