#!/usr/bin/env python3
# Test note chain tables from the chain list

import argparse
import sys
from pathlib import Path

COLUMNS = (("Chain", 5), ("Flops", 5), ("Clocks, scan_in to scan_out", 30), ("DLLx1 lockup latch", 41), ("Inverted", 8))
TEST_FLOP = "u_core.u_counters.macro_bypass_q"
TEST_COLUMNS = (("TEST bit 0 flop", 36), ("Chain", 5), ("Flop number", 11), ("Inverted", 8))


def markers(part):
    return (f".. begin generated chain tables of {part}: checks/test_note_tables.py writes this block from the chain "
            f"list, do not edit it", f".. end generated chain tables of {part}")


def fail(text):
    print(f"test-note-tables: {text}")
    print("test-note-tables: FAIL")
    sys.exit(1)


def read_chains(path):
    """Chains as lists of (kind, instance, clock, inversion), read as the chain list reader does."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "kind", "instance", "clock", "inversion"]:
        fail(f"{path} has no chain list header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("in", "flop", "latch", "out") or not fields[0].isdigit() \
                or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            fail(f"{path}:{number}: unreadable line: {line}")
        elements = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(elements):
            fail(f"{path}:{number}: chain {fields[0]} position {fields[1]} follows {len(elements) - 1}")
        elements.append((fields[2], fields[3], fields[4], int(fields[5])))
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"chains {sorted(chains)} in {path} are not numbered from 0")
    return chains


def table(rows, columns):
    border = "  ".join("=" * width for _, width in columns)
    lines = [border, "  ".join(name.ljust(width) for name, width in columns).rstrip(), border]
    for row in rows:
        for cell, (_, width) in zip(row, columns):
            if len(cell) > width:
                fail(f"cell {cell!r} is wider than its column of {width}")
        lines.append("  ".join(cell.ljust(width) for cell, (_, width) in zip(row, columns)).rstrip())
    lines.append(border)
    return lines


def chain_rows(chains):
    rows = []
    for chain, elements in sorted(chains.items()):
        kinds = [element[0] for element in elements]
        if kinds[0] != "in" or kinds[-1] != "out" or "in" in kinds[1:] or "out" in kinds[:-1]:
            fail(f"chain {chain} does not run from one scan input to one scan output")

        # Count the flops of each clock in order, and place each lockup latch after its flop
        runs = []
        latches = []
        flops = 0
        for position, (kind, _, clock, _) in enumerate(elements):
            if kind == "flop":
                flops += 1
                if runs and runs[-1][0] == clock:
                    runs[-1][1] += 1
                else:
                    runs.append([clock, 1])
            elif kind == "latch":
                following = next((element[2] for element in elements[position + 1:] if element[0] == "flop"), None)
                if following is None:
                    fail(f"chain {chain} ends in a lockup latch")
                latches.append(f"``{clock}`` to ``{following}``, after flop {flops}")
        clocks = f"``{runs[0][0]}``" if len(runs) == 1 else ", ".join(f"``{clock}`` {count}" for clock, count in runs)
        rows.append([str(chain), str(flops), clocks, "; ".join(latches) or "\\-",
                     "yes" if elements[-1][3] else "no"])
    return rows


def test_flop_row(chains):
    """Chain, flop number from scan_in and inversion of the macro bypass flop."""
    found = []
    for chain, elements in sorted(chains.items()):
        flops = 0
        for kind, instance, _, inversion in elements:
            if kind != "flop":
                continue
            flops += 1
            if instance == TEST_FLOP or instance.startswith(TEST_FLOP + "$"):
                found.append([f"``{TEST_FLOP}``", str(chain), str(flops), "yes" if inversion else "no"])
    if len(found) != 1:
        fail(f"{len(found)} flops named {TEST_FLOP} in the chain list, expected one")
    return found


def block(chains, part):
    begin, end = markers(part)
    rows = chain_rows(chains)
    flops = sum(int(row[1]) for row in rows)
    latches = sum(1 for elements in chains.values() for element in elements if element[0] == "latch")
    totals = [["Chains", str(len(rows))], ["Flops in the chains", f"{flops:,}"], ["Lockup latches", str(latches)]]
    test_row = test_flop_row(chains)
    lines = [begin, ""] + table(rows, COLUMNS) + [""] + table(totals, (("Chain list totals", 22), ("Count", 6)))
    lines += [""] + table(test_row, TEST_COLUMNS)
    return lines + ["", end], len(rows), flops, latches, test_row[0]


parser = argparse.ArgumentParser()
parser.add_argument("chain_list", help="chain list written by the stitching stage")
parser.add_argument("note", help="test note holding the generated block")
parser.add_argument("--part", required=True, help="part whose block to check or write, such as kvs_slice")
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--check", action="store_true", help="fail when the note's block differs from the chain list")
mode.add_argument("--write", action="store_true", help="write the block into the note")
arguments = parser.parse_args()

for path in (arguments.chain_list, arguments.note):
    if not Path(path).is_file():
        fail(f"no file {path}")
note_lines = Path(arguments.note).read_text().splitlines()
begin, end = markers(arguments.part)
if note_lines.count(begin) != 1 or note_lines.count(end) != 1 or note_lines.index(begin) > note_lines.index(end):
    fail(f"{arguments.note} has no single generated block of {arguments.part} between its markers")
first, last = note_lines.index(begin), note_lines.index(end)
generated, chain_count, flop_count, latch_count, test_row = block(read_chains(arguments.chain_list), arguments.part)
summary = (f"{arguments.part}'s {chain_count} chains, {flop_count:,} flops, {latch_count} lockup latches and TEST bit 0 "
           f"at chain {test_row[1]}, flop {test_row[2]} from {arguments.chain_list}")

# Write the block, or compare it line by line
if arguments.write:
    Path(arguments.note).write_text("\n".join(note_lines[:first] + generated + note_lines[last + 1:]) + "\n")
    print(f"test-note-tables: {summary} written into {arguments.note}")
    sys.exit(0)
current = note_lines[first:last + 1]
if current == generated:
    print(f"test-note-tables: PASS, {arguments.note} holds the tables of {summary}")
    sys.exit(0)
for number, (old, new) in enumerate(zip(current, generated)):
    if old != new:
        print(f"test-note-tables: {arguments.note}:{first + number + 1}: note has   {old.rstrip()}")
        print(f"test-note-tables: {arguments.note}:{first + number + 1}: layout has {new.rstrip()}")
        break
else:
    print(f"test-note-tables: the block has {len(current)} lines, the layout gives {len(generated)}")
fail(f"{arguments.note} disagrees with the chain list ({summary}); run make PART={arguments.part} test-note-tables-update")
