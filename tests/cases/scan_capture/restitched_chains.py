#!/usr/bin/env python3
# Chain list of another stitch of the same netlist

import sys

if len(sys.argv) != 3:
    sys.exit("usage: restitched_chains.py CHAIN_LIST STALE_LIST")
source, stale = sys.argv[1:]

with open(source) as file:
    header = file.readline()
    rows = [line.split() for line in file if line.strip()]
chains = {}
for row in rows:
    chains.setdefault(int(row[0]), []).append(row[2:])

# Reverse the flop order within each clock segment, as a stitch that runs the other way along the rows would.
# Each position keeps its clock and inversion.
reversed_flops = 0
for elements in chains.values():
    start = 0
    while start < len(elements):
        end = start
        while end < len(elements) and elements[end][0] == "flop" and elements[end][2] == elements[start][2]:
            end += 1
        if end > start + 1:
            names = [element[1] for element in elements[start:end]]
            for element, name in zip(elements[start:end], reversed(names)):
                element[1] = name
            reversed_flops += end - start
        start = max(end, start + 1)

# Move the first flop of chain 1 to the end of chain 0, as a stitch that balanced the chains otherwise would.
# Chain 0 then unloads one shift late in the bench, so its TAP flops differ although capture never clocks them.
moved = chains[1].pop(1)
if moved[0] != "flop" or moved[2] != chains[0][-2][2]:
    sys.exit(f"restitched_chains: chain 1 does not start with a flop on the clock that ends chain 0 in {source}")
chains[0].insert(len(chains[0]) - 1, moved)

with open(stale, "w") as file:
    file.write(header)
    for chain, elements in sorted(chains.items()):
        for position, (kind, instance, clock, inversion) in enumerate(elements):
            file.write(f"{chain:<5} {position:<8} {kind:<5} {instance:<60} {clock:<9} {inversion}\n")
print(f"restitched_chains: {reversed_flops} flops put in reverse order within their chain segments and {moved[1]} "
      f"moved from chain 1 to the end of chain 0 in {stale}")
