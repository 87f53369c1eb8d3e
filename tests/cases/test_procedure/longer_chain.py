#!/usr/bin/env python3
# Test note with one chain of a part a flop longer

import difflib
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: longer_chain.py NOTE PART PATCH")
note, part, patch = sys.argv[1:]
lines = Path(note).read_text().splitlines(keepends=True)

# Lengthen chain 6 and the flop total in the part's generated block
chain = "6"
inside = False
changed = []
longer = list(lines)
for number, line in enumerate(lines):
    if line.startswith(f".. begin generated chain tables of {part}:"):
        inside = True
    elif line.startswith(f".. end generated chain tables of {part}"):
        inside = False
    elif inside:
        row = re.match(rf"({chain}\s+)(\d+)(\s)", line)
        total = re.match(r"(Flops in the chains\s+)([\d,]+)", line)
        if row:
            longer[number] = line.replace(row.group(0), f"{row.group(1)}{int(row.group(2)) + 1:<{len(row.group(2))}}{row.group(3)}", 1)
            changed.append(f"chain {chain} of {row.group(2)} flops")
        elif total:
            flops = int(total.group(2).replace(",", ""))
            longer[number] = line.replace(total.group(0), f"{total.group(1)}{flops + 1:,}", 1)
            changed.append(f"the total of {total.group(2)}")
if len(changed) != 2:
    sys.exit(f"longer_chain: {note} has no chain {chain} and flop total of {part} to change")

Path(patch).write_text(f"The test note with chain {chain} of {part} one flop longer\n\n" +
                       "".join(difflib.unified_diff(lines, longer, f"a/{note}", f"b/{note}")))
print(f"longer_chain: {' and '.join(changed)} of {part} one higher in {patch}")
