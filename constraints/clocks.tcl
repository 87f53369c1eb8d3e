# At-speed clocks

# Core clock period in ps: 1176 for the 850 MHz part, 1000 for the 1 GHz grade
set clk_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}

# Core, ring and TAP clocks, asynchronous to each other
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
