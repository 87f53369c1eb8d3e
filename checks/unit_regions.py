#!/usr/bin/env python3
"""Cells of each unit by floorplan region."""

import argparse
import gzip
import re
import statistics
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"unit-regions: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--members")
parser.add_argument("--spares", help="table of the spares written by checks/spare_list.py --report")
parser.add_argument("--spare-type", default="inv", help="type of spare whose reach is counted")
parser.add_argument("--reach", type=float, default=25.0, help="distance in um within which a cell should find a spare")
parser.add_argument("--beyond", help="list of the cells beyond the reach to write")
args = parser.parse_args()

# Read the spares' places from the listing, before the layout, so that a bad listing fails at once
spare_rows = {}
if args.spares:
    try:
        listing = open(args.spares).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.spares}: {error}")
    row_form = re.compile(r"^\s*(\d+)\s+(\w+)\s+(spare_\w+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(spare|used)\s")
    header = next((number for number, line in enumerate(listing) if line.split()[:2] == ["island", "type"]), None)
    if header is None:
        fail(f"{args.spares} has no table of spares")
    for number, line in enumerate(listing[header + 1:], start=header + 2):
        if not line.strip():
            break
        found = row_form.match(line)
        if not found:
            fail(f"{args.spares}:{number}: unreadable spare line: {line.strip()[:80]}")
        # Take a spare that a metal change uses as logic, as checks/spare_list.py does
        if found.group(7) == "spare":
            spare_rows[found.group(3)] = (int(found.group(1)), found.group(2), float(found.group(5)),
                                          float(found.group(6)))
    if not any(kind == args.spare_type for _, kind, _, _ in spare_rows.values()):
        fail(f"{args.spares} holds no spare of type {args.spare_type}")
    print(f"unit-regions: {len(spare_rows)} unused spares and ties from {args.spares}")

# Read sizes, classes and pin directions from the LEFs
size, block_masters, pin_direction, clock_pins = {}, set(), {}, set()
for lef in args.lef:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        master, body = macro.group(1), macro.group(2)
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not found:
            fail(f"{lef} gives no size for {master}")
        size[master] = (float(found.group(1)), float(found.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
            block_masters.add(master)
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pin_direction[master, pin.group(1)] = direction.group(1) if direction else "INPUT"
            if re.search(r"USE\s+CLOCK", pin.group(2)):
                clock_pins.add((master, pin.group(1)))
print(f"unit-regions: {len(size)} masters from {len(args.lef)} LEFs, {len(block_masters)} of them macros")

# Take the flops from the Liberty cells that hold an ff group
flop_masters = set()
for lib in args.lib:
    try:
        opener = gzip.open if lib.endswith(".gz") else open
        text = opener(lib, "rt").read()
    except OSError as error:
        fail(f"cannot read {lib}: {error}")
    cell = None
    for line in text.splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            flop_masters.add(cell)
if not flop_masters:
    fail("the Liberty files name no flop")
print(f"unit-regions: {len(flop_masters)} flop masters from {len(args.lib)} Liberty files")

# Read the layout
print(f"unit-regions: reading {args.def_file}")
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")


def section(name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.M | re.S)
    return found.group(1) if found else None


units_found = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
die_found = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
components = section("COMPONENTS")
if not units_found or not die_found or components is None:
    fail(f"{args.def_file} has no units, die area or components section")
dbu = float(units_found.group(1))
die = [int(value) / dbu for value in die_found.groups()]

# Take the core as the span of the rows
rows = [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu)
        for x, y, count, step in re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
if not rows:
    fail(f"{args.def_file} has no rows")
row_height = min(b - a for a, b in zip(sorted({y for _, y, _ in rows}), sorted({y for _, y, _ in rows})[1:]))
core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
        max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + row_height)

# Place every component
cells = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.M):
    if master not in size:
        fail(f"no LEF size for {master} of {name}")
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / dbu, int(y) / dbu
    cells[name] = (master, x0, y0, x0 + width, y0 + height)
print(f"unit-regions: {len(cells)} placed components")

macros = sorted((box[1], box[2], box[3], box[4], name) for name, box in cells.items() if box[0] in block_masters)
if not macros:
    fail("the layout holds no macro")
print(f"unit-regions: {len(macros)} macros")

# Group the macros into columns of overlapping x spans
columns = []
for macro in macros:
    if columns and macro[0] < columns[-1][1]:
        columns[-1][1] = max(columns[-1][1], macro[2])
        columns[-1][2].append(macro)
    else:
        columns.append([macro[0], macro[2], [macro]])
if len(columns) < 2:
    fail("the macros stand in one column, so there is no central column")

# Split the row into two groups at its widest gap, which is the central column
gaps = [columns[i + 1][0] - columns[i][1] for i in range(len(columns) - 1)]
split = gaps.index(max(gaps)) + 1
groups = {"west": columns[:split], "east": columns[split:]}
row_bottom = min(macro[1] for macro in macros)
row_top = max(macro[3] for macro in macros)
print(f"unit-regions: {len(columns)} macro columns, west group {groups['west'][0][0]:.3f} to "
      f"{groups['west'][-1][1]:.3f} um, central column {groups['west'][-1][1]:.3f} to "
      f"{groups['east'][0][0]:.3f} um, east group {groups['east'][0][0]:.3f} to {groups['east'][-1][1]:.3f} um")

regions = ["west end", "west band", "west channels", "central column",
           "east channels", "east band", "east end", "over macros"]


# Name the region that holds a point
def region_of(x, y):
    if x < groups["west"][0][0]:
        return "west end"
    if x >= groups["east"][-1][1]:
        return "east end"
    if groups["west"][-1][1] <= x < groups["east"][0][0]:
        return "central column"
    side = "west" if x < groups["west"][-1][1] else "east"
    spans = groups[side]
    for x0, x1, members in spans:
        if x0 <= x < x1:
            covering = [m for m in members if m[0] <= x < m[2]]
            top = max(m[3] for m in covering) if covering else max(m[3] for m in members)
            if y >= top:
                return f"{side} band"
            if any(m[1] <= y < m[3] for m in covering):
                return "over macros"
            return f"{side} channels"
    for left, right in zip(spans, spans[1:]):
        if left[1] <= x < right[0]:
            top = max(m[3] for m in left[2] + right[2])
            return f"{side} band" if y >= top else f"{side} channels"
    fail(f"no region holds ({x:.3f}, {y:.3f})")


# Measure the free area of each region on a grid of rows and sites
region_area = defaultdict(float)
step_x, step_y = 0.216, row_height
y = core[1] + step_y / 2
while y < core[3]:
    x = core[0] + step_x / 2
    while x < core[2]:
        region_area[region_of(x, y)] += step_x * step_y
        x += step_x
    y += step_y

# Read the connections and routed length of every net
nets_text = section("NETS")
if nets_text is None:
    fail(f"{args.def_file} has no nets section")
net_pins, net_use, net_length = {}, {}, {}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL|NEW|ROUTED|FIXED|COVER|SHIELD")
for statement in nets_text.split(";"):
    head = statement.strip()
    if not head.startswith("-"):
        continue
    name = head.split()[1]
    first_plus = re.search(r"\s\+\s", head)
    connections = head[:first_plus.start()] if first_plus else head
    net_pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[len(name) + 2:])
    use = re.search(r"\+\s*USE\s+(\w+)", head)
    net_use[name] = use.group(1) if use else "SIGNAL"
    length, last = 0, None
    for token in point.finditer(head[first_plus.start():] if first_plus else ""):
        if token.group(1) is None:
            if not token.group(0).startswith("RECT"):
                last = None
            continue
        x = last[0] if token.group(1) == "*" else int(token.group(1))
        y = last[1] if token.group(2) == "*" else int(token.group(2))
        if last is not None:
            length += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    net_length[name] = length / dbu
print(f"unit-regions: {len(net_pins)} nets, {sum(net_length.values()) / 1000:.1f} mm of routed wire")

# Index drivers and loads
driver, loads, inputs = {}, defaultdict(list), defaultdict(list)
for net, pins in net_pins.items():
    for owner, pin in pins:
        if owner == "PIN":
            continue
        if owner not in cells:
            fail(f"net {net} names a component {owner} that is not placed")
        direction = pin_direction.get((cells[owner][0], pin), "INPUT")
        if direction == "OUTPUT":
            driver[net] = (owner, pin)
        else:
            loads[net].append((owner, pin))
            inputs[owner].append((net, pin))


# Name the unit of a hierarchical instance name
def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return None
    if levels[0] == "u_core" and len(levels) > 2:
        return "u_core." + levels[1]
    return levels[0]


# Give each gate with a made-up name the unit of the first named register or macro whose data it feeds,
# and each gate that drives a clock net to the clock tree
logic = {name: box for name, box in cells.items()
         if box[0] not in block_masters and not re.match(r"(FILLER|DECAP|TAPCELL)", box[0])}
taps = {name: box for name, box in cells.items() if box[0].startswith("TAPCELL")}
unit = {}
for net, (owner, pin) in driver.items():
    if net_use[net] == "CLOCK" and owner in logic and unit_of(owner) is None:
        unit[owner] = "(clock tree)"
for name in cells:
    if name not in unit and unit_of(name):
        unit[name] = unit_of(name)
queue = deque(sorted(name for name, owner in unit.items() if owner != "(clock tree)"))
while queue:
    name = queue.popleft()
    master = cells[name][0]
    for net, pin in inputs[name]:
        if net_use.get(net) == "CLOCK" or (master, pin) in clock_pins or net not in driver:
            continue
        source = driver[net][0]
        if source not in unit:
            unit[source] = unit[name]
            queue.append(source)
for name in logic:
    unit.setdefault(name, "(top)")

# Sum cells and area by unit and region
count = defaultdict(int)
area = defaultdict(float)
flops = defaultdict(list)
for name, (master, x0, y0, x1, y1) in logic.items():
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    where = region_of(x, y)
    owner = unit[name]
    count[owner, where] += 1
    area[owner, where] += (x1 - x0) * (y1 - y0)
    if master in flop_masters:
        flops[owner].append((x, y))
tap_area = defaultdict(float)
for name, (master, x0, y0, x1, y1) in taps.items():
    tap_area[region_of((x0 + x1) / 2, (y0 + y1) / 2)] += (x1 - x0) * (y1 - y0)
macro_area = defaultdict(float)
for name, box in cells.items():
    if box[0] in block_masters:
        macro_area[name] = (box[3] - box[1]) * (box[4] - box[2])

order = ["u_tap", "u_mbist", "u_ring_node", "u_ring_bridge"]
order += sorted({u for u in unit.values() if u.startswith("u_rst_sync")})
order += sorted({u for u in unit.values() if u.startswith("u_core")})
order += sorted({u for u in unit.values() if re.match(r"u_\w+_mem_\d+$", u)}, key=lambda u: (u.split("_mem_")[0], u))
order += sorted(u for u in set(unit.values()) if u not in order and u not in ("(top)", "(clock tree)"))
order += ["(top)", "(clock tree)"]


# Write one table in reStructuredText
def table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    lines.append("  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    lines.append(rule)
    for row in body:
        lines.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
    lines += [rule, ""]
    return "\n".join(lines)


short = ["West end", "West band", "West chan.", "Central", "East chan.", "East band", "East end", "Over"]
output = [f"Cells by unit and floorplan region of {args.def_file}", ""]
region_rows = []
for r in regions:
    used = tap_area[r] + sum(area[u, r] for u in order) + (sum(macro_area.values()) if r == "over macros" else 0)
    region_rows.append([r, f"{region_area[r]:.1f}", f"{tap_area[r]:.1f}", f"{sum(area[u, r] for u in order):.1f}",
                        sum(count[u, r] for u in order), "-" if r == "over macros" else f"{region_area[r] - used:.1f}",
                        f"{100 * used / region_area[r]:.1f}" if region_area[r] and r != "over macros" else "-"])
output.append(table("Regions, with the macros counted in the area over them (um2)",
                    ["Region", "Area", "Taps", "Cells", "Cell count", "Free", "Used %"], region_rows))
output.append(f"West end x {core[0]:.3f} to {groups['west'][0][0]:.3f} um, central column x "
              f"{groups['west'][-1][1]:.3f} to {groups['east'][0][0]:.3f} um, east end x "
              f"{groups['east'][-1][1]:.3f} to {core[2]:.3f} um, macro row y {row_bottom:.3f} to {row_top:.3f} um, "
              f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um.\n")
for kind, values, form in (("Standard cells", count, "{}"), ("Cell area, um2", area, "{:.1f}")):
    body = []
    for u in order:
        row = [u] + [form.format(values[u, r]) if values[u, r] else "-" for r in regions]
        row.append(form.format(sum(values[u, r] for r in regions)))
        body.append(row)
    body.append(["All"] + [form.format(sum(values[u, r] for u in order)) for r in regions]
                + [form.format(sum(values[u, r] for u in order for r in regions))])
    output.append(table(f"{kind} by unit and region", ["Unit"] + short + ["All"], body))
body = []
for u in order:
    if not flops[u]:
        continue
    xs, ys = [p[0] for p in flops[u]], [p[1] for p in flops[u]]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    body.append([u, len(xs), f"{centre[0]:.1f}", f"{centre[1]:.1f}", f"{min(xs):.1f}", f"{max(xs):.1f}",
                 f"{statistics.median(xs):.1f}", region_of(*centre)])
output.append(table("Flops by unit (um)", ["Unit", "Flops", "Centre x", "Centre y", "Min x", "Max x", "Median x",
                                           "Centre in"], body))

# Name each pin channel by the macros on either side and count its cells by unit
channel_units = defaultdict(lambda: defaultdict(int))
channel_x = {}
for name, (master, x0, y0, x1, y1) in logic.items():
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if not region_of(x, y).endswith("channels"):
        continue
    side = "west" if x < groups["west"][-1][1] else "east"
    label = (x, "within a macro column")
    for left, right in zip(groups[side], groups[side][1:]):
        if left[1] <= x < right[0]:
            names = [m[4].split(".")[0].replace("u_", "").replace("_mem_", " ") for m in (left[2][0], right[2][0])]
            label = (left[1], f"{names[0]} | {names[1]}, x {left[1]:.1f} to {right[0]:.1f}")
    channel_units[label[1]][unit[name]] += 1
    channel_x[label[1]] = label[0]
body = []
for label, held in sorted(channel_units.items(), key=lambda item: channel_x[item[0]]):
    ranked = sorted(held.items(), key=lambda item: -item[1])
    body.append([label, sum(held.values()), ", ".join(f"{u} {n}" for u, n in ranked[:4])])
output.append(table("Cells in each pin channel, with the four units that hold most", ["Channel", "Cells", "Units"], body))

# Count the flops of each unit by region
body = []
for u in order:
    if not flops[u]:
        continue
    by_region = defaultdict(int)
    for x, y in flops[u]:
        by_region[region_of(x, y)] += 1
    body.append([u] + [by_region[r] or "-" for r in regions] + [len(flops[u])])
output.append(table("Flops by unit and region", ["Unit"] + short + ["All"], body))

# Split the row ends at the macro row top
body = []
for end in ("west end", "east end"):
    low = [name for name, box in logic.items()
           if region_of((box[1] + box[3]) / 2, (box[2] + box[4]) / 2) == end and (box[2] + box[4]) / 2 < row_top]
    body.append([end, len(low), f"{sum((logic[n][3] - logic[n][1]) * (logic[n][4] - logic[n][2]) for n in low):.1f}",
                 sum(count[u, end] for u in order) - len(low)])
output.append(table("Row ends below and above the macro row top", ["Region", "Cells below", "Area below um2",
                                                                   "Cells above"], body))

# Sum the nets that join each test and ring unit to the other units, and the least wire that each would
# need from the west end, which is the distance from the end to its farthest pin outside the unit
west_edge = groups["west"][0][0]
body = []
for focus in ("u_tap", "u_mbist", "u_ring_node", "u_ring_bridge"):
    partners = defaultdict(lambda: [0, 0.0, 0.0])
    for net, pins in net_pins.items():
        if net_use[net] == "CLOCK":
            continue
        members = [(unit.get(owner, "(macro)" if owner in cells else "(top)"), owner) for owner, pin in pins
                   if owner != "PIN"]
        if not any(u == focus for u, _ in members) or all(u == focus for u, _ in members):
            continue
        outside = [owner for u, owner in members if u != focus]
        far = max((cells[owner][1] + cells[owner][3]) / 2 for owner in outside)
        key = sorted({u for u, _ in members if u != focus})
        key = key[0] if len(key) == 1 else "several units"
        key = re.sub(r"^u_(key|meta|bucket)_mem_\d+$", r"u_\1_mem_*", key)
        partners[key][0] += 1
        partners[key][1] += net_length[net]
        partners[key][2] += max(0.0, far - west_edge)
    for key, (nets, wire, least) in sorted(partners.items(), key=lambda item: -item[1][0]):
        body.append([focus, key, nets, f"{wire:.0f}", f"{least:.0f}"])
    body.append([focus, "all", sum(p[0] for p in partners.values()), f"{sum(p[1] for p in partners.values()):.0f}",
                 f"{sum(p[2] for p in partners.values()):.0f}"])
output.append(table(f"Nets between the test and ring units and the others (um, the west end ends at x {west_edge:.3f})",
                    ["Unit", "Other units", "Nets", "Routed wire", "Least wire from the west end"], body))

# Trace each edge pin to the first flops behind it through the gates, summing the routed nets on the way
ports = section("PINS")
if ports is None:
    fail(f"{args.def_file} has no pins section")
port_place = {}
for statement in ports.split(";"):
    found = re.search(r"-\s+(\S+)\s+\+\s*NET\s+(\S+).*?DIRECTION\s+(\w+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      statement, re.S)
    if found and "USE POWER" not in statement and "USE GROUND" not in statement:
        port_place[found.group(1)] = (found.group(2), found.group(3), int(found.group(4)) / dbu, int(found.group(5)) / dbu)


def edge_of(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def stops_at(name):
    return cells[name][0] in flop_masters or cells[name][0] in block_masters


def trace_in(net):
    best, seen = {}, {net: (net_length[net], 0)}
    queue = deque([net])
    while queue:
        current = queue.popleft()
        length, gates = seen[current]
        for owner, pin in loads[current]:
            if (cells[owner][0], pin) in clock_pins:
                continue
            if stops_at(owner):
                best.setdefault(owner, (length, gates))
                continue
            for output_net in outputs_of[owner]:
                if output_net not in seen:
                    seen[output_net] = (length + net_length[output_net], gates + 1)
                    queue.append(output_net)
    return best


def trace_out(net):
    length, current = 0.0, net
    for gates in range(64):
        length += net_length[current]
        if current not in driver:
            return None, (length, gates)
        owner = driver[current][0]
        if stops_at(owner):
            return owner, (length, gates)
        data = [n for n, pin in inputs[owner] if (cells[owner][0], pin) not in clock_pins]
        if len(data) != 1:
            return owner, (length, gates)
        current = data[0]
    return None, (length, gates)


outputs_of = defaultdict(list)
for net, (owner, pin) in driver.items():
    outputs_of[owner].append(net)

pin_lines = ["\t".join(["port", "edge", "direction", "x", "y", "flop", "unit", "flop_x", "flop_y", "manhattan_um", "wire_um", "gates"])]
groups_found = defaultdict(list)
for port in sorted(port_place):
    net, direction, px, py = port_place[port]
    edge = edge_of(px, py)
    if edge not in ("west", "east") or net not in net_pins:
        continue
    if net_use.get(net) == "CLOCK":
        reached = {owner: (net_length[net], 0) for owner, pin in loads[net]}
    elif direction == "INPUT":
        reached = trace_in(net)
    else:
        owner, length = trace_out(net)
        reached = {owner: length} if owner else {}
    if not reached:
        fail(f"port {port} reaches no flop")
    for owner, (length, gates) in sorted(reached.items()):
        box = cells[owner]
        fx, fy = (box[1] + box[3]) / 2, (box[2] + box[4]) / 2
        manhattan = abs(fx - px) + abs(fy - py)
        pin_lines.append("\t".join([port, edge, direction, f"{px:.3f}", f"{py:.3f}", owner, unit.get(owner, "(top)"),
                                    f"{fx:.3f}", f"{fy:.3f}", f"{manhattan:.1f}", f"{length:.1f}", str(gates)]))
        group = re.sub(r"\[\d+\]$", "", port)
        groups_found[edge, group].append((port, unit.get(owner, "(top)"), fx, manhattan, length,
                                          net_use.get(net) == "CLOCK", gates))
body = []
for (edge, group), found in sorted(groups_found.items()):
    reached_units = sorted({f[1] for f in found})
    xs = [f[2] for f in found]
    manhattan = [f[3] for f in found]
    wire = [f[4] for f in found]
    body.append([group, edge, len({f[0] for f in found}), ", ".join(reached_units) if len(reached_units) < 3
                 else f"{len(reached_units)} units", f"{min(xs):.1f} to {max(xs):.1f}",
                 f"{statistics.median(manhattan):.1f}", f"{max(manhattan):.1f}",
                 ("clock root " if found[0][5] else "") + f"{statistics.median(wire):.1f}", f"{max(wire):.1f}",
                 max(f[6] for f in found)])
output.append(table("West and east edge pins and the first flops behind them (um)",
                    ["Pins", "Edge", "Count", "First flops in", "Flop x", "Distance median", "Distance max",
                     "Wire median", "Wire max", "Gates max"], body))
print(f"unit-regions: traced {sum(1 for line in pin_lines[1:])} pin and flop pairs on the west and east edges")

# Count the cells beyond the reach of the nearest spare of the type
# The distance runs along x and y from centre to centre, and the unused spares and all tie cells are left out, as
# checks/spare_list.py measures it.
beyond_lines = []
if args.spares:
    targets = [(x, y) for _, kind, x, y in spare_rows.values() if kind == args.spare_type]
    island_places = defaultdict(list)
    for island, _, x, y in spare_rows.values():
        island_places[island].append((x, y))
    island_count = defaultdict(int)
    for places in island_places.values():
        island_count[region_of(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))] += 1
    measured = defaultdict(int)
    measured_area = defaultdict(float)
    beyond = defaultdict(int)
    beyond_x = defaultdict(list)
    beyond_y = defaultdict(list)
    beyond_unit = defaultdict(int)
    placed = defaultdict(list)
    for name, (master, x0, y0, x1, y1) in logic.items():
        if name in spare_rows or re.match(r"TIE(HI|LO)", master):
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        where = region_of(x, y)
        measured[where] += 1
        measured_area[where] += (x1 - x0) * (y1 - y0)
        placed[where].append((x, y, (x1 - x0) * (y1 - y0)))
        distance = min(abs(x - sx) + abs(y - sy) for sx, sy in targets)
        if distance > args.reach:
            beyond[where] += 1
            beyond_x[where].append(x)
            beyond_y[where].append(y)
            beyond_unit[unit[name], where] += 1
            beyond_lines.append(f"{name} {master} {unit[name].replace(' ', '_')} {where.replace(' ', '_')} {x:.3f} {y:.3f} {distance:.2f}")
    # Give the span that holds the middle 90% of a region's cell area along one axis
    def middle_span(points, axis):
        if not points:
            return "-"
        ordered = sorted(points, key=lambda point: point[axis])
        whole, running, low = sum(point[2] for point in ordered), 0.0, None
        for point in ordered:
            running += point[2]
            if low is None and running >= 0.05 * whole:
                low = point[axis]
            if running >= 0.95 * whole:
                return f"{low:.1f} to {point[axis]:.1f}"
        return f"{low:.1f} to {ordered[-1][axis]:.1f}"

    total_area = sum(measured_area.values())
    body = []
    for r in regions[:-1]:
        per_island = f"{measured_area[r] / island_count[r]:.0f}" if island_count[r] else "-"
        spans = [f"{min(values):.1f} to {max(values):.1f}" if values else "-" for values in (beyond_x[r], beyond_y[r])]
        body.append([r, measured[r], f"{measured_area[r]:.1f}", f"{100 * measured_area[r] / total_area:.1f}",
                     middle_span(placed[r], 0), middle_span(placed[r], 1), island_count[r], per_island, beyond[r]]
                    + spans)
    body.append(["All", sum(measured.values()), f"{total_area:.1f}", "100.0", "-", "-", sum(island_count.values()),
                 f"{total_area / max(1, sum(island_count.values())):.0f}", sum(beyond.values()), "-", "-"])
    output.append(table(f"Spare islands and the cells beyond {args.reach:g} um of a spare {args.spare_type}, by region "
                        f"(spares and ties apart, Manhattan from centre to centre)",
                        ["Region", "Cells", "Area um2", "Area %", "x of 90% um", "y of 90% um", "Islands",
                         "Area per island", "Beyond", "Their x um", "Their y um"], body))
    body = []
    for u in order:
        if any(beyond_unit[u, r] for r in regions):
            body.append([u] + [beyond_unit[u, r] or "-" for r in regions[:-1]] + [sum(beyond_unit[u, r] for r in regions)])
    body.append(["All"] + [beyond[r] for r in regions[:-1]] + [sum(beyond.values())])
    output.append(table(f"Cells beyond {args.reach:g} um of a spare {args.spare_type} by unit and region",
                        ["Unit"] + short[:-1] + ["All"], body))
    print(f"unit-regions: {sum(beyond.values())} of {sum(measured.values())} cells lie beyond {args.reach:g} um "
          f"of a spare {args.spare_type}")

with open(args.out, "w") as handle:
    handle.write("\n".join(output))
if args.spares and args.beyond:
    with open(args.beyond, "w") as handle:
        handle.write(f"# cell master unit region x_um y_um distance_um, beyond {args.reach:g} um of a spare "
                     f"{args.spare_type}\n" + "\n".join(beyond_lines) + "\n")
with open(args.pins, "w") as handle:
    handle.write("\n".join(pin_lines) + "\n")
if args.members:
    with open(args.members, "w") as handle:
        for name in sorted(logic):
            if unit[name] in ("u_tap", "u_mbist", "u_ring_node", "u_ring_bridge"):
                handle.write(f"{unit[name]} {name}\n")
print("\n".join(output))
print(f"unit-regions: tables in {args.out}, pins in {args.pins}")
