#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep each removed output as a wire, so its drivers stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    inputs = os.path.join(args.folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # Copy the netlist without the ports that the reference lacks
    with open(args.netlist) as file:
        netlist = drop_ports(file.read(), args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as file:
        file.write(netlist)
    print(f"equiv: {args.netlist} copied to {inputs}/net.v without {', '.join(args.remove_port)}")

    with open(args.design) as file:
        clocks = [clock["port"] for clock in json.load(file).get("clocks", [])]
    if not clocks:
        fail(f"{args.design} names no clock")

    libraries = []
    for library in args.lib:
        path = os.path.realpath(library)
        if not os.path.isfile(path):
            fail(f"no library {library}")
        libraries.append(path)

    constants = {}
    for constant in args.constant:
        name, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {constant} is not NAME=0 or NAME=1")
        constants[name] = value

    # The netlist is free to power up in any state of the RTL, and both share the macros' pins.
    # Several clocks need control_rule off, so glitches and crossings are left to timing sign-off.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    ]
    # The macro bypass's shadow registers have no reset, so both sides start from their resets, held long
    # enough for every synchronizer and the bucket clear's first rows.
    if args.reset:
        lines += [
            "reset: {" + ", ".join(f"{name}: {value}" for name, value in (r.split("=") for r in args.reset)) + "}",
            f"reset_cycles: {args.reset_cycles}",
        ]
    # The stages of synthesis guide the search for the relation between the registers
    if args.hints:
        if not os.path.isfile(os.path.join(args.folder, args.hints, "hints.lec")):
            fail(f"no hints.lec in {args.hints}")
        lines.append(f"hints: ['{args.hints}']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"equiv: job {args.folder}/job.yaml, clocks {' '.join(clocks)}, held {' '.join(args.constant)}")


def read_verdict(args):
    path = os.path.join(args.folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as file:
        report = json.load(file)
    verdict = report.get("verdict", "none")
    wall = report.get("resources", {}).get("wall_s") or 0
    print(f"equiv: {verdict} (exit {report.get('exit_code')}) in {wall:.0f} s")
    print(f"equiv: {report.get('claim') or report.get('why')}")
    for difference in report.get("comparison", {}).get("differences", [])[:5]:
        print(f"equiv: differs at {difference.get('golden')} in frame {difference.get('frames')}")

    # Trust the verdict only where the exit status and the report agree
    if report.get("exit_code") != args.status:
        fail(f"the report gives exit {report.get('exit_code')}, the run ended with {args.status}")
    if args.status != args.expect_status or verdict != args.expect:
        fail(f"expected {args.expect} (exit {args.expect_status}), got {verdict} (exit {args.status})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

job = commands.add_parser("job")
job.add_argument("--netlist", required=True)
job.add_argument("--folder", required=True)
job.add_argument("--top", required=True)
job.add_argument("--design", required=True)
job.add_argument("--lib", action="append", default=[])
job.add_argument("--remove-port", action="append", default=[])
job.add_argument("--constant", action="append", default=[])
job.add_argument("--threads", type=int, default=8)
job.add_argument("--budget", type=int, default=900)
job.add_argument("--reset", action="append", default=[], help="reset held at the start, NAME=0|1")
job.add_argument("--reset-cycles", type=int, default=80)
job.add_argument("--hints", help="folder of synthesis stages, below the job's folder")

verdict = commands.add_parser("verdict")
verdict.add_argument("--folder", required=True)
verdict.add_argument("--status", type=int, required=True)
verdict.add_argument("--expect", default="EQUIVALENT")
verdict.add_argument("--expect-status", type=int, default=0)

args = parser.parse_args()
if args.command == "job":
    write_job(args)
else:
    read_verdict(args)
