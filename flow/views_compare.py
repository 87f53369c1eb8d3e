#!/usr/bin/env python3
# Port slack through the timing views against the flat block

import argparse
import fnmatch
import math
import os
import sys

# Port groups of the interface, each with its ports and direction
GROUPS = [
    ("request in", "input", ["req_valid", "req_data[*]"]),
    ("request out", "output", ["req_ready"]),
    ("response in", "input", ["rsp_ready"]),
    ("response out", "output", ["rsp_valid", "rsp_data[*]"]),
    ("ring in", "input", ["ring_in_valid", "ring_in_data[*]"]),
    ("ring out", "output", ["ring_out_valid", "ring_out_data[*]"]),
    ("TAP in", "input", ["tms", "tdi", "trst_n"]),
    ("TAP out", "output", ["tdo"]),
    ("scan in", "input", ["scan_in[*]"]),
    ("scan out", "output", ["scan_out[*]"]),
    ("resets", "input", ["rst_n", "ring_rst_n"]),
    ("mode pins", "input", ["scan_en", "scan_mode"]),
]
SIDES = {"max": "setup", "min": "hold"}


def group_of(port):
    for name, _, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return name
    return None


def read_ports(path):
    """Return {(port, side): (slack or None, role, far end)} from a slack table."""
    if not os.path.exists(path):
        sys.exit(f"views-check: FAIL, {path} is missing")
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "port":
                continue
            if len(fields) != 7:
                sys.exit(f"views-check: FAIL, can't read '{line.strip()}' in {path}")
            _, port, _, side, slack, role, far = fields
            found[(port, side)] = (None if slack == "none" else float(slack), role, far)
    if not found:
        sys.exit(f"views-check: FAIL, {path} holds no port slack")
    return found


def read_listed(path):
    """Return {(mode or view, port, side): reason} of the differences that the integration notes list."""
    listed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"views-check: FAIL, line {number} of {path} is not mode or view, port, side and reason")
            mode, port, side, reason = fields
            listed[(mode, port, side)] = reason
    return listed


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--listed", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    listed = read_listed(args.listed)
    seen_listed = set()

    rows = []
    spreads = []
    failures = []
    for view in args.views:
        mode, corner = view.split("_")
        flat = read_ports(os.path.join(args.flat_dir, f"flat_{view}.tsv"))
        top = read_ports(os.path.join(args.top_dir, f"top_{view}.tsv"))

        # Compare every port on both sides
        worst = {}
        gaps = []
        for key, (flat_slack, _, _) in sorted(flat.items()):
            port, side = key
            group = group_of(port)
            if group is None:
                failures.append(f"{view}: port {port} belongs to no group")
                continue
            if key not in top:
                failures.append(f"{view}: the top has no slack for {port} {SIDES[side]}")
                continue
            top_slack = top[key][0]
            entry = worst.setdefault((group, side), {"flat": None, "top": None, "difference": 0.0, "port": "",
                                                      "listed": 0, "ports": 0})
            entry["ports"] += 1
            for column, value in (("flat", flat_slack), ("top", top_slack)):
                if value is not None and (entry[column] is None or value < entry[column]):
                    entry[column] = value
            if flat_slack is None and top_slack is None:
                continue
            if flat_slack is None or top_slack is None:
                difference = float("inf")
            else:
                difference = top_slack - flat_slack
            listed_key = next((key for key in ((view, port, SIDES[side]), (mode, port, SIDES[side])) if key in listed), None)
            reason = listed.get(listed_key)
            if reason is not None:
                seen_listed.add(listed_key)
                entry["listed"] += 1
                if abs(difference) <= args.tolerance:
                    failures.append(f"{view}: {port} {SIDES[side]} is listed as differing but agrees within the tolerance")
                continue
            if abs(difference) > abs(entry["difference"]):
                entry["difference"], entry["port"] = difference, port
            if math.isfinite(difference):
                gaps.append((difference, port, SIDES[side]))
            if abs(difference) > args.tolerance:
                failures.append(f"{view}: {port} {SIDES[side]} reads {text(top_slack)} ps through the view "
                                f"against {text(flat_slack)} ps flat")
        for key in top:
            if key not in flat:
                failures.append(f"{view}: the flat block has no slack for {key[0]} {SIDES[key[1]]}")

        for name, _, _ in GROUPS:
            for side in ("max", "min"):
                entry = worst.get((name, side))
                if entry is None:
                    failures.append(f"{view}: group {name} has no ports")
                    continue
                rows.append((mode, corner, name, SIDES[side], entry))
        if gaps:
            sizes = sorted(abs(gap[0]) for gap in gaps)
            spreads.append((mode, corner, len(gaps), min(gaps), max(gaps), sizes[math.ceil(0.99 * len(sizes)) - 1]))
        else:
            failures.append(f"{view}: no port has slack both flat and through the view")

    # Write the table and report
    with open(args.table, "w") as table:
        table.write(f".. Generated by flow/views_compare.py (make views-check), tolerance {args.tolerance:g} ps\n\n")
        header = ("Mode", "Corner", "Ports", "Check", "Flat (ps)", "View (ps)", "Largest gap (ps)", "Listed")
        widths = [8, 6, 12, 5, 9, 9, 16, 6]
        rule = "  ".join("=" * width for width in widths)
        table.write(rule + "\n" + "  ".join(f"{word:<{width}}" for word, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for mode, corner, name, check, entry in rows:
            gap = "\\-" if entry["port"] == "" else f"{entry['difference']:+.1f}"
            words = (mode, corner, name, check, text(entry["flat"]), text(entry["top"]), gap,
                     str(entry["listed"]) if entry["listed"] else "\\-")
            table.write("  ".join(f"{word:<{width}}" for word, width in zip(words, widths)).rstrip() + "\n")
        table.write(rule + "\n")

        # Sum up each view over the ports outside the listed differences
        table.write("\n.. Gaps, view minus flat, over the ports that both time and that are not listed\n\n")
        header = ("Mode", "Corner", "Checks", "Most pessimistic (ps)", "Most optimistic (ps)", "99% of ports (ps)")
        cells = [header] + [(mode, corner, str(count), f"{low[0]:+.1f} ``{low[1]}`` {low[2]}",
                             f"{high[0]:+.1f} ``{high[1]}`` {high[2]}", f"{share:.1f}")
                            for mode, corner, count, low, high, share in spreads]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, cells[0], rule] + cells[1:] + [rule]
        for line in lines:
            table.write(line + "\n" if isinstance(line, str) else
                        "  ".join(f"{word:<{width}}" for word, width in zip(line, widths)).rstrip() + "\n")
    for mode, corner, count, low, high, share in spreads:
        print(f"views-check: {mode:<7} {corner:<4} {count} checks, most pessimistic {low[0]:+.1f} ps ({low[1]} {low[2]}), "
              f"most optimistic {high[0]:+.1f} ps ({high[1]} {high[2]}), 99% within {share:.1f} ps")
    for mode, corner, name, check, entry in rows:
        print(f"views-check: {mode:<7} {corner:<4} {name:<12} {check:<5} flat {text(entry['flat']):>7} "
              f"view {text(entry['top']):>7} largest gap {entry['difference']:+7.1f} ps"
              + (f" ({entry['port']})" if entry["port"] else "")
              + (f", {entry['listed']} listed" if entry["listed"] else ""))
    checked = set(args.views) | {view.split("_")[0] for view in args.views}
    for key in listed:
        if key[0] in checked and key not in seen_listed:
            failures.append(f"listed difference {' '.join(key)} matches no port that has slack")
    if failures:
        for failure in failures[:40]:
            print(f"views-check: {failure}")
        if len(failures) > 40:
            print(f"views-check: and {len(failures) - 40} more")
        print(f"views-check: FAIL, {len(failures)} differences beyond {args.tolerance:g} ps or unread, table in {args.table}")
        sys.exit(1)
    print(f"views-check: every port of {len(args.views)} views within {args.tolerance:g} ps of the flat block, "
          f"{len(seen_listed)} listed differences seen, table in {args.table}")


if __name__ == "__main__":
    main()
