#!/usr/bin/env python3
"""Spares, nets and layers of a metal-only edit, from the start's DEF and the edited DEF"""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (.*?)(?=\s+NEW |\s*;|\s+\+ (?:USE|SOURCE|WEIGHT|PROPERTY))", re.S)
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


# Read the components and the signal nets' wiring, statement by statement
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            cuts = [layer for layer in re.findall(r"\b(V\d)\b", body)]
            vias[name] = cuts[0] if cuts else "V?"
    cells = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for chunk in re.split(r"\n    - ", "\n" + body)[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        shapes = defaultdict(set)
        length = defaultdict(float)
        for layer, rest in STATEMENT.findall(chunk):
            rest = " ".join(rest.split())
            words = rest.split()
            via = words[-1] if words and not words[-1].endswith(")") and not rest.startswith("RECT") else None
            if via:
                shapes[vias.get(via, "V" + via[3] if re.fullmatch(r"VIA\d\d", via) else "V?")].add(rest)
                continue
            shapes[layer].add(rest)
            points = POINT.findall(rest)
            if len(points) == 2 and not rest.startswith("RECT"):
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
        nets[name] = (shapes, length, chunk)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    return units, die, cells, nets, special


# Place each drawn window on the grid by the centre of its shapes that stay within about one window
def drawn_windows(folder, columns, rows, width, height):
    import glob
    import klayout.db as db
    paths = glob.glob(f"{folder}/window*.gds")
    if not paths:
        sys.exit(f"eco-report: no window*.gds in {folder}")
    drawn = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        union = db.DBox()
        for layer in layout.layer_indexes():
            box = db.Box()
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box += shapes.shape().bbox().transformed(shapes.trans())
                shapes.next()
            if box.empty():
                continue
            area = box.to_dtype(layout.dbu)
            if area.width() <= 1.7 * width and area.height() <= 1.7 * height:
                union += area
        if union.empty():
            sys.exit(f"eco-report: {path} has no shape within a window's size")
        drawn.add((int(union.center().x // width), int(union.center().y // height)))
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the edit")
    parser.add_argument("--edits", required=True, help="the edit's list of connections")
    parser.add_argument("--clips", help="folder of the DRC deck's drawn windows (window*.gds), which need klayout")
    parser.add_argument("--grid", default="47x11", help="columns x rows of the DRC windows over the die")
    arguments = parser.parse_args()

    print(f"eco-report: reading {arguments.start} and {arguments.final}")
    units, die, start_cells, start_nets, start_special = read_def(arguments.start)
    _, _, cells, nets, special = read_def(arguments.final)

    # Spares of the list, with the net that each one drives
    spares = []
    for line in open(arguments.edits):
        words = line.split()
        if len(words) == 3 and words[0].startswith("spare_") and words[1] in ("Y", "QN") and words[0] not in [s[0] for s in spares]:
            spares.append((words[0], words[2]))
    if not spares:
        sys.exit(f"eco-report: {arguments.edits} names no spare output")
    print(f"eco-report: {len(spares)} spares driving a net of the edit")
    print(f"{'Spare':<20} {'Island':>6} {'Type':<6} {'x um':>7} {'y um':>7}  {'Net':<26} {'Length um':>9}  Layers")
    for spare, net in sorted(spares, key=lambda item: item[0]):
        island, kind = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_\d+", spare).groups()
        if spare not in cells or net not in nets:
            sys.exit(f"eco-report: {spare} or {net} is not in {arguments.final}")
        master, x, y = cells[spare]
        shapes, length, _ = nets[net]
        layers = " ".join(sorted(layer for layer in length if length[layer] > 0))
        print(f"{spare:<20} {island:>6} {kind:<6} {x:7.2f} {y:7.2f}  {net:<26} {sum(length.values()):9.1f}  {layers}")

    # Nets whose wiring changed, layer by layer
    if set(start_cells) != set(cells) or any(start_cells[name] != cells[name] for name in cells):
        print("eco-report: the cells differ from the start's")
    changed = {}
    for name in sorted(set(nets) | set(start_nets)):
        before = start_nets.get(name, ({}, {}, ""))[0]
        after = nets.get(name, ({}, {}, ""))[0]
        layers = sorted(layer for layer in set(before) | set(after) if before.get(layer, set()) != after.get(layer, set()))
        if layers:
            changed[name] = layers
    by_layer = defaultdict(list)
    for name, layers in changed.items():
        for layer in layers:
            by_layer[layer].append(name)
    clocks = [name for name in changed if name in nets and "+ USE CLOCK" in nets[name][2]]
    print(f"eco-report: {len(changed)} signal nets rerouted, {len(clocks)} of them clock nets"
          + (": " + ", ".join(clocks[:8]) if clocks else ""))
    order = lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V")
    for layer in sorted(by_layer, key=order):
        print(f"eco-report: layer {layer:<3} {len(by_layer[layer]):4} nets changed")
    unchanged = special == start_special
    print("eco-report: supply nets unchanged on every layer" if unchanged else "eco-report: FAIL, the supply nets differ from the start's")

    # Total length of the edit's nets
    edit_nets = [name for name in changed if name.startswith("eco_")]
    total = sum(sum(nets[name][1].values()) for name in edit_nets)
    print(f"eco-report: {len(edit_nets)} new nets, {total:.0f} um of wire; longest "
          + ", ".join(f"{name} {sum(nets[name][1].values()):.0f} um" for name in
                      sorted(edit_nets, key=lambda name: -sum(nets[name][1].values()))[:3]))

    # Windows of the DRC deck's grid that the rerouted wires cross
    columns, rows = (int(value) for value in arguments.grid.split("x"))
    width, height = (die[2] - die[0]) / units / columns, (die[3] - die[1]) / units / rows
    crossed = defaultdict(set)
    for name in changed:
        for statement in set().union(*nets[name][0].values()) if name in nets else ():
            points = POINT.findall(statement)
            xs = [int(x) / units for x, y in points if x != "*"]
            ys = [int(y) / units for x, y in points if y != "*"]
            if not xs or not ys:
                continue
            for column in range(int(min(xs) // width), int(max(xs) // width) + 1):
                for row in range(int(min(ys) // height), int(max(ys) // height) + 1):
                    crossed[(column, row)].add(name)
    print(f"eco-report: the rerouted wires cross {len(crossed)} of the {columns * rows} windows")
    if arguments.clips:
        drawn = drawn_windows(arguments.clips, columns, rows, width, height)
        held = sorted(window for window in crossed if window in drawn)
        print(f"eco-report: {len(drawn)} windows drawn, {len(held)} of them hold rerouted wires"
              + (": " + ", ".join(f"({c},{r}) {len(crossed[(c, r)])} nets" for c, r in held) if held else ""))
    return 0 if unchanged else 1


if __name__ == "__main__":
    sys.exit(main())
