#!/usr/bin/env python3
# Timing view margins

import argparse
import pathlib
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shifted(text, margin):
    return NUMBER.sub(lambda match: f"{float(match.group()) + margin:.2f}", text)


def main():
    parser = argparse.ArgumentParser(description="Adds a setup and a hold margin to every check of a Liberty "
                                                 "timing model, so that the model is never more optimistic "
                                                 "than the netlist that it stands for.")
    parser.add_argument("--lib", required=True, help="model written by the router's timer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup", type=float, required=True, help="setup margin in ps")
    parser.add_argument("--hold", type=float, required=True, help="hold margin in ps")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.lib)
    if not source.is_file():
        print(f"view-margin: FAIL, {source} does not exist")
        return 1
    lines = source.read_text().splitlines(keepends=True)
    if not any(re.search(r"time_unit\s*:\s*\"1ps\"", line) for line in lines):
        print(f"view-margin: FAIL, {source} is not in ps")
        return 1
    margins = {"setup": arguments.setup, "hold": arguments.hold}

    # Shift the values of every constraint table in a setup or hold group
    output = []
    check = None
    table = False
    counts = {"setup": 0, "hold": 0}
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("timing()"):
            check = None
        found = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if found:
            check = CHECKS.get(found.group(1))
            if check:
                counts[check] += 1
        if check and re.match(r"(rise|fall)_constraint\s*\(", stripped):
            table = True
        elif table and stripped.startswith("}"):
            table = False
        elif table and stripped.startswith("index"):
            print(f"view-margin: FAIL, {source} gives a constraint table its own index")
            return 1
        elif table and '"' in line:
            line = re.sub(r'"([^"]*)"', lambda match: f'"{shifted(match.group(1), margins[check])}"', line)
        output.append(line)
        if stripped.startswith("library") and "{" in stripped:
            output.append(f"  /* Checks carry a margin of {arguments.setup:g} ps (setup) and "
                          f"{arguments.hold:g} ps (hold), added by view_margin.py. */\n")

    if not counts["setup"] or not counts["hold"]:
        print(f"view-margin: FAIL, {source} has {counts['setup']} setup and {counts['hold']} hold checks")
        return 1
    pathlib.Path(arguments.out).write_text("".join(output))
    print(f"view-margin: {arguments.out}, {counts['setup']} setup checks +{arguments.setup:g} ps, "
          f"{counts['hold']} hold checks +{arguments.hold:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
