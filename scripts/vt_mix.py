#!/usr/bin/env python3
# Threshold mix check

import argparse
import re
import sys
from collections import Counter

# Cell kinds
# Fill, decap and tap cells are physical only. They are not in the netlist, take no part in timing or switching,
# and their number grows with the free area, so they would dilute the share. Macros (SRAMs, partitions) count
# as blocks, not cells. Tie cells are logic cells of their own threshold and count. Spare cells and their ties
# (instances named spare_*) are left out, since they switch nothing until a fix takes them.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(text):
    print(f"vt: cannot run, {text}", flush=True)
    sys.exit(2)


# Read the cell classes
def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            match = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            classes[name] = " ".join(match.group(1).split()) if match else "CORE"
    return classes


# Count a DEF's components by master, with the spare cells apart
def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(components)}")
    masters = Counter(master for name, master in components if not name.startswith("spare_"))
    spares = sum(1 for name, _ in components if name.startswith("spare_"))
    return masters, spares


# Sort one level's cells by threshold
def count_level(path, classes, blocks):
    masters, spares = read_components(path)
    counts = Counter()
    children = Counter()
    skipped = Counter()
    if spares:
        skipped["spare"] = spares
    for master, number in masters.items():
        if master in blocks:
            children[master] += number
            continue
        kind = classes.get(master)
        if kind is None:
            fail(f"{master} in {path} is in no LEF")
        if kind.startswith("BLOCK"):
            skipped["macro"] += number
            continue
        if kind in PHYSICAL_CLASSES:
            skipped["physical"] += number
            continue
        match = THRESHOLD.search(master)
        if not match:
            fail(f"the threshold of {master} in {path} is unknown")
        counts[match.group(1)] += number
    return counts, children, skipped


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Holds the share of SLVT cells at each level and over the whole design.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top level's final DEF")
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER=DEF",
                        help="a hardened block's master and its final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    arguments = parser.parse_args()

    classes = read_classes(arguments.lef)
    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry} names no DEF")
        blocks[master] = path

    # Count each level
    top_name = re.sub(r"\.def$", "", arguments.def_file.split("/")[-1])
    print(f"vt: {top_name} from {arguments.def_file}, blocks {', '.join(blocks) or 'none'}", flush=True)
    levels = {}
    top_counts, children, skipped = count_level(arguments.def_file, classes, blocks)
    levels[top_name] = (top_counts, skipped)
    for master, path in blocks.items():
        if not children[master]:
            fail(f"{arguments.def_file} has no instance of {master}")
        print(f"vt: {master} from {path}, {children[master]} instances", flush=True)
        counts, grandchildren, skipped = count_level(path, classes, blocks)
        if grandchildren:
            fail(f"{path} holds blocks {', '.join(grandchildren)}, which this check does not nest")
        levels[master] = (counts, skipped)

    # Add the copies into the whole design
    if blocks:
        whole = Counter(top_counts)
        for master in blocks:
            for threshold, number in levels[master][0].items():
                whole[threshold] += number * children[master]
        copies = " + ".join([f"{children[master]} x {master}" for master in blocks] + [top_name])
        levels[f"whole ({copies})"] = (whole, Counter())

    # Judge each level
    failures = 0
    for name, (counts, skipped) in levels.items():
        total = sum(counts.values())
        if not total:
            fail(f"{name} has no cells")
        mix = ", ".join(f"{THRESHOLD_NAMES[key]} {100.0 * counts[key] / total:.1f}%" for key in ("R", "L", "SL"))
        left_out = ", ".join(f"{number} {kind}" for kind, number in sorted(skipped.items()))
        verdict = "PASS" if share(counts) <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"vt: {verdict} {name}: SLVT {counts['SL']} of {total} cells, {share(counts):.1f}% "
              f"(limit {arguments.limit:g}%), {mix}" + (f", left out {left_out}" if left_out else ""), flush=True)

    print(f"vt: {'FAIL' if failures else 'PASS'}, {failures} of {len(levels)} levels over the limit", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
