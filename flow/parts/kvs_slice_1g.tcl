# 1 GHz grade

# Core clock
set clk_period_ps 1000

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -50

# Spare islands by cell area
set spare_layout area


# Clock tree and repair
# Repair setup again as capture mode holds scan_mode and scan_en, where the collars' failing-bit encoders ran
# 56 ps slower than in func mode through the conditional arcs of their AND4 and OA331 cells.
set repair_case_sets {{scan_mode 1 scan_en 0}}
