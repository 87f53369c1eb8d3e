#!/usr/bin/env python3
# Delay the clock pin of a flop that an early pattern tests, in a copy of an SDF file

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


# Order the core flops by the first pattern that tests their data input
# A collar flop would also upset the macro models' own timing, so the core's flops are taken.
tested = []
for index, (_, unit, name) in enumerate(names):
    instance, _, pin = name.rpartition("/")
    detections = [pattern for pattern in first[2 * index:2 * index + 2] if pattern >= 0]
    if pin == "D" and unit.startswith("u_core") and detections:
        tested.append((min(detections), instance))

# Add the delay to each value of the clock wire of the first such flop that the SDF holds
for pattern, instance in sorted(tested):
    wire = re.compile(rf"^(\s*\(INTERCONNECT \S+ {re.escape(sdf_name(instance))}\.CLK )(.*)\)$", re.M)
    match = wire.search(text)
    if not match:
        continue
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + delay:.4f}", match.group(2))
    Path(output).write_text(text[:match.start(2)] + values + text[match.end(2):])
    print(f"late_clock: the clock pin of {instance}, whose data input pattern {pattern} tests, arrives {delay:g} ps "
          f"late, {match.group(2)} made {values}, written to {output}")
    sys.exit(0)
sys.exit(f"late_clock: none of the {len(tested)} core flops with a tested data input has a clock wire in the SDF")
