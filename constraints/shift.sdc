# Scan shift mode

# Tester clocks
# The tester drives every clock at 100 MHz in one phase, so the chains that cross domains through lockup
# latches are timed for hold.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift
# Hold scan_mode high so that the registers take their resets from the port through the synchronizer bypass
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Macro bypass write gates
# Hold the enable pin of each write gate at 1. In shift, logic from scan_en holds it at 0, and the timer then ties
# the gate's output to 0 although the test enable (1) keeps the gate open, so the shadow flops behind it would be
# unclocked. With the test enable at 1 the gate passes the clock whatever its enable is.
set_case_analysis 1 [get_pins u_*_mem_*.u_collar.u_bypass_write_gate.u_icg/ENA]

source [file join [file dirname [info script]] environment.tcl]

# Tester ports, 45% of the shift period
source /opt/signoff/sdc.tcl

# Core ports and scan ports
# The clocks share one phase in shift, so clk serves the scan ports whichever domain a chain ends in.
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_data[*] rsp_ready rst_n scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 4500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring ports
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# TAP ports
set tap_edge [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_edge -max 4500 $tap_inputs
set_input_delay {*}$tap_edge -min 0 $tap_inputs
set_output_delay {*}$tap_edge -max 4500 [get_ports tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo]
