# Memory BIST mode

# The March sequencer and the collars run on clk with the functional clocks, and the TAP starts and reads
# them on tck. Registers, not ports, switch the collars, so this mode times BIST and functional paths together.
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
