# Place-and-route constraints

# The at-speed clocks and ports with scan_en and scan_mode left free, so that shift paths get hold repair and the
# scan controls get buffer trees. Sign-off's modes hold them by case analysis. Source the file again after
# clock tree synthesis, with ::clock_tree_built set to 1, so that the port delays follow the tree.
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]
source [file join $constraints environment.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]

# Reset ports
# Time the resets at the clock edge, with their hold kept, so that the flow pads the first stage of each reset
# synchronizer as shift mode checks it. The sign-off modes bound them as asynchronous in resets.tcl.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# Bound rst_n to one core period from its port
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Bound ring_rst_n to one core period from its port
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n]

# Scan inputs
# Chains 0 and 1 start on tck and ring_clk flops, so give the scan inputs a delay on those clocks too, and the
# flow pads their hold as shift mode, with every clock in the tester's phase, checks it.
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival tck] -min 0 -add_delay [get_ports {scan_in[*]}]

# Mode select
# scan_mode is static in every mode, and each sign-off mode sets it by case analysis. Cut its port paths here,
# which would otherwise carry the port delay through the macro bypass select into the read-data logic.
set_false_path -from [get_ports scan_mode]

# Scan enable
# Every sign-off mode holds scan_en by case analysis, at 1 in shift and at 0 in the others, and the test note has the
# tester settle it one shift period before the first capture pulse, which the test procedure's capture step holds.
# Drop its setup at the core period, which would otherwise send the repairs to thousands of scan enable and clock
# gate test pins. Its hold stays, so that the shift paths keep their hold repair.
set_false_path -setup -from [get_ports scan_en]
