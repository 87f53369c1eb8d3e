#!/usr/bin/env python3
# Capture model of a scan netlist for the fault simulator

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

import liberty_cells
from liberty_cells import read_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files of the macros, taken as black boxes")
parser.add_argument("--macros", choices=("unknown", "controlled"), default="unknown",
                    help="macro outputs unknown at capture, or read data set and write data observed at will")
parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
parser.add_argument("--clock", nargs="+", default=["clk", "ring_clk", "tck"], help="clock inputs, low before capture")
parser.add_argument("--constant", nargs="*", default=["scan_en=0", "scan_mode=1", "trst_n=0"],
                    help="inputs held during capture, as NAME=VALUE")
parser.add_argument("--pin", nargs="*", default=[],
                    help="chain flops held at a value in every pattern, as NAME=VALUE, NAME an instance name or glob")
parser.add_argument("--apart", nargs="*", default=[],
                    help="cells graded as a unit of their own, as UNIT=GLOB on the instance name, such as spares=spare_*")
parser.add_argument("--apart-used",
                    help="file whose lines begin with instances that match --apart but are graded with the block, "
                         "such as a metal change's list of connections")
parser.add_argument("--launch-clock",
                    help="clock of a launch-on-capture model: its flops take two pulses and the others hold, with "
                         "slow-to-rise and slow-to-fall faults at the cell pins of its domain")
parser.add_argument("--classes",
                    help="file giving for each fault site the kinds of source in its fan-in and of sink in its fan-out")
parser.add_argument("--out", required=True, help="model file for the fault simulator")
parser.add_argument("--names", required=True, help="fault and flop names for the reports")
arguments = parser.parse_args()


def fail(text):
    print(f"fault model: {text}")
    print("fault model: FAIL")
    sys.exit(1)


# Read the cells used by the netlist from the Liberty files
text = Path(arguments.netlist).read_text()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
net_name = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
instances = [match.groups() for match in instance.finditer(text)
             if match.group(1) not in ("module", "input", "output", "wire", "inout")]
used = {master for master, _, _ in instances}

cells = read_cells(arguments.liberty, used)

# Read the output pins of the macros
macro_outputs = defaultdict(set)
for lef in arguments.macro_lef:
    macro = pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            macro_outputs[macro]
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1].split("[")[0]
        elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            macro_outputs[macro].add(pin)
missing = used - set(cells) - set(macro_outputs)
if missing:
    fail(f"no Liberty cell for {', '.join(sorted(missing))}")

def compile_function(expression, names):
    try:
        return liberty_cells.compile_function(expression, names)
    except ValueError as error:
        fail(str(error))


# Read the ports and instances of the netlist
bus = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ports = {}
for direction, high, low, names in (match.groups() for match in bus.finditer(text)):
    for name in names.replace(",", " ").split():
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction

nets = {}


def net_id(name):
    name = name.lstrip("\\")
    if name not in nets:
        nets[name] = len(nets)
    return nets[name]


records = []
for master, escaped, body in instances:
    name = escaped.lstrip("\\")
    pins = []
    for pin, expr in connection.findall(body):
        pins.append((pin, [net_id(n) for n in net_name.findall(expr)]))
    records.append((master, name, pins))

# Sort the cells by kind and find the drivers
driver = {}
readers = defaultdict(list)
for index, (master, name, pins) in enumerate(records):
    library = cells.get(master)
    for pin, connected in pins:
        if library is None:
            continue
        direction = library["pins"].get(pin, {}).get("direction")
        for net in connected:
            if direction == "output":
                driver[net] = (index, pin)
            elif direction == "input":
                readers[net].append((index, pin))

chain_order = []
for line in Path(arguments.chains).read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) == 6 and fields[2] == "flop":
        chain_order.append((int(fields[0]), int(fields[1]), fields[3].replace("\\", "")))
chained = {name for _, _, name in chain_order}
by_name = {name: index for index, (_, name, _) in enumerate(records)}
lost = [name for name in chained if name not in by_name]
if lost:
    fail(f"{len(lost)} chain flops not in the netlist, first {lost[0]}")

# Match each pin to chain flops by the instance name, with or without the register suffix
flop_suffix = re.compile(r"(\$_\w+_|_reg)$")
pinned = {}


# Take a name as it stands before taking it as a glob, because bus indices read as character classes
def matches(name, pattern):
    base = flop_suffix.sub("", name)
    if pattern in (name, base):
        return True
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)

for item in arguments.pin:
    pattern, _, value = item.partition("=")
    if value not in ("0", "1") or not pattern:
        fail(f"pin {item} is not NAME=0 or NAME=1")
    matched = [name for name in chained if matches(name, pattern)]
    if not matched:
        others = [name for _, name, _ in records if matches(name, pattern)]
        fail(f"pin {item} matches no chain flop" + (f", only {others[0]} outside the chains" if others else ""))
    for name in matched:
        if pinned.get(name, value) != value:
            fail(f"{name} is pinned to both values")
        pinned[name] = value
        print(f"fault model: pin {name} holds {value} in every pattern")


def function_inputs(library):
    return [pin for pin, data in library["pins"].items() if data["direction"] == "input"]


def kind_of(master):
    library = cells[master]
    if library["icg"]:
        return "icg"
    if library["ff"]:
        return "ff"
    if library["latch"]:
        return "latch"
    return "comb"


# Trace a clock pin back through buffers and gates to a clock input
clock_nets = {net_id(name) for name in arguments.clock}


def single_input(index):
    master, _, pins = records[index]
    library = cells[master]
    inputs = function_inputs(library)
    outputs = [p for p, d in library["pins"].items() if d["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = library["pins"][outputs[0]]["function"]
        if function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            connected = dict(pins).get(inputs[0], [])
            return (connected[0] if connected else None), function != inputs[0]
    return None


def trace_clock(net):
    """Return (gating cells, inverted, the clock input reached or None)."""
    gates, inverted = [], False
    for _ in range(200):
        if net in clock_nets:
            return gates, inverted, net
        source = driver.get(net)
        if source is None:
            return gates, inverted, None
        index, _ = source
        master = records[index][0]
        if cells[master]["icg"]:
            gates.append(index)
            pins = dict(records[index][2])
            clock_pin = [p for p, d in cells[master]["pins"].items() if "clock_gate_clock_pin" in d["roles"]]
            net = pins[clock_pin[0]][0]
            continue
        step = single_input(index)
        if step is None or step[0] is None:
            return gates, inverted, None
        net, flip = step
        inverted ^= flip
    return gates, inverted, None


# Mark the clock and scan path nets, which capture does not test
scan_pins = {"SI", "SE"}
path_only = set()


def reader_is_path(net):
    for index, pin in readers.get(net, []):
        master = records[index][0]
        kind = kind_of(master)
        library = cells[master]
        roles = library["pins"][pin]["roles"]
        if kind == "ff" and (pin in scan_pins or "clock" in roles or pin == library["ff"].get("clocked_on")):
            continue
        if kind == "icg" and ("clock_gate_test_pin" in roles or "clock_gate_clock_pin" in roles):
            continue
        if kind == "latch":
            continue
        if kind == "comb" and index in path_only:
            continue
        return False
    return bool(readers.get(net)) and not any(ports.get(n) == "output" for n in [net_name_of[net]])


net_name_of = {number: name for name, number in nets.items()}
changed = True
while changed:
    changed = False
    for index, (master, name, pins) in enumerate(records):
        if index in path_only or master not in cells or kind_of(master) != "comb":
            continue
        library = cells[master]
        outs = [n for p, c in pins if library["pins"].get(p, {}).get("direction") == "output" for n in c]
        if outs and all(reader_is_path(n) for n in outs):
            path_only.add(index)
            changed = True

# Give each cell the unit of the first named register or macro that it feeds
made_up = re.compile(r"_\d+_|rebuffer\d+|load_slew\d+")


def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "(top)"
    return ".".join(levels[:2]) if len(levels) > 2 else levels[0] + ".(own)"


apart = []
for item in arguments.apart:
    group, _, pattern = item.partition("=")
    if not group or not pattern:
        fail(f"apart {item} is not UNIT=GLOB")
    apart.append((group, pattern))

# Take the used cells from the first word of each line, so that an edit's list of connections serves as it is
# Its other lines begin with cells of the block or a keyword, and only names that match --apart are kept.
taken = set()
if arguments.apart_used:
    taken = {line.split()[0] for line in Path(arguments.apart_used).read_text().splitlines()
             if line.strip() and not line.lstrip().startswith("#")}
    taken = {name for name in taken if any(fnmatch.fnmatchcase(name, pattern) for _, pattern in apart)}
    print(f"fault model: {len(taken)} cells of {arguments.apart_used} graded with the block")


def own_unit(name):
    for group, pattern in apart:
        if fnmatch.fnmatchcase(name, pattern):
            return group
    return unit_of(name)


# Give a used spare the unit of the logic that it feeds, as a cell of synthesis
# By its own name it would stand at the top level and pull the unit's gates that it reads along with it.
unit = {index: own_unit(name) for index, (_, name, _) in enumerate(records)
        if not made_up.fullmatch(name) and name not in taken}
for group, pattern in apart:
    members = sum(1 for value in unit.values() if value == group)
    print(f"fault model: {members} cells named {pattern} graded apart as {group}")
    if members == 0:
        fail(f"no cell matches {pattern}")
stray = taken - {name for _, name, _ in records}
if stray:
    fail(f"{len(stray)} cells of {arguments.apart_used} are not in the netlist, first {sorted(stray)[0]}")

# Leave the drivers of cells graded apart, such as the clock buffers of spare flops, to the block
groups_apart = {group for group, _ in apart}
queue = deque(sorted(index for index, value in unit.items() if value not in groups_apart))
while queue:
    index = queue.popleft()
    master, _, pins = records[index]
    for pin, connected in pins:
        if master in cells and cells[master]["pins"].get(pin, {}).get("direction") == "output":
            continue
        for net in connected:
            source = driver.get(net)
            if source and source[0] not in unit:
                unit[source[0]] = unit[index]
                queue.append(source[0])
for index in range(len(records)):
    unit.setdefault(index, "(top)")

# Find the launch clock's flops, chained or not, and the clock each chain flop traces to
launch_net = None
flop_root, launching = {}, set()
if arguments.launch_clock:
    if arguments.launch_clock not in arguments.clock:
        fail(f"launch clock {arguments.launch_clock} is not one of the clocks {' '.join(arguments.clock)}")
    launch_net = net_id(arguments.launch_clock)
    listed_clock = {name: None for name in chained}
    for line in Path(arguments.chains).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 6 and fields[2] == "flop":
            listed_clock[fields[3].replace("\\", "")] = fields[4]
    disagree = []
    for index, (master, name, pins) in enumerate(records):
        if master not in cells or kind_of(master) != "ff":
            continue
        group = cells[master]["ff"]
        clock_pin = group["clocked_on"].lstrip("!")
        gates, inverted, root = trace_clock((dict(pins).get(clock_pin) or [-1])[0])
        inverted ^= group["clocked_on"].startswith("!")
        flop_root[index] = (gates, None if inverted else root)
        if root == launch_net and not inverted:
            launching.add(index)
        traced = net_name_of.get(root) if root is not None and not inverted else None
        if name in chained and traced != listed_clock[name]:
            disagree.append(f"{name} ({traced} traced, {listed_clock[name]} listed)")
    if disagree:
        fail(f"{len(disagree)} chain flops trace to another clock than the chain list gives, first {disagree[0]}")

    # Take into the domain every logic cell on a path from or to a launching flop, and the clock gates of its
    # flops or on such a path, which hold its stuck-at sites
    domain = set(launching)
    for index in launching:
        domain.update(flop_root[index][0])
    backward, forward = deque(), deque()
    for index in sorted(domain):
        master, _, pins = records[index]
        library = cells[master]
        for pin, connected in pins:
            data = library["pins"].get(pin, {})
            if data.get("direction") == "output":
                forward.extend(connected)
            elif kind_of(master) == "icg":
                if "clock_gate_enable_pin" in data.get("roles", set()):
                    backward.extend(connected)
            elif pin not in scan_pins and "clock" not in data.get("roles", set()) \
                    and pin != library["ff"].get("clocked_on", "").lstrip("!"):
                backward.extend(connected)
    seen = set()
    while backward:
        net = backward.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or kind_of(records[source[0]][0]) != "comb":
            continue
        domain.add(source[0])
        backward.extend(n for _, connected in records[source[0]][2] for n in connected if n != net)
    seen = set()
    while forward:
        net = forward.popleft()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in readers.get(net, []):
            kind = kind_of(records[index][0])
            if kind == "icg" and "clock_gate_enable_pin" in cells[records[index][0]]["pins"][pin]["roles"]:
                domain.add(index)
            elif kind == "comb":
                domain.add(index)
                library = cells[records[index][0]]
                forward.extend(n for p, connected in records[index][2]
                               if library["pins"].get(p, {}).get("direction") == "output" for n in connected)
    print(f"fault model: {len(launching)} flops clocked by {arguments.launch_clock}, "
          f"{len(domain) - len(launching)} logic cells and clock gates in their domain")

# Write the model: inputs, sources, gates, observed nets and faults
lines = []
if arguments.launch_clock:
    lines.append(f"launch {arguments.launch_clock}")
faults = []
constants = dict(item.split("=") for item in arguments.constant)
for name, direction in sorted(ports.items()):
    if direction != "input":
        continue
    number = net_id(name)
    base = name.split("[")[0]
    if number in clock_nets:
        lines.append(f"pi {number} 0")
    elif base in constants or name in constants:
        lines.append(f"pi {number} {constants.get(name, constants.get(base))}")
    else:
        lines.append(f"pi {number} R")
for name, direction in sorted(ports.items()):
    if direction == "output":
        lines.append(f"po {net_id(name)}")

flop_number = {}
flop_rows = []
counts = defaultdict(int)
one = net_id("$one")
lines.append(f"pi {one} 1")
unknown = net_id("$unknown")
lines.append(f"x {unknown} unconnected")
enable_of_icg = {}


# Tell whether a flop stores the complement of its data input, with scan enable low, as the kit's QN flops do
def state_inverted(library, group):
    data = [p for p in function_inputs(library) if p != group["clocked_on"].lstrip("!")]
    levels = {p: 0 for p in data}
    levels.update({p: 1 for p in data if p not in scan_pins and "SE" not in p and "SI" not in p})
    stack = []
    for operation in compile_function(group["next_state"], data):
        if operation[0] == "L":
            stack.append(levels[data[int(operation[1:])]])
        elif operation in ("C0", "C1"):
            stack.append(int(operation[1]))
        elif operation == "NOT":
            stack.append(1 - stack.pop())
        else:
            right, left = stack.pop(), stack.pop()
            stack.append({"AND": left & right, "OR": left | right, "XOR": left ^ right}[operation])
    return 1 - stack[0]


def enable_net(gates):
    net = one
    for index in gates:
        if index not in enable_of_icg:
            master, name, pins = records[index]
            library = cells[master]
            pins_of = dict(pins)
            inputs = [p for p, d in library["pins"].items()
                      if d["roles"] & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
            out = net_id(f"$enable.{name}")
            connected = [pins_of.get(p, [unknown])[0] for p in inputs]
            program = [f"L{i}" for i in range(len(inputs))] + ["OR"] * (len(inputs) - 1)
            lines.append(f"g {out} {index} {len(connected)} {' '.join(map(str, connected))} "
                         f"{len(program)} {' '.join(program)}")
            for position, p in enumerate(inputs):
                if "clock_gate_enable_pin" in library["pins"][p]["roles"]:
                    faults.append(("B", index, position, p))
            enable_of_icg[index] = out
        if net == one:
            net = enable_of_icg[index]
        else:
            combined = net_id(f"$enable.{records[index][1]}.and.{net}")
            lines.append(f"g {combined} -1 2 {net} {enable_of_icg[index]} 3 L0 L1 AND")
            net = combined
    return net


for index, (master, name, pins) in enumerate(records):
    pins_of = dict(pins)
    if master not in cells:
        # Take each macro as a black box with its outputs unknown, or else controlled and its inputs observed
        counts["macros, black boxes"] += 1
        for pin, connected in pins:
            for net in connected:
                if pin in macro_outputs[master]:
                    lines.append(f"x {net} macro" if arguments.macros == "unknown" else f"pi {net} R")
                elif arguments.macros == "controlled" and not arguments.launch_clock:
                    lines.append(f"po {net}")
        continue
    library = cells[master]
    kind = kind_of(master)
    inputs = function_inputs(library)
    outputs = [p for p, d in library["pins"].items() if d["direction"] == "output"]
    connected_inputs = [(pins_of.get(p) or [unknown])[0] for p in inputs]
    if kind == "comb":
        counts["logic cells"] += 1
        for pin in outputs:
            if not pins_of.get(pin):
                continue
            program = compile_function(library["pins"][pin]["function"], inputs)
            lines.append(f"g {pins_of[pin][0]} {index} {len(inputs)} {' '.join(map(str, connected_inputs))} "
                         f"{len(program)} {' '.join(program)}")
        if index not in path_only:
            for position, pin in enumerate(inputs):
                faults.append(("B", index, position, pin))
            for pin in outputs:
                if pins_of.get(pin):
                    faults.append(("S", pins_of[pin][0], index, pin))
    elif kind == "ff":
        group = library["ff"]
        state = net_id(f"$state.{name}")
        for pin in outputs:
            if not pins_of.get(pin):
                continue
            function = library["pins"][pin]["function"]
            program = ["L0"] if function == group["state"] else ["L0", "NOT"] if function == group["complement"] \
                else fail(f"{master} pin {pin} function {function}")
            lines.append(f"g {pins_of[pin][0]} -1 1 {state} {len(program)} {' '.join(program)}")
            faults.append(("S", pins_of[pin][0], index, pin))
        if name in chained:
            counts["scan flops"] += 1
            flop_number[name] = len(flop_rows)
            flop_rows.append((name, unit[index]))
            if name in pinned:
                held = int(pinned[name]) ^ state_inverted(library, group)
                lines.append(f"ppi {state} {flop_number[name]} {held}")
            else:
                lines.append(f"ppi {state} {flop_number[name]}")
            clock_pin = group["clocked_on"].lstrip("!")
            gates, inverted, reached = trace_clock(pins_of[clock_pin][0])
            inverted ^= group["clocked_on"].startswith("!")
            if arguments.launch_clock and reached is not None and not inverted and index not in launching:
                # Flops of the other clocks get no pulse between load and unload, so they keep their load
                counts["scan flops of other clocks, held"] += 1
                lines.append(f"ppo {state} {flop_number[name]}")
                continue
            if reached is None or inverted:
                counts["scan flops without a rising clock from an input, captured as unknown"] += 1
                enable = net_id(f"$unclocked.{name}")
                lines.append(f"x {enable} unclocked")
            else:
                enable = enable_net(gates)
            data = [p for p in inputs if p != clock_pin]
            next_program = compile_function(group["next_state"], data)
            capture = net_id(f"$capture.{name}")
            operands = [(pins_of.get(p) or [unknown])[0] for p in data] + [enable, state]
            program = next_program + [f"L{len(data) + 1}", f"L{len(data)}", "MUX"]
            lines.append(f"g {capture} {index} {len(operands)} {' '.join(map(str, operands))} "
                         f"{len(program)} {' '.join(program)}")
            lines.append(f"ppo {capture} {flop_number[name]}")
            for position, pin in enumerate(data):
                if pin not in scan_pins:
                    faults.append(("B", index, position, pin))
        else:
            # Flops outside the chains: known only while a clear or preset input holds them
            counts["flops outside the chains, unknown unless cleared or preset"] += 1
            data = [p for p in inputs
                    if re.search(rf"\b{p}\b", group.get("clear", "") + " " + group.get("preset", ""))]
            operands = [(pins_of.get(p) or [unknown])[0] for p in data]
            program = ["CX"]
            if group.get("preset"):
                program = ["C1"] + program + compile_function(group["preset"], data) + ["MUX"]
            if group.get("clear"):
                program = ["C0"] + program + compile_function(group["clear"], data) + ["MUX"]
            lines.append(" ".join(["g", str(state), "-1", str(len(operands))] + [str(n) for n in operands]
                                  + [str(len(program))] + program))
            lines.append(f"xsource {state} flop")
    else:
        counts[{"icg": "clock gates", "latch": "latches, unknown"}[kind]] += 1
        for pin in outputs:
            for net in pins_of.get(pin, []):
                lines.append(f"x {net} {'clock-gate' if kind == 'icg' else 'latch'}")
        if kind == "icg":
            enable_net([index])

# Check that every net read by a gate has a source
sources = set()
for line in lines:
    words = line.split()
    if words[0] in ("pi", "x", "ppi"):
        sources.add(int(words[1]))
    elif words[0] == "g":
        sources.add(int(words[1]))
floating = set()
for line in lines:
    words = line.split()
    if words[0] == "g":
        count = int(words[3])
        for net in map(int, words[4:4 + count]):
            if net not in sources:
                floating.add(net)
for net in sorted(floating):
    lines.append(f"x {net} undriven")
counts["undriven nets read as unknown"] = len(floating)
counts["chain flops held by a pin"] = len(pinned)

# Keep the sites of the launch clock's domain
if arguments.launch_clock:
    kept = [fault for fault in faults if (fault[2] if fault[0] == "S" else fault[1]) in domain]
    counts[f"stuck-at sites outside the {arguments.launch_clock} domain, not graded"] = len(faults) - len(kept)
    faults = kept
    if not faults:
        fail(f"no fault site in the {arguments.launch_clock} domain")

with open(arguments.out, "w") as file:
    file.write(f"nets {len(nets)}\n")
    file.write("\n".join(lines) + "\n")
    for number, fault in enumerate(faults):
        if fault[0] == "S":
            file.write(f"f S {fault[1]}\n")
        else:
            file.write(f"f B {fault[1]} {fault[2]}\n")

# Tell for each site which kinds of source feed it and which kinds of sink it reaches, through logic cells alone
# Sources and sinks: C a launching chain flop, P a pinned one, H a chain flop of another clock, N a flop outside
# the chains or a latch, I an input that patterns set, K a held input, T a tie cell, M a macro, O an output, and G
# the enable of a clock gate of launching flops.
if arguments.classes:
    name_of = {number: name for name, number in nets.items()}
    macro_pins = {net for master, _, pins in records if master not in cells for pin, connected in pins
                  if pin in macro_outputs[master] for net in connected}
    macro_reads = {net for master, _, pins in records if master not in cells for pin, connected in pins
                   if pin not in macro_outputs[master] for net in connected}
    held_inputs = {net_id(name) for name in ports if name in constants or name.split("[")[0] in constants}
    held_inputs |= clock_nets

    def flop_kind(index):
        name = records[index][1]
        if name not in chained:
            return "N"
        if name in pinned:
            return "P"
        return "C" if not arguments.launch_clock or index in launching else "H"

    gated = defaultdict(set)
    for index, (gates_of, _) in flop_root.items():
        for gate in gates_of:
            gated[gate].add(flop_kind(index))

    source_memo, sink_memo = {}, {}

    def sources_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source_memo:
                stack.pop()
                continue
            source = driver.get(current)
            if source is None:
                kinds = "M" if current in macro_pins else "K" if current in held_inputs else \
                    "I" if ports.get(name_of.get(current)) == "input" else "N"
                source_memo[current] = set(kinds)
                stack.pop()
                continue
            index = source[0]
            kind = kind_of(records[index][0])
            if kind != "comb":
                source_memo[current] = {flop_kind(index)} if kind == "ff" else {"N"} if kind == "latch" else set()
                stack.pop()
                continue
            library = cells[records[index][0]]
            inputs = [n for p, connected in records[index][2] if library["pins"].get(p, {}).get("direction") == "input"
                      for n in connected]
            waiting = [n for n in inputs if n not in source_memo]
            if waiting:
                stack.extend(waiting)
                continue
            source_memo[current] = set().union(*(source_memo[n] for n in inputs)) if inputs else {"T"}
            stack.pop()
        return source_memo[net]

    def reader_sinks(index, pin):
        master = records[index][0]
        if master not in cells:
            return {"M"}
        kind = kind_of(master)
        library = cells[master]
        if kind == "ff":
            roles = library["pins"][pin]["roles"]
            if pin in scan_pins or "clock" in roles or pin == library["ff"].get("clocked_on", "").lstrip("!"):
                return set()
            return {flop_kind(index)}
        if kind == "icg":
            if "clock_gate_enable_pin" not in library["pins"][pin]["roles"]:
                return set()
            return (gated[index] - {"C"}) | ({"G"} if "C" in gated[index] else set())
        if kind == "latch":
            return {"N"}
        found = set()
        for p, connected in records[index][2]:
            if library["pins"].get(p, {}).get("direction") == "output":
                for n in connected:
                    found |= sinks_of(n)
        return found

    def sinks_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sink_memo:
                stack.pop()
                continue
            waiting = []
            for index, pin in readers.get(current, []):
                master = records[index][0]
                if master in cells and kind_of(master) == "comb":
                    library = cells[master]
                    waiting += [n for p, connected in records[index][2]
                                if library["pins"].get(p, {}).get("direction") == "output"
                                for n in connected if n not in sink_memo]
            if waiting:
                stack.extend(waiting)
                continue
            found = {"O"} if ports.get(name_of.get(current)) == "output" else set()
            if current in macro_reads:
                found.add("M")
            for index, pin in readers.get(current, []):
                if records[index][0] in cells:
                    found |= reader_sinks(index, pin)
            sink_memo[current] = found
            stack.pop()
        return sink_memo[net]

    with open(arguments.classes, "w") as file:
        for fault in faults:
            if fault[0] == "S":
                _, net, index, pin = fault
                found = sinks_of(net)
            else:
                _, index, _, pin = fault
                net = dict(records[index][2])[pin][0]
                found = reader_sinks(index, pin)
            file.write(f"{''.join(sorted(sources_of(net))) or '-'} {''.join(sorted(found)) or '-'}\n")

# Name every fault and flop for the reports
with open(arguments.names, "w") as file:
    for fault in faults:
        if fault[0] == "S":
            _, net, index, pin = fault
        else:
            _, index, _, pin = fault
        file.write(f"fault {unit[index]} {records[index][1]}/{pin}\n")
    for name in sorted(ports):
        file.write(f"port {nets[name]} {name}\n")
    position = {name: (chain, place) for chain, place, name in chain_order}
    for name, flop_unit in flop_rows:
        chain, place = position[name]
        file.write(f"flop {chain} {place} {name}\n")

for key, value in counts.items():
    print(f"fault model: {key}: {value}")
kind = "transition sites (each slow-to-rise and slow-to-fall)" if arguments.launch_clock else \
    "stuck-at sites (each taken at 0 and 1)"
print(f"fault model: {len(nets)} nets, {len(faults)} {kind}, "
      f"{len(path_only)} scan and clock path cells left to the shift test, written to {arguments.out}")
