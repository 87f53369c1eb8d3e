#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# Targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.5
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 16
CHAIN_BALANCE = 2
MACRO_COUNT = 12
MACRO_KINDS = {"key": "fakeram7_256x256", "meta": "fakeram_256x64", "bucket": "fakeram_256x128"}
FACING_PAIRS = [("key0", "key1"), ("bucket0", "bucket1"), ("bucket2", "bucket3"), ("key2", "key3")]
STACKS = [("meta0", "meta1"), ("meta2", "meta3")]
MIRRORED = [("key0", "key3"), ("key1", "key2"), ("meta0", "meta2"), ("meta1", "meta3"),
            ("bucket0", "bucket3"), ("bucket1", "bucket2")]
SYNC_FIRST = ".first_stage"
SYNC_SECOND = ".second_stage"
SETTINGS = ["core_utilization", "test_logic_utilization", "die_aspect", "die_width", "die_height", "core_width", "core_height",
            "core_origin", "macro_halo", "signal_layers", "clock_layers",
            "io_hor_layer", "io_ver_layer", "tech_lef", "cell_lefs", "macro_lefs"]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Ports of each edge
NORTH = ["req_valid", "req_ready"] + bus("req_data", 352)
SOUTH = ["rsp_valid", "rsp_ready", "clk", "rst_n"] + bus("rsp_data", 96)
WEST = (["ring_clk", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 48)
        + ["tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "scan_mode"] + bus("scan_in", 16) + bus("scan_out", 16))
EAST = ["ring_out_valid"] + bus("ring_out_data", 48)

results = []
clock_cache = {}


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def progress(text):
    print(f"floorplan check: {text}", flush=True)


# Reading the settings, LEF and DEF

def read_settings(path):
    names = " ".join(SETTINGS)
    script = (
        "foreach {name value} {DESIGN kvs_slice RESULTS_DIR . REPORTS_DIR . KIT_DIR . SDC_FILE {} NUM_THREADS 1} {\n"
        "    if {![info exists ::env($name)]} { set ::env($name) $value }\n"
        "}\n"
        f"source {{{path}}}\n"
        f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n")
    if "PLATFORM_DIR" not in os.environ:
        raise RuntimeError("PLATFORM_DIR is not set, so the kit's LEF files cannot be found")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"{path} does not set {' '.join(missing)}")
    return settings


def read_lef(path, masters, layers, vias):
    master = pin = None
    in_via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and master is None and in_via is None:
                layers.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2 and master is None:
                in_via = words[1]
                vias[in_via] = set()
            elif in_via and words[0] == "LAYER":
                vias[in_via].add(words[1])
            elif in_via and words[0] == "END" and len(words) == 2 and words[1] == in_via:
                in_via = None
            elif words[0] in ("MACRO", "SITE") and len(words) == 2:
                master = words[1] if words[0] == "MACRO" else "site " + words[1]
                masters[master] = {"size": None, "pins": {}, "block": False, "pin_x": []}
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS":
                masters[master]["block"] = words[1] == "BLOCK"
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[master]["pins"].pop(pin, None)
                pin = None
            elif master and pin and words[0] == "RECT":
                masters[master]["pin_x"].append((float(words[1]), float(words[3])))
            elif master and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif master and words[0] == "END" and len(words) == 2 and master.split()[-1] == words[1]:
                master = None


def statements(lines):
    """Join the lines of a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}, "vias": {}, "units": None}
    sections = defaultdict(list)
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                    section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
    if design["units"] is None or "die" not in design:
        raise RuntimeError(f"{path} has no UNITS or DIEAREA")

    for statement in statements(sections["VIAS"]):
        words = statement.split()
        layers = set()
        if "+ LAYERS" in statement:
            at = words.index("LAYERS")
            layers.update(words[at + 1:at + 4])
        for at, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.add(words[at + 1])
        design["vias"][words[1]] = layers

    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        component = {"master": words[2], "status": None, "at": None, "orient": None}
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                component["status"] = word
                component["at"] = (int(words[at + 2]), int(words[at + 3]))
                component["orient"] = words[at + 5]
        design["components"][words[1]] = component

    for statement in statements(sections["PINS"]):
        words = statement.split()
        pin = {"net": None, "direction": None, "use": None, "layers": [], "rects": [], "at": None}
        for at, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                pin["layers"].append(words[at + 1])
                numbers = [int(value) for value in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", value)]
                pin["rects"].append(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                pin["at"] = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][words[1]] = pin

    for statement in statements(sections["NETS"]):
        design["nets"][statement.split()[1]] = net_statement(statement)
    for statement in statements(sections["SPECIALNETS"]):
        design["special"][statement.split()[1]] = net_statement(statement)
    return design


def net_statement(statement):
    words = statement.split()
    net = {"pins": [], "layers": set(), "vias": set(), "use": None}
    at = 2
    while at < len(words) and words[at] == "(":
        net["pins"].append((words[at + 1], words[at + 2]))
        at += 4
    routing = False
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words):
            keyword = words[at + 1]
            if keyword == "USE":
                net["use"] = words[at + 2]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                net["layers"].add(words[at + 2])
                at += 3
                continue
        elif routing and word == "NEW":
            net["layers"].add(words[at + 1])
            at += 2
            continue
        elif routing and word == ")" and at + 1 < len(words):
            following = at + 1
            if words[following] == "MASK":
                following += 2
            if following < len(words) and words[following] not in ("(", "NEW", "+", ";", "RECT", "VIRTUAL"):
                net["vias"].add(words[following])
        at += 1
    return net


# Geometry

def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_box(words, masters, dbu):
    x, y = int(words[3]), int(words[4])
    count = int(words[7])
    step = int(words[11]) if len(words) > 11 else 0
    width, height = masters["site " + words[2]]["size"]
    return (x, y, x + max(count * step, round(width * dbu)), y + round(height * dbu))


# Checks

def check_outline(settings, floorplan, design, masters):
    dbu = floorplan["units"]
    die = floorplan["die"]
    origin = [round(float(value) * dbu) for value in settings["core_origin"].split()]
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    core = (die[0] + origin[0], die[1] + origin[1],
            die[0] + origin[0] + round(frozen[0] * dbu), die[1] + origin[1] + round(frozen[1] * dbu))
    boxes = [row_box(words, masters, dbu) for words in floorplan["rows"]]
    if not boxes:
        raise RuntimeError("the floorplan DEF has no rows")
    row_core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
    report("core", row_core == core, f"rows span {row_core}, the settings' core origin and size give {core}")
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu

    frozen_die = (float(settings["die_width"]), float(settings["die_height"]))
    design_die = design["die"]
    same_die = design_die == die
    report("frozen outline", abs(die_width - frozen_die[0]) < 1e-6 and abs(die_height - frozen_die[1]) < 1e-6
           and core[2] <= die[2] and core[3] <= die[3] and same_die,
           f"die {die_width:.3f} x {die_height:.3f} um, settings {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um, core "
           f"{width:.3f} x {height:.3f} um at ({origin[0] / dbu:.3f}, {origin[1] / dbu:.3f})"
           + ("" if same_die else f", but the checked DEF's die is {design_die}"))

    cell_area = tap_area = macro_area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise RuntimeError(f"no LEF size for {component['master']} of {name}")
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            macro_area += area
        elif component["master"].startswith("TAPCELL"):
            tap_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    with_taps = (cell_area + tap_area + macro_area) / (width * height)
    setting = float(settings["core_utilization"])
    report("utilization setting", abs(setting - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
           f"core_utilization {setting:.3f}, target {UTILIZATION:.2f} +- {UTILIZATION_TOLERANCE:.2f}")
    test_logic = float(settings["test_logic_utilization"])
    expected = UTILIZATION + test_logic
    report("utilization at floorplan", abs(utilization - expected) <= UTILIZATION_TOLERANCE,
           f"starting utilization {100 * utilization:.2f}% against {100 * UTILIZATION:.0f}% at RTL freeze "
           f"({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros in {width:.3f} x {height:.3f} um), "
           f"{100 * with_taps:.2f}% with taps, expected {100 * UTILIZATION:.0f}% plus {100 * test_logic:.0f} points of "
           f"macro bypass, +- {100 * UTILIZATION_TOLERANCE:.0f} points")

    aspect_setting = float(settings["die_aspect"])
    report("aspect setting", abs(aspect_setting / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"die_aspect {aspect_setting}, target {ASPECT}")
    aspect = die_width / die_height
    report("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"die {die_width:.3f} x {die_height:.3f} um is {aspect:.3f}:1 (core {width / height:.3f}:1), "
           f"target {ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    return core


def placed_utilization(design, masters, core):
    dbu = design["units"]
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    progress(f"placed design fills {100 * area / core_area:.1f}% of the core without taps and fill (for information)")


def find_macros(design, masters):
    macros = {}
    problems = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise RuntimeError(f"no LEF for {component['master']} of {name}")
        if not master["block"]:
            continue
        found = re.search(r"u_(key|meta|bucket)_mem_(\d+)", name)
        if not found:
            problems.append(f"{name} belongs to no memory wrapper")
            continue
        if MACRO_KINDS[found.group(1)] != component["master"]:
            problems.append(f"{name} is a {component['master']}")
        macros[found.group(1) + found.group(2)] = (name, component)
    return macros, problems


def pin_side(master, orient):
    """Edge that a macro's signal pins face after its orientation."""
    width = master["size"][0]
    left = min(x1 for x1, _ in master["pin_x"])
    right = max(x2 for _, x2 in master["pin_x"])
    side = "west" if left < width - right else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(design, masters, core, settings):
    dbu = design["units"]
    macros, problems = find_macros(design, masters)
    expected = {f"{kind}{index}" for kind in MACRO_KINDS for index in range(4)}
    missing = sorted(expected - set(macros))
    report("macros present", not missing and not problems and len(macros) == MACRO_COUNT,
           f"{len(macros)} of {MACRO_COUNT} found" + (f", missing {' '.join(missing)}" if missing else "")
           + (f", {'; '.join(problems)}" if problems else ""))
    if missing:
        return macros

    boxes = {key: component_box(component, masters, dbu) for key, (name, component) in macros.items()}
    faults = []
    for key, (name, component) in sorted(macros.items()):
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"{key} is {component['status']}")
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{key} is {component['orient']}, not upright")
    for left, right in FACING_PAIRS:
        left_side = pin_side(masters[macros[left][1]["master"]], macros[left][1]["orient"])
        right_side = pin_side(masters[macros[right][1]["master"]], macros[right][1]["orient"])
        if not (boxes[left][2] <= boxes[right][0] and left_side == "east" and right_side == "west"):
            faults.append(f"{left} (pins {left_side}) and {right} (pins {right_side}) do not face each other")
    for lower, upper in STACKS:
        if macros[lower][1]["orient"] != macros[upper][1]["orient"] or boxes[lower][0] != boxes[upper][0] \
                or boxes[upper][1] < boxes[lower][3]:
            faults.append(f"{upper} is not stacked on {lower} in the same orientation")
    centre = core[0] + core[2]
    for west, east in MIRRORED:
        west_orient = macros[west][1]["orient"]
        east_orient = macros[east][1]["orient"]
        if {west_orient, east_orient} != {"N", "FN"}:
            faults.append(f"{east} ({east_orient}) is not the mirror image of {west} ({west_orient})")
        if abs(boxes[west][0] + boxes[east][2] - centre) > 0.5 * dbu or boxes[west][1] != boxes[east][1]:
            faults.append(f"{east} is not placed as the mirror image of {west}")
    report("macro orientation", not faults,
           "; ".join(faults) if faults else "pairs face each other across their pin channels, east group mirrors west")

    flush = []
    for key, box in sorted(boxes.items()):
        below = [other for other, other_box in boxes.items()
                 if other != key and other_box[3] <= box[1] and other_box[0] == box[0]]
        if box[1] != core[1] and not below:
            flush.append(f"{key} at y {box[1] / dbu:.3f}")
    report("macro row on the south core edge", not flush,
           "; ".join(flush) if flush else f"every column stands on y {core[1] / dbu:.3f} um")

    halo = round(float(settings["macro_halo"]) * dbu)
    keep_outs = {key: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for key, box in boxes.items()}
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["at"] is None:
            continue
        box = component_box(component, masters, dbu)
        for key, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                intruders.append(f"{name} in {key}")
    row_faults = []
    for words in design["rows"]:
        box = row_box(words, masters, dbu)
        for key, keep_out in keep_outs.items():
            if overlaps(box, keep_out):
                row_faults.append(f"{words[1]} crosses {key}")
    report("macro keep-outs", halo > 0 and not intruders and not row_faults,
           f"halo {halo / dbu:.3f} um; "
           + (f"{len(intruders)} cells inside, such as {', '.join(intruders[:5])}; " if intruders else "no cell inside; ")
           + (f"{len(row_faults)} rows cross, such as {', '.join(row_faults[:3])}" if row_faults else "no row crosses"))
    return macros


def pin_edge(pin, die, dbu):
    x, y = pin["at"]
    rect = pin["rects"][0]
    box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None, box


def check_pins(design, macros, masters):
    dbu = design["units"]
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edge_of = {}
    centre_of = {}
    unplaced = []
    for name, pin in signal_pins.items():
        if pin["at"] is None or not pin["rects"]:
            unplaced.append(name)
            continue
        edge, box = pin_edge(pin, die, dbu)
        edge_of[name] = edge
        centre_of[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    expected = {name: edge for edge, names in (("north", NORTH), ("south", SOUTH), ("west", WEST), ("east", EAST))
                for name in names}
    wrong = [f"{name} on {edge_of.get(name)}" for name, edge in expected.items() if edge_of.get(name) != edge]
    extra = sorted(set(signal_pins) - set(expected))
    report("pin sides", not wrong and not extra and not unplaced,
           (f"{len(wrong)} ports off their edge, such as {', '.join(wrong[:5])}; " if wrong else "")
           + (f"unexpected ports {' '.join(extra[:5])}; " if extra else "")
           + (f"unplaced {' '.join(unplaced[:5])}; " if unplaced else "")
           + f"{len(NORTH)} north, {len(SOUTH)} south, {len(WEST)} west, {len(EAST)} east checked")
    if wrong or unplaced:
        report("request pin order", False, "not judged, since ports are off their edge")
        return

    xs = [centre_of[name][0] for name in NORTH]
    out_of_order = [NORTH[index + 1] for index in range(len(NORTH) - 1) if xs[index + 1] <= xs[index]]
    report("request pin order", not out_of_order,
           f"{len(out_of_order)} ports out of order, such as {', '.join(out_of_order[:5])}" if out_of_order
           else "req_valid and req_ready at the west end, then req_data[0] to req_data[351] eastward")

    faults = []
    if "bucket1" in macros and "bucket2" in macros:
        column = (component_box(macros["bucket1"][1], masters, dbu)[2],
                  component_box(macros["bucket2"][1], masters, dbu)[0])
        outside = [name for name in SOUTH if not column[0] <= centre_of[name][0] <= column[1]]
        if outside:
            faults.append(f"{len(outside)} south ports outside the central column, such as {', '.join(outside[:3])}")
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        if abs(centre_of[name][0] - centre) > 0.02 * (die[2] - die[0]):
            faults.append(f"{name} at x {centre_of[name][0] / dbu:.3f} um, off the centre {centre / dbu:.3f} um")
    report("response pins under the central column", not faults,
           "; ".join(faults) if faults else "response, clk and rst_n below the central column, clk and rst_n at its centre")


def clock_of(net_name, design, masters, drivers):
    if net_name in clock_cache:
        return clock_cache[net_name]
    first = net_name
    inverted = False
    seen = set()
    while True:
        if net_name in seen:
            raise RuntimeError(f"clock net {net_name} loops")
        seen.add(net_name)
        net = design["nets"].get(net_name)
        if net is None:
            raise RuntimeError(f"clock net {net_name} is not in the DEF")
        ports = [pin for inst, pin in net["pins"] if inst == "PIN"
                 and design["pins"].get(pin, {}).get("direction") == "INPUT"]
        if ports:
            clock_cache[first] = ports[0] + ("/fall" if inverted else "")
            return clock_cache[first]
        driver = drivers.get(net_name)
        if driver is None:
            raise RuntimeError(f"clock net {net_name} has no driver")
        inst, _ = driver
        master = design["components"][inst]["master"]
        pins = design["instance_pins"][inst]
        if master.startswith("ICG"):
            net_name = pins["CLK"]
        elif re.match(r"(BUF|HB)", master):
            net_name = pins["A"]
        elif master.startswith(("INV", "CKINV")):
            net_name = pins["A"]
            inverted = not inverted
        else:
            raise RuntimeError(f"clock net {net_name} is driven by {inst} ({master})")


def chain_sinks(net_name, design, chain_pins):
    """Chain pins reached from a net through buffers and inverters, with their inversion."""
    found = []
    pending = [(net_name, 0)]
    seen = set()
    while pending:
        name, inverted = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for inst, pin in design["nets"][name]["pins"]:
            if (inst, pin) in chain_pins:
                found.append((inst, pin, inverted))
                continue
            if inst == "PIN" or pin != "A":
                continue
            master = design["components"][inst]["master"]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                output = design["instance_pins"][inst].get("Y")
                if output:
                    pending.append((output, inverted ^ master.startswith(("INV", "CKINV"))))
    return found


def trace_chains(design, masters):
    pins_of = defaultdict(dict)
    drivers = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = (inst, pin)
                continue
            pins_of[inst][pin] = net_name
            direction = masters[design["components"][inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (inst, pin)
    design["instance_pins"] = pins_of
    design["drivers"] = drivers

    flops = sorted(name for name, component in design["components"].items() if component["master"].startswith("SDF"))
    latches = sorted(name for name, component in design["components"].items() if component["master"].startswith("DLL"))
    chain_pins = {(name, "SI") for name in flops} | {(name, "D") for name in latches}
    chain_pins |= {("PIN", name) for name in bus("scan_out", CHAIN_COUNT)}

    chains = []
    problems = []
    visited = defaultdict(int)
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        net_name = design["pins"].get(port, {}).get("net")
        elements = []
        inverted = 0
        while net_name is not None:
            if net_name not in design["nets"]:
                problems.append(f"chain {index}: net {net_name} is missing")
                break
            sinks = chain_sinks(net_name, design, chain_pins)
            if len(sinks) != 1:
                problems.append(f"chain {index}: net {net_name} reaches {len(sinks)} chain inputs "
                                f"({', '.join(f'{inst}/{pin}' for inst, pin, _ in sinks[:3])})")
                break
            inst, pin, hop = sinks[0]
            inverted ^= hop
            if inst == "PIN":
                elements.append(("out", pin, "-", inverted))
                break
            visited[inst] += 1
            if visited[inst] > 1:
                problems.append(f"chain {index}: {inst} is reached twice")
                break
            clock = clock_of(design["instance_pins"][inst]["CLK"], design, masters, drivers)
            if pin == "SI":
                elements.append(("flop", inst, clock, inverted))
                net_name = design["instance_pins"][inst].get("QN")
                inverted ^= 1
            else:
                elements.append(("latch", inst, clock, inverted))
                net_name = design["instance_pins"][inst].get("Q")
        chains.append(elements)
    return chains, flops, latches, visited, problems


def check_chains(design, masters, chain_list):
    chains, flops, latches, visited, problems = trace_chains(design, masters)
    lengths = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
    ends = [chain[-1] if chain else None for chain in chains]
    for index, end in enumerate(ends):
        if end is None or end[0] != "out":
            problems.append(f"chain {index} does not reach a scan output")
        elif end[1] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on {end[1]}")
    complete = CHAIN_COUNT - sum(1 for end in ends if end is None or end[0] != "out")
    report("chain count", not problems and len(chains) == CHAIN_COUNT,
           f"{complete} of {CHAIN_COUNT} chains run from scan_in to scan_out" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    census = defaultdict(int)
    drivers = design["drivers"]
    for name in flops:
        census[clock_of(design["instance_pins"][name]["CLK"], design, masters, drivers)] += 1
    progress("scan flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(census.items())))
    outside = [name for name in flops if visited[name] != 1]
    report("every scan flop in one chain", not outside,
           f"{len(flops) - len(outside)} of {len(flops)} scan flops chained"
           + (f", missing such as {', '.join(outside[:3])}" if outside else ""))
    if problems:
        for name in ("chain balance", "lockup latches", "synchronizer stages", "chain list"):
            report(name, False, "not judged, since the chains do not trace")
        return chains
    spread = max(lengths) - min(lengths)
    report("chain balance", spread <= CHAIN_BALANCE,
           f"{min(lengths)} to {max(lengths)} flops, spread {spread}, limit {CHAIN_BALANCE}")

    faults = []
    crossings = 0
    for index, chain in enumerate(chains):
        previous = None
        between = []
        for element in chain:
            if element[0] == "latch":
                between.append(element)
            elif element[0] == "flop":
                if previous and previous[2] != element[2]:
                    crossings += 1
                    if len(between) != 1 or between[0][2] != previous[2]:
                        faults.append(f"chain {index}: {previous[1]} ({previous[2]}) to {element[1]} ({element[2]}) "
                                      f"through {len(between)} latches")
                elif previous and between:
                    faults.append(f"chain {index}: latch {between[0][1]} where the clock stays {element[2]}")
                previous = element
                between = []
    unused = [name for name in latches if visited[name] != 1]
    if unused:
        faults.append(f"{len(unused)} latches outside the chains, such as {', '.join(unused[:3])}")
    report("lockup latches", not faults,
           "; ".join(faults[:4]) if faults else f"{crossings} clock changes, each through one latch on the launching clock")

    faults = []
    for index, chain in enumerate(chains):
        for position, element in enumerate(chain):
            if element[0] != "flop" or SYNC_FIRST not in element[1]:
                continue
            following = chain[position + 1] if position + 1 < len(chain) else None
            second = element[1].replace(SYNC_FIRST, SYNC_SECOND)
            second_register = re.sub(r"\$[^$]*$", "", second)
            if following is None or following[0] != "flop" or re.sub(r"\$[^$]*$", "", following[1]) != second_register:
                faults.append(f"chain {index}: {element[1]} is followed by {following[1] if following else 'nothing'}")
    report("synchronizer stages", not faults,
           "; ".join(faults[:4]) if faults else "each first stage feeds its own second stage, and no chain ends on one")

    if chain_list is None:
        progress("no chain list given, so the chains are not compared with one")
        return chains
    recorded = defaultdict(list)
    try:
        with open(chain_list) as text:
            header = text.readline().split()
            if header[:6] != ["chain", "position", "kind", "instance", "clock", "inversion"]:
                raise RuntimeError(f"{chain_list} has no header line")
            for line in text:
                words = line.split()
                if len(words) != 6:
                    raise RuntimeError(f"{chain_list}: unparsed line {line.strip()}")
                if words[2] in ("flop", "latch", "out"):
                    recorded[int(words[0])].append((words[2], words[3], words[4], int(words[5])))
    except (OSError, ValueError) as error:
        raise RuntimeError(f"cannot read {chain_list}: {error}")
    differences = [index for index in range(CHAIN_COUNT) if recorded.get(index) != chains[index]]
    report("chain list", not differences,
           f"{chain_list} differs from the DEF in chains {' '.join(map(str, differences))}" if differences
           else f"{chain_list} matches the DEF in order, clocks and inversions")
    return chains


def metal_level(layer):
    """Highest metal that a routing or cut layer touches."""
    found = re.fullmatch(r"([MV])(\d+)", layer)
    if not found:
        raise RuntimeError(f"layer {layer} is neither a metal nor a via layer")
    return int(found.group(2)) + (1 if found.group(1) == "V" else 0)


def layer_range(text, layers):
    first, _, last = text.partition("-")
    return layers[layers.index(first):layers.index(last or first) + 1]


def check_layers(settings, design, limits, layers, lef_vias):
    signal_top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    allowed = layers[:layers.index(signal_top) + 1]
    supply_only = layers[layers.index(signal_top) + 1:layers.index(supply_top) + 1]
    faults = []
    for name in ("signal_layers", "clock_layers", "io_hor_layer", "io_ver_layer"):
        for layer in layer_range(settings[name], layers):
            if layer not in allowed:
                faults.append(f"{name} uses {layer}")
    report("routing layers in the settings", not faults,
           "; ".join(faults) if faults else f"signal, clock and pin layers within {allowed[0]} to {signal_top}")

    vias = dict(lef_vias)
    vias.update(design["vias"])
    faults = []
    routed = 0
    for name, net in design["nets"].items():
        used = set(net["layers"])
        for via in net["vias"]:
            if via not in vias:
                raise RuntimeError(f"net {name} uses via {via}, which neither the DEF nor the LEF defines")
            used |= vias[via]
        if used:
            routed += 1
        bad = sorted(layer for layer in used if metal_level(layer) > metal_level(signal_top))
        if bad:
            faults.append(f"{name} on {' '.join(bad)}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bad = [layer for layer in pin["layers"] if layer not in allowed]
        if bad:
            faults.append(f"port {name} on {' '.join(bad)}")
    special_faults = []
    supply_layers = set()
    for name, net in design["special"].items():
        used = set(net["layers"])
        for via in net["vias"]:
            used |= vias.get(via, set())
        if net["use"] in ("POWER", "GROUND"):
            supply_layers |= used
        elif used & set(supply_only):
            special_faults.append(f"{name} ({net['use']}) on {' '.join(sorted(used & set(supply_only)))}")
    supply_metals = [layer for layer in supply_only if layer.startswith("M")]
    missing = [layer for layer in supply_metals if layer not in supply_layers]
    report("routing layers in the DEF", not faults and not special_faults and not missing,
           (f"{len(faults)} signal nets or ports above {signal_top}, such as {', '.join(faults[:3])}; " if faults else "")
           + (f"special nets {', '.join(special_faults[:3])}; " if special_faults else "")
           + (f"supply missing on {' '.join(missing)}; " if missing else "")
           + f"{routed} routed signal nets, {' and '.join(supply_metals)} carry supply only")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    args = parser.parse_args()

    try:
        progress(f"reading {args.settings}")
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as text:
            limits = tomllib.load(text)
        masters = {}
        layers = []
        lef_vias = {}
        progress("reading the kit's LEF files")
        read_lef(settings["tech_lef"], masters, layers, lef_vias)
        for path in settings["cell_lefs"].split() + settings["macro_lefs"].split():
            read_lef(path, masters, [], lef_vias)
        layers = [layer for layer in layers if re.fullmatch(r"[MV]\d+", layer)]
        progress(f"reading {args.floorplan_def}")
        floorplan = read_def(args.floorplan_def)
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file)

        core = check_outline(settings, floorplan, design, masters)
        placed_utilization(design, masters, core)
        macros = check_macros(design, masters, core, settings)
        check_pins(design, macros, masters)
        check_chains(design, masters, args.chains)
        check_layers(settings, design, limits, layers, lef_vias)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        report("inputs", False, f"{type(error).__name__}: {error}")

    failed = results.count(False)
    progress(f"{len(results)} checks, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
