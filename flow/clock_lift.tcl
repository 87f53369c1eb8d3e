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
