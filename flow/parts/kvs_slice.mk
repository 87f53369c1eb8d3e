# 850 MHz part

DESIGN_JSON   ?= design.json
CLK_PERIOD_PS := 1176

# Spare cells
SPARES_REVISION       := u_tap.u_version:4=0x3 u_core.u_counters.u_id:8=0x03

include flow/parts/full_layer.mk
