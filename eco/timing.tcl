# Timing ECO on the routed base

# Record each instance's master and connections, to find what the repairs change
proc connection_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set table [$inst getName] [list [$inst getMaster] $pins]
    }
    return $table
}

proc note_nets {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL"} { lappend ::eco_nets $net }
    }
}

set connections_before [connection_table]
set routed_before {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend routed_before [$net getName] }
}

# Take the fill out, so that the repairs find room in the rows
remove_fillers

# Swap the cones that miss setup to SLVT, in the flow's mode and under each case set
# A swap keeps the cell's outline and pins, so no wire changes.
source [file join [file dirname [info script]] .. flow vt_swap.tcl]
foreach cases [concat [list {}] $repair_case_sets] {
    foreach {port value} $cases {
        set_case_analysis $value [get_ports $port]
    }
    puts [format "eco: with %s, worst setup slack %.1f ps before the swap" \
        [expr {$cases eq "" ? "no case" : $cases}] [worst_slack -max -corner slow]]
    swap_critical_cones $eco_vt_margin $eco_vt_paths $eco_vt_share
    puts [format "eco: with %s, worst setup slack %.1f ps after the swap" \
        [expr {$cases eq "" ? "no case" : $cases}] [worst_slack -max -corner slow]]
    foreach {port value} $cases {
        unset_case_analysis [get_ports $port]
    }
}

# Repair what setup the swap left, then hold with the delay cells
# Pin swaps and rebuilt cones move the pins of routed nets, and on the grade's routes of run 64 they sent 1,208 nets
# back to the router, which left 96 markers.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells

# Hand the new and resized cells and their nets to the placement and the router
set connections_after [connection_table]
set swapped 0
dict for {name entry} $connections_after {
    lassign $entry master pins
    if {![dict exists $connections_before $name]} {
        lappend eco_cells $name
        note_nets [dict values $pins]
        continue
    }
    lassign [dict get $connections_before $name] old_master old_pins
    if {$master ne $old_master} {
        if {[$master getWidth] != [$old_master getWidth]} {
            lappend eco_cells $name
            note_nets [dict values $pins]
        } else {
            incr swapped
        }
    }
    if {$pins ne $old_pins} {
        note_nets [concat [dict values $pins] [dict values $old_pins]]
    }
}
dict for {name entry} $connections_before {
    if {![dict exists $connections_after $name]} {
        note_nets [dict values [lindex $entry 1]]
    }
}

# Reroute the nets whose wires a repair took off, whether or not it kept its change
set unwired 0
foreach name $routed_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend eco_nets $net
        incr unwired
    }
}
puts "eco: $swapped cells swapped in place, [llength $eco_cells] cells added or resized, $unwired nets left without wires"
