#!/usr/bin/env python3
# Shift and capture vectors of the fault simulator's patterns

import argparse
import sys
from pathlib import Path

# Port order of the testbench's packed input and output words
INPUTS = [("rst_n", 1), ("req_valid", 1), ("req_data", 352), ("rsp_ready", 1), ("ring_rst_n", 1),
          ("ring_in_valid", 1), ("ring_in_data", 48), ("tms", 1), ("tdi", 1), ("trst_n", 1)]
OUTPUTS = [("req_ready", 1), ("rsp_valid", 1), ("rsp_data", 96), ("ring_out_valid", 1), ("ring_out_data", 48),
           ("tdo", 1)]
CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--patterns", required=True, help="pattern dump of the fault simulator")
parser.add_argument("--names", required=True, help="names file of the fault model")
parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
parser.add_argument("--count", type=int, default=4, help="patterns to write")
parser.add_argument("--start", type=int, default=0, help="first pattern to write")
parser.add_argument("--at-speed", action="store_true", help="launch on capture, with the outputs not compared")
parser.add_argument("--out", required=True, help="vector file for the testbench")
arguments = parser.parse_args()


def fail(text):
    print(f"scan patterns: {text}")
    print("scan patterns: FAIL")
    sys.exit(1)


# Read the ports and the flop of each state bit
port_of_net, flop_place = {}, []
for line in Path(arguments.names).read_text().splitlines():
    words = line.split()
    if words[0] == "port":
        port_of_net[int(words[1])] = words[2]
    elif words[0] == "flop":
        flop_place.append((int(words[1]), int(words[2])))

# Read each chain's flops in order from the scan input, with the inversion of the shifted bit
chains = {chain: [] for chain in range(CHAINS)}
out_inversion = {}
for line in Path(arguments.chains).read_text().splitlines()[1:]:
    chain, position, kind, name, _, inversion = line.split()
    if kind == "flop":
        chains[int(chain)].append((int(position), int(inversion)))
    elif kind == "out":
        out_inversion[int(chain)] = int(inversion)
index_of = {place: index for index, place in enumerate(flop_place)}
order = {}
for chain, flops in chains.items():
    order[chain] = []
    for position, inversion in flops:
        if (chain, position) not in index_of:
            fail(f"chain {chain} position {position} has no state bit in the model")
        order[chain].append((index_of[(chain, position)], inversion))
longest = max(len(flops) for flops in order.values())

# Read the patterns
text = Path(arguments.patterns).read_text().splitlines()
if len(text) < 3 or not text[0].startswith("inputs") or not text[1].startswith("outputs"):
    fail(f"{arguments.patterns} has no header")
input_names = [port_of_net.get(int(net), f"${net}") for net in text[0].split()[1:]]
output_names = [port_of_net.get(int(net), f"${net}") for net in text[1].split()[1:]]
patterns = []
for line in text[3:]:
    key, _, value = line.partition(" ")
    if key == "pattern":
        patterns.append({})
    else:
        patterns[-1][key] = value
patterns = patterns[arguments.start:arguments.start + arguments.count]
if len(patterns) < arguments.count:
    fail(f"{len(patterns)} patterns from {arguments.start} in {arguments.patterns}, {arguments.count} asked")


def packed(names, values, layout):
    by_name = dict(zip(names, values))
    bits = []
    for port, width in layout:
        for bit in reversed(range(width)):
            bits.append(by_name.get(f"{port}[{bit}]" if width > 1 else port, "x"))
    return "".join(bits)


def flip(bit, inversion):
    return bit if bit == "x" else str(int(bit) ^ inversion)


# Shift cycle t drives the bit of position longest - t; the flop state is the complement of its scan input
def load_bits(pattern, cycle):
    bits = []
    for chain in range(CHAINS):
        flops = order[chain]
        position = longest - cycle
        if 1 <= position <= len(flops):
            index, inversion = flops[position - 1]
            bits.append(flip(flip(pattern["load"][index], 1), inversion))
        else:
            bits.append("0")
    return "".join(reversed(bits))


# Before shift edge k each scan output shows the captured state of position length - k
def unload_bits(pattern, cycle):
    bits = []
    for chain in range(CHAINS):
        flops = order[chain]
        position = len(flops) - cycle
        if pattern is not None and 1 <= position <= len(flops):
            index, inversion = flops[position - 1]
            bits.append(flip(flip(pattern["capture"][index], 1), inversion ^ out_inversion[chain]))
        else:
            bits.append("x")
    return "".join(reversed(bits))


# The at-speed set holds trst_n low, so that the TAP flops outside the chains stay in reset
trst_place = [name for name, _ in INPUTS].index("trst_n") - len(INPUTS)
if arguments.at_speed:
    for number, pattern in enumerate(patterns):
        if packed(input_names, pattern["apply"], INPUTS)[trst_place] != "0":
            fail(f"pattern {arguments.start + number} does not hold trst_n at 0")

with open(arguments.out, "w") as file:
    previous = None
    for number, pattern in enumerate(patterns):
        for cycle in range(longest):
            file.write(f"S {load_bits(pattern, cycle)} {unload_bits(previous, cycle)}\n")
        if arguments.at_speed:
            file.write(f"A {packed(input_names, pattern['apply'], INPUTS)}\n")
        else:
            file.write(f"C {packed(input_names, pattern['apply'], INPUTS)} "
                       f"{packed(output_names, pattern['strobe'], OUTPUTS)}\n")
        previous = pattern
    for cycle in range(longest):
        file.write(f"S {'0' * CHAINS} {unload_bits(previous, cycle)}\n")
    file.write("E\n")
known = sum(bit != "x" for pattern in patterns for bit in pattern["capture"])
print(f"scan patterns: {len(patterns)} patterns of {longest} shifts, {known} known captured bits, "
      f"written to {arguments.out}")
if arguments.at_speed:
    chain_flops = sum(len(flops) for flops in order.values())
    unloaded = sum(pattern["capture"][index] != "x" for pattern in patterns for flops in order.values()
                   for index, _ in flops)
    print(f"scan patterns: launch on capture, {unloaded} of {len(patterns) * chain_flops} unloaded bits known")
