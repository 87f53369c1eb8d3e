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

# Lay the island centres out: columns and rows in each strip, one line along the band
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

# Create each island: a tie cell, then the mix in short rows around the centre
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set row_height_dbu [to_dbu $row_height]
set spares 0
set island 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format spare_%02d $island]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    $tie_net setSigType SIGNAL
    set cells [list [list tie $spare_tie ${prefix}_tie]]
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $master ${prefix}_${kind}_$index]
        }
    }
    set x0 [to_dbu [expr {$centre_x - $spare_island_width / 2}]]
    set x $x0
    set y [to_dbu [expr {$centre_y - $row_height}]]
    foreach cell $cells {
        lassign $cell kind master_name name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$x + [$master getWidth] > $x0 + [to_dbu $spare_island_width]} {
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
