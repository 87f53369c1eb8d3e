# 1 GHz grade

DESIGN_JSON   ?= design_1g.json
CLK_PERIOD_PS := 1000

# A full-layer layout of rtl/ as it is, with the grade's defines
BASE_PATCH    :=
CHECKS_DIR    := build/kvs_slice_1g/checks
CI_DIR        := build/kvs_slice_1g/ci

# Spare cells
# The grade has no metal change yet, so its layout is checked as its start is.
SPARES_EDITS          :=
SPARES_REVISION       := u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x81
SPARES_START_REVISION := u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x81
# Its islands are laid out by area, so no cell may lie beyond the reach of a spare of each type
SPARES_OPTIONS        ?= --hold-reach

# The grade's own place-and-route constraints
SDC_FILE      := constraints/flow_1g.sdc
SDC_FILES     := constraints/flow_1g.sdc constraints/flow.sdc $(wildcard constraints/*.tcl)

# The last stage repairs timing on the routed base, and edits no logic
RELEASE_EDIT  := eco/grade_timing.tcl
RELEASE_EDITS :=

# Release 1.2's rebuilt start is the 850 MHz part's, so the grade's checks leave it out
SIGNOFF_CHECKS_EXCLUDED := check-start check-start-bad

# Stuck-at coverage and the pattern set of the grade's own stitched netlist, which no metal change edits
FAULT_DIR     := build/kvs_slice_1g/fault_coverage
FAULT_EDITS   :=
FAULT_NETLIST  = $(RESULTS_DIR)/3_3_stitch.v

# Integration check of the grade's views, in its own folder and with its own listed differences
CHECK_DIR    := build/kvs_slice_1g/views_check
CHECK_LISTED := tests/cases/integration_top/listed_differences_kvs_slice_1g.tsv
