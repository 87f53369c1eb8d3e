# Clock-domain crossings, hold

# Each crossing samples at any phase in the at-speed modes, so its hold check is dropped. The layout flow keeps
# these checks instead, since in shift mode every clock has the tester's phase and sign-off times them there.

# Drop hold, since the ring synchronizers sample at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold, since the core synchronizers sample at any phase
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold, since the TAP synchronizer samples at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Drop hold, since the core synchronizer samples at any phase
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Drop hold, since in these modes the two clocks have no fixed phase
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
