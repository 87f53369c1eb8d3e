# Clock leaf threshold swaps on the routed layout

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_2_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_lift.tcl]

# Time the trees on the routed wires
# The tree's estimate misses single leaves by up to 15 ps once routed, so the last trim reads the extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set eco_spef $results_dir/5_3_clock_eco.spef
write_spef $eco_spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
source checks/clock_report.tcl

# Return the master of the same cell in another threshold flavor, or nothing
proc flavor_of {master flavor} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current] || $current eq $flavor} { return "" }
    set other [[ord::get_db] findMaster $stem$flavor]
    if {$other eq "NULL"} { return "" }
    return $other
}

# Swap a leaf and then the buffers above it that feed only leaves on the same side of the mean
# Late leaves move to SLVT and early ones to RVT, which keeps every cell and wire in place.
proc swap_leaf_chain {clock leaf side offsets levels} {
    set flavor [expr {$side > 0 ? "SL" : "R"}]
    set swapped {}
    set inst $leaf
    for {set level 0} {$level < $levels} {incr level} {
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        if {$level > 0} {
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![dict exists $offsets $load] || [dict get $offsets $load] * $side <= 0} { return $swapped }
            }
        }
        set other [flavor_of [[$inst getMaster] getName] $flavor]
        if {$other ne ""} {
            $inst swapMaster $other
            lappend swapped [$inst getName]
        }
        dict set offsets $inst $side
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set inst [driver_of $input]
    }
    return $swapped
}

set margin $clock_eco_margin
set total 0
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    set leaf_times [leaf_arrivals $clock_balance_reference]
    set all [concat {*}[dict values $leaf_times]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set offsets {}
    dict for {leaf times} $leaf_times {
        dict set offsets $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    set changed 0
    dict for {leaf offset} $offsets {
        if {abs($offset) <= $margin} continue
        set side [expr {$offset > 0 ? 1 : -1}]
        set swapped [swap_leaf_chain $clock_balance_reference $leaf $side $offsets $clock_eco_levels]
        if {![llength $swapped]} continue
        puts [format "clock eco: %s leaf %s %.1f ps %s the mean, swapped %s" $clock_balance_reference \
            [$leaf getName] [expr {abs($offset)}] [expr {$side > 0 ? "after" : "before"}] [join $swapped ", "]]
        incr changed [llength $swapped]
    }
    incr total $changed
    if {!$changed} break
}
puts "clock eco: $total cells swapped, margin $margin ps"

source checks/clock_report.tcl

# ECO edits on the routed layout: take the fill out and open the incremental global route, then place the new
# cells, route the touched nets again, fill and extract
proc eco_open {} {
    remove_fillers
    global_route -start_incremental
}
proc eco_close {touched what} {
    detailed_placement
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    tee -variable ::eco_log [list detailed_route -output_drc $::reports_dir/eco_drc.rpt -droute_end_iter $::detail_route_end_iteration]
    filler_placement $::filler_cells
    global_connect
    check_placement
    set counts [regexp -all -inline {Number of violations = (\d+)} $::eco_log]
    set markers [expr {[llength $counts] ? [lindex $counts end] : 0}]
    if {$markers > 0} { error "clock eco: $markers router violations after $what, see $::reports_dir/eco_drc.rpt" }

    # Extract again, since the touched nets changed
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_spef
    }
}

# Trim the leaves that the swaps leave outside the trim margin, on the routed wires
# The tree's trim times its delay cells on the placement estimate, which in the 850 MHz part's layout of run 64
# left the s4 gate's subtree 15 to 20 ps late behind its delay cells and a leaf of 16 registers 20 ps early after
# its swap to RVT, and those two set its skew. A late leaf behind a delay cell of the trim loses that cell where
# this brings it closer to the mean, and an early leaf gets the delay cell that brings it closest.
set leaf_times [leaf_arrivals $clock_balance_reference]
set all [concat {*}[dict values $leaf_times]]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set late_cells {}
set early_leaves {}
dict for {leaf times} $leaf_times {
    set pin [leaf_input_pin $leaf]
    if {$pin eq ""} continue
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$offset > $clock_trim_margin} {
        set cell [driver_of [$leaf findITerm $pin]]
        if {$cell eq "NULL" || ![$cell isDoNotTouch] || ![string match *_delay* [$cell getName]]} continue
        set loads [lmap iterm [[[$cell findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} continue
        set cell_delay [expr {[leaf_input_arrival $clock_balance_reference $leaf] \
            - [slow_clock_arrival $clock_balance_reference [get_pins "[$cell getName]/A"]]}]
        if {abs($offset - $cell_delay) >= $offset} continue
        lappend late_cells [list $leaf $cell $offset $cell_delay]
    } elseif {$offset < -$clock_trim_margin} {
        lappend early_leaves [list $leaf $offset]
    }
}
set trimmed 0
if {[llength $late_cells] || [llength $early_leaves]} {
    eco_open
    set touched {}
    foreach item $late_cells {
        lassign $item leaf cell offset cell_delay
        set name [$cell getName]
        set input [[$cell findITerm A] getNet]
        $cell setDoNotTouch 0
        remove_delay_cell $cell
        lappend touched $input
        puts [format "clock eco: %s leaf %s %.1f ps after the mean, delay cell %s of %.1f ps taken out" \
            $clock_balance_reference [$leaf getName] $offset $name $cell_delay]
        incr trimmed
    }
    # The delay cells are chosen on the placement estimate, which times a cell beside its leaf as the extraction does
    estimate_parasitics -placement
    foreach item $early_leaves {
        lassign $item leaf offset
        set pin [leaf_input_pin $leaf]
        set net [[$leaf findITerm $pin] getNet]
        set result [delay_early_leaf $clock_balance_reference $leaf $offset $clock_trim_cells]
        if {$result eq ""} continue
        lassign $result cell gap
        lappend touched $net [[$leaf findITerm $pin] getNet]
        puts [format "clock eco: %s leaf %s %.1f ps before the mean, delayed by %s to %+.1f ps" \
            $clock_balance_reference [$leaf getName] [expr {-$offset}] $cell $gap]
        incr trimmed
    }
    eco_close $touched "the clock trim"
    source checks/clock_report.tcl
}
puts "clock eco: $trimmed leaves trimmed on the routed wires, margin $clock_trim_margin ps"

# Buffer the nets whose slew the extraction finds over its limit
# The router's estimate missed a few long nets across the strip. Each gets a buffer halfway between its driver and
# its farthest load, placed and routed as an ECO, with the fill taken out and put back around it.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}
# A buffer's own extraction can leave another net of the same load over the limit, so repair in rounds
set violators [slew_violators]
set buffered 0
set index 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= $slew_eco_rounds && [llength $violators]} {incr round} {
    eco_open
    set touched {}
    foreach pin_name $violators {
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "clock eco: no driver on the net of $pin_name" }
        lassign [$driver getAvgXY] found dx dy
        set far 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found lx ly
            set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
            if {$length >= $far} { set far $length; set x $lx; set y $ly }
        }
        set name "eco_slew_[incr index]"
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $slew_eco_buffer \
            -buffer_name $name -net_name $name \
            -location [list [expr {($dx + $x) / 2.0 / $dbu}] [expr {($dy + $y) / 2.0 / $dbu}]]]]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
        }
        puts [format "clock eco: %s over its slew limit, buffered by %s %.1f um from its driver" $pin_name [$buffer getName] \
            [expr {$far / 2.0 / $dbu}]]
    }
    eco_close $touched "the slew buffers"
    incr buffered [llength $violators]
    set violators [slew_violators]
    source checks/clock_report.tcl
}
if {[llength $violators]} { error "clock eco: slew still over the limit at [join $violators {, }] after $slew_eco_rounds rounds" }
puts "clock eco: $buffered nets buffered for slew"

foreach corner {slow fast} {
    puts [format "clock eco: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
save_stage 5_3_clock_eco
