#!/usr/bin/env python3
# Placement IR drop inputs and verdict

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

name = "ir-place"


def report(line, lines=None):
    print(f"{name}: {line}", flush=True)
    if lines is not None:
        lines.append(f"{name}: {line}")


def fail(message, lines=None, out=None):
    report(message, lines)
    report("FAIL", lines)
    if out and lines is not None:
        Path(out).write_text("\n".join(lines) + "\n")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def pairs(items, kind):
    values = {}
    for item in items:
        key, _, value = item.partition("=")
        try:
            values[key] = float(value)
        except ValueError:
            fail(f"{kind} '{item}' is not NAME=NUMBER")
    return values


def microwatts(unit_text, path):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(pW|nW|uW|mW|W)\s*", unit_text)
    if not match:
        fail(f"unknown leakage power unit '{unit_text}' in {path}")
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}[match.group(2)]
    return float(match.group(1)) * scale


def inputs(arguments):
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Write each macro's Liberty with the stated power as its leakage
    macro_mw = pairs(arguments.macro_mw, "macro power")
    if not macro_mw:
        fail("no stated macro powers")
    for master, power_mw in sorted(macro_mw.items()):
        source = Path(arguments.kit_dir) / f"{master}.lib"
        text = read_text(source)
        if re.search(r"\binternal_power\s*\(", text) or re.search(r"\bleakage_power\s*\(", text):
            fail(f"{source} still holds power groups, which would add to the stated power")
        unit = re.search(r'leakage_power_unit\s*:\s*"([^"]+)"', text)
        if not unit:
            fail(f"{source} has no leakage_power_unit")
        leakages = re.findall(r"^(\s*)cell_leakage_power\s*:\s*[-+.\deE]+\s*;", text, re.M)
        if len(leakages) != 1:
            fail(f"{source} has {len(leakages)} cell_leakage_power lines, not one")
        value = power_mw * 1e3 / microwatts(unit.group(1), source)
        text = re.sub(r"^(\s*)cell_leakage_power\s*:\s*[-+.\deE]+\s*;",
                      lambda match: f"{match.group(1)}cell_leakage_power : {value:.6g};", text, flags=re.M)
        (out_dir / f"{master}.lib").write_text(text)
        report(f"{master}: {power_mw} mW as leakage ({value:.6g} x {unit.group(1)}) in {out_dir / master}.lib")

    # Write a source file for each rail from the sign-off's feed points
    volts = pairs(arguments.volts, "rail voltage")
    try:
        power = tomllib.loads(read_text(arguments.sources)).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {arguments.sources}: {error}")
    sources = power.get("sources", {})
    for net, volt in volts.items():
        points = sources.get(net)
        if not isinstance(points, list) or not points:
            fail(f"{arguments.sources} gives no feed point for {net}")
        lines = []
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                fail(f"{arguments.sources}: {net} point {point} is not [layer, x, y]")
            layer, x, y = point
            # Keep every point on the top layer, since a source line holds no layer
            if layer != arguments.layer:
                fail(f"{arguments.sources}: {net} point ({x}, {y}) is on {layer}, not {arguments.layer}")
            lines.append(f"{x:.3f}, {y:.3f}, {arguments.size:.3f}, {volt:.4f}")
        (out_dir / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        report(f"{net}: {len(lines)} feed points on {arguments.layer} at {volt} V in {out_dir / net}.vsrc")


def window(arguments):
    log = read_text(arguments.log)
    figures = {}
    cycles = {}
    for key, pattern in (("start", r"^bist-window: start at ([\d.]+) ns, core cycle (\d+)"),
                         ("end", r"^bist-window: end at ([\d.]+) ns, core cycle (\d+)"),
                         ("march_start", r"^FIGURE march_start_ns ([\d.]+)()"),
                         ("march_end", r"^FIGURE march_end_ns ([\d.]+)()")):
        found = re.findall(pattern, log, re.M)
        if len(found) != 1:
            fail(f"{len(found)} lines of the {key.replace('_', ' ')} in {arguments.log}, not one")
        figures[key] = float(found[0][0])
        cycles[key] = found[0][1]

    # Hold the dump to the bench's own March figures
    for edge in ("start", "end"):
        if abs(figures[edge] - figures[f"march_{edge}"]) > 0.001:
            fail(f"the dump {edge}s at {figures[edge]:.3f} ns, the bench's March run at "
                 f"{figures[f'march_{edge}']:.3f} ns")
    length = figures["end"] - figures["start"]
    if length <= 0:
        fail(f"the window from {figures['start']:.3f} to {figures['end']:.3f} ns is empty")
    report(f"window {figures['start']:.3f} to {figures['end']:.3f} ns, the bench's March run: {length:.3f} ns, "
           f"{int(cycles['end']) - int(cycles['start'])} core cycles of {arguments.period_ns} ns")


def hottest_region(voltage_file, net, supply, cell, min_pins, lines, out):
    # Average the drop of the pins in each square and name the worst square that holds enough pins to count
    squares = {}
    worst = None
    count = 0
    try:
        rows = list(csv.reader(open(voltage_file)))
    except OSError as error:
        fail(f"cannot read {voltage_file}: {error}", lines, out)
    header = [column.strip().lower() for column in rows[0]] if rows else []
    try:
        columns = {key: header.index(name) for key, name in (("instance", "instance"), ("x", "x location"),
                                                              ("y", "y location"), ("voltage", "voltage"))}
    except ValueError:
        fail(f"{voltage_file} has no instance, location and voltage columns: {header}", lines, out)
    for row in rows[1:]:
        try:
            x, y, volt = (float(row[columns[key]]) for key in ("x", "y", "voltage"))
        except (ValueError, IndexError):
            fail(f"unparsed line in {voltage_file}: {','.join(row)}", lines, out)
        drop = abs(supply - volt)
        count += 1
        key = (int(x // cell), int(y // cell))
        total, pins = squares.get(key, (0.0, 0))
        squares[key] = (total + drop, pins + 1)
        if worst is None or drop > worst[0]:
            worst = (drop, row[columns["instance"]].strip(), x, y)
    if not count:
        fail(f"{voltage_file} holds no pin", lines, out)
    counted = {key: value for key, value in squares.items() if value[1] >= min_pins}
    if not counted:
        fail(f"no {cell:g} um square of {voltage_file} holds {min_pins} pins", lines, out)
    (column, row), (total, pins) = max(counted.items(), key=lambda item: item[1][0] / item[1][1])
    report(f"{net}: worst pin {worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}) um, {1e3 * worst[0]:.2f} mV; "
           f"hottest {cell:g} um square x {column * cell:g}-{(column + 1) * cell:g}, "
           f"y {row * cell:g}-{(row + 1) * cell:g} um, mean {1e3 * total / pins:.2f} mV over {pins} pins", lines)


def summary(arguments):
    lines = []
    out = arguments.out
    log = read_text(arguments.log)

    # Pins annotated from the activity file
    annotation = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", log, re.M)
    if not annotation:
        fail(f"no activity annotation report in {arguments.log}", lines, out)
    counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", annotation.group(1), re.M)}
    pins = sum(counts.values())
    annotated = counts.get("vcd", 0) + counts.get("saif", 0)
    coverage = annotated / pins if pins else 0.0
    report(f"activity on {annotated} of {pins} pins ({100 * coverage:.1f}%), "
           + ", ".join(f"{origin} {count}" for origin, count in counts.items()), lines)
    if coverage < arguments.min_coverage:
        fail(f"activity annotates {100 * coverage:.1f}% of pins, under {100 * arguments.min_coverage:.0f}%",
             lines, out)

    # Power by group, in mW
    groups = {}
    for group, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+(\S+)[ \t]+[\d.]+%$",
            log, re.M):
        try:
            groups[group] = [float(value) * 1e3 for value in (internal, switching, leakage, total)]
        except ValueError:
            fail(f"unparsed power figure in the {group} line of {arguments.log}", lines, out)
    if "Total" not in groups or "Macro" not in groups:
        fail(f"no power report in {arguments.log}", lines, out)
    internal, switching, leakage, total = groups["Total"]
    if not math.isfinite(total) or total <= 0:
        fail(f"total power {total} is not a positive number", lines, out)

    # Each macro's leakage must be its stated power
    macro_mw = pairs(arguments.macro_mw, "macro power")
    masters = dict(re.findall(r"^ir-place: macro (\S+) is a (\S+)$", log, re.M))
    if not masters:
        fail(f"no macro instances in {arguments.log}", lines, out)
    number = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
    rows = {instance: leak for leak, instance in re.findall(
        rf"^\s*{number}\s+{number}\s+({number})\s+{number}\s+(\S+)$", log, re.M) if instance in masters}
    stated = 0.0
    by_master = {}
    for instance, master in sorted(masters.items()):
        if master not in macro_mw:
            fail(f"no stated power for {instance}, a {master}", lines, out)
        if instance not in rows:
            fail(f"no power line for {instance} in {arguments.log}", lines, out)
        leak = float(rows[instance])
        if not math.isclose(leak * 1e3, macro_mw[master], rel_tol=1e-3):
            fail(f"{instance} ({master}) draws {leak * 1e3:.4f} mW, stated {macro_mw[master]} mW", lines, out)
        stated += macro_mw[master]
        by_master[master] = by_master.get(master, 0) + 1
    macro_internal, macro_switching, macro_leakage, macro_total = groups["Macro"]
    if not math.isclose(macro_leakage, stated, rel_tol=1e-3):
        fail(f"the macros' share is {macro_leakage:.3f} mW, stated {stated:.3f} mW", lines, out)
    report("macros " + ", ".join(f"{count} x {master} at {macro_mw[master]} mW" for master, count in sorted(
        by_master.items())) + f": {macro_leakage:.3f} mW, as stated {stated:.3f} mW", lines)
    cells = total - macro_leakage
    report(f"total {total:.3f} mW: macros {macro_leakage:.3f} mW, cells and nets {cells:.3f} mW "
           f"({macro_switching:.3f} mW of it on nets the macros drive)", lines)
    report(f"internal {internal:.3f} mW, switching {switching:.3f} mW, leakage {leakage:.3f} mW "
           f"(cell leakage {leakage - macro_leakage:.3f} mW)", lines)
    report(f"clock {groups['Clock'][3]:.3f} mW, sequential {groups['Sequential'][3]:.3f} mW, "
           f"combinational {groups['Combinational'][3]:.3f} mW", lines)

    # Worst static drop of each rail
    verdicts = []
    for net in arguments.nets:
        block = re.search(rf"^Net\s*:\s*{net}\s*\n(.*?)^#####", log, re.M | re.S)
        if not block:
            fail(f"no IR report for {net} in {arguments.log}", lines, out)
        figures = dict(re.findall(r"^([A-Za-z ]+?)[ \t]*:[ \t]*([-+.\deE]+)[ \t]*[VW%]?[ \t]*$", block.group(1), re.M))
        try:
            analysed = float(figures["Total power"]) * 1e3
            supply = float(figures["Supply voltage"])
            drop = float(figures["Worstcase IR drop"])
            average = float(figures["Average IR drop"])
        except (KeyError, ValueError):
            fail(f"unparsed IR report for {net} in {arguments.log}", lines, out)
        # The report gives the power to three figures
        if not math.isclose(analysed, total, rel_tol=0.01):
            fail(f"the analysis of {net} took {analysed:.2f} mW, the power report {total:.2f} mW", lines, out)
        if not math.isclose(supply, arguments.volts[net], abs_tol=1e-6):
            fail(f"{net} was analysed at {supply} V, not {arguments.volts[net]} V", lines, out)
        if not math.isfinite(drop) or drop < 0:
            fail(f"the drop of {net}, {drop} V, is not a number", lines, out)
        percent = 100 * drop / arguments.supply_v
        report(f"{net}: worst static drop {1e3 * drop:.2f} mV, {percent:.2f}% of {arguments.supply_v} V "
               f"(average {1e3 * average:.2f} mV), limit {arguments.limit_pct}%", lines)
        hottest_region(Path(arguments.voltage_dir) / f"{net}.voltage.csv", net, supply, arguments.cell,
                       arguments.min_pins, lines, out)
        verdicts.append((net, percent))

    # Verdict
    over = [f"{net} {percent:.2f}%" for net, percent in verdicts if percent > arguments.limit_pct]
    if over:
        fail(f"drop over {arguments.limit_pct}% on {', '.join(over)}", lines, out)
    report("PASS", lines)
    Path(out).write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("inputs", help="macro Liberty copies and source files")
step.add_argument("--kit-dir", required=True, help="folder of the flow's macro Liberty copies")
step.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=MW, the stated power of each macro")
step.add_argument("--sources", required=True, help="TOML file with [power] sources.NET = [[layer, x, y], ...]")
step.add_argument("--volts", nargs="+", required=True, help="NET=VOLTS of each rail to feed")
step.add_argument("--layer", default="M9", help="layer that every feed point must lie on")
step.add_argument("--size", type=float, required=True, help="side of each source square in microns")
step.add_argument("--out-dir", required=True)
step.set_defaults(run=inputs)

step = steps.add_parser("window", help="dump window against the bench's March figures")
step.add_argument("--log", required=True, help="simulation log")
step.add_argument("--period-ns", type=float, required=True)
step.set_defaults(run=window)

step = steps.add_parser("summary", help="power, drop and verdict")
step.add_argument("--log", required=True, help="log of the analysis")
step.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=MW, the stated power of each macro")
step.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
step.add_argument("--volts", nargs="+", required=True, help="NET=VOLTS at the feed points")
step.add_argument("--supply-v", type=float, required=True, help="supply that the limit is a share of")
step.add_argument("--limit-pct", type=float, required=True)
step.add_argument("--min-coverage", type=float, required=True, help="least share of pins with activity")
step.add_argument("--voltage-dir", required=True, help="folder of NET.voltage.csv")
step.add_argument("--cell", type=float, default=25.0, help="side of the squares of the hottest region, um")
step.add_argument("--min-pins", type=int, default=20, help="least pins of a square that can be the hottest")
step.add_argument("--out", required=True, help="summary to write")
step.set_defaults(run=summary)

arguments = parser.parse_args()
if arguments.step == "summary":
    arguments.volts = pairs(arguments.volts, "rail voltage")
arguments.run(arguments)
