#!/usr/bin/env python3
# Connections of an edit list written into a DEF

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("edits", help="edit list: CELL PIN SIGNAL and revision PAIR VALUE lines")
parser.add_argument("--out", required=True, help="DEF to write")
parser.add_argument("--title", help="first comment line of the DEF written, in place of the source's own")
parser.add_argument("--leave", nargs="*", default=[], help="connections CELL/PIN of the list to leave as they are")
arguments = parser.parse_args()


def say(text):
    print(f"apply-edits: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Split a net statement's first lines into its name, its connections and the rest
def split_statement(text):
    words = text.split(None, 2)
    rest = words[2] if len(words) > 2 else ""
    found = re.search(r"(^|\s)[+;]", rest)
    cut = found.start() if found else len(rest)
    return words[1], CONNECTION.findall(rest[:cut]), rest[cut:].strip()


def complete(text):
    words = text.split(None, 2)
    return len(words) > 2 and re.search(r"(^|\s)[+;]", words[2]) is not None


# Read the connections of every net
nets = {}
pin_net = {}
spelling = {}
with open(arguments.def_file, errors="replace") as file:
    in_nets = False
    head = None
    for line in file:
        stripped = line.strip()
        if not in_nets:
            in_nets = re.match(r"NETS \d+ ;", stripped) is not None
            continue
        if stripped == "END NETS":
            break
        if head is None and not stripped.startswith("- "):
            continue
        head = stripped if head is None else f"{head} {stripped}"
        if complete(head):
            name, pins, _ = split_statement(head)
            nets[name] = [(plain(cell), pin) for cell, pin in pins]
            for cell, pin in pins:
                spelling[plain(cell)] = cell
                pin_net[plain(cell), pin] = name
            head = None
if not nets:
    sys.exit(f"apply-edits: no nets in {arguments.def_file}")
say(f"{len(nets)} nets read from {arguments.def_file}")


def move(pin, target):
    source = pin_net.pop(pin, None)
    if source is not None:
        nets[source].remove(pin)
    nets.setdefault(target, []).append(pin)
    pin_net[pin] = target


# Apply the list in its order
changed = set()
added = []
leave = {tuple(item.split("/", 1)) for item in arguments.leave}
for number, line in enumerate(Path(arguments.edits).read_text().splitlines(), start=1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 3:
        sys.exit(f"apply-edits: {arguments.edits}:{number}: unreadable line")
    if words[0] == "revision":
        pair, value = words[1], words[2]
        high, low = (f"{pair}.u_high", "H"), (f"{pair}.u_low", "L")
        if high not in pin_net or low not in pin_net:
            sys.exit(f"apply-edits: {arguments.edits}:{number}: no nets on the pair {pair}")
        target = pin_net[high if value == "1" else low]
        for pin in [pin for tie in (high, low) for pin in nets[pin_net[tie]] if pin not in (high, low)]:
            changed.update((pin_net[pin], target))
            move(pin, target)
        continue
    cell, pin, signal = words
    if (cell, pin) in leave:
        continue
    if "/" in signal:
        source = tuple(signal.rsplit("/", 1))
        if source not in pin_net:
            sys.exit(f"apply-edits: {arguments.edits}:{number}: {signal} is on no net")
        target = pin_net[source]
    else:
        target = signal
        if target not in nets:
            added.append(target)
    if (cell, pin) in pin_net:
        changed.add(pin_net[cell, pin])
    changed.add(target)
    spelling.setdefault(cell, cell)
    move((cell, pin), target)
say(f"{len(changed)} nets changed, {len(added)} added")


# Write a net's connections six to a line
def connections(name):
    items = [f"( {spelling.get(cell, cell)} {pin} )" for cell, pin in nets[name]]
    return "\n      ".join(" ".join(items[index:index + 6]) for index in range(0, len(items), 6))


# Copy the DEF with the changed nets' connections rewritten and the new nets added
with open(arguments.def_file, errors="replace") as file, open(arguments.out, "w") as out:
    if arguments.title:
        out.write(f"# {arguments.title}\n")
        left = f" --leave {' '.join(arguments.leave)}" if arguments.leave else ""
        out.write(f"# Made from {Path(arguments.def_file).name} and {Path(arguments.edits).name} "
                  f"by tests/cases/spares/apply_edits.py{left}\n")
    in_nets = False
    head = []
    for line in file:
        stripped = line.strip()
        if arguments.title and stripped.startswith("#") and not in_nets:
            continue
        if not in_nets:
            found = re.match(r"NETS (\d+) ;", stripped)
            if found:
                in_nets = True
                line = f"NETS {int(found.group(1)) + len(added)} ;\n"
            out.write(line)
            continue
        if stripped == "END NETS":
            for name in added:
                out.write(f"    - {name} {connections(name)} + USE SIGNAL ;\n")
            out.write(line)
            in_nets = False
            continue
        if not head and not stripped.startswith("- "):
            out.write(line)
            continue
        head.append(line)
        text = " ".join(part.strip() for part in head)
        if not complete(text):
            continue
        name, _, rest = split_statement(text)
        if name in changed:
            out.write(f"    - {name} {connections(name)} {rest}".rstrip() + "\n")
        else:
            out.writelines(head)
        head = []
say(f"wrote {arguments.out}")
