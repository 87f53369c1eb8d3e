#!/usr/bin/env python3
# Unit netlist for the open ATPG package

import argparse
import re
from collections import defaultdict, deque
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--unit", required=True, help="unit such as u_core.u_issue or u_mbist, or all")
parser.add_argument("--out", required=True, help="unit netlist to write")
arguments = parser.parse_args()

# Read the output pins of every master
outputs = defaultdict(set)
for lef in arguments.lef:
    master = pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 2 and words[0] == "PIN":
            pin = words[1].split("[")[0]
        elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[master].add(pin)

# Read the instances and their connections
text = Path(arguments.netlist).read_text()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
net_name = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
cells = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout"):
        continue
    pins = [(pin, expr.strip()) for pin, expr in connection.findall(body)]
    cells[name.lstrip("\\")] = (master, name, pins)

# Give each made-up gate the unit of the first named register or macro that it feeds
made_up = re.compile(r"_\d+_|rebuffer\d+|load_slew\d+")


def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "(top)"
    return ".".join(levels[:2]) if len(levels) > 2 else levels[0] + ".(own)"


driver, readers = {}, defaultdict(list)
for name, (master, _, pins) in cells.items():
    for pin, expr in pins:
        for net in net_name.findall(expr):
            if pin in outputs[master]:
                driver[net] = name
            else:
                readers[net].append(name)
unit = {name: unit_of(name) for name in cells if not made_up.fullmatch(name)}
queue = deque(sorted(unit))
while queue:
    name = queue.popleft()
    master, _, pins = cells[name]
    for pin, expr in pins:
        if pin in outputs[master]:
            continue
        for net in net_name.findall(expr):
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
for name in cells:
    unit.setdefault(name, "(top)")

# Keep the unit's cells and make every net that crosses its edge a port
chosen = [name for name in cells
          if arguments.unit == "all" or unit[name] == arguments.unit or unit[name].startswith(arguments.unit + ".")]
if not chosen:
    raise SystemExit(f"atpg unit: no cells in {arguments.unit}")
inside = set(chosen)
output_ports = {name for names in re.findall(r"^\s*output\b(?:\s*\[\d+:\d+\])?\s*([^;]+);", text, re.M)
                for name in names.replace(",", " ").split()}
nets_in, nets_out, nets_all = set(), set(), set()
for name in chosen:
    master, _, pins = cells[name]
    for pin, expr in pins:
        for net in net_name.findall(expr):
            nets_all.add(net)
            if pin in outputs[master]:
                if any(reader not in inside for reader in readers[net]) or net not in readers \
                        or net.split("[")[0] in output_ports:
                    nets_out.add(net)
            elif driver.get(net) not in inside:
                nets_in.add(net)


# Give nets and instances plain names, since escaped names with dots break the package's testbenches
plain_names, taken = {}, set()


def port(net):
    if net not in plain_names:
        plain = re.sub(r"\W", "_", net.lstrip("\\"))
        while plain in taken:
            plain += "_"
        plain_names[net] = plain
        taken.add(plain)
    return plain_names[net]


ports = sorted(nets_in) + sorted(nets_out)
rename = {net: port(net) for net in ports}
lines = [f"module unit ({', '.join(rename[n] for n in ports)});"]
lines += [f"  input {rename[n]};" for n in sorted(nets_in)]
lines += [f"  output {rename[n]};" for n in sorted(nets_out)]
lines += [f"  wire {port(n)};" for n in sorted(nets_all - set(ports))]
instance_names = []
for name in chosen:
    master, _, pins = cells[name]
    body = ", ".join(f".{pin}({net_name.sub(lambda m: rename.get(m.group(0), port(m.group(0))), expr)})"
                     for pin, expr in pins)
    lines.append(f"  {master} cell_{len(instance_names)} ({body});")
    instance_names.append(name)
lines.append("endmodule")
Path(arguments.out).write_text("\n".join(lines) + "\n")
Path(arguments.out).with_suffix(".names").write_text(
    "".join(f"cell_{number} {name}\n" for number, name in enumerate(instance_names)))
flops = sum(1 for name in chosen if cells[name][0].startswith(("SDF", "DFF")))
print(f"atpg unit: {arguments.unit}: {len(chosen)} cells, {flops} flops, "
      f"{len(nets_in)} inputs, {len(nets_out)} outputs, written to {arguments.out}")
