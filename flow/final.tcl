# Base layout and reports

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/5_3_clock_eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set final_dir $results_dir/base
file mkdir $final_dir

# Write the layout before extraction, which drops the router's patches from the database
save_stage 6_1_base
write_def $final_dir/$design.def
set physical_cells [concat $filler_cells $tap_master]
write_verilog -remove_cells $physical_cells $final_dir/$design.v
puts "final: $final_dir/$design.def and $design.v"

# Extract the routed wires and time them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/$design.spef
}

# Report setup and hold at each corner
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -format end \
        > $reports_dir/final_setup_ends_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -format end \
        > $reports_dir/final_hold_ends_$corner.rpt
    report_checks -path_delay max -scene $corner -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/final_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/final_hold_$corner.rpt
    puts [format "final: %s corner, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Report slew, load and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.rpt
puts "final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
    [sta::max_fanout_violation_count] fanout violations"

# Report the trees on the extracted wires
report_clock_skew -digits 1 > $reports_dir/final_clock_skew.rpt
source checks/clock_report.tcl
report_design_area
