# Place-and-route constraints of the 1 GHz grade

source [file join [file dirname [info script]] flow.sdc]

# Scan enable
# Every sign-off mode holds scan_en by case analysis, at 1 in shift and at 0 in the others, and the test note has the
# tester settle it one shift period before the first capture pulse, which the test procedure's capture step holds.
# Drop its setup at the core period, which would otherwise send the repairs to thousands of scan enable and clock
# gate test pins. Its hold stays, so that the shift paths keep their hold repair.
set_false_path -setup -from [get_ports scan_en]
