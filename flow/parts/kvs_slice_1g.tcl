# 1 GHz grade

# Core clock
set clk_period_ps 1000

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -50
# At 0.56 the grade's setup at global routing was 9 ps with one M2 overflow left above u_bucket_mem_1 (run 64)
set place_density 0.58

# Routing
# With spares that reach the port buffers, the rows above u_bucket_mem_1 overflowed M2 by 17 gcells at the pin
# layers' reserve of 15%, and at 0.56 density by 4 (run 64). The grade keeps 12% of M2.
set route_layer_adjustments {M2 0.12 M3 0.1 M4 0 M5 0 M6 0 M7 0}
