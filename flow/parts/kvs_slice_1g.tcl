# 1 GHz grade

# Core clock
set clk_period_ps 1000

# Scan chains
# scan_out sat 380 um west of the east chains' last flops, the worst scan path of the trial (run 41)
set scan_chain_shape west_return

# Power grid
# Run 47's drop at SS peaked at the two ends of the pin channel between u_key_mem_2 and u_key_mem_3: VSS at the
# south edge, 35 um below the first VSS row, and VDD at the channel's north end, 40 um above the last VDD row. Each
# rail gets a strap along the edge its rows leave far away, the straps take M8's and M9's widest 2.0 um, and each
# pin channel gets an M9 strap of a rail whose bump column stands more than 10 um away.
set mesh_m8_width 2.0
set mesh_m9_width 2.0
set mesh_edge_straps {VSS south VDD north}
set mesh_edge_inset 2.0
set mesh_channel_straps {VDD 95.5 VDD 174.7 VDD 293.5 VSS 370.5}

# Placement
# A placed design may miss setup by 5% of the period, which the clock tree and repair recover.
set place_wns_budget -50

# Spare islands by cell area
set spare_layout area


# Clock tree and repair
# Repair setup again as capture mode holds scan_mode and scan_en, where the collars' failing-bit encoders ran
# 56 ps slower than in func mode through the conditional arcs of their AND4 and OA331 cells.
set repair_case_sets {{scan_mode 1 scan_en 0}}

# Routing
# Nets of the key compare straddling u_bucket_mem_1 overflowed M2 in the die margin below the macro row (run 47)
set route_margin_layers {M2 M3}

# Timing ECO on the routed base
# Cones within the margin go to SLVT while the SLVT share stays under the limit, far below the specification's 25%.
set eco_vt_margin    10
set eco_vt_paths     5000
set eco_vt_share     0.10
set eco_setup_margin 5
# Hold is repaired to no margin: the base met it at FF by 4.4 ps (8.7 ps in run 48's sign-off), and a 10 ps margin
# asked for 2,551 hold buffers and 10,302 rerouted nets.
set eco_hold_margin  0
