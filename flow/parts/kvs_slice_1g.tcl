# 1 GHz grade

# Core clock
set clk_period_ps 1000

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -50
# At 0.56 the grade's setup at global routing was 9 ps with one M2 overflow left above u_bucket_mem_1 (run 64)
set place_density 0.58

# Timing ECO on the routed base
# At a hold margin of 0 the repair pads endpoints that meet hold narrowly, and on the grade's routes of run 64 its
# seven buffers sent 1,208 nets back to the router, which left 96 markers. Just under 0 it pads none.
set eco_hold_margin -0.01
