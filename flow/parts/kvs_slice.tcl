# 850 MHz part

# Core clock
set clk_period_ps 1176

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -59
