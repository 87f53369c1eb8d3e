#!/usr/bin/env python3
# Test note figures for the procedure testbench

import argparse
import re
import sys
from pathlib import Path

NUMBER_WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


class NoteError(Exception):
    pass


def clean(cell):
    return re.sub(r"\s+", " ", cell.replace("``", "").replace("\\-", "-")).strip()


def read_tables(text):
    """Read every simple table as a header row and body rows of cleaned cells."""
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)*\s*$")
    tables = []
    index = 0
    while index < len(lines):
        # A table starts after a blank line, where a title underline follows its title
        if not border.match(lines[index]) or (index > 0 and lines[index - 1].strip()):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        end = index + 1
        while end < len(lines) and not border.match(lines[end]):
            end += 1
        closing = end + 1
        while closing < len(lines) and not border.match(lines[closing]):
            closing += 1
        if closing >= len(lines):
            raise NoteError(f"table at line {index + 1} has no closing border")

        def cells(line):
            padded = line.ljust(starts[-1] + 1)
            return [padded[start:(starts[number + 1] if number + 1 < len(starts) else None)]
                    for number, start in enumerate(starts)]

        def rows(first, last):
            result = []
            for line in lines[first:last]:
                if not line.strip():
                    continue
                parts = cells(line)
                if result and not parts[0].strip():
                    result[-1] = [f"{old} {new}" for old, new in zip(result[-1], parts)]
                else:
                    result.append(parts)
            return [[clean(cell) for cell in row] for row in result]

        header = rows(index + 1, end)
        body = rows(end + 1, closing)
        tables.append({"line": index + 1, "header": header[0] if header else [], "rows": body})
        index = closing + 1
    return tables


def find_table(tables, *header):
    found = [table for table in tables if table["header"][:len(header)] == list(header)]
    if len(found) != 1:
        raise NoteError(f"{len(found)} tables with the header {' | '.join(header)}, expected one")
    return found[0]


def find_row(table, key, column=0):
    found = [row for row in table["rows"] if row[column] == key]
    if len(found) != 1:
        raise NoteError(f"table at line {table['line']}: {len(found)} rows for {key!r}, expected one")
    return found[0]


def number(text, what):
    match = re.search(r"(0x[0-9A-Fa-f]+|0b[01]+|\d[\d,]*(\.\d+)?)", text)
    if not match:
        raise NoteError(f"{what}: no number in {text!r}")
    value = match.group(1)
    if value.startswith(("0x", "0b")):
        return int(value, 0)
    value = value.replace(",", "")
    return float(value) if "." in value else int(value)


def bit_range(text, what):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text.split()[0] if text else "")
    if not match:
        raise NoteError(f"{what}: no bit or bit range in {text!r}")
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    return low, high


def sentence(text, pattern, what):
    match = re.search(pattern, clean(text))
    if not match:
        raise NoteError(f"{what}: no sentence matching {pattern!r}")
    return match


def expand_edges(text, width):
    """Edges of one table row, with W taken as the register width."""
    def value(expression):
        expression = expression.replace("W", str(width))
        if not re.fullmatch(r"[\d +\-]+", expression):
            raise NoteError(f"edge expression {expression!r} not understood")
        return eval(expression)
    if " to " in text:
        first, last = text.split(" to ")
        return list(range(value(first), value(last) + 1))
    return [value(part) for part in text.split(",")]


def tms_levels(text, count):
    if text.startswith("0, and 1 on the last"):
        return [0] * (count - 1) + [1]
    levels = [int(part) for part in re.findall(r"[01]", text)]
    if len(levels) != count:
        raise NoteError(f"TMS {text!r} gives {len(levels)} levels for {count} edges")
    return levels


def tms_sequence(table, width):
    """TMS of each edge, and the edges of the row whose TDI carries register bits."""
    sequence = {}
    data_edges = []
    for row in table["rows"]:
        edges = expand_edges(row[0], width)
        for edge, level in zip(edges, tms_levels(row[1], len(edges))):
            sequence[edge] = level
        if "bits 0 to" in row[2]:
            data_edges = edges
    if sorted(sequence) != list(range(1, len(sequence) + 1)):
        raise NoteError(f"table at line {table['line']} does not give every edge once")
    return [sequence[edge] for edge in sorted(sequence)], data_edges


def split_blocks(text):
    """The note without its generated blocks, and each block's text by part."""
    common = []
    blocks = {}
    part = None
    for line in text.splitlines():
        begin = re.match(r"\.\. begin generated chain tables of (\S+):", line)
        end = re.match(r"\.\. end generated chain tables of (\S+)$", line)
        if begin:
            if part or begin.group(1) in blocks:
                raise NoteError(f"generated block of {begin.group(1)} opens twice or inside another")
            part = begin.group(1)
            blocks[part] = []
        elif end:
            if end.group(1) != part:
                raise NoteError(f"generated block of {end.group(1)} closes without opening")
            part = None
        elif part:
            blocks[part].append(line)
        else:
            common.append(line)
    if part:
        raise NoteError(f"generated block of {part} does not close")
    return "\n".join(common), {name: "\n".join(lines) for name, lines in blocks.items()}


def part_column(table, label):
    if label not in table["header"]:
        raise NoteError(f"table at line {table['line']} has no column {label!r}")
    return table["header"].index(label)


def read_note(path, part):
    text, blocks = split_blocks(Path(path).read_text())
    tables = read_tables(text)
    figures = {"PART": part}

    # The part's column
    parts = find_table(tables, "Part")
    names = find_row(parts, "PART")
    if part not in names[1:]:
        raise NoteError(f"the parts table has no part {part}, only {', '.join(names[1:])}")
    column = names.index(part)
    label = parts["header"][column]
    if part not in blocks:
        raise NoteError(f"no generated chain tables of {part}")
    part_tables = read_tables(blocks[part])
    figures["IDCODE_VALUE"] = number(find_row(parts, "IDCODE")[column], "IDCODE")

    # Pin levels and clocks
    pins = find_table(tables, "Input", "BIST", "Shift", "Capture")
    for name in ("scan_mode", "scan_en"):
        row = find_row(pins, name)
        figures[f"BIST_{name.upper()}"] = number(row[1], f"{name} in BIST")
        figures[f"SHIFT_{name.upper()}"] = number(row[2], f"{name} in shift")
    figures["SHIFT_TRST_N"] = number(find_row(pins, "trst_n")[2], "trst_n in shift")
    for name, key in (("rst_n", "RESET_CLK_CYCLES"), ("ring_rst_n", "RING_RESET_CYCLES")):
        low = re.match(r"0 for at least (\d+) ", find_row(pins, name)[1])
        if not low:
            raise NoteError(f"{name} in BIST gives no low time")
        figures[key] = int(low.group(1))
    clocks = find_table(tables, "Clock", "BIST", "Shift", "Capture")
    for name in ("ring_clk", "tck"):
        figures[f"BIST_{name.upper()}_MHZ"] = number(find_row(clocks, name)[1], f"{name} in BIST")
    figures["BIST_CLK_MHZ"] = number(find_row(parts, "clk, BIST and capture")[column], "clk of the part")
    figures["CAPTURE_CLK_MHZ"] = figures["BIST_CLK_MHZ"]
    shift_mhz = {number(find_row(clocks, name)[2], f"{name} in shift") for name in ("clk", "ring_clk", "tck")}
    if len(shift_mhz) != 1:
        raise NoteError(f"the shift clocks differ: {sorted(shift_mhz)} MHz")
    figures["SHIFT_MHZ"] = shift_mhz.pop()

    # Shift timing and the chain integrity test
    timing = find_table(tables, "Tester event", "Time after a rising clock edge")
    scan_in_times = re.findall(r"(\d+(?:\.\d+)?) ns", find_row(timing, "scan_in changes")[1])
    strobe_times = re.findall(r"(\d+(?:\.\d+)?) ns", find_row(timing, "scan_out strobe")[1])
    if len(scan_in_times) != 2 or len(strobe_times) != 1:
        raise NoteError("shift timing rows not understood")
    figures["SCAN_IN_LATEST_NS"] = float(scan_in_times[1])
    figures["SCAN_OUT_STROBE_NS"] = float(strobe_times[0])
    flush = sentence(text, r"then ([01]{4}) repeated, until the longest chain has had twice its length of pulses "
                           r"and (\d+) more", "chain integrity test")
    figures["FLUSH_PATTERN"] = flush.group(1)
    figures["FLUSH_EXTRA"] = int(flush.group(2))
    figures["SCAN_EN_SETTLE_NS"] = float(sentence(text, r"scan_en must be low for at least (\d+(?:\.\d+)?) ns",
                                                  "scan_en settle time").group(1))

    # Chains of the part
    chains = find_table(part_tables, "Chain", "Flops", "Clocks, scan_in to scan_out", "DLLx1 lockup latch",
                        "Inverted")
    flops = []
    inverted = []
    for position, row in enumerate(chains["rows"]):
        if number(row[0], "chain number") != position:
            raise NoteError(f"chain table row {position} is chain {row[0]}")
        flops.append(number(row[1], f"chain {position} flops"))
        if row[4] not in ("yes", "no"):
            raise NoteError(f"chain {position} inverted {row[4]!r}, expected yes or no")
        inverted.append(1 if row[4] == "yes" else 0)
    totals = find_table(part_tables, "Chain list totals", "Count")
    if number(find_row(totals, "Chains")[1], "chain count") != len(flops) \
            or number(find_row(totals, "Flops in the chains")[1], "flop count") != sum(flops):
        raise NoteError("the chain totals disagree with the chain table")
    figures["CHAIN_FLOPS"] = flops
    figures["CHAIN_INVERTED"] = inverted
    test_flop = find_table(part_tables, "TEST bit 0 flop", "Chain", "Flop number", "Inverted")
    if len(test_flop["rows"]) != 1 or test_flop["rows"][0][3] not in ("yes", "no"):
        raise NoteError("the TEST bit 0 table does not give one flop")
    figures["TEST_CHAIN"] = number(test_flop["rows"][0][1], "TEST bit 0 chain")
    figures["TEST_FLOP"] = number(test_flop["rows"][0][2], "TEST bit 0 flop number")
    figures["TEST_INVERTED"] = 1 if test_flop["rows"][0][3] == "yes" else 0
    if figures["TEST_CHAIN"] >= len(flops) or not 1 <= figures["TEST_FLOP"] <= flops[figures["TEST_CHAIN"]]:
        raise NoteError("TEST bit 0 lies outside the chain table")

    # TAP instructions and registers
    figures["IR_WIDTH"] = int(sentence(text, r"The TAP has a (\d+)-bit instruction register", "IR width").group(1))
    figures["IR_CAPTURE"] = int(sentence(text, r"Capture-IR loads 0b([01]+)", "IR capture").group(1), 2)
    instructions = find_table(tables, "Instruction", "Code", "Register", "Width", "Captures")
    for name in ("IDCODE", "BIST_CTRL", "BIST_RESULT", "BYPASS"):
        row = find_row(instructions, name)
        figures[f"IR_{name}"] = number(row[1], f"{name} code")
        figures[f"{name}_WIDTH"] = number(row[3], f"{name} width")
    figures["BYPASS_CAPTURE"] = number(find_row(instructions, "BYPASS")[4], "BYPASS capture")
    other = find_row(instructions, "other")
    if other[2] != "bypass":
        raise NoteError("other instructions do not select bypass")
    figures["OTHER_WIDTH"] = number(other[3], "other width")
    figures["OTHER_CAPTURE"] = number(other[4], "other capture")
    figures["OTHER_CODES"] = sorted(set(range(2 ** figures["IR_WIDTH"])) -
                                    {figures[f"IR_{name}"] for name in ("IDCODE", "BIST_CTRL", "BIST_RESULT", "BYPASS")})
    reset = sentence(text, r"or after (\w+) rising TCK edges with TMS at 1", "TMS reset")
    figures["TMS_RESET_EDGES"] = NUMBER_WORDS.get(reset.group(1), 0) or int(reset.group(1))
    figures["TRST_LOW_NS"] = number(sentence(text, r"Hold trst_n low for at least (\d+) ns",
                                             "trst_n low time").group(1), "trst_n low time")
    tap_timing = find_table(tables, "Tester event", "Time after a rising TCK edge")
    for key, name in (("tms and tdi change", "TAP_INPUT"), ("trst_n falls or rises", "TRST")):
        times = re.findall(r"(\d+(?:\.\d+)?) ns", find_row(tap_timing, key)[1])
        if len(times) != 2 or float(times[0]) > float(times[1]):
            raise NoteError(f"TAP timing row {key!r} not understood")
        figures[f"{name}_EARLIEST_NS"] = float(times[0])
        figures[f"{name}_LATEST_NS"] = float(times[1])

    # Edge tables
    edge_tables = [table for table in tables if table["header"] == ["Edges", "TMS", "TDI", "State after the edges"]]
    if len(edge_tables) != 2:
        raise NoteError(f"{len(edge_tables)} edge tables, expected the instruction load and the data shift")
    load, shift = edge_tables
    ir_tms, ir_edges = tms_sequence(load, 0)
    if len(ir_edges) != figures["IR_WIDTH"]:
        raise NoteError(f"the instruction load carries {len(ir_edges)} bits, the register has {figures['IR_WIDTH']}")
    figures["IR_TMS"] = "".join(map(str, ir_tms))
    figures["IR_FIRST_BIT_EDGE"] = ir_edges[0]
    heads = set()
    tails = set()
    for width in (5, 9):
        dr_tms, dr_edges = tms_sequence(shift, width)
        if len(dr_edges) != width:
            raise NoteError("the data shift table does not carry W bits")
        heads.add("".join(map(str, dr_tms[:dr_edges[0] - 1])))
        tails.add("".join(map(str, dr_tms[dr_edges[-1]:])))
    if len(heads) != 1 or len(tails) != 1:
        raise NoteError("the data shift table's edges outside the shift depend on W")
    figures["DR_HEAD_TMS"] = heads.pop()
    figures["DR_TAIL_TMS"] = tails.pop()
    figures["DR_FIRST_TDO_EDGE"] = int(sentence(text, r"TDO gives captured bit k at edge (\d+) \+ k",
                                                "TDO edge").group(1))
    figures["DR_APPLY_EDGE_AFTER_SHIFT"] = int(sentence(text, r"The register is applied on edge (\d+) \+ W",
                                                        "apply edge").group(1)) - 3
    figures["DR_CAPTURE_EDGE"] = int(sentence(text, r"to the capture edge of the poll \(edge (\d+)\)",
                                              "capture edge").group(1))

    # BIST_CTRL and BIST_RESULT layouts
    control = find_table(tables, "Bits", "Shifted in", "Captured")
    figures["START_BIT"] = bit_range([row[0] for row in control["rows"] if row[1] == "start"][0], "start")[0]
    mask_rows = [row for row in control["rows"] if row[1].startswith("mask")]
    if len(mask_rows) != 1 or mask_rows[0][2] != "mask register":
        raise NoteError("BIST_CTRL has no single mask row")
    figures["MASK_LOW"], figures["MASK_HIGH"] = bit_range(mask_rows[0][0], "mask")
    captured = {row[2]: row[0] for row in control["rows"]}
    for name in ("busy", "done"):
        if name not in captured:
            raise NoteError(f"BIST_CTRL captures no {name} bit")
        figures[f"CTRL_{name.upper()}_BIT"] = bit_range(captured[name], name)[0]
    result = find_table(tables, "Bits", "Captured")
    fields = {row[1].split(":")[0]: row[0] for row in result["rows"]}
    figures["RESULT_VALID_BIT"] = bit_range(fields.get("valid", ""), "valid")[0]
    figures["RESULT_BUSY_BIT"] = bit_range(fields.get("busy", ""), "busy")[0]

    # BIST steps and run time
    steps = find_table(tables, "Step", "Value")
    figures["START_ALL"] = number(find_row(steps, "BIST_CTRL shifted in to start all 12 macros")[1], "start value")
    figures["POLL_ALL"] = number(find_row(steps, "BIST_CTRL shifted in to poll all 12 macros")[1], "poll value")
    figures["IDLE_BEFORE_POLL"] = number(find_row(steps, "Run-Test/Idle before the first poll")[1], "idle cycles")
    figures["DONE_CAPTURE_ALL"] = number(find_row(steps, "BIST_CTRL captured when done, all 12 macros")[1],
                                         "done capture")
    figures["RESULT_PASS_ALL"] = number(find_row(steps, "BIST_RESULT after a pass of all 12 macros")[1],
                                        "pass result")
    mask_formula = sentence(text, r"For other macros, shift (\d+) \+ (\d+) x mask", "mask formula")
    figures["MASK_OFFSET"] = int(mask_formula.group(1))
    figures["MASK_FACTOR"] = int(mask_formula.group(2))
    runtime = find_table(tables, "Interval")
    runtime_column = part_column(runtime, label)
    figures["MARCH_CYCLES"] = number(find_row(runtime, "March C- operations")[runtime_column], "March cycles")
    figures["START_TO_DONE_SEEN"] = number(find_row(runtime, "Start to the poll that saw done")[runtime_column],
                                           "start to done")

    tap_time = find_table(tables, "TAP sequence", "TCK cycles", "At 50 MHz")
    figures["RUN_TCK_CYCLES"] = number(find_row(tap_time, "From loading BIST_CTRL to the last BIST_RESULT bit")[1],
                                       "TCK cycles of a run")

    # Records
    macros = find_table(tables, "Record", "Macro", "Instance", "Word width", "Result bits")
    names = []
    instances = []
    widths = []
    low_bits = []
    for row in macros["rows"]:
        records = expand_edges(row[0], 0)
        macro = re.fullmatch(r"([A-Z])(\d+) to \1(\d+)", row[1])
        bits = re.fullmatch(r"(\d+) to (\d+)", row[4])
        if not macro or not bits or not row[2].endswith("_i"):
            raise NoteError(f"macro table row {' | '.join(row)} not understood")
        first_macro = int(macro.group(2))
        span = (int(bits.group(2)) - int(bits.group(1)) + 1) // len(records)
        for offset, record in enumerate(records):
            if record != len(names):
                raise NoteError(f"record {record} out of order in the macro table")
            names.append(f"{macro.group(1)}{first_macro + offset}")
            instances.append(f"{row[2][:-1]}{first_macro + offset}")
            widths.append(number(row[3], "word width"))
            low_bits.append(int(bits.group(1)) + span * offset)
    figures["RECORD_NAME"] = names
    figures["RECORD_INSTANCE"] = instances
    figures["RECORD_WORD_WIDTH"] = widths
    figures["RECORD_LOW_BIT"] = low_bits
    field_table = find_table(tables, "Bit", "Record field")
    for key, name in (("pass", "PASS"), ("first failing address", "ADDRESS"), ("failing bit", "BIT"),
                      ("March element", "ELEMENT")):
        rows = [row for row in field_table["rows"] if row[1].startswith(key)]
        if len(rows) != 1:
            raise NoteError(f"record field {key!r} not found once")
        figures[f"FIELD_{name}_LOW"], figures[f"FIELD_{name}_HIGH"] = bit_range(rows[0][0], key)
    figures["RECORD_WIDTH"] = figures["FIELD_ELEMENT_HIGH"] + 1
    values = find_table(tables, "Macro", "Record")
    figures["RECORD_PASSED"] = number(find_row(values, "tested and passed")[1], "passed record")
    figures["RECORD_OUT_OF_MASK"] = number(find_row(values, "left out of the mask")[1], "out of mask record")
    elements = find_table(tables, "Element", "Reads", "A first failure here marks")
    for value in (0, 1):
        rows = [row for row in elements["rows"] if row[2] == f"a cell stuck at {value}"]
        if len(rows) != 1:
            raise NoteError(f"no single element marks a cell stuck at {value}")
        figures[f"STUCK_AT_{value}_ELEMENT"] = number(rows[0][0], "element")

    # Worked example
    example = find_table(tables, "Item", "Value")
    planted = re.fullmatch(r"([A-Z]\d+) \((\w+)\), row (\d+), bit (\d+), stuck at ([01])",
                           find_row(example, "Planted fault")[1])
    if not planted:
        raise NoteError("the worked example's planted fault is not understood")
    figures["EXAMPLE_NAME"] = planted.group(1)
    figures["EXAMPLE_INSTANCE"] = planted.group(2)
    figures["EXAMPLE_ROW"] = int(planted.group(3))
    figures["EXAMPLE_BIT"] = int(planted.group(4))
    figures["EXAMPLE_STUCK"] = int(planted.group(5))
    record_rows = [row for row in example["rows"] if re.fullmatch(r"Record \d+", row[0])]
    if len(record_rows) != 1:
        raise NoteError("the worked example gives no single record")
    figures["EXAMPLE_RECORD_NUMBER"] = number(record_rows[0][0], "example record")
    figures["EXAMPLE_RECORD"] = number(record_rows[0][1], "example record value")
    figures["EXAMPLE_RESULT"] = number(find_row(example, "BIST_RESULT")[1], "example result")
    return figures


def sv_value(name, value):
    if isinstance(value, str):
        return f"localparam string {name} = \"{value}\";"
    if isinstance(value, float):
        return f"localparam real {name} = {value};"
    if isinstance(value, list):
        if value and isinstance(value[0], str):
            return f"localparam string {name} [{len(value)}] = '{{{', '.join(chr(34) + item + chr(34) for item in value)}}};"
        return f"localparam int {name} [{len(value)}] = '{{{', '.join(str(item) for item in value)}}};"
    if value >= 2 ** 31:
        return f"localparam bit [255:0] {name} = 256'h{value:X};"
    return f"localparam int {name} = {value};"


parser = argparse.ArgumentParser()
parser.add_argument("note", help="test note to read")
parser.add_argument("--part", required=True, help="part whose figures to read, such as kvs_slice")
parser.add_argument("--out", required=True, help="SystemVerilog package to write")
arguments = parser.parse_args()

try:
    if not Path(arguments.note).is_file():
        raise NoteError(f"no note {arguments.note}")
    figures = read_note(arguments.note, arguments.part)
except (NoteError, IndexError, ValueError) as error:
    print(f"test-note: {arguments.note}: {error}")
    print("test-note: FAIL")
    sys.exit(1)

# Write the package and report the figures
lines = ["// Test note figures, written by checks/test_note_params.py from " + arguments.note, "",
         "package test_note_pkg;", ""]
lines += [f"  {sv_value(name, value)}" for name, value in figures.items()]
lines += ["", "endpackage", ""]
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text("\n".join(lines))
chains = figures["CHAIN_FLOPS"]
print(f"test-note: {arguments.note}: {len(figures)} figures of {arguments.part}, IDCODE 0x{figures['IDCODE_VALUE']:08X}, "
      f"{len(chains)} chains of {min(chains)} to {max(chains)} flops, TEST bit 0 at chain {figures['TEST_CHAIN']} "
      f"flop {figures['TEST_FLOP']}, clk {figures['BIST_CLK_MHZ']} MHz, TCK {figures['BIST_TCK_MHZ']} MHz, "
      f"shift {figures['SHIFT_MHZ']} MHz, scan_en low {figures['SCAN_EN_SETTLE_NS']} ns before capture, "
      f"written to {arguments.out}")
