# Write gate case, shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift, as in constraints/shift.sdc
# Hold scan_mode high, which this case leaves unread
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that the gate's test enable is 1 and its enable 0
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [get_ports *]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port budgets, 45% of the period
# Give the inputs 100 ps of hold, since the case has no clock tree to count from and the gate alone delays the
# flop's clock by about 80 ps.
set inputs [get_ports {write_req data_in}]
set_input_delay -clock clk -max 4500 $inputs
set_input_delay -clock clk -min 100 $inputs
set_output_delay -clock clk -max 4500 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
