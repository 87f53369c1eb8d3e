# Workload power

set def_file  $::env(POWER_DEF)
set spef      $::env(POWER_SPEF)
set sdc       $::env(POWER_SDC)
set activity  $::env(POWER_ACTIVITY)
set scope     $::env(POWER_SCOPE)
set report    $::env(POWER_REPORT)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set kit_dir   $::env(KIT_DIR)

# Read the typical libraries of every threshold flavour, then the macros
foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                     OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib \
                     SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $kit_dir/$master.lib
}

# Read the routed design with its parasitics and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
read_spef $spef
read_sdc $sdc
puts "func-power: design [llength [get_cells *]] instances, [llength [get_pins -hierarchical *]] pins"

# Annotate the workload activity
puts "func-power: reading $activity, scope $scope"
read_vcd -scope $scope $activity
report_activity_annotation

# Report by group and by macro
report_power -digits 6 > $report
report_power -digits 6
report_power -instances [get_cells -filter "ref_name =~ fakeram*"] -digits 6
