#!/usr/bin/env python3
# Spare cells and revision pairs of a layout

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}
started = time.time()


def say(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
parser.add_argument("--report", required=True, help="table of the spares and revision pairs to write")
parser.add_argument("--revision", nargs="*", default=[],
                    help="revision fields as PREFIX:BITS=VALUE, each bit a pair PREFIX_N.u_high and PREFIX_N.u_low")
parser.add_argument("--pair-limit", type=float, default=2.0, help="largest distance of a pair's cells in um")
parser.add_argument("--clock", default="clk", help="port of the clock tree that the spare flops hang on")
parser.add_argument("--edits", help="edit list of a metal change, whose spares are checked as used")
parser.add_argument("--reach", type=float, default=25.0, help="distance in um within which logic should find a spare")
parser.add_argument("--hold-reach", action="store_true", help="fail when a cell is farther than --reach from a type")
arguments = parser.parse_args()

# Read sizes, classes and signal pin directions of the masters
size, blocks, direction = {}, set(), {}
master_pins = defaultdict(list)
for lef in arguments.lef:
    try:
        text = Path(lef).read_text()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        master, body = macro.groups()
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not found:
            fail(f"{lef} gives no size for {master}")
        size[master] = (float(found.group(1)), float(found.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
            blocks.add(master)
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            found = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            direction[master, pin.group(1)] = found.group(1) if found else "INPUT"
            master_pins[master].append((pin.group(1), direction[master, pin.group(1)]))
say(f"{len(size)} masters from {len(arguments.lef)} LEF files")

# Read the edit list: CELL PIN SIGNAL connections and revision PAIR VALUE lines
edits = []
used = set()
if arguments.edits:
    try:
        text = Path(arguments.edits).read_text()
    except OSError as error:
        fail(f"cannot read {arguments.edits}: {error}")
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] == "revision" and words[2] not in ("0", "1"):
            fail(f"{arguments.edits}:{number}: unreadable edit: {line.strip()[:80]}")
        if words[0] == "revision":
            continue
        edits.append((number, *words))
        if SPARE.match(words[0]):
            used.add(words[0])
    if not used:
        fail(f"{arguments.edits} names no spare cell")
    say(f"{len(used)} spares used by the {len(edits)} connections of {arguments.edits}")

# Read the layout: units, components and net connections
path = Path(arguments.def_file)
if not path.is_file():
    fail(f"cannot read {path}")
say(f"reading {path}")
dbu = None
components = {}
nets = {}
declared = {}
section = None
statement = []
net = None
net_open = False
net_routing = False
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

with open(path, errors="replace") as file:
    for number, line in enumerate(file, start=1):
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                if not words[1].isdigit():
                    fail(f"{path}:{number}: unreadable {words[0]} line")
                section = words[0]
                declared[section] = int(words[1])
            continue

        stripped = line.strip()
        if not stripped:
            continue
        if stripped == f"END {section}":
            if statement or net_open:
                fail(f"{path}:{number}: {section} ends inside a statement")
            section = None
            continue

        # Gather each component's statement up to its semicolon
        if section == "COMPONENTS":
            if not statement and not stripped.startswith("- "):
                fail(f"{path}:{number}: unreadable component line: {stripped[:80]}")
            statement.extend(stripped.split())
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if len(words) < 4:
                fail(f"{path}:{number}: unreadable component: {' '.join(words)[:80]}")
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    if words[index - 1] != "+" or words[index + 1] != "(" or words[index + 4] != ")":
                        fail(f"{path}:{number}: unreadable placement of {name}")
                    try:
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (ValueError, IndexError):
                        fail(f"{path}:{number}: unreadable placement of {name}")
            components[name] = (master, place)
            continue

        # Take the connections of each net, up to its first property; skip its routes
        if not net_open:
            if not stripped.startswith("- "):
                fail(f"{path}:{number}: unreadable net line: {stripped[:80]}")
            words = stripped.split(None, 2)
            if len(words) < 2:
                fail(f"{path}:{number}: unreadable net line: {stripped[:80]}")
            net = words[1]
            if net in nets:
                fail(f"{path}:{number}: net {net} listed twice")
            nets[net] = []
            net_open, net_routing = True, False
            stripped = words[2] if len(words) > 2 else ""
        elif net_routing:
            if stripped[0] not in "+N;":
                fail(f"{path}:{number}: unreadable route line of {net}: {stripped[:80]}")
            if stripped.endswith(";"):
                net_open = False
            continue
        closed = stripped.endswith(";")
        body, plus, _ = stripped.rstrip(";").partition("+")
        pins = connection.findall(body)
        if connection.sub("", body).strip():
            fail(f"{path}:{number}: unreadable connection of {net}: {stripped[:80]}")
        nets[net].extend(pins)
        if plus:
            net_routing = True
            if "+ USE CLOCK" in stripped:
                nets[net].append(("USE", "CLOCK"))
        if closed:
            net_open = False

if dbu is None:
    fail(f"{path} gives no distance units")
for name, contents in (("COMPONENTS", components), ("NETS", nets)):
    if name not in declared:
        fail(f"{path} has no {name} section")
    if declared[name] != len(contents):
        fail(f"{path} declares {declared[name]} {name.lower()} and lists {len(contents)}")
unknown = sorted({master for master, _ in components.values() if master not in size})
if unknown:
    fail(f"no LEF for {len(unknown)} masters, first {unknown[0]}")
say(f"{len(components)} components and {len(nets)} nets read in {time.time() - started:.1f} s")


# Place each cell's centre in um
def centre(name):
    master, place = components[name]
    if place is None:
        return None
    width, height = size[master]
    if place[2] in ROTATED:
        width, height = height, width
    return place[0] / dbu + width / 2, place[1] / dbu + height / 2


# Index the pins: the net on each pin, and the drivers of each net
pin_net = {}
drivers = defaultdict(list)
clock_marked = set()
for name, pins in nets.items():
    for instance, pin in pins:
        if instance == "USE":
            clock_marked.add(name)
            continue
        if instance == "PIN":
            pin_net["PIN", pin] = name
            continue
        if instance not in components:
            fail(f"net {name} names {instance}, which is no component")
        master = components[instance][0]
        if (master, pin) not in direction:
            fail(f"net {name} names pin {pin} of {instance}, which {master} lacks")
        pin_net[instance, pin] = name
        if direction[master, pin] == "OUTPUT":
            drivers[name].append((instance, pin))


def loads(name, own):
    return [item for item in nets.get(name, []) if item != own and item[0] != "USE"]


def sinks(name):
    return [(instance, pin) for instance, pin in nets.get(name, []) if instance == "PIN"
            or instance in components and direction.get((components[instance][0], pin)) != "OUTPUT"]


# Match the edit list's names, which carry no escapes, to the layout's
spelled = {name.replace("\\", ""): name for name in components if "\\" in name}
used = {spelled.get(name, name) for name in used}


# Find the spares by name
spares = []
islands = defaultdict(list)
for name in components:
    found = SPARE.match(name)
    if not found:
        continue
    island = int(found.group(1))
    kind = "tie" if found.group(2) else found.group(3)
    islands[island].append((kind, name))
    spares.append((island, kind, name))
spares.sort()
if not spares:
    fail(f"{path} holds no spare cell (spare_NN_...)")
problems = []


def problem(text):
    problems.append(text)
    say(f"error: {text}")


for name in sorted(used - set(components)):
    problem(f"{name} of the edit list is not in {path}")


# Trace a clock pin's net up through single-input cells to the clock port
def clock_source(name):
    steps = []
    for _ in range(64):
        if ("PIN", arguments.clock) in nets.get(name, []):
            return steps
        sources = drivers.get(name, [])
        if len(sources) != 1:
            return None
        instance = sources[0][0]
        inputs = [pin for pin, way in master_pins[components[instance][0]] if way == "INPUT"]
        if len(inputs) != 1 or (instance, inputs[0]) not in pin_net:
            return None
        steps.append(instance)
        name = pin_net[instance, inputs[0]]
    return None


# Check a used spare: every input on logic, every output driving logic
def check_used(name, master):
    outputs = []
    for pin, way in master_pins[master]:
        net_name = pin_net.get((name, pin))
        if net_name is None:
            problem(f"{name}/{pin} is on no net")
            continue
        sources = drivers.get(net_name, [])
        if way == "OUTPUT":
            outputs.append(net_name)
            if not sinks(net_name):
                problem(f"{name}/{pin} drives no load on {net_name}")
            if len(sources) > 1:
                problem(f"{name}/{pin} shares {net_name} with {len(sources) - 1} other drivers")
            continue
        ties = [instance for instance, _ in sources if TIE.match(components[instance][0])]
        if ties:
            problem(f"{name}/{pin} is still on {net_name}, which the tie cell {ties[0]} drives")
    return " ".join(outputs)


# Check each spare: tied inputs, open outputs, flops on the clock tree; used ones as logic
rows = []
clock_depths = Counter()
clock_nets = set()
for island, kind, name in spares:
    master, place = components[name]
    position = centre(name)
    if position is None:
        problem(f"{name} is not placed")
        continue
    if name in used:
        rows.append((island, kind, name, master, position, "used", check_used(name, master)))
        continue
    tie_net = ""
    for pin, way in master_pins[master]:
        net_name = pin_net.get((name, pin))
        if kind == "tie":
            tie_net = net_name or "-"
            continue
        if way == "OUTPUT":
            if net_name and loads(net_name, (name, pin)):
                problem(f"{name}/{pin} drives {len(loads(net_name, (name, pin)))} loads on {net_name}")
            continue
        if kind == "flop" and pin == "CLK":
            steps = clock_source(net_name) if net_name else None
            if steps is None:
                problem(f"{name}/CLK is on {net_name or 'no net'}, which does not trace up to the port {arguments.clock}")
            else:
                clock_depths[len(steps)] += 1
                clock_nets.add(net_name)
            continue
        if net_name is None:
            problem(f"{name}/{pin} is on no net")
            continue
        sources = drivers.get(net_name, [])
        ports = [item for item in nets[net_name] if item[0] == "PIN"]
        if ports or len(sources) != 1 or not TIE.match(components[sources[0][0]][0]):
            problem(f"{name}/{pin} is on {net_name}, which is not driven by a tie cell alone")
            continue
        tie_net = net_name
    rows.append((island, kind, name, master, position, "spare", tie_net))
say(f"{len(rows)} spares and tie cells in {len(islands)} islands, "
    f"{sum(1 for row in rows if row[1] != 'tie')} of them gates and flops, {len(used)} used")

# Compare each connection of the edit list with the layout
signal_nets = defaultdict(set)
for number, cell, pin, signal in edits:
    cell = spelled.get(cell, cell)
    if cell not in components:
        if cell not in used:
            problem(f"{cell} of the edit list is not in {path}")
        continue
    net_name = pin_net.get((cell, pin))
    if "/" in signal:
        source, source_pin = signal.rsplit("/", 1)
        expected = pin_net.get((spelled.get(source, source), source_pin))
        if expected is None:
            problem(f"{signal} of the edit list is on no net")
        elif net_name != expected:
            problem(f"{cell}/{pin} is on {net_name or 'no net'}, not on {expected}, the net of {signal} "
                    f"(edit list line {number})")
    elif net_name is not None:
        signal_nets[signal].add(net_name)
for signal, found in sorted(signal_nets.items()):
    if len(found) > 1:
        problem(f"the edit list's {signal} lies on {len(found)} nets: {', '.join(sorted(found))}")
if edits:
    say(f"{len(edits)} connections of the edit list compared with the layout, {len(signal_nets)} new signals")

# Summarize by type and by island
kinds = sorted({kind for _, kind, _ in spares}, key=lambda kind: (kind == "tie", kind))
gate_kinds = [kind for kind in kinds if kind != "tie"]
by_kind = Counter(kind for _, kind, name in spares if name not in used)
used_kind = Counter(kind for _, kind, name in spares if name in used)
masters = defaultdict(Counter)
for _, kind, name in spares:
    masters[kind][components[name][0]] += 1
for kind in kinds:
    say(f"type {kind:<6} {by_kind[kind]:4d} spare {used_kind[kind]:3d} used  "
        f"{', '.join(f'{count} {master}' for master, count in masters[kind].items())}")
mix = Counter(kind for kind, _ in islands[min(islands)])
for island in sorted(islands):
    points = [centre(name) for _, name in islands[island] if centre(name)]
    x = sum(point[0] for point in points) / max(1, len(points))
    y = sum(point[1] for point in points) / max(1, len(points))
    have = Counter(kind for kind, _ in islands[island])
    say(f"island {island:02d} at ({x:7.2f}, {y:6.2f}) um  {len(islands[island]):3d} cells  "
        f"{' '.join(f'{kind}:{have[kind]}' for kind in kinds)}")
    if have != mix:
        problem(f"island {island:02d} holds another mix than island {min(islands):02d}")
if clock_depths:
    say(f"spare flops by cells between them and the port {arguments.clock}: "
        + ", ".join(f"{count} at {depth}" for depth, count in sorted(clock_depths.items()))
        + f", on {len(clock_nets)} nets of which {len(clock_nets & clock_marked)} are marked USE CLOCK")

# Read each revision field from its pairs: the loaded cell of each bit gives its value
pairs = []
for field in arguments.revision:
    found = re.fullmatch(r"(\S+):(\d+)=(0x[0-9a-fA-F]+|\d+)", field)
    if not found:
        fail(f"revision field {field} is not PREFIX:BITS=VALUE")
    prefix, width, expected = found.group(1), int(found.group(2)), int(found.group(3), 0)
    value = 0
    readable = True
    for bit in range(width):
        base = f"{prefix}_{bit}"
        high, low = f"{base}.u_high", f"{base}.u_low"
        missing = [name for name in (high, low) if name not in components or centre(name) is None]
        if missing:
            problem(f"revision bit {base} lacks a placed {' and '.join(missing)}")
            readable = False
            continue
        (high_x, high_y), (low_x, low_y) = centre(high), centre(low)
        distance = math.hypot(high_x - low_x, high_y - low_y)
        if distance > arguments.pair_limit:
            problem(f"revision bit {base}: its cells are {distance:.2f} um apart, above {arguments.pair_limit:g} um")
        high_net, low_net = pin_net.get((high, "H")), pin_net.get((low, "L"))
        high_loads = len(loads(high_net, (high, "H"))) if high_net else 0
        low_loads = len(loads(low_net, (low, "L"))) if low_net else 0
        if (high_loads > 0) == (low_loads > 0):
            problem(f"revision bit {base}: {high_loads} loads on the high cell and {low_loads} on the low cell")
            readable = False
            continue
        level = 1 if high_loads else 0
        value |= level << bit
        pairs.append((base, high, centre(high), high_net, high_loads, low, centre(low), low_net, low_loads,
                      distance, level))
    digits = (width + 3) // 4
    if not readable:
        problem(f"revision {prefix} cannot be read, {width} bits expected")
        continue
    verdict = "as expected" if value == expected else f"but 0x{expected:0{digits}x} is expected"
    say(f"revision {prefix}: 0x{value:0{digits}x} from {width} pairs, {verdict}")
    if value != expected:
        problem(f"revision {prefix} reads 0x{value:0{digits}x}, not 0x{expected:0{digits}x}")

# Measure from every logic cell to the nearest spare of each type, on a grid of buckets
logic = []
for name, (master, place) in components.items():
    if place is None or master in blocks or PHYSICAL.match(master) or TIE.match(master) or SPARE.match(name) \
            and name not in used:
        continue
    logic.append(centre(name))
bucket = 10.0
reach = {}
for kind in gate_kinds:
    grid = defaultdict(list)
    for _, row_kind, _, _, (x, y), state, _ in rows:
        if row_kind == kind and state == "spare":
            grid[int(x // bucket), int(y // bucket)].append((x, y))
    if not grid:
        continue
    distances = []
    straight = []
    for x, y in logic:
        column, line = int(x // bucket), int(y // bucket)
        best = nearest = math.inf
        ring = 0
        while ring * bucket - bucket < best:
            for i in range(column - ring, column + ring + 1):
                for j in (line - ring, line + ring) if abs(i - column) != ring else range(line - ring, line + ring + 1):
                    for spare_x, spare_y in grid.get((i, j), ()):
                        best = min(best, abs(spare_x - x) + abs(spare_y - y))
                        nearest = min(nearest, math.hypot(spare_x - x, spare_y - y))
            ring += 1
        distances.append(best)
        straight.append(nearest)
    distances.sort()
    straight.sort()
    percentile = min(len(distances) - 1, int(math.ceil(0.99 * len(distances))) - 1)
    reach[kind] = (distances[-1], distances[percentile], sum(1 for distance in distances if distance > arguments.reach),
                   straight[-1], straight[percentile])
say(f"distance from {len(logic)} logic cells to the nearest spare of each type, centre to centre, "
    f"Manhattan and straight:")
for kind, (largest, percentile, beyond, straight_largest, straight_percentile) in reach.items():
    say(f"reach {kind:<6} max {largest:6.2f} um  99th percentile {percentile:6.2f} um  "
        f"{beyond} cells beyond {arguments.reach:g} um  (straight: max {straight_largest:6.2f} um, "
        f"99th percentile {straight_percentile:6.2f} um)")
    if arguments.hold_reach and largest > arguments.reach:
        problem(f"a cell lies {largest:.2f} um from the nearest {kind} spare, above {arguments.reach:g} um")

# Write the tables
lines = [f"# Spare cells and revision pairs of {path}",
         f"# A spare's net is its tie net; a used spare's nets are those of its outputs"
         + (f", as connected by {arguments.edits}" if arguments.edits else ""),
         f"{'island':>6}  {'type':<6} {'instance':<22} {'master':<22} {'x um':>9} {'y um':>8}  {'use':<5}  net"]
for island, kind, name, master, (x, y), state, net_name in rows:
    lines.append(f"{island:6d}  {kind:<6} {name:<22} {master:<22} {x:9.3f} {y:8.3f}  {state:<5}  {net_name}")
lines += ["", "# Revision pairs: the cell whose net has loads gives the bit",
          f"{'bit':<30} {'high x um':>9} {'y um':>8} {'loads':>5} {'low x um':>9} {'y um':>8} {'loads':>5} "
          f"{'apart um':>8} {'value':>5}"]
for base, high, (hx, hy), _, high_loads, low, (lx, ly), _, low_loads, distance, level in pairs:
    lines.append(f"{base:<30} {hx:9.3f} {hy:8.3f} {high_loads:5d} {lx:9.3f} {ly:8.3f} {low_loads:5d} "
                 f"{distance:8.3f} {level:5d}")
lines += ["", f"# Distance in um from {len(logic)} logic cells to the nearest spare of each type, centre to centre:",
          "# Manhattan max and 99th percentile, cells beyond the reach, then the straight-line max and 99th percentile",
          f"{'type':<6} {'max':>8} {'99%':>8} {'beyond ' + format(arguments.reach, 'g'):>10} "
          f"{'straight max':>12} {'straight 99%':>12}"]
for kind, (largest, percentile, beyond, straight_largest, straight_percentile) in reach.items():
    lines.append(f"{kind:<6} {largest:8.2f} {percentile:8.2f} {beyond:10d} {straight_largest:12.2f} "
                 f"{straight_percentile:12.2f}")
Path(arguments.report).write_text("\n".join(lines) + "\n")
say(f"tables in {arguments.report}, {time.time() - started:.1f} s in all")

if problems:
    say(f"FAIL, {len(problems)} errors, first: {problems[0]}")
    sys.exit(1)
connected = f"{len(used)} used spares connected as the edit list gives, " if arguments.edits else ""
say(f"PASS, {sum(by_kind[kind] for kind in gate_kinds)} spares in {len(islands)} islands tied and open, "
    f"{connected}{len(pairs)} revision pairs read as expected")
