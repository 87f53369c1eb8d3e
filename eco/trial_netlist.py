#!/usr/bin/env python3
"""Trial ECO on the synthesized netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n((?:    \.\w+\([^()]*\),?\n)*)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# The edit of eco/trial.tcl on the start's synthesis, which the equivalence check compares with the changed layout
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--out", required=True, help="edited netlist")
    args = parser.parse_args()
    text = open(args.synth).read()

    # Read every instance with its pins
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        instances[name.strip()] = (master, dict(PIN.findall(body)), match.span())
    if not instances:
        sys.exit(f"eco: no instance read from {args.synth}")
    print(f"eco: {len(instances)} instances in {args.synth}")

    def pin_net(name, pin):
        if name not in instances or pin not in instances[name][1]:
            sys.exit(f"eco: {args.synth} has no pin {name}/{pin}")
        return instances[name][1][pin]

    def loads(net, driver):
        return [(name, pin) for name, (master, pins, span) in instances.items()
                if name != driver for pin, connected in pins.items() if connected == net]

    def register(prefix):
        for name, (master, pins, span) in instances.items():
            if name.lstrip("\\").startswith(prefix) and "CLK" in pins:
                return name
        sys.exit(f"eco: no register named {prefix}")

    moves = {}

    # Move the loads of revision bit 1 from its low tie to its high one
    low = r"\u_core.u_counters.u_id_1.u_low"
    high_net = pin_net(r"\u_core.u_counters.u_id_1.u_high", "H")
    revision_loads = loads(pin_net(low, "L"), low)
    if not revision_loads:
        sys.exit("eco: the low tie of revision bit 1 drives nothing")
    for name, pin in revision_loads:
        moves.setdefault(name, {})[pin] = high_net
        print(f"eco: {name}/{pin} moved to {high_net}")

    # Read the registered parity of the two low snapshot bits in ID bit 7
    low_bit = register("u_core.u_counters.snapshot[0]")
    high_bit = register("u_core.u_counters.snapshot[1]")
    id_7 = r"\u_core.u_counters.u_id_7.u_low"
    readers = loads(pin_net(id_7, "L"), id_7)
    if not readers:
        sys.exit("eco: the low tie of ID bit 7 drives nothing")
    for name, pin in readers:
        moves.setdefault(name, {})[pin] = "eco_parity"
        print(f"eco: {name}/{pin} moved to eco_parity")
    added = [
        ("XOR2x1_ASAP7_75t_R", "spare_03_xor2_0",
         {"A": pin_net(low_bit, "QN"), "B": pin_net(high_bit, "QN"), "Y": "eco_parity_d"}),
        ("DFFHQNx1_ASAP7_75t_R", "spare_03_flop_0",
         {"CLK": pin_net(low_bit, "CLK"), "D": "eco_parity_d", "QN": "eco_parity_n"}),
        ("INVx2_ASAP7_75t_R", "spare_03_inv_0", {"A": "eco_parity_n", "Y": "eco_parity"}),
    ]

    # Rewrite the moved pins, from the end so that earlier offsets hold
    for name in sorted(moves, key=lambda name: instances[name][2][0], reverse=True):
        master, pins, (start, end) = instances[name]
        pins = dict(pins, **moves[name])
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        text = text[:start] + f"  {master} {name}{' ' if name.startswith(chr(92)) else ''} (\n{body}\n  );\n" + text[end:]

    # Add the spare cells' copies at the end of the module, and their wires ahead of the first instance
    lines = []
    for master, name, pins in added:
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} (\n{body}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    first = INSTANCE.search(text).start()
    text = text[:first] + "  wire eco_parity_d;\n  wire eco_parity_n;\n  wire eco_parity;\n" + text[first:]
    with open(args.out, "w") as output:
        output.write(text)
    print(f"eco: {args.out} written, {sum(len(pins) for pins in moves.values())} pins moved, {len(added)} cells added")


if __name__ == "__main__":
    main()
