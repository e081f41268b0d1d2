#!/usr/bin/env python3
# Coupling glitch check

import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

LN9 = math.log(9.0)
TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0}
SPEF_CAP_SCALE = {"FF": 1.0, "PF": 1000.0}
SPEF_RES_SCALE = {"OHM": 0.001, "KOHM": 1.0}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}


class Refusal(Exception):
    pass


# Liberty tables
# A driver's strength comes from its output transition tables. Only the row of the fastest input
# transition is kept, as a function of the load in fF.
LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;{}\n]*?)\s*[;\n]|(\})|(\S)", re.S)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Table:
    def __init__(self, loads, times):
        self.loads = loads
        self.times = times

    def resistance(self):
        if len(self.loads) < 2:
            return None
        return (self.times[-1] - self.times[-2]) / (self.loads[-1] - self.loads[-2]) / LN9


def table_row(group, templates, time_scale, cap_scale, where):
    template = templates.get(group["template"], {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    indexes = [group.get("index_1") or template.get("index_1"), group.get("index_2") or template.get("index_2")]
    values = group.get("values")
    if values is None:
        raise Refusal(f"{where} has a transition table without values")
    if "total_output_net_capacitance" not in variables:
        raise Refusal(f"{where} has a transition table without a load axis")
    axis = variables.index("total_output_net_capacitance")
    loads = indexes[axis]
    if not loads:
        raise Refusal(f"{where} has a transition table without load indexes")
    if variables[1 - axis] is None:
        row = values
    elif axis == 1:
        row = values[:len(loads)]
    else:
        width = len(values) // len(loads)
        row = values[::width]
    if len(row) != len(loads):
        raise Refusal(f"{where} has a transition table whose values do not match its indexes")
    return Table([load * cap_scale for load in loads], [value * time_scale for value in row])


def read_liberty(path, drivers, outputs, inputs):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise Refusal(f"Liberty {path} cannot be read: {error.strerror or error}")

    stack = []
    templates = {}
    time_scale, cap_scale = 1.0, 1.0
    cell = pin = direction = group = None
    for match in LIBERTY_TOKEN.finditer(text):
        name, arguments, opening, attribute, value, closing, stray = match.groups()
        if stray:
            line = text.count("\n", 0, match.start()) + 1
            raise Refusal(f"Liberty {path} line {line} cannot be read near '{stray}'")
        if name and opening == "{":
            argument = arguments.strip().strip('"')
            stack.append((name, argument))
            if name == "lu_table_template":
                templates[argument] = {}
            elif name == "cell":
                cell = argument
            elif name in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                pin, direction = re.sub(r"\[.*", "", argument), None
            elif name == "pin" and len(stack) >= 2 and stack[-2][0] == "bus":
                pin = re.sub(r"\[.*", "", argument)
            elif name in ("rise_transition", "fall_transition") and direction == "output":
                group = {"template": argument}
        elif name:
            if name == "capacitive_load_unit":
                unit = arguments.split(",")[-1].strip().lower()
                cap_scale = float(arguments.split(",")[0]) * CAP_SCALE[unit]
            elif group is not None and name in ("index_1", "index_2", "values"):
                group[name] = numbers(arguments)
            elif stack and stack[-1][0] == "lu_table_template" and name in ("index_1", "index_2"):
                templates[stack[-1][1]][name] = numbers(arguments)
        elif attribute:
            value = value.strip().strip('"')
            if attribute == "time_unit":
                if value not in TIME_SCALE:
                    raise Refusal(f"Liberty {path} has time unit {value}")
                time_scale = TIME_SCALE[value]
            elif attribute == "direction" and stack and stack[-1][0] in ("pin", "bus"):
                direction = value
                if value == "output":
                    outputs.add((cell, pin))
            elif attribute == "capacitance" and stack and stack[-1][0] in ("pin", "bus"):
                inputs[(cell, pin)] = float(value) * cap_scale
            elif stack and stack[-1][0] == "lu_table_template":
                templates[stack[-1][1]][attribute] = value
        elif closing:
            if not stack:
                raise Refusal(f"Liberty {path} closes more groups than it opens")
            kind, argument = stack.pop()
            if kind in ("rise_transition", "fall_transition") and group is not None:
                table = table_row(group, templates, time_scale, cap_scale, f"Liberty {path} cell {cell} pin {pin}")
                drivers.setdefault((cell, pin), []).append(table)
                group = None
            elif kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                pin = direction = None
    if stack:
        raise Refusal(f"Liberty {path} ends inside group {stack[-1][0]}")


# Driver figures
# The resistance is the slope of the slowest output edge against load over ln 9, for a 10% to 90% edge.
class Driver:
    def __init__(self, name, tables):
        self.name = name
        self.tables = tables
        slopes = [table.resistance() for table in tables if table.resistance() is not None]
        if not slopes:
            raise Refusal(f"driver {name} has no transition table with two loads or more")
        self.holding = max(slopes)


# SPEF nets
class Net:
    __slots__ = ("name", "driver", "loads", "ground", "couplings", "resistors")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = []
        self.ground = 0.0
        self.couplings = []
        self.resistors = []


def value_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise Refusal(f"{where} cannot be read: {text} is no number")


def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Refusal(f"SPEF {path} cannot be read: {error.strerror}")

    names = {}
    nets = []
    grounds = 0
    cap_scale = res_scale = None
    section = None
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            keyword = words[0]
            where = f"SPEF {path} line {number}"
            if keyword == "*C_UNIT":
                cap_scale = value_of(words[1], where) * SPEF_CAP_SCALE.get(words[2].upper(), math.nan)
            elif keyword == "*R_UNIT":
                res_scale = value_of(words[1], where) * SPEF_RES_SCALE.get(words[2].upper(), math.nan)
            elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None or math.isnan(cap_scale) or math.isnan(res_scale):
                    raise Refusal(f"{where}: a net comes before known *C_UNIT and *R_UNIT lines")
                net = Net(words[1])
                nets.append(net)
                section = None
            elif keyword == "*END":
                net = None
                section = None
            elif keyword in SPEF_HEADER and net is None:
                section = None
                if keyword == "*DELIMITER" and words[1:] != [":"]:
                    raise Refusal(f"{where}: the check reads only the pin delimiter ':'")
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                continue
            elif net is not None and section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                cell = None
                if "*D" in words:
                    cell = words[words.index("*D") + 1]
                pin = (keyword, words[1], cell)
                if (keyword == "*P" and words[2] == "I") or (keyword == "*I" and words[2] == "O"):
                    if net.driver is not None:
                        raise Refusal(f"{where}: net {net.name} has a second driver {words[1]}")
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif net is not None and section == "*CAP" and len(words) == 3:
                net.ground += value_of(words[2], where) * cap_scale
                grounds += 1
            elif net is not None and section == "*CAP" and len(words) == 4:
                net.couplings.append((words[2], value_of(words[3], where) * cap_scale))
            elif net is not None and section == "*RES" and len(words) == 4:
                net.resistors.append((words[1], words[2], value_of(words[3], where) * res_scale))
            elif net is not None and keyword == "*N":
                continue
            else:
                raise Refusal(f"{where} cannot be read: {line.strip()[:80]}")
    if net is not None:
        raise Refusal(f"SPEF {path} ends inside net {display(net.name, names)}")
    if not nets:
        raise Refusal(f"SPEF {path} holds no nets")
    return names, nets, grounds


# Routed wire of each net
# Only the wire length by layer is read, for the figures per micron. Vias and patches add no length.
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def_wires(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Refusal(f"DEF {path} cannot be read: {error.strerror}")
    scale = None
    wires = {}
    inside = False
    statement = []
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                wires_of_statement(" ".join(statement), scale, wires, path)
                statement = []
    if scale is None or not inside:
        raise Refusal(f"DEF {path} has no UNITS or NETS section")
    return wires


def wires_of_statement(text, scale, wires, path):
    words = text.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        raise Refusal(f"DEF {path} net statement cannot be read: {text[:80]}")
    name = words[1].replace("\\", "")
    lengths = defaultdict(float)
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        parts = segment.split(None, 1)
        if len(parts) < 2:
            continue
        layer = parts[0]
        previous = None
        for x_text, y_text in POINT.findall(parts[1].split("RECT")[0]):
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            if previous is not None:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
    wires[name] = dict(lengths)


# Figures per micron
# Nets with most of their wire on one layer give that layer's figures, and every long net counts for all
# layers. The resistance is taken from nets with a single load, whose wire has no branch.
def report_per_micron(level, rows, shortest):
    by_layer = defaultdict(list)
    resistances = defaultdict(list)
    for wire, coupling, switching, lengths, resistance, loads in rows:
        length = sum(lengths.values())
        if length < shortest:
            continue
        figures = (coupling / length, switching / length, wire / length, switching / wire)
        layer, longest = max(lengths.items(), key=lambda item: item[1])
        layers = ["all layers"] + ([layer] if longest >= 0.8 * length else [])
        for name in layers:
            by_layer[name].append(figures)
            if loads == 1:
                resistances[name].append(resistance * 1000.0 / length)
    if not by_layer["all layers"] or not resistances["all layers"]:
        raise Refusal(f"{level}: no routed net of {shortest:g} um or more with a single load")
    for layer in sorted(by_layer, key=lambda name: (name == "all layers", name)):
        columns = [sorted(column) for column in zip(*by_layer[layer])]
        text = ", ".join(f"{label} {percentile(column, 50):.3f} and {percentile(column, 90):.3f}"
                         for label, column in zip(("coupling", "largest neighbours", "total"), columns))
        share = columns[3]
        ohms = sorted(resistances[layer])
        ohm_text = f", {percentile(ohms, 50):.0f} ohm/um over {len(ohms)} single loads" if ohms else ""
        print(f"coupling: {level} {layer}, {len(by_layer[layer])} nets of {shortest:g} um or more, median and 90th "
              f"percentile in fF/um: {text}{ohm_text}, largest neighbours' share {percentile(share, 50) * 100:.0f}% "
              f"and {percentile(share, 90) * 100:.0f}% (largest {share[-1] * 100:.0f}%)")
    columns = [sorted(column) for column in zip(*by_layer["all layers"])]
    return percentile(columns[1], 90), percentile(columns[2], 50), percentile(sorted(resistances["all layers"]), 50)


# Repeater distance
# A wire of length L, held by its driver through half of its own resistance, with the given neighbour
# coupling and total capacitance per micron. The longest wire is found by bisection on the rising glitch.
def repeater_distance(level, args, drivers, neighbour, total, ohms):
    print(f"coupling: {level} repeater distance for {neighbour:.3f} fF/um of neighbours, {total:.3f} fF/um in "
          f"total and {ohms:.0f} ohm/um, at the bound of {args.bound * 100:g}%")
    for name in args.rule_drivers:
        key = tuple(name.split("/"))
        if key not in drivers:
            raise Refusal(f"{level}: no Liberty output pin for rule driver {name}")
        holding = Driver(name, drivers[key]).holding * args.holding_scale

        def peak(length):
            return glitch(holding + ohms * length / 2000.0, total * length, neighbour * length, args.edge)

        low, high = 0.0, 1000.0
        if peak(high) <= args.bound:
            longest = "none"
        else:
            for _ in range(60):
                middle = (low + high) / 2.0
                low, high = (middle, high) if peak(middle) <= args.bound else (low, middle)
            longest = f"{low:.0f} um"
        print(f"coupling: {level} rule driver {name} holding {holding:.2f} kohm, glitch at {args.rule_length:g} um "
              f"{peak(args.rule_length) * 100:.1f}%, longest wire {longest}")


def percentile(values, rank):
    return values[min(len(values) - 1, int(len(values) * rank / 100))]


# Node owners
# A coupling names the other net's node, either an internal node (net:index) or a pin of that net.
def node_owners(nets):
    owners = {}
    for index, net in enumerate(nets):
        for keyword, pin, cell in ([net.driver] if net.driver else []) + net.loads:
            owners[pin] = index
    return owners


def owner_of(node, owners, net_index):
    if node in owners:
        return owners[node]
    head = node.rsplit(":", 1)[0]
    return net_index.get(head)


# Wire resistance from the driver
# The farthest node counts, so a branched net is taken at its longest branch.
def wire_resistance(net):
    if not net.resistors or net.driver is None:
        return 0.0
    links = defaultdict(list)
    for first, second, value in net.resistors:
        links[first].append((second, value))
        links[second].append((first, value))
    start = net.driver[1]
    if start not in links:
        return sum(value for _, _, value in net.resistors)
    reached = {start: 0.0}
    pending = [start]
    while pending:
        node = pending.pop()
        for other, value in links[node]:
            if other not in reached:
                reached[other] = reached[node] + value
                pending.append(other)
    return max(reached.values())


# Glitch estimate
# The largest neighbours switch at once, the same way and at the fastest edge, against a victim held by its
# driver through half of its own wire. A ramp of time t through coupling Cc into a victim of resistance R
# and total capacitance C peaks at (R Cc / t) (1 - exp(-t / (R C))) of the supply.
def glitch(holding, total, coupling, edge):
    if total <= 0.0 or coupling <= 0.0:
        return 0.0
    return holding * coupling / edge * (1.0 - math.exp(-edge / (holding * total)))


def display(name, names):
    return names.get(name, name).replace("\\", "")


def check_level(args, drivers, outputs, inputs):
    print(f"coupling: {args.level} reads {args.spef}", flush=True)
    names, nets, grounds = read_spef(args.spef)
    net_index = {net.name: index for index, net in enumerate(nets)}
    owners = node_owners(nets)
    print(f"coupling: {args.level} holds {len(nets)} nets with {sum(len(net.couplings) for net in nets)} coupling "
          f"and {grounds} ground entries", flush=True)

    # Resolve each net's driver
    # Tie cells have no transition tables. Their nets never switch and are counted apart.
    strength = {}
    missing = set()
    constant = 0
    for net in nets:
        if net.driver is None:
            continue
        key = driver_key(net.driver, args)
        if key in drivers:
            strength.setdefault(key, Driver("/".join(key), drivers[key]))
        elif key in outputs:
            net.driver = None
            constant += 1
        else:
            missing.add("/".join(key))
    if missing:
        raise Refusal(f"{args.level}: no Liberty output pin for driver {', '.join(sorted(missing)[:5])}")

    # Figures of every driven net
    # The SPEF leaves out pin capacitance, so the input pins of the loads are added from Liberty. Ports
    # add nothing.
    wire_caps = [net.ground + sum(value for _, value in net.couplings) for net in nets]
    totals = [wire + sum(inputs.get(pin_key(load), 0.0) for load in net.loads) for wire, net in zip(wire_caps, nets)]
    checked = over = undriven = 0
    switchings = [0.0] * len(nets)
    worst = None
    findings = []
    for index, net in enumerate(nets):
        if net.driver is None:
            if net.couplings:
                undriven += 1
            continue
        driver = strength[driver_key(net.driver, args)]
        wire = wire_resistance(net) / 2.0
        resistance = driver.holding * args.holding_scale + wire
        neighbours = defaultdict(float)
        for node, value in net.couplings:
            other = owner_of(node, owners, net_index)
            if other is None:
                raise Refusal(f"{args.level}: net {display(net.name, names)} couples to node {node}, "
                              f"which no net of {args.spef} holds")
            neighbours[other] += value
        switching = sum(sorted(neighbours.values(), reverse=True)[:args.neighbours])
        switchings[index] = switching
        share = switching / totals[index] if totals[index] else 0.0
        peak = glitch(resistance, totals[index], switching, args.edge)
        checked += 1
        figure = (peak, display(net.name, names), share, driver.name, resistance, totals[index])
        if worst is None or peak > worst[0]:
            worst = figure
        if peak > args.bound:
            over += 1
            # Name the cure
            # A net that stays over the bound behind an ideal driver, held by its wire alone, cannot be
            # mended by a stronger driver and needs less coupling instead. Otherwise the share of the
            # driver's holding resistance that brings the net to the bound is found by bisection.
            holding = driver.holding * args.holding_scale
            bare = glitch(wire, totals[index], switching, args.edge) if wire > 0.0 else 0.0
            keep = 0.0
            if bare <= args.bound:
                low, high = 0.0, 1.0
                for _ in range(40):
                    middle = (low + high) / 2.0
                    if glitch(holding * middle + wire, totals[index], switching, args.edge) <= args.bound:
                        low = middle
                    else:
                        high = middle
                keep = low
            cure = ("driver", keep) if bare <= args.bound else ("spacing", 0.0)
            findings.append(figure + (driver_pin(net.driver, names), cure))

    # Figures per micron of routed wire
    if args.def_file:
        wires = read_def_wires(args.def_file)
        rows = []
        for index, net in enumerate(nets):
            lengths = wires.get(display(net.name, names))
            if lengths and net.driver is not None:
                rows.append((wire_caps[index], sum(value for _, value in net.couplings), switchings[index], lengths,
                             sum(value for _, _, value in net.resistors), len(net.loads)))
        figures = report_per_micron(args.level, rows, args.shortest)
        if args.rule_drivers:
            repeater_distance(args.level, args, drivers, *figures)

    # Report the level
    print(f"coupling: {args.level} {checked} nets checked, {constant} tied and {undriven} undriven nets left out, "
          f"bound {args.bound * 100:g}% of the supply", flush=True)
    peak, name, share, driver, resistance, total = worst
    print(f"coupling: {args.level} worst net {name} glitch {peak * 100:.1f}% of the supply, coupling share "
          f"{share * 100:.0f}%, {total:.2f} fF, driver {driver} holding {resistance:.2f} kohm")
    findings.sort(reverse=True)
    for peak, name, share, driver, resistance, total, _, _ in findings[:args.show]:
        print(f"coupling: {args.level} over net {name} glitch {peak * 100:.1f}%, share {share * 100:.0f}%, "
              f"{total:.2f} fF, driver {driver} {resistance:.2f} kohm")
    if findings:
        counts = Counter(finding[3] for finding in findings).most_common(5)
        print(f"coupling: {args.level} drivers of the nets over the bound: "
              f"{', '.join(f'{driver} {count}' for driver, count in counts)}")
    if args.over_file:
        write_over_file(args, findings)
    print(f"coupling: {args.level} {over} of {checked} nets over the bound")
    if over:
        print(f"coupling: FAIL {args.level}, {over} of {checked} nets over {args.bound * 100:g}%, worst {worst[1]}")
        return False
    print(f"coupling: PASS {args.level}, worst {worst[0] * 100:.1f}% of the supply")
    return True


# Nets over the bound
# One line a net, worst first, with the pin or port that drives it, the cure (a stronger driver or less
# coupling) and, for a stronger driver, the largest share of the present holding resistance that keeps the
# net under the bound. The list is written under another name and renamed, so a run that stops early
# leaves no list behind, and an empty list still has its header.
OVER_FILE_HEADER = "net\tkind\tdriver\tpin\tcell\tglitch\tshare\tcure\tholding\n"


def driver_pin(driver, names):
    keyword, pin, cell = driver
    if keyword == "*P":
        return "port", display(pin, names), "-"
    instance, _, terminal = pin.rpartition(":")
    return "instance", display(instance, names), terminal


def write_over_file(args, findings):
    partial = args.over_file + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write(OVER_FILE_HEADER)
            for peak, name, share, driver, resistance, total, (kind, owner, terminal), (cure, keep) in findings:
                cell = driver.split("/")[0]
                handle.write(f"{name}\t{kind}\t{owner}\t{terminal}\t{cell}\t{peak * 100:.1f}\t{share * 100:.0f}\t"
                             f"{cure}\t{keep:.3f}\n")
        os.replace(partial, args.over_file)
    except OSError as error:
        raise Refusal(f"list {args.over_file} cannot be written: {error.strerror}")
    print(f"coupling: {args.level} wrote {len(findings)} nets over the bound to {args.over_file}")


def pin_key(pin):
    keyword, name, cell = pin
    if keyword == "*P":
        return None
    return (cell, re.sub(r"\[.*", "", name.rsplit(":", 1)[1]))


def driver_key(driver, args):
    keyword, pin, cell = driver
    if keyword == "*P":
        return tuple(args.port_driver.split("/"))
    return (cell, re.sub(r"\[.*", "", pin.rsplit(":", 1)[1]))


def main():
    parser = argparse.ArgumentParser(description="Coupling glitch of every net of a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port-driver", default="BUFx4_ASAP7_75t_R/Y")
    parser.add_argument("--bound", type=float, required=True, help="largest glitch as a fraction of the supply")
    parser.add_argument("--edge", type=float, required=True, help="fastest neighbour edge in ps")
    parser.add_argument("--neighbours", type=int, default=2, help="neighbours that switch at once")
    parser.add_argument("--holding-scale", type=float, default=1.0,
                        help="holding resistance as a fraction of the Liberty figure")
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the capacitance per micron")
    parser.add_argument("--shortest", type=float, default=20.0, help="shortest net in um for the figures per micron")
    parser.add_argument("--rule-drivers", nargs="*", default=[], help="cell/pin of the drivers for the repeater "
                        "distance, which needs --def")
    parser.add_argument("--rule-length", type=float, default=0.0, help="repeater distance of the wire rule in um")
    parser.add_argument("--over-file", help="file for the nets over the bound and their driver pins")
    args = parser.parse_args()

    # Drop a list of an earlier run
    if args.over_file and os.path.exists(args.over_file):
        os.remove(args.over_file)

    try:
        drivers = {}
        outputs = set()
        inputs = {}
        for path in args.liberty:
            read_liberty(path, drivers, outputs, inputs)
        print(f"coupling: {args.level} read {len(drivers)} driver pins from {len(args.liberty)} Liberty files",
              flush=True)
        passed = check_level(args, drivers, outputs, inputs)
    except Refusal as refusal:
        print(f"coupling: FAIL {args.level}, {refusal}")
        sys.exit(1)
    except (ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"coupling: FAIL {args.level}, an input cannot be read ({type(error).__name__}: {error})")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
