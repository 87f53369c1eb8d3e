# Flow settings by stage

# Design and folders
set design       $::env(DESIGN)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
set kit_dir      $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file     $::env(SDC_FILE)
set constraints_dir constraints
set num_threads  $::env(NUM_THREADS)

# Kit
# The first flavour gives the flops and the clock buffers.
set vt_flavors {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach corner {SS FF} {
        set libs [list \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
        lappend [expr {$corner eq "SS" ? "slow_libs" : "fast_libs"}] {*}$libs
    }
}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set macro_libs [lmap master $macro_masters { file join $kit_dir $master.lib }]
set site         asap7sc7p5t
set power_pins   {^VDD$}
set ground_pins  {^VSS$}
set tap_master   TAPCELL_ASAP7_75t_R
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}

# Revision bits: each is a tie-cell pair (u_high, u_low) that a metal change can swap
set revision_bits {
    u_tap.u_version_0 u_tap.u_version_1 u_tap.u_version_2 u_tap.u_version_3
    u_core.u_counters.u_id_0 u_core.u_counters.u_id_1 u_core.u_counters.u_id_2 u_core.u_counters.u_id_3
    u_core.u_counters.u_id_4 u_core.u_counters.u_id_5 u_core.u_counters.u_id_6 u_core.u_counters.u_id_7
}
set revision_cells [concat {*}[lmap bit $revision_bits { list $bit.u_high $bit.u_low }]]

# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Synthesis
set synth_netlist $results_dir/1_synth.v

# Floorplan
# The core was frozen at RTL freeze, when 53% starting utilization at 4.5:1 gave it. A later synthesis keeps it, so
# its starting utilization moves instead of the core, pin edges and rows.
set core_utilization 0.53
# The macro bypass of release 1.1 (1,901 flops and the read-data gates) adds about 2 points at the frozen core.
set test_logic_utilization 0.02
set core_width       461.700
set core_height      102.600
# The die is the 4.5:1 strip of the frozen die area, so its margins are wider west and east than south and north.
set die_aspect       4.5
set die_width        473.508
set die_height       105.224
# The core corner lies on the 0.432 um pitch of the sites and the M3 and M5 tracks in x, and on the 2.16 um pitch
# of the rows and the M4 tracks of the macro pins in y, which leaves 0.464 um of die above the core.
set core_origin      {6.048 2.160}
set row_height       0.27
set site_width       0.054
set macro_step_x     0.108
set macro_step_y     2.16
set macro_halo       1.08
set central_column_share 0.4
# The macro row either keeps release 1.1's row ends (ends) or gives them to the pin channels and the central column
# (spread), each end keeping a strip for the edge pins' wires and port buffers.
set macro_row        ends
set row_end_width    5.4
set tap_distance     25
set io_hor_layer     M4
set io_ver_layer     M5

# Pin channels are sized for hold buffers on every macro input.
set hold_buffer          BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 5
set channel_density      0.4

# Power grid
# Bumps stand at the bump pitch over the die from the first bump's centre, VDD and VSS in alternate columns.
set bump_pitch      50.0
set bump_origin     {12.5 12.5}
set bump_rails      {VDD VSS}
# M9 straps lie under the bump columns, so each rail's repeat every two columns. M8 straps stand in pairs at the M8
# pitch, VDD below and VSS above each pair's centre, with a pair centred on every bump row. Each bump then reaches
# an M8 strap of its rail within a strap width, since the M9 between a bump and the next M8 crossing of its rail
# is in series with all of the bump's current. The gap is M8's spacing between wide straps.
# Each rail's bump columns stand 100 um apart, so the supply runs up to 50 um along x, on M8 and on the thin M6
# straps. On the grade's placement the drop read 2.56% VDD with pairs every 12.5 um and 2.22% every 6.25 um, where
# M8 is 80% metal (run 64). Denser M5, M6 or M7 straps would take signal tracks: at 2.7 um M5 and M6 overflowed M2
# in global routing, and M7 at 5.4 um left shorts in the ECO's routes.
set mesh_m8_pitch   6.25
set mesh_m8_gap     1.0
set mesh_m8_width   2.0
set mesh_m5_pitch   5.4
set mesh_m6_pitch   5.4
set mesh_m7_pitch   10.8
set mesh_m9_width   2.0
# Extra M8 straps as net and core edge (south or north), centred this far inside the edge
set mesh_edge_straps {}
set mesh_edge_inset  2.0
# Each pin channel gets an M9 strap of the rail whose bump columns stand farther from it, since the facing macros'
# pins leave only the thin M5 and M6 straps across the channel. A gap between macro columns narrower than this
# is a pin channel.
set mesh_channel_max_width 20.0

# Scan
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_keep_pattern {*rst_sync*}
set scan_enable_port  scan_en

# Scan chains
# The TAP and the ring node stand at the west end, so their chains come first.
set scan_chain_count  16
set scan_balance      2
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_domain_order {tck ring_clk clk}
set scan_column_width 1.62
# columns: each chain takes a run of columns, west to east, so the east chains start and end far from their
# ports on the west edge. west_return: the last clock's flops are cut into horizontal bands, one a chain, and
# each chain runs east along its band's lower half and back west along its upper half, ending near scan_out.
# With columns, scan_out sat 380 um west of the east chains' last flops (run 41).
set scan_chain_shape  west_return
set scan_sync_stages  {first_stage second_stage}
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer   BUFx2_ASAP7_75t_R

# Placement
set signal_layers    M2-M7
set clock_layers     M4-M7
# At 0.60 the rows above u_bucket_mem_1 overflowed M2 in global routing on the 4.5:1 die (run 64)
set place_density    0.56
set place_report_paths 20

# Spare cells
# Each island holds this mix. Islands stand in every free strip of the macro row, one column per pitch and
# three rows high, and along the band above the row at the same pitch.
set spare_mix {
    inv   INVx2_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   2
    flop  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_pitch        30.0
set spare_rows         3
set spare_min_strip    1.5
set spare_island_width 2.4
set spare_clock_port   clk

# Layout: strips, or area for islands placed by cell area
set spare_layout       area

# Area layout
# The margin covers legalization and the cells that later stages add: with 1.5 um a buffer of the 850 MHz part's
# route repair lay 26.19 um and a clock buffer of the grade's tree 26.84 um from the nearest spare of a type (run 64).
# A narrow island fits the 1.64 um between the halos of a 256x64 macro and its neighbour.
set spare_reach        25.0
set spare_reach_margin 3.0
set spare_share        0.017
set spare_narrow_width 1.62
set spare_step         1.08
set spare_grid         2.16

# Detailed placement
# The back end starts from the stitched database, or from another stage that make names.
set placed_stage 3_3_stitch
if {[info exists ::env(PLACED_STAGE)] && $::env(PLACED_STAGE) ne ""} {
    set placed_stage $::env(PLACED_STAGE)
}

# Clock tree
set clock_names        {clk ring_clk tck}
set clock_wire_layer   M5
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     30
set clock_max_slew     40
set clock_leaf_diameter 20
# A leaf later than its tree's mean by more than this is fed one level higher.
set clock_lift_margin  15
set clock_lift_rounds  3
set clock_ndr          root_only
# The ring and TAP trees get delay cells at their roots until their mean insertion is this close to the core tree's.
set clock_balance_reference clk
set clock_balance_clocks    {ring_clk tck}
set clock_delay_cells       {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
    BUFx12f_ASAP7_75t_L}
set clock_balance_tolerance 10
# After the repairs, leaves more than the trim margin from their tree's mean are lifted or delayed by one of these.
set clock_trim_margin      12
set clock_trim_rounds      6
set clock_trim_cells       {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
# On the routed layout, leaves more than the ECO margin from the mean swap threshold flavor, up to this many levels.
set clock_eco_margin       10
set clock_eco_rounds       3
set clock_eco_levels       3
set slew_eco_buffer        BUFx4_ASAP7_75t_R
set slew_eco_rounds        3
set cts_setup_margin   0
# A part that names a margin (ps) has the logic of its setup paths within it swapped to SLVT ahead of the repair,
# up to a share of all cells.
set critical_vt_margin ""
set critical_vt_paths  0
set critical_vt_share  0
# Repair setup again as capture mode holds scan_mode and scan_en, where the collars' failing-bit encoders ran
# 56 ps slower than in func mode through the conditional arcs of their AND4 and OA331 cells (run 47).
set repair_case_sets {{scan_mode 1 scan_en 0}}
set hold_margin        8
set repair_slew_margin 20
set repair_cap_margin  10
# The delay cells serve hold repair alone, since the dont-use list bars every fractional size.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set port_buffer BUFx4_ASAP7_75t_R
# Farthest an input port's lone cell may lie from its pin (um) before the port gets a buffer at the pin as well.
# The timing views read such a port about 0.3 ps off the flat block for each um of that wire (run 64).
set port_cell_reach 40
# Only the pin layers keep a reserve, since M6 is the one horizontal layer over the macro row and every net between
# the central column and the ends crosses it there.
set route_layer_adjustments {M2 0.15 M3 0.1 M4 0 M5 0 M6 0 M7 0}
set route_congestion_iterations 100
# Nets of the key compare straddling u_bucket_mem_1 overflowed M2 in the die margin below the macro row (run 47)
set route_margin_layers {M2 M3}
set route_setup_margins {40 40 10}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set detail_route_end_iteration 64

# Timing ECO on the routed base
# Cones within the margin go to SLVT while the SLVT share stays under the limit, far below the specification's 25%.
set eco_vt_margin    10
set eco_vt_paths     5000
set eco_vt_share     0.10
set eco_setup_margin 5
# Hold is repaired to no margin: the grade's base met it at FF by 4.4 ps (8.7 ps in run 48's sign-off), and a 10 ps
# margin asked for 2,551 hold buffers and 10,302 rerouted nets. At a margin of 0 the repair still pads endpoints that
# meet hold narrowly, and on the grade's base of run 65, which met hold by 10.0 ps, its 11 buffers put five into the
# pin channel beside u_bucket_mem_1, where the router left 388 markers on M6; just under 0 it pads none.
set eco_hold_margin  -0.001

# Final views
set image_width 1200

# Settings of the part, the 850 MHz part unless make names another
set part kvs_slice
if {[info exists ::env(PART)] && $::env(PART) ne ""} {
    set part $::env(PART)
}
source [file join [file dirname [info script]] parts $part.tcl]

# Settings of one run, such as a test case
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
