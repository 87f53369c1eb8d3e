#!/usr/bin/env python3
# Simulation run with a verdict

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="check name for the report lines")
parser.add_argument("--log", required=True, help="simulation log to write")
parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit in seconds")
parser.add_argument("--show", default=None, help="pattern of log lines to echo as progress")
parser.add_argument("--pass-line", required=True, help="pattern of the testbench's pass line")
parser.add_argument("--fail-line", required=True, help="pattern of the testbench's fail line")
parser.add_argument("--expect-fail", action="store_true", help="pass only when the testbench reports a failure")
parser.add_argument("--require", action="append", default=[], help="pattern of a log line that a pass needs, repeatable")
parser.add_argument("--keep-failed", default=None, help="folder that keeps a copy of the log of a failing run")
parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command after --")
arguments = parser.parse_args()

command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    sys.exit(f"{arguments.name}: no simulator command given")
show = re.compile(arguments.show) if arguments.show else None
pass_line = re.compile(arguments.pass_line)
fail_line = re.compile(arguments.fail_line)
name = arguments.name
required = {pattern: re.compile(pattern) for pattern in arguments.require}
seen = set()

# Run the simulator, echo progress lines and keep the whole log
Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
start = time.time()
passed = failed = False
timed_out = False
with open(arguments.log, "w") as log:
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        print(f"{name}: cannot start {command[0]}: {error}")
        print(f"{name}: FAIL")
        sys.exit(1)

    # Kill the run at the time limit, even while it prints nothing
    def stop():
        global timed_out
        timed_out = True
        os.killpg(process.pid, 9)

    timer = threading.Timer(arguments.timeout, stop)
    timer.start()
    for line in process.stdout:
        log.write(line)
        if pass_line.search(line):
            passed = True
        if fail_line.search(line):
            failed = True
        seen.update(pattern for pattern, expression in required.items() if expression.search(line))
        # Name the check on each progress line, since checks can run side by side
        if show and show.search(line):
            text = line.rstrip()
            print(f"  {text}" if text.startswith(f"{name}:") else f"  {name}: {text}", flush=True)
    status = process.wait()
    timer.cancel()
elapsed = time.time() - start

# Judge the run: only a completed run with the expected verdict passes
if timed_out:
    verdict, reason = False, f"no verdict within {arguments.timeout} s"
elif arguments.expect_fail:
    # A testbench may end with $finish after its fail line, so the exit status is not read here
    missing = [pattern for pattern in required if pattern not in seen]
    verdict = failed and not passed and not missing
    reason = f"the testbench reported the failure (exit {status})" if verdict else \
        f"the testbench did not report a failure (exit {status}, pass line {'seen' if passed else 'not seen'})" + \
        "".join(f", no line matching {pattern}" for pattern in missing)
else:
    missing = [pattern for pattern in required if pattern not in seen]
    verdict = passed and not failed and status == 0 and not missing
    reason = "the testbench passed" if verdict else \
        f"exit {status}, pass line {'seen' if passed else 'not seen'}, fail line {'seen' if failed else 'not seen'}" + \
        "".join(f", no line matching {pattern}" for pattern in missing)
print(f"{name}: {'PASS' if verdict else 'FAIL'}, {reason}, {elapsed:.0f} s, log in {arguments.log}")

# Copy a failing log under the time of the run, since the next run writes the same path
if not verdict and arguments.keep_failed:
    kept = Path(arguments.keep_failed) / f"{Path(arguments.log).stem}_{time.strftime('%Y%m%d_%H%M%S')}.log"
    kept.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.log, kept)
    print(f"{name}: failing log kept in {kept}")
if not verdict and not (passed or failed):
    print(f"{name}: last lines of the log:")
    for line in Path(arguments.log).read_text(errors="replace").splitlines()[-15:]:
        print(f"  {line}")
sys.exit(0 if verdict else 1)
