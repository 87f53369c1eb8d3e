# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints
check_constraints $reports_dir/floorplan_check_setup.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Hold the frozen core and die and report the utilization they give
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: core height $core_height is not a whole number of rows"
}
if {abs($core_width / $macro_step_x - round($core_width / $macro_step_x)) > 1e-6} {
    error "floorplan: core width $core_width is not on the macro grid"
}
lassign $core_origin core_lx core_ly
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
if {$core_ux > $die_width || $core_uy > $die_height} {
    error "floorplan: core from ($core_lx, $core_ly) does not fit the $die_width x $die_height um die"
}
if {abs($die_width / $die_height / $die_aspect - 1) > 1e-4} {
    error "floorplan: die $die_width x $die_height um is not $die_aspect:1"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.2f%% against %.0f%%" \
    $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1) at (%.3f, %.3f), die %.3f x %.3f um (%.3f:1, %.1f um2)" \
    $core_width $core_height [expr {$core_width / $core_height}] $core_lx $core_ly $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set center_x [expr {($core_lx + $core_ux) / 2}]

# Find the macros by master and instance name
set unit_master {key fakeram7_256x256 meta fakeram_256x64 bucket fakeram_256x128}
set macro_of {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {u_(key|meta|bucket)_mem_(\d+)} $name -> unit index]} {
        error "floorplan: macro $name ($master) belongs to no memory wrapper"
    }
    if {[dict get $unit_master $unit] ne $master} {
        error "floorplan: $name is a $master, expected [dict get $unit_master $unit]"
    }
    dict set macro_of $unit$index $inst
}
if {[dict size $macro_of] != 12} {
    error "floorplan: found [dict size $macro_of] memory macros, expected 12"
}
proc macro_width {key} {
    expr {[[[dict get $::macro_of $key] getMaster] getWidth] / double($::dbu)}
}
proc macro_height {key} {
    expr {[[[dict get $::macro_of $key] getMaster] getHeight] / double($::dbu)}
}

# Size each pin channel for the hold buffers of the macro inputs that face it
set hold_master [[ord::get_db] findMaster $hold_buffer]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
proc input_count {key} {
    set count 0
    foreach mterm [[[dict get $::macro_of $key] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}
proc channel_width {keys height} {
    set inputs 0
    foreach key $keys { incr inputs [input_count $key] }
    set area [expr {$inputs * $::hold_buffers_per_pin * $::hold_area}]
    set width [expr {$area / ($height * $::channel_density) + 2 * $::macro_halo}]
    snap_up $width $::macro_step_x
}
set stack_pitch [snap_up [macro_height meta0] $macro_step_y]
set channel(key)    [channel_width {key0 key1} [macro_height key0]]
set channel(meta)   [channel_width {meta0 meta1} [expr {$stack_pitch + [macro_height meta1]}]]
set channel(bucket) [channel_width {bucket0 bucket1} [macro_height bucket0]]

# Give the central column its share of the width left beside the macro groups
set macro_width_sum [expr {2 * [macro_width key0] + [macro_width meta0] + 2 * [macro_width bucket0]}]
set group_width [expr {$macro_width_sum + $channel(key) + $channel(meta) + $channel(bucket)}]
set free_width [expr {$core_width - 2 * $group_width}]
if {$free_width <= 0} {
    error "floorplan: macro groups ([format %.1f [expr {2 * $group_width}]] um) do not fit the core width"
}
set central_width [snap_up [expr {$central_column_share * $free_width}] $macro_step_x]

# Spread the row: widen the pin channels and the central column by one factor until the ends shrink to their strip
set back_gap [expr {2 * $macro_halo}]
if {$macro_row eq "spread"} {
    set end_width [expr {($free_width - $central_width) / 2 - $back_gap}]
    set flexible [expr {2 * ($channel(key) + $channel(meta) + $channel(bucket)) + $central_width}]
    set scale [expr {1 + 2 * ($end_width - $row_end_width) / $flexible}]
    foreach kind {key meta bucket} {
        set channel($kind) [snap_down [expr {$scale * $channel($kind)}] $macro_step_x]
    }
    set group_width [expr {$macro_width_sum + $channel(key) + $channel(meta) + $channel(bucket)}]
    set central_width [snap_down [expr {$core_width - 2 * ($group_width + $back_gap + $row_end_width)}] $macro_step_x]
    puts [format "floorplan: spread row, channels and central column widened by %.3f" $scale]
} elseif {$macro_row ne "ends"} {
    error "floorplan: macro_row is $macro_row, expected ends or spread"
}
set end_width [expr {($core_width - 2 * ($group_width + $back_gap) - $central_width) / 2}]
foreach kind {key meta bucket} {
    puts [format "floorplan: %s pin channel %.3f um" $kind $channel($kind)]
}
puts [format "floorplan: central column %.3f um, west and east ends %.3f um" $central_width $end_width]

# Place one column of macros, stacked from the south edge of the core
proc place_column {keys x orientation} {
    set y $::core_ly
    foreach key $keys {
        place_macro -macro_name [[dict get $::macro_of $key] getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + $::stack_pitch}]
    }
}

# West group, from the central column outwards; pairs face each other across their pin channel
set x [snap_down [expr {$center_x - $central_width / 2 - [macro_width bucket1]}] $macro_step_x]
place_column bucket1 $x R0
set x [snap_down [expr {$x - $channel(bucket) - [macro_width bucket0]}] $macro_step_x]
place_column bucket0 $x MY
set x [snap_down [expr {$x - $channel(meta) - [macro_width meta0]}] $macro_step_x]
place_column {meta0 meta1} $x MY
# Keep two halos between backs that face each other, since an off-grid sliver between them cannot be routed
set x [snap_down [expr {$x - $back_gap - [macro_width key1]}] $macro_step_x]
place_column key1 $x R0
set x [snap_down [expr {$x - $channel(key) - [macro_width key0]}] $macro_step_x]
place_column key0 $x MY

# East group, the mirror image
set x [snap_up [expr {$center_x + $central_width / 2}] $macro_step_x]
place_column bucket2 $x MY
set x [snap_up [expr {$x + [macro_width bucket2] + $channel(bucket)}] $macro_step_x]
place_column bucket3 $x R0
set x [snap_up [expr {$x + [macro_width bucket3] + $channel(meta)}] $macro_step_x]
place_column {meta2 meta3} $x R0
set x [snap_up [expr {$x + [macro_width meta2] + $back_gap}] $macro_step_x]
place_column key2 $x MY
set x [snap_up [expr {$x + [macro_width key2] + $channel(key)}] $macro_step_x]
place_column key3 $x R0

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place one edge's pins in order, evenly between two points on the layer's tracks
proc place_edge {ports layer edge from to} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set first [expr {[lindex $tracks 0] / double($::dbu)}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($::dbu)}]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set step [expr {max(1, floor($step / $pitch)) * $pitch}]
    set at [expr {round(($from - $first) / $pitch) * $pitch + $first}]
    foreach port $ports {
        switch $edge {
            north { set location [list $at $::die_height] }
            south { set location [list $at 0] }
            west  { set location [list 0 $at] }
            east  { set location [list $::die_width $at] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# List a bus's ports in bit order
proc bus {name} {
    set ports [lmap port [get_ports $name\[*\]] { get_name $port }]
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> i; regexp {\[(\d+)\]} $b -> j; expr {$i - $j}
    }}} $ports
}

# Each pin is pulled inside the die edge by half its length, which PPL-0070 reports for every pin
suppress_message PPL 70

# Request on the north edge in the parser's bit order, west to east
set north [concat req_valid req_ready [bus req_data]]
place_edge $north $io_ver_layer north [expr {$core_lx + 1}] [expr {$core_ux - 1}]

# Response on the south edge under the central column, clock and reset at the centre
set rsp_data [bus rsp_data]
set south [concat rsp_valid rsp_ready [lrange $rsp_data 0 47] clk rst_n [lrange $rsp_data 48 end]]
set clock_index [lsearch $south clk]
set south_step [snap_down [expr {min(12 * 0.048, ($central_width - 2) / [llength $south])}] 0.048]
set south_from [expr {$center_x - $clock_index * $south_step}]
place_edge $south $io_ver_layer south $south_from [expr {$south_from + ([llength $south] - 1) * $south_step}]

# Ring in, TAP and scan on the west edge, ring out on the east edge
set west [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data] tck tms tdi tdo trst_n \
    scan_en scan_mode [bus scan_in] [bus scan_out]]
place_edge $west $io_hor_layer west [expr {$core_ly + 1}] [expr {$core_uy - 1}]
set east [concat ring_out_valid [bus ring_out_data]]
place_edge $east $io_hor_layer east [expr {$core_ly + 1}] [expr {$core_uy - 1}]

# Stop on a port left without a place
set placed [concat $north $south $west $east]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}
puts "floorplan: [llength $placed] ports placed on their edges"

# Stop on a macro that overlaps, leaves the core, is off the site grid or has pins off their tracks
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes {}
    foreach key [lsort [dict keys $::macro_of]] {
        set inst [dict get $::macro_of $key]
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        set x [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
        set y [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
        if {abs($x / $::site_width - round($x / $::site_width)) > 1e-6 || abs($y / $::row_height - round($y / $::row_height)) > 1e-6} {
            error "macros: $name at ($x, $y) from the core corner is off the site and row grid"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
            set tracks [[$block findTrackGrid $layer] getGridY]
            set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
            set offset [expr {([$pin yMin] + [$pin yMax]) / 2 - [lindex $tracks 0]}]
            if {$offset % $pitch != 0} {
                error "macros: $name pin [[$iterm getMTerm] getName] lies off the [$layer getName] tracks"
            }
            break
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $box
        puts [format "macros: %-30s %-18s %-3s at %9.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    puts "macros: [dict size $::macro_of] placed legally"
}
check_macros

save_stage 2_1_floorplan
