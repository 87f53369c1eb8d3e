# Clock trees of the routed layout

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/6_final.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints

# Time the trees on the extracted wires of the final stage
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/final/$design.spef
}
source checks/clock_report.tcl
