# Write gate case layout

set platform_dir /opt/orfs/flow/platforms/asap7
set case_dir [file dirname [info script]]
set out_dir $::env(SHIFT_GATE_OUT)
file mkdir $out_dir

# Read the kit and the case
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
suppress_message STA 1212
foreach lib {SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $case_dir/shift_gate.v
link_design shift_gate_case

# Place the five cells in a small die
initialize_floorplan -site asap7sc7p5t -die_area {0 0 12 12} -core_area {1.08 1.08 10.92 10.92}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.3
detailed_placement

# Route
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out_dir/route_drc.rpt
write_def $out_dir/shift_gate_case.def
puts "shift-gate-layout: $out_dir/shift_gate_case.def"
