#!/usr/bin/env python3
# Output arcs of a timing view counted as sign-off counts them

import os
import re
import sys

MARK = "/* Output arcs derated and indexed by the load outside the block, by flow/views_model.py */"
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
DELAY_TABLES = ("cell_rise", "cell_fall")
TABLES = DELAY_TABLES + ("rise_transition", "fall_transition")
EDGE_TYPES = ("rising_edge", "falling_edge", "combinational")


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_derates(sdc_path):
    """Return the early and late derates that the mode sets on every cell and net."""
    derates = {}
    with open(sdc_path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate":
                continue
            side = "early" if "-early" in words else "late" if "-late" in words else None
            value = words[-1]
            objects = [word for word in words[1:-1] if not word.startswith("-")]
            if objects or "[" in line:
                continue
            if side is None or "-cell_delay" not in words or "-net_delay" not in words:
                sys.exit(f"views: can't read '{line.strip()}' in {sdc_path} as one derate of cells and nets")
            derates[side] = float(value)
    if set(derates) != {"early", "late"}:
        sys.exit(f"views: {sdc_path} sets no early and late derate on every cell and net")
    return derates


def read_templates(lines):
    """Return each table template's variables and indices."""
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"\s*variable_(\d) : (\w+);", line)
        if match:
            templates[name][f"variable_{match.group(1)}"] = match.group(2)
        match = re.match(r'\s*index_(\d)\("([^"]*)"\);', line)
        if match:
            templates[name][f"index_{match.group(1)}"] = numbers(match.group(2))
        if line.strip() == "}":
            name = None
    return templates


def is_row(line):
    return '"' in line and not re.match(r"\s*index_", line)


def scaled(line, factor):
    """Scale every number inside the quotes of a values line."""
    def scale_list(match):
        return '"' + ",".join(f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"'
    return re.sub(r'"([^"]*)"', scale_list, line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_model.py VIEW.lib MODEL.sdc")
    path, sdc_path = sys.argv[1:]
    derates = read_derates(sdc_path)
    with open(path) as file:
        lines = file.read().split("\n")
    if any(line.strip() == MARK for line in lines):
        sys.exit(f"views: {path} has been corrected already")
    if not any(EARLY_NOTE in line for line in lines[:10]):
        sys.exit(f"views: {path} does not say which groups hold the early times")
    templates = read_templates(lines)

    out = []
    pin = direction = group_type = table = None
    early = False
    own = 0.0
    counts = {"loads": 0, "derated": 0, "trees": 0}
    for line in lines:
        # Follow the pin, its timing group and table
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            direction, own, group_type, table = None, 0.0, None, None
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
        match = re.match(r"(\s*)(\w+)\((\w+)\) \{$", line)
        if match and match.group(2) in TABLES:
            table = match.group(2)
        elif line.strip() == "}":
            table = None

        # Derate the clock insertion, which the model leaves out of its clock tree delays
        if table in DELAY_TABLES and group_type in ("min_clock_tree_path", "max_clock_tree_path") and is_row(line):
            out.append(scaled(line, derates["early" if group_type.startswith("min") else "late"]))
            counts["trees"] += 1
            continue
        if not (pin and direction == "output"):
            out.append(line)
            continue

        # Count an output's loads from its pin, since its own net is in the table already
        match = re.match(r"(\s*)capacitance : ([\d.eE+-]+);", line)
        if match:
            own = float(match.group(2))
            out.append(f"{match.group(1)}capacitance : 0.0000;")
            continue
        match = re.match(r"(\s*)(rise|fall)_capacitance : ", line)
        if match:
            out.append(f"{match.group(1)}{match.group(2)}_capacitance : 0.000000;")
            continue
        match = re.match(r"(\s*)(rise|fall)_capacitance_range ", line)
        if match:
            out.append(f"{match.group(1)}{match.group(2)}_capacitance_range (0.000000, 0.000000);")
            continue
        match = re.match(r"(\s*)max_capacitance : ([\d.eE+-]+);", line)
        if match:
            out.append(f"{match.group(1)}max_capacitance : {float(match.group(2)) - own:.5f};")
            continue
        match = re.match(r"(\s*)(\w+)\((\w+)\) \{$", line)
        if match and match.group(2) in TABLES:
            out.append(line)
            template = templates.get(match.group(3))
            if template is None:
                sys.exit(f"views: {path} uses template {match.group(3)}, which it does not define")
            for axis in ("1", "2"):
                if template.get(f"variable_{axis}") == "total_output_net_capacitance":
                    index = template[f"index_{axis}"]
                    if index[0] < own - 1e-3:
                        sys.exit(f"views: {pin} in {path} has a load index below its own capacitance")
                    values = ",".join(f"{max(0.0, value - own):.4g}" for value in index)
                    out.append(f'{match.group(1)}  index_{axis}("{values}");')
                    counts["loads"] += 1
            continue

        # Derate the clock-to-output delays, which the model leaves at their nominal values
        if table in DELAY_TABLES and group_type in EDGE_TYPES and is_row(line):
            out.append(scaled(line, derates["early" if early else "late"]))
            counts["derated"] += 1
            continue
        out.append(line)

    # Mark the view and write it back
    out.insert(1, MARK)
    with open(path + ".tmp", "w") as file:
        file.write("\n".join(out))
    os.replace(path + ".tmp", path)
    print(f"views: {path}, {counts['loads']} output tables indexed by the outside load, "
          f"{counts['derated']} output delay rows and {counts['trees']} clock tree rows derated by "
          f"{derates['early']:g} and {derates['late']:g}")


if __name__ == "__main__":
    main()
