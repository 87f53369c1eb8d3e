#!/usr/bin/env python3
"""Metal-only edit on a synthesized netlist"""

import argparse
import re
import sys

# Instances as synthesis writes them, one pin a line, or as the layout writes them, pins from the first line on
INSTANCE = re.compile(r"^ {1,2}(\w+) (\\\S+ |\S+) \(((?:\s*\.\w+\([^()]*\),?)*)\s*\);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


# Read the spare cell types from the flow's settings
def spare_masters(settings):
    text = open(settings).read()
    mix = re.search(r"set spare_mix \{([^}]*)\}", text)
    if not mix:
        sys.exit(f"eco: no spare_mix in {settings}")
    masters = {}
    for line in mix.group(1).strip().splitlines():
        kind, master, count = line.split()
        masters[kind] = master
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True,
                        help="netlist of the start layout; spare cells that it lacks are added, as in its synthesis")
    parser.add_argument("--edits", required=True, help="the edit's list of connections")
    parser.add_argument("--settings", required=True, help="flow settings with the spare mix")
    parser.add_argument("--out", required=True, help="edited netlist")
    args = parser.parse_args()
    text = open(args.synth).read()
    masters = spare_masters(args.settings)

    # Read every instance with its pins
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        instances[name.strip().lstrip("\\")] = (master, name, dict(PIN.findall(body)), match.span())
    if not instances:
        sys.exit(f"eco: no instance read from {args.synth}")
    print(f"eco: {len(instances)} instances in {args.synth}")

    def pin_net(cell, pin):
        if cell not in instances or pin not in instances[cell][2]:
            sys.exit(f"eco: {args.synth} has no pin {cell}/{pin}")
        return instances[cell][2][pin]

    def loads(net):
        return [(cell, pin) for cell, (master, name, pins, span) in instances.items()
                for pin, connected in pins.items() if connected == net and pin not in OUTPUTS]

    # Read the list, resolving every signal before any pin moves
    moves = {}
    added = {}
    new_nets = set()
    for number, line in enumerate(open(args.edits), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"eco: {args.edits}:{number}: unreadable line '{line}'")
        if words[0] == "revision":
            pair, value = words[1], int(words[2])
            source, target = ("low", "high") if value else ("high", "low")
            source_pin, target_pin = ("L", "H") if value else ("H", "L")
            target_net = pin_net(f"{pair}.u_{target}", target_pin)
            pair_loads = loads(pin_net(f"{pair}.u_{source}", source_pin))
            if not pair_loads:
                sys.exit(f"eco: the {source} tie of {pair} drives nothing")
            for cell, pin in pair_loads:
                moves.setdefault(cell, {})[pin] = target_net
            print(f"eco: revision bit {pair} set to {value}, {len(pair_loads)} loads moved to its {target} tie")
            continue
        cell, pin, signal = words
        if "/" in signal:
            net = pin_net(*signal.rsplit("/", 1))
        else:
            net = signal
            new_nets.add(net)
        if cell.startswith("spare_") and cell not in instances:
            kind = re.fullmatch(r"spare_\d+_([a-z0-9]+)_\d+", cell)
            if not kind or kind.group(1) not in masters:
                sys.exit(f"eco: {args.edits}:{number}: {cell} is no spare of the mix")
            added.setdefault(cell, (masters[kind.group(1)], {}))[1][pin] = net
        else:
            if cell not in instances:
                sys.exit(f"eco: {args.synth} has no instance {cell}")
            moves.setdefault(cell, {})[pin] = net

    # Rewrite the moved pins, from the end so that earlier offsets hold
    for cell in sorted(moves, key=lambda cell: instances[cell][3][0], reverse=True):
        master, name, pins, (start, end) = instances[cell]
        pins = dict(pins, **moves[cell])
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        text = text[:start] + f"  {master} {name} (\n{body}\n  );\n" + text[end:]

    # Add the spare cells' copies at the end of the module, and the new wires ahead of the first instance
    lines = []
    for cell, (master, pins) in added.items():
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {cell} (\n{body}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    first = INSTANCE.search(text).start()
    text = text[:first] + "".join(f"  wire {net};\n" for net in sorted(new_nets)) + text[first:]
    with open(args.out, "w") as output:
        output.write(text)
    print(f"eco: {args.out} written, {sum(len(pins) for pins in moves.values())} pins moved, {len(added)} spare cells added")


if __name__ == "__main__":
    main()
