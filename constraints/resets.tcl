# Asynchronous resets

# rst_n and ring_rst_n change at any time. They reach their reset synchronizers and, under scan_mode, the
# registers through the synchronizer bypass.
# Bound rst_n to one core period from its port, since no clock launches it
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Drop hold on rst_n, since it is asynchronous to every clock
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n to one core period from its port, since no clock launches it
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n]
# Drop hold on ring_rst_n, since it is asynchronous to every clock
set_false_path -hold -from [get_ports ring_rst_n]
