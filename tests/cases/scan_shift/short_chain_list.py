#!/usr/bin/env python3
# Chain list with one flop left out of chain 3

import sys

if len(sys.argv) != 3:
    sys.exit("usage: short_chain_list.py CHAIN_LIST MUTANT")
source, mutant = sys.argv[1:]

# Drop the flop at position 200 and number the rest of the chain anew
chain, dropped = "3", 200
removed = None
lines = []
with open(source) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 6 and fields[0] == chain and fields[1].isdigit():
            position = int(fields[1])
            if position == dropped and fields[2] == "flop":
                removed = fields[3]
                continue
            if removed and position > dropped:
                line = line.replace(f"{chain:<5} {fields[1]:<8}", f"{chain:<5} {position - 1:<8}", 1)
        lines.append(line)
if not removed:
    sys.exit(f"short_chain_list: no flop at position {dropped} of chain {chain} in {source}")
with open(mutant, "w") as file:
    file.writelines(lines)
print(f"short_chain_list: {removed} left out of chain {chain} in {mutant}")
