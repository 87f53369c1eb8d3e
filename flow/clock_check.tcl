# Clock trees of the routed layout

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/6_final.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints

# Time the trees on the sign-off's extraction of each corner
set spef_dir $::env(CLOCK_SPEF_DIR)
foreach {corner extraction} {slow SS fast FF} {
    read_spef -corner $corner $spef_dir/$extraction.spef
}
source checks/clock_report.tcl

# Hold the core tree to its skew budget at the slow corner
set budget $::env(CLOCK_SKEW_BUDGET)
set skew [dict get $::clock_report::skews "clk slow"]
if {$skew > $budget} {
    error [format "clocks: clk skew %.1f ps at the slow corner is over the budget of %.1f ps" $skew $budget]
}
puts [format "clocks: clk skew %.1f ps at the slow corner, budget %.1f ps" $skew $budget]
