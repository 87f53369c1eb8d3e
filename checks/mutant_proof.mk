# Proofs that a surviving mutant changes no output of its module

include tools/proof.mk

PROOF_DIR       := $(CHECKS_DIR)/mutant_proof
PROOF_BAD_DIR   := $(CHECKS_DIR)/mutant_proof_bad
PROOF_CASES     := $(sort $(wildcard tests/cases/mutant_proof/*.patch))
PROOF_BAD_CASES := $(sort $(wildcard tests/cases/mutant_proof_bad/*.patch))
PROOF_BUDGET_S  ?= 300

# Standard cells of the equivalence check, without the macros, which no proved module holds
PROOF_LIBS = $(filter-out $(KIT_DIR)/%,$(EQUIV_LIBS))

# Lower a mutated copy to Yosys's gate cells, with the kit's cells as boxes and every x taken as 0:
# (1) top, (2) sources, (3) output file, (4) log
proof_lower = yosys -q -l $(4) -p "$(foreach lib,$(PROOF_LIBS),read_liberty -lib $(lib);) \
  read_slang --top $(1) --single-unit --ignore-timing --ignore-assertions $(2); proc; flatten; memory; techmap; \
  dfflegalize -cell \$$_DFF_P_ 01 -cell \$$_DFF_PP0_ 01 -cell \$$_DFF_PP1_ 01; techmap; opt_expr -mux_undef; setundef -zero; \
  opt_clean; write_verilog -noattr -noexpr $(3)"

# Each case names its top, its sources and the inputs it holds on "top:", "files:", "hold:" and "reset:" lines
# above the patch that makes the mutant: (1) check, (2) folder, (3) cases, (4) verdict and (5) exit status expected
define proof_cases
	@test -n "$(3)" || { echo "$(1): no cases"; echo "$(1): FAIL"; exit 1; }
	@test -n "$(PROOF_LIBS)" || { echo "$(1): no libraries in flow/settings.tcl"; echo "$(1): FAIL"; exit 1; }
	@rm -rf $(2)
	@for case in $(3); do \
	  name=$$(basename $$case .patch); \
	  top=$$(sed -n 's/^top: //p' $$case); \
	  files=$$(sed -n 's/^files: //p' $$case); \
	  holds=$$(sed -n 's/^hold: //p' $$case); \
	  resets=$$(sed -n 's/^reset: //p' $$case); \
	  [ -n "$$top" -a -n "$$files" ] || { echo "$(1): $$case lacks its top: or files: line"; echo "$(1): FAIL"; exit 1; }; \
	  folder=$$(realpath -m $(2)/$$name); \
	  mkdir -p $$folder/in $$folder/mutant && cp -r rtl $$folder/mutant/ || exit 1; \
	  patch --quiet -p1 -d $$folder/mutant < $$case || { echo "$(1): $$case does not apply"; echo "$(1): FAIL"; exit 1; }; \
	  echo "$(1): $$name, $$(head -n 1 $$case), inputs held: $${holds:-none}, reset: $${resets:-none}"; \
	  $(call proof_reference,$$top,$$folder/in/reference.v,$$files,$$folder/reference.log) \
	    || { tail -n 5 $$folder/reference.log; echo "$(1): the reference of $$top failed"; echo "$(1): FAIL"; exit 1; }; \
	  $(call proof_lower,$$top,$$(for file in $$files; do printf '%s ' $$folder/mutant/$$file; done),$$folder/in/mutant.v,$$folder/lower.log) \
	    || { tail -n 5 $$folder/lower.log; echo "$(1): the mutant of $$top was not lowered"; echo "$(1): FAIL"; exit 1; }; \
	  $(call proof_job,$$folder,$$top,$$holds,$$resets); \
	  start=$$(date +%s); \
	  $(call proof_check,$$folder,$(4),$(5)) || { echo "$(1): FAIL, $$name"; exit 1; }; \
	  echo "$(1): $$name done in $$(( $$(date +%s) - start )) s"; \
	done
endef

.PHONY: mutant-proof mutant-proof-bad

# Prove every case's mutant equal to the RTL; only a proof passes
mutant-proof:
	$(call proof_cases,mutant-proof,$(PROOF_DIR),$(PROOF_CASES),EQUIVALENT,0)
	@echo "mutant-proof: PASS, the mutant of each of the $(words $(PROOF_CASES)) cases proved to change no output"

# Check mutants that do change an output; only a difference found passes
mutant-proof-bad:
	$(call proof_cases,mutant-proof-bad,$(PROOF_BAD_DIR),$(PROOF_BAD_CASES),NOT-EQUIVALENT,1)
	@echo "mutant-proof-bad: PASS, a difference was found in each of the $(words $(PROOF_BAD_CASES)) cases"
