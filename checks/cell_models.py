#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True, help="file to write")
parser.add_argument("--clock-to-q", default="0.01", help="flop and latch output delay in ns")
arguments = parser.parse_args()

kit = Path(arguments.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if missing or len(sources) < 6:
    sys.exit(f"cell models: kit files missing in {kit}: {' '.join(missing) or 'no RVT models'}")

# Delay the flop and latch outputs, so that a flop behind a gated or buffered clock
# still samples the old value of a flop on the ungated clock in a zero-delay netlist.
text = ""
for path in sources:
    source = path.read_text()
    source, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                              rf"\1buf #({arguments.clock_to_q}) (\2, \3);", source, flags=re.M)
    if "SEQ" in path.name and delayed < 20:
        sys.exit(f"cell models: only {delayed} flop and latch outputs found in {path}")
    text += f"// from {path.name}\n{source}\n"

# Copy every module for the low and super-low threshold flavours
modules = re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, flags=re.M)
if not modules:
    sys.exit("cell models: no modules read")
output = text
for flavour in ("L", "SL"):
    output += f"\n// {flavour} flavour\n" + re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}",
                                                   text, flags=re.M)

Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(output)
print(f"cell models: {len(modules)} cells in three flavours, outputs of flops and latches delayed "
      f"{arguments.clock_to_q} ns, written to {arguments.out}")
