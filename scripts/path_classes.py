#!/usr/bin/env python3
"""Setup paths of a placed level, by class."""

import argparse
import re
import sys

# Path classes, first match wins
# The parity-protected derivative's checkers load the same SRAM outputs as the crossbar and the staging
# output register, so they come first and count apart: the flags registered beside those registers, the
# reduction and error registers after them, parity made at the bank and staging writes, and the error ports.
BANK_WRITE_PARITY = re.compile(r"u_cache\.g_bank\[\d+\]\.u_bank\.u_macro/wd_in\[3[23]\]$")
STAGING_WRITE_PARITY = re.compile(r"u_staging\.g_macro\[\d+\]\.g_parity\.u_parity\.u_macro/wd_in")
CLASSES = [
    ("parity error ports", lambda start, end, level: end.startswith(("err_", "evt_parity"))
        or start.startswith(("bank_errors", "staging_errors", "parity_event"))
        or end.startswith(("bank_errors", "staging_errors", "parity_event"))),
    ("bank parity check", lambda start, end, level: end.startswith(("u_cache.g_check.", "u_tags.g_parity."))
        or start.startswith(("u_cache.g_check.", "u_tags.g_parity."))),
    ("staging parity check", lambda start, end, level: end.startswith(("u_staging.read_flags", "u_fill_bus.g_check."))
        or start.startswith(("u_staging.read_flags", "u_fill_bus.g_check."))),
    ("parity generation", lambda start, end, level: BANK_WRITE_PARITY.match(end) or STAGING_WRITE_PARITY.match(end)),
    ("partition pins", lambda start, end, level: (
        level == "part" and ("/" not in start or "/" not in end))
        or (level == "top" and (re.match(r"u_part[0-3]/", start) or re.match(r"u_part[0-3]/", end)))),
    ("SRAM outputs", lambda start, end, level: re.match(r"u_cache\.g_bank\[\d+\]\.u_bank\.u_macro/", start)
        or re.match(r"u_staging\.g_macro\[\d+\]\.u_sram\.u_macro/", start)),
    ("corner crossbar", lambda start, end, level: end.startswith("u_cache.voxel")),
    ("wake-up", lambda start, end, level: end.startswith("u_window.")),
    ("fill bus", lambda start, end, level: start.startswith(("fill_", "u_fill_bus.")) or end.startswith("u_fill_bus.")),
    ("plane setup product", lambda start, end, level: end.startswith("u_plane_setup.")),
    ("scan lockup latches", lambda start, end, level: end.startswith("u_scan_lockup")),
]


def classify(start, end, level):
    for name, test in CLASSES:
        if test(start, end, level):
            return name
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--log", required=True, help="output of path_classes.tcl")
    args = parser.parse_args()

    # Read the listed paths
    paths = []
    count = None
    with open(args.log) as log:
        for line in log:
            if line.startswith("path "):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"path-classes: unparsed line: {line.strip()}")
                paths.append((float(fields[1]), fields[2], fields[3]))
            elif line.startswith("paths: "):
                count = int(line.split()[1])
    if count is None or count != len(paths):
        sys.exit(f"path-classes: {args.log} is incomplete")

    # Sum each class
    names = [name for name, _ in CLASSES] + ["others"]
    rows = {name: [0, 0, None, ""] for name in names}
    for slack, start, end in paths:
        row = rows[classify(start, end, args.level)]
        row[0] += 1
        if slack < 0:
            row[1] += 1
        if row[2] is None or slack < row[2]:
            row[2] = slack
            row[3] = f"{start} -> {end}"
    print(f"path-classes: {args.level}, {len(paths)} endpoints listed, "
          f"{sum(row[1] for row in rows.values())} failing")
    for name in names:
        listed, failing, worst, example = rows[name]
        worst_text = "none listed" if worst is None else f"worst {worst:.1f} ps ({example})"
        print(f"path-classes: {args.level} {name}: {failing} failing of {listed}, {worst_text}")


if __name__ == "__main__":
    main()
