# Clocks and environment without port budgets, leaving outputs untimed

set constraints [file join [file dirname [info script]] .. .. constraints]
source [file join $constraints clocks.tcl]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
source [file join $constraints environment.tcl]
