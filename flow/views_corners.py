#!/usr/bin/env python3
# Clock-to-output of the fast views against the slow ones

import argparse
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")


def output_delays(path):
    """Return {pin: largest late clock-to-output delay} of a timing view."""
    delays = {}
    pin = direction = group_type = table = None
    early = False
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
                direction = group_type = table = None
            match = re.match(r"\s*direction : (\w+);", line)
            if match and pin:
                direction = match.group(1)
            if re.match(r"\s*timing\(\) \{", line):
                group_type, early, table = None, False, None
            match = re.match(r"\s*timing_type : (\w+);", line)
            if match:
                group_type = match.group(1)
            if re.match(r"\s*sdf_cond : ", line):
                early = True
            match = re.match(r"\s*(\w+)\(\w+\) \{$", line)
            if match:
                table = match.group(1)
            elif line.strip() == "}":
                table = None
            if (pin and direction == "output" and group_type in EDGE_TYPES and not early
                    and table in ("cell_rise", "cell_fall") and '"' in line and "index_" not in line):
                values = [float(value) for text in re.findall(r'"([^"]*)"', line) for value in text.split(",")]
                delays[pin] = max(delays.get(pin, float("-inf")), *values)
    if not delays:
        sys.exit(f"views: FAIL, {path} has no clock-to-output arcs")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--ratio", type=float, default=0.9)
    args = parser.parse_args()
    slow = output_delays(args.slow)
    fast = output_delays(args.fast)

    # Compare every output pin's worst arc
    misses = sorted(set(slow) ^ set(fast))
    if misses:
        sys.exit(f"views: FAIL, {args.slow} and {args.fast} time different outputs, such as {misses[:5]}")
    ratios = {pin: fast[pin] / slow[pin] for pin in slow if slow[pin] > 0}
    if len(ratios) != len(slow):
        sys.exit(f"views: FAIL, {args.slow} has outputs without a positive clock-to-output")
    worst = max(ratios, key=ratios.get)
    if ratios[worst] >= args.ratio:
        high = sum(1 for ratio in ratios.values() if ratio >= args.ratio)
        sys.exit(f"views: FAIL, {high} outputs of {args.fast} are as slow as in {args.slow}, such as {worst} "
                 f"at {fast[worst]:.1f} against {slow[worst]:.1f} ps")
    print(f"views: {args.fast} against {args.slow}, every one of {len(ratios)} outputs faster, the closest "
          f"{worst} at {fast[worst]:.1f} against {slow[worst]:.1f} ps")


if __name__ == "__main__":
    main()
