# Threshold swap of critical cones

# SLVT twin of a kit cell, or nothing for a flop, a latch, a clock gate, a macro or a tie cell
proc slvt_master {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TIE|TAP|FILL|DECAP)} $base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Swap the cells on the worst setup paths (slack under margin ps) to SLVT while the SLVT share stays under share
proc swap_critical_cones {margin paths share} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
    set limit [expr {int($share * $cells)}]

    # Walk the endpoints from the worst, one path each
    set swapped 0
    set ends 0
    foreach end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $margin] {
        incr ends
        foreach point [get_property $end points] {
            set iterm [sta::sta_to_db_pin [$point pin]]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} continue
            set twin [slvt_master [$inst getMaster]]
            if {$twin eq ""} continue
            if {$slvt >= $limit} {
                puts "vt swap: stopped at the share of [expr {100.0 * $share}]% SLVT ($slvt of $cells cells)"
                break
            }
            $inst swapMaster $twin
            incr slvt
            incr swapped
        }
        if {$slvt >= $limit} break
    }
    puts [format "vt swap: %d cells on the worst paths of %d endpoints within %.0f ps swapped to SLVT, %d of %d cells SLVT (%.1f%%)" \
        $swapped $ends $margin $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
