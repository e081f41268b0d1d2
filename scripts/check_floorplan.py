#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import os
import re
import sys

# Targets by level
# Utilization counts cells, taps and macros over the core at the partition, and the top's cells, taps and
# staging SRAMs over the core less the partitions at the top.
TARGETS = {
    "part": {
        "utilization": 0.54,
        "max_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "chain_groups": {"": ("scan_in", "scan_out")},
    },
    "top": {
        "utilization": 0.52,
        "max_layer": "M7",
        "pin_layers": {"M2", "M3", "M4", "M5", "M6", "M7"},
        "chain_groups": {"top": ("scan_in_top", "scan_out_top")},
    },
}
PARTITION = "mpr_part"
CHAINS_PER_GROUP = 8
CHANNEL_LIMIT = 12.0
SRAM_CLEARANCE = 2.0
STRIP_MINIMUM = 10.0
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SRAM_ORIENTATIONS = ("N", "FN")

# The floorplan scripts size the outline from the netlist, the scan swap and an estimate of the taps, so a
# floorplan lands within half a point of the target. Placement then adds port and repair buffers, which the
# outline does not foresee. They came to 2.7 points at the top (5,500 buffers) and 0.9 at the partition in
# the first placements, so a placed design may stand up to four points above the target.
TOLERANCE_BELOW = 0.01
TOLERANCE_ABOVE = 0.04

# Top pin edges by port name
# The first pattern that matches a port binds it.
TOP_PIN_EDGES = [
    (("m_axi_*", "axi_rst_n"), "north"),
    (("s_cmd_*", "err_*"), "west"),
    (("m_out_*", "pix_clk", "pix_rst_n"), "east"),
    (("clk", "rst_n", "test_mode", "scan_*"), "south"),
]
EDGE_LAYERS = {
    "north": {"M3", "M5", "M7"},
    "south": {"M3", "M5", "M7"},
    "east": {"M2", "M4", "M6"},
    "west": {"M2", "M4", "M6"},
}

failures = 0


def report(item, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# Read the settings
# A derivative's settings take in the base engine's file first, so an include is read where it stands and
# a later line overrides it.
def read_config(path, settings=None):
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    root = os.path.dirname(os.path.dirname(folder))
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+(.+?)\s*$", line)
            if include:
                name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
                name = name.replace("$(DESIGN_HOME)", root)
                read_config(name, settings)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Read macro sizes, classes and pin edges from LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pin_x": [], "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                    macros[name]["pins"].setdefault(pin, ((float(words[1]) + float(words[3])) / 2,
                                                          (float(words[2]) + float(words[4])) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# Read the DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"dbu": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["dbu"] = float(match.group(1))
    dbu = design["dbu"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in match.groups())
    row_pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for match in re.finditer(row_pattern, text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * max(step_x, 1)) / dbu, y / dbu))

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "placed": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["placed"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        design["components"][words[1]] = entry

    for statement in section(text, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"use": "SIGNAL", "ports": []}
        port = None
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                port = {"layer": words[index + 1],
                        "rect": tuple(int(words[index + offset]) / dbu for offset in (3, 4, 7, 8))}
                entry["ports"].append(port)
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and port is not None:
                port["at"] = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        design["pins"][words[1]] = entry

    for statement in section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][words[1]] = connections
    return design


# Split a section into its statements, which must number as its header says
def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    statements = [s for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise ValueError(f"{name} holds {len(statements)} statements, not {match.group(1)}")
    for statement in statements:
        if not statement.split()[0] == "-":
            raise ValueError(f"unparsed line in {name}: {statement.strip()[:60]}")
    return statements


def transform(rect, at):
    x0, y0, x1, y1 = rect
    x, y, orientation = at
    corners = []
    for cx, cy in ((x0, y0), (x1, y1)):
        turned = {
            "N": (cx, cy), "S": (-cx, -cy), "E": (-cy, cx), "W": (cy, -cx),
            "FN": (-cx, cy), "FS": (cx, -cy), "FE": (cy, cx), "FW": (-cy, -cx),
        }[orientation]
        corners.append((x + turned[0], y + turned[1]))
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def bbox(component, macros):
    x, y, orientation = component["placed"]
    width, height = macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_point(component, macros, point):
    x, y, orientation = component["placed"]
    width, height = macros[component["master"]]["size"]
    px, py = point
    return {
        "N": (x + px, y + py), "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py), "S": (x + width - px, y + height - py),
    }[orientation]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_edge(rect, die):
    tolerance = 1e-3
    edges = []
    if abs(rect[0] - die[0]) < tolerance:
        edges.append("west")
    if abs(rect[2] - die[2]) < tolerance:
        edges.append("east")
    if abs(rect[1] - die[1]) < tolerance:
        edges.append("south")
    if abs(rect[3] - die[3]) < tolerance:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Check utilization
def check_utilization(level, design, macros):
    target = TARGETS[level]["utilization"]
    if not design["rows"]:
        report("utilization", False, "the DEF has no rows")
        return
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    row_height = min((r[1] for r in design["rows"] if r[1] > core[1]), default=core[1]) - core[1]
    core = (core[0], core[1], core[2], core[3] + row_height)

    # Take in the macros, since the top's partitions reach the core's edges where no row runs
    for component in design["components"].values():
        if macros[component["master"]]["class"] == "BLOCK":
            box = bbox(component, macros)
            core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
    used = 0.0
    region = area(core)
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        if level == "top" and component["master"] == PARTITION:
            region -= area(bbox(component, macros))
            continue
        used += master["size"][0] * master["size"][1]
    ratio = used / region
    passed = target - TOLERANCE_BELOW <= ratio <= target + TOLERANCE_ABOVE
    what = "region" if level == "top" else "core"
    report("utilization", passed,
           f"{100 * ratio:.1f}% of a {region:.0f} um2 {what}, target {100 * target:.0f}% "
           f"(-{100 * TOLERANCE_BELOW:.0f} to +{100 * TOLERANCE_ABOVE:.0f} points)")


# Check keep-outs round every macro
def check_keepouts(design, macros, settings):
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        report("keep-outs", False, "MACRO_ROWS_HALO_X and _Y are not set in the flow settings")
        return
    blocks = {name: bbox(component, macros) for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"}
    if not blocks:
        report("keep-outs", False, "no macros")
        return
    intruders = set()
    for name, component in design["components"].items():
        if name in blocks or component["placed"] is None:
            continue
        box = bbox(component, macros)
        for block in blocks.values():
            halo = (block[0] - halo_x, block[1] - halo_y, block[2] + halo_x, block[3] + halo_y)
            if overlaps(box, halo):
                intruders.add(name)
    report("keep-outs", not intruders,
           f"{len(intruders)} cells within {halo_x} x {halo_y} um of {len(blocks)} macros"
           + (f" ({sample(intruders)})" if intruders else ""))


# Check macro orientation and the sides that macro pins face
def check_macros(level, design, macros):
    wrong = []
    for name, component in design["components"].items():
        allowed = ORIENTATIONS if component["master"] == PARTITION else SRAM_ORIENTATIONS
        if macros[component["master"]]["class"] == "BLOCK" and component["placed"][2] not in allowed:
            wrong.append(f"{name} {ORIENTATIONS.get(component['placed'][2], component['placed'][2])}")
    rule = "SRAMs at R0 or MY, partitions at R0, MY, MX or R180" if level == "top" else "every bank at R0 or MY"
    report("macro orientation", not wrong, rule + (f", wrong: {', '.join(wrong)}" if wrong else ""))
    if level != "top":
        return

    die = design["die"]
    middle = (die[0] + die[2]) / 2
    centre_line = (die[1] + die[3]) / 2
    partitions = {name: c for name, c in design["components"].items() if c["master"] == PARTITION}
    srams = {name: c for name, c in design["components"].items()
             if macros[c["master"]]["class"] == "BLOCK" and c["master"] != PARTITION}

    # The pin edge faces the spine, and the south partitions stand mirrored so that every south end faces
    # the centre line.
    expected = {("west", "north"): "N", ("east", "north"): "FN", ("west", "south"): "FS", ("east", "south"): "S"}
    facing = []
    for name, component in sorted(partitions.items()):
        box = bbox(component, macros)
        place = ("west" if (box[0] + box[2]) / 2 < middle else "east",
                 "south" if (box[1] + box[3]) / 2 < centre_line else "north")
        if component["placed"][2] != expected[place]:
            facing.append(f"{name} {ORIENTATIONS.get(component['placed'][2], component['placed'][2])} "
                          f"in the {place[1]} {place[0]}")
    report("partition pin edges", len(partitions) == 4 and not facing,
           f"{len(partitions)} partitions, R0 and MY in the north, MX and R180 in the south"
           + (f", wrong: {', '.join(facing)}" if facing else ""))

    # Every copy has its fill data pins in the half nearest the centre line.
    far = []
    counted = 0
    for name, component in sorted(partitions.items()):
        box = bbox(component, macros)
        near_edge = box[3] if (box[1] + box[3]) / 2 < centre_line else box[1]
        half = (box[3] - box[1]) / 2
        pins = [point for pin, point in macros.get(PARTITION, {}).get("pins", {}).items()
                if pin.startswith("fill_data[")]
        counted += len(pins)
        outside = [point for point in pins if abs(macro_point(component, macros, point)[1] - near_edge) > half]
        if not pins or outside:
            far.append(f"{name} {len(outside)} of {len(pins)}")
    report("partition fill pins", len(partitions) == 4 and not far,
           f"{counted} fill data pins, each in its partition's half nearest the centre line (y = {centre_line:.2f} um)"
           + (f", wrong: {', '.join(far)}" if far else ""))

    # The staging SRAMs are the largest SRAMs, and the derivative's parity SRAMs the others. A staging SRAM's
    # pins face a strip up to the next block, and a parity SRAM's pins face its staging SRAM's across it.
    largest = max((macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in srams.values()), default=0)
    staging = {name: c for name, c in srams.items()
               if macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] == largest}
    shadows = {name: c for name, c in srams.items() if name not in staging}
    partition_boxes = [bbox(c, macros) for c in partitions.values()]
    sram_boxes = {name: bbox(c, macros) for name, c in srams.items()}

    def pins_west(component):
        pin_x = macros[component["master"]]["pin_x"]
        west = bool(pin_x) and sum(pin_x) / len(pin_x) < macros[component["master"]]["size"][0] / 2
        return not west if component["placed"][2] == "FN" else west

    def nearest(box, side, boxes):
        beside = [(box[0] - b[2] if side == "west" else b[0] - box[2], key) for key, b in boxes
                  if (b[2] <= box[0] if side == "west" else b[0] >= box[2]) and b[1] < box[3] and box[1] < b[3]]
        return min(beside, default=(None, None))

    problems = []
    for name, component in sorted(srams.items()):
        box = sram_boxes[name]
        for side in ("west", "east"):
            gap, _ = nearest(box, side, [(None, b) for b in partition_boxes])
            if gap is not None and gap < SRAM_CLEARANCE - 1e-6:
                problems.append(f"{name} {gap:.2f} um from a partition on the {side}")
        others = [(None, b) for b in partition_boxes] + [(key, b) for key, b in sram_boxes.items() if key != name]
        pin_gap, facing = nearest(box, "west" if pins_west(component) else "east", others)
        if pin_gap is None or pin_gap < STRIP_MINIMUM:
            problems.append(f"{name} pins face a gap of {pin_gap} um")
        elif name in shadows and (facing not in staging or pins_west(staging[facing]) == pins_west(component)):
            problems.append(f"{name} pins do not face a staging SRAM's pins")
        if any(overlaps(box, b) for b in partition_boxes):
            problems.append(f"{name} overlaps a partition")
    report("staging SRAMs", len(staging) == 2 and len(shadows) in (0, 2) and not problems,
           f"{len(staging)} SRAMs and {len(shadows)} parity SRAMs, at least {SRAM_CLEARANCE} um from every partition, "
           f"pins facing a strip of at least {STRIP_MINIMUM} um, parity SRAM pins facing their staging SRAM's"
           + (f", wrong: {'; '.join(problems)}" if problems else ""))


# Check channel widths between the north and south partitions
def check_channels(design, macros):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    columns = {"west": [], "east": []}
    for name, component in design["components"].items():
        if component["master"] == PARTITION:
            box = bbox(component, macros)
            columns["west" if (box[0] + box[2]) / 2 < middle else "east"].append(box)
    widths = []
    passed = True
    for side, boxes in columns.items():
        if len(boxes) != 2:
            passed = False
            widths.append(f"{side} has {len(boxes)} partitions")
            continue
        south, north = sorted(boxes, key=lambda box: box[1])
        width = north[1] - south[3]
        passed = passed and 0 < width <= CHANNEL_LIMIT
        widths.append(f"{side} {width:.2f} um")
    report("channels", passed, f"{', '.join(widths)}, limit {CHANNEL_LIMIT} um")


# Check pin sides and layers
def check_pins(level, design, settings):
    die = design["die"]
    maximum = layer_number(settings.get("MAX_ROUTING_LAYER"))
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        if level == "part":
            expected = "east"
        else:
            expected = next((edge for patterns, edge in TOP_PIN_EDGES
                             if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        placed = [port for port in pin["ports"] if "at" in port]
        if not placed:
            wrong.append(f"{name} unplaced")
            continue
        for port in placed:
            edge = pin_edge(transform(port["rect"], port["at"]), die)
            layers = TARGETS[level]["pin_layers"] if level == "part" else EDGE_LAYERS.get(expected, set())
            if expected is None:
                wrong.append(f"{name} has no edge")
            elif edge != expected:
                wrong.append(f"{name} on the {edge or 'inside'} edge, not {expected}")
            elif port["layer"] not in layers or (maximum and layer_number(port["layer"]) > maximum):
                wrong.append(f"{name} on {port['layer']}")
    rule = "every pin on the east edge on M4 or M6" if level == "part" else \
        "AXI north, command west, output and pix_clk east, clk, resets and test south"
    report("pin sides", counted > 0 and not wrong,
           f"{counted} pins, {rule}" + (f", wrong: {sample(wrong)}" if wrong else ""))


# Check that the fill group sits at the south end of the partition's pin edge
def check_fill_pins(design):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    north = []
    counted = 0
    for name, pin in design["pins"].items():
        if not name.startswith("fill_"):
            continue
        counted += 1
        for port in pin["ports"]:
            if "at" in port and transform(port["rect"], port["at"])[3] > middle:
                north.append(name)
    report("fill pins", counted > 0 and not north,
           f"{counted} fill pins, every one in the south half of the edge (below y = {middle:.2f} um)"
           + (f", wrong: {sample(north)}" if north else ""))


# Check the routing layers of the flow
def check_layers(level, settings):
    expected = TARGETS[level]["max_layer"]
    maximum = settings.get("MAX_ROUTING_LAYER")
    minimum = settings.get("MIN_ROUTING_LAYER")
    passed = maximum == expected and layer_number(minimum) is not None and \
        layer_number(minimum) <= layer_number(expected)
    report("routing layers", passed, f"{minimum} to {maximum} in the flow settings, top layer {expected}")


# Trace the scan chains
def check_chains(level, design, macros):
    loads = {}
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            key = ("PIN", pin) if instance == "PIN" else (instance, pin)
            driven[key] = net
        loads[net] = connections
    # Spare flops stay off the chains until a fix takes them
    flops = {name for name, c in design["components"].items()
             if c["master"].startswith("SDF") and not name.startswith("spare_")}
    spares = sum(1 for name, c in design["components"].items()
                 if c["master"].startswith("SDF") and name.startswith("spare_"))
    chained = set()
    problems = []
    lengths = []

    # Give the output through which a buffer, an inverter or a lockup latch passes the chain on
    def passes(instance, pin):
        master = design["components"][instance]["master"] if instance in design["components"] else ""
        if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
            return "Y"
        if master.startswith("DLL") and pin == "D":
            return "Q"
        return None

    # Tell whether a net reaches a scan input or the end port through buffers and latches alone
    def leads_on(net, end, depth=6):
        if ("PIN", end) in loads[net] or any(i in flops and p == "SI" for i, p in loads[net]):
            return True
        if depth == 0:
            return False
        for instance, pin in loads[net]:
            output = passes(instance, pin)
            if output and driven.get((instance, output)) and leads_on(driven[(instance, output)], end, depth - 1):
                return True
        return False

    # Walk from a net to the end port, where a scan input wins over the functional loads beside it
    def follow(net, end):
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if ("PIN", end) in loads[net]:
                return length, None
            scan_inputs = [i for i, p in loads[net] if i in flops and p == "SI"]
            if len(scan_inputs) > 1:
                return length, f"splits at net {net}"
            if scan_inputs:
                instance = scan_inputs[0]
                if instance in chained:
                    return length, f"meets {instance} twice"
                chained.add(instance)
                length += 1
                net = driven.get((instance, "QN"), driven.get((instance, "Q")))
                continue
            onward = []
            for instance, pin in loads[net]:
                output = passes(instance, pin)
                if output and driven.get((instance, output)) and leads_on(driven[(instance, output)], end):
                    onward.append(driven[(instance, output)])
            if not onward and any(design["components"].get(i, {}).get("master") == PARTITION for i, p in loads[net]):
                return length, f"reaches a partition at net {net}"
            if len(onward) != 1:
                return length, f"{'splits' if onward else 'stops'} at net {net}"
            net = onward[0]
        return length, "loops" if net is not None else "ends on an open output"

    for group, (in_bus, out_bus) in TARGETS[level]["chain_groups"].items():
        for index in range(CHAINS_PER_GROUP):
            start = f"{in_bus}[{index}]"
            end = f"{out_bus}[{index}]"
            net = driven.get(("PIN", start))
            if net is None:
                problems.append(f"{start} is not connected")
                continue
            length, problem = follow(net, end)
            if problem:
                problems.append(f"{start} {problem}")
            lengths.append(length)
    unchained = flops - chained
    if not flops:
        problems.append("no scan flops, so the chains are not stitched")
    elif unchained:
        problems.append(f"{len(unchained)} scan flops on no chain ({sample(unchained, 3)})")
    if lengths and min(lengths) == 0:
        problems.append("a chain holds no flop")
    detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    if spares:
        detail += f", {spares} spare flops left off"
    report("scan chains", not problems, detail + (f", wrong: {'; '.join(problems[:5])}" if problems else ""))

    # Partition chains pass through the top, each scan input through one lockup latch
    # The walk stops after 16 cells. At 0.830 ns the placement repair strings up to eight buffers and
    # inverters on a partition scan input, around its lockup latch.
    if level != "top":
        return
    wrong = []
    wired = 0
    partitions = sorted(name for name, c in design["components"].items() if c["master"] == PARTITION)
    for instance in partitions:
        group = "p" + instance[len("u_part"):]
        for index in range(CHAINS_PER_GROUP):
            for port, pin, inward in ((f"scan_in_{group}[{index}]", f"scan_in[{index}]", True),
                                      (f"scan_out_{group}[{index}]", f"scan_out[{index}]", False)):
                start = ("PIN", port) if inward else (instance, pin)
                target = (instance, pin) if inward else ("PIN", port)
                net = driven.get(start)
                hops = 0
                lockups = 0
                while net is not None and target not in loads[net] and hops < 16:
                    steps = [(i, passes(i, p)) for i, p in loads[net] if passes(i, p)]
                    if len(steps) != 1:
                        net = None
                        break
                    step_instance, output = steps[0]
                    lockups += output == "Q"
                    net = driven.get((step_instance, output))
                    hops += 1
                if net is None or target not in loads[net] or lockups != (1 if inward else 0):
                    wrong.append(port)
                else:
                    wired += 1
    report("partition chains", len(partitions) == 4 and not wrong,
           f"{wired} partition scan ports wired to their partition, each input through one lockup latch"
           + (f", wrong: {sample(wrong)}" if wrong else ""))


def main():
    global PARTITION
    parser = argparse.ArgumentParser(description="Checks a placed layout against the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--partition", default="mpr_part", help="the partition's module, mprp_part for the derivative")
    parser.add_argument("--stage", choices=("placed", "floorplan"), default="placed",
                        help="a floorplan has no stitched chains yet")
    arguments = parser.parse_args()
    PARTITION = arguments.partition

    print(f"check_floorplan: {arguments.level} from {arguments.def_file}", flush=True)
    try:
        settings = read_config(arguments.config)
        macros = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        report("inputs", False, str(error))
        return 1
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    unplaced = [name for name, c in design["components"].items() if c["placed"] is None
                and (arguments.stage == "placed" or macros[c["master"]]["class"] == "BLOCK")]
    if unknown or unplaced:
        report("inputs", False, f"masters without a LEF: {sample(unknown)}; unplaced: {sample(unplaced)}")
        return 1
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets", flush=True)

    check_utilization(arguments.level, design, macros)
    check_keepouts(design, macros, settings)
    check_macros(arguments.level, design, macros)
    if arguments.level == "top":
        check_channels(design, macros)
    check_pins(arguments.level, design, settings)
    if arguments.level == "part":
        check_fill_pins(design)
    check_layers(arguments.level, settings)
    if arguments.stage == "placed":
        check_chains(arguments.level, design, macros)
    else:
        print("NOTE scan chains: not judged on a floorplan, since the chains are stitched after placement")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {failures} items failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
