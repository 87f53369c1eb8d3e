# Routed delays as SDF

set netlist  $::env(SDF_NETLIST)
set spef     $::env(SDF_SPEF)
set sdc      $::env(SDF_SDC)
set corner   $::env(SDF_CORNER)
set sdf      $::env(SDF_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set kit_dir  $::env(KIT_DIR)

# Read the corner's libraries of every threshold flavour, then the macros
foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $kit_dir/$master.lib
}

# Read the routed netlist, its parasitics and the mode's constraints
read_verilog $netlist
link_design $::env(DESIGN)
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "sdf: [llength [get_cells *]] instances, corner $corner, constraints $sdc"

# Enable the arcs from the asynchronous set and reset pins, which the timing tool leaves out by default. Without
# them the SDF gives those arcs zero delay, and a reset reaches the flop outputs some 100 ps early.
set sta_preset_clear_arcs_enabled 1

# Write the delays of the cells and wires
write_sdf -divider . -digits 4 $sdf
puts "sdf: written $sdf"
