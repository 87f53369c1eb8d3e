#!/usr/bin/env python3
# Chain list without the flops of one register

import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_flop.py CHAIN_LIST REGISTER SHORT_LIST")
source, register, short = sys.argv[1:]

# Leave out every flop of the register and number the rest of its chain anew
with open(source) as file:
    header = file.readline()
    rows = [line.split() for line in file if line.strip()]
kept = []
dropped = []
shift = {}
for chain, position, kind, instance, clock, inversion in rows:
    name = instance.replace("\\", "")
    if kind == "flop" and (name.startswith(register + "$") or name.startswith(register + "[")):
        dropped.append(name)
        shift[chain] = shift.get(chain, 0) + 1
        continue
    kept.append((chain, int(position) - shift.get(chain, 0), kind, instance, clock, inversion))

# Exit 2 where the list has no such flop, so that the caller can tell a skip from an error
if not dropped:
    print(f"drop_flop: no flop of {register} in {source}")
    sys.exit(2)
with open(short, "w") as file:
    file.write(header)
    for chain, position, kind, instance, clock, inversion in kept:
        file.write(f"{chain:<5} {position:<8} {kind:<5} {instance:<60} {clock:<9} {inversion}\n")
print(f"drop_flop: {', '.join(dropped)} left out of {short}")
