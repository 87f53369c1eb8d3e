#!/usr/bin/env python3
# Compact cell models from Liberty functions

import argparse
import re
import sys
from pathlib import Path

from liberty_cells import inputs_of, outputs_of, read_cells, verilog_expression

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist whose cells are modelled")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--out", required=True, help="Verilog file to write")
arguments = parser.parse_args()

# Find the cells of the netlist
text = Path(arguments.netlist).read_text()
used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))
cells = read_cells(arguments.liberty, used)
missing = used - set(cells)
if missing:
    print(f"atpg cells: no Liberty cell for {', '.join(sorted(missing))}")
    sys.exit(1)

# Expect the flops cut away already, since these models leave out asynchronous clear and preset
flops = sorted(name for name, cell in cells.items() if cell["ff"])
if flops:
    print(f"atpg cells: {arguments.netlist} still holds flops: {', '.join(flops)}")
    sys.exit(1)

# Write each cell as assignments, or as a register for latches and clock gates
modules = []
for name in sorted(cells):
    cell = cells[name]
    inputs, outputs = inputs_of(cell), outputs_of(cell)
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    group = cell["latch"]
    if cell["icg"]:
        enables = [pin for pin in inputs if cell["pins"][pin]["roles"] & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
        clock = [pin for pin in inputs if "clock_gate_clock_pin" in cell["pins"][pin]["roles"]][0]
        lines += ["  reg IQ;", f"  always @(*) if (!{clock}) IQ = {' | '.join(enables)};"]
        for pin in outputs:
            lines.append(f"  assign {pin} = {clock} & IQ;")
    elif group:
        state, complement = group["state"], group["complement"]
        names = inputs + [state]
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        lines.append(f"  always @(*) if ({verilog_expression(group['enable'], names)}) "
                     f"{state} = {verilog_expression(group['data_in'], names)};")
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'], names + [complement])};")
    else:
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'], inputs)};")
    lines.append("endmodule")
    modules.append("\n".join(lines))
Path(arguments.out).write_text("\n\n".join(modules) + "\n")
print(f"atpg cells: {len(cells)} cells written to {arguments.out}")
