# 850 MHz part

# Core clock
set clk_period_ps 1176

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -59

# Spare cells
# With 1.5 um kept for the cells that later stages add, a buffer of the route repair lay 26.19 um from the nearest
# inverter spare (run 64), so the islands reach 3.0 um short of the 25 um.
set spare_reach_margin 3.0
