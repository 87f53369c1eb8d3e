#!/usr/bin/env python3
# Inputs of the open ATPG package

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
parser.add_argument("--out", required=True, help="folder for the flop map and the macro shells")
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# Find the flop masters of the netlist
text = Path(arguments.netlist).read_text()
masters = sorted(set(re.findall(r"^\s*((?:SDF|DFF)\w+_ASAP7_75t_\w+)\s", text, re.M)))
with open(out / "flops.yml", "w") as file:
    file.write("dffMatches:\n")
    for master in masters:
        file.write(f"  - name: {master}\n    clk: CLK\n    d: D\n    q: QN\n")
print(f"atpg setup: {len(masters)} flop masters in {out / 'flops.yml'}")

# Write a port shell of each macro from its LEF pins
shells = []
for lef in arguments.lef:
    macro = None
    pins = {}
    pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and len(words) >= 2 and words[0] == "DIRECTION":
            base, _, index = pin.partition("[")
            width, direction = pins.get(base, (0, words[1].lower()))
            pins[base] = (max(width, int(index.rstrip("]")) + 1) if index else 0, direction)
            pin = None
    ports = [f"  {direction}{f' [{width - 1}:0]' if width else ''} {name};"
             for name, (width, direction) in pins.items() if direction in ("input", "output")]
    names = [name for name, (_, direction) in pins.items() if direction in ("input", "output")]
    shells.append(f"module {macro} ({', '.join(names)});\n" + "\n".join(ports) + "\nendmodule\n")
    print(f"atpg setup: shell of {macro} with {len(names)} ports")
(out / "macros.v").write_text("\n".join(shells))
