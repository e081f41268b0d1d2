#!/usr/bin/env python3
"""Partition shift power for the top"""

import argparse
import pathlib
import sys

import ir_sum
from ir_sum import PARTITION, Missing, Run


def main():
    parser = argparse.ArgumentParser(description="Write the partition's own shift power as a [power] table of the top")
    parser.add_argument("--run", required=True, help="the partition's shift sign-off folder")
    parser.add_argument("--out", required=True, help="the TOML file to write")
    args = parser.parse_args()
    ir_sum.LABEL = "partition-power"

    # Take only a passed power check of the shift mode, counted over the shift window
    try:
        run = Run(args.run, "shift", "shift")
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"partition-power: FAIL, {error}")
        return 1

    text = (f"# Oise-MPR partition ({PARTITION}): its own shift power\n"
            f"# Written by scripts/partition_power.py from {pathlib.Path(args.run) / 'report.json'}.\n"
            f"[power]\n"
            f"macro_mw.{PARTITION} = {run.power_mw:.4f}\n")
    pathlib.Path(args.out).write_text(text)
    print(f"partition-power: {run.name} gives {run.power_mw:.4f} mW in shift, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
