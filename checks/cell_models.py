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

# Keep only the conditional timing checks of a scan flop's pin where the kit's model has both
# Each of D, SE and SI has conditional checks that cover every state in which that pin is selected (D with SE low,
# SI with SE high, SE where D and SI differ), and the kit adds an unconditional check of the same pin besides. That
# one fires on a pin that the flop ignores: in the 850 MHz part's BIST procedure with SS delays (run 65) the lockup
# latch on ring_clk changed the SI of the first clk flop of chain 1 21 ps before its clock edge with SE low.
def conditional_only(module):
    name = re.match(r"module (\w+)", module)
    if not name or not name.group(1).startswith(("SDFH", "SDFL")):
        return module, 0
    pins = set(re.findall(r"\$setuphold \(posedge CLK &&& \w+, (?:pos|neg)edge (\w+) &&&", module))
    kept = []
    dropped = 0
    for line in module.split("\n"):
        pin = re.search(r"\$setuphold \(posedge CLK, (?:pos|neg)edge (\w+),", line)
        if pin and pin.group(1) in pins:
            dropped += 1
            continue
        kept.append(line)
    return "\n".join(kept), dropped

parts = re.split(r"(?=^module )", text, flags=re.M)
dropped = 0
for index, part in enumerate(parts):
    parts[index], count = conditional_only(part)
    dropped += count
text = "".join(parts)
if dropped < 20:
    sys.exit(f"cell models: only {dropped} unconditional scan flop checks found to take out")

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
      f"{arguments.clock_to_q} ns, {dropped} unconditional scan flop checks taken out, written to {arguments.out}")
