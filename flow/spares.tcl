# Spare islands and revision pairs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * $::dbu)} }

# Find the macro row and its free strips
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set spans {}
set row_ly $core_uy
set row_uy $core_ly
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
    set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
    set row_uy [expr {max($row_uy, [$box yMax] / double($dbu) + $macro_halo)}]
}
set strips {}
set x $core_lx
foreach span [lsort -real -index 0 $spans] {
    lassign $span lx ux
    if {$lx - $x >= $spare_min_strip} {
        lappend strips [list $x $lx]
    }
    set x [expr {max($x, $ux)}]
}
if {$core_ux - $x >= $spare_min_strip} {
    lappend strips [list $x $core_ux]
}

# Island shape
# Returns the rows an island of this width takes and how far its centre lies from the nearest cell of the
# farthest type, with the cells laid as the creation below lays them.
proc spare_shape {width} {
    global db dbu row_height spare_tie spare_mix
    set masters [list [list tie $spare_tie]]
    foreach {kind master count} $spare_mix {
        lappend masters {*}[lrepeat $count [list $kind $master]]
    }
    set limit [to_dbu $width]
    set x 0
    set row 0
    set nearest {}
    foreach item $masters {
        lassign $item kind name
        set width_dbu [[$db findMaster $name] getWidth]
        if {$width_dbu > $limit} {
            error "spares: $name is wider than an island of $width um"
        }
        if {$x + $width_dbu > $limit} {
            set x 0
            incr row
        }
        set distance [expr {abs(($x + $width_dbu / 2.0) / $dbu - $width / 2.0) + abs(($row - 0.5) * $row_height)}]
        if {$kind ne "tie" && (![dict exists $nearest $kind] || $distance < [dict get $nearest $kind])} {
            dict set nearest $kind $distance
        }
        incr x $width_dbu
    }
    return [list [expr {$row + 1}] [tcl::mathfunc::max {*}[dict values $nearest]]]
}

# Snap to a site edge
proc spare_site {x direction} {
    global core_lx site_width
    set sites [expr {($x - $core_lx) / $site_width + ($direction eq "ceil" ? -1e-6 : 1e-6)}]
    expr {$core_lx + [tcl::mathfunc::$direction $sites] * $site_width}
}

# Farthest corner of a square's cells
proc spare_square_distance {square x y} {
    global square_low_x square_high_x square_low_y square_high_y
    expr {max(abs($x - [lindex $square_low_x $square]), abs($x - [lindex $square_high_x $square]))
        + max(abs($y - [lindex $square_low_y $square]), abs($y - [lindex $square_high_y $square]))}
}

proc spare_square_within {square x y distance} {
    expr {[spare_square_distance $square $x $y] <= $distance}
}

# Point on a macro, halo or narrow gap
proc spare_blocked {x y} {
    foreach box $::blocked {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

# Place clear of the chosen islands
proc spare_apart {place chosen} {
    global places row_height
    lassign [lindex $places $place] x y width reach rows
    foreach other $chosen {
        lassign [lindex $places $other] other_x other_y other_width other_reach other_rows
        if {abs($x - $other_x) < ($width + $other_width) / 2 - 1e-6
                && $y - $row_height < $other_y - $row_height + $other_rows * $row_height - 1e-6
                && $other_y - $row_height < $y - $row_height + $rows * $row_height - 1e-6} {
            return 0
        }
    }
    return 1
}

# Squares around a point
proc spare_squares_near {x y distance} {
    global core_lx core_ly spare_grid grid_columns grid_lines
    set first_column [expr {max(0, int(floor(($x - $distance - $core_lx) / $spare_grid)))}]
    set last_column [expr {min($grid_columns - 1, int(floor(($x + $distance - $core_lx) / $spare_grid)))}]
    set first_line [expr {max(0, int(floor(($y - $distance - $core_ly) / $spare_grid)))}]
    set last_line [expr {min($grid_lines - 1, int(floor(($y + $distance - $core_ly) / $spare_grid)))}]
    set squares {}
    for {set line $first_line} {$line <= $last_line} {incr line} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            lappend squares [expr {$line * $grid_columns + $column}]
        }
    }
    return $squares
}

# Squares within a place's reach
proc spare_reached {place} {
    global places square_cells
    lassign [lindex $places $place] x y width reach
    set reached {}
    foreach square [spare_squares_near $x $y $reach] {
        if {[lindex $square_cells $square] && [spare_square_within $square $x $y $reach]} {
            lappend reached $square
        }
    }
    return $reached
}

# Cells a place would newly reach
proc spare_reach_gain {place} {
    global places square_cells reached
    lassign [lindex $places $place] x y width reach
    set gain 0
    foreach square [spare_squares_near $x $y $reach] {
        if {[lindex $square_cells $square] && ![lindex $reached $square] && [spare_square_within $square $x $y $reach]} {
            incr gain [lindex $square_cells $square]
        }
    }
    return $gain
}

# Area times distance a place would save
proc spare_area_gain {place} {
    global places square_area square_x square_y nearest farthest
    lassign [lindex $places $place] x y
    set gain 0.0
    foreach square [spare_squares_near $x $y $farthest] {
        set area [lindex $square_area $square]
        if {$area > 0} {
            set saved [expr {[lindex $nearest $square] - abs($x - [lindex $square_x $square])
                - abs($y - [lindex $square_y $square])}]
            if {$saved > 0} {
                set gain [expr {$gain + $area * $saved}]
            }
        }
    }
    return $gain
}

# Pick the place of the largest gain
# Gains only fall as islands are added, so a stale gain is recounted and the pick repeated until the largest holds.
proc spare_best {gains_name gain_proc} {
    upvar 1 $gains_name gains
    while 1 {
        set best -1
        set best_gain 0
        set index 0
        foreach gain $gains {
            if {$gain > $best_gain} {
                set best $index
                set best_gain $gain
            }
            incr index
        }
        if {$best < 0} {
            return -1
        }
        set gain [$gain_proc $best]
        lset gains $best $gain
        if {$gain >= $best_gain} {
            return $best
        }
    }
}

# Lay the island centres out, each with its width
if {$spare_layout eq "area"} {
    # Island shapes
    # The strips beside the 256x64 macros leave too little room between halos for a full island.
    set shapes {}
    foreach width [list $spare_island_width $spare_narrow_width] {
        lassign [spare_shape $width] rows offset
        lappend shapes [list $width $rows [expr {$spare_reach - $spare_reach_margin - $offset}]]
    }

    # Macro keepouts
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] side {-1 -1 1 1} {
                expr {$value / double($dbu) + $side * $macro_halo}
            }]
        }
    }
    set blocked [lmap box $keepouts {
        lmap value $box side {-1 -1 1 1} { expr {$value + $side * $spare_min_strip / 2} }
    }]

    # Sum the logic cells on a grid
    # The cells are those that checks/spare_list.py measures, so macros, taps, fillers and tie cells are left out.
    set grid_columns [expr {int(ceil(($core_ux - $core_lx) / $spare_grid))}]
    set grid_lines [expr {int(ceil(($core_uy - $core_ly) / $spare_grid))}]
    set squares [expr {$grid_columns * $grid_lines}]
    foreach name {square_cells square_area square_x square_y square_low_x square_high_x square_low_y square_high_y} {
        set $name [lrepeat $squares 0]
    }
    set cells 0
    set cell_area 0.0
    set moved 0
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

        # Global placement leaves some cells on a macro or its halo, and legalization moves them to free rows.
        # Such a cell is counted at the nearest free point along x or y.
        if {[spare_blocked $x $y]} {
            set best ""
            foreach box $blocked {
                lassign $box lx ly ux uy
                foreach point [list [list $lx $y] [list $ux $y] [list $x $ly] [list $x $uy]] {
                    lassign $point px py
                    if {$px < $core_lx || $px > $core_ux || $py < $core_ly || $py > $core_uy
                        || [spare_blocked $px $py]} continue
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $px $py]
                    }
                }
            }
            if {$best ne ""} {
                lassign $best -> x y
                incr moved
            }
        }

        lappend points [list $x $y [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
    }

    # Count a buffer at every signal port too, where the scan and route stages will add one beside the pin
    set buffer_master [[ord::get_db] findMaster $port_buffer]
    set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu) / $dbu}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x [expr {min($core_ux, max($core_lx, ([$box xMin] + [$box xMax]) / 2.0 / $dbu))}]
        set y [expr {min($core_uy, max($core_ly, ([$box yMin] + [$box yMax]) / 2.0 / $dbu))}]
        lappend points [list $x $y $buffer_area]
    }

    foreach point $points {
        lassign $point x y area
        set column [expr {min($grid_columns - 1, max(0, int(floor(($x - $core_lx) / $spare_grid))))}]
        set line [expr {min($grid_lines - 1, max(0, int(floor(($y - $core_ly) / $spare_grid))))}]
        set square [expr {$line * $grid_columns + $column}]
        if {[lindex $square_cells $square] == 0} {
            foreach name {square_low_x square_high_x} { lset $name $square $x }
            foreach name {square_low_y square_high_y} { lset $name $square $y }
        }
        lset square_cells $square [expr {[lindex $square_cells $square] + 1}]
        lset square_area $square [expr {[lindex $square_area $square] + $area}]
        lset square_x $square [expr {[lindex $square_x $square] + $area * $x}]
        lset square_y $square [expr {[lindex $square_y $square] + $area * $y}]
        lset square_low_x $square [expr {min([lindex $square_low_x $square], $x)}]
        lset square_high_x $square [expr {max([lindex $square_high_x $square], $x)}]
        lset square_low_y $square [expr {min([lindex $square_low_y $square], $y)}]
        lset square_high_y $square [expr {max([lindex $square_high_y $square], $y)}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    for {set square 0} {$square < $squares} {incr square} {
        set area [lindex $square_area $square]
        if {$area > 0} {
            lset square_x $square [expr {[lindex $square_x $square] / $area}]
            lset square_y $square [expr {[lindex $square_y $square] / $area}]
        }
    }

    # Find the free places
    set xs {}
    for {set step 0} {$core_lx + $step * $spare_step < $core_ux} {incr step} {
        lappend xs [spare_site [expr {$core_lx + $step * $spare_step}] ceil]
    }
    foreach strip $strips {
        lassign $strip lx ux
        foreach shape $shapes {
            lappend xs [spare_site $lx ceil] [spare_site [expr {$ux - [lindex $shape 0]}] floor]
        }
    }
    set xs [lsort -real -unique $xs]
    set places {}
    set narrow_places 0
    foreach x0 $xs {
        for {set step 0} {$core_ly + $step * $spare_step < $core_uy} {incr step} {
            set y0 [expr {$core_ly + $step * $spare_step}]
            foreach shape $shapes {
                lassign $shape width rows reach
                set x1 [expr {$x0 + $width}]
                set y1 [expr {$y0 + $rows * $row_height}]
                if {$x0 < $core_lx - 1e-6 || $x1 > $core_ux + 1e-6 || $y1 > $core_uy + 1e-6} continue
                set free 1
                foreach keepout $keepouts {
                    lassign $keepout lx ly ux uy
                    if {$x0 < $ux - 1e-6 && $x1 > $lx + 1e-6 && $y0 < $uy - 1e-6 && $y1 > $ly + 1e-6} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend places [list [expr {$x0 + $width / 2.0}] [expr {$y0 + $row_height}] $width $reach $rows]
                    if {$width != $spare_island_width} {
                        incr narrow_places
                    }
                    break
                }
            }
        }
    }

    # Add islands until every cell is reached
    set reached [lmap count $square_cells { expr {$count == 0} }]
    set gains {}
    for {set place 0} {$place < [llength $places]} {incr place} {
        lappend gains [spare_reach_gain $place]
    }
    set chosen {}
    set left $cells
    while {$left > 0} {
        set place [spare_best gains spare_reach_gain]
        if {$place < 0} {
            for {set square 0} {[lindex $reached $square]} {incr square} {}
            error [format "spares: %d logic cells, such as at (%.2f, %.2f) um, lie beyond the reach of every free place" \
                $left [lindex $square_low_x $square] [lindex $square_low_y $square]]
        }
        lset gains $place 0
        if {![spare_apart $place $chosen]} continue
        lassign [lindex $places $place] x y width reach
        foreach square [spare_squares_near $x $y $reach] {
            if {![lindex $reached $square] && [spare_square_within $square $x $y $reach]} {
                lset reached $square 1
                incr left -[lindex $square_cells $square]
            }
        }
        lappend chosen $place
    }

    # Drop islands that others cover
    set reaches [lrepeat $squares 0]
    foreach place $chosen {
        foreach square [spare_reached $place] {
            lset reaches $square [expr {[lindex $reaches $square] + 1}]
        }
    }
    set kept {}
    foreach place [lreverse $chosen] {
        set own [spare_reached $place]
        if {[llength [lmap square $own { if {[lindex $reaches $square] == 1} { set square } else continue }]]} {
            lappend kept $place
        } else {
            foreach square $own {
                lset reaches $square [expr {[lindex $reaches $square] - 1}]
            }
        }
    }
    set chosen [lreverse $kept]

    # Merge pairs of islands
    # Greedy picks leave pairs that one island can replace, so a pair gives way wherever a single place reaches
    # every cell that only the pair reaches.
    set by_square [lrepeat $squares {}]
    set farthest_reach 0
    for {set place 0} {$place < [llength $places]} {incr place} {
        lassign [lindex $places $place] x y width reach
        set square [expr {min($grid_lines - 1, int(floor(($y - $core_ly) / $spare_grid))) * $grid_columns
            + min($grid_columns - 1, int(floor(($x - $core_lx) / $spare_grid)))}]
        lset by_square $square [linsert [lindex $by_square $square] end $place]
        set farthest_reach [expr {max($farthest_reach, $reach)}]
    }
    set merged 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach first $chosen {
            lassign [lindex $places $first] first_x first_y first_width first_reach
            set first_own [spare_reached $first]
            foreach second [lrange $chosen [expr {[lsearch -exact $chosen $first] + 1}] end] {
                lassign [lindex $places $second] x y width reach
                if {abs($x - $first_x) + abs($y - $first_y) > 2 * ($reach + $first_reach)} continue
                set second_own [spare_reached $second]
                foreach square [concat $first_own $second_own] {
                    lset reaches $square [expr {[lindex $reaches $square] - 1}]
                }
                set orphans [lsort -integer -unique [lmap square [concat $first_own $second_own] {
                    if {[lindex $reaches $square] == 0} { set square } else continue
                }]]
                set others [lmap place $chosen { if {$place in [list $first $second]} continue else { set place } }]
                set best ""
                if {[llength $orphans]} {
                    set square [lindex $orphans 0]
                    set best_cells 0
                    set x [expr {([lindex $square_low_x $square] + [lindex $square_high_x $square]) / 2}]
                    set y [expr {([lindex $square_low_y $square] + [lindex $square_high_y $square]) / 2}]
                    foreach near [spare_squares_near $x $y [expr {$farthest_reach + $spare_grid}]] {
                        foreach place [lindex $by_square $near] {
                            lassign [lindex $places $place] place_x place_y place_width place_reach
                            set all 1
                            foreach orphan $orphans {
                                if {![spare_square_within $orphan $place_x $place_y $place_reach]} {
                                    set all 0
                                    break
                                }
                            }
                            if {!$all || ![spare_apart $place $others]} continue
                            set place_cells 0
                            foreach counted [spare_reached $place] {
                                incr place_cells [lindex $square_cells $counted]
                            }
                            if {$place_cells > $best_cells} {
                                set best $place
                                set best_cells $place_cells
                            }
                        }
                    }
                    if {$best eq ""} {
                        foreach square [concat $first_own $second_own] {
                            lset reaches $square [expr {[lindex $reaches $square] + 1}]
                        }
                        continue
                    }
                    foreach square [spare_reached $best] {
                        lset reaches $square [expr {[lindex $reaches $square] + 1}]
                    }
                }
                set chosen $others
                if {$best ne ""} {
                    lappend chosen $best
                }
                incr merged
                set changed 1
                break
            }
            if {$changed} break
        }
    }
    set reach_islands [llength $chosen]

    # Add islands by cell area
    # Each one goes where it most shortens the cell area's distance to its nearest island.
    set per_island 0
    foreach {kind master count} $spare_mix {
        incr per_island $count
    }
    set islands [expr {max($reach_islands, int(round($spare_share * $cells / $per_island)))}]
    set nearest {}
    for {set square 0} {$square < $squares} {incr square} {
        set distance 1e9
        foreach place $chosen {
            lassign [lindex $places $place] x y
            set distance [expr {min($distance, abs($x - [lindex $square_x $square]) + abs($y - [lindex $square_y $square]))}]
        }
        lappend nearest $distance
    }
    set farthest [tcl::mathfunc::max {*}[lmap area $square_area distance $nearest { expr {$area > 0 ? $distance : 0} }]]
    set gains {}
    if {$islands > $reach_islands} {
        for {set place 0} {$place < [llength $places]} {incr place} {
            lappend gains [expr {$place in $chosen ? 0 : [spare_area_gain $place]}]
        }
    }
    while {[llength $chosen] < $islands} {
        set place [spare_best gains spare_area_gain]
        if {$place < 0} break
        lset gains $place 0
        if {![spare_apart $place $chosen]} continue
        lassign [lindex $places $place] x y
        foreach square [spare_squares_near $x $y $farthest] {
            set distance [expr {abs($x - [lindex $square_x $square]) + abs($y - [lindex $square_y $square])}]
            if {$distance < [lindex $nearest $square]} {
                lset nearest $square $distance
            }
        }
        lappend chosen $place
    }

    # Number the islands west to east
    set centres [lsort -real -index 0 [lsort -real -index 1 [lmap place $chosen { lrange [lindex $places $place] 0 2 }]]]

    # Report the layout
    set worst 0
    for {set square 0} {$square < $squares} {incr square} {
        if {![lindex $square_cells $square]} continue
        set best 1e9
        foreach centre $centres {
            lassign $centre x y
            set best [expr {min($best, [spare_square_distance $square $x $y])}]
        }
        set worst [expr {max($worst, $best)}]
    }
    set narrow [llength [lmap centre $centres {
        if {[lindex $centre 2] != $spare_island_width} { set centre } else continue
    }]]
    puts [format "spares: area layout over %d logic cells of %.0f um2, %d of them off a macro or halo at the nearest free edge" \
        $cells $cell_area $moved]
    puts [format "spares: %d free places (%d narrow), reach %.2f um from an island's centre (%.2f um from a narrow one's)" \
        [llength $places] $narrow_places [lindex $shapes 0 2] [lindex $shapes 1 2]]
    puts [format "spares: %d islands for the reach, %d pairs merged, and %d by cell area" \
        $reach_islands $merged [expr {[llength $centres] - $reach_islands}]]
    puts [format "spares: %d islands (%d narrow, %.2f um wide), %d spares, %.2f%% of the logic cells" \
        [llength $centres] $narrow $spare_narrow_width \
        [expr {[llength $centres] * $per_island}] [expr {100.0 * [llength $centres] * $per_island / $cells}]]
    puts [format "spares: the farthest logic cell lies %.2f um from an island's centre along x and y" $worst]
} elseif {$spare_layout eq "strips"} {
    # Columns and rows in each strip, one line along the band
    set centres {}
    foreach strip $strips {
        lassign $strip lx ux
        set columns [expr {max(1, int(ceil(($ux - $lx) / $spare_pitch)))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$lx + ($ux - $lx) * ($column + 0.5) / $columns}]
            for {set row 0} {$row < $spare_rows} {incr row} {
                lappend centres [list $x [expr {$row_ly + ($row_uy - $row_ly) * ($row + 0.5) / $spare_rows}]]
            }
        }
    }
    set band_y [expr {($row_uy + $core_uy) / 2}]
    set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_lx + ($core_ux - $core_lx) * ($column + 0.5) / $columns}] $band_y]
    }
    puts [format "spares: %d free strips in the macro row (%.2f to %.2f um), band at %.2f um, %d islands" \
        [llength $strips] $row_ly $row_uy $band_y [llength $centres]]
} else {
    error "spares: unknown spare_layout $spare_layout, strips or area expected"
}

# Create each island: a tie cell, then the mix in short rows around the centre
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set row_height_dbu [to_dbu $row_height]
set spares 0
set island 0
foreach centre $centres {
    lassign $centre centre_x centre_y island_width
    if {$island_width eq ""} {
        set island_width $spare_island_width
    }
    set prefix [format spare_%02d $island]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    $tie_net setSigType SIGNAL
    set cells [list [list tie $spare_tie ${prefix}_tie]]
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $master ${prefix}_${kind}_$index]
        }
    }
    set x0 [to_dbu [expr {$centre_x - $island_width / 2}]]
    set x $x0
    set y [to_dbu [expr {$centre_y - $row_height}]]
    foreach cell $cells {
        lassign $cell kind master_name name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$x + [$master getWidth] > $x0 + [to_dbu $island_width]} {
            set x $x0
            incr y $row_height_dbu
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]

        # Tie every input low, hang the flops on the clock, leave the outputs open
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set direction [$mterm getIoType]
            if {$kind eq "tie" && $direction eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$direction eq "INPUT"} {
                $iterm connect $tie_net
            }
        }

        # Keep the gates and ties; a kept flop would stop the clock tree builder
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        if {$kind ne "tie"} {
            incr spares
        }
    }
    $tie_net setDoNotTouch 1
    incr island
}

# Stop on a spare flop that missed the clock
set clocked 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            error "spares: [$inst getName] is not on $spare_clock_port"
        }
        incr clocked
    }
}
puts "spares: $spares spare cells and $island tie cells in $island islands, $clocked flops on $spare_clock_port"

# Put the free cell of each revision pair beside the one in use, and keep both
foreach bit $revision_bits {
    set high [$block findInst $bit.u_high]
    set low [$block findInst $bit.u_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "spares: revision bit $bit lacks a tie cell"
    }
    set high_used [expr {[[$high findITerm H] getNet] ne "NULL" && [llength [[[$high findITerm H] getNet] getITerms]] > 1}]
    lassign [expr {$high_used ? [list $high $low] : [list $low $high]}] used free
    lassign [$used getLocation] x y
    $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $free setPlacementStatus PLACED
    $high setDoNotTouch 1
    $low setDoNotTouch 1

    # Name each cell's net after the bit, as a metal change names it
    foreach {inst pin side} [list $high H high $low L low] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $bit.$side]
            $iterm connect $net
        } elseif {![$net rename $bit.$side]} {
            error "spares: cannot name the net of $bit.$side"
        }
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $revision_bits] revision pairs placed side by side and kept"
