#!/usr/bin/env python3
# Threshold voltage mix of the standard cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(text):
    print(f"slvt-share: {text}")
    print("slvt-share: FAIL")
    sys.exit(1)


# Read the masters of the COMPONENTS section and hold them to its count
def def_masters(path):
    masters = []
    declared = None
    inside = False
    for number, line in enumerate(open(path, errors="replace"), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            if len(words) < 2 or not words[1].isdigit():
                fail(f"{path}:{number}: unreadable COMPONENTS line")
            declared = int(words[1])
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                fail(f"{path}:{number}: unreadable component: {line.strip()}")
            masters.append(words[2])
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


# Read the master of every instance in the modules of a netlist
def verilog_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    masters = []
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
            if words[0] == "module":
                modules += 1
                continue
        if words[0] in VERILOG_WORDS:
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        if not match:
            fail(f"unreadable statement in {path}: {' '.join(words)[:80]}")
        masters.append(match.group(1))
    if modules == 0:
        fail(f"no module in {path}")
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("design", help="DEF or Verilog netlist")
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
arguments = parser.parse_args()

path = Path(arguments.design)
if not path.is_file():
    fail(f"no file {path}")
if path.suffix == ".def":
    masters = def_masters(path)
elif path.suffix in (".v", ".sv"):
    masters = verilog_masters(path)
else:
    fail(f"{path} is neither a DEF nor a Verilog netlist")
print(f"slvt-share: {len(masters)} instances read from {path}")

# Sort the instances into threshold flavours, physical cells and others
flavours = Counter()
physical = Counter()
others = Counter()
for master in masters:
    match = CELL.match(master)
    if PHYSICAL.match(master):
        physical[master] += 1
    elif match:
        if match.group(1) not in FLAVOURS:
            fail(f"master {master} has no known threshold flavour")
        flavours[match.group(1)] += 1
    else:
        others[master] += 1

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells in {path}")
for flavour in FLAVOURS:
    print(f"slvt-share: {flavour:<2} {flavours[flavour]:7d} cells  {100.0 * flavours[flavour] / cells:5.1f}%")
print(f"slvt-share: {sum(physical.values())} tap, filler and decap cells and {sum(others.values())} others "
      f"({', '.join(f'{count} {name}' for name, count in sorted(others.items())) or 'none'}) not counted")

share = 100.0 * flavours["SL"] / cells
if share > arguments.limit:
    print(f"slvt-share: FAIL, SLVT {share:.1f}% of {cells} cells, above the limit of {arguments.limit:g}%")
    sys.exit(1)
print(f"slvt-share: PASS, SLVT {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
