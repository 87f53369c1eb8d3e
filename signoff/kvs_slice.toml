# kvs_slice sign-off configuration
include = ["signoff/kvs_slice.limits.toml", "signoff/kvs_slice.power.toml"]
design = "design.json"

# The 850 MHz part: its own full-layer layout of rtl/
[vars]
layout = "build/kvs_slice"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final/kvs_slice.def"
gds = "$layout/final/kvs_slice.gds"

# Power and static drop at the specification's corner (SS, 0.63 V, 100 C); the workload, window and macro
# powers are the limits file's, and the bump feed points the included file's
[power]
corner = "SS"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# Macros: the project's own models, and Liberty copies without internal power
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/kvs_sram_fault_pkg.sv", "tb/macros/fakeram7_256x256.sv"]
lib = { slow = "build/kit/fakeram7_256x256.lib", typical = "build/kit/fakeram7_256x256.lib", fast = "build/kit/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/kvs_sram_fault_pkg.sv", "tb/macros/fakeram_256x128.sv"]
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/kvs_sram_fault_pkg.sv", "tb/macros/fakeram_256x64.sv"]
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Bump feed points, written by flow/power_sources.tcl from the routed die
[[rebuilt]]
committed = "signoff/kvs_slice.power.toml"
built = "build/kvs_slice/final/power_sources.toml"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_ring_bridge.handshake_ack", "u_ring_node.handshake_req", "u_tap.bist_start"]
reason = "BIST busy and done into tck, the ring handshake request and acknowledge, and the TAP's BIST start into clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, each sampled only by the first stage of its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets steady through the capture pulses"

[[crossing]]
scheme = "qualified"
from = ["u_key_mem_*.u_collar.*", "u_meta_mem_*.u_collar.*", "u_bucket_mem_*.u_collar.*"]
to = ["u_tap.dr_shift"]
reason = "BIST result records, which stand still while done is high; Capture-DR loads them only while the synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.handshake_rdata"]
to = ["u_ring_node.u_response_queue.entries"]
reason = "read data held stable by the core side while its acknowledge is high; taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.handshake_write", "u_ring_node.handshake_wdata", "u_ring_node.handshake_addr"]
to = ["u_ring_bridge.reg_write", "u_ring_bridge.reg_wdata", "u_ring_bridge.reg_addr"]
reason = "request held stable by the ring side while its request is high; taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
to = ["u_mbist.bist_mask"]
reason = "macro mask written with the start bit and held by the TAP; taken when the synchronized start rises"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "a chain that ends on a ring_clk flop drives its scan_out, which the tester strobes only in shift mode, where every clock has the tester's phase"
