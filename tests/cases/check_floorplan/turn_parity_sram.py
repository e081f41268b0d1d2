#!/usr/bin/env python3
# Derivative top DEF with a parity SRAM turned away from its strip

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Mirrors the parity SRAM of one staging SRAM in a placed top DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro", type=int, default=0, help="index of the staging SRAM that the parity SRAM shadows")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Mirror the parity SRAM in place
# N and FN cover the same box, so its pins turn from the strip to the partition beside it.
name = re.escape(f"u_staging.g_macro\\[{args.macro}\\].g_parity.u_parity.u_macro")
pattern = re.compile(rf"^(\s*- {name} \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(N|FN)( ;.*)$", re.M)
text = open(args.def_file).read()
match = pattern.search(text)
if not match:
    sys.exit(f"turn_parity_sram: no placed parity SRAM of staging SRAM {args.macro} in {args.def_file}")
turned = "N" if match.group(2) == "FN" else "FN"
text = text[:match.start(2)] + turned + text[match.end(2):]
open(args.out, "w").write(text)
print(f"turn_parity_sram: the parity SRAM of staging SRAM {args.macro} turned from {match.group(2)} to {turned} in {args.out}")
