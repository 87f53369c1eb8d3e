# Late clock leaves

# The builder ends a few branches one buffer level deeper than the rest, with leaves of one to eight flops in the
# macro channels and by the macros' own twins, and those alone set the skew. A leaf whose sinks arrive later than
# its tree's mean by more than the margin is fed from its parent's input net instead, where a buffer drives that
# net. A clock gate or a port would otherwise drive a whole subtree.

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    $driver getInst
}

# Return the slow corner's rising arrival of a clock at a pin, or nothing if the clock does not reach it
proc slow_clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Collect the sink arrivals of a clock by the buffer that drives them, macros included
proc leaf_arrivals {clock} {
    set leaves {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
        set leaf [driver_of [sta::sta_to_db_pin $pin]]
        if {$leaf ne "NULL"} { dict lappend leaves $leaf $latency }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
            set leaf [driver_of $iterm]
            if {$leaf eq "NULL"} continue
            set arrival [slow_clock_arrival $clock [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
            if {$arrival ne ""} { dict lappend leaves $leaf $arrival }
        }
    }
    return $leaves
}

# Lift the late leaves of each clock, in up to the given rounds, timing with the given estimate
proc lift_late_leaves {clocks margin rounds estimate} {
    set lifted 0
    foreach clock $clocks {
        for {set round 1} {$round <= $rounds} {incr round} {
            estimate_parasitics $estimate
            set leaf_times [leaf_arrivals $clock]
            set all [concat {*}[dict values $leaf_times]]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set moved 0
            dict for {leaf times} $leaf_times {
                set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
                if {$late <= $margin} continue
                set input [$leaf findITerm A]
                if {$input eq "NULL"} continue
                set parent [driver_of $input]
                if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
                set grandparent [driver_of [$parent findITerm A]]
                if {$grandparent eq "NULL" || ![string match BUF* [[$grandparent getMaster] getName]]} continue

                # Move the leaf to its parent's input net and drop a parent left without loads
                set parent_output [[$parent findITerm Y] getNet]
                $input disconnect
                $input connect [[$parent findITerm A] getNet]
                set loads [lmap iterm [$parent_output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {![llength $loads]} {
                    odb::dbInst_destroy $parent
                    odb::dbNet_destroy $parent_output
                }
                puts [format "clock lift: %s leaf %s, %d sinks %.1f ps after the mean, lifted past one level" \
                    $clock [$leaf getName] [llength $times] $late]
                incr moved
            }
            incr lifted $moved
            if {!$moved} break
        }
    }
    puts "clock lift: $lifted late leaves lifted, margin $margin ps, estimated $estimate"
    return $lifted
}

# Clock leaves on both sides of the mean

# After the repairs the lift above leaves two kinds of leaf outside the margin: late leaves whose level is worth
# more than their lateness, which a lift would turn as early, and leaves that an earlier lift took too far. A
# late leaf, a buffer or a clock gate, is lifted here where the level it skips gains less than one and a half
# times its lateness and the margin, and is otherwise sized up. An early leaf gets the delay cell at its input
# that brings it closest to the mean.

# Return the clock input of a leaf driver, a buffer or a clock gate, or nothing
proc leaf_input_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return A }
    if {[string match ICG* $master]} { return CLK }
    return ""
}

proc leaf_input_arrival {clock inst} {
    slow_clock_arrival $clock [get_pins "[$inst getName]/[leaf_input_pin $inst]"]
}

# Take a delay cell out, its loads moved to its input net
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc delay_early_leaf {clock leaf early cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set before [leaf_input_arrival $clock $leaf]
    lassign [$leaf getLocation] x y
    set name "[$leaf getName]_delay"
    set inst [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins "[$leaf getName]/[leaf_input_pin $leaf]"] -buffer_cell [lindex $cells 0] \
        -buffer_name $name -net_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set best ""
    set best_gap $early
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set gap [expr {$early + [leaf_input_arrival $clock $leaf] - $before}]
        if {abs($gap) < abs($best_gap)} {
            set best $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        remove_delay_cell $inst
        return ""
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    set_dont_touch [get_cells [$inst getName]]
    return [list $best $best_gap]
}

# Size a late buffer leaf up, keeping the size that brings its sinks closest to the mean
proc speed_late_leaf {clock leaf late cells} {
    if {![string match BUF* [[$leaf getMaster] getName]]} { return "" }
    set pin [lindex [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == output"] 0]
    set sink [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] 0]
    set before [slow_clock_arrival $clock $sink]
    set original [[$leaf getMaster] getName]
    set best ""
    set best_gap $late
    foreach cell $cells {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set gap [expr {$late + [slow_clock_arrival $clock $sink] - $before}]
        if {abs($gap) < abs($best_gap)} {
            set best $cell
            set best_gap $gap
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $original : $best}]]
    if {$best eq "" || $best eq $original} { return "" }
    return [list $best $best_gap]
}

proc trim_clock_leaves {clocks margin rounds cells} {
    set trimmed 0
    foreach clock $clocks {
        for {set round 1} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            set leaf_times [leaf_arrivals $clock]
            set all [concat {*}[dict values $leaf_times]]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set changed 0
            dict for {leaf times} $leaf_times {
                set pin [leaf_input_pin $leaf]
                if {$pin eq ""} continue
                set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
                if {$offset > $margin} {
                    set input [$leaf findITerm $pin]
                    set parent [driver_of $input]
                    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
                    # A delay cell of an earlier round stays, since it was placed for its own leaf
                    if {[$parent isDoNotTouch]} continue
                    set grandparent [driver_of [$parent findITerm A]]
                    if {$grandparent eq "NULL" || ![string match BUF* [[$grandparent getMaster] getName]]} continue
                    set gain [expr {[leaf_input_arrival $clock $leaf] - [leaf_input_arrival $clock $parent]}]
                    if {$gain >= 1.5 * $offset + $margin} {
                        set result [speed_late_leaf $clock $leaf $offset $cells]
                        if {$result eq ""} continue
                        lassign $result cell gap
                        puts [format "clock trim: %s leaf %s, %d sinks %.1f ps after the mean, sized to %s, %+.1f ps" \
                            $clock [$leaf getName] [llength $times] $offset $cell $gap]
                        incr changed
                        continue
                    }

                    # Move the leaf to its parent's input net and drop a parent left without loads
                    set parent_output [[$parent findITerm Y] getNet]
                    $input disconnect
                    $input connect [[$parent findITerm A] getNet]
                    set loads [lmap iterm [$parent_output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                    if {![llength $loads]} {
                        odb::dbInst_destroy $parent
                        odb::dbNet_destroy $parent_output
                    }
                    puts [format "clock trim: %s leaf %s, %d sinks %.1f ps after the mean, lifted past a level of %.1f ps" \
                        $clock [$leaf getName] [llength $times] $offset $gain]
                    incr changed
                } elseif {$offset < -$margin} {
                    set result [delay_early_leaf $clock $leaf $offset $cells]
                    if {$result eq ""} continue
                    lassign $result cell gap
                    puts [format "clock trim: %s leaf %s, %d sinks %.1f ps before the mean, delayed by %s to %+.1f ps" \
                        $clock [$leaf getName] [llength $times] [expr {-$offset}] $cell $gap]
                    incr changed
                }
            }
            incr trimmed $changed
            if {!$changed} break
        }
    }
    puts "clock trim: $trimmed leaves moved or delayed, margin $margin ps"
    return $trimmed
}
