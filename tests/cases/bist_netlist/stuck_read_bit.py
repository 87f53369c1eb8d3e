#!/usr/bin/env python3
# Netlist with one macro read bit stuck at 1

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: stuck_read_bit.py NETLIST MUTANT")
source, mutant = sys.argv[1:]

# Cut read data bit 0 of metadata macro M1 from its net and tie the net high
instance = r"\u_meta_mem_1.g_macro.u_sram"
with open(source) as file:
    text = file.read()
start = text.find(instance + " ")
if start < 0:
    sys.exit(f"stuck_read_bit: no instance {instance} in {source}")
match = re.compile(r"\.rd_out\(\{([^}]*)\}\)").search(text, start)
if not match or text.find(";", start) < match.start():
    sys.exit(f"stuck_read_bit: {instance} has no rd_out bus")
nets = [net.strip() for net in match.group(1).split(",")]
net = nets[-1]
if not re.fullmatch(r"[A-Za-z_][\w$]*", net):
    sys.exit(f"stuck_read_bit: rd_out[0] of {instance} is connected to {net}, not to a plain net")
nets[-1] = "stuck_read_open"
text = text[:match.start(1)] + ",\n    ".join(nets) + text[match.end(1):]

wires = text.find("\n wire ")
end = text.rfind("endmodule")
if wires < 0 or end < wires:
    sys.exit(f"stuck_read_bit: no wire declarations in {source}")
text = text[:end] + f" TIEHIx1_ASAP7_75t_R stuck_read_tie (.H({net}));\n" + text[end:]
text = text[:wires] + "\n wire stuck_read_open;" + text[wires:]
with open(mutant, "w") as file:
    file.write(text)
print(f"stuck_read_bit: rd_out[0] of {instance} cut from {net}, which is tied high, in {mutant}")
