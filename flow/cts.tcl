# Clock trees

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/3_4_detail_place.odb
read_corner_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires with the values of M5, since the kit's clock figure of 51 ohm/um is far above the layers
# that the tree routes on
set_wire_rc -clock -layer $clock_wire_layer

# Estimate every wire as the extraction rules would, so that the trees and the repairs see the routed delays
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Take the macro clock pins off their nets while the trees are built
# The builder would give the macros a tree of their own that arrives well before the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks $iterm [$net getName]
        $iterm disconnect
    }
}
puts "clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the trees"

# Take the spare flops off the clock too
# Spread over every island, they would shape the tree and add levels to it; they hang on its leaves afterwards.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock tree: spare flop [$inst getName] has no clock"
    }
    lappend spare_clocks $iterm [$net getName]
    $iterm disconnect
}
puts "clock tree: [expr {[llength $spare_clocks] / 2}] spare flops taken off the trees"

# Build the trees for clk, ring_clk and tck
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -apply_ndr $clock_ndr
report_cts -out_file $reports_dir/cts.rpt

# List the buffers of the ungated register tree that drive flops of a clock
proc clock_source_of {net} {
    while {1} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne ""} { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}
proc leaf_buffers {clock_port} {
    set leaves {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_port] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[dict exists $leaves [$inst getName]]} continue
        if {[clock_source_of $net] eq $clock_port} {
            dict set leaves [$inst getName] $inst
        }
    }
    return [dict values $leaves]
}

# Hang each macro clock pin on the register tree through a twin of the nearest leaf buffer, fed from the same net
# as that leaf, so that the macro is clocked with the flops around it.
set hung 0
foreach {iterm net_name} $macro_clocks {
    if {![info exists leaves($net_name)]} {
        set leaves($net_name) [leaf_buffers $net_name]
    }
    if {![llength $leaves($net_name)]} {
        error "clock tree: no ungated leaf buffer of $net_name for [[$iterm getInst] getName]"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves($net_name) {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set macro [[$iterm getInst] getName]
    set name "clkmacro_[incr hung]"
    set twin [odb::dbInst_create $block [$nearest getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$nearest findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    $iterm connect $twin_net
    set box [[$iterm getInst] getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    $twin setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
    $twin setPlacementStatus PLACED
    puts [format "clock tree: %s hangs on %s beside leaf %s, %.1f um away" \
        $macro [[[$nearest findITerm A] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Hang each spare flop on the nearest leaf net of its tree
set farthest 0
foreach {iterm net_name} $spare_clocks {
    if {![info exists leaves($net_name)]} {
        set leaves($net_name) [leaf_buffers $net_name]
    }
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves($net_name) {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock tree: no ungated leaf buffer of $net_name for [[$iterm getInst] getName]"
    }
    $iterm connect [[$nearest findITerm Y] getNet]
    set farthest [expr {max($farthest, $best)}]
}
puts [format "clock tree: %d spare flops hung on the nearest leaf nets, at most %.1f um from the leaf buffer" \
    [expr {[llength $spare_clocks] / 2}] [expr {$farthest / double($dbu)}]]
global_connect
detailed_placement

# Lift the late leaves of each tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_lift.tcl]
lift_late_leaves $clock_names $clock_lift_margin $clock_lift_rounds -placement
global_connect
detailed_placement

# Delay the ring and TAP trees at their roots to the mean insertion of the core tree
# In shift mode the tester drives all three clocks in one phase, and the flow drops hold on the crossings, so
# only equal insertion keeps the crossing flops and the lockup latches from a hold miss there.
estimate_parasitics -placement
set reference_insertion [mean_clock_arrival $clock_balance_reference slow]
proc insertion_gap {clock} {
    estimate_parasitics -placement
    expr {$::reference_insertion - [mean_clock_arrival $clock slow]}
}
foreach clock $clock_balance_clocks {
    set port_net [[$block findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { set root [$iterm getInst] }
    }
    lassign [$root getLocation] root_x root_y
    set gap [insertion_gap $clock]
    set added {}
    while {$gap > $clock_balance_tolerance} {
        # Take the largest delay cell that does not overshoot, else whichever cell, or none, comes closest
        set inst [sta::sta_to_db_inst [insert_buffer -net [$port_net getName] -buffer_cell [lindex $clock_delay_cells 0] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay \
            -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]]]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set best {}
        set best_gap $gap
        foreach cell $clock_delay_cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set new_gap [insertion_gap $clock]
            if {abs($new_gap) < abs($best_gap)} {
                set best $cell
                set best_gap $new_gap
            }
            if {$new_gap >= -$clock_balance_tolerance} break
        }
        if {$best eq ""} {
            remove_delay_cell $inst
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        lappend added [$inst getName] $best
        set gap [insertion_gap $clock]
    }
    foreach {name cell} $added {
        set_dont_touch [get_cells $name]
    }
    puts [format "clock tree: %s delayed by %d cells (%s), %.1f ps from %s at the slow corner, %.1f ps at the fast" \
        $clock [expr {[llength $added] / 2}] [join [lmap {name cell} $added { set cell }] ", "] $gap \
        $clock_balance_reference [expr {[mean_clock_arrival $clock_balance_reference fast] - [mean_clock_arrival $clock fast]}]]
}
global_connect
detailed_placement

# Follow the tree with the port budgets
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/cts_skew_before_repair.rpt
puts [format "clock tree: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# Swap the logic of the worst setup paths to SLVT, within the part's share of SLVT cells
# The repair sizes and buffers one path at a time and stops short on a design that misses by much, so the
# critical cones take the fast flavour first. Flops keep theirs, since an SLVT flop launches earlier at FF.
if {$critical_vt_margin ne ""} {
    source [file join [file dirname [info script]] vt_swap.tcl]
    swap_critical_cones $critical_vt_margin $critical_vt_paths $critical_vt_share
    estimate_parasitics -placement
    puts [format "clock tree: after the SLVT swap, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [worst_slack -max] [worst_slack -min]]
}

# Repair setup at the slow corner, then hold at both, with a margin for the routed wires
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin

# Repair setup again under each set of case analysis that a sign-off mode holds
# The flow's constraints leave scan_mode and scan_en free, and under case analysis the timer takes slower
# conditional arcs of some cells, which that mode has to meet.
foreach cases $repair_case_sets {
    foreach {port value} $cases {
        set_case_analysis $value [get_ports $port]
    }
    estimate_parasitics -placement
    puts [format "clock tree: with %s, worst setup slack %.1f ps before its repair" $cases [worst_slack -max]]
    repair_timing -setup -setup_margin $cts_setup_margin
    puts [format "clock tree: with %s, worst setup slack %.1f ps after its repair" $cases [worst_slack -max]]
    foreach {port value} $cases {
        unset_case_analysis [get_ports $port]
    }
    estimate_parasitics -placement
}

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement

# Trim the leaves left outside the margin on either side of the core tree's mean
# The repairs move and size cells beside the leaves, so the trim comes after them, and the router's repair
# takes up what it costs the data paths.
trim_clock_leaves $clock_balance_reference $clock_trim_margin $clock_trim_rounds $clock_trim_cells
global_connect
detailed_placement

# Repair the hold that the trimmed leaves moved
estimate_parasitics -placement
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# Report timing and the trees
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/cts_hold_ends.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 1 > $reports_dir/cts_hold.rpt
foreach corner {slow fast} {
    puts [format "clock tree: %s corner, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
source checks/clock_report.tcl
report_design_area

check_supplies
save_stage 4_1_cts
