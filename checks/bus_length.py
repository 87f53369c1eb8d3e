#!/usr/bin/env python3
"""Length of the item-store and BIST buses."""

import argparse
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"bus-length: FAIL, {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Scan inputs are left out, so that no chain joins two units
DATA = r"D|SETN|RESETN"

# Each bus runs from the output pins of its source registers or macros, through any logic, to the input pins of
# its target registers or macros: (name, source unit, target unit, target pins)
BUSES = [
    ("item store read", r"u_(key|meta)_mem_\d+$", r"u_core\.", DATA),
    ("item store address and data", r"u_core\.", r"u_(key|meta)_mem_\d+$", r"(addr_in|wd_in|ce_in|we_in)(\[\d+\])?"),
    ("BIST sequencer to collars", r"u_mbist$", r"u_\w+_mem_\d+$", DATA + r"|(addr_in|wd_in|ce_in|we_in)(\[\d+\])?"),
    ("collar records to TAP", r"u_\w+_mem_\d+$", r"u_tap$", DATA),
]
STORAGE = r"(DFF|SDF|DLL|DHL|ICG)"

# Read sizes, pin directions and macro pin centres from the LEFs
size, block_masters, pin_direction, pin_centre = {}, set(), {}, {}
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
        block = re.search(r"^\s*CLASS\s+BLOCK", body, re.M) is not None
        if block:
            block_masters.add(master)
        # A name that ends in a bracket has no word boundary after it, so the end line is matched whole
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1[ \t]*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pin_direction[master, pin.group(1)] = direction.group(1) if direction else "INPUT"
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if block and rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                pin_centre[master, pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
print(f"bus-length: {len(size)} masters, {len(block_masters)} of them macros", flush=True)

# Read the layout
print(f"bus-length: reading {args.def_file}", flush=True)
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")


def section(name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.M | re.S)
    return found.group(1) if found else None


units_found = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
components, pins_text, nets_text = section("COMPONENTS"), section("PINS"), section("NETS")
if not units_found or components is None or nets_text is None:
    fail(f"{args.def_file} has no units, components or nets section")
dbu = float(units_found.group(1))

# Place every component, and each port at its location
cells = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components, re.M):
    if master not in size:
        fail(f"no LEF size for {master} of {name}")
    width, height = size[master]
    cells[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, width, height, orient)
if not any(cell[0] in block_masters for cell in cells.values()):
    fail("the layout holds no macro")
ports = {}
for name, x, y in re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins_text or "", re.M):
    ports[name.replace("\\", "")] = (int(x) / dbu, int(y) / dbu)


# Locate a pin: a macro's own pin from its abstract, a cell's centre otherwise
def locate(owner, pin):
    if owner == "PIN":
        return ports.get(pin)
    master, x, y, width, height, orient = cells[owner]
    if (master, pin) in pin_centre:
        px, py = pin_centre[master, pin]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return (x + px, y + py)
    return (x + width / 2, y + height / 2)


# Read the connections and routed length of every net
net_pins, net_length, net_use = {}, {}, {}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL|NEW|ROUTED|FIXED|COVER|SHIELD")
for statement in nets_text.split(";"):
    head = statement.strip()
    if not head.startswith("-"):
        continue
    name = head.split()[1]
    first_plus = re.search(r"\s\+\s", head)
    connections = head[:first_plus.start()] if first_plus else head
    net_pins[name] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                      for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[len(name) + 2:])]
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
routed = sum(net_length.values()) > 0
print(f"bus-length: {len(net_pins)} nets, {'routed' if routed else 'not routed, so HPWL only'}", flush=True)

# Index drivers and loads
driver, loads = {}, defaultdict(list)
inputs, outputs = defaultdict(list), defaultdict(list)
for net, pins in net_pins.items():
    for owner, pin in pins:
        if owner == "PIN":
            continue
        if owner not in cells:
            fail(f"net {net} names a component {owner} that is not placed")
        if pin_direction.get((cells[owner][0], pin), "INPUT") == "OUTPUT":
            driver[net] = (owner, pin)
            outputs[owner].append(net)
        else:
            loads[net].append((owner, pin))
            inputs[owner].append(net)


def unit_of(name):
    levels = name.split(".")
    if levels[0] == "u_core" and len(levels) > 2:
        return "u_core." + levels[1]
    return levels[0]


def is_storage(name):
    master = cells[name][0]
    return master in block_masters or re.match(STORAGE, master) is not None


def net_hpwl(net):
    points = [p for p in (locate(owner, pin) for owner, pin in net_pins[net]) if p]
    if len(points) < 2:
        return 0.0
    return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)


# Take every net on a path from a source pin through logic to a target pin
lines = ["Bus                           Bits   Nets  Routed um   HPWL um  Longest span um  Longest span"]
for bus, source_unit, target_unit, target_pins in BUSES:
    starts = [net for net, (owner, pin) in driver.items()
              if net_use[net] == "SIGNAL" and is_storage(owner) and re.match(source_unit, unit_of(owner))]
    ahead, queue = set(starts), deque(starts)
    while queue:
        for owner, pin in loads[queue.popleft()]:
            if is_storage(owner):
                continue
            for net in outputs[owner]:
                if net not in ahead and net_use[net] == "SIGNAL":
                    ahead.add(net)
                    queue.append(net)
    ends = {net for net in ahead for owner, pin in loads[net]
            if is_storage(owner) and re.match(target_unit, unit_of(owner)) and re.fullmatch(target_pins, pin)}
    behind, queue = set(ends), deque(ends)
    while queue:
        net = queue.popleft()
        if net not in driver or is_storage(driver[net][0]):
            continue
        for previous in inputs[driver[net][0]]:
            if previous in ahead and previous not in behind:
                behind.add(previous)
                queue.append(previous)
    nets = ahead & behind
    bits = [net for net in starts if net in nets]
    if not bits:
        fail(f"the layout holds no {bus} bus")

    # Follow each bit to its farthest target pin
    longest = (0.0, "", "")
    for start in bits:
        origin = locate(*driver[start])
        seen, queue = {start}, deque([start])
        while queue:
            net = queue.popleft()
            for owner, pin in loads[net]:
                if is_storage(owner):
                    if re.match(target_unit, unit_of(owner)) and re.fullmatch(target_pins, pin):
                        end = locate(owner, pin)
                        span = abs(end[0] - origin[0]) + abs(end[1] - origin[1])
                        if span > longest[0]:
                            longest = (span, f"{driver[start][0]}/{driver[start][1]}", f"{owner}/{pin}")
                    continue
                for following in outputs[owner]:
                    if following in nets and following not in seen:
                        seen.add(following)
                        queue.append(following)
    routed_total = sum(net_length[net] for net in nets)
    hpwl_total = sum(net_hpwl(net) for net in nets)
    print(f"bus-length: {bus}: {len(bits)} bits, {len(nets)} nets, "
          + (f"routed {routed_total:.0f} um, " if routed else "") + f"HPWL {hpwl_total:.0f} um, "
          f"longest span {longest[0]:.1f} um from {longest[1]} to {longest[2]}", flush=True)
    routed_text = f"{routed_total:10.0f}" if routed else f"{'-':>10s}"
    lines.append(f"{bus:28s} {len(bits):5d} {len(nets):6d} {routed_text} {hpwl_total:9.0f} "
                 f"{longest[0]:16.1f}  {longest[1]} to {longest[2]}")

open(args.out, "w").write("\n".join(lines) + "\n")
print(f"bus-length: table in {args.out}", flush=True)
