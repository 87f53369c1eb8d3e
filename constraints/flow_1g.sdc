# Place-and-route constraints of the 1 GHz grade

source [file join [file dirname [info script]] flow.sdc]

# Scan enable
# Every at-speed sign-off mode holds scan_en by case analysis, and shift mode times it at 10 ns. Drop its setup at
# the core period, which would otherwise send the repairs to thousands of scan enable and clock gate test pins.
# Its hold stays, so that the shift paths keep their hold repair.
set_false_path -setup -from [get_ports scan_en]
