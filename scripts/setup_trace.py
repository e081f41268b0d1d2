#!/usr/bin/env python3
"""Setup paths of two releases side by side"""

import argparse
import difflib
import glob
import os
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                        r"input external delay|clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
SKIPPED = re.compile(r"^(Warning \d+: |Startpoint:|Endpoint:|Path Group:|Path Type:|Fanout\s+Cap|-+$|\s+\(.*\)$|\s*$)")
STAGES = [("synth", "mpr_top/synth/mpr_top.v"), ("place", "mpr_top/place/*/results/asap7/mpr_top/base/3_place.def"),
          ("cts", "mpr_top/cts/*/results/asap7/mpr_top/base/4_cts.def"),
          ("route", "mpr_top/route/*/results/asap7/mpr_top/base/5_route.def"), ("final", "mpr_top/final/mpr_top.def")]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class TraceError(Exception):
    pass


def parse_path(lines, where):
    """One path report: its sections, the figures of each and the stages of the data path."""
    path = {"start": None, "end": None, "launch": [], "data": [], "capture": [], "values": {}}
    section = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        if SKIPPED.match(line):
            continue
        value = VALUE_LINE.match(line)
        total = TOTAL_LINE.match(line)
        pin = PIN_LINE.match(line)
        if value:
            delay, time, what = float(value[1]), float(value[2]), value[3]
            if what.startswith("clock ") and what.endswith("edge)"):
                section = "launch" if section is None else "capture"
                path["values"][section + "_edge"] = time
            elif what == "input external delay":
                path["values"]["external"] = delay
                section = "data"
            elif what == "clock source latency":
                continue
            else:
                path["values"][what] = delay
        elif total:
            # The summary under the capture path repeats both times, the arrival with its sign turned.
            key = total[2].split(" (")[0]
            if key in path["values"]:
                continue
            path["values"][key] = float(total[1])
            if key == "data arrival time":
                section = "arrival"
        elif pin:
            if section not in ("launch", "data", "capture"):
                raise TraceError(f"{where} line {number}: a pin outside the path's sections: {line.strip()}")
            stage = {"pin": pin[7], "cell": pin[8], "delay": float(pin[4]), "time": float(pin[5]),
                     "output": pin[1] is not None, "slew": float(pin[3])}
            stage["instance"] = stage["pin"].rsplit("/", 1)[0] if "/" in stage["pin"] else stage["pin"]
            path[section].append(stage)
            if section == "launch" and path["start"] and stage["instance"] == path["start"]:
                section = "data"
        else:
            raise TraceError(f"{where} line {number}: unparsed line: {line.strip()}")
    for key in ("data arrival time", "data required time", "slack", "capture_edge", "library setup time",
                "clock uncertainty"):
        if key not in path["values"]:
            raise TraceError(f"{where}: the path to {path['end']} has no {key}")
    if not path["launch"] or not path["data"] or not path["capture"]:
        raise TraceError(f"{where}: the path to {path['end']} lacks its launch clock, data or capture clock")
    return path


def figures(path):
    """Split the slack of one path into its parts, and check that they add up."""
    values = path["values"]
    launch = path["launch"][-1]["time"] - values["launch_edge"]
    capture = path["capture"][-1]["time"] - values["capture_edge"]
    data = path["data"]
    if data[0]["instance"] == path["start"] and not data[0]["output"]:
        data = data[1:]
    cells = sum(stage["delay"] for stage in data if stage["output"])
    wires = sum(stage["delay"] for stage in data if not stage["output"])
    result = {"slack": values["slack"], "launch": launch, "external": values.get("external", 0.0), "cells": cells,
              "wires": wires, "capture": capture, "crpr": values.get("clock reconvergence pessimism", 0.0),
              "uncertainty": -values["clock uncertainty"], "setup": -values["library setup time"],
              "stages": sum(1 for stage in data if stage["output"])}
    arrival = values["launch_edge"] + launch + result["external"] + cells + wires
    slack = (values["capture_edge"] + capture - result["uncertainty"] + result["crpr"] - result["setup"]) - arrival
    if abs(arrival - values["data arrival time"]) > 0.05 * (len(path["data"]) + 2) or abs(slack - result["slack"]) > 0.1 * (len(path["data"]) + 2):
        raise TraceError(f"the parts of the path to {path['end']} do not add up: arrival {arrival:.2f} against "
                         f"{values['data arrival time']:.2f}, slack {slack:.2f} against {result['slack']:.2f}")
    launch_pins = [stage["pin"] for stage in path["launch"]]
    capture_pins = [stage["pin"] for stage in path["capture"]]
    common = 0
    while common < min(len(launch_pins), len(capture_pins)) and launch_pins[common] == capture_pins[common]:
        common += 1
    result["common"] = launch_pins[common - 1] if common else "none"
    result["launch_leaf"] = path["launch"][-2]["instance"] if len(path["launch"]) > 1 else "none"
    result["capture_leaf"] = path["capture"][-2]["instance"] if len(path["capture"]) > 1 else "none"
    result["launch_clock_cells"] = sum(1 for stage in path["launch"] if stage["output"])
    result["capture_clock_cells"] = sum(1 for stage in path["capture"] if stage["output"])
    return result


def read_log(name):
    """The worst endpoints and the traced paths of one release's timer log."""
    if not os.path.exists(name):
        raise TraceError(f"{name} does not exist")
    lines = open(name).read().splitlines()
    failed = [line for line in lines if re.match(r"^trace: \S+ FAIL", line)]
    if failed:
        raise TraceError(f"{name}: {failed[0]}")
    worst = []
    paths = {}
    current = None
    for line in lines:
        found = re.match(r"^trace: \S+ endpoint (-?[\d.]+) ps (\S+)$", line)
        if found:
            worst.append((float(found[1]), found[2]))
            continue
        found = re.match(r"^trace: \S+ path to (\S+), (worst|from (\S+))$", line)
        if found:
            current = (found[1], found[3] or "worst", [])
            continue
        if re.match(r"^trace: \S+ path end$", line):
            if current is None:
                raise TraceError(f"{name}: a path ends that never began")
            path = parse_path(current[2], f"{name}, path to {current[0]}")
            paths[(current[0], current[1])] = (path, figures(path))
            current = None
            continue
        if current is not None:
            current[2].append(line)
    if current is not None:
        raise TraceError(f"{name}: the path to {current[0]} is cut off")
    if not worst:
        raise TraceError(f"{name} lists no endpoint")
    if not paths:
        raise TraceError(f"{name} holds no path")
    return worst, paths


def parts_of(master):
    """Function, drive and threshold of an ASAP7 cell name."""
    found = re.match(r"^(\w+?)x(p?\d+(?:p\d+)?)f?_ASAP7_75t_(R|L|SL)$", master)
    if not found:
        return master, None, None
    drive = found[2]
    drive = float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))
    return found[1], drive, VT_NAMES[found[3]]


def stage_masters(build, cone):
    """Master of each cone cell at every stage of a build."""
    result = {}
    for stage, pattern in STAGES:
        matches = glob.glob(os.path.join(build, pattern))
        if len(matches) != 1:
            raise TraceError(f"{len(matches)} files match {os.path.join(build, pattern)}, where exactly one must")
        masters = {}
        if matches[0].endswith(".v"):
            pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\(")
        else:
            pattern = re.compile(r"^\s*-\s+(\S+)\s+(\w+_ASAP7_75t_\w+)\b")
        with open(matches[0]) as text:
            for line in text:
                found = pattern.match(line)
                if found:
                    master, name = (found[1], found[2]) if stage == "synth" else (found[2], found[1])
                    name = name.replace("\\", "")
                    if name in cone:
                        masters[name] = master
        result[stage] = (matches[0], masters)
    return result


def read_cone(name):
    if not os.path.exists(name):
        raise TraceError(f"{name} does not exist")
    cone = {}
    for line in open(name):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 2:
            raise TraceError(f"{name}: unparsed line: {line.strip()}")
        cone[parts[0]] = parts[1]
    return cone


def print_path_pair(endpoint, start, old, new, names):
    """The parts of one path in both releases, and its stages side by side."""
    old_path, old_figures = old
    new_path, new_figures = new
    print(f"setup-trace: path {start} to {endpoint}")
    print(f"  {'part (ps)':<34} {names[0]:>9} {names[1]:>9} {'change':>9}")
    rows = [("slack", "slack", 1), ("launch clock latency", "launch", -1), ("input external delay", "external", -1),
            ("cell delay, data path", "cells", -1), ("wire delay, data path", "wires", -1),
            ("capture clock latency", "capture", 1), ("reconvergence credit", "crpr", 1),
            ("uncertainty", "uncertainty", -1), ("library setup time", "setup", -1)]
    for label, key, sign in rows:
        before, after = old_figures[key], new_figures[key]
        effect = (after - before) * sign if key != "slack" else after - before
        print(f"  {label:<34} {before:9.2f} {after:9.2f} {effect:+9.2f}")
    for label, key in [("data path cells", "stages"), ("launch clock cells", "launch_clock_cells"),
                       ("capture clock cells", "capture_clock_cells")]:
        print(f"  {label:<34} {old_figures[key]:9d} {new_figures[key]:9d}")
    for label, key in [("launch leaf", "launch_leaf"), ("capture leaf", "capture_leaf"), ("clock paths part at", "common")]:
        print(f"  {label:<22} {old_figures[key]}  |  {new_figures[key]}")
    print("  (change gives the effect on the slack, so the parts add up to the change of slack)")
    old_cells = [stage for stage in old_path["data"] if stage["output"]]
    new_cells = [stage for stage in new_path["data"] if stage["output"]]
    old_wires = {stage["instance"]: stage["delay"] for stage in old_path["data"] if not stage["output"]}
    new_wires = {stage["instance"]: stage["delay"] for stage in new_path["data"] if not stage["output"]}
    print(f"  {'data path cell':<34} {names[0] + ' cell':<22} {names[1] + ' cell':<22} {'delay':>15} {'wire in':>15}")
    matcher = difflib.SequenceMatcher(a=[stage["instance"] for stage in old_cells],
                                      b=[stage["instance"] for stage in new_cells], autojunk=False)
    for tag, old_from, old_to, new_from, new_to in matcher.get_opcodes():
        if tag == "equal":
            pairs = list(zip(old_cells[old_from:old_to], new_cells[new_from:new_to]))
        else:
            pairs = [(stage, None) for stage in old_cells[old_from:old_to]] + \
                    [(None, stage) for stage in new_cells[new_from:new_to]]
        for before, after in pairs:
            name = (before or after)["instance"]
            cells = [stage["cell"].replace("_ASAP7_75t", "") if stage else "-" for stage in (before, after)]
            delays = [f"{stage['delay']:.1f}" if stage else "-" for stage in (before, after)]
            wires = [f"{source[name]:.1f}" if name in source else "-" for source in (old_wires, new_wires)]
            mark = " *" if cells[0] != cells[1] else ""
            print(f"  {name:<34} {cells[0]:<22} {cells[1]:<22} {delays[0]:>7} {delays[1]:>7} {wires[0]:>7} {wires[1]:>7}{mark}")


def print_cone(stages, cones, names):
    """Threshold and drive of the cone cells that synthesis named, stage by stage in both releases."""
    shared = {name for name in cones[0] if name in cones[1]}
    print(f"setup-trace: cone cells, {len(cones[0])} in {names[0]}, {len(cones[1])} in {names[1]}, "
          f"{len(shared)} in both and followed below")
    print(f"  {'release':<8} {'stage':<7} {'found':>6} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'mean drive':>11}  file")
    for by_stage, name in zip(stages, names):
        for stage, (path, masters) in by_stage.items():
            counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
            drives = []
            for cell, master in masters.items():
                if cell not in shared:
                    continue
                _, drive, vt = parts_of(master)
                if vt:
                    counts[vt] += 1
                    drives.append(drive)
            mean = sum(drives) / len(drives) if drives else 0.0
            print(f"  {name:<8} {stage:<7} {sum(counts.values()):6d} {counts['SLVT']:6d} {counts['LVT']:6d} "
                  f"{counts['RVT']:6d} {mean:11.2f}  {path}")


def print_path_stages(path, stages, names):
    """Master of each data path cell of one path at every stage of both releases."""
    cells = [stage["instance"] for stage in path["data"] if stage["output"] and "/" in stage["pin"]]
    print(f"setup-trace: cells of the path {path['start']} to {path['end']} by stage")
    header = "".join(f" {name + ' ' + stage:>13}" for name, by_stage in zip(names, stages) for stage in by_stage)
    print(f"  {'cell':<34}{header}")
    for cell in cells:
        row = "".join(f" {by_stage[stage][1].get(cell, '-').replace('_ASAP7_75t', ''):>13}"
                      for by_stage in stages for stage in by_stage)
        print(f"  {cell:<34}{row}")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="timer log of the earlier release")
    parser.add_argument("--new", required=True, help="timer log of the later release")
    parser.add_argument("--old-cone", required=True)
    parser.add_argument("--new-cone", required=True)
    parser.add_argument("--old-build", required=True, help="build folder of the earlier release")
    parser.add_argument("--new-build", required=True, help="build folder of the later release")
    parser.add_argument("--names", nargs=2, default=["old", "new"])
    args = parser.parse_args()
    try:
        print(f"setup-trace: reading {args.old} and {args.new}")
        old_worst, old_paths = read_log(args.old)
        new_worst, new_paths = read_log(args.new)
        for name, worst in zip(args.names, (old_worst, new_worst)):
            print(f"setup-trace: {name} worst flop and SRAM inputs apart from the lockups")
            for slack, pin in worst:
                print(f"  {slack:8.2f} ps  {pin}")
        for name, worst, paths in zip(args.names, (old_worst, new_worst), (new_paths, old_paths)):
            if (worst[0][1], "worst") not in paths:
                raise TraceError(f"the worst endpoint of {name}, {worst[0][1]}, is not traced in the other release")
        endpoints = sorted({end for end, _ in old_paths} | {end for end, _ in new_paths})
        for endpoint in endpoints:
            old_worst_path = old_paths.get((endpoint, "worst"))
            new_worst_path = new_paths.get((endpoint, "worst"))
            if not old_worst_path or not new_worst_path:
                raise TraceError(f"the path to {endpoint} is traced in one release only")
            print(f"setup-trace: endpoint {endpoint}, worst slack {old_worst_path[1]['slack']:.2f} ps in {args.names[0]} "
                  f"from {old_worst_path[0]['start']}, {new_worst_path[1]['slack']:.2f} ps in {args.names[1]} "
                  f"from {new_worst_path[0]['start']}")
            for start in sorted({entry[0]["start"] for (end, _), entry in list(old_paths.items()) + list(new_paths.items())
                                 if end == endpoint}):
                pair = [next((entry for (end, _), entry in paths.items() if end == endpoint and entry[0]["start"] == start),
                             None) for paths in (old_paths, new_paths)]
                if None in pair:
                    print(f"setup-trace: path {start} to {endpoint} is traced in one release only")
                    continue
                print_path_pair(endpoint, start, pair[0], pair[1], args.names)
        cones = [read_cone(args.old_cone), read_cone(args.new_cone)]
        worst_path = new_paths[(new_worst[0][1], "worst")][0]
        wanted = set(cones[0]) | set(cones[1]) | {stage["instance"] for stage in worst_path["data"]}
        stages = []
        for build in (args.old_build, args.new_build):
            print(f"setup-trace: reading the stages of {build}")
            stages.append({stage: (os.path.relpath(path, build), masters)
                           for stage, (path, masters) in stage_masters(build, wanted).items()})
        print_path_stages(worst_path, stages, args.names)
        print_cone(stages, cones, args.names)
    except TraceError as error:
        print(f"setup-trace: FAIL, {error}")
        return 1
    print("setup-trace: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
