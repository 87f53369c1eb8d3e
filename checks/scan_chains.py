#!/usr/bin/env python3
# Scan chain list reader

import argparse
import sys
from pathlib import Path

KINDS = ("in", "flop", "latch", "out")


def fail(text):
    print(f"scan chains: {text}")
    print("scan chains: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "kind", "instance", "clock", "inversion"]:
        fail(f"{path} has no chain list header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in KINDS or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[5] not in ("0", "1"):
            fail(f"{path}:{number}: unreadable line: {line}")
        chain, position, kind, instance, clock, inversion = fields
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(elements) - 1}")
        elements.append((kind, instance, clock, int(inversion)))
    return chains


def summarize(chains, count):
    if sorted(chains) != list(range(count)):
        fail(f"chains {sorted(chains)} found, expected 0 to {count - 1}")
    rows = []
    for chain in range(count):
        elements = chains[chain]
        kinds = [element[0] for element in elements]
        if kinds[0] != "in" or kinds[-1] != "out" or "in" in kinds[1:] or "out" in kinds[:-1]:
            fail(f"chain {chain} does not run from one scan input to one scan output")
        flops = kinds.count("flop")
        latches = kinds.count("latch")
        clocks = []
        for kind, _, clock, _ in elements:
            if kind == "flop" and (not clocks or clocks[-1] != clock):
                clocks.append(clock)
        rows.append((chain, flops, latches, elements[-1][3], ">".join(clocks)))
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("chain_list", help="chain list written by the stitching stage")
parser.add_argument("--chains", type=int, default=16, help="number of chains expected")
parser.add_argument("--expect", required=True, help="table of lengths and inversions for the testbench")
arguments = parser.parse_args()

if not Path(arguments.chain_list).is_file():
    fail(f"no chain list {arguments.chain_list}")
rows = summarize(read_chains(arguments.chain_list), arguments.chains)

with open(arguments.expect, "w") as file:
    for chain, flops, latches, inversion, _ in rows:
        file.write(f"{chain} {flops} {inversion}\n")
for chain, flops, latches, inversion, clocks in rows:
    print(f"scan chains: chain {chain:2d} {flops} flops, {latches} lockup latches, inversion {inversion}, clocks {clocks}")
lengths = [row[1] for row in rows]
print(f"scan chains: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
      f"table in {arguments.expect}")
