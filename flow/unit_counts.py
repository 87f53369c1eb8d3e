#!/usr/bin/env python3
"""Cell count by unit of a flat netlist."""

import re
import sys
from collections import defaultdict, deque

if len(sys.argv) < 4:
    sys.exit("usage: unit_counts.py NETLIST OUTPUT LEF...")
netlist, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read cell sizes and output pins
area = {}
outputs = defaultdict(set)
for lef in lefs:
    master = pin = None
    with open(lef) as f:
        for line in f:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                area[master] = float(words[1]) * float(words[3])
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)

# Read the instances and their nets
text = open(netlist).read()
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
net_name = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
masters, inputs, driver = {}, defaultdict(list), {}
for match in instance.finditer(text):
    master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    if master not in area:
        sys.exit(f"unit_counts: no LEF size for {master}")
    masters[name] = master
    for pin, expr in connection.findall(body):
        nets = [n for n in net_name.findall(expr) if not re.fullmatch(r"\d*'?[bdh]?[01xz]*", n)]
        if pin in outputs[master]:
            for net in nets:
                driver[net] = name
        else:
            inputs[name].extend(nets)

# Give each gate the unit of the first named register or macro whose inputs it feeds
def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "(top)"
    return ".".join(levels[:2]) if len(levels) > 2 else levels[0] + ".(own)"

made_up = re.compile(r"_\d+_$")
unit = {name: unit_of(name) for name in masters if not made_up.fullmatch(name)}
queue = deque(sorted(unit))
while queue:
    name = queue.popleft()
    for net in inputs[name]:
        source = driver.get(net)
        if source and source not in unit:
            unit[source] = unit[name]
            queue.append(source)
for name in masters:
    unit.setdefault(name, "(top)")

# Sum by unit, with each top-level instance above its parts
cells, flops, unit_area = defaultdict(int), defaultdict(int), defaultdict(float)
for name, master in masters.items():
    for key in {unit[name], unit[name].split(".")[0]}:
        cells[key] += 1
        unit_area[key] += area[master]
        if master.startswith(("DFF", "SDF")):
            flops[key] += 1

def row(key, label):
    return f"{label:<36} {cells[key]:>8} {flops[key]:>8} {unit_area[key]:>10.1f}\n"

with open(output, "w") as f:
    f.write(f"# Cell count by unit of {netlist}, gates counted with the registers that they feed\n")
    f.write(f"{'unit':<36} {'cells':>8} {'flops':>8} {'area_um2':>10}\n")
    tops = sorted({key.split(".")[0] for key in cells}, key=lambda k: -cells[k])
    for top in tops:
        f.write(row(top, top))
        parts = sorted((k for k in cells if k.startswith(top + ".")), key=lambda k: -cells[k])
        if len(parts) > 1:
            for part in parts:
                f.write(row(part, "  " + part[len(top) + 1:]))
    total = sum(cells[t] for t in tops)
    f.write(f"{'total':<36} {total:>8} {sum(flops[t] for t in tops):>8} {sum(unit_area[t] for t in tops):>10.1f}\n")
print(f"unit_counts: {len(masters)} cells in {len(tops)} units, written to {output}")
