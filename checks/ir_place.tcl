# Placement IR drop at the BIST power

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set folder    $::env(IR_PLACE_DIR)
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Read the typical libraries of every threshold flavour, then the macros with their stated power as leakage
foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                     OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib \
                     SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach master $macro_masters {
    read_liberty $folder/$master.lib
}

# Read the placed design and its constraints
set database $::env(IR_PLACE_DB)
read_db $database
read_sdc $::env(IR_PLACE_SDC)
puts "ir-place: $database, [llength [get_cells *]] instances, [llength [get_pins -hierarchical *]] pins"

# Stop on a feed point that lies off the M9 straps of its rail, which the analysis would move to the nearest node
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc check_sources {net file} {
    set straps {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] {
                expr {$value / double($::dbu)}
            }]
        }
    }
    set channel [open $file r]
    set points [split [string trim [read $channel]] \n]
    close $channel
    foreach point $points {
        lassign [lmap value [split $point ,] {string trim $value}] x y
        set covered 0
        foreach strap $straps {
            lassign $strap x_min x_max y_min y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            error "ir-place: the $net feed point ($x, $y) of $file lies on no M9 strap of $net"
        }
    }
    puts "ir-place: $net: [llength $points] feed points, each on an M9 strap of $net"
}
foreach net {VDD VSS} {
    check_sources $net $folder/$net.vsrc
}

# Estimate the wires from the placement
source $platform/setRC.tcl
# Give M8 and M9 the extraction rules' resistance per micron at their minimum width, since the platform's
# script sets none for them and the grid analysis stops on a layer without resistance
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
estimate_parasitics -placement

# Annotate the BIST activity
set activity $::env(IR_PLACE_ACTIVITY)
set scope $::env(IR_PLACE_SCOPE)
puts "ir-place: reading $activity, scope $scope"
read_vcd -scope $scope $activity
report_activity_annotation

# Report by group and by macro
report_power -digits 6
set macros [get_cells -filter "ref_name =~ fakeram*"]
foreach macro $macros {
    puts "ir-place: macro [get_full_name $macro] is a [get_property $macro ref_name]"
}
report_power -instances $macros -digits 6

# Analyse each rail from its feed points
foreach net {VDD VSS} {
    puts "ir-place: analysing $net"
    analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv \
        -error_file $folder/$net.grid_errors.txt
}
puts "ir-place: analysis done"
