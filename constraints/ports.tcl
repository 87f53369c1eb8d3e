# At-speed port budgets

# Count every delay from the mean clock arrival at the registers. Before the clock tree is built this is the
# clock edge.
source /opt/signoff/sdc.tcl

# Request port
set core_edge [at_mean_arrival clk]
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_edge -max 470 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max 470 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# Response port
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core_edge -max 410 [get_ports rsp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_edge -max 410 $response_outputs
set_output_delay {*}$core_edge -min 0 $response_outputs

# Scan ports, 45% of the clk period
# A chain that ends in another domain is covered by the crossing bounds. The sign-off modes hold scan_en and
# scan_mode by case analysis.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_budget [expr {$clk_period * 45 / 100.0}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Ring ports
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# TAP ports, 45% of the tck period
# trst_n resets the TAP controller directly, so its recovery and removal are timed against tck like the other
# TAP inputs.
set tap_edge [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_edge -max 9000 $tap_inputs
set_input_delay {*}$tap_edge -min 0 $tap_inputs
set_output_delay {*}$tap_edge -max 9000 [get_ports tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo]
