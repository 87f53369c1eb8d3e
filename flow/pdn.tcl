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

# Place the M9 straps under the bump columns and the M8 straps from the first bump row
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
proc bump_offset {bump core_edge pitch} {
    set offset [expr {$bump - $core_edge}]
    expr {$offset - floor($offset / $pitch) * $pitch}
}
if {$bump_rails ne {VDD VSS}} {
    error "power grid: the straps start with VDD, but the bump columns start with [lindex $bump_rails 0]"
}
set m9_pitch [expr {2 * $bump_pitch}]
set m9_offset [bump_offset [lindex $bump_origin 0] $core_lx $m9_pitch]
set m8_pair_step [expr {$mesh_m8_width + $mesh_m8_gap}]
set m8_offset [bump_offset [expr {[lindex $bump_origin 1] - $m8_pair_step / 2.0}] $core_ly $mesh_m8_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $mesh_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing $mesh_m8_gap -pitch $mesh_m8_pitch -offset $m8_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing [expr {$bump_pitch - $mesh_m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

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

# Find the pin channels, the gaps between macro columns wider than two halos and narrower than the central column
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set spans [lsort -real -index 0 [lsort -unique $spans]]
set channels {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 2 * $macro_halo + 0.5 && $gap < $mesh_channel_max_width} {
        lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    }
}

# Add an M9 strap over each pin channel, of the rail whose bump columns stand farther from it
proc column_distance {x first} {
    set offset [expr {$x - $first}]
    expr {abs($offset - round($offset / $::m9_pitch) * $::m9_pitch)}
}
set core_width [expr {[$core dx] / double($dbu)}]
set channel_centers {}
foreach x $channels {
    set vdd_distance [column_distance $x [lindex $bump_origin 0]]
    set vss_distance [column_distance $x [expr {[lindex $bump_origin 0] + $bump_pitch}]]
    set net [expr {$vdd_distance > $vss_distance ? "VDD" : "VSS"}]
    set x [format %.3f [expr {round($x / $macro_step_x) * $macro_step_x}]]
    add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch [expr {2 * $core_width}] -offset [expr {$x - $core_lx}] \
        -nets $net -extend_to_boundary
    dict lappend channel_centers $net $x
    puts [format "power grid: %s M9 strap over the pin channel at %s um, %.1f um from its nearest bump column" \
        $net $x [expr {max($vdd_distance, $vss_distance)}]]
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

# Stop on a mesh strap off its rail's places: M9 under its bump columns, M8 in pairs about the bump rows
foreach {layer horizontal pitch rail_step} [list M8 1 $mesh_m8_pitch $m8_pair_step M9 0 $m9_pitch $bump_pitch] {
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
        set first [expr {[lindex $bump_origin $axis] + ($horizontal ? -$rail_step / 2.0 : 0) + ($net eq "VSS" ? $rail_step : 0)}]
        set centers [lsort -real [dict keys [dict get $straps $net]]]
        foreach center $centers {
            if {$layer eq "M8" && [dict exists $edge_centers $net] && $center == [dict get $edge_centers $net]} continue
            if {$layer eq "M9" && [dict exists $channel_centers $net] && $center in [dict get $channel_centers $net]} continue
            set miss [expr {abs(($center - $first) / $pitch - round(($center - $first) / $pitch)) * $pitch}]
            if {$miss > 0.01} {
                error "power grid: $net strap on $layer at $center um misses its places by $miss um"
            }
        }
        puts "power grid: $net $layer straps at [join $centers {, }] um"
    }
}

check_supplies
check_grid -floorplanning
save_stage 2_2_pdn
