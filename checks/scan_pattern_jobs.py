#!/usr/bin/env python3
# Verdict over the jobs of a pattern simulation

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="check name for the report lines")
parser.add_argument("--folder", required=True, help="folder holding one job_N folder for each job")
parser.add_argument("--expect-fail", action="store_true", help="pass only when some job finds mismatches")
parser.add_argument("--every-bit", action="store_true",
                    help="pass only when every unloaded bit is known and compared, with no output strobe")
parser.add_argument("--require-line", action="append", default=[],
                    help="pattern of a line that every job's log must hold, in a pass and in an expected failure")
arguments = parser.parse_args()
name = arguments.name
passed_line = re.compile(r"^scan-pattern: PASS, (\d+) patterns from (\d+), (\d+) shifts, (\d+) bits compared")
failed_line = re.compile(r"^scan-pattern: FAIL, (\d+) of (\d+) bits differ in (\d+) patterns from (\d+)")
known_line = re.compile(r"^scan patterns: launch on capture, (\d+) of (\d+) unloaded bits known")


def fail(text):
    print(f"{name}: {text}")
    print(f"{name}: FAIL")
    sys.exit(1)


# Read each job's range, its simulator verdict and the testbench's closing line
jobs = sorted(Path(arguments.folder).glob("job_*"), key=lambda path: int(path.name.split("_")[1]))
if not jobs:
    fail(f"no jobs in {arguments.folder}")
patterns = compared = mismatches = expected = 0
failing = []
longest = 0
covered = []
for job in jobs:
    first, size = map(int, (job / "range.txt").read_text().split())
    expected += size
    covered.append((first, size))
    status_file = job / "status.txt"
    if not status_file.is_file():
        fail(f"{job.name} left no exit status")
    log = (job / "sim.log").read_text(errors="replace") if (job / "sim.log").is_file() else ""
    check = (job / "check.log").read_text(errors="replace")
    closing = [line for line in log.splitlines() if passed_line.match(line) or failed_line.match(line)]
    if len(closing) != 1:
        print(check[-2000:])
        fail(f"{job.name} has {len(closing)} closing lines, so the simulation did not finish")
    match = passed_line.match(closing[0])
    if match:
        count, start, _, bits = map(int, match.groups())
        wrong = 0
    else:
        wrong, bits, count, start = map(int, failed_line.match(closing[0]).groups())
        failing.append(job.name)
    if start != first or count != size:
        fail(f"{job.name} applied {count} patterns from {start}, {size} from {first} were written")
    if wrong == 0 and status_file.read_text().strip() != "0":
        print(check[-2000:])
        fail(f"{job.name} reported no mismatch but its check failed")
    patterns += count
    compared += bits
    mismatches += wrong
    timing = re.search(r", (\d+) s, log in", check)
    seconds = int(timing.group(1)) if timing else 0
    longest = max(longest, seconds)
    print(f"{name}: {job.name}, patterns {first} to {first + size - 1}, {bits} bits compared, {wrong} differ, "
          f"{seconds} s")
    for pattern in arguments.require_line:
        if not any(re.search(pattern, line) for line in log.splitlines()):
            fail(f"{job.name} has no line matching {pattern}")
    if arguments.every_bit:
        known = [known_line.match(line) for line in (job / "vectors.log").read_text().splitlines()]
        known = [match for match in known if match]
        if len(known) != 1:
            fail(f"{job.name} has no count of known unloaded bits")
        unloaded, flop_bits = map(int, known[0].groups())
        if unloaded != flop_bits:
            fail(f"{job.name} knows {unloaded} of its {flop_bits} unloaded bits, so not every bit can be compared")
        if bits != unloaded:
            fail(f"{job.name} compared {bits} bits, where its unloads hold {unloaded}")

covered.sort()
if any(covered[i][0] + covered[i][1] != covered[i + 1][0] for i in range(len(covered) - 1)):
    fail("the jobs' ranges leave gaps or overlap")
if compared == 0:
    fail("no bit was compared")
summary = (f"{patterns} patterns in {len(jobs)} jobs, {compared} bits compared, {mismatches} differ, "
           f"longest job {longest} s")
if arguments.expect_fail:
    if mismatches:
        print(f"{name}: PASS, the check failed as it should: {summary}, in {', '.join(failing)}")
        sys.exit(0)
    fail(f"the check passed: {summary}")
if mismatches:
    fail(summary)
print(f"{name}: PASS, {summary}")
