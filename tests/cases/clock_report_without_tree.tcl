# Clock report on the detailed placement, whose clocks have no tree yet

source flow/common.tcl
read_db $results_dir/3_4_detail_place.odb
read_corner_libraries
read_constraints
source checks/clock_report.tcl
