# Power grid

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern $power_pins -power
add_global_connection -net VSS -pin_pattern $ground_pins -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M8 and M9 straps under the bumps, VDD first and VSS one rail offset later
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
proc bump_offset {bump core_edge} {
    set offset [expr {$bump - $core_edge}]
    expr {$offset - floor($offset / $::bump_pitch) * $::bump_pitch}
}
set m9_offset [bump_offset [lindex $bump_offset 0] $core_lx]
set m8_offset [bump_offset [lindex $bump_offset 1] $core_ly]
set mesh_spacing [expr {$rail_offset - $mesh_m9_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing [expr {$mesh_m8_pitch / 2.0 - $mesh_m8_width}] \
    -pitch $mesh_m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing $mesh_spacing -pitch $bump_pitch -offset $m9_offset \
    -extend_to_boundary

# Add an M8 strap along the south or north edge of the core for a rail whose bump rows leave that edge far away
# Each is a call of its own, since pdngen drops a strap of a later call that falls between straps of an earlier one.
set core_height [expr {[$core dy] / double($dbu)}]
set edge_centers {}
foreach {net side} $mesh_edge_straps {
    set offset [expr {$side eq "south" ? $mesh_edge_inset : $core_height - $mesh_edge_inset}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch [expr {2 * $core_height}] -offset $offset \
        -nets $net -extend_to_boundary
    dict set edge_centers $net [format %.3f [expr {$core_ly + $offset}]]
}

# Add an M9 strap over each listed pin channel for the rail whose bump columns stand far from it
set core_width [expr {[$core dx] / double($dbu)}]
set channel_centers {}
foreach {net x} $mesh_channel_straps {
    add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch [expr {2 * $core_width}] -offset [expr {$x - $core_lx}] \
        -nets $net -extend_to_boundary
    dict lappend channel_centers $net [format %.3f $x]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the M6 to M7 cuts, since the default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Spread the M8 to M9 cuts, since the default array breaks the V8 rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid, joining the macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on a mesh strap off its rail's rows: M9 under the bumps, M8 at its own pitch from the first bump row
foreach {layer horizontal pitch} [list M8 1 $mesh_m8_pitch M9 0 $bump_pitch] {
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                set center [expr {($horizontal ? [$wire yMin] + [$wire yMax] : [$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                dict set straps $net [format %.3f $center] 1
            }
        }
    }
    set axis [expr {$horizontal ? 1 : 0}]
    foreach net {VDD VSS} {
        set bump [expr {[lindex $bump_offset $axis] + ($net eq "VSS" ? $pitch / 2.0 : 0)}]
        set centers [lsort -real [dict keys [dict get $straps $net]]]
        foreach center $centers {
            if {$layer eq "M8" && [dict exists $edge_centers $net] && $center == [dict get $edge_centers $net]} continue
            if {$layer eq "M9" && [dict exists $channel_centers $net] && $center in [dict get $channel_centers $net]} continue
            set miss [expr {abs(($center - $bump) / $pitch - round(($center - $bump) / $pitch)) * $pitch}]
            if {$miss > 0.01} {
                error "power grid: $net strap on $layer at $center um misses its rows by $miss um"
            }
        }
        puts "power grid: $net $layer straps at [join $centers {, }] um"
    }
}

check_supplies
check_grid -floorplanning
save_stage 2_2_pdn
