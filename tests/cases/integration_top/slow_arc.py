#!/usr/bin/env python3
# Timing view with one output arc made slower

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: slow_arc.py GOOD.lib BAD.lib PIN PICOSECONDS")
good, bad, pin, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Add the delay to every late row of the pin's clock-to-output arcs
out = []
inside = early = False
table = None
changed = 0
with open(good) as file:
    for line in file:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            inside = match.group(1) == pin
        if inside and re.match(r"\s*timing\(\) \{", line):
            early = False
        if inside and re.match(r"\s*sdf_cond : ", line):
            early = True
        match = re.match(r"\s*(\w+)\(\w+\) \{$", line)
        if match:
            table = match.group(1)
        elif line.strip() == "}":
            table = None
        if inside and not early and table in ("cell_rise", "cell_fall") and '"' in line and "index_" not in line:
            line = re.sub(r'"([^"]*)"', lambda m: '"' + ",".join(f"{float(v) + extra:.2f}" for v in m.group(1).split(",")) + '"', line)
            changed += 1
        out.append(line)
if not changed:
    sys.exit(f"slow_arc: {good} has no late delay rows on pin {pin}")
with open(bad, "w") as file:
    file.writelines(out)
print(f"slow_arc: {bad}, {changed} late rows of {pin} made {extra:g} ps slower")
