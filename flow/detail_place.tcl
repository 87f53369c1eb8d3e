# Detailed placement

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/$placed_stage.odb
read_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize and shorten the nets
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detail place: every cell of $placed_stage is on a legal site"

# Time the legal placement at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/detail_place_setup_ends.rpt
puts [format "detail place: worst setup slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max]]
report_design_area

check_supplies
save_stage 3_4_detail_place
