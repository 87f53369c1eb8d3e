#!/usr/bin/env python3
# Tie the data input of a scan flop that the first pattern tests, in a copy of a netlist

import re
import sys
from pathlib import Path

if len(sys.argv) not in (4, 5, 6):
    sys.exit("usage: tie_tested_pin.py NETLIST FAULT_DIR OUTPUT [FIRST_DETECTIONS [NAMES]]")
netlist, fault_dir, output = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
first_file = Path(sys.argv[4]) if len(sys.argv) >= 5 else fault_dir / "first_unknown.txt"
names_file = Path(sys.argv[5]) if len(sys.argv) == 6 else fault_dir / "names_unknown.txt"
text = Path(netlist).read_text()

# Take the fault names, their status and first detecting pattern from the fault simulator
names = [line.split(None, 2) for line in names_file.read_text().splitlines()
         if line.startswith("fault ")]
first = [int(line) for line in first_file.read_text().split()]
if len(first) != 2 * len(names):
    sys.exit(f"tie_tested_pin: {len(first)} results for {len(names)} faults")

# Find a scan flop's data input caught by pattern 0, since flop names are the same in every netlist of the flow
for index, (_, unit, name) in enumerate(names):
    instance, _, pin = name.rpartition("/")
    if pin != "D":
        continue
    for value in (0, 1):
        if first[2 * index + value] != 0:
            continue
        escaped = re.escape(instance.replace("\\", ""))
        pattern = re.compile(rf"(^\s*SDF\w+\s+\\?{escaped}\s*\((?:(?!\);).)*?\.D\()([^()]*)(\))", re.M | re.S)
        match = pattern.search(text)
        if not match or match.group(2).strip() in ("", "1'b0", "1'b1"):
            continue
        Path(output).write_text(text[:match.start(2)] + f"1'b{value}" + text[match.end(2):])
        print(f"tie_tested_pin: {instance} pin D tied to {value}, in place of {match.group(2).strip()}, "
              f"written to {output}")
        sys.exit(0)
sys.exit("tie_tested_pin: no scan flop input detected by pattern 0 is found in the netlist")
