#!/usr/bin/env python3
"""IR drop of two releases, split by group of load"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

import ir_sum
from ir_sum import PARTITION, RAILS, Missing

LABEL = "ir-trace"
GROUPS = ("partitions", "srams", "clock_near", "clock_far", "cells_near", "cells_far")
GROUP_NAMES = {"partitions": "partitions", "srams": "SRAMs", "clock_near": "clock cells near",
               "clock_far": "clock cells elsewhere", "cells_near": "other cells near",
               "cells_far": "other cells elsewhere"}
SRAMS = ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_256x34")

# A point of one release is found in the other by the nearest cell terminal on M1 within this distance, in um
MATCH_UM = 1.0


def placements(def_file):
    """Origin of every placed instance of a DEF, in um"""
    path = pathlib.Path(def_file)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    units = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found[1])
                continue
            found = pattern.match(line)
            if found:
                places[found[1].replace("\\", "")] = (int(found[3]) / units, int(found[4]) / units)
    if not places:
        raise Missing(f"{path} places no instance")
    return places


def clock_cells(run):
    """Instances that the sign-off's power run counts as clock"""
    log = run.folder / "power" / "clocks.log"
    if not log.is_file():
        raise Missing(f"{log} does not exist")
    cells = set(re.findall(r"^GROUP clock (\S+)$", log.read_text(), re.M))
    if not cells:
        raise Missing(f"{log} names no clock cell")
    return {name.replace("\\", "") for name in cells}


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    run = ir_sum.Run(args.run, "func", args.window)
    extra = {cell: watts for cell, watts in power_settings(args.config_dir, run.name).get("macro_mw", {}).items()
             if cell != PARTITION}
    instances = run.instances()
    partition_w = 0.0
    if any(cell == PARTITION for cell, _ in instances.values()):
        partition_w = 1e-3 * run.partition_mw(args.config_dir)
    clocks = clock_cells(run)
    places = placements(args.def_file)
    if args.point:
        centre = tuple(args.point)
    else:
        worst = worst_point(ir_sum.Run(args.point_run, "func", args.window), args.point_rail)
        centre = (worst["x"], worst["y"])
    loads = {group: {} for group in GROUPS}
    for name, (cell, watts) in instances.items():
        watts = partition_w if cell == PARTITION else watts + 1e-3 * extra.get(cell, 0.0)
        if watts <= 0:
            continue
        if name not in places:
            raise Missing(f"{name} of {run.where} is not placed in {args.def_file}")
        near = math.dist(places[name], centre) <= args.radius
        if cell == PARTITION:
            group = "partitions"
        elif cell in SRAMS:
            group = "srams"
        elif name in clocks:
            group = "clock_near" if near else "clock_far"
        else:
            group = "cells_near" if near else "cells_far"
        loads[group][name] = watts
    total = sum(sum(load.values()) for load in loads.values())
    if abs(1e3 * total - run.power_mw) > 1e-3 * run.power_mw:
        raise Missing(f"{run.where}: the instances add up to {1e3 * total:.2f} mW, against {run.power_mw:.2f} mW")
    for group, load in loads.items():
        with open(out / f"power_{group}.tsv", "w") as file:
            for name, watts in load.items():
                file.write(f"{name}\t{watts!r}\n")
        print(f"{LABEL}: {args.name} {GROUP_NAMES[group]} {1e3 * sum(load.values()):.2f} mW over {len(load)} instances")
    if args.bumps:
        sources = tomllib.loads(pathlib.Path(args.bumps).read_text()).get("power", {}).get("sources", {})
        for rail in RAILS:
            if not sources.get(rail):
                raise Missing(f"{args.bumps} gives no feed point of {rail}")
            with open(out / f"{rail}.points", "w") as file:
                for layer, x, y in sources[rail]:
                    file.write(f"{layer} {x} {y}\n")
    summary = {"name": args.name, "run": str(run.folder), "window": args.window, "power_mw": run.power_mw, "centre": centre,
               "radius": args.radius, "loads_mw": {group: 1e3 * sum(load.values()) for group, load in loads.items()},
               "worst": {rail: worst_point(run, rail) for rail in RAILS}}
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    (out / "groups.txt").write_text(" ".join(group for group, load in loads.items() if load) + "\n")
    print(f"{LABEL}: {args.name} loads {1e3 * total:.2f} mW, "
          f"cells within {args.radius:g} um of ({centre[0]:g}, {centre[1]:g}) counted as near")


def power_settings(config_dir, name):
    """The [power] table of a configuration and of the files that it includes, read from its own project"""
    root = pathlib.Path(config_dir).resolve().parent
    settings = {}

    def read(path):
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        config = tomllib.loads(path.read_text())
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            read(root / include)
        for key, value in config.get("power", {}).items():
            settings[key] = {**settings.get(key, {}), **value} if isinstance(value, dict) else value

    read(pathlib.Path(config_dir) / f"{name}.toml")
    return settings


def worst_point(run, rail):
    """Instance and place of the sign-off's worst drop on a rail"""
    text = next((item["text"] for item in (run.ir or {}).get("items", []) if item["name"] == f"drop/{rail}"), "")
    found = re.match(r"\s*([0-9.]+) % .*?([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text)
    if not found:
        raise Missing(f"{run.where}: the drop on {rail} could not be read: {text!r}")
    return {"pct": float(found[1]), "mv": float(found[2]), "instance": found[3].replace("\\", ""),
            "x": float(found[4]), "y": float(found[5])}


def read_voltages(path):
    """Voltage of every cell terminal, by instance and place"""
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    volts = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            place = (row["Instance"].replace("\\", ""), row["Layer"], float(row["X location"]), float(row["Y location"]))
            volts[place] = float(row["Voltage"])
    if not volts:
        raise Missing(f"{path} holds no voltage")
    return volts


def terminal(volts, point, where):
    """The M1 terminal nearest a point"""
    best = min((place for place in volts if place[1] == "M1"), key=lambda place: math.dist(place[2:], (point["x"], point["y"])))
    if math.dist(best[2:], (point["x"], point["y"])) > MATCH_UM:
        raise Missing(f"no M1 terminal within {MATCH_UM} um of ({point['x']}, {point['y']}) in {where}")
    return best


def drop_mv(volts, rail, supply):
    return 1e3 * (supply - volts if rail == "VDD" else volts)


def report(args):
    releases = []
    for folder in args.folders:
        folder = pathlib.Path(folder)
        path = folder / "summary.json"
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        releases.append((folder, json.loads(path.read_text())))
    names = [summary["name"] for _, summary in releases]
    for folder, summary in releases:
        if summary["window"] != releases[0][1]["window"]:
            raise Missing(f"{folder} counts another window than {releases[0][0]}")
    print(f"{LABEL}: power by group, mW")
    print(f"  {'group':<24}" + "".join(f" {name:>9}" for name in names) + f" {'change':>9}")
    for group in GROUPS:
        values = [summary["loads_mw"][group] for _, summary in releases]
        print(f"  {GROUP_NAMES[group]:<24}" + "".join(f" {value:9.2f}" for value in values) + f" {values[-1] - values[0]:+9.2f}")
    totals = [summary["power_mw"] for _, summary in releases]
    print(f"  {'whole level':<24}" + "".join(f" {value:9.2f}" for value in totals) + f" {totals[-1] - totals[0]:+9.2f}")
    for rail in RAILS:
        signoff_rows = [read_voltages(pathlib.Path(summary["run"]) / "ir" / f"{rail}.voltage.csv") for _, summary in releases]
        group_rows = [{group: read_voltages(folder / f"{rail}.{group}.voltage.csv") if summary["loads_mw"][group] else None
                       for group in GROUPS} for folder, summary in releases]
        for owner, (_, summary) in zip(names, releases):
            point = summary["worst"][rail]
            print(f"{LABEL}: {rail} at the worst point of {owner}, {point['instance']} ({point['x']:g}, {point['y']:g}), "
                  f"drop in mV")
            print(f"  {'group':<24}" + "".join(f" {name:>9}" for name in names) + f" {'change':>9}")
            where = [terminal(rows, point, f"the sign-off run of {names[index]}") for index, rows in enumerate(signoff_rows)]
            table = {}
            for group in GROUPS:
                values = []
                for index in range(len(releases)):
                    rows = group_rows[index][group]
                    if rows is None:
                        values.append(0.0)
                        continue
                    if where[index] not in rows:
                        raise Missing(f"the {group} solve of {names[index]} has no terminal {where[index]}")
                    values.append(drop_mv(rows[where[index]], rail, args.supply))
                table[group] = values
                print(f"  {GROUP_NAMES[group]:<24}" + "".join(f" {value:9.3f}" for value in values)
                      + f" {values[-1] - values[0]:+9.3f}")
            sums = [sum(table[group][index] for group in GROUPS) for index in range(len(releases))]
            signoff = [drop_mv(rows[spot], rail, args.supply) for rows, spot in zip(signoff_rows, where)]
            print(f"  {'sum of the groups':<24}" + "".join(f" {value:9.3f}" for value in sums) + f" {sums[-1] - sums[0]:+9.3f}")
            print(f"  {'sign-off':<24}" + "".join(f" {value:9.3f}" for value in signoff)
                  + f" {signoff[-1] - signoff[0]:+9.3f}")
            print("  terminal: " + ", ".join(f"{name} {spot[0]} ({spot[2]:g}, {spot[3]:g})" for name, spot in zip(names, where)))
    print(f"{LABEL}: done")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    given = commands.add_parser("prepare", help="loads of one release by group, and its feed points")
    given.add_argument("--name", required=True)
    given.add_argument("--run", required=True, help="sign-off folder of the top's functional run")
    given.add_argument("--config-dir", default="signoff", help="folder of that run's configuration")
    given.add_argument("--bumps", help="feed points of both rails; without them each rail is fed at its pins")
    given.add_argument("--window", default="fill", help="window of the workload that the run counted")
    given.add_argument("--point-rail", default="VDD", choices=RAILS)
    given.add_argument("--def", dest="def_file", required=True)
    place = given.add_mutually_exclusive_group(required=True)
    place.add_argument("--point", type=float, nargs=2, help="centre of the near cells, in um")
    place.add_argument("--point-run", help="sign-off folder whose worst drop on that rail is the centre of the near cells")
    given.add_argument("--radius", type=float, default=10.0)
    given.add_argument("--out", required=True)
    told = commands.add_parser("report", help="drop at each release's worst points, by group")
    told.add_argument("folders", nargs="+")
    told.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else report(args)
    except Missing as error:
        print(f"{LABEL}: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
