#!/usr/bin/env python3
# Scan chain state by register name

import argparse
import re
import sys
from pathlib import Path

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
CONSTANT = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},]+?)\s*\)")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
PACKED_2D = re.compile(r"\blogic\s*\[([^\]]+)\]\s*\[([^\]]+)\]\s*(\w+)\s*;")


def fail(text):
    print(f"capture map: {text}")
    print("capture map: FAIL")
    sys.exit(1)


def read_chains(path, count):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "kind", "instance", "clock", "inversion"]:
        fail(f"{path} has no chain list header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("in", "flop", "latch", "out") or not fields[0].isdigit() \
                or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            fail(f"{path}:{number}: unreadable line: {line}")
        elements = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(elements):
            fail(f"{path}:{number}: chain {fields[0]} position {fields[1]} follows {len(elements) - 1}")
        elements.append((fields[2], fields[3], int(fields[5]), fields[4]))
    if sorted(chains) != list(range(count)):
        fail(f"chains {sorted(chains)} found, expected 0 to {count - 1}")
    for chain, elements in chains.items():
        if elements[0][0] != "in" or elements[-1][0] != "out":
            fail(f"chain {chain} does not run from a scan input to a scan output")
    return chains


def plain(name):
    return name.replace("\\", "").strip()


# Follow each chain in the netlist from its scan input through buffers and inverters to the next scan input,
# lockup latch or scan output, and compare the order and inversions with the list.
# A chain list and netlist of two different stitches give the same lengths but put other flops at
# each position, which fails the whole load and unload.
def trace_chains(path, chains):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    if not cells:
        fail(f"no cells read from {path}")

    # Find the next chain element behind a net and the inversions on the way
    def next_element(net, where):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out["):
                found.append(("out", net, parity))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", name, parity))
                elif pin == "D" and name.startswith("scan_lockup_"):
                    found.append(("latch", name, parity))
                elif pin == "A" and PASS_CELL.match(master) and "Y" in pins:
                    pending.append((pins["Y"], parity ^ master.startswith(("INV", "CKINV"))))
        if len(found) != 1:
            fail(f"{where}: {len(found)} chain elements follow in {path}: "
                 + (", ".join(f"{kind} {name}" for kind, name, _ in found) or "none"))
        return found[0]

    flops = latches = 0
    for chain, elements in chains.items():
        net, parity = f"scan_in[{chain}]", 0
        for position, (kind, instance, inversion, _) in enumerate(elements[1:], start=1):
            where = f"chain {chain} position {position}"
            found_kind, found_name, hop = next_element(net, where)
            parity ^= hop
            listed = plain(instance)
            if kind == "out":
                listed = f"scan_out[{chain}]"
            if (found_kind, found_name) != (kind, listed):
                fail(f"{where}: the netlist {path} has {found_kind} {found_name}, the chain list has {kind} {listed}; "
                     f"the two come from different stitches")
            if parity != inversion:
                fail(f"{where}: {kind} {listed} is reached with inversion {parity} in the netlist and "
                     f"{inversion} in the chain list")
            if kind == "flop":
                flops += 1
                net, parity = cells[found_name][1].get("QN", ""), parity ^ 1
            elif kind == "latch":
                latches += 1
                net = cells[found_name][1].get("Q", "")
    print(f"capture map: {flops} flops and {latches} lockup latches of the chain list traced in {path}, "
          f"in the same order and with the same inversions")


# Name the RTL register and bit of a flop
def register_of(instance):
    name = FLOP_SUFFIX.sub("", instance).replace("\\", "")
    if not re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])*(\.[A-Za-z_][\w]*(\[\d+\])*)*", name):
        fail(f"flop {instance} has no RTL register name")
    match = BIT_INDEX.match(name)
    if match:
        return name, match.group(1), int(match.group(2))
    return name, name, -1


# Synthesis numbers the bits of a register with two packed dimensions flat, so find such registers
# and the width of their inner dimension.
def packed_arrays(files):
    constants = {}
    declarations = []
    for path in files:
        text = Path(path).read_text()
        constants.update({name: int(value) for name, value in CONSTANT.findall(text)})
        declarations += PACKED_2D.findall(text)
    widths = {}
    for _, inner, name in declarations:
        match = re.fullmatch(r"\s*(\w+)\s*(-\s*1)?\s*:\s*0\s*", inner)
        if not match:
            fail(f"cannot read the inner range [{inner}] of {name}")
        top = int(match.group(1)) if match.group(1).isdigit() else constants.get(match.group(1))
        if top is None:
            fail(f"no value for {match.group(1)} in the range of {name}")
        widths[name] = top if match.group(2) else top + 1
    return widths


parser = argparse.ArgumentParser()
parser.add_argument("chain_list", help="chain list written by the stitching stage")
parser.add_argument("--chains", type=int, default=16, help="number of chains expected")
parser.add_argument("--scope", required=True, help="hierarchical path of the RTL design in the reference bench")
parser.add_argument("--module", required=True, help="SystemVerilog module with the state tasks to write")
parser.add_argument("--module-name", default="capture_state", help="name of that module")
parser.add_argument("--table", required=True, help="flop table for the netlist bench to write")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the registers with two packed dimensions")
parser.add_argument("--netlist", help="netlist whose chains must match the list")
parser.add_argument("--directed", action="append", default=[], metavar="REGISTER=VALUE",
                    help="register that both patterns load with a value, skipped where neither the RTL nor the list has it")
arguments = parser.parse_args()

if not Path(arguments.chain_list).is_file():
    fail(f"no chain list {arguments.chain_list}")
chains = read_chains(arguments.chain_list, arguments.chains)
inner_widths = packed_arrays(arguments.rtl)
if arguments.netlist:
    trace_chains(arguments.netlist, chains)

# Number the flops of each chain from 1 at scan_in, leaving out the lockup latches
rows = []
lengths = {}
out_inversion = {}
seen = {}
for chain in range(arguments.chains):
    position = 0
    for kind, instance, inversion, clock in chains[chain]:
        if kind == "flop":
            position += 1
            name, register, bit = register_of(instance)
            if name in seen:
                fail(f"{name} stands at chain {chain} position {position} and at {seen[name]}")
            seen[name] = f"chain {chain} position {position}"
            leaf = register.rsplit(".", 1)[-1]
            reference = name
            if bit >= 0 and leaf in inner_widths:
                reference = f"{register}[{bit // inner_widths[leaf]}][{bit % inner_widths[leaf]}]"
            rows.append((chain, position, inversion, reference, register, bit, clock))
        elif kind == "out":
            out_inversion[chain] = inversion
    lengths[chain] = position
longest = max(lengths.values())

# Count the flops of each register and take its width from the highest
widths = {}
counts = {}
for _, _, _, _, register, bit, _ in rows:
    widths[register] = max(widths.get(register, 1), bit + 1)
    counts[register] = counts.get(register, 0) + 1

# Find the directed registers in the chain list
# A directed register that the RTL declares but that has no scan flop cannot be loaded, so that fails.
rtl_text = "\n".join(Path(path).read_text() for path in arguments.rtl)
directed = []
for setting in arguments.directed:
    register, _, value = setting.partition("=")
    if not register or not value.isdigit():
        fail(f"directed register {setting} is not REGISTER=VALUE")
    flop_count = counts.get(register, 0)
    declared = re.search(rf"\blogic\b[^;]*\b{re.escape(register.rsplit('.', 1)[-1])}\b", rtl_text)
    if flop_count:
        directed.append((register, int(value)))
        print(f"capture map: {register} directed to {value} in both patterns, {flop_count} flops")
    elif declared:
        fail(f"{register} is declared in the RTL but has no flop in the chain list, so capture cannot load it")
    else:
        print(f"capture map: note, no {register} in the RTL or the chain list, its directed value {value} is skipped")

# Write a module whose tasks deposit and read the chain state in the RTL by name
source = Path(arguments.chain_list)
with open(arguments.module, "w") as file:
    file.write(f"// Chain state by register name, generated by checks/capture_map.py from {source}\n\n")
    file.write(f"module {arguments.module_name};\n\n")
    file.write(f"  localparam int CHAINS = {arguments.chains};\n")
    file.write(f"  localparam int LONGEST = {longest};\n")
    file.write("  localparam int LENGTHS [CHAINS] = '{"
               + ", ".join(str(lengths[chain]) for chain in range(arguments.chains)) + "};\n\n")
    file.write("  logic state [CHAINS][LONGEST + 1];\n\n")
    file.write("  task automatic write_state();\n")
    for chain, position, _, name, _, _, _ in rows:
        file.write(f"    {arguments.scope}.{name} = state[{chain}][{position}];\n")
    file.write("  endtask\n\n")
    file.write("  task automatic read_state();\n")
    for chain, position, _, name, _, _, _ in rows:
        file.write(f"    state[{chain}][{position}] = {arguments.scope}.{name};\n")
    file.write("  endtask\n\n")
    file.write("  task automatic set_directed();\n")
    for register, value in directed:
        file.write(f"    {arguments.scope}.{register} = {value};\n")
    file.write("  endtask\n\n")
    file.write("  // Count the directed registers that left their value in capture\n")
    file.write("  function automatic int directed_errors();\n    int errors = 0;\n")
    for register, value in directed:
        file.write(f"    if ({arguments.scope}.{register} !== {value}) begin\n"
                   f"      errors++;\n"
                   f"      $display(\"capture state: {register} is %0h after capture, directed {value}\", "
                   f"{arguments.scope}.{register});\n"
                   f"    end\n")
    file.write("    return errors;\n  endfunction\n\n")
    file.write("  // Count the RTL bits of the chain registers without a flop, which synthesis removed as constant or unused\n")
    file.write("  function automatic int dropped_bits();\n    return 0")
    for register in sorted(widths):
        file.write(f"\n      + $bits({arguments.scope}.{register}) - {counts[register]}")
    file.write(";\n  endfunction\n\n")
    file.write("  // Count the registers with flops beyond their RTL width\n")
    file.write("  function automatic int width_errors();\n    int errors = 0;\n")
    for register, width in sorted(widths.items()):
        file.write(f"    if ($bits({arguments.scope}.{register}) < {width}) begin\n"
                   f"      errors++;\n"
                   f"      $display(\"capture state: {register} has %0d bits in the RTL and a flop for bit {width - 1}\", "
                   f"$bits({arguments.scope}.{register}));\n"
                   f"    end\n")
    file.write("    return errors;\n  endfunction\n\nendmodule\n")

# Write the flop table: one line a chain, then one a flop
with open(arguments.table, "w") as file:
    for chain in range(arguments.chains):
        file.write(f"chain {chain} {lengths[chain]} {out_inversion[chain]}\n")
    for chain, position, inversion, _, register, bit, clock in rows:
        file.write(f"flop {chain} {position} {inversion} {register} {bit} {clock}\n")

registers = len({row[4] for row in rows})
print(f"capture map: {len(rows)} flops of {registers} registers in {arguments.chains} chains of "
      f"{min(lengths.values())} to {longest}, tasks in {arguments.module}, table in {arguments.table}")
