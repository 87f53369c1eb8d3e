#!/usr/bin/env python3
# Netlist with one gate flipped

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flip_gate.py NETLIST MUTANT")
source, mutant = sys.argv[1:]

# Turn the first two-input AND gate into an OR gate, which has the same pins
with open(source) as file:
    text = file.read()
match = re.search(r"^(\s*)AND2x2_ASAP7_75t_([A-Z]+)(\s+)(\S+)", text, re.M)
if not match:
    sys.exit(f"flip_gate: no AND2x2 cell in {source}")
flavor, instance = match.group(2), match.group(4)
text = text[:match.start()] + f"{match.group(1)}OR2x2_ASAP7_75t_{flavor}{match.group(3)}{instance}" + text[match.end():]

with open(mutant, "w") as file:
    file.write(text)
print(f"flip_gate: {instance} changed from AND2x2_ASAP7_75t_{flavor} to OR2x2_ASAP7_75t_{flavor} in {mutant}")
