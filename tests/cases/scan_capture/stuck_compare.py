#!/usr/bin/env python3
# Netlist with one comparator gate output stuck

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATE_CELLS = ("SDF", "DFF", "DLL", "ICG", "fakeram")
BUFFER_CELLS = ("BUF", "HB")
INSTANCE = re.compile(r"\n (\w+) (\S+)\s*\(([^;]*?)\);")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist to copy")
parser.add_argument("mutant", help="netlist with the stuck gate to write")
parser.add_argument("--site", choices=("collar", "keycmp"), required=True,
                    help="K2's collar comparator stuck at equal, or K2's key compare stuck at differ")
parser.add_argument("--bit", type=int, default=100, help="read data bit of K2 whose key compare path takes the fault")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"stuck_compare: {text}")


with open(arguments.netlist) as file:
    text = file.read()

# Index the cells by name, and the nets by driver and by load
cells = {}
driver = {}
loads = collections.defaultdict(list)
for master, name, pins in INSTANCE.findall(text):
    connections = [(pin, net.strip()) for pin, net in PIN.findall(pins)]
    cells[name] = (master, connections)
    for pin, net in connections:
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            loads[net].append(name)


def is_state(name):
    return cells[name][0].startswith(STATE_CELLS)


def data_net(flop):
    name = "\\" + flop
    if name not in cells:
        fail(f"no flop {flop} in {arguments.netlist}")
    nets = [net for pin, net in cells[name][1] if pin == "D"]
    if not nets:
        fail(f"{flop} has no D pin")
    return nets[0]


# Walk back from a net through buffers to the gate that drives it
def gate_behind(net):
    name = driver.get(net)
    while name and cells[name][0].startswith(BUFFER_CELLS):
        inputs = [net for pin, net in cells[name][1] if pin not in OUTPUT_PINS]
        name = driver.get(inputs[0])
    if not name or is_state(name):
        fail(f"no gate drives {net}")
    return name


# Collect the gates in the logic cone that feeds a net
def fanin(net):
    seen = set()
    queue = collections.deque([net])
    while queue:
        name = driver.get(queue.popleft())
        if not name or name in seen or is_state(name):
            continue
        seen.add(name)
        queue.extend(net for pin, net in cells[name][1] if pin not in OUTPUT_PINS)
    return seen


# Give each gate reached from a net its depth of logic
def fanout(net):
    depth = {}
    queue = collections.deque([(net, 0)])
    while queue:
        current, level = queue.popleft()
        for name in loads[current]:
            if name in depth or is_state(name):
                continue
            depth[name] = level + 1
            queue.extend((out, level + 1) for pin, out in cells[name][1] if pin in OUTPUT_PINS)
    return depth


def read_net(macro, bit):
    name = "\\" + macro
    if name not in cells:
        fail(f"no macro {macro} in {arguments.netlist}")
    match = re.search(r"\.rd_out\(\{([^}]*)\}\)", text[text.find(name + " "):])
    nets = [net.strip() for net in match.group(1).split(",")]
    return nets[len(nets) - 1 - bit]


if arguments.site == "collar":
    # Group 0 of K2's collar compare reports equal, which hides a failing bit there from BIST
    flop = "u_key_mem_2.u_collar.group_found_q[0]$_DFF_P_"
    gate = gate_behind(data_net(flop))
    value = 0
    where = f"the group 0 compare of K2's collar, in front of {flop}"
else:
    # Take the first gate of the compare tree on the path from one K2 read bit to the match bit of the compare
    # result, and hold it at differ. Synthesis builds the tree either of OR gates on mismatch bits, held high,
    # or of AND gates on the equal bits behind an XOR or XNOR bit compare, held low.
    flop = "u_core.u_writeback.s7_result[192]$_DFF_P_"
    net = read_net("u_key_mem_2.g_macro.u_sram", arguments.bit)
    cone = fanin(data_net(flop))
    reached = {name: depth for name, depth in fanout(net).items() if name in cone}
    candidates = sorted((depth, name) for name, depth in reached.items() if re.match(r"OR\d", cells[name][0]))
    if not candidates:
        compares = [depth for name, depth in reached.items() if cells[name][0].startswith(("XOR", "XNOR"))]
        candidates = sorted((depth, name) for name, depth in reached.items()
                            if compares and depth > min(compares) and re.match(r"AND\d", cells[name][0]))
    if not candidates:
        fail(f"no OR gate, nor AND gate behind a bit compare, between rd_out[{arguments.bit}] of K2 and {flop}")
    gate = candidates[0][1]
    value = 1 if cells[gate][0].startswith("OR") else 0
    where = f"the key compare of K2, {candidates[0][0]} levels after rd_out[{arguments.bit}], in the cone of {flop}"

# Cut the gate's output from its net and tie the net
master, connections = cells[gate]
outputs = [net for pin, net in connections if pin in OUTPUT_PINS]
if len(outputs) != 1 or not re.fullmatch(r"[A-Za-z_][\w$]*", outputs[0]):
    fail(f"{gate} ({master}) has no single plain output net")
net = outputs[0]
start = text.find(f"\n {master} {gate} ")
end = text.find(";", start)
body = re.sub(r"\.Y\(" + re.escape(net) + r"\)", ".Y(stuck_compare_open)", text[start:end])
if body == text[start:end]:
    fail(f"cannot cut the output of {gate}")
text = text[:start] + body + text[end:]
tie = f" TIEHIx1_ASAP7_75t_R stuck_compare_tie (.H({net}));\n" if value else \
    f" TIELOx1_ASAP7_75t_R stuck_compare_tie (.L({net}));\n"
endmodule = text.rfind("endmodule")
text = text[:endmodule] + tie + text[endmodule:]
wires = text.find("\n wire ")
text = text[:wires] + "\n wire stuck_compare_open;" + text[wires:]
with open(arguments.mutant, "w") as file:
    file.write(text)
print(f"stuck_compare: {master} {gate} in {where}, output net {net} tied {'high' if value else 'low'}, "
      f"in {arguments.mutant}")
