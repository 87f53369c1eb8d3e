#!/usr/bin/env python3
# Stuck-at or transition coverage by unit

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--names", required=True, help="fault and flop names of the model")
parser.add_argument("--unknown", nargs="+", required=True, help="status files of the solver runs, macros unknown")
parser.add_argument("--controlled", nargs="+", required=True, help="status files of the solver runs, macros controlled")
parser.add_argument("--random", required=True, help="status of the random patterns, macros unknown")
parser.add_argument("--xcount", required=True, help="unknown counts of the random patterns")
parser.add_argument("--pins", default="", help="pins of the model, for the title")
parser.add_argument("--report", required=True, help="report to write")
parser.add_argument("--undetected", help="list of the faults that the macros-unknown runs leave undetected")
parser.add_argument("--test-floor", type=float, default=0.0, help="least test coverage in total, in %%")
parser.add_argument("--fault-floor", type=float, default=0.0, help="least fault coverage in total, in %%")
parser.add_argument("--title", default="", help="line naming the run")
parser.add_argument("--apart", nargs="*", default=[], help="units on a line of their own, outside the total")
parser.add_argument("--launch", help="clock of launch-on-capture transition faults, instead of stuck-at faults")
parser.add_argument("--classes", help="kinds of source and sink of each fault site, for the causes of the faults left")
parser.add_argument("--check", default="fault-coverage", help="name of the check in its messages")
arguments = parser.parse_args()
fault_names = ("slow-to-rise", "slow-to-fall") if arguments.launch else ("stuck-at-0", "stuck-at-1")


def fail(text):
    print(f"{arguments.check}: {text}")
    print(f"{arguments.check}: FAIL")
    sys.exit(1)


faults = [line.split(None, 2) for line in Path(arguments.names).read_text().splitlines() if line.startswith("fault ")]
if not faults:
    fail(f"no faults in {arguments.names}")


# Join the parts of a run: detected, then untestable, then aborted wins
def joined(paths):
    parts = []
    for path in paths:
        if not Path(path).is_file():
            fail(f"no status file {path}")
        status = Path(path).read_text().strip()
        if len(status) != 2 * len(faults) or set(status) - set("DUNRA"):
            fail(f"{path} holds {len(status)} results for {2 * len(faults)} faults")
        parts.append(status)
    return "".join(next((mark for mark in "DRA" if mark in results), results[0]) for results in zip(*parts))


unknown = joined(arguments.unknown)
controlled = joined(arguments.controlled)
random_status = joined([arguments.random])
contradicted = [index for index in range(len(unknown)) if unknown[index] == "D" and controlled[index] in "RN"]
if contradicted:
    index = contradicted[0]
    fail(f"{len(contradicted)} faults detected with the macros unknown are untestable with them controlled, first "
         f"{faults[index // 2][2]} {fault_names[index % 2]}")

# Count by unit, each top-level unit above its parts
counts = defaultdict(Counter)
missing = set(arguments.apart) - {unit for _, unit, _ in faults}
if missing:
    fail(f"no faults in the unit {', '.join(sorted(missing))}, which is to be graded apart")
for index, (_, unit, _) in enumerate(faults):
    keys = {unit, unit.split(".")[0]} | (set() if unit in arguments.apart else {"total"})
    for value in (0, 1):
        position = 2 * index + value
        result = unknown[position]
        marks = ["all", result]
        if random_status[position] == "D":
            marks.append("random")
        if controlled[position] in "RN":
            marks.append("ctl untestable")
            marks.append("ctl " + controlled[position])
        if controlled[position] == "A":
            marks.append("ctl aborted")
        for key in keys:
            counts[key].update(marks)


def coverages(found):
    fault = 100.0 * found["D"] / found["all"]
    test = 100.0 * found["D"] / max(1, found["all"] - found["ctl untestable"])
    return fault, test


def row(key, label):
    found = counts[key]
    fault, test = coverages(found)
    cells = [f"{label:<34}", f"{found['all']:>8}", f"{found['D']:>8}", f"{found['random']:>8}", f"{found['R']:>8}",
             f"{found['A']:>8}", f"{found['U']:>8}", f"{found['N']:>8}", f"{found['ctl R']:>8}", f"{found['ctl N']:>8}",
             f"{found['ctl aborted']:>8}", f"{fault:>8.2f}", f"{test:>8.2f}"]
    return " ".join(cells)


header = [f"{'unit':<34}", f"{'faults':>8}", f"{'detected':>8}", f"{'random':>8}", f"{'untest.':>8}",
          f"{'aborted':>8}", f"{'untried':>8}", f"{'no path':>8}", f"{'ctl unt.':>8}", f"{'ctl n.p.':>8}",
          f"{'ctl ab.':>8}", f"{'fault %':>8}", f"{'test %':>8}"]
units = sorted({unit for _, unit, _ in faults if unit not in arguments.apart})
tops = sorted({unit.split(".")[0] for unit in units}, key=lambda key: -counts[key]["all"])
lines = []
if arguments.title:
    lines.append(f"# {arguments.title}")
if arguments.pins:
    lines.append(f"# Chain flops held in every pattern: {arguments.pins}")
if arguments.launch:
    lines += [
        f"# Slow-to-rise and slow-to-fall faults, uncollapsed, on every cell pin of the {arguments.launch} domain outside the",
        f"# scan and clock paths: the pins of the flops clocked by {arguments.launch} through buffers and clock gates, of",
        "# the logic cells on a path from or to them, and of their clock gates. Launch on capture: the patterns load",
        f"# the chains, {arguments.launch} gives two pulses, the other clocks none, the inputs hold their levels and",
        "# the outputs are not compared. A fault is detected when the site holds its initial value after the load and",
        "# the site stuck at that value in the second frame changes a captured bit.",
    ]
else:
    lines.append("# Stuck-at faults at 0 and 1 on every cell pin outside the scan and clock paths, uncollapsed.")
if arguments.launch:
    lines += [
        "# Detection is graded with the macro outputs unknown. Detected: by the random or solver patterns, of which",
        "# random: by the random patterns. Untest.: proved untestable with the macros unknown, by the solver or",
        "# because the site cannot change between the frames. Aborted: past the solver's conflict limit. Untried:",
        f"# not reached within the solver's time. No path: no structural path to a {arguments.launch} scan flop. With the",
        "# macro outputs controlled, ctl unt.: proved untestable, ctl n.p.: no structural path, ctl ab.: aborted.",
        "# Fault % is detected over all faults, and test % is detected over all faults less those proved untestable",
        "# with the macros controlled (ctl unt. and ctl n.p.).",
    ]
else:
    lines += [
        "# Detection is graded with the macro outputs unknown. Detected: by the random or solver patterns, of which",
        "# random: by the random patterns. Untest.: proved untestable by the solver with the macros unknown. Aborted:",
        "# past the solver's conflict limit. Untried: not reached within the solver's time. No path: no structural",
        "# path to a scan flop or output. With the macro outputs controlled and their inputs observed, ctl unt.: proved",
        "# untestable by the solver, ctl n.p.: no structural path, ctl ab.: aborted. Fault % is detected over all",
        "# faults, and test % is detected over all faults less those proved untestable with the macros controlled",
        "# (ctl unt. and ctl n.p.).",
    ]
if arguments.apart:
    lines.append(f"# The total leaves out the faults of {', '.join(arguments.apart)}, "
                 "which stand on their own line below it.")
lines.append(" ".join(header))
for top in tops:
    lines.append(row(top, top))
    parts = [unit for unit in units if unit.startswith(top + ".")]
    if len(parts) > 1:
        for part in sorted(parts, key=lambda key: -counts[key]["all"]):
            lines.append(row(part, "  " + part[len(top) + 1:]))
lines.append(row("total", "total"))
for unit in arguments.apart:
    lines.append(row(unit, f"{unit}, outside the total"))

# Unknown values at the observed nets under the random patterns
numbers = defaultdict(list)
for line in Path(arguments.xcount).read_text().splitlines():
    words = line.split()
    numbers[words[0]].append(words[1:])
for key in ("patterns", "observed", "unknown"):
    if key not in numbers:
        fail(f"no {key} line in {arguments.xcount}")
patterns = int(numbers["patterns"][0][0])
flops, outputs = map(int, numbers["observed"][0])
captured, output = map(int, numbers["unknown"][0])
lines.append("")
lines.append(f"# Unknown values over the {patterns} random patterns, with the macros unknown")
lines.append(f"unknown captured bits {captured} of {patterns * flops} ({100.0 * captured / max(1, patterns * flops):.3f}%), "
             + (f"outputs not compared, " if arguments.launch else f"unknown output bits {output} of {patterns * outputs}, ")
             + f"flops that capture an unknown {len(numbers['flop'])} of {flops}")
for name, source_captured, source_output in numbers["source"]:
    if int(source_captured) or int(source_output):
        lines.append(f"  from {name}: {source_captured} captured bits, {source_output} output bits")

# Causes of the faults that the macros-unknown runs leave, by the kinds of source and sink of their sites
# A site that reaches no launching flop cannot show its fault, nor can one that no launching flop feeds, since
# everything else holds through both frames. The other faults left are named by their result.
if arguments.classes:
    if not arguments.launch:
        fail("--classes needs --launch")
    kinds = [line.split() for line in Path(arguments.classes).read_text().splitlines()]
    if len(kinds) != len(faults) or any(len(pair) != 2 for pair in kinds):
        fail(f"{arguments.classes} holds {len(kinds)} lines for {len(faults)} fault sites")
    causes = ["outputs", "crossing", "macro in", "non-scan", "bypass", "inputs", "ties", "no path", "clk gate",
              "proved", "aborted", "untried"]

    def cause(index, result):
        sources, sinks = kinds[index]
        if "C" not in sinks and "G" not in sinks:
            for kind, name in (("O", "outputs"), ("H", "crossing"), ("M", "macro in"), ("N", "non-scan"),
                               ("P", "bypass")):
                if kind in sinks:
                    return name
            return "no path"
        if "C" not in sources:
            for kind, name in (("I", "inputs"), ("H", "crossing"), ("N", "non-scan"), ("M", "bypass"), ("P", "bypass"),
                               ("K", "inputs"), ("T", "ties")):
                if kind in sources:
                    return name
            return "no path"
        if result in "RN":
            return "clk gate" if "C" not in sinks else "proved"
        return {"A": "aborted", "U": "untried"}[result]

    left = defaultdict(Counter)
    for index, (_, unit, _) in enumerate(faults):
        for value in (0, 1):
            result = unknown[2 * index + value]
            if result != "D":
                named = cause(index, result)
                for key in {unit.split(".")[0]} | (set() if unit in arguments.apart else {"total"}):
                    left[key][named] += 1
    lines += [
        "",
        "# Faults not detected, by cause. Outputs: the site reaches only outputs, which are not compared. Crossing:",
        "# it reaches only flops of other clocks, which get no pulse, or only they feed it. Macro in: it reaches only",
        "# macro inputs. Non-scan: only flops outside the chains or latches feed it or read it. Bypass: only the macro",
        "# outputs, which the bypass leaves unread, or the pinned flop feed it, or it reaches only the pinned flop.",
        "# Inputs: only inputs, which hold their levels, feed it. Ties: only tie cells feed it. No path: it reaches",
        "# no flop. Clk gate: a clock gate's enable is its only way to a launching flop, and the fault was proved",
        "# untestable. Proved: the rest of the faults proved untestable in two frames. Aborted and untried as above.",
        f"{'unit':<22} " + " ".join(f"{name:>8}" for name in causes),
    ]
    for key in [top for top in tops if left[top]] + ["total"] + [unit for unit in arguments.apart if left[unit]]:
        label = key if key not in arguments.apart else f"{key}, apart"
        lines.append(f"{label:<22} " + " ".join(f"{left[key][name]:>8}" for name in causes))

Path(arguments.report).write_text("\n".join(lines) + "\n")

if arguments.undetected:
    with open(arguments.undetected, "w") as file:
        for index, (_, unit, name) in enumerate(faults):
            for value in (0, 1):
                result = unknown[2 * index + value]
                if result != "D":
                    reason = {"N": "no-path", "R": "untestable", "A": "aborted", "U": "undetected"}[result]
                    file.write(f"{unit} {name} {fault_names[value]} {reason}\n")

# Print the top-level rows and judge the totals
for line in lines:
    if not line.startswith("  ") and not line.startswith("#") and line:
        print(f"{arguments.check}: {line}")
fault, test = coverages(counts["total"])
verdicts = [(test >= arguments.test_floor, f"test coverage {test:.2f}%", arguments.test_floor),
            (fault >= arguments.fault_floor, f"fault coverage {fault:.2f}%", arguments.fault_floor)]
for passed, text, floor in verdicts:
    print(f"{arguments.check}: {text} {'meets' if passed else 'is below'} the floor of {floor:.2f}%")
passed = all(verdict for verdict, _, _ in verdicts)
print(f"{arguments.check}: {'PASS' if passed else 'FAIL'}, test coverage {test:.2f}% and fault coverage {fault:.2f}%, "
      f"report in {arguments.report}")
sys.exit(0 if passed else 1)
