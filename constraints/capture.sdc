# At-speed capture mode

set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]

# Scan capture
# Hold scan_mode high, because the tester drives the registers' resets through the synchronizer bypass
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en low so that the capture pulses load the functional D inputs
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints environment.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
source [file join $constraints crossings_hold.tcl]
