# 1 GHz grade

DESIGN_JSON   ?= design_1g.json
CLK_PERIOD_PS := 1000
CHECKS_DIR    := build/kvs_slice_1g/checks
CI_DIR        := build/kvs_slice_1g/ci

# Spare cells
SPARES_REVISION       := u_tap.u_version:4=0x2 u_core.u_counters.u_id:8=0x82

# Stuck-at coverage and pattern set
FAULT_DIR     := build/kvs_slice_1g/fault_coverage

# Integration check of the grade's views, in its own folder and with its own listed differences
CHECK_DIR    := build/kvs_slice_1g/views_check
CHECK_LISTED := tests/cases/integration_top/listed_differences_kvs_slice_1g.tsv

include flow/parts/full_layer.mk
