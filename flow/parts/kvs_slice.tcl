# 850 MHz part

# Core clock
set clk_period_ps 1176

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -59

# Routing
# With spare islands of a 3.0 um reach margin the part's global routes overflowed M2 by one gcell at the pin
# layers' reserve of 15% (run 64), so it keeps 12% of M2, as the grade does.
set route_layer_adjustments {M2 0.12 M3 0.1 M4 0 M5 0 M6 0 M7 0}
