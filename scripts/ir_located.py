#!/usr/bin/env python3
"""Top IR drop with the partition current in place"""

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

import numpy as np

import ir_sum
from ir_sum import (LIMIT_PCT, PARTITION, RAILS, SHARE_PCT, Missing, add_run_arguments, load_runs, peak_factors,
                    power_settings)

MODES = ("func", "shift")

# The partition's own IR run feeds it at its M6 pins, so the current of each via from M5 up to a pin is
# what the partition draws at that place.
MAP_VIA = ("M5", "M6")

# A via of the map may lie this far from the nearest node of the top's network on the same pin, in um
MATCH_X_UM = 0.5
MATCH_Y_UM = 0.05

# The solve must give the layout tool's own voltages to this share of the supply
AGREEMENT = 1e-4

LABEL = "ir-located"


def read_map(folder, rail):
    """Current of each via into the partition's pins, by place in the partition"""
    path = pathlib.Path(folder) / "ir" / f"{rail}.current.csv"
    if not path.is_file():
        raise Missing(f"no power map of the partition: {path} does not exist")
    amps = collections.defaultdict(float)
    with open(path) as file:
        next(file, None)
        for line in file:
            fields = line.split(",")
            if (fields[0], fields[3]) == MAP_VIA:
                amps[(float(fields[4]), float(fields[5]))] += float(fields[6])
    if not amps:
        raise Missing(f"{path} holds no via from {MAP_VIA[0]} to {MAP_VIA[1]}")
    return amps


def read_maps(args):
    maps = {}
    for mode, folder in (("func", args.part_func), ("shift", args.part_shift)):
        for rail in RAILS:
            maps[mode, rail] = read_map(folder, rail)
            print(f"{LABEL}: {mode} {rail} map of {len(maps[mode, rail])} vias, "
                  f"{1e3 * sum(maps[mode, rail].values()):.2f} mA, from {folder}")
    return maps


def check_layout(top, def_file, digest):
    recorded = [value for key, value in json.loads((top.folder / "report.json").read_text()).get("inputs", {}).items()
                if key.endswith(".def")]
    if not recorded:
        raise Missing(f"{top.where} records no layout")
    if digest not in recorded:
        raise Missing(f"{top.where} was run on another layout than {def_file}")


def prepare(args):
    read_maps(args)
    runs = load_runs(args)
    out = pathlib.Path(args.out)
    if args.stage == "tree":
        return prepare_tree(args, runs, out)
    digest = hashlib.sha256(pathlib.Path(args.def_file).read_bytes()).hexdigest()
    points = {}
    for mode in MODES:
        top = runs[mode][1]
        check_layout(top, args.def_file, digest)
        settings = power_settings(args.config_dir, top.name)

        # Load every instance as the top's run did
        extra = {cell: watts for cell, watts in settings.get("macro_mw", {}).items() if cell != PARTITION}
        partition_w = 1e-3 * top.partition_mw(args.config_dir)
        total = 0.0
        with open(out / f"power_{mode}.tsv", "w") as file:
            for name, (cell, watts) in top.instances().items():
                watts = partition_w if cell == PARTITION else watts + 1e-3 * extra.get(cell, 0.0)
                total += watts
                if watts > 0:
                    file.write(f"{name}\t{watts!r}\n")
        if abs(1e3 * total - top.power_mw) > 1e-3 * top.power_mw:
            raise Missing(f"{top.where}: the instances add up to {1e3 * total:.2f} mW, against {top.power_mw:.2f} mW")
        print(f"{LABEL}: {mode} loads {1e3 * total:.2f} mW, each {PARTITION} at {1e3 * partition_w:.2f} mW ({top.name})")

        # Feed each rail where the run fed it
        for rail in RAILS:
            given = settings.get("sources", {}).get(rail)
            if not given:
                raise Missing(f"{top.name} gives no sources for {rail}")
            if points.setdefault(rail, given) != given:
                raise Missing(f"the top runs feed {rail} at different points")
    for rail, given in points.items():
        with open(out / f"{rail}.points", "w") as file:
            file.writelines(f"{layer} {x} {y}\n" for layer, x, y in given)
    return 0


def prepare_tree(args, runs, out):
    """Loads and feed points of the post-tree top, as the post-tree sum loaded it by name"""
    loads = pathlib.Path(args.loads or "")
    path = loads / "summary.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    summary = json.loads(path.read_text())
    if (summary["level"], summary["stage"]) != ("top", "tree") or summary["def"] != args.def_file:
        raise Missing(f"{loads} holds the {summary['level']} {summary['stage']} solve of {summary['def']}, "
                      f"not the top tree solve of {args.def_file}")
    for mode in MODES:
        top = runs[mode][1]
        if pathlib.Path(summary["modes"][mode]["run"]).resolve() != top.folder.resolve():
            raise Missing(f"{loads} loaded {mode} from {summary['modes'][mode]['run']}, not from {top.folder}")
        (out / f"power_{mode}.tsv").write_text((loads / f"power_{mode}.tsv").read_text())
        counts = summary["modes"][mode]
        print(f"{LABEL}: {mode} loads {counts['loaded_mw']:.2f} mW on the post-tree top, {counts['defaulted']} "
              f"instances at the default, from {loads}")
    for rail in RAILS:
        (out / f"{rail}.points").write_text((loads / f"{rail}.points").read_text())
    return 0


class Network:
    """One rail's resistor network as the layout tool wrote it, with its sinks and sources"""

    def __init__(self, path):
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        self.index = {}
        first, second, ohms = [], [], []
        self.sinks = []
        fixed = {}
        owner = None
        with open(path) as file:
            for line in file:
                kind = line[0]
                if kind == "R":
                    _, a, b, value = line.split()
                    first.append(self.node(a))
                    second.append(self.node(b))
                    ohms.append(float(value.removeprefix("R=")))
                elif kind == "*":
                    found = re.match(r"\* Sink for (\S+)/", line)
                    owner = found[1] if found else None
                elif kind == "I":
                    _, a, b, _, value = line.split()
                    node, amps = (self.node(a), float(value)) if b == "0" else (self.node(b), -float(value))
                    self.sinks.append((node, amps, owner))
                elif kind == "V":
                    _, a, _, _, value = line.split()
                    fixed[self.node(a)] = float(value)
        if not first or not fixed:
            raise Missing(f"{path} holds no network")
        self.names = list(self.index)
        self.first = np.array(first)
        self.second = np.array(second)
        self.conductance = 1.0 / np.array(ohms)
        self.fixed = np.array(list(fixed))
        self.fixed_volts = np.array(list(fixed.values()))
        self.source_volts = self.fixed_volts[0]

    def node(self, name):
        return self.index.setdefault(name, len(self.index))

    def place(self, node, dbu):
        _, _, x, y = self.names[node].rsplit("_", 3)
        return int(x) / dbu, int(y) / dbu

    def solve(self, injected, joined=()):
        """Node voltages for the injected currents, with each group in joined as one node"""
        sparse, linalg = scipy_modules()
        count = len(self.names)
        merged = np.arange(count)
        for group in joined:
            merged[group] = group[0]
        a, b = merged[self.first], merged[self.second]
        keep = a != b
        a, b, g = a[keep], b[keep], self.conductance[keep]
        matrix = sparse.coo_matrix((np.concatenate([g, g, -g, -g]), (np.concatenate([a, b, a, b]),
                                   np.concatenate([a, b, b, a]))), shape=(count, count)).tocsr()
        free = np.setdiff1d(np.unique(merged), self.fixed)
        current = np.zeros(count)
        np.add.at(current, merged, injected)
        volts = np.zeros(count)
        volts[self.fixed] = self.fixed_volts
        right = current[free] - matrix[free][:, self.fixed] @ self.fixed_volts
        volts[free] = linalg.spsolve(matrix[free][:, free].tocsc(), right)
        return volts[merged]


def scipy_modules():
    try:
        import scipy.sparse
        import scipy.sparse.linalg
    except ImportError:
        raise Missing("SciPy is not installed (python3 -m pip install scipy)")
    return scipy.sparse, scipy.sparse.linalg


def read_layout(out):
    path = out / "layout.tsv"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    dbu, partitions = None, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "partition":
            partitions[fields[1]] = (fields[2], *map(float, fields[3:7]))
    for name, (orient, *_) in partitions.items():
        if orient not in ("R0", "MY", "MX", "R180"):
            raise Missing(f"{name} stands in {orient}, and only R0, MY, MX and R180 are mapped")
    if not dbu or not partitions:
        raise Missing(f"{path} gives no units or no partitions")
    return dbu, partitions


def check_solver(network, volts, path, dbu):
    # Compare the solve of the network as written with the layout tool's own voltages
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    worst, compared = 0.0, 0
    with open(path) as file:
        next(file, None)
        for line in file:
            _, _, layer, x, y, value = line.rstrip().split(",")
            node = network.index.get(f"ITermNode_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}")
            if node is not None:
                worst = max(worst, abs(volts[node] - float(value)))
                compared += 1
    if compared == 0:
        raise Missing(f"{path} names no terminal of the network")
    return worst, compared


def worst_drop(network, volts, nodes, supply):
    drops = np.abs(volts[nodes] - network.source_volts)
    at = int(np.argmax(drops))
    return 100.0 * drops[at] / supply, nodes[at]


def models(network, partitions, amps_map, partition_amps, dbu):
    """The cells' terminals, and each placement's currents, joined nodes and partition terminals"""
    cells = np.zeros(len(network.names))
    pins = collections.defaultdict(list)
    owner = {}
    drawn = 0.0
    for node, amps, name in network.sinks:
        if name in partitions:
            pins[name].append(node)
            drawn += amps
        else:
            cells[node] -= amps
            owner.setdefault(node, name)
    if set(pins) != set(partitions):
        raise Missing(f"the network has pins of {sorted(pins)}, the layout {sorted(partitions)}")
    sign = 1.0 if drawn > 0 else -1.0

    # Sign-off's placement draws each partition's current from one terminal that joins the middle of
    # each of its pin straps.
    joined, middle_current, middles = [], cells.copy(), {}
    for name, nodes in pins.items():
        straps = collections.defaultdict(list)
        for node in nodes:
            straps[network.place(node, dbu)[1]].append(node)
        group = []
        for strap in straps.values():
            xs = [network.place(node, dbu)[0] for node in strap]
            centre = (min(xs) + max(xs)) / 2
            group.append(min(strap, key=lambda node: abs(network.place(node, dbu)[0] - centre)))
        joined.append(np.array(group))
        middle_current[group[0]] -= sign * partition_amps
        middles[name] = np.array(group[:1])

    # The located model draws it at every via of the partition's own map.
    total = sum(amps_map.values())
    located_current, located = cells.copy(), {}
    for name, nodes in pins.items():
        orient, x_min, y_min, x_max, y_max = partitions[name]
        places = np.array([network.place(node, dbu) for node in nodes])
        used = set()
        for (x, y), amps in amps_map.items():
            px = x_max - x if orient in ("MY", "R180") else x_min + x
            py = y_max - y if orient in ("MX", "R180") else y_min + y
            distance = np.abs(places[:, 1] - py) / MATCH_Y_UM + np.abs(places[:, 0] - px) / MATCH_X_UM
            nearest = int(np.argmin(distance))
            if distance[nearest] > 1.0:
                raise Missing(f"the map's via at ({x}, {y}) falls on no pin of {name} at ({px:.3f}, {py:.3f})")
            located_current[nodes[nearest]] -= sign * partition_amps * amps / total
            used.add(nodes[nearest])
        located[name] = np.array(sorted(used))
    terminals = np.array([node for node, name in enumerate(network.names) if name.startswith("ITermNode")])
    return terminals, owner, (middle_current, joined, middles), (located_current, (), located)


def signoff_drops(top, rail, partitions, supply):
    """Worst drop of the top's cells and of each partition in the top's own sign-off run"""
    path = top.folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    source = supply if rail == "VDD" else 0.0
    cells, parts = (0.0, "none"), {}
    with open(path) as file:
        next(file, None)
        for line in file:
            instance, _, _, _, _, value = line.rstrip().split(",")
            drop = 100.0 * abs(float(value) - source) / supply
            if instance in partitions:
                parts[instance] = max(parts.get(instance, 0.0), drop)
            elif drop > cells[0]:
                cells = (drop, instance)
    if set(parts) != set(partitions):
        raise Missing(f"{path} names {sorted(parts)}, the layout {sorted(partitions)}")
    return cells, parts


def read_tree_figures(path, runs):
    """The calibrated post-tree drop of each level, mode and rail, as the post-tree sum gave it"""
    path = pathlib.Path(path or "")
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    given = json.loads(path.read_text())
    for mode in MODES:
        for level, run in zip(("part", "top"), runs[mode]):
            if pathlib.Path(given["runs"][level][mode]).resolve() != run.folder.resolve():
                raise Missing(f"{path} was summed from {given['runs'][level][mode]}, not from {run.folder}")
    return given["post_tree"]


def solve(args):
    maps = read_maps(args)
    runs = load_runs(args)
    out = pathlib.Path(args.out)
    dbu, partitions = read_layout(out)
    tree = read_tree_figures(args.tree_figures, runs) if args.stage == "tree" else None
    failed = 0
    for mode in MODES:
        part, top, other = runs[mode]
        factors = peak_factors(part, top, other, args.config_dir)[0]
        partition_mw = top.partition_mw(args.config_dir)
        for rail in RAILS:
            network = Network(out / f"{rail}.{mode}.sp")
            if rail == "VDD" and abs(network.source_volts - args.supply) > 1e-6:
                raise Missing(f"{rail} is fed at {network.source_volts} V, not {args.supply} V")

            # Check the solve against the layout tool on the network as written
            cells = np.zeros(len(network.names))
            for node, amps, _ in network.sinks:
                cells[node] -= amps
            difference, compared = check_solver(network, network.solve(cells), out / f"{rail}.{mode}.voltage.csv", dbu)
            print(f"{LABEL}: {mode} {rail} network of {len(network.names)} nodes and {len(network.first)} "
                  f"resistors, {1e3 * difference:.4f} mV from the layout tool's voltages at {compared} terminals")
            if difference > AGREEMENT * args.supply:
                raise Missing(f"the solve of {rail} in {mode} differs from the layout tool's by {1e3 * difference:.3f} mV")

            # Solve both placements of the partition current
            cell_nodes, owner, middle, located = models(network, partitions, maps[mode, rail],
                                                        1e-3 * partition_mw / args.supply, dbu)
            figures = {}
            for label, (current, joined, terminals) in (("current model", middle), ("located", located)):
                volts = network.solve(current, joined)
                cell_pct, at = worst_drop(network, volts, cell_nodes, args.supply)
                x, y = network.place(at, dbu)
                pins = {name: worst_drop(network, volts, nodes, args.supply) for name, nodes in terminals.items()}
                figures[label] = (cell_pct, {name: pct for name, (pct, _) in pins.items()})
                name = max(pins, key=lambda name: pins[name][0])
                px, py = network.place(pins[name][1], dbu)
                print(f"{LABEL}: {mode} {rail} {label}: cells {cell_pct:.3f}% at {owner.get(at, 'a cell')} "
                      f"({x:.2f}, {y:.2f}), partition pins {pins[name][0]:.3f}% at {name} ({px:.2f}, {py:.2f})")
            cell_ratio = figures["located"][0] / figures["current model"][0]
            pin_ratio = {name: figures["located"][1][name] / figures["current model"][1][name] for name in partitions}
            print(f"{LABEL}: {mode} {rail} located against the current model: cells x {cell_ratio:.3f}, "
                  + ", ".join(f"{name} x {pin_ratio[name]:.3f}" for name in sorted(pin_ratio)))

            # Scale the sign-off run's own drops by those ratios
            (cell_pct, cell_at), part_pct = signoff_drops(top, rail, partitions, args.supply)
            measured = max(cell_pct, *part_pct.values())
            if abs(measured - top.drop_pct(rail)) > 0.01 * top.drop_pct(rail):
                raise Missing(f"{top.where}: its voltages give {measured:.3f}% on {rail}, its report {top.drop_pct(rail)}%")
            estimate = {name: part_pct[name] * pin_ratio[name] for name in partitions}
            estimate["cells"] = cell_pct * cell_ratio
            worst = max(estimate, key=estimate.get)
            ratio = estimate[worst] / measured
            print(f"{LABEL}: {mode} {rail} sign-off drop {measured:.3f}% (cells {cell_pct:.3f}% at {cell_at}, "
                  + ", ".join(f"{name} {part_pct[name]:.3f}%" for name in sorted(part_pct))
                  + f"), with the located current {estimate[worst]:.3f}% at {worst}, x {ratio:.3f}")

            # Sum the levels again, after the tree from the post-tree sum's figures
            drops = (tree["part"][mode][rail], tree["top"][mode][rail]) if tree else (part.drop_pct(rail), top.drop_pct(rail))
            scaled_part = drops[0] * factors["part"]
            scaled_top = drops[1] * factors["top"]
            total = scaled_part + scaled_top * ratio
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            print(f"{LABEL}: {mode} {rail} {'post-tree ' if tree else ''}part {scaled_part:.3f}% of its "
                  f"{SHARE_PCT['part']}% share, top "
                  f"{scaled_top:.3f}% x {ratio:.3f} = {scaled_top * ratio:.3f}% of its {SHARE_PCT['top']}% share, "
                  f"sum {total:.3f}% (limit {LIMIT_PCT}%): {verdict}")
    print(f"{LABEL}: {'FAIL' if failed else 'PASS'}, {failed} of {len(MODES) * len(RAILS)} "
          f"{'post-tree ' if tree else ''}rail sums over {LIMIT_PCT}%")
    return 1 if failed else 0


def main():
    global LABEL
    parser = argparse.ArgumentParser(description="Place each partition's current at its pins in the top's IR drop")
    parser.add_argument("step", choices=("prepare", "solve"))
    add_run_arguments(parser)
    parser.add_argument("--def", dest="def_file", help="the top's final DEF, or its post-tree one (prepare)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply at the power corner in volts")
    parser.add_argument("--stage", choices=("routed", "tree"), default="routed")
    parser.add_argument("--loads", help="the post-tree sum's solve of the top, whose loads are taken (prepare, tree)")
    parser.add_argument("--tree-figures", help="the post-tree sum's figures (solve, tree)")
    parser.add_argument("--build", default="build", help="build folder that the runs' configurations name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    LABEL = "ir-located-tree" if args.stage == "tree" else "ir-located"
    ir_sum.LABEL = LABEL
    ir_sum.BUILD = args.build
    try:
        if args.step == "prepare":
            if not args.def_file:
                raise Missing("prepare needs --def")
            return prepare(args)
        return solve(args)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"{LABEL}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
