# Functional mode

set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# Scan off
# Hold scan_mode low so that the registers take their resets from the synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop takes its D input and every clock gate its functional enable
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints environment.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints crossings_hold.tcl]
