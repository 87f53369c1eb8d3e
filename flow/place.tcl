# Global placement

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/3_1_scan.odb
read_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, load and fanout on the placed wires
# Keep both tie cells of each revision bit, since the repair removes the one without loads.
set_dont_touch [get_cells $revision_cells]
estimate_parasitics -placement
repair_design

# Add the spare islands and pair the revision cells
# They come after the repair, which would otherwise time the spare flops as clk endpoints and shift its choices.
source [file join [file dirname [info script]] spares.tcl]

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
check_constraints $reports_dir/place_check_setup.rpt
report_checks -path_delay max -group_path_count $place_report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports_dir/place_setup.rpt
report_checks -path_delay max -group_path_count $place_report_paths -sort_by_slack -format end > $reports_dir/place_setup_ends.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps (budget %.1f ps)" $wns $tns $place_wns_budget]
if {$wns < $place_wns_budget} {
    puts "place: worst setup slack misses the placed budget of $place_wns_budget ps"
}

# Report the instances and the threshold voltage mix
set flavors {}
set cells 0
set taps 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr cells
    }
}
puts "place: $cells cells, $macros macros and $taps taps placed"
foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts [format "place: %-3s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
report_design_area

check_supplies
save_stage 3_2_place
