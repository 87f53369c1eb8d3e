#!/usr/bin/env python3
# Stuck-at coverage by unit

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--names", required=True, help="fault and flop names of the model")
parser.add_argument("--status", nargs="+", required=True, help="LABEL=FILE status strings of the fault simulator")
parser.add_argument("--report", required=True, help="report to write")
parser.add_argument("--undetected", help="list of the faults the first status leaves undetected")
parser.add_argument("--minimum", type=float, default=0.0, help="least overall coverage of the first status, in %%")
parser.add_argument("--title", default="", help="line naming the run")
arguments = parser.parse_args()


def fail(text):
    print(f"fault-coverage: {text}")
    print("fault-coverage: FAIL")
    sys.exit(1)


faults = [line.split(None, 2) for line in Path(arguments.names).read_text().splitlines() if line.startswith("fault ")]
if not faults:
    fail(f"no faults in {arguments.names}")
# Join the parts of a run: detected, then untestable, then aborted wins
runs = []
for item in arguments.status:
    label, _, paths = item.partition("=")
    parts = []
    for path in paths.split("+"):
        if not Path(path).is_file():
            fail(f"no status file {path}")
        status = Path(path).read_text().strip()
        if len(status) != 2 * len(faults) or set(status) - set("DUNRA"):
            fail(f"{path} holds {len(status)} results for {2 * len(faults)} faults")
        parts.append(status)
    joined = "".join(next((mark for mark in "DRA" if mark in results), results[0]) for results in zip(*parts))
    runs.append((label, joined))

# Count by unit, each top-level unit above its parts
counts = [defaultdict(Counter) for _ in runs]
for index, (_, unit, _) in enumerate(faults):
    top = unit.split(".")[0]
    for run, (_, status) in enumerate(runs):
        for result in status[2 * index:2 * index + 2]:
            keys = {unit, top, "total"}
            for key in keys:
                counts[run][key][result] += 1


def row(key, label):
    first = counts[0][key]
    total = sum(first.values())
    cells = [f"{label:<34}", f"{total:>8}", f"{first['D']:>8}", f"{first['R']:>8}", f"{first['U'] + first['A']:>8}",
             f"{first['N']:>8}"]
    for run in range(len(runs)):
        found = counts[run][key]
        cells.append(f"{100.0 * found['D'] / total:>10.2f}")
        cells.append(f"{100.0 * found['D'] / max(1, total - found['N'] - found['R']):>10.2f}")
    return " ".join(cells)


header = [f"{'unit':<34}", f"{'faults':>8}", f"{'detected':>8}", f"{'untest.':>8}", f"{'undet.':>8}",
          f"{'no path':>8}"]
for label, _ in runs:
    header += [f"{label[:10]:>10}", f"{'testable':>10}"]
units = sorted({unit for _, unit, _ in faults})
tops = sorted({unit.split(".")[0] for unit in units}, key=lambda key: -sum(counts[0][key].values()))
lines = []
if arguments.title:
    lines.append(f"# {arguments.title}")
lines.append("# Stuck-at faults at 0 and 1 on every cell pin outside the scan and clock paths, uncollapsed.")
lines.append("# Counts of the first status. Untestable: proved so by the solver. No path: no structural path to a")
lines.append("# scan flop or output. Coverage of each status: over all faults, then over those neither untestable nor")
lines.append("# without a path.")
lines.append(" ".join(header))
for top in tops:
    lines.append(row(top, top))
    parts = [unit for unit in units if unit.startswith(top + ".")]
    if len(parts) > 1:
        for part in sorted(parts, key=lambda key: -sum(counts[0][key].values())):
            lines.append(row(part, "  " + part[len(top) + 1:]))
lines.append(row("total", "total"))
Path(arguments.report).write_text("\n".join(lines) + "\n")

if arguments.undetected:
    with open(arguments.undetected, "w") as file:
        for index, (_, unit, name) in enumerate(faults):
            for value in (0, 1):
                result = runs[0][1][2 * index + value]
                if result != "D":
                    reason = {"N": "no-path", "R": "untestable", "A": "aborted", "U": "undetected"}[result]
                    file.write(f"{unit} {name} stuck-at-{value} {reason}\n")

# Print the top-level rows and judge the first run
for line in lines:
    if not line.startswith("  "):
        print(f"fault-coverage: {line}")
total = counts[0]["total"]
coverage = 100.0 * total["D"] / sum(total.values())
verdict = coverage >= arguments.minimum
print(f"fault-coverage: {'PASS' if verdict else 'FAIL'}, {runs[0][0]} coverage {coverage:.2f}% "
      f"{'meets' if verdict else 'is below'} the floor of {arguments.minimum:.2f}%, report in {arguments.report}")
sys.exit(0 if verdict else 1)
