#!/usr/bin/env python3
"""IR drop over both levels"""

import argparse
import json
import os
import pathlib
import re
import sys
import tomllib

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
SHARE_PCT = {"part": 0.5, "top": 2.5}
RAILS = ("VDD", "VSS")
# The partition module is the engine's, which the Makefile exports as PART_MODULE (mprp_part in the derivative).
PARTITION = os.environ.get("PART_MODULE", "mpr_part")
LABEL = "ir-sum"

# Configurations name files under build/ from the project root. A sum of runs made in another build
# folder reads those files from there.
BUILD = "build"


class Missing(Exception):
    pass


class Run:
    def __init__(self, folder, mode, window):
        self.folder = pathlib.Path(folder)
        path = self.folder / "report.json"
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        report = json.loads(path.read_text())
        self.name = report.get("name", "?")
        self.where = f"{path} ({self.name})"

        # Take the power only from a passed check of the expected mode
        power = report.get("checks", {}).get("power")
        if not power or power.get("status") != "pass":
            raise Missing(f"{self.where}: the power check did not pass")
        total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
        found = re.search(r"\bmode (\w+)", total)
        if not found or found[1] != mode:
            raise Missing(f"{self.where}: power of mode {found[1] if found else 'unknown'}, {mode} expected")
        self.power_mw = report.get("figures", {}).get("power_mw")
        if not isinstance(self.power_mw, (int, float)) or self.power_mw <= 0:
            raise Missing(f"{self.where}: no power_mw figure")
        self.notes = power.get("notes", [])
        self.ir = report.get("checks", {}).get("ir")
        self.check_window(window)

    def check_window(self, window):
        # Hold the counted span to the window that the workload's own log gives
        counted = next((re.search(r"counted from ([0-9.]+) to ([0-9.]+) ns", note) for note in self.notes
                        if "counted from" in note), None)
        if not counted:
            raise Missing(f"{self.where}: power was not counted over a window")
        log = self.folder / "activity" / "run.log"
        if not log.is_file():
            raise Missing(f"{log} does not exist")
        text = log.read_text(errors="replace")
        start = re.search(rf"^FIGURE {window}_window_start_ns ([0-9.]+)", text, re.M)
        end = re.search(rf"^FIGURE {window}_window_end_ns ([0-9.]+)", text, re.M)
        found = (start[1], end[1]) if start and end else None
        if not found:
            phrase = {"hit": r"all-hit window .*", "fill": r"fill window "}.get(window)
            words = phrase and re.search(rf"workload: {phrase}from ([0-9.]+) ns to ([0-9.]+) ns", text)
            found = words.groups() if words else None
        if not found:
            raise Missing(f"{log} gives no {window} window")
        low, high = map(float, counted.groups())
        first, last = map(float, found)
        if low < first - 1.0 or high > last + 1.0 or high - low < 0.9 * (last - first):
            raise Missing(f"{self.where}: power counted from {low:g} to {high:g} ns, but the {window} window is "
                          f"{first:g} to {last:g} ns")
        print(f"{LABEL}: {self.name} counted {low:g} to {high:g} ns of the {window} window, {first:g} to {last:g} ns")

    def drop_pct(self, rail):
        items = (self.ir or {}).get("items", [])
        text = next((item["text"] for item in items if item["name"] == f"drop/{rail}" and item["status"] != "error"), None)
        value = re.match(r"\s*([0-9.]+(?:e-?\d+)?) %", text or "")
        if not value:
            raise Missing(f"{self.where}: no drop on {rail}")
        return float(value[1])

    def instances(self):
        path = self.folder / "power" / "instances.tsv"
        if not path.is_file():
            raise Missing(f"{path} does not exist")
        rows = [line.split("\t") for line in path.read_text().splitlines()[1:]]
        return {row[0]: (row[1], float(row[5])) for row in rows if len(row) >= 6}

    def partition_mw(self, config_dir):
        # Take the figure that the top counted for each partition, from its note or its configuration
        for note in self.notes:
            found = re.search(rf"each {PARTITION} counts with the ([0-9.]+) mW", note)
            if found:
                return float(found[1])
        if (pathlib.Path(config_dir) / f"{self.name}.toml").is_file():
            given = power_settings(config_dir, self.name).get("macro_mw", {}).get(PARTITION)
            if isinstance(given, (int, float)):
                return float(given)
        raise Missing(f"{self.where}: no power is known for each {PARTITION}")


def power_settings(config_dir, name):
    """The [power] table of a configuration, with those of the files it includes"""
    path = pathlib.Path(config_dir) / f"{name}.toml"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    settings = {}
    for include in ([includes] if isinstance(includes, str) else includes) + [None]:
        if include and include.startswith("build/"):
            include = str(pathlib.Path(BUILD) / include.removeprefix("build/"))
        if include and not pathlib.Path(include).is_file():
            raise Missing(f"{include}, which {path} includes, does not exist")
        table = tomllib.loads(pathlib.Path(include).read_text()) if include else config
        for key, value in table.get("power", {}).items():
            settings[key] = settings.get(key, {}) | value if isinstance(value, dict) else value
    return settings


def partition_count(instances):
    count = sum(1 for cell, _ in instances.values() if cell == PARTITION)
    if count == 0:
        raise Missing(f"the top's power table holds no {PARTITION}")
    return count


def top_peak(top, part_peak_mw, config_dir, other=None):
    """The top's peak: each partition at its own peak, each other instance at the higher of the two windows."""
    instances = top.instances()
    copies = partition_count(instances)
    partitions = copies * (part_peak_mw - top.partition_mw(config_dir))
    cells = 0.0
    if other:
        others = other.instances()
        if others.keys() != instances.keys():
            raise Missing(f"{top.where} and {other.where} name different instances")
        cells = sum(max(0.0, others[name][1] - watts) for name, (_, watts) in instances.items()) * 1e3
    return top.power_mw + partitions + cells, copies, partitions, cells


def add_run_arguments(parser):
    parser.add_argument("--part-func", required=True, help="partition run over its all-hit window")
    parser.add_argument("--part-shift", required=True, help="partition run in shift")
    parser.add_argument("--top-func", required=True, help="top run over the fill window, with its drop")
    parser.add_argument("--top-hit", required=True, help="top run over the all-hit window, power alone")
    parser.add_argument("--top-shift", required=True, help="top run in shift")
    parser.add_argument("--config-dir", default="signoff")


def load_runs(args):
    """The partition run, the top run and the top's other window, for each mode"""
    return {
        "func": (Run(args.part_func, "func", "hit"), Run(args.top_func, "func", "fill"),
                 Run(args.top_hit, "func", "hit")),
        "shift": (Run(args.part_shift, "shift", "shift"), Run(args.top_shift, "shift", "shift"), None),
    }


def peak_factors(part, top, other, config_dir):
    """The factor from each level's measured power to 1.25 times its peak, and the top's peak"""
    part_peak = part.power_mw
    peak, copies, partitions, cells = top_peak(top, part_peak, config_dir, other)
    factors = {"part": LOAD_FACTOR * part_peak / part.power_mw, "top": LOAD_FACTOR * peak / top.power_mw}
    return factors, part_peak, peak, copies, partitions, cells


def main():
    parser = argparse.ArgumentParser(description="Sum the scaled IR drop of both levels in each mode")
    add_run_arguments(parser)
    args = parser.parse_args()

    try:
        runs = load_runs(args)
        failed = 0
        for mode, (part, top, other) in runs.items():
            # Scale each level from its measured power to its peak
            factors, part_peak, peak, copies, partitions, cells = peak_factors(part, top, other, args.config_dir)
            print(f"ir-sum: {mode} part P_measured {part.power_mw:.2f} mW, P_peak {part_peak:.2f} mW, "
                  f"factor {factors['part']:.3f} ({part.name})")
            print(f"ir-sum: {mode} top P_measured {top.power_mw:.2f} mW, P_peak {peak:.2f} mW, "
                  f"factor {factors['top']:.3f} ({top.name})")
            print(f"ir-sum: {mode} top peak adds {round(partitions, 2) + 0.0:+.2f} mW for {copies} partitions at "
                  f"{part_peak:.2f} mW" + (f" and {cells:+.2f} mW for cells that the {other.name} run loads more" if other else ""))

            # Add the levels on each rail
            for rail in RAILS:
                scaled = {"part": part.drop_pct(rail) * factors["part"], "top": top.drop_pct(rail) * factors["top"]}
                total = scaled["part"] + scaled["top"]
                verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
                failed += verdict == "FAIL"
                shares = ", ".join(f"{level} {scaled[level]:.3f}% of its {SHARE_PCT[level]}% share" for level in scaled)
                print(f"ir-sum: {mode} {rail} {shares}, sum {total:.3f}% (limit {LIMIT_PCT}%): {verdict}")
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"ir-sum: FAIL, {error}")
        return 1

    print(f"ir-sum: {'FAIL' if failed else 'PASS'}, {failed} of {2 * len(RAILS)} rail sums over {LIMIT_PCT}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
