#!/usr/bin/env python3
# Scan chain description

import argparse
import hashlib
import pathlib
import re
import sys

CHAINS_PER_GROUP = 8
PARTITIONS = 4
PARTITION = "mpr_part"
GROUP_PHASE_NS = 0.8

# Cell pins
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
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
def follow(connectivity, net, end, chained, start_name):
    try:
        return walk(connectivity, net, end, chained)
    except ValueError as error:
        raise ValueError(f"from {start_name}, {error}") from None


def walk(connectivity, net, end, chained):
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
                    onward.append((output, step[1]))
        if len(onward) != 1:
            raise ValueError(f"chain {'splits' if onward else 'stops'} at net {net}")
        net, inverts = onward[0]
        inversions += inverts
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
    def __init__(self, group, index, clock, phase, tree, scan_in, scan_out, flops, inversions):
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


# Trace the partition's own chains
def partition_chains(module):
    connectivity = Connectivity(module, {})
    chained = set()
    chains = []
    for index in range(CHAINS_PER_GROUP):
        start = connectivity.name(f"scan_in[{index}]")
        end_net = connectivity.name(f"scan_out[{index}]")
        flops, inversions = follow(connectivity, start, lambda net: net == end_net, chained, f"scan_in[{index}]")
        chains.append(Chain("part", index, "clk", 0.0, "clk", f"scan_in[{index}]", f"scan_out[{index}]",
                            flops, inversions))
    flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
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
        flops, inversions = follow(connectivity, start, lambda net: net == end_net, chained, f"scan_in_top[{index}]")
        trees = sorted({clock_tree(connectivity, (flop, "CLK"), ports) for flop in flops})
        chains.append(Chain(0, index, "scan_clk_top", 0.0, "+".join(trees), f"scan_in_top[{index}]",
                            f"scan_out_top[{index}]", flops, inversions))
    flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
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
            entry, entry_inversions = follow(connectivity, connectivity.name(scan_in),
                                             lambda net: pin_in in connectivity.loads.get(net, []), chained, scan_in)
            out_net = connectivity.drivers.get((instance, f"scan_out[{chain.index}]"))
            if out_net is None:
                raise ValueError(f"{instance}/scan_out[{chain.index}] is open")
            end_net = connectivity.name(scan_out)
            exit_flops, exit_inversions = follow(connectivity, out_net, lambda net: net == end_net, chained,
                                                 f"{instance}/scan_out[{chain.index}]")
            if entry or exit_flops:
                raise ValueError(f"{scan_in} passes top flops on its way to {instance}")
            chains.append(Chain(part + 1, chain.index, f"scan_clk_p{part}", GROUP_PHASE_NS * (part + 1), tree,
                                scan_in, scan_out, [f"{instance}/{clean(flop)}" for flop in chain.flops],
                                entry_inversions + chain.parity + exit_inversions))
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
    return description, order


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def top_table(chains):
    header = ["Group", "Chain", "Clock", "Rises at", "Tree", "Scan in", "Scan out", "Length", "Parity"]
    rows = [[chain.group, chain.index, chain.clock, f"{chain.phase:.1f} ns", chain.tree, chain.scan_in,
             chain.scan_out, chain.length, chain.parity] for chain in chains]
    return simple_table(header, rows)


def partition_table(chains):
    header = ["Chain", "Scan in", "Scan out", "Length", "Parity"]
    rows = [[chain.index, chain.scan_in, chain.scan_out, chain.length, chain.parity] for chain in chains]
    return simple_table(header, rows)


def shown_path(path):
    return "/".join(pathlib.Path(path).resolve().parts[-3:])


# Write the table for the test team
def write_document(path, part_chains, top_list, netlists, command):
    lines = ["Scan chains", "===========", "",
             "This file is generated by ``scripts/scan_chains.py``, which traces every chain through the",
             "netlists listed at the end, so do not edit it by hand. The scan shift simulation of each level",
             "flushes a pattern through the same chains and checks the lengths and parities given here.", "",
             "You shift a group on its own clock with test_mode and scan_en high, after changing them with every",
             "clock stopped low. A bit that you apply at a chain's scan input appears at its scan output after as",
             "many rising edges of the group's clock as the chain's length. It appears inverted where the parity",
             "is 1, because every scan flop passes the bit on from its inverted output. The parity also counts",
             "any inverters that the layout put on the chain.", ""]
    if top_list is not None:
        lines += ["Top", "---", "",
                  "Group 0 holds the top's own flops, and groups 1 to 4 are the chains of u_part0 to u_part3 as",
                  "seen at the top's ports. The tree column names the clock multiplexer at the root of the",
                  "chain's flops. The pixel tree also shifts on scan_clk_top, and its flops have a chain of their",
                  "own.", ""]
        lines += top_table(top_list)
        lines.append("")
    lines += ["Partition", "---------", "",
              "Inside the partition each chain runs from the pin scan_in to the pin scan_out on the partition's",
              "clk, which carries the group's scan clock in shift.", ""]
    lines += partition_table(part_chains)
    lines += ["", "Flop order", "----------", "",
              "The generator writes the flop order of every chain, from scan input to scan output, into the build",
              "folder (``scan_chains/part_flop_order.txt`` and ``scan_chains/top_flop_order.txt``). A flop in a",
              "partition is named there under its instance, such as ``u_part2/``.", "",
              "Run", "---", "", f"The tables were made by ``{command}`` from these netlists.", ""]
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
            top = top_chains(read_netlist(arguments.top)["mpr_top"], partition, part_chains)
        except (KeyError, ValueError, IndexError) as error:
            print(f"scan_chains: FAIL, top: {error}")
            return 1
        write_outputs(top, out_dir, "top")
        for chain in top:
            print(f"scan_chains: top group {chain.group} chain {chain.index} tree {chain.tree} "
                  f"length {chain.length} parity {chain.parity}", flush=True)

    if arguments.doc:
        write_document(arguments.doc, part_chains, top, netlists, arguments.command)
        print(f"scan_chains: table written to {arguments.doc}")
    print(f"scan_chains: PASS, {len(part_chains)} partition chains" + (f" and {len(top)} top chains" if top else "")
          + " traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
