#!/usr/bin/env python3
# Workload power total

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the power analysis")
parser.add_argument("--rates", required=True, help="table of macro access rates")
parser.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=MW at one access a cycle")
parser.add_argument("--min-coverage", type=float, default=0.90, help="least share of pins with activity")
parser.add_argument("--out", required=True, help="summary to write")
arguments = parser.parse_args()
name = "func-power"
lines = []


def report(line):
    print(f"{name}: {line}")
    lines.append(f"{name}: {line}")


def fail(message):
    report(message)
    report("FAIL")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1)


try:
    log = open(arguments.log).read()
except OSError as error:
    fail(f"cannot read {arguments.log}: {error}")

# Pins annotated from the activity file
annotation = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", log, re.M)
if not annotation:
    fail(f"no activity annotation report in {arguments.log}")
counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", annotation.group(1), re.M)}
pins = sum(counts.values())
annotated = counts.get("vcd", 0) + counts.get("saif", 0)
coverage = annotated / pins if pins else 0.0
report(f"activity on {annotated} of {pins} pins ({100 * coverage:.1f}%), "
       + ", ".join(f"{origin} {count}" for origin, count in counts.items()))

# Cell power by kind
groups = {}
for group, internal, switching, leakage, total in re.findall(
        r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M):
    try:
        groups[group] = [float(value) * 1e3 for value in (internal, switching, leakage, total)]
    except ValueError:
        fail(f"unparsed power figure in the {group} line of {arguments.log}")
if "Total" not in groups or "Macro" not in groups:
    fail(f"no power report in {arguments.log}")
internal, switching, leakage, cells_total = groups["Total"]

# Macro power at each measured access rate
macro_mw = {}
for item in arguments.macro_mw:
    master, _, value = item.partition("=")
    macro_mw[master] = float(value)
try:
    rows = [line.rstrip("\n").split("\t") for line in open(arguments.rates)][1:]
except OSError as error:
    fail(f"cannot read {arguments.rates}: {error}")
if not rows:
    fail(f"no macros in {arguments.rates}")
macros_total = 0.0
by_master = {}
for instance, master, net, rate in rows:
    if master not in macro_mw:
        fail(f"no power figure for macro {master}")
    if rate == "unmeasured":
        report(f"{instance} has no {net} activity, so it is taken at one access a cycle")
        rate = 1.0
    power = macro_mw[master] * float(rate)
    macros_total += power
    entry = by_master.setdefault(master, [0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += float(rate)
    entry[2] += power
for master, (count, rates, power) in sorted(by_master.items()):
    report(f"{count} x {master}, mean access rate {rates / count:.3f}, {power:.3f} mW "
           f"({macro_mw[master]} mW at one access a cycle)")

# Total and verdict
total = cells_total + macros_total
report(f"internal {internal:.3f} mW, switching {switching:.3f} mW, leakage {leakage:.3f} mW "
       f"(macro leakage {groups['Macro'][2]:.3f} mW of it), macros {macros_total:.3f} mW")
report(f"clock {groups['Clock'][3]:.3f} mW, sequential {groups['Sequential'][3]:.3f} mW, "
       f"combinational {groups['Combinational'][3]:.3f} mW")
report(f"total {total:.3f} mW")
if not math.isfinite(total) or total <= 0:
    fail(f"total power {total} is not a number")
if coverage < arguments.min_coverage:
    fail(f"activity annotates {100 * coverage:.1f}% of pins, under {100 * arguments.min_coverage:.0f}%")
report("PASS")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
