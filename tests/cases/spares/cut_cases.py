#!/usr/bin/env python3
# Small layouts with spares, cut from a stitched DEF, one fault planted in each

import argparse
import re
import sys
from pathlib import Path

REVISION_BITS = [f"u_tap.u_version_{bit}" for bit in range(4)] + [f"u_core.u_counters.u_id_{bit}" for bit in range(8)]
ISLANDS = ("spare_00", "spare_01")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="stitched DEF with spares")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
parser.add_argument("--out", required=True, help="folder for the cases")
arguments = parser.parse_args()

# Read the pin directions of the cells
outputs = set()
for lef in arguments.lef:
    text = Path(lef).read_text()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", macro.group(2), re.M | re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                outputs.add((macro.group(1), pin.group(1)))

# Read the header, the components and the connections of every net
header, components, nets = [], {}, {}
section = None
net = None
for line in open(arguments.def_file):
    words = line.split()
    if not words:
        continue
    if section is None and words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif section is None and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
        header.append(line.rstrip())
    elif words[:2] == ["END", section]:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        components[words[1]] = (words[2], line.rstrip())
    elif section == "NETS":
        if words[0] == "-":
            net = words[1]
            nets[net] = []
        body = line.split("+")[0]
        if net and not body.lstrip().startswith(("NEW", "+")):
            nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if "+" in line:
            net = None
print(f"cut-cases: {len(components)} components and {len(nets)} nets in {arguments.def_file}")

# Keep two islands, the revision pairs, their loads and one logic net of a single driver and load
keep = {name for name in components if name.startswith(tuple(island + "_" for island in ISLANDS))}
for bit in REVISION_BITS:
    keep |= {f"{bit}.u_high", f"{bit}.u_low"}
kept_nets = {}
for name, pins in nets.items():
    members = {instance for instance, _ in pins}
    if name == "clk":
        kept_nets[name] = [pin for pin in pins if pin[0] == "PIN" or pin[0] in keep]
    elif members & keep:
        kept_nets[name] = list(pins)
for pins in list(kept_nets.values()):
    keep |= {instance for instance, _ in pins if instance != "PIN"}


def is_output(instance, pin):
    return (components[instance][0], pin) in outputs


logic_net = None
for name, pins in nets.items():
    if len(pins) == 2 and not name.startswith("spare") and all(
            instance != "PIN" and re.fullmatch(r"_\d+_", instance) for instance, _ in pins):
        drivers = [pin for pin in pins if is_output(*pin)]
        if len(drivers) == 1:
            logic_net = name
            break
if logic_net is None:
    sys.exit("cut-cases: no logic net of one driver and one load")
kept_nets[logic_net] = list(nets[logic_net])
keep |= {instance for instance, _ in nets[logic_net]}
logic_driver = next(pin for pin in nets[logic_net] if is_output(*pin))
logic_load = next(pin for pin in nets[logic_net] if not is_output(*pin))
print(f"cut-cases: {len(keep)} components and {len(kept_nets)} nets kept, logic net {logic_net}")


# Write one case from copies of the kept parts
def write(name, title, change=None, garble=None):
    cells = {instance: components[instance][1] for instance in sorted(keep)}
    wires = {net_name: list(pins) for net_name, pins in kept_nets.items()}
    if change:
        change(cells, wires)
    lines = [f"# {title}", f"# Cut from {Path(arguments.def_file).name} by tests/cases/spares/cut_cases.py"]
    lines += header
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += cells.values()
    lines.append("END COMPONENTS")
    lines += ["PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
              "    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;",
              "END PINS"]
    lines.append(f"NETS {len(wires)} ;")
    for net_name, pins in wires.items():
        items = [f"( {instance} {pin} )" for instance, pin in pins]
        chunks = [" ".join(items[index:index + 6]) for index in range(0, len(items), 6)] or [""]
        text = [f"    - {net_name} {chunks[0]}".rstrip()] + [f"      {chunk}" for chunk in chunks[1:]]
        text[-1] += " + USE SIGNAL ;"
        lines += text
    lines += ["END NETS", "END DESIGN"]
    if garble:
        lines = [line.replace(garble, garble[:-2], 1) if garble in line else line for line in lines]
    Path(arguments.out, f"{name}.def").write_text("\n".join(lines) + "\n")
    print(f"cut-cases: {name}.def, {len(cells)} components, {len(wires)} nets")


def move_pin(wires, pin, target):
    for pins in wires.values():
        if pin in pins:
            pins.remove(pin)
    if target is not None:
        wires.setdefault(target, []).append(pin)


def no_spares(cells, wires):
    for name in [name for name in cells if name.startswith("spare_")]:
        del cells[name]
    for net_name in list(wires):
        wires[net_name] = [pin for pin in wires[net_name] if not pin[0].startswith("spare_")]
        if not wires[net_name]:
            del wires[net_name]


def untied_input(cells, wires):
    move_pin(wires, ("spare_01_nand2_0", "B"), None)


def logic_input(cells, wires):
    move_pin(wires, ("spare_01_nor2_1", "A"), logic_net)


def loaded_output(cells, wires):
    move_pin(wires, logic_load, "spare_00_inv_1_y")
    move_pin(wires, ("spare_00_inv_1", "Y"), "spare_00_inv_1_y")
    wires["spare_00_inv_1_y"].reverse()


def flop_off_clock(cells, wires):
    wires["ring_clk"] = [("PIN", "ring_clk")]
    move_pin(wires, ("spare_01_flop_1", "CLK"), "ring_clk")


def pair_split(cells, wires):
    name = "u_tap.u_version_2.u_low"
    x = int(re.search(r"\( (\d+) ", cells[name]).group(1))
    cells[name] = cells[name].replace(f"( {x} ", f"( {x + 20000} ")


def pair_missing(cells, wires):
    name = "u_core.u_counters.u_id_5.u_high"
    del cells[name]
    for net_name in list(wires):
        wires[net_name] = [pin for pin in wires[net_name] if pin[0] != name]
        if not wires[net_name]:
            del wires[net_name]


def revision_value(cells, wires):
    low = next(net_name for net_name, pins in wires.items() if ("u_tap.u_version_1.u_low", "L") in pins)
    high = next(net_name for net_name, pins in wires.items() if ("u_tap.u_version_1.u_high", "H") in pins)
    loads = [pin for pin in wires[low] if pin[0] != "u_tap.u_version_1.u_low"]
    for pin in loads:
        move_pin(wires, pin, high)


Path(arguments.out).mkdir(parents=True, exist_ok=True)
write("good", "Two islands and the revision pairs as built, which must pass")
write("no_spares", "No spare cell", no_spares)
write("untied_input", "Input B of spare_01_nand2_0 on no net", untied_input)
write("logic_input", "Input A of spare_01_nor2_1 on a logic net", logic_input)
write("loaded_output", "Output Y of spare_00_inv_1 drives a logic cell", loaded_output)
write("flop_off_clock", "Spare flop spare_01_flop_1 clocked from ring_clk", flop_off_clock)
write("pair_split", "Cell u_tap.u_version_2.u_low moved 20 um from its pair", pair_split)
write("pair_missing", "Cell u_core.u_counters.u_id_5.u_high missing", pair_missing)
write("unreadable_line", "Connection of spare_00_inv_0 without its closing parenthesis", garble="( spare_00_inv_0 A )")
write("revision_value", "Loads of u_tap.u_version_1 moved to its high cell, version 3", revision_value)
