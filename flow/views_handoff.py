#!/usr/bin/env python3
"""Hand-off constraints timed as a reader sees them"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD = 10000.0
UNCERTAINTY = {"setup": 35.0, "hold": 8.0}
TOLERANCE = 0.01
CROSSINGS = [("clk", "ring_clk"), ("ring_clk", "clk"), ("clk", "tck"), ("tck", "clk"), ("tck", "ring_clk")]


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    sys.exit(1)


def budgets(mode, periods):
    """The part's (direction, clock, max delay) of each port pattern, and its bounds in ps"""
    if mode == "shift":
        share = 0.45 * SHIFT_PERIOD
        ports = {
            ("input", "clk", share): "req_valid req_data[*] rsp_ready rst_n scan_en scan_mode scan_in[*]",
            ("output", "clk", share): "req_ready rsp_valid rsp_data[*] scan_out[*]",
            ("input", "ring_clk", share): "ring_rst_n ring_in_valid ring_in_data[*]",
            ("output", "ring_clk", share): "ring_out_valid ring_out_data[*]",
            ("input", "tck", share): "tms tdi trst_n",
            ("output", "tck", share): "tdo",
        }
        return ports, {}
    clk = periods["clk"]
    tap = 0.45 * periods["tck"]
    ports = {
        ("input", "clk", 470.0): "req_valid req_data[*]",
        ("output", "clk", 470.0): "req_ready",
        ("input", "clk", 410.0): "rsp_ready",
        ("output", "clk", 410.0): "rsp_valid rsp_data[*]",
        ("input", "clk", 0.45 * clk): "scan_en scan_mode scan_in[*]",
        ("output", "clk", 0.45 * clk): "scan_out[*]",
        ("input", "ring_clk", 2500.0): "ring_in_valid ring_in_data[*]",
        ("output", "ring_clk", 2500.0): "ring_out_valid ring_out_data[*]",
        ("input", "tck", tap): "tms tdi trst_n",
        ("output", "tck", tap): "tdo",
    }
    bounds = {("ports:rst_n", "-"): clk, ("ports:ring_rst_n", "-"): clk}
    bounds.update({(f"clocks:{first}", f"clocks:{second}"): clk for first, second in CROSSINGS})
    return ports, bounds


def matches(pattern, port):
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), port) is not None


def close(first, second):
    return abs(first - second) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="hand-off SDC as written")
    parser.add_argument("--mode", required=True, choices=["func", "shift", "capture", "bist"])
    parser.add_argument("--netlist", required=True, help="netlist that the SDC is read on")
    parser.add_argument("--design-json", required=True, help="design file with the part's clock periods")
    parser.add_argument("--references", required=True, choices=["pins", "none"],
                        help="whether the port delays count from a register clock pin or from the clock edge")
    parser.add_argument("--drivers", required=True, help="driving cell of every input, or none")
    parser.add_argument("--hide", required=True, help="folder that must not be reachable while the SDC is read")
    parser.add_argument("--work", required=True, help="folder for the timer's log and rows")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()

    sdc = Path(options.sdc)
    if not sdc.is_file() or sdc.stat().st_size == 0:
        fail(f"{sdc} is missing or empty")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"handoff: checking {sdc} as {options.mode} mode", flush=True)

    # Refuse a file that names something outside itself
    refused = [(r"\bsource\b", "sources a file"), (r"::env|\benv\(", "reads the environment"),
               (r"\b(?:at_mean_arrival|mean_clock_arrival)\b", "calls a mean-arrival proc that it does not define")]
    for line_number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in refused:
            if re.search(pattern, line):
                fail(f"{sdc} {reason}, line {line_number}: {line.strip()}")
    print(f"handoff: {sdc} sources no file, reads no environment and calls no mean-arrival proc", flush=True)

    # Read it in the timer without CLK_PERIOD_PS and with the install's folder mounted empty
    rows_path = work / f"{sdc.stem}.rows.tsv"
    held_path = work / f"{sdc.stem}.held.sdc"
    log_path = work / f"{sdc.stem}.log"
    rows_path.unlink(missing_ok=True)
    environment = {key: value for key, value in os.environ.items() if key != "CLK_PERIOD_PS"}
    environment.update(HANDOFF_SDC=str(sdc), HANDOFF_NETLIST=options.netlist, HANDOFF_OUTPUT=str(rows_path),
                       HANDOFF_HELD=str(held_path))
    hidden = shlex.quote(os.path.realpath(options.hide))
    inner = (f"mount -t tmpfs -o ro none {hidden} && test -z \"$(ls -A {hidden})\" && "
             f"exec {shlex.quote(options.sta)} -no_init -no_splash -exit flow/views_handoff.tcl")
    command = ["unshare", "--user", "--map-root-user", "--mount", "sh", "-c", inner]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the timer did not finish reading {sdc} within 30 min")
    log_path.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("handoff: "):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-5:]))
        fail(f"the timer stopped on {sdc} with exit {result.returncode}, see {log_path}")
    if not rows_path.is_file():
        fail(f"the timer wrote no rows for {sdc}, see {log_path}")
    print(f"handoff: read with {options.hide} mounted empty and CLK_PERIOD_PS unset", flush=True)

    # Sort the rows
    clocks, uncertainty, delays, bounds, drivers, directions, register_pins = {}, {}, {}, {}, {}, {}, {}
    problems = []
    for line in rows_path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        elif kind == "uncertainty" and len(fields) == 4:
            uncertainty[(fields[1], fields[2])] = float(fields[3])
        elif kind == "delay" and len(fields) == 8:
            _, direction, port, clock, side, value, reference, flags = fields
            if flags:
                problems.append(f"{port} has a {direction} delay with {flags}")
            if side in delays.get(port, {}):
                problems.append(f"{port} has more than one {side} {direction} delay")
            delays.setdefault(port, {})[side] = (direction, clock, float(value), reference)
        elif kind == "bound" and len(fields) == 5:
            _, source, target, value, through = fields
            bounds[(source, target, through)] = float(value)
        elif kind == "driver" and len(fields) == 3:
            drivers[fields[1]] = fields[2]
        elif kind == "port" and len(fields) == 3:
            directions[fields[1]] = fields[2]
        elif kind == "register_clock_pin" and len(fields) == 3:
            register_pins.setdefault(fields[1], set()).add(fields[2])
        else:
            fail(f"{rows_path} has a row that the check does not parse: {line}")
    if not directions:
        fail(f"{rows_path} lists no ports")

    # Clocks and uncertainty against the design file, or the tester's period in shift
    design = json.loads(Path(options.design_json).read_text())
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    if options.mode == "shift":
        periods = {clock: SHIFT_PERIOD for clock in periods}
    for clock, period in periods.items():
        if clock not in clocks:
            problems.append(f"{clock} is not created")
        elif not close(clocks[clock], period):
            problems.append(f"{clock} has the period {clocks[clock]:g} ps, the part's is {period:g} ps")
        for side, value in UNCERTAINTY.items():
            got = uncertainty.get((clock, side), uncertainty.get((clock, "both")))
            if got is None or not close(got, value):
                problems.append(f"{clock} has the {side} uncertainty {got}, not {value:g} ps")
    problems += [f"{clock} is a clock that the part does not have" for clock in clocks if clock not in periods]
    print("handoff: clocks " + ", ".join(f"{clock} {period:g} ps" for clock, period in clocks.items()), flush=True)

    # Port delays, from the clock edge or from one register clock pin of each clock
    ports, expected_bounds = budgets(options.mode, periods)
    timed = set()
    references = {}
    for (direction, clock, budget), patterns in ports.items():
        for pattern in patterns.split():
            found = [port for port in directions if matches(pattern, port)]
            if not found:
                problems.append(f"the netlist has no port {pattern}")
            for port in found:
                timed.add(port)
                for side, value in (("max", budget), ("min", 0.0)):
                    got = delays.get(port, {}).get(side)
                    if got is None:
                        problems.append(f"{port} has no {side} {direction} delay")
                        continue
                    references.setdefault(got[1], set()).add(got[3])
                    if got[:2] != (direction, clock) or not close(got[2], value):
                        problems.append(f"{port} has the {side} {got[0]} delay {got[2]:g} ps on {got[1]}, "
                                        f"the part's is {value:g} ps on {clock}")
    for port in sorted(set(delays) - timed):
        problems.append(f"{port} has a port delay that the part does not give it")
    bounded = {first.split(":", 1)[1] for (source, _, _) in bounds for first in source.split()
               if first.startswith("ports:")}
    for port in sorted(set(directions) - timed - set(periods) - bounded):
        problems.append(f"{port} has neither a port delay nor a bound")
    for clock, pins in sorted(references.items()):
        if options.references == "none" and pins != {"-"}:
            problems.append(f"{clock} port delays count from {sorted(pins)}, not from the clock edge")
        elif options.references == "pins":
            if len(pins) != 1 or "-" in pins:
                problems.append(f"{clock} port delays count from {sorted(pins)}, not from one register clock pin")
            elif not pins <= register_pins.get(clock, set()):
                problems.append(f"{clock} port delays count from {min(pins)}, "
                                f"which is no register clock pin of {clock}")
    edges = "; ".join(f"{clock} from {'the clock edge' if pins == {'-'} else ', '.join(sorted(pins))}"
                      for clock, pins in sorted(references.items()))
    print(f"handoff: {len(timed)} ports with delays, {edges}", flush=True)

    # Bounds of the resets and crossings
    found_bounds = {}
    for (source, target, through), value in bounds.items():
        if through != "-":
            problems.append(f"a bound from {source} to {target} runs through a pin, which the part does not give")
            continue
        for first in source.split():
            for second in target.split():
                found_bounds[(first, second)] = value
    for key, value in expected_bounds.items():
        if key not in found_bounds:
            problems.append(f"{key[0]} to {key[1]} has no bound")
        elif not close(found_bounds[key], value):
            problems.append(f"{key[0]} to {key[1]} is bounded to {found_bounds[key]:g} ps, "
                            f"the part's bound is {value:g} ps")
    problems += [f"{key[0]} to {key[1]} has a bound that the part does not give it"
                 for key in found_bounds if key not in expected_bounds]
    values = ", ".join(f"{value:g}" for value in sorted(set(found_bounds.values())))
    print(f"handoff: {len(found_bounds)} bounds" + (f" at {values} ps" if found_bounds else ""), flush=True)

    # Input drivers
    inputs = sorted(port for port, direction in directions.items() if direction == "input")
    if options.drivers == "none":
        if drivers:
            problems.append(f"{len(drivers)} inputs have a driving cell, such as {sorted(drivers)[0]}")
    else:
        problems += [f"{port} is driven by {drivers.get(port)}, not {options.drivers}"
                     for port in inputs if drivers.get(port) != options.drivers]
    print(f"handoff: {len(drivers)} of {len(inputs)} inputs driven", flush=True)

    if problems:
        for problem in problems[:20]:
            print(f"handoff: {problem}")
        places = "one place" if len(problems) == 1 else f"{len(problems)} places"
        fail(f"{sdc} differs from the part's constraints in {places}")
    print(f"handoff: PASS, {sdc} reads alone with clk at {clocks['clk']:g} ps and the part's port delays, bounds "
          f"and drivers", flush=True)


if __name__ == "__main__":
    main()
