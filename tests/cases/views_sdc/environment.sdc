# Mode with a clock period from the environment

create_clock -name clk -period $::env(KVS_CLK_PERIOD) [get_ports clk]
