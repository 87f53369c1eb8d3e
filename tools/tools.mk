# Tools of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis runs its own Tcl script
# The run record makes an SDC command that fails end the run with an error, where it is otherwise a warning.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_EXE) --run-record $(RESULTS_DIR)/1_synth.run.json $(SYNTH_SCRIPT)
# The synthesis script also writes its inner stages, which guide the equivalence proof
SYNTH_STAGES = $(RESULTS_DIR)/1_synth_stages
SYNTH_GUIDES = $(SYNTH_STAGES)/hints.lec

# Layout stages take OpenROAD scripts
PNR_RUN = $(PNR_EXE) -exit -no_splash -no_init -threads $(NUM_THREADS)

# Versions join the stamps, so a new tool reruns its stages
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | tail -1)
PNR_VERSION   := $(shell $(PNR_EXE) -version 2>/dev/null | tail -1)

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT)

# Report each tool and its version, failing on one that is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not on PATH"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION)"
	@echo "tools: $(PNR_VERSION)"
	@echo "tools: $$($(SIM_EXE) --version 2>&1 | tail -1)"
	@echo "tools: $$($(EQUIV_EXE) --version 2>&1 | tail -1)"
