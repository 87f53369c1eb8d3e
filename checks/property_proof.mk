# Proofs of the conditions that surviving mutants need, by SymbiYosys on the RTL

PROPERTY_DIR     := $(CHECKS_DIR)/property_proof
PROPERTY_BAD_DIR := $(CHECKS_DIR)/property_proof_bad
PROPERTY_NAMES   := forward_select inflight_entries bist_address ring_request
PROPERTY_TIMEOUT_S ?= 600
SBY              ?= sby

# Sources of each proof, and the broken copy of the invariant watch that must fail it
PROPERTY_FILES_forward_select   := rtl/kvs_pkg.sv rtl/kvs_clock_gate.sv rtl/kvs_write_buffer.sv
PROPERTY_BAD_forward_select     := tests/cases/invariant_watch/forward_two_entries.patch
PROPERTY_FILES_inflight_entries := rtl/kvs_pkg.sv rtl/kvs_clock_gate.sv rtl/kvs_issue.sv rtl/kvs_bucket.sv rtl/kvs_item.sv \
                                   rtl/kvs_keycmp.sv
PROPERTY_BAD_inflight_entries   := tests/cases/invariant_watch/entry_highest_free.patch
PROPERTY_FILES_bist_address     := rtl/kvs_clock_gate.sv rtl/kvs_lowest_one.sv rtl/kvs_sync.sv rtl/kvs_mbist.sv \
                                   rtl/kvs_bist_collar.sv
PROPERTY_BAD_bist_address       := tests/cases/invariant_watch/bist_valid_in_clear.patch
PROPERTY_FILES_ring_request     := rtl/kvs_sync.sv rtl/kvs_ring_queue.sv rtl/kvs_ring_node.sv rtl/kvs_ring_bridge.sv
PROPERTY_BAD_ring_request       := tests/cases/invariant_watch/ring_request_follows_queue.patch

# Proofs whose module is read by Yosys's own formal reader, for $global_clock
PROPERTY_GLOBAL_CLOCK := ring_request

# Write the job of one proof with PDR, clocked as gates and latches: (1) job file, (2) top, (3) RTL and cells,
# (4) the proof's module, (5) its reader, slang or formal
property_job = { echo "[options]"; echo "mode prove"; echo "multiclock on"; echo "timeout $(PROPERTY_TIMEOUT_S)"; echo ""; \
  echo "[engines]"; echo "abc pdr"; echo ""; \
  echo "[script]"; \
  if [ "$(5)" = formal ]; then \
    echo "read_slang --single-unit --ignore-timing $(3)"; echo "read_verilog -formal $(4)"; \
  else \
    echo "read_slang --top $(2) --single-unit --ignore-timing $(3) $(4)"; \
  fi; \
  echo "prep -top $(2)"; } > $(1)

# (1) check, (2) folder, (3) source folder, (4) verdict expected, (5) with a bad copy or not
define property_proofs
	@rm -rf $(2)
	@for name in $(PROPERTY_NAMES); do \
	  folder=$$(realpath -m $(2)/$$name); \
	  mkdir -p $$folder || exit 1; \
	  files="$$(realpath checks/formal/cells.sv)"; \
	  source=$$(realpath $(3)); \
	  if [ -n "$(5)" ]; then \
	    case $$name in \
	      forward_select) patch=$(PROPERTY_BAD_forward_select); sources="$(PROPERTY_FILES_forward_select)";; \
	      inflight_entries) patch=$(PROPERTY_BAD_inflight_entries); sources="$(PROPERTY_FILES_inflight_entries)";; \
	      bist_address) patch=$(PROPERTY_BAD_bist_address); sources="$(PROPERTY_FILES_bist_address)";; \
	      ring_request) patch=$(PROPERTY_BAD_ring_request); sources="$(PROPERTY_FILES_ring_request)";; \
	    esac; \
	    cp -r rtl $$folder/ && patch --quiet -p1 -d $$folder < $$patch || { echo "$(1): $$patch does not apply"; echo "$(1): FAIL"; exit 1; }; \
	    source=$$folder; \
	    echo "$(1): $$name on a copy with $$patch, $$(head -n 1 $$patch)"; \
	  else \
	    case $$name in \
	      forward_select) sources="$(PROPERTY_FILES_forward_select)";; \
	      inflight_entries) sources="$(PROPERTY_FILES_inflight_entries)";; \
	      bist_address) sources="$(PROPERTY_FILES_bist_address)";; \
	      ring_request) sources="$(PROPERTY_FILES_ring_request)";; \
	    esac; \
	    echo "$(1): $$name"; \
	  fi; \
	  for file in $$sources; do files="$$files $$source/$$file"; done; \
	  reader=slang; \
	  case " $(PROPERTY_GLOBAL_CLOCK) " in *" $$name "*) reader=formal;; esac; \
	  $(call property_job,$$folder/proof.sby,$${name}_proof,$$files,$$(realpath checks/formal/$$name.sv),$$reader); \
	  start=$$(date +%s); \
	  ( cd $$folder && $(SBY) -f -d run proof.sby ) > $$folder/sby.log 2>&1; \
	  verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $$folder/sby.log | tail -n 1); \
	  grep -E 'summary: +(engine_0 .*returned|failed assertion)' $$folder/sby.log | sed 's/^.*summary: */  $(1): /' | head -n 3; \
	  echo "$(1): $$name $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, log in $$folder/sby.log"; \
	  [ "$$verdict" = "$(4)" ] || { echo "$(1): FAIL, $$name gave $${verdict:-no verdict}, expected $(4)"; exit 1; }; \
	done
endef

.PHONY: property-proof property-proof-bad

# Prove each condition on the RTL; only a proof passes
property-proof:
	$(call property_proofs,property-proof,$(PROPERTY_DIR),.,PASS,)
	@echo "property-proof: PASS, all $(words $(PROPERTY_NAMES)) conditions proved"

# Each proof on the broken copy that fails the invariant watch; only a counterexample passes
property-proof-bad:
	$(call property_proofs,property-proof-bad,$(PROPERTY_BAD_DIR),.,FAIL,bad)
	@echo "property-proof-bad: PASS, each of the $(words $(PROPERTY_NAMES)) proofs found a counterexample on its broken copy"
