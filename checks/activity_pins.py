#!/usr/bin/env python3
# Pin activity from a net dump

import argparse
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the design")
parser.add_argument("--vcd", required=True, help="dump of the design's nets, ended by $dumpoff")
parser.add_argument("--out", required=True, help="pin-level dump to write")
parser.add_argument("--rates", required=True, help="table of macro access rates to write")
parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
parser.add_argument("--macro-pattern", default=r"^fakeram", help="masters that count as macros")
parser.add_argument("--enable-pin", default="ce_in", help="macro pin that is high on an access")
arguments = parser.parse_args()
name = "func-power"
start = time.time()


def fail(message):
    print(f"{name}: {message}")
    print(f"{name}: FAIL")
    sys.exit(1)


# Read the cell instances and their connections
skip_words = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
instance_head = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
bit_select = re.compile(r"^(\S+?)\[(\d+)\]$")
instances = []
try:
    text = open(arguments.netlist).read()
except OSError as error:
    fail(f"cannot read {arguments.netlist}: {error}")
for statement in text.split(";"):
    statement = re.sub(r"//[^\n]*", "", statement).strip()
    if not statement or statement.split(None, 1)[0] in skip_words:
        continue
    match = instance_head.match(statement)
    if not match:
        continue
    master, instance, body = match.groups()
    pins = []
    for pin, expression in connection.findall(body):
        if expression.startswith("{"):
            parts = [part.strip() for part in expression.strip("{}").split(",")]
            width = len(parts)
            for index, part in enumerate(parts):
                pins.append((f"{pin} [{width - 1 - index}]", part))
        elif expression:
            pins.append((pin, expression))
    instances.append((master, instance.lstrip("\\"), pins))
if not instances:
    fail(f"no cell instances in {arguments.netlist}")
print(f"{name}: {len(instances)} instances, {sum(len(pins) for _, _, pins in instances)} connected pins in the netlist")

# Read the dump's header
try:
    dump = open(arguments.vcd)
except OSError as error:
    fail(f"cannot read {arguments.vcd}: {error}")
header = []
scopes = []
net_ids = {}
vectors = {}
for line in dump:
    header.append(line)
    words = line.split()
    if words[:1] == ["$scope"]:
        scopes.append(words[2])
    elif words[:1] == ["$upscope"]:
        scopes.pop()
    elif words[:1] == ["$var"] and len(scopes) == 2:
        width, code, net = int(words[2]), words[3], words[4]
        if width == 1:
            net_ids[net] = code
        else:
            range_match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            if not range_match:
                fail(f"vector {net} in {arguments.vcd} has no range")
            msb, lsb = int(range_match.group(1)), int(range_match.group(2))
            vectors[code] = (net, msb, lsb, {})
    elif words[:1] == ["$enddefinitions"]:
        break
else:
    fail(f"{arguments.vcd} has no complete header")
if not net_ids:
    fail(f"{arguments.vcd} dumps no nets of a design")
design_scope = list(scopes)
vector_names = {net: code for code, (net, _, _, _) in vectors.items()}

# Give each bit of a port vector an identifier of its own
next_code = [0]


def new_code():
    next_code[0] += 1
    number = next_code[0]
    characters = []
    while number:
        number, digit = divmod(number, 94)
        characters.append(chr(33 + digit))
    return "~~" + "".join(characters)


def code_of(net):
    if net in net_ids:
        return net_ids[net]
    match = bit_select.match(net)
    if match and match.group(1) in vector_names:
        code = vector_names[match.group(1)]
        bits = vectors[code][3]
        bit = int(match.group(2))
        if bit not in bits:
            bits[bit] = new_code()
        return bits[bit]
    return None


# Map every pin to the identifier of its net
pin_vars = []
missing = 0
constants = 0
for master, instance, pins in instances:
    variables = []
    for pin, net in pins:
        if re.match(r"^\d*'[bhd]", net):
            constants += 1
            continue
        code = code_of(net)
        if code is None:
            missing += 1
            continue
        variables.append((pin, code))
    pin_vars.append((instance, variables))
mapped = sum(len(variables) for _, variables in pin_vars)
print(f"{name}: {mapped} pins mapped to dumped nets, {missing} on nets missing from the dump, {constants} tied")

# Find each macro's enable net
macros = []
for master, instance, pins in instances:
    if re.search(arguments.macro_pattern, master):
        nets = [net for pin, net in pins if pin == arguments.enable_pin]
        net = nets[0] if nets else "none"
        macros.append((instance, master, net, code_of(net) if nets else None))
enable_codes = {code for _, _, _, code in macros if code is not None}

# Write the header with every instance as a scope of its pins
out = open(arguments.out, "w")
for line in header:
    if line.split()[:1] in (["$upscope"], ["$enddefinitions"]):
        continue
    out.write(line)
for code, (net, msb, lsb, bits) in vectors.items():
    for bit, bit_code in sorted(bits.items()):
        out.write(f"$var wire 1 {bit_code} {net} [{bit}] $end\n")
for instance, variables in pin_vars:
    if not variables:
        continue
    out.write(f"$scope module {instance} $end\n")
    for pin, code in variables:
        out.write(f"$var wire 1 {code} {pin} $end\n")
    out.write("$upscope $end\n")
for _ in design_scope:
    out.write("$upscope $end\n")
out.write("$enddefinitions $end\n")

# Copy the value changes from the window start to $dumpoff, with time from zero
first_time = None
now = 0
ended = False
vector_values = {}
enable_high = {code: False for code in enable_codes}
enable_since = {code: 0 for code in enable_codes}
enable_time = {code: 0 for code in enable_codes}
changes = 0
for line in dump:
    head = line[:1]
    if head == "#":
        stamp = int(line[1:])
        if first_time is None:
            first_time = stamp
        now = stamp - first_time
        out.write(f"#{now}\n")
        continue
    if line.startswith("$dumpoff"):
        ended = True
        break
    if head in "01xzXZ" and len(line) > 1:
        code = line[1:].strip()
        if code in enable_codes:
            high = head == "1"
            if enable_high[code] and not high:
                enable_time[code] += now - enable_since[code]
            if high and not enable_high[code]:
                enable_since[code] = now
            enable_high[code] = high
        changes += 1
        out.write(line)
    elif head in "bB":
        value, code = line[1:].split()
        out.write(line)
        changes += 1
        if code in vectors and vectors[code][3]:
            net, msb, lsb, bits = vectors[code]
            width = abs(msb - lsb) + 1
            value = value.rjust(width, "0" if value[0] in "01" else value[0])
            previous = vector_values.get(code)
            for bit, bit_code in bits.items():
                position = msb - bit if msb >= lsb else bit - msb
                if previous is None or previous[position] != value[position]:
                    out.write(f"{value[position]}{bit_code}\n")
            vector_values[code] = value
    else:
        out.write(line)
out.write(f"#{now}\n")
out.close()
dump.close()
if first_time is None:
    fail(f"{arguments.vcd} has no value changes")
if not ended:
    fail(f"{arguments.vcd} has no $dumpoff, so the window end is unknown")
if now <= 0:
    fail(f"{arguments.vcd} covers no time")

# Access rate of each macro over the window
timescale = re.search(r"\$timescale\s+(\d+)\s*(\w+)", "".join(header))
if not timescale:
    fail(f"{arguments.vcd} has no timescale")
unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
window_ns = now * unit_ns
cycles = window_ns / arguments.period_ns
with open(arguments.rates, "w") as rates:
    rates.write("instance\tmaster\tenable_net\taccess_rate\n")
    for code in enable_codes:
        if enable_high[code]:
            enable_time[code] += now - enable_since[code]
            enable_high[code] = False
    for instance, master, net, code in macros:
        rate = f"{enable_time[code] / now:.6f}" if code is not None else "unmeasured"
        rates.write(f"{instance}\t{master}\t{net}\t{rate}\n")
measured = sum(code is not None for _, _, _, code in macros)
print(f"{name}: window {window_ns:.1f} ns, {cycles:.0f} cycles of {arguments.period_ns} ns, {changes} value changes")
print(f"{name}: {measured} of {len(macros)} macro enables measured, {arguments.out} written in {time.time() - start:.0f} s")
