#!/usr/bin/env python3
# Top DEF with one south partition turned back to R0

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Sets a partition of a placed top DEF to orientation N (R0).")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition", type=int, default=2)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Turn the partition in place
# N and FS cover the same box, so only the pin order changes.
name = f"u_part{args.partition}"
pattern = re.compile(rf"^(\s*- {name} mpr_part \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\S+)( ;.*)$", re.M)
text = open(args.def_file).read()
match = pattern.search(text)
if not match:
    sys.exit(f"unmirror_partition: {name} is not a placed mpr_part in {args.def_file}")
if match.group(2) != "FS":
    sys.exit(f"unmirror_partition: {name} stands at {match.group(2)}, expected FS")
text = text[:match.start(2)] + "N" + text[match.end(2):]
open(args.out, "w").write(text)
print(f"unmirror_partition: {name} turned from FS to N in {args.out}")
