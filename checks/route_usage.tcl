# Global-route usage by layer and region

source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(ROUTE_USAGE_DESIGN)
set table_file  $::env(ROUTE_USAGE_TABLE)
set grid_file   $::env(ROUTE_USAGE_GRID)
set image_file  [expr {$::env(ROUTE_USAGE_IMAGE) eq "" ? "" : [file normalize $::env(ROUTE_USAGE_IMAGE)]}]
set image_layer $::env(ROUTE_USAGE_IMAGE_LAYER)
set layers      {M2 M3 M4 M5 M6 M7}

# Read the layout
if {![file readable $design_file]} {
    error "route-usage: cannot read $design_file"
}
puts "route-usage: reading $design_file"
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $design_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the macros and the side that holds each one's signal pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set mean [expr {[llength $pin_x] ? [tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) : $middle}]
    set side [expr {$mean < $middle ? "west" : "east"}]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
}
if {![llength $macros]} {
    error "route-usage: the layout holds no macro"
}
puts "route-usage: [llength $macros] macros"

# Mark the regions in microns: {name {x0 y0 x1 y1} ...}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 5 }]]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 3 }]]
set regions {}
lappend regions core [list $core_box]
lappend regions macro_row [list [list [$core xMin] $row_bottom [$core xMax] $row_top]]
lappend regions over_macros [lmap macro $macros { lrange $macro 2 5 }]
lappend regions north_band [list [list [$core xMin] $row_top [$core xMax] [$core yMax]]]

# Take each pin channel from a macro's pin side to the nearest macro edge facing it
set channels {}
foreach macro $macros {
    lassign $macro name master x0 y0 x1 y1 side
    set nearest {}
    foreach other $macros {
        lassign $other - - ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        if {$side eq "east" && $ox0 >= $x1 && ($nearest eq "" || $ox0 < $nearest)} { set nearest $ox0 }
        if {$side eq "west" && $ox1 <= $x0 && ($nearest eq "" || $ox1 > $nearest)} { set nearest $ox1 }
    }
    if {$nearest eq ""} {
        error "route-usage: $name faces no macro on its $side side"
    }
    set box [expr {$side eq "east" ? [list $x1 $y0 $nearest $y1] : [list $nearest $y0 $x0 $y1]}]
    set kind [dict get {fakeram7_256x256 key_channels fakeram_256x128 bucket_channels fakeram_256x64 meta_channels} $master]
    dict lappend channels $kind $box
}
foreach kind {key_channels bucket_channels meta_channels} {
    if {![dict exists $channels $kind]} {
        error "route-usage: no $kind found"
    }
    lappend regions $kind [lsort -unique [dict get $channels $kind]]
}

# Take the central column as the gap between the two innermost bucket macros
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach macro $macros {
    lassign $macro - - x0 - x1
    if {$x1 <= $center && $x1 > $west_edge} { set west_edge $x1 }
    if {$x0 >= $center && $x0 < $east_edge} { set east_edge $x0 }
}
lappend regions central_column [list [list $west_edge $row_bottom $east_edge $row_top]]

# Take the ends as the macro row outside the outermost macros
set west_end [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 2 }]]
set east_end [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 4 }]]
lappend regions row_ends [list [list [$core xMin] $row_bottom $west_end $row_top] [list $east_end $row_bottom [$core xMax] $row_top]]
foreach {name boxes} $regions {
    puts "route-usage: region $name [join [lmap box $boxes { format {(%.1f %.1f %.1f %.1f)} {*}[lmap value $box { expr {$value / double($dbu)} }] }] { }]"
}

# Count the standard cells whose centre lies in each region, leaving out taps and fill
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
foreach {name boxes} $regions {
    set cell_count($name) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name boxes} $regions {
        if {[inside $x $y $boxes]} {
            incr cell_count($name)
        }
    }
}
foreach {name boxes} $regions {
    puts "route-usage: region $name holds $cell_count($name) standard cells"
}

# Route globally with the flow's layers and reserves
# Neither a DEF nor a routed database keeps the router's per-gcell usage, so every run routes again.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "route-usage: global route, reserves $route_layer_adjustments"
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations]
foreach line [regexp -all -inline -line {^(?:Layer\s+Resource|M\d\s+\d|Total\s+\d).*$} $route_log] {
    puts "route-usage: $line"
}

# Read the router's capacity and usage of every gcell on each layer
proc read_grid {block tech layers} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "route-usage: the router left no gcell grid"
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set found {}
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set capacity {}
        set usage {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                lappend capacity [$grid getCapacity $layer $column $row]
                lappend usage [$grid getUsage $layer $column $row]
            }
        }
        dict set found $layer_name [list $capacity $usage]
    }
    return $found
}
set routed [read_grid $block $tech $layers]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts "route-usage: $columns x $rows gcells"

# Draw the routing congestion of one layer over the macros
# The map keeps the layer it was first drawn with, so each run draws one layer. The router counts blocked
# tracks as used, so the picture shows the supply straps as full stripes and the macros' own layers as full.
# Only a run with the drawing commands takes a picture, so the usage run of the flow's router names none.
if {$image_file ne ""} {
    gui::set_heatmap Routing Layer $image_layer
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $image_width \
        -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {{Nets/*} false} \
        -display_option {{Instances/StdCells/*} false} \
        -display_option {{Instances/Physical/*} false} \
        -display_option {{Shape Types/*} false} $image_file
    if {![file exists $image_file]} {
        error "route-usage: no image written to $image_file"
    }
    puts "route-usage: picture of $image_layer congestion in $image_file"
} else {
    puts "route-usage: no picture asked for"
}

# Route again without the signal nets, so that the usage left is what blockages, the supply grid and the
# reserves take. The router counts these as used, which would hide the nets' own demand over the macros.
# A database from the flow keeps its port buffers from edits, so free them first.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    odb::dbNet_destroy $net
    incr removed
}
puts "route-usage: global route again without the $removed signal nets"
global_route -allow_congestion
set blocked [read_grid $block $tech $layers]

# Stop where the second route sees a layer's capacity change by more than 1%
# Removing the nets changes the capacity of a few gcells. The sums take each gcell's capacity from the first route.
foreach layer_name $layers {
    set first [lindex [dict get $routed $layer_name] 0]
    set second [lindex [dict get $blocked $layer_name] 0]
    set changed 0
    set tracks 0.0
    foreach one $first two $second {
        if {$one != $two} {
            incr changed
            set tracks [expr {$tracks + abs($one - $two)}]
        }
    }
    set share [expr {100.0 * $tracks / [tcl::mathop::+ {*}$first]}]
    puts [format "route-usage: %s capacity differs between the routes in %d gcells by %.0f tracks, %.3f%%" \
        $layer_name $changed $tracks $share]
    if {$share > 1.0} {
        error "route-usage: the $layer_name capacity changed by [format %.2f $share]% between the two routes"
    }
}

# Put each gcell into the regions that hold its centre
set members {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {([lindex $grid_x $column] + [lindex $grid_x $column+1]) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {([lindex $grid_y $row] + [lindex $grid_y $row+1]) / 2}]
        lappend members [lmap {name boxes} $regions { if {![inside $x $y $boxes]} continue; set name }]
    }
}

# Sum the nets' demand against what the blockages leave, keep the fullest gcell, and write every gcell
foreach {name boxes} $regions {
    foreach layer_name $layers {
        foreach sum {capacity blocked free demand peak gcells crowded} {
            set total($sum,$name,$layer_name) 0.0
        }
    }
}
set grid_out [open $grid_file w]
puts $grid_out [join {layer x0 y0 x1 y1 capacity blocked usage} \t]
set total_demand 0.0
foreach layer_name $layers {
    lassign [dict get $routed $layer_name] capacities usages
    set blockages [lindex [dict get $blocked $layer_name] 1]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set capacity [lindex $capacities $index]
            set blockage [lindex $blockages $index]
            set usage [lindex $usages $index]
            set free [expr {max(0.0, $capacity - $blockage)}]
            set demand [expr {max(0.0, $usage - $blockage)}]
            set total_demand [expr {$total_demand + $demand}]
            puts $grid_out [join [list $layer_name [lindex $grid_x $column] [lindex $grid_y $row] \
                [lindex $grid_x $column+1] [lindex $grid_y $row+1] $capacity $blockage $usage] \t]
            set share [expr {$free > 0 ? 100.0 * $demand / $free : ($demand > 0 ? "Inf" : 0.0)}]
            foreach name [lindex $members $index] {
                set total(capacity,$name,$layer_name) [expr {$total(capacity,$name,$layer_name) + $capacity}]
                set total(blocked,$name,$layer_name) [expr {$total(blocked,$name,$layer_name) + min($blockage, $capacity)}]
                set total(free,$name,$layer_name) [expr {$total(free,$name,$layer_name) + $free}]
                set total(demand,$name,$layer_name) [expr {$total(demand,$name,$layer_name) + $demand}]
                if {$share > $total(peak,$name,$layer_name)} {
                    set total(peak,$name,$layer_name) $share
                }
                if {$free > 0} {
                    set total(gcells,$name,$layer_name) [expr {$total(gcells,$name,$layer_name) + 1}]
                    if {$share >= 90.0} {
                        set total(crowded,$name,$layer_name) [expr {$total(crowded,$name,$layer_name) + 1}]
                    }
                }
            }
            incr index
        }
    }
}
close $grid_out
if {$total_demand == 0} {
    error "route-usage: the nets use no routing resource"
}

# Write the tables: the nets' demand over the free capacity with the fullest gcell, the crowded gcells and the
# blocked share
proc rule {layers} {
    set line "[string repeat = 16] [string repeat = 9]"
    foreach layer_name $layers {
        append line " [string repeat = 12]"
    }
    return $line
}
set table [open $table_file w]
foreach {title kind} {
    "Nets' demand over the capacity left free, % (fullest gcell, %)" demand
    "Gcells with free capacity whose nets take 90% of it or more, %" crowded
    "Capacity taken by blockages, the supply grid and the reserves, %" blocked
} {
    puts $table $title
    puts $table ""
    puts $table [rule $layers]
    puts $table [format "%-16s %9s%s" Region "Std cells" [join [lmap layer_name $layers { format " %12s" $layer_name }] ""]]
    puts $table [rule $layers]
    foreach {name boxes} $regions {
        set line [format "%-16s %9d" $name $cell_count($name)]
        foreach layer_name $layers {
            set capacity $total(capacity,$name,$layer_name)
            set free $total(free,$name,$layer_name)
            set gcells $total(gcells,$name,$layer_name)
            if {$kind eq "blocked"} {
                set entry [expr {$capacity > 0 ? [format %.1f [expr {100.0 * $total(blocked,$name,$layer_name) / $capacity}]] : "-"}]
            } elseif {$kind eq "crowded"} {
                set entry [expr {$gcells > 0 ? [format %.1f [expr {100.0 * $total(crowded,$name,$layer_name) / $gcells}]] : "no room"}]
            } elseif {$free > 0} {
                set entry [format "%.1f (%.0f)" [expr {100.0 * $total(demand,$name,$layer_name) / $free}] $total(peak,$name,$layer_name)]
            } else {
                set entry "no room"
            }
            append line [format " %12s" $entry]
        }
        puts $table $line
    }
    puts $table [rule $layers]
    puts $table ""
}
close $table
set table [open $table_file]
puts [read $table]
close $table

# Hold every region to the usage limit on every layer
set limit $::env(ROUTE_USAGE_LIMIT)
set over {}
set worst 0.0
foreach {name boxes} $regions {
    foreach layer_name $layers {
        set free $total(free,$name,$layer_name)
        if {$free <= 0} continue
        set share [expr {100.0 * $total(demand,$name,$layer_name) / $free}]
        if {$share > $worst} {
            set worst $share
            set worst_at "$name $layer_name"
        }
        if {$share >= $limit} {
            lappend over [format "%s %s %.1f%%" $name $layer_name $share]
        }
    }
}
if {[llength $over]} {
    error "route-usage: [llength $over] regions at $limit% of their free capacity or more: [join $over {, }]"
}
puts [format "route-usage: every region under %.0f%% of its free capacity on every layer, fullest %s at %.1f%%" \
    $limit $worst_at $worst]
