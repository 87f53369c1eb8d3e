# Kaifeng-KVS slice, flat block in ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 placed instances
cells = 100000

[limits]
# 3% of each rail at 1.25 times the BIST power is 2.4% at the BIST power, since static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and drop at BIST on all 12 macros, over the March run alone, with the stated macro powers at one access a cycle
[power]
mode = "bist"
workload = "test=mbist_all"
from_ns = "march_start_ns"
to_ns = "march_end_ns"
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.0

[timing]
# Longest bound on a crossing or an asynchronous input: one core clock period
max_delay_ns = 1.176

# Clocks at speed
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock comes from the tester at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Request port: the parser is adjacent
[[timing.port]]
name = "req_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Response port
[[timing.port]]
name = "rsp_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Control ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# TAP and scan ports: 45% of the period of their clock in that mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n", "scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

# Every other port in shift mode is driven and strobed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload with uniformly spread keys: accepted requests per 1,000 cycles
[[goal]]
figure = "bench_requests_per_kcycle"
min = 980

# Outline at RTL freeze: the 4.5:1 strip at 53% starting utilization, 473.508 x 105.224 um die
[[goal]]
figure = "die_area_um2"
min = 49820
max = 49830
