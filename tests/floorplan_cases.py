#!/usr/bin/env python3
"""Bad inputs that the floorplan and scan target check must fail."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SETTINGS_CASES = Path(__file__).resolve().parent / "cases" / "floorplan"


def ref(inst, pin):
    return f"( {inst} {pin} )"


def remove(text, inst, pin):
    if text.count(" " + ref(inst, pin)) != 1:
        raise RuntimeError(f"{inst}/{pin} is not connected exactly once")
    return text.replace(" " + ref(inst, pin), "", 1)


def add_after(text, anchor_inst, anchor_pin, inst, pin):
    anchor = ref(anchor_inst, anchor_pin)
    if text.count(anchor) != 1:
        raise RuntimeError(f"{anchor_inst}/{anchor_pin} is not connected exactly once")
    return text.replace(anchor, anchor + " " + ref(inst, pin), 1)


def move_component(text, name, x, y):
    pattern = re.compile(r"(^    - " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
    text, count = pattern.subn(lambda found: f"{found.group(1)}{x} {y}{found.group(2)}", text, count=1)
    if count != 1:
        raise RuntimeError(f"component {name} not found")
    return text


def component_at(text, name):
    found = re.search(r"^    - " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not found:
        raise RuntimeError(f"component {name} not found")
    return int(found.group(1)), int(found.group(2)), found.group(3)


def pin_at(text, name):
    pattern = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?\n(?:      .*\n)*?        \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    found = pattern.search(text)
    if not found:
        raise RuntimeError(f"port {name} not found")
    return found


def move_pin(text, name, x, y):
    found = pin_at(text, name)
    return text[:found.start(1)] + f"{x} {y}" + text[found.end(2):]


# Bad copies of the stitched DEF

def pin_on_wrong_edge(text, chains):
    return move_pin(text, "ring_out_valid", 42, 3180)


def request_bits_swapped(text, chains):
    third = pin_at(text, "req_data[3]")
    fourth = pin_at(text, "req_data[4]")
    third_x, fourth_x = third.group(1), fourth.group(1)
    text = move_pin(text, "req_data[3]", fourth_x, third.group(2))
    return move_pin(text, "req_data[4]", third_x, pin_at(text, "req_data[4]").group(2))


def rotated_macro(text, chains):
    x, y, orient = component_at(text, "u_key_mem_1.g_macro.u_sram")
    return text.replace(f"u_key_mem_1.g_macro.u_sram fakeram7_256x256 + FIXED ( {x} {y} ) {orient}",
                        f"u_key_mem_1.g_macro.u_sram fakeram7_256x256 + FIXED ( {x} {y} ) S", 1)


def macro_lifted(text, chains):
    x, y, orient = component_at(text, "u_bucket_mem_0.g_macro.u_sram")
    return text.replace(f"u_bucket_mem_0.g_macro.u_sram fakeram_256x128 + FIXED ( {x} {y} ) {orient}",
                        f"u_bucket_mem_0.g_macro.u_sram fakeram_256x128 + FIXED ( {x} {y + 2160} ) {orient}", 1)


def clock_pin_off_centre(text, chains):
    return move_pin(text, "clk", 100008, pin_at(text, "clk").group(2))


def cell_in_keep_out(text, chains):
    x, y, _ = component_at(text, "u_key_mem_1.g_macro.u_sram")
    flop = chains[5][10][1]
    return move_component(text, flop, x - 540, y + 10800)


def chain_off_balance(text, chains):
    # Move three flops from the middle of chain 2 into chain 3
    moved = [element[1] for element in chains[2][300:303]]
    following = chains[2][303][1]
    before, after = chains[3][300][1], chains[3][301][1]
    text = remove(text, following, "SI")
    text = text.replace(ref(moved[0], "SI"), ref(following, "SI"), 1)
    text = remove(text, after, "SI")
    text = add_after(text, before, "QN", moved[0], "SI")
    return add_after(text, moved[-1], "QN", after, "SI")


def unchained_flop(text, chains):
    flop, following = chains[5][200][1], chains[5][201][1]
    text = remove(text, following, "SI")
    return text.replace(ref(flop, "SI"), ref(following, "SI"), 1)


def missing_lockup_latch(text, chains):
    for chain in chains.values():
        for position, element in enumerate(chain):
            if element[0] == "latch":
                latch, following = element[1], chain[position + 1][1]
                text = remove(text, following, "SI")
                return text.replace(ref(latch, "D"), ref(following, "SI"), 1)
    raise RuntimeError("the chain list has no lockup latch")


def synchronizer_split(text, chains):
    for chain in chains.values():
        for position, element in enumerate(chain):
            if ".second_stage" in element[1] and chain[position + 1][0] == "flop":
                second, following = element[1], chain[position + 1][1]
                text = remove(text, following, "SI")
                return text.replace(ref(second, "SI"), ref(following, "SI"), 1)
    raise RuntimeError("the chain list has no synchronizer")


def signal_on_m8(text, chains):
    found = re.search(r"^    - scan_in\[0\] \( PIN .*?;$", text, re.M | re.S)
    if not found:
        raise RuntimeError("net scan_in[0] not found")
    statement = found.group(0)
    routed = statement[:-1] + "+ ROUTED M8 ( 1000 60000 ) ( 20000 * ) ;"
    return text.replace(statement, routed, 1)


DEF_CASES = [
    ("pin_on_wrong_edge", pin_on_wrong_edge, "pin sides"),
    ("request_bits_swapped", request_bits_swapped, "request pin order"),
    ("rotated_macro", rotated_macro, "macro orientation"),
    ("macro_lifted", macro_lifted, "macro row on the south core edge"),
    ("clock_pin_off_centre", clock_pin_off_centre, "response pins under the central column"),
    ("cell_in_keep_out", cell_in_keep_out, "macro keep-outs"),
    ("chain_off_balance", chain_off_balance, "chain balance"),
    ("unchained_flop", unchained_flop, "every scan flop in one chain"),
    ("missing_lockup_latch", missing_lockup_latch, "lockup latches"),
    ("synchronizer_split", synchronizer_split, "synchronizer stages"),
    ("signal_on_m8", signal_on_m8, "routing layers in the DEF"),
]

SETTINGS_EXPECTED = {
    "low_utilization.tcl": "utilization setting",
    "square_outline.tcl": "aspect setting",
    "signals_on_m8.tcl": "routing layers in the settings",
    "wider_outline.tcl": "frozen outline",
}


def read_chains(path):
    chains = {}
    with open(path) as text:
        text.readline()
        for line in text:
            chain, position, kind, instance, clock, inversion = line.split()
            if kind in ("flop", "latch"):
                chains.setdefault(int(chain), []).append((kind, instance, clock, int(inversion)))
    return chains


def run_check(command, def_file, chains, settings=None):
    environment = dict(os.environ)
    if settings:
        environment["FLOW_SETTINGS"] = str(settings)
    run = subprocess.run(shlex.split(command) + ["--def", str(def_file), "--chains", str(chains)],
                         capture_output=True, text=True, env=environment)
    failed = [line[6:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL  ")]
    return run.returncode, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="check command without --def and --chains")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    good = Path(args.def_file).read_text()
    chains = read_chains(args.chains)
    cases = []

    for name, edit, expected in DEF_CASES:
        bad = out / f"{name}.def"
        bad.write_text(edit(good, chains))
        print(f"floorplan cases: {name}: wrote {bad}", flush=True)
        cases.append((name, expected, run_check(args.check, bad, args.chains)))

    for settings in sorted(SETTINGS_CASES.glob("*.tcl")):
        expected = SETTINGS_EXPECTED.get(settings.name)
        if expected is None:
            print(f"floorplan cases: {settings.name} names no expected failure")
            return 1
        cases.append((settings.stem, expected, run_check(args.check, args.def_file, args.chains, settings)))

    cases.append(("missing_def", "inputs", run_check(args.check, out / "missing.def", args.chains)))

    misses = 0
    for name, expected, (returncode, failed) in cases:
        if returncode != 0 and expected in failed:
            print(f"floorplan cases: {name}: failed as expected on '{expected}' (all failures: {', '.join(failed)})")
        else:
            misses += 1
            print(f"floorplan cases: {name}: MISSED, exit {returncode}, failures: {', '.join(failed) or 'none'}, "
                  f"expected '{expected}'")
    print(f"floorplan cases: {len(cases) - misses} of {len(cases)} bad inputs failed the check as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
