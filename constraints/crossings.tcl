# Clock-domain crossings

# The clocks are asynchronous, so every crossing passes a synchronizer or a handshake whose data is held stable.
# Each direction is bounded to one core period, and crossings_hold.tcl drops the hold checks in the at-speed
# modes. Clock groups are not used because they would remove the bound.

# Core and ring clocks
# Bound the ring acknowledge and its held read data from the core side
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring handshake and its held request from the ring side
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

# Core and TAP clocks
# Bound the BIST done flag and the result records, which are stable while done is high
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# Bound the BIST start bit and macro mask from the TAP
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]

# TAP and ring clocks
# Bound scan chain 0, which passes from the tck flops to the ring_clk flops through a lockup latch; only shift mode uses it
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks ring_clk]
