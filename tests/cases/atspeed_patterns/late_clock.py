#!/usr/bin/env python3
# Delay the clock pin of a flop that the first pattern tests, in a copy of an SDF file

import re
import sys
from pathlib import Path

if len(sys.argv) != 6:
    sys.exit("usage: late_clock.py SDF NAMES FIRST_DETECTIONS DELAY_PS OUTPUT")
sdf, names_file, first_file, delay, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), float(sys.argv[4]), \
    sys.argv[5]
text = Path(sdf).read_text()

# Take the faults and the first pattern to detect each
names = [line.split(None, 2) for line in names_file.read_text().splitlines() if line.startswith("fault ")]
first = [int(line) for line in first_file.read_text().split()]
if len(first) != 2 * len(names):
    sys.exit(f"late_clock: {len(first)} results for {len(names)} faults")


def sdf_name(instance):
    return re.sub(r"([.\[\]$])", r"\\\1", instance.replace("\\", ""))


# Find the clock wire of a core flop whose data input pattern 0 tests, and add the delay to each of its values
# A collar flop would also upset the macro models' own timing, so the core's flops are taken.
for index, (_, unit, name) in enumerate(names):
    instance, _, pin = name.rpartition("/")
    if pin != "D" or not unit.startswith("u_core") or 0 not in first[2 * index:2 * index + 2]:
        continue
    wire = re.compile(rf"^(\s*\(INTERCONNECT \S+ {re.escape(sdf_name(instance))}\.CLK )(.*)\)$", re.M)
    match = wire.search(text)
    if not match:
        continue
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + delay:.4f}", match.group(2))
    Path(output).write_text(text[:match.start(2)] + values + text[match.end(2):])
    print(f"late_clock: the clock pin of {instance} arrives {delay:g} ps late, {match.group(2)} made {values}, "
          f"written to {output}")
    sys.exit(0)
sys.exit("late_clock: no flop whose data input pattern 0 tests has a clock wire in the SDF")
