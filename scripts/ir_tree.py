#!/usr/bin/env python3
"""IR drop after the clock tree"""

import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys

import ir_sum
from ir_sum import LIMIT_PCT, PARTITION, RAILS, SHARE_PCT, Missing, Run, add_run_arguments, load_runs, peak_factors
from ir_trace import worst_point

LABEL = "ir-sum-tree"
MODES = ("func", "shift")
LEVELS = ("part", "top")
STAGES = ("tree", "routed")
SRAMS = ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_256x34")

# A layout that shares so few instance names with the run is not the run's design.
MATCHED_SHARE = 0.8


def components(def_file):
    """Cell of every instance of a DEF"""
    path = pathlib.Path(def_file)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells[found[1].replace("\\", "")] = found[2]
    if not cells:
        raise Missing(f"{path} places no instance")
    return cells


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def check_layout(run, def_file):
    # Take power only from a run of this layout or of the final stage that grew from it
    recorded = [value for key, value in json.loads((run.folder / "report.json").read_text()).get("inputs", {}).items()
                if key.endswith(".def")]
    if not recorded:
        raise Missing(f"{run.where} records no layout")
    if digest(def_file) not in recorded:
        raise Missing(f"{run.where} was run on another layout than {def_file}")


def run_loads(run, level, config_dir):
    """Power of each instance as the run counted it, in W"""
    table = {name.replace("\\", ""): row for name, row in run.instances().items()}
    if level == "part":
        return {name: (cell, watts) for name, (cell, watts) in table.items()}
    settings = ir_sum.power_settings(config_dir, run.name)
    extra = {cell: watts for cell, watts in settings.get("macro_mw", {}).items() if cell != PARTITION}
    partition_w = 1e-3 * run.partition_mw(config_dir)
    return {name: (cell, partition_w if cell == PARTITION else watts + 1e-3 * extra.get(cell, 0.0))
            for name, (cell, watts) in table.items()}


def defaults(loads):
    """Mean power of each cell in the run, and of every drawing standard cell for a cell that the run lacks"""
    sums = {}
    for cell, watts in loads.values():
        total, count = sums.get(cell, (0.0, 0))
        sums[cell] = (total + watts, count + 1)
    by_cell = {cell: total / count for cell, (total, count) in sums.items()}
    drawing = [watts for cell, watts in loads.values() if watts > 0 and cell != PARTITION and cell not in SRAMS]
    if not drawing:
        raise Missing("the run gives no standard cell any power")
    return by_cell, sum(drawing) / len(drawing)


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ir_sum.BUILD = args.build
    if args.stage == "tree" and not args.final:
        raise Missing("a post-tree layout needs --final, the routed DEF that its stages made")
    layout = components(args.def_file)
    windows = {"func": "hit" if args.level == "part" else "fill", "shift": "shift"}
    summary = {"level": args.level, "stage": args.stage, "def": str(args.def_file), "modes": {}}
    points = {}
    for mode, folder in (("func", args.func), ("shift", args.shift)):
        run = Run(folder, mode, windows[mode])
        check_layout(run, args.def_file if args.stage == "routed" else args.final)
        loads = run_loads(run, args.level, args.config_dir)
        by_cell, fallback = defaults(loads)

        # Take each instance's power by name, and a default for one that the run lacks
        power, defaulted, resized = {}, {}, 0
        for name, cell in layout.items():
            if name in loads:
                power[name] = loads[name][1]
                resized += loads[name][0] != cell
            else:
                power[name] = by_cell.get(cell, fallback)
                defaulted[name] = power[name]
        absent = {name: watts for name, (_, watts) in loads.items() if name not in layout}
        dropped = {name: watts for name, watts in absent.items() if watts > 0}
        matched = len(layout) - len(defaulted)
        if matched < MATCHED_SHARE * len(layout):
            raise Missing(f"{run.where} names only {matched} of the {len(layout)} instances of {args.def_file}")
        if args.stage == "routed" and (defaulted or absent):
            raise Missing(f"{run.where} and its own layout {args.def_file} differ by {len(defaulted)} and "
                          f"{len(absent)} instances")
        total = sum(power.values())
        if args.stage == "routed" and abs(1e3 * total - run.power_mw) > 1e-3 * run.power_mw:
            raise Missing(f"{run.where}: the instances add up to {1e3 * total:.2f} mW, against {run.power_mw:.2f} mW")

        with open(out / f"power_{mode}.tsv", "w") as file:
            for name, watts in power.items():
                if watts > 0:
                    file.write(f"{name}\t{watts!r}\n")
        print(f"{LABEL}: {args.level} {args.stage} {mode} loads {1e3 * total:.3f} mW on {len(layout)} instances "
              f"of {args.def_file}, from {run.where} ({run.power_mw:.3f} mW)")
        print(f"{LABEL}: {args.level} {args.stage} {mode} {matched} instances by name ({resized} of another cell "
              f"there), {len(defaulted)} missing from the run at the default ({1e3 * sum(defaulted.values()):.3f} mW), "
              f"{len(dropped)} drawing instances of the run not in the layout ({1e3 * sum(dropped.values()):.3f} mW)")
        summary["modes"][mode] = {"run": str(run.folder), "name": run.name, "power_mw": run.power_mw,
                                  "loaded_mw": 1e3 * total, "instances": len(layout), "matched": matched,
                                  "resized": resized, "defaulted": len(defaulted),
                                  "defaulted_mw": 1e3 * sum(defaulted.values()), "dropped": len(dropped),
                                  "dropped_mw": 1e3 * sum(dropped.values())}

        # Feed the top at the points that its run used
        if args.level == "top":
            settings = ir_sum.power_settings(args.config_dir, run.name)
            for rail in RAILS:
                given = settings.get("sources", {}).get(rail)
                if not given:
                    raise Missing(f"{run.name} gives no sources for {rail}")
                if points.setdefault(rail, given) != given:
                    raise Missing(f"the top runs feed {rail} at different points")
    for rail, given in points.items():
        with open(out / f"{rail}.points", "w") as file:
            file.writelines(f"{layer} {x} {y}\n" for layer, x, y in given)
    (out / "groups.txt").write_text(" ".join(MODES) + "\n")
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    return 0


def worst_drop(path, rail, supply, instance=None):
    """Worst drop of a solve in percent of the supply, with its instance and place, over one instance if named"""
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    worst, rows = None, 0
    with open(path) as file:
        for row in csv.DictReader(file):
            rows += 1
            name = row["Instance"].replace("\\", "")
            if instance and name != instance:
                continue
            volts = float(row["Voltage"])
            drop = 100.0 * (supply - volts if rail == "VDD" else volts) / supply
            if worst is None or drop > worst[0]:
                worst = (drop, name, float(row["X location"]), float(row["Y location"]))
    if rows == 0:
        raise Missing(f"{path} holds no voltage")
    return worst


def read_solve(folder, level, stage, runs):
    path = pathlib.Path(folder) / "summary.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    summary = json.loads(path.read_text())
    if (summary["level"], summary["stage"]) != (level, stage):
        raise Missing(f"{folder} holds the {summary['level']} {summary['stage']} solve, not the {level} {stage} one")
    for mode in MODES:
        given = pathlib.Path(summary["modes"][mode]["run"]).resolve()
        if given != runs[mode].folder.resolve():
            raise Missing(f"{folder} loaded {mode} from {given}, not from {runs[mode].folder}")
    return summary


def report(args):
    ir_sum.BUILD = args.build
    runs = load_runs(args)
    level_runs = {"part": {mode: runs[mode][0] for mode in MODES}, "top": {mode: runs[mode][1] for mode in MODES}}
    solves = pathlib.Path(args.solves)

    # Calibrate each level's own solve on its routed layout
    figures = {}
    table = {"runs": {level: {mode: str(run.folder) for mode, run in level_runs[level].items()} for level in LEVELS},
             "signoff": {}, "own_routed": {}, "own_tree": {}, "post_tree": {}}
    print(f"{LABEL}: drop in % of {args.supply} V, post-tree = sign-off routed + own post-tree - own routed")
    print(f"  {'level':<6}{'mode':<7}{'rail':<6}{'sign-off routed':>16}{'own routed':>12}{'own post-tree':>15}"
          f"{'post-tree':>11}")
    for level in LEVELS:
        summaries = {stage: read_solve(solves / f"{level}_{stage}", level, stage, level_runs[level]) for stage in STAGES}
        for mode in MODES:
            counts = summaries["tree"]["modes"][mode]
            print(f"{LABEL}: {level} {mode} post-tree load {counts['loaded_mw']:.3f} mW, {counts['defaulted']} "
                  f"instances at the default ({counts['defaulted_mw']:.3f} mW), {counts['dropped']} drawing "
                  f"instances of the routed run left out ({counts['dropped_mw']:.3f} mW)")
        for mode in MODES:
            for rail in RAILS:
                signoff = level_runs[level][mode].drop_pct(rail)
                own = {stage: worst_drop(solves / f"{level}_{stage}" / f"{rail}.{mode}.voltage.csv", rail, args.supply)
                       for stage in STAGES}
                tree = signoff + own["tree"][0] - own["routed"][0]
                figures[level, mode, rail] = tree
                for key, value in (("signoff", signoff), ("own_routed", own["routed"][0]), ("own_tree", own["tree"][0]),
                                   ("post_tree", tree)):
                    table[key].setdefault(level, {}).setdefault(mode, {})[rail] = value
                print(f"  {level:<6}{mode:<7}{rail:<6}{signoff:>15.3f}%{own['routed'][0]:>11.3f}%"
                      f"{own['tree'][0]:>14.3f}%{tree:>10.3f}%")
                for stage in STAGES:
                    _, name, x, y = own[stage]
                    print(f"{LABEL}: {level} {mode} {rail} own {stage} worst at {name} ({x:g}, {y:g})")

                # Follow the sign-off's own worst point too, which the own solve may rank lower
                point = worst_point(level_runs[level][mode], rail)["instance"]
                there = {stage: worst_drop(solves / f"{level}_{stage}" / f"{rail}.{mode}.voltage.csv", rail, args.supply,
                                           point) for stage in STAGES}
                if None in there.values():
                    print(f"{LABEL}: {level} {mode} {rail} sign-off's worst point {point} is not in both layouts")
                else:
                    print(f"{LABEL}: {level} {mode} {rail} at sign-off's worst point {point}: own routed "
                          f"{there['routed'][0]:.3f}%, own post-tree {there['tree'][0]:.3f}%, change "
                          f"{there['tree'][0] - there['routed'][0]:+.3f}%")

    (solves / "figures.json").write_text(json.dumps(table, indent=1))

    # Sum the levels at 1.25 times the peak
    failed = 0
    for mode in MODES:
        part, top, other = runs[mode]
        factors = peak_factors(part, top, other, args.config_dir)[0]
        for rail in RAILS:
            scaled = {level: figures[level, mode, rail] * factors[level] for level in LEVELS}
            total = sum(scaled.values())
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            shares = ", ".join(f"{level} {scaled[level]:.3f}% of its {SHARE_PCT[level]}% share" for level in LEVELS)
            print(f"{LABEL}: {mode} {rail} post-tree {shares}, sum {total:.3f}% (limit {LIMIT_PCT}%): {verdict}")
    print(f"{LABEL}: {'FAIL' if failed else 'PASS'}, {failed} of {len(MODES) * len(RAILS)} post-tree rail sums over "
          f"{LIMIT_PCT}%")
    return 1 if failed else 0


def main():
    ir_sum.LABEL = LABEL
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    given = commands.add_parser("prepare", help="loads and feed points of one level's layout in both modes")
    given.add_argument("--level", required=True, choices=LEVELS)
    given.add_argument("--stage", required=True, choices=STAGES)
    given.add_argument("--def", dest="def_file", required=True)
    given.add_argument("--final", help="the final DEF of the same stages as a post-tree layout, which the runs must have read")
    given.add_argument("--func", required=True, help="the level's functional sign-off folder")
    given.add_argument("--shift", required=True, help="the level's shift sign-off folder")
    given.add_argument("--config-dir", default="signoff")
    given.add_argument("--build", default="build", help="build folder that the runs' configurations name")
    given.add_argument("--out", required=True)
    told = commands.add_parser("report", help="calibrated post-tree drop of both levels and its sum")
    add_run_arguments(told)
    told.add_argument("--solves", required=True, help="folder of the four solves")
    told.add_argument("--supply", type=float, default=0.7)
    told.add_argument("--build", default="build", help="build folder that the runs' configurations name")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else report(args)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"{LABEL}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
