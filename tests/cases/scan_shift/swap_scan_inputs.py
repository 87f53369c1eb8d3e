#!/usr/bin/env python3
# Netlist with the scan inputs of two chain flops swapped

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_scan_inputs.py NETLIST CHAIN_LIST MUTANT")
source, chain_list, mutant = sys.argv[1:]

# Take the flops at positions 100 and 300 of chain 5, which leaves a shorter chain and a loop
chain, positions = "5", ("100", "300")
names = {}
with open(chain_list) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 6 and fields[0] == chain and fields[1] in positions and fields[2] == "flop":
            names[fields[1]] = fields[3].replace("\\[", "[").replace("\\]", "]")
if len(names) != 2:
    sys.exit(f"swap_scan_inputs: flops {positions} of chain {chain} not in {chain_list}")

with open(source) as file:
    text = file.read()

# Find each flop's SI connection
spans = []
for position in positions:
    match = re.search(r"\\" + re.escape(names[position]) + r" +\([^;]*?\.SI\(([^()]+)\)", text)
    if not match:
        sys.exit(f"swap_scan_inputs: {names[position]} has no SI pin in {source}")
    spans.append((match.start(1), match.end(1), match.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(mutant, "w") as file:
    file.write(text)
print(f"swap_scan_inputs: SI of {names[positions[0]]} and {names[positions[1]]} (chain {chain}) swapped in {mutant}")
