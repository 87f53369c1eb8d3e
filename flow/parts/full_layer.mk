# Full-layer layout of rtl/ as it is, with the part's defines

BASE_PATCH    :=

# Spare cells
# No metal change has used a spare yet, so every spare of the layout is checked as unused, as at its start.
SPARES_EDITS          :=
SPARES_START_REVISION := $(SPARES_REVISION)
# Islands are laid out by area, so no cell may lie beyond the reach of a spare of each type
SPARES_OPTIONS        ?= --hold-reach

# The last stage repairs timing on the routed base, and edits no logic
RELEASE_EDIT  := eco/timing.tcl
RELEASE_EDITS :=

# Stuck-at coverage and pattern set of the stitched netlist, which no metal change edits
FAULT_EDITS   :=
FAULT_NETLIST  = $(RESULTS_DIR)/3_3_stitch.v
