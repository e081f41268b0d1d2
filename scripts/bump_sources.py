#!/usr/bin/env python3
"""Top bump feed points"""

import argparse
import os
import re
import sys

# Bump array of each rail, as in the floorplan drop run
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
BUMP_RANGE = range(-10, 11)
RAIL_OFFSETS = {"VDD": -BUMP_PITCH / 4, "VSS": BUMP_PITCH / 4}
FEED_LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # Collect the vertical straps of each supply net on the feed layer
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"bumps: {path} has no SPECIALNETS")
    straps = {net: set() for net in RAIL_OFFSETS}
    for block in re.split(r"^\s*-\s+", section[0], flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = rf"(?:ROUTED|NEW)\s+{FEED_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+\S+\s*\)\s*\(\s*(\S+)\s+\S+\s*\)"
        for width, x, x_end in re.findall(pattern, block):
            if x_end in ("*", x):
                straps[net].add(round(float(x) / units, 3))
    return die, straps


def bumps(die, offset):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    found = []
    for i in BUMP_RANGE:
        for j in BUMP_RANGE:
            x = centre_x + offset + i * BUMP_PITCH
            y = centre_y + offset + j * BUMP_PITCH
            if die[0] + PAD_SIZE / 2 < x < die[2] - PAD_SIZE / 2 and die[1] + PAD_SIZE / 2 < y < die[3] - PAD_SIZE / 2:
                found.append((x, y))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the top's [power] sources from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    print(f"bumps: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um from {args.def_file}")

    # Feed each pad at every strap of its rail that runs under it
    lines = []
    for net, offset in RAIL_OFFSETS.items():
        if not straps[net]:
            raise SystemExit(f"bumps: {net} has no {FEED_LAYER} strap in {args.def_file}")
        points = []
        pads = bumps(die, offset)
        for x, y in pads:
            under = [(middle, y) for middle in sorted(straps[net]) if abs(middle - x) <= PAD_SIZE / 2]
            if not under:
                raise SystemExit(f"bumps: the {net} pad at ({x:.2f}, {y:.2f}) has no {FEED_LAYER} strap of its rail under it")
            points += under
        print(f"bumps: {net} has {len(pads)} pads and {len(points)} feed points on {len(straps[net])} straps")
        entries = ",\n".join(f'  ["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n{entries},\n]")

    text = f"# Oise-MPR top ({os.environ.get('TOP_MODULE', 'mpr_top')}): bump feed points\n"
    text += f"# Written by scripts/bump_sources.py from the top's DEF, {BUMP_PITCH:g} um bump pitch and {PAD_SIZE:g} um pads.\n"
    text += "[power]\n" + "\n".join(lines) + "\n"

    # Compare with the feed points that the configurations include
    if args.check:
        try:
            same = open(args.out).read() == text
        except OSError:
            same = False
        print(f"bumps: {args.out} {'matches' if same else 'does not match'} {args.def_file}: {'PASS' if same else 'FAIL'}")
        return 0 if same else 1

    with open(args.out, "w") as out:
        out.write(text)
    print(f"bumps: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
