#!/usr/bin/env python3
# Scan chain description

import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import sys
import textwrap

CHAINS_PER_GROUP = 8
PARTITIONS = 4
# The modules are the engine's, which the Makefile exports as PART_MODULE and TOP_MODULE.
PARTITION = os.environ.get("PART_MODULE", "mpr_part")
TOP = os.environ.get("TOP_MODULE", "mpr_top")
GROUP_PHASE_NS = 0.8
SHIFT_PERIOD_NS = 4.0

# Cell pins
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"SDFH")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(CK)?INV")
LOCKUP = re.compile(r"DLL")
CLOCK_GATE = re.compile(r"ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


# Read a structural netlist into modules of instances and bit-level connections
def read_netlist(path):
    text = pathlib.Path(path).read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = skip_to(tokens, position, ";") + 1
        while tokens[position] != "endmodule":
            statement_end = skip_to(tokens, position, ";")
            read_statement(module, tokens[position:statement_end])
            position = statement_end + 1
        modules[module.name] = module
        position += 1
    return modules


def skip_to(tokens, position, mark):
    depth = 0
    while tokens[position] != mark or depth:
        if tokens[position] in "({":
            depth += 1
        elif tokens[position] in ")}":
            depth -= 1
        position += 1
    return position


def read_statement(module, words):
    if not words:
        return
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        bus = None
        names = words[1:]
        if names and names[0] == "[":
            bus = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if bus:
                module.ranges[name] = bus
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equals = words.index("=")
        module.assigns.append((words[1:equals], words[equals + 1:]))
        return
    master, name = keyword, words[1]
    pins = {}
    position = 3
    while position < len(words) - 2:
        if words[position] == "." and words[position + 2] == "(":
            end = skip_to(words, position + 3, ")")
            pins[words[position + 1]] = words[position + 3:end]
            position = end + 1
        else:
            position += 1
    module.instances[name] = (master, pins)


# Expand a connection into bit names, most significant first
def expand(module, words):
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in "{},":
            position += 1
            continue
        if "'" in word:
            width, value = word.split("'")
            value = value.lstrip("sS")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]))[2:]
            bits.extend(f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):])
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                msb, lsb = int(words[position + 2]), int(words[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{word}[{words[position + 2]}]")
                position += 4
            continue
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(word)
        position += 1
    return bits


# Loads and drivers of every net of one module, with assigned nets merged
class Connectivity:
    def __init__(self, module, block_outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.alias[self.name(target)] = self.name(source)
        self.loads = {}
        self.drivers = {}
        self.owners = {}
        self.inputs = {}
        self.masters = {}
        for instance, (master, pins) in module.instances.items():
            self.masters[instance] = master
            outputs = block_outputs.get(master, OUTPUT_PINS)
            for pin, words in pins.items():
                bits = expand(module, words)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.name(bit)
                    if pin in outputs:
                        self.drivers[(instance, pin_bit)] = net
                        self.owners[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                        self.inputs[(instance, pin_bit)] = net

    def name(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# Give the output through which a buffer, an inverter or a lockup latch carries the chain, and whether it inverts
def passes(connectivity, instance, pin):
    master = connectivity.masters.get(instance, "")
    if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
        return "Y", bool(INVERTER.match(master))
    if LOCKUP.match(master) and pin == "D":
        return "Q", False
    return None


# Tell whether a net reaches a scan input or the chain's end through such cells alone
# Repair puts long buffer strings on the scan ports of the top, so the search goes wide and keeps a visited set.
def leads_on(connectivity, net, end, depth=64):
    frontier = [net]
    visited = {net}
    for _ in range(depth + 1):
        following = []
        for current in frontier:
            if end(current) or any(p == "SI" and SCAN_FLOP.match(connectivity.masters.get(i, ""))
                                   for i, p in connectivity.loads.get(current, [])):
                return True
            for instance, pin in connectivity.loads.get(current, []):
                step = passes(connectivity, instance, pin)
                output = connectivity.drivers.get((instance, step[0])) if step else None
                if output is not None and output not in visited:
                    visited.add(output)
                    following.append(output)
        frontier = following
    return False


# Walk a chain from a net to its end, counting flops and inversions
# A record, where given, collects the inversions ahead of each flop and every lockup latch on the way.
def follow(connectivity, net, end, chained, start_name, record=None):
    try:
        return walk(connectivity, net, end, chained, record)
    except ValueError as error:
        raise ValueError(f"from {start_name}, {error}") from None


class Record:
    def __init__(self):
        self.parities = []
        self.lockups = []


def walk(connectivity, net, end, chained, record):
    flops = []
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if end(net):
            return flops, inversions
        scan_inputs = [i for i, p in connectivity.loads.get(net, [])
                       if p == "SI" and SCAN_FLOP.match(connectivity.masters[i])]
        if len(scan_inputs) > 1:
            raise ValueError(f"chain splits at net {net}")
        if scan_inputs:
            flop = scan_inputs[0]
            if flop in chained:
                raise ValueError(f"chain meets {flop} twice")
            chained.add(flop)
            flops.append(flop)
            if record is not None:
                record.parities.append(inversions % 2)
            inversions += 1
            net = connectivity.drivers.get((flop, "QN"))
            if net is None:
                raise ValueError(f"{flop} has an open output")
            continue
        onward = []
        for instance, pin in connectivity.loads.get(net, []):
            step = passes(connectivity, instance, pin)
            if step and (instance, step[0]) in connectivity.drivers:
                output = connectivity.drivers[(instance, step[0])]
                if leads_on(connectivity, output, end):
                    onward.append((output, step[1], instance))
        if len(onward) != 1:
            raise ValueError(f"chain {'splits' if onward else 'stops'} at net {net}")
        net, inverts, instance = onward[0]
        inversions += inverts
        if record is not None and LOCKUP.match(connectivity.masters[instance]):
            record.lockups.append((len(flops), instance))
    raise ValueError(f"chain loops at net {net}")


# Name the clock tree of a clock pin by the clock multiplexer at its root
def clock_tree(connectivity, pin, ports):
    net = connectivity.inputs.get(pin)
    for _ in range(64):
        if net in ports:
            return net
        owner = connectivity.owners.get(net)
        if owner is None:
            break
        instance = owner[0]
        master = connectivity.masters[instance]
        match = re.search(r"u_(\w+?)_clock_mux|g_part_clock\[(\d)\]", instance)
        if match:
            return match.group(1) or f"part{match.group(2)}"
        pin = "CLK" if CLOCK_GATE.match(master) else "A"
        net = connectivity.inputs.get((instance, pin))
    return "unknown"


class Chain:
    def __init__(self, group, index, clock, phase, tree, scan_in, scan_out, flops, inversions, parities, lockups):
        self.group = group
        self.index = index
        self.clock = clock
        self.phase = phase
        self.tree = tree
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = flops
        self.length = len(flops)
        self.parity = inversions % 2
        self.parities = parities
        self.lockups = lockups
        self.leaf_changes = 0


# Count the links of a chain between flops on different clock leaves, where the leaf is the flop's clock net
def leaf_changes(connectivity, flops):
    leaves = [connectivity.inputs.get((flop, "CLK")) for flop in flops]
    return sum(1 for before, after in zip(leaves, leaves[1:]) if before != after)


# Trace the partition's own chains
def partition_chains(module):
    connectivity = Connectivity(module, {})
    chained = set()
    chains = []
    for index in range(CHAINS_PER_GROUP):
        start = connectivity.name(f"scan_in[{index}]")
        end_net = connectivity.name(f"scan_out[{index}]")
        record = Record()
        flops, inversions = follow(connectivity, start, lambda net: net == end_net, chained, f"scan_in[{index}]",
                                   record)
        lockups = [(position, instance, connectivity.masters[instance], "clk") for position, instance in record.lockups]
        chains.append(Chain("part", index, "clk", 0.0, "clk", f"scan_in[{index}]", f"scan_out[{index}]",
                            flops, inversions, record.parities, lockups))
        chains[-1].leaf_changes = leaf_changes(connectivity, flops)
    flops = {name for name, (master, _) in module.instances.items()
             if SCAN_FLOP.match(master) and not SPARE.match(name)}
    if flops - chained:
        raise ValueError(f"{len(flops - chained)} scan flops on no chain, for example {sorted(flops - chained)[0]}")
    return chains


# Trace the top's chains and each partition's chains through the top's wiring
def top_chains(module, partition, inner):
    outputs = {PARTITION: {name for name, direction in partition.directions.items() if direction == "output"},
               "fakeram7_256x256": {"rd_out"}}
    connectivity = Connectivity(module, outputs)
    ports = {connectivity.name(p) for p in ("scan_clk_top", "clk", "pix_clk")}
    chained = set()
    chains = []
    for index in range(CHAINS_PER_GROUP):
        start = connectivity.name(f"scan_in_top[{index}]")
        end_net = connectivity.name(f"scan_out_top[{index}]")
        record = Record()
        flops, inversions = follow(connectivity, start, lambda net: net == end_net, chained, f"scan_in_top[{index}]",
                                   record)
        trees = sorted({clock_tree(connectivity, (flop, "CLK"), ports) for flop in flops})
        lockups = [(position, instance, connectivity.masters[instance], clock_tree(connectivity, (instance, "CLK"), ports))
                   for position, instance in record.lockups]
        chains.append(Chain(0, index, "scan_clk_top", 0.0, "+".join(trees), f"scan_in_top[{index}]",
                            f"scan_out_top[{index}]", flops, inversions, record.parities, lockups))
        chains[-1].leaf_changes = leaf_changes(connectivity, flops)
    flops = {name for name, (master, _) in module.instances.items()
             if SCAN_FLOP.match(master) and not SPARE.match(name)}
    if flops - chained:
        raise ValueError(f"{len(flops - chained)} top scan flops on no chain, for example {sorted(flops - chained)[0]}")

    for part in range(PARTITIONS):
        instance = f"u_part{part}"
        if connectivity.masters.get(instance) != PARTITION:
            raise ValueError(f"no {PARTITION} instance {instance}")
        tree = clock_tree(connectivity, (instance, "clk"), ports)
        for chain in inner:
            scan_in = f"scan_in_p{part}[{chain.index}]"
            scan_out = f"scan_out_p{part}[{chain.index}]"
            pin_in = (instance, f"scan_in[{chain.index}]")
            entry_record = Record()
            entry, entry_inversions = follow(connectivity, connectivity.name(scan_in),
                                             lambda net: pin_in in connectivity.loads.get(net, []), chained, scan_in,
                                             entry_record)
            out_net = connectivity.drivers.get((instance, f"scan_out[{chain.index}]"))
            if out_net is None:
                raise ValueError(f"{instance}/scan_out[{chain.index}] is open")
            end_net = connectivity.name(scan_out)
            exit_record = Record()
            exit_flops, exit_inversions = follow(connectivity, out_net, lambda net: net == end_net, chained,
                                                 f"{instance}/scan_out[{chain.index}]", exit_record)
            if entry or exit_flops:
                raise ValueError(f"{scan_in} passes top flops on its way to {instance}")

            # Hold each lockup on the partition's own clock branch, or it closes on another group's edge
            lockups = [(0, name, connectivity.masters[name], clock_tree(connectivity, (name, "CLK"), ports))
                       for _, name in entry_record.lockups]
            lockups += [(chain.length, name, connectivity.masters[name], clock_tree(connectivity, (name, "CLK"), ports))
                        for _, name in exit_record.lockups]
            for _, name, _, lockup_tree in lockups:
                if lockup_tree != tree:
                    raise ValueError(f"lockup {clean(name)} on {scan_in} is clocked from the {lockup_tree} tree, "
                                     f"not from the {tree} tree of {instance}")
            parities = [(parity + entry_inversions) % 2 for parity in chain.parities]
            chains.append(Chain(part + 1, chain.index, f"scan_clk_p{part}", GROUP_PHASE_NS * (part + 1), tree,
                                scan_in, scan_out, [f"{instance}/{clean(flop)}" for flop in chain.flops],
                                entry_inversions + chain.parity + exit_inversions, parities, lockups))
    return chains


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Write the description for the testbench and the flop order
def write_outputs(chains, out_dir, level):
    out_dir.mkdir(parents=True, exist_ok=True)
    description = out_dir / f"{level}_chains.txt"
    with description.open("w") as handle:
        handle.write("# group chain clock phase_ns tree scan_in scan_out length parity\n")
        for chain in chains:
            handle.write(f"{chain.group} {chain.index} {chain.clock} {chain.phase:.1f} {chain.tree} "
                         f"{chain.scan_in} {chain.scan_out} {chain.length} {chain.parity}\n")
    order = out_dir / f"{level}_flop_order.txt"
    with order.open("w") as handle:
        handle.write("# each chain, then its flops from scan_in to scan_out\n")
        for chain in chains:
            handle.write(f"chain {chain.group} {chain.index} {chain.scan_in} {chain.scan_out} "
                         f"length {chain.length} parity {chain.parity}\n")
            for flop in chain.flops:
                handle.write(f"  {clean(flop)}\n")

    # Write the flop order for the test team's tools
    table = out_dir / f"{level}_flop_order.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "chain", "position", "instance", "clock", "inverted"])
        for chain in chains:
            for position, (flop, parity) in enumerate(zip(chain.flops, chain.parities)):
                writer.writerow([chain.group, chain.index, position, clean(flop), chain.clock, parity])
    return description, order, table


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def lockup_names(chain):
    return ", ".join(clean(name) for _, name, _, _ in chain.lockups) or "none"


def group_table(chains):
    header = ["Group", "Clock port", "Rising edge", "Falling edge", "Chains", "Flops", "Scan ports"]
    rows = []
    for group in sorted({chain.group for chain in chains}):
        members = [chain for chain in chains if chain.group == group]
        first = members[0]
        suffix = first.scan_in.split("[")[0].replace("scan_in", "")
        rows.append([group, first.clock, f"{first.phase:.1f} ns", f"{first.phase + SHIFT_PERIOD_NS / 2:.1f} ns",
                     len(members), sum(chain.length for chain in members),
                     f"scan_in{suffix}, scan_out{suffix}"])
    return simple_table(header, rows)


def top_table(chains):
    header = ["Group", "Chain", "Clock", "Tree", "Scan in", "Scan out", "Length", "Parity", "Lockup"]
    rows = [[chain.group, chain.index, chain.clock, chain.tree, chain.scan_in, chain.scan_out, chain.length,
             chain.parity, lockup_names(chain)] for chain in chains]
    return simple_table(header, rows)


def partition_table(chains):
    header = ["Chain", "Scan in", "Scan out", "Length", "Parity"]
    rows = [[chain.index, chain.scan_in, chain.scan_out, chain.length, chain.parity] for chain in chains]
    return simple_table(header, rows)


def shown_path(path):
    return "/".join(pathlib.Path(path).resolve().parts[-3:])


# Take the shift lines of the IR sum, and tell whether its runs read other views than these netlists
# Each run records the digest of every input. The partition netlist is compared as it is, and the top by
# the DEF that lies beside its netlist.
def read_ir_sum(path, runs, netlists):
    if path is None or not pathlib.Path(path).is_file():
        return None, False
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.startswith("ir-sum: shift ")]
    views = {}
    for netlist in netlists:
        view = netlist if netlist.name == f"{PARTITION}.v" else netlist.with_suffix(".def")
        if view.is_file():
            views[view.resolve()] = hashlib.sha256(view.read_bytes()).hexdigest()
    matched = 0
    for run in runs or []:
        report = pathlib.Path(run) / "report.json"
        inputs = json.loads(report.read_text()).get("inputs", {}) if report.is_file() else {}
        for name, value in inputs.items():
            path = pathlib.Path(name).resolve()
            if path in views:
                if value != views[path]:
                    return lines, True
                matched += 1
    return lines, matched == 0


ENABLE_INSERTION = re.compile(r"^scan-enable: (\S+) (slow|typical|fast) insertion ([\d.]+) to ([\d.]+) ps at "
                              r"(\d+ SE pins|the partition pins)")
ENABLE_TREE = re.compile(r"^scan-enable: (\S+) (slow|typical|fast) (\d+) buffers, worst slew ([\d.]+) ps at \S+, "
                         r"worst load ([\d.]+) fF on \S+")
ENABLE_LIMITS = re.compile(r"^scan-enable: (\S+) (slow|typical|fast) (\d+) limit violations on the tree")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SETTLE_NS = SHIFT_PERIOD_NS / 2


# Read the scan enable timing of each level and corner
def read_enable_timing(paths):
    figures = {}
    for path in paths or []:
        for line in pathlib.Path(path).read_text().splitlines():
            insertion = ENABLE_INSERTION.match(line)
            tree = ENABLE_TREE.match(line)
            limits = ENABLE_LIMITS.match(line)
            if insertion:
                key = "flops" if insertion.group(5).endswith("SE pins") else "partition_pins"
                entry = figures.setdefault((insertion.group(1), insertion.group(2)), {})
                entry[key] = (float(insertion.group(3)), float(insertion.group(4)))
            elif tree:
                figures.setdefault((tree.group(1), tree.group(2)), {}).update(
                    buffers=int(tree.group(3)), slew=float(tree.group(4)), load=float(tree.group(5)))
            elif limits:
                figures.setdefault((limits.group(1), limits.group(2)), {})["violations"] = int(limits.group(3))
    return figures


# Describe the scan enable tree and its settling time
def enable_section(figures):
    lines = ["Scan enable", "-----------", ""]
    complete = {key: entry for key, entry in figures.items()
                if "flops" in entry and "buffers" in entry and "violations" in entry}
    if not complete:
        return lines + ["The build folder holds no timing of the scan enable tree, so its insertion is not given",
                        "here. Renew it with ``make scan-chains`` after both levels are routed.", ""]
    lines += ["Every mode's constraints hold scan_en constant, so no timing check covers its changes. It",
              "reaches the SE pins of the flops and clock gates through a buffer tree of its own, which the",
              "layout's repair leaves as built. At the top the tree starts at the gate that forms scan_en AND",
              "test_mode, which also drives the partitions' scan_en pins, and in each partition it starts at",
              "the pin. The table gives the delay from the port to the pins with extracted parasitics, the",
              "tree's worst slew and load, and the number of its pins that break a slew, load or fanout limit.", ""]
    rows = []
    for level in (TOP, PARTITION):
        for corner in CORNERS:
            entry = complete.get((level, corner))
            if entry is None:
                continue
            part_pins = entry.get("partition_pins")
            rows.append([level, CORNERS[corner], entry["buffers"], "{:.0f} to {:.0f}".format(*entry["flops"]),
                         "{:.0f} to {:.0f}".format(*part_pins) if part_pins else "",
                         f"{entry['slew']:.0f}", f"{entry['load']:.0f}", entry["violations"]])
    lines += simple_table(["Level", "Corner", "Buffers", "SE pins (ps)", "Partition pins (ps)", "Worst slew (ps)",
                           "Worst load (fF)", "Limits broken"], rows)
    top = complete.get((TOP, "slow"))
    part = complete.get((PARTITION, "slow"))
    if top and part and "partition_pins" in top:
        worst = max(top["flops"][1], top["partition_pins"][1] + part["flops"][1])
        text = (f"A partition's flops see the top's delay to the partition pin and then the partition's own, so "
                f"the slowest SE pin of the engine settles {worst:.0f} ps after scan_en changes at SS. You change "
                "scan_en only with every clock stopped low, after the last falling edge of the scan clocks or after "
                f"the last capture pulse. Keep it steady for at least {SETTLE_NS:.1f} ns, half a shift period, "
                "before the next clock edge, which is the first capture pulse after a shift or the first shift edge "
                "after a capture. The last shift edge, the rising edge of scan_clk_p3, then lies at least "
                f"{SHIFT_PERIOD_NS:.1f} ns before the first capture pulse, and the tree leaves "
                f"{SETTLE_NS - worst / 1e3:.2f} ns of the {SETTLE_NS:.1f} ns in hand.")
        lines += [""] + textwrap.wrap(text, 100)
    elif part:
        lines += [""] + textwrap.wrap(f"The slowest SE pin of the partition settles {part['flops'][1]:.0f} ps after "
                                      "its scan_en pin changes at SS.", 100)
    return lines + [""]


SEQUENCE = [
    ["Enter test mode", "0 to 1", "0 to 1", "stopped low", "stopped low"],
    ["Shift", "1", "1", "held low", "running, staggered"],
    ["Stop the scan clocks", "1", "1", "held low", "low after the last falling edge of scan_clk_p3"],
    ["Prepare capture", "1", "1 to 0", "stopped low", "stopped low"],
    ["Capture", "1", "0", "pulsed at full speed", "held low"],
    ["Stop the core clocks", "1", "0", "low after the last pulse", "held low"],
    ["Prepare shift", "1", "0 to 1", "stopped low", "stopped low"],
    ["Leave test mode", "1 to 0", "1 to 0", "stopped low", "stopped low"],
]


# Write the description for the test team
def write_document(path, part_chains, top_list, netlists, command, ir_sum, enable_timing):
    lines = ["Scan chains", "===========", "",
             "This file is generated by ``scripts/scan_chains.py``, which traces every chain through the",
             "routed netlists listed at the end, so do not edit it by hand. The scan shift simulation of each",
             "level flushes a pattern through the same chains and checks the lengths and parities given here.", ""]
    if top_list is not None:
        lines += ["Stagger groups", "--------------", "",
                  f"Each group shifts on its own clock port. The five scan clocks run at {1e3 / SHIFT_PERIOD_NS:.0f} MHz "
                  f"({SHIFT_PERIOD_NS:.1f} ns)",
                  f"with a 50% duty cycle, and their rising edges are {GROUP_PHASE_NS * 1e3:.0f} ps apart in every "
                  "period. Group 0 holds",
                  "the top's own flops, whose core and pixel trees both shift on scan_clk_top. Groups 1 to 4 hold",
                  "the flops of u_part0 to u_part3.", ""]
        lines += group_table(top_list)
        lines += ["", "Mode changes", "------------", "",
                  "Each clock tree starts at a multiplexer that selects the scan clock while test_mode and scan_en",
                  "are both high, and two of the staggered scan clocks are high at any moment. You must therefore",
                  "change test_mode and scan_en only while clk, pix_clk and all five scan clocks are stopped low,",
                  "or the multiplexers cut clock pulses short. In test mode the reset synchronizers are bypassed and",
                  "rst_n, pix_rst_n and axi_rst_n reach the flops directly, so change them only while the clocks are",
                  "stopped as well. A pattern runs through the steps below, and the shift of the next pattern",
                  "unloads the captured state.", ""]
        lines += simple_table(["Step", "test_mode", "scan_en", "clk and pix_clk", "Scan clocks"], SEQUENCE)
        lines += ["", "In the functional mode test_mode and scan_en are low and the scan clocks are held low.",
                  "The partitions receive scan_en AND test_mode, so scan_en alone cannot shift them. The SRAM chip",
                  "and write enables are held off while scan_en is high.", ""]
        lines += ["Chains", "------", "",
                  "A bit that you apply at a chain's scan input appears at its scan output after as many rising",
                  "edges of the group's clock as the chain's length. It appears inverted where the parity is 1,",
                  "because every scan flop passes the bit on from its inverted output. The parity also counts any",
                  "inverters that the layout put on the chain. The tree column names the clock multiplexer at the",
                  "root of the chain's flops.", ""]
        own = [chain for chain in top_list if chain.group == 0]
        lines += ["Within its region a chain takes the flops of one clock leaf one after another, so that few",
                  "links join flops on different leaves. The top's own chains change leaf "
                  f"{sum(chain.leaf_changes for chain in own)} times in {sum(chain.length - 1 for chain in own)} links,",
                  "and the partition's chains, listed below, "
                  f"{sum(chain.leaf_changes for chain in part_chains)} times in "
                  f"{sum(chain.length - 1 for chain in part_chains)} links.", ""]
        lines += top_table(top_list)
        lockups = [lockup for chain in top_list for lockup in chain.lockups]
        lines += ["", "Lockup latches", "~~~~~~~~~~~~~~", ""]
        if lockups:
            masters = sorted({master for _, _, master, _ in lockups})
            lines += [f"The netlist holds {len(lockups)} lockup latches ({', '.join(masters)}), named in the last",
                      "column. Each partition scan input passes through one at the top, clocked from the partition's",
                      "own clock branch beside its clock pin. The latch is transparent while that clock is low and",
                      "closes on the rising edge at which the partition's first flop captures, so the bit that you",
                      "apply before a rising edge of the group's clock still enters the chain at that edge. The latch",
                      "holds no bit of its own, and the lengths above are the lengths seen at the ports. The",
                      "timing of the scan ports is given in *Oise-MPR integration notes*, section Scan port timing.",
                      ""]
        else:
            lines += ["No chain passes through a lockup latch.", ""]
    lines += ["Partition", "---------", "",
              "Inside the partition each chain runs from the pin scan_in to the pin scan_out on the partition's",
              "clk, which carries the group's scan clock in shift.", ""]
    lines += partition_table(part_chains)
    lines += [""] + enable_section(enable_timing)
    lines += ["Shift power", "-----------", "",
              "The shift power and its IR drop are taken with half of every group's flops toggling in each shift",
              f"cycle, and with the groups' rising edges {GROUP_PHASE_NS * 1e3:.0f} ps apart, so that no two groups "
              "switch together.",
              "The package's shift-current budget rests on the same stagger. The shift workload, the peak load",
              "and the sum over both levels are described in *Oise-MPR power and IR drop*.", ""]
    ir_lines, stale = ir_sum
    if ir_lines:
        lines += ["The IR sum over both levels in shift, at 1.25 times that load, gave:", "", ".. code-block:: text", ""]
        lines += [f"   {line}" for line in ir_lines]
        lines.append("")
        if stale:
            lines += ["The shift runs behind that sum read other views than the netlists below, so the figures",
                      "are not yet those of this layout. Renew them with ``make power-part-shift power-top-shift",
                      "ir-sum``.", ""]
    else:
        lines += ["The build folder holds no IR sum in shift, so the last figures are those in *Oise-MPR power",
                  "and IR drop*, section Results, which may rest on another layout. Renew them with ``make",
                  "power-part-shift power-top-shift ir-sum``.", ""]
    lines += ["Flop order", "----------", "",
              "The generator writes the flop order of every chain into the build folder and into the hand-off",
              "views (``scan_chains/part_flop_order.csv`` and ``scan_chains/top_flop_order.csv``). A flop in a",
              "partition is named there under its instance, such as ``u_part2/``. Each row holds these columns:", ""]
    lines += simple_table(["Column", "Content"], [
        ["group", "stagger group, or part for the partition on its own"],
        ["chain", "chain index within the group"],
        ["position", "0 for the flop next to the scan input"],
        ["instance", "flop instance"],
        ["clock", "scan clock port that shifts the flop"],
        ["inverted", "1 where the flop holds the complement of the bit applied at the scan input"]])
    lines += ["", "Run", "---", "", f"The tables were made by ``{command}`` from these netlists.", ""]
    lines += simple_table(["Netlist", "SHA-256, first 12 digits"],
                          [[f"``{shown_path(netlist)}``", digest(netlist)] for netlist in netlists])
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of the routed netlists.")
    parser.add_argument("--part", required=True, help="the partition's netlist")
    parser.add_argument("--top", help="the top's netlist, which takes the partition as a block")
    parser.add_argument("--out", required=True, help="folder for the description and the flop order")
    parser.add_argument("--doc", help="the reStructuredText table to write")
    parser.add_argument("--command", default="", help="the command to record in the table")
    parser.add_argument("--ir-sum", help="log of the IR sum, whose shift lines go into the document")
    parser.add_argument("--ir-runs", nargs="*", help="the shift sign-off runs that the IR sum read")
    parser.add_argument("--enable-timing", nargs="*", help="logs of the scan enable timing at each level and corner")
    arguments = parser.parse_args()

    netlists = [pathlib.Path(arguments.part)] + ([pathlib.Path(arguments.top)] if arguments.top else [])
    for netlist in netlists:
        if not netlist.is_file():
            print(f"scan_chains: FAIL, {netlist} does not exist")
            return 1

    # Trace the partition
    print(f"scan_chains: reading {arguments.part}", flush=True)
    try:
        part_modules = read_netlist(arguments.part)
        partition = part_modules[PARTITION]
        part_chains = partition_chains(partition)
    except (KeyError, ValueError, IndexError) as error:
        print(f"scan_chains: FAIL, partition: {error}")
        return 1
    out_dir = pathlib.Path(arguments.out)
    write_outputs(part_chains, out_dir, "part")
    for chain in part_chains:
        print(f"scan_chains: part chain {chain.index} length {chain.length} parity {chain.parity}", flush=True)

    # Trace the top
    top = None
    if arguments.top:
        print(f"scan_chains: reading {arguments.top}", flush=True)
        try:
            top = top_chains(read_netlist(arguments.top)[TOP], partition, part_chains)
        except (KeyError, ValueError, IndexError) as error:
            print(f"scan_chains: FAIL, top: {error}")
            return 1
        write_outputs(top, out_dir, "top")
        for chain in top:
            print(f"scan_chains: top group {chain.group} chain {chain.index} tree {chain.tree} "
                  f"length {chain.length} parity {chain.parity} lockup {lockup_names(chain)}", flush=True)

    if arguments.doc:
        write_document(arguments.doc, part_chains, top, netlists, arguments.command,
                       read_ir_sum(arguments.ir_sum, arguments.ir_runs, netlists),
                       read_enable_timing(arguments.enable_timing))
        print(f"scan_chains: table written to {arguments.doc}")
    print(f"scan_chains: PASS, {len(part_chains)} partition chains" + (f" and {len(top)} top chains" if top else "")
          + " traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
