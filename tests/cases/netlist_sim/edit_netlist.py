#!/usr/bin/env python3
# Netlist edits for the bad-input cases

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import scan_chains  # noqa: E402


# Find the scan flop that drives an output port through buffers and inverters
def driving_flop(connectivity, port):
    net = connectivity.name(port)
    for _ in range(16):
        owner = connectivity.owners.get(net)
        if owner is None:
            break
        instance, pin = owner
        master = connectivity.masters[instance]
        if scan_chains.SCAN_FLOP.match(master) and pin == "QN":
            return instance
        if not (scan_chains.BUFFER.match(master) or scan_chains.INVERTER.match(master)):
            break
        net = connectivity.inputs[(instance, "A")]
    raise ValueError(f"{port} is not driven by a scan flop through buffers and inverters")


# Find the scan flop that registers an input port through buffers and inverters
def registering_flop(connectivity, port):
    frontier = [connectivity.name(port)]
    for _ in range(16):
        following = []
        for net in frontier:
            for instance, pin in connectivity.loads.get(net, []):
                master = connectivity.masters[instance]
                if scan_chains.SCAN_FLOP.match(master) and pin == "D":
                    return instance
                output = connectivity.drivers.get((instance, "Y"))
                if output and (scan_chains.BUFFER.match(master) or scan_chains.INVERTER.match(master)):
                    following.append(output)
        frontier = following
    raise ValueError(f"{port} reaches no scan flop's D through buffers and inverters")


# Replace one pin's connection in one instance statement
def reconnect(text, instance, pin, net):
    start = re.search(rf"\s{re.escape(instance)}\s*\(", text)
    if start is None:
        raise ValueError(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start.start()] + edited + text[end:]


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one fault put in.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, help="the module to edit (mpr_part or mpr_top)")
    parser.add_argument("--out", required=True)
    parser.add_argument("edit", nargs="+", help="scan_enable_low CHAIN POSITION, scan_open CHAIN POSITION, "
                        "lockup_clock PART BIT OTHER_PART, scan_enable_pin PORT, tie_pin INSTANCE PIN, "
                        "or unreset PORT")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    module = scan_chains.read_netlist(arguments.netlist)[arguments.module]
    connectivity = scan_chains.Connectivity(module, {})
    kind = arguments.edit[0]

    # Take one chain flop off scan_en, so that it loads D while the chain shifts
    if kind == "scan_enable_low":
        chain, position = int(arguments.edit[1]), int(arguments.edit[2])
        bus = "scan_in" if arguments.module == scan_chains.PARTITION else "scan_in_top"
        end_bus = "scan_out" if arguments.module == scan_chains.PARTITION else "scan_out_top"
        end_net = connectivity.name(f"{end_bus}[{chain}]")
        flops, _ = scan_chains.follow(connectivity, connectivity.name(f"{bus}[{chain}]"),
                                      lambda net: net == end_net, set(), f"{bus}[{chain}]")
        flop = flops[position]
        text = reconnect(text, flop, "SE", "1'b0")
        print(f"edit: {flop}, flop {position} of chain {chain}, has SE tied low")

    # Tie one chain flop's scan input low, so that the chain stops short of it
    elif kind == "scan_open":
        chain, position = int(arguments.edit[1]), int(arguments.edit[2])
        end_net = connectivity.name(f"scan_out[{chain}]")
        flops, _ = scan_chains.follow(connectivity, connectivity.name(f"scan_in[{chain}]"),
                                      lambda net: net == end_net, set(), f"scan_in[{chain}]")
        flop = flops[position]
        text = reconnect(text, flop, "SI", "1'b0")
        print(f"edit: {flop}, flop {position} of chain {chain}, has SI tied low")

    # Clock one partition's scan lockup from another partition's branch
    elif kind == "lockup_clock":
        part, bit, other = (int(word) for word in arguments.edit[1:4])
        lockup = f"\\u_scan_lockup{part}.g_bit[{bit}].u_latch"
        source = f"\\u_scan_lockup{other}.g_bit[{bit}].u_latch"
        net = connectivity.inputs[(source, "CLK")]
        text = reconnect(text, lockup, "CLK", net_text(net))
        print(f"edit: {lockup[1:]} takes its clock from {net}, the branch of u_part{other}")

    # Take a port's input flop off scan_en and onto the port, so that it captures the port while the port is low
    elif kind == "scan_enable_pin":
        port = arguments.edit[1]
        flop = registering_flop(connectivity, port)
        text = reconnect(text, flop, "SE", net_text(connectivity.name(port)))
        print(f"edit: {flop}, which registers {port}, takes its scan enable from {port}")

    # Tie an instance's input pin to 0, so that nothing at the top moves it
    elif kind == "tie_pin":
        instance, pin = arguments.edit[1:3]
        width = len(scan_chains.expand(module, module.instances[instance][1][pin]))
        text = reconnect(text, instance, pin, f"{width}'d0")
        print(f"edit: {instance}/{pin} tied to {width}'d0")

    # Feed a port's flop from its own output, so that no reset reaches it
    elif kind == "unreset":
        port = arguments.edit[1]
        flop = driving_flop(connectivity, port)
        output = connectivity.drivers[(flop, "QN")]
        text = reconnect(text, flop, "D", net_text(output))
        print(f"edit: {flop}, which drives {port}, takes its own output as D")
    else:
        print(f"edit: unknown edit {kind}")
        return 1

    pathlib.Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
