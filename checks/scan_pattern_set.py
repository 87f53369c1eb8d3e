#!/usr/bin/env python3
# Compacted scan pattern set and its tester file

import argparse
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="model of the fault simulator, macros unknown")
parser.add_argument("--names", required=True, help="fault, port and flop names of the model")
parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
parser.add_argument("--simulator", required=True, help="fault simulator")
parser.add_argument("--random-rows", required=True, help="random patterns that were first to detect a fault")
parser.add_argument("--topoff", nargs="+", required=True, help="folders of the solver runs")
parser.add_argument("--coverage", nargs="+", required=True, help="status files of the coverage run, joined")
parser.add_argument("--seed", type=int, default=1, help="seed of the fill of merged cubes")
parser.add_argument("--shift-mhz", type=float, default=100.0, help="shift frequency of the test time")
parser.add_argument("--capture-cycles", type=int, default=1, help="cycles of one capture")
parser.add_argument("--launch", help="clock of a launch-on-capture set, which pulses twice in capture")
parser.add_argument("--launch-period-ps", type=int, help="time from the launch pulse to the capture pulse")
parser.add_argument("--out", required=True, help="folder to write")
parser.add_argument("--title", default="", help="line naming the run")
arguments = parser.parse_args()
start = time.time()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
if arguments.launch and not arguments.launch_period_ps:
    parser.error("--launch needs --launch-period-ps")


def fail(text):
    print(f"pattern-set: {text}")
    print("pattern-set: FAIL")
    sys.exit(1)


def say(text):
    print(f"pattern-set: {text}, {time.time() - start:.0f} s", flush=True)


# Simulate rows from scratch and return the status and first detecting row of every fault
def simulate(label, rows, extra=()):
    applied = out / f"{label}.rows"
    applied.write_text("".join(row + "\n" for row in rows))
    status, first = out / f"{label}.status", out / f"{label}.first"
    run = subprocess.run([arguments.simulator, "--model", arguments.model, "--apply", str(applied), "--status",
                          str(status), "--first", str(first)] + (["--launch"] if arguments.launch else []) + list(extra),
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"the simulator failed on {label}: {run.stdout[-500:]}")
    return status.read_text().strip(), [int(line) for line in first.read_text().split()]


# Read the random rows, the solver's filled patterns and its cubes
random_rows = [line for line in Path(arguments.random_rows).read_text().splitlines() if line]
solver_rows, cubes = [], []
for folder in map(Path, arguments.topoff):
    numbers = sorted(int(re.search(r"_(\d+)\.txt$", path.name).group(1)) for path in folder.glob("patterns_*.txt"))
    for number in numbers:
        solver_rows += [line for line in (folder / f"patterns_{number}.txt").read_text().splitlines() if line]
        cube_file = folder / f"cubes_{number}.txt"
        if not cube_file.is_file():
            fail(f"no cubes for batch {number} in {folder}")
        for line in cube_file.read_text().splitlines():
            index, cube = line.split()
            cubes.append((int(index), cube))
width = len((random_rows or solver_rows)[0])
if any(len(row) != width for row in random_rows + solver_rows) or any(len(cube) != width for _, cube in cubes):
    fail("the rows and cubes have different widths")
if len(cubes) != len(solver_rows):
    fail(f"{len(cubes)} cubes for {len(solver_rows)} solver patterns")
say(f"{len(random_rows)} random patterns, {len(solver_rows)} solver patterns, {width} bits each")

# Merge cubes whose care bits agree, largest first, each into the first merged cube that takes it
care_bits = [width - cube.count("-") for _, cube in cubes]
merged = []
for order in sorted(range(len(cubes)), key=lambda item: -care_bits[item]):
    index, cube = cubes[order]
    care = int(cube.replace("0", "1").replace("-", "0"), 2)
    value = int(cube.replace("-", "0"), 2)
    for entry in merged:
        if not (entry[0] & care & (entry[1] ^ value)):
            entry[0] |= care
            entry[1] |= value
            entry[2].append(index)
            break
    else:
        merged.append([care, value, [index]])
fill = random.Random(arguments.seed)
merged_rows = []
for care, value, _ in merged:
    filled = (value & care) | (fill.getrandbits(width) & ~care)
    merged_rows.append(format(filled, f"0{width}b"))
say(f"{len(cubes)} cubes of {min(care_bits, default=0)} to {max(care_bits, default=0)} care bits "
    f"merged into {len(merged)} patterns")

# Check that every merged pattern still detects the faults of its cubes under a new fill
status, _ = simulate("merged", merged_rows)
missed = [index for _, _, indices in merged for index in indices if status[index] != "D"]
if missed:
    fail(f"{len(missed)} targeted faults are not detected by their merged patterns, first fault {missed[0]}")
say(f"every one of the {len(cubes)} targeted faults is detected by its merged pattern")

# Compact by fault simulation in reverse order, then forward, dropping every pattern first to detect nothing
candidates = solver_rows + random_rows + merged_rows
kinds = ["solver"] * len(solver_rows) + ["random"] * len(random_rows) + ["merged"] * len(merged_rows)
kept = list(range(len(candidates)))
for number, backward in enumerate([True, False, True]):
    trial = kept[::-1] if backward else kept
    _, first = simulate(f"compact_{number}", [candidates[item] for item in trial])
    useful = {pattern for pattern in first if pattern >= 0}
    kept = sorted(trial[pattern] for pattern in useful)
    say(f"pass {number + 1} {'in reverse order' if backward else 'forward'}: {len(trial)} patterns, {len(kept)} kept")

# Put the merged patterns first, so that each job of the simulation starts with the deterministic ones
kept.sort(key=lambda item: ({"merged": 0, "solver": 1, "random": 2}[kinds[item]], item))
final_rows = [candidates[item] for item in kept]
final_kinds = Counter(kinds[item] for item in kept)

# Grade the final set from scratch, dumping every pattern's loads, inputs and expected values
dump, xcount = out / "expected.txt", out / "xcount.txt"
final_status, final_first = simulate("final", final_rows, ["--all", "--dump", str(dump), "--dump-count",
                                                           str(len(final_rows)), "--xcount", str(xcount)])
(out / "final.rows").replace(out / "patterns.rows")
coverage = None
for path in arguments.coverage:
    part = Path(path).read_text().strip()
    if len(part) != len(final_status):
        fail(f"{path} holds {len(part)} results for {len(final_status)} faults")
    coverage = part if coverage is None else "".join("D" if "D" in pair else pair[0] for pair in zip(coverage, part))
lost = [index for index, (before, after) in enumerate(zip(coverage, final_status)) if before == "D" and after != "D"]
if lost:
    fail(f"the final set misses {len(lost)} faults that the coverage run detected, first fault {lost[0]}")
detected_before, detected = coverage.count("D"), final_status.count("D")
(out / "status.txt").write_text(final_status + "\n")
(out / "first.txt").write_text("".join(f"{pattern}\n" for pattern in final_first))
say(f"the final {len(final_rows)} patterns detect {detected} faults, the coverage run {detected_before}")

# Read the ports, flops and chains for the tester file
ports, flop_place = {}, []
for line in Path(arguments.names).read_text().splitlines():
    words = line.split()
    if words[0] == "port":
        ports[int(words[1])] = words[2]
    elif words[0] == "flop":
        flop_place.append((int(words[1]), int(words[2])))
index_of = {place: index for index, place in enumerate(flop_place)}
chains, out_inversion = defaultdict(list), {}
for line in Path(arguments.chains).read_text().splitlines()[1:]:
    chain, position, kind, _, _, inversion = line.split()
    if kind == "flop":
        chains[int(chain)].append((index_of[(int(chain), int(position))], int(inversion)))
    elif kind == "out":
        out_inversion[int(chain)] = int(inversion)
chain_numbers = sorted(chains)
longest = max(len(flops) for flops in chains.values())

text = dump.read_text().splitlines()
input_names = [ports.get(int(net), f"${net}") for net in text[0].split()[1:]]
output_names = [ports.get(int(net), f"${net}") for net in text[1].split()[1:]]
patterns = []
for line in text[3:]:
    key, _, value = line.partition(" ")
    if key == "pattern":
        patterns.append({})
    else:
        patterns[-1][key] = value
if len(patterns) != len(final_rows):
    fail(f"{len(patterns)} patterns dumped for {len(final_rows)} simulated")


# The model's flop state is the complement of the scan input, and the chain list gives the inversion on top
def scan_level(bit, inversion):
    return "x" if bit == "x" else str(int(bit) ^ 1 ^ inversion)


def load_string(pattern, chain):
    flops = chains[chain]
    return "0" * (longest - len(flops)) + "".join(scan_level(pattern["load"][index], inversion)
                                                  for index, inversion in reversed(flops))


def unload_strings(pattern, chain):
    flops = chains[chain]
    bits = [scan_level(pattern["capture"][index], inversion ^ out_inversion[chain])
            for index, inversion in reversed(flops)]
    bits += ["x"] * (longest - len(flops))
    return "".join("0" if bit == "x" else bit for bit in bits), "".join("0" if bit == "x" else "1" for bit in bits)


tester = out / "kvs_slice.patterns"
with open(tester, "w") as file:
    kind = "launch-on-capture transition" if arguments.launch else "stuck-at"
    file.write(f"# kvs_slice {kind} scan patterns, written by checks/scan_pattern_set.py\n")
    if arguments.title:
        file.write(f"# {arguments.title}\n")
    file.write("# Loads are scan_in levels and unloads scan_out levels, both with every chain's inversion applied, first\n"
               "# bit first in time. Every load takes the longest chain's shifts, so a shorter chain's load begins with\n"
               "# filler 0s. The unload of a pattern is shifted out during the next load, and its mask is 1 where the\n")
    if arguments.launch:
        file.write(f"# level is known and must be compared. In capture, scan_en is 0 and {arguments.launch} gets the two\n"
                   f"# pulses of the capture_pulses line, launch then capture, {arguments.launch_period_ps} ps apart, while the\n"
                   "# other clocks get none. The other inputs hold the levels given, in the order of the inputs line, from\n"
                   "# before the launch until after the capture. Outputs are not compared, so every expected output is x.\n")
    else:
        file.write("# level is known and must be compared. In capture, scan_en is 0, the clocks get one pulse each and the\n"
                   "# other inputs hold the levels given, in the order of the inputs line. Expected outputs use x for unknown.\n")
    file.write(f"shift_cycles {longest}\n")
    if arguments.launch:
        file.write(f"capture_pulses {arguments.launch} launch capture\n")
        file.write(f"capture_period_ps {arguments.launch_period_ps}\n")
    for chain in chain_numbers:
        file.write(f"chain {chain} flops {len(chains[chain])} scan_out_inversion {out_inversion[chain]}\n")
    file.write("inputs " + " ".join(input_names) + "\n")
    file.write("outputs " + " ".join(output_names) + "\n")
    file.write(f"patterns {len(patterns)}\n")
    for number, pattern in enumerate(patterns):
        file.write(f"pattern {number}\n")
        for chain in chain_numbers:
            file.write(f"load {chain} {load_string(pattern, chain)}\n")
        file.write(f"capture_inputs {pattern['apply']}\n")
        file.write(f"expect_outputs {pattern['strobe']}\n")
        for chain in chain_numbers:
            levels, mask = unload_strings(pattern, chain)
            file.write(f"unload {chain} {levels} {mask}\n")

# Report the set, its test time and the unknowns at capture
cycles = len(patterns) * (longest + arguments.capture_cycles) + longest
milliseconds = cycles / (arguments.shift_mhz * 1e3)
compared = sum(mask.count("1") for pattern in patterns for chain in chain_numbers
               for mask in [unload_strings(pattern, chain)[1]])
numbers = {}
for line in xcount.read_text().splitlines():
    words = line.split()
    numbers.setdefault(words[0], []).append(words[1:])
x_captured, x_outputs = map(int, numbers["unknown"][0])
observed_flops, observed_outputs = map(int, numbers["observed"][0])
flop_names = [line.split()[3] for line in Path(arguments.names).read_text().splitlines() if line.startswith("flop ")]
lines = []
if arguments.title:
    lines.append(f"# {arguments.title}")
lines += [
    f"patterns                        {len(patterns)}",
    f"  merged solver cubes           {final_kinds['merged']} of {len(merged)}",
    f"  solver patterns as filled     {final_kinds['solver']} of {len(solver_rows)}",
    f"  random patterns               {final_kinds['random']} of {len(random_rows)}",
    f"cubes merged                    {len(cubes)} into {len(merged)}",
    f"faults detected                 {detected} of {len(final_status)}, coverage run {detected_before}",
    f"fault coverage                  {100.0 * detected / len(final_status):.2f}%",
    f"shift cycles per load           {longest}",
    f"test cycles                     {cycles} = {len(patterns)} x ({longest} + {arguments.capture_cycles}) + {longest}",
    f"test time at {arguments.shift_mhz:g} MHz             {milliseconds:.3f} ms",
    f"unload bits compared            {compared} of {len(patterns) * observed_flops}",
    f"unknown captured bits           {x_captured} of {len(patterns) * observed_flops}",
    "outputs                         not compared" if arguments.launch else
    f"unknown output bits             {x_outputs} of {len(patterns) * observed_outputs}",
]
for name, captured, output in numbers.get("source", []):
    if int(captured) or int(output):
        lines.append(f"  from {name:<26}{captured} captured, {output} output")
worst = sorted(((int(count), int(flop)) for flop, count in numbers.get("flop", [])), reverse=True)
units = Counter(".".join(flop_names[flop].split(".")[:2]) for _, flop in worst)
lines.append(f"flops capturing an unknown      {len(worst)}")
for unit, count in units.most_common(8):
    lines.append(f"  {unit:<30}{count}")
lines.append(f"tester file                     {tester}")
(out / "report.txt").write_text("\n".join(lines) + "\n")
for line in lines:
    print(f"pattern-set: {line}")
print(f"pattern-set: PASS, {len(patterns)} patterns, {milliseconds:.3f} ms at {arguments.shift_mhz:g} MHz, "
      f"{time.time() - start:.0f} s")
