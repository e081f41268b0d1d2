#!/usr/bin/env python3
# Receiver noise margins and holding resistance

import argparse
import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coupling_check import Driver, Refusal, read_liberty  # noqa: E402

CORNERS = ("SS", "TT", "FF")
HELD_CORNERS = ("SS", "FF")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
SWEEP_STEP = 0.0005
DROOP_STEPS = 50

# Receivers
# Each sweeps one input with the others at a level that lets it switch the output. Input B of NAND2x1 and
# NOR2x1 and input A of NAND3x1 and NOR3x1 sit next to the output in their series stacks, and the other
# input named sits next to the rail. AO32x1 and OA332x1 are the complex gates that the netlists use most,
# and their input A3 sits at the rail end of a three-transistor stack.
RECEIVERS = (
    ("INVx1", "A", {}),
    ("NAND2x1", "B", {"A": 1}),
    ("NAND2x1", "A", {"B": 1}),
    ("NOR2x1", "B", {"A": 0}),
    ("NOR2x1", "A", {"B": 0}),
    ("NAND3x1", "A", {"B": 1, "C": 1}),
    ("NAND3x1", "C", {"A": 1, "B": 1}),
    ("NOR3x1", "A", {"B": 0, "C": 0}),
    ("NOR3x1", "C", {"A": 0, "B": 0}),
    ("AO32x1", "A1", {"A2": 1, "A3": 1, "B1": 0, "B2": 0}),
    ("AO32x1", "A3", {"A1": 1, "A2": 1, "B1": 0, "B2": 0}),
    ("OA332x1", "A1", {"A2": 0, "A3": 0, "B1": 1, "B2": 1, "B3": 1, "C1": 1, "C2": 1}),
    ("OA332x1", "A3", {"A1": 0, "A2": 0, "B1": 1, "B2": 1, "B3": 1, "C1": 1, "C2": 1}),
)

# Drivers
# The input level given holds the output high.
DRIVERS = (
    ("INVx1", "RVT", 0),
    ("INVx1", "SLVT", 0),
    ("BUFx2", "RVT", 1),
    ("BUFx4", "RVT", 1),
    ("BUFx12f", "RVT", 1),
)


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{FLAVOURS[flavour]}"


def rail(level):
    return "vdd" if level else "0"


# Kit netlists
# The kit names its transistors M, but ngspice binds a compiled model only to an instance whose name starts
# with N. The compiled model takes no width, which nfin gives.
def read_subckt(pdk, flavour, cell):
    path = os.path.join(pdk, "netlist", f"asap7sc7p5t_28_{FLAVOURS[flavour]}.cdl")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Refusal(f"kit netlist {path} cannot be read: {error.strerror}")
    match = re.search(rf"^\.SUBCKT\s+{re.escape(cell)}\s+(.*?)$(.*?)^\.ENDS", text, re.M | re.S | re.I)
    if not match:
        raise Refusal(f"kit netlist {path} has no subcircuit {cell}")
    devices = []
    for line in match.group(2).strip().splitlines():
        words = line.split()
        if not words:
            continue
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise Refusal(f"kit netlist {path} cell {cell} line cannot be read: {line.strip()}")
        parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
        devices.append(" ".join(["N" + words[0]] + words[1:6] + parameters))
    return match.group(1).split(), devices


def kit_cells(pdk, needed):
    cells = {}
    for base, flavour in needed:
        cell = cell_name(base, flavour)
        if cell not in cells:
            cells[cell] = read_subckt(pdk, flavour, cell)
    return cells


# Corner conditions
# The supply and temperature of each corner are those of the Liberty headers.
def liberty_path(directory, group, flavour, corner):
    try:
        names = [name for name in os.listdir(directory)
                 if re.match(rf"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$", name)]
    except OSError as error:
        raise Refusal(f"Liberty folder {directory} cannot be read: {error.strerror}")
    if not names:
        raise Refusal(f"no {group} {flavour} {corner} Liberty file in {directory}")
    return os.path.join(directory, sorted(names)[0])


def corner_conditions(directory, corner):
    path = liberty_path(directory, "INVBUF", "RVT", corner)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise Refusal(f"Liberty {path} has no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1))


# Deck head
# Without a shunt on every node, the operating point at FF settles the middle node of the NOR2x1 stack
# at RVT and LVT thousands of volts below ground, or is not found at all. A 10 Gohm shunt passes under
# 0.1 nA and moves no VIL or VIH at SS or TT by more than 0.3 mV, and every curve is still held to the
# rails below.
def deck_head(title, pdk, corner, temperature, cells):
    lines = [title, f".include {os.path.join(pdk, 'models', 'ngspice', f'7nm_{corner}.pm')}",
             f".temp {temperature:g}", ".option rshunt=1e10"]
    for cell, (pins, devices) in cells.items():
        lines += [f".subckt {cell} {' '.join(pins)}"] + devices + [".ends"]
    return lines


# Run one deck
# The kit's model cards set parameters that the compiled model ignores, and those warnings are accepted.
def simulate(folder, name, lines, analysis, columns):
    deck = os.path.join(folder, f"{name}.sp")
    data = os.path.join(folder, f"{name}.data")
    log = os.path.join(folder, f"{name}.log")
    lines = lines + [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7", analysis,
                     f"wrdata {name}.data {' '.join(columns)}", ".endc", ".end", ""]
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    if os.path.exists(data):
        os.remove(data)
    with open(log, "w") as handle:
        status = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.search(r"error|cannot|not found|fatal", line, re.I)]
    if status != 0 or errors:
        raise Refusal(f"ngspice on {deck} exited with {status}: {(errors or ['no message'])[0]}")
    return read_data(data, columns)


def read_data(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refusal(f"ngspice wrote no {path}: {error.strerror}")
    if not lines or lines[0].split()[1:] != columns:
        raise Refusal(f"{path} has other columns than {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        try:
            values = [float(word) for word in line.split()]
        except ValueError:
            raise Refusal(f"{path} line {number} cannot be read: {line.strip()[:60]}")
        if len(values) != len(columns) + 1:
            raise Refusal(f"{path} line {number} has {len(values)} values, not {len(columns) + 1}")
        rows.append(values)
    if len(rows) < DROOP_STEPS:
        raise Refusal(f"{path} holds only {len(rows)} points")
    return rows


# Unity gain points
# VIL and VIH are the inputs at which the gain is 1 in size, on both sides of the steepest point.
def unity_gain(inputs, outputs):
    sense = -1.0 if outputs[0] > outputs[-1] else 1.0
    gains = [sense * (outputs[i + 1] - outputs[i - 1]) / (inputs[i + 1] - inputs[i - 1])
             for i in range(1, len(inputs) - 1)]
    points = inputs[1:-1]
    steepest = max(range(len(gains)), key=lambda i: gains[i])
    if gains[steepest] < 1.0 or gains[0] > 1.0 or gains[-1] > 1.0:
        raise Refusal("the transfer curve has no gain of 1 on both sides of its steepest point")
    low = next(i for i in range(steepest, 0, -1) if gains[i - 1] < 1.0)
    high = next(i for i in range(steepest, len(gains) - 1) if gains[i + 1] < 1.0)
    return crossing(points, gains, low - 1, low), crossing(points, gains, high, high + 1)


def crossing(points, gains, first, second):
    share = (1.0 - gains[first]) / (gains[second] - gains[first])
    return points[first] + share * (points[second] - points[first])


# Transfer curves
# Every receiver of a corner hangs on one swept input, each with an output of its own.
def transfer_curves(pdk, folder, corner, supply, temperature):
    cells = kit_cells(pdk, [(base, flavour) for flavour in FLAVOURS for base, _, _ in RECEIVERS])
    instances = []
    columns = []
    labels = []
    for flavour in FLAVOURS:
        for base, swept, held in RECEIVERS:
            cell = cell_name(base, flavour)
            pins = cells[cell][0]
            node = f"out_{len(columns)}"
            nets = {"VDD": "vdd", "VSS": "0", "Y": node, swept: "in"}
            nets.update({pin: rail(level) for pin, level in held.items()})
            if set(nets) != set(pins):
                raise Refusal(f"{cell} has the pins {' '.join(pins)}, not those of the sweep of {swept}")
            instances.append(f"X{len(columns)} {' '.join(nets[pin] for pin in pins)} {cell}")
            columns.append(f"v({node})")
            labels.append((base, swept, flavour))
    lines = deck_head(f"Receiver transfer curves at {corner}", pdk, corner, temperature, cells)
    lines += [f"vdd vdd 0 {supply:g}", "vin in 0 0"] + instances
    rows = simulate(folder, f"transfer_{corner}", lines, f"dc vin 0 {supply:g} {SWEEP_STEP:g}", columns)
    if abs(rows[-1][0] - supply) > SWEEP_STEP:
        raise Refusal(f"the sweep at {corner} ends at {rows[-1][0]:g} V, not {supply:g} V")

    inputs = [row[0] for row in rows]
    results = []
    for index, (base, swept, flavour) in enumerate(labels):
        outputs = [row[index + 1] for row in rows]
        name = f"{base} input {swept} {flavour} at {corner}"
        if min(outputs[0], outputs[-1]) > 0.05 * supply or max(outputs[0], outputs[-1]) < 0.95 * supply:
            raise Refusal(f"{name} swings from {outputs[0]:.3f} V to {outputs[-1]:.3f} V, not from rail to rail")
        try:
            low, high = unity_gain(inputs, outputs)
        except Refusal as refusal:
            raise Refusal(f"{name}: {refusal}")
        results.append((base, swept, flavour, corner, low, high, supply))
    return results


# Holding resistance
# Each output is forced through an ammeter of its own, the high ones to the supply less the droop and the low
# ones to the droop, so one sweep serves every driver. The resistance at the rail is the slope of the first
# step, and that at the bound is the droop over the current that the driver returns there.
def holding_curves(pdk, folder, corner, supply, temperature, bound):
    cells = kit_cells(pdk, [(base, flavour) for base, flavour, _ in DRIVERS])
    instances = []
    columns = []
    for index, (base, flavour, level) in enumerate(DRIVERS):
        cell = cell_name(base, flavour)
        for side, held in (("high", level), ("low", 1 - level)):
            nets = {"VDD": "vdd", "VSS": "0", "Y": f"y{index}{side}", "A": rail(held)}
            instances.append(f"X{index}{side} {' '.join(nets[pin] for pin in cells[cell][0])} {cell}")
            instances.append(f"vam{index}{side} y{index}{side} {side} 0")
            columns.append(f"i(vam{index}{side})")
    droop = bound * supply
    lines = deck_head(f"Driver holding resistance at {corner}", pdk, corner, temperature, cells)
    lines += [f"vdd vdd 0 {supply:g}", "vdroop droop 0 0", "ehigh high 0 vdd droop 1", "elow low 0 droop 0 1"]
    lines += instances
    rows = simulate(folder, f"holding_{corner}", lines, f"dc vdroop 0 {droop:.6g} {droop / DROOP_STEPS:.6g}",
                    columns)
    if abs(rows[-1][0] - droop) > 1e-6:
        raise Refusal(f"the holding sweep at {corner} ends at {rows[-1][0]:g} V, not {droop:g} V")

    results = []
    for index, (base, flavour, level) in enumerate(DRIVERS):
        sides = []
        for column, sign in ((2 * index + 1, 1.0), (2 * index + 2, -1.0)):
            current = sign * rows[-1][column]
            if current <= 0.0 or abs(rows[0][column]) > 0.01 * current:
                raise Refusal(f"{base} {flavour} at {corner} does not hold its output at the rails")
            slope = abs((rows[1][0] - rows[0][0]) / (rows[1][column] - rows[0][column]))
            sides.append((slope / 1000.0, droop / current / 1000.0))
        weaker = max(range(2), key=lambda side: sides[side][1])
        results.append((base, flavour, corner, ("high", "low")[weaker]) + sides[weaker])
    return results


def liberty_slope(directory, base, flavour, corner):
    drivers = {}
    read_liberty(liberty_path(directory, "INVBUF", flavour, corner), drivers, set(), {})
    key = (cell_name(base, flavour), "Y")
    if key not in drivers:
        raise Refusal(f"no Liberty tables for {key[0]}/Y at {corner}")
    return Driver("/".join(key), drivers[key]).holding


def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Receiver noise margins and driver holding resistance in ngspice")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--liberty-dir", required=True, help="folder of the standard cells' NLDM Liberty files")
    parser.add_argument("--out", required=True, help="folder for the decks and their results")
    parser.add_argument("--bound", type=float, required=True, help="droop for the holding resistance, as a share "
                        "of the supply")
    args = parser.parse_args()

    try:
        osdi = os.path.join(args.pdk, "models", "osdi", "bsimcmg.osdi")
        if not os.path.isfile(osdi):
            raise Refusal(f"the compiled BSIM-CMG model {osdi} is missing")
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\n")

        # Simulate each corner
        margins = []
        holding = []
        for corner in CORNERS:
            supply, temperature = corner_conditions(args.liberty_dir, corner)
            print(f"noise-margins: {corner} at {supply:g} V and {temperature:g} C, decks in {args.out}", flush=True)
            margins += transfer_curves(args.pdk, args.out, corner, supply, temperature)
            if corner in HELD_CORNERS:
                holding += holding_curves(args.pdk, args.out, corner, supply, temperature, args.bound)

        # Report every margin
        # A receiver whose driver holds the rail has NML = VIL and NMH = VDD - VIH.
        rows = []
        least = {}
        for base, swept, flavour, corner, low, high, supply in margins:
            share = min(low, supply - high) / supply
            rows.append((base, swept, flavour, corner, f"{low:.3f}", f"{high:.3f}", f"{low:.3f}",
                         f"{supply - high:.3f}", f"{share * 100:.1f}"))
            key = (base, swept, corner)
            if key not in least or share < least[key][0]:
                least[key] = (share, flavour, "NML" if low <= supply - high else "NMH")
        print(table(("Receiver", "Input", "Vt", "Corner", "VIL (V)", "VIH (V)", "NML (V)", "NMH (V)", "Least (%)"),
                    rows))

        # Report the least margin of each receiver
        summary = []
        for base, swept, _ in RECEIVERS:
            figures = [least[(base, swept, corner)] for corner in CORNERS]
            sides = ", ".join(sorted({side for _, _, side in figures}))
            flavours = ", ".join(sorted({flavour for _, flavour, _ in figures}))
            summary.append((base, swept, sides) + tuple(f"{share * 100:.1f}" for share, _, _ in figures) + (flavours,))
        print(table(("Receiver", "Input", "Margin") + tuple(f"{corner} (%)" for corner in CORNERS) + ("Vt",), summary))
        (base, swept, corner), (share, flavour, side) = min(least.items(), key=lambda item: item[1][0])
        print(f"noise-margins: smallest margin {share * 100:.1f}% of the supply, {side} of {base} input {swept} "
              f"{flavour} at {corner}")

        # Report the holding resistance
        rows = []
        ratios = []
        rail_ratios = []
        for base, flavour, corner, side, at_rail, at_bound in holding:
            slope = liberty_slope(args.liberty_dir, base, flavour, corner)
            ratios.append(at_bound / slope)
            rail_ratios.append(at_rail / slope)
            rows.append((f"{base} {flavour}", corner, side, f"{slope:.2f}", f"{at_rail:.2f}", f"{at_bound:.2f}",
                         f"{at_bound / slope:.2f}"))
        print(table(("Driver", "Corner", "Held", "Liberty slope (kohm)", "At the rail (kohm)",
                     f"At {args.bound * 100:g}% droop (kohm)", "Ratio"), rows))
        print(f"noise-margins: holding resistance at the rail {min(rail_ratios):.2f} to {max(rail_ratios):.2f} "
              f"of the Liberty slope, at {args.bound * 100:g}% droop {min(ratios):.2f} to {max(ratios):.2f}")
        print("noise-margins: every deck ran and was read")
    except Refusal as refusal:
        print(f"noise-margins: FAIL, {refusal}")
        sys.exit(1)


if __name__ == "__main__":
    main()
