# Place-and-route constraints

# The at-speed clocks and ports with scan_en and scan_mode left free, so that shift paths get hold repair and the
# scan controls get buffer trees. Sign-off's modes hold them by case analysis. Source the file again after
# clock tree synthesis, with ::clock_tree_built set to 1, so that the port delays follow the tree.
set constraints [file dirname [info script]]
source [file join $constraints clocks.tcl]
source [file join $constraints environment.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]

# Reset ports
# Give the resets an input delay at the clock edge as well, so that check_setup in the flow finds the first stages
# of their synchronizers clocked. The bound and the dropped hold above still apply to them.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
