#!/usr/bin/env python3
# Top DEF with one partition scan input wired around its lockup latch

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Moves a partition scan pin onto its port's net in a placed top DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition", type=int, default=0)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()

pin = f"( u_part{args.partition} scan_in[{args.chain}] )"
port = f"scan_in_p{args.partition}[{args.chain}]"
lines = open(args.def_file).read().split("\n")

# Take the partition pin off the net that the lockup drives
removed = 0
for number, line in enumerate(lines):
    if pin in line:
        lines[number] = line.replace(" " + pin, "")
        removed += 1

# Put it on the port's own net
added = 0
for number, line in enumerate(lines):
    if re.match(rf"\s*- {re.escape(port)} \( PIN {re.escape(port)} \)", line):
        lines[number] = line.replace(" + USE SIGNAL", f" {pin} + USE SIGNAL", 1)
        added += 1
if removed != 1 or added != 1:
    sys.exit(f"bypass_lockup: found {removed} nets with {pin} and {added} nets of port {port}, expected one each")
open(args.out, "w").write("\n".join(lines))
print(f"bypass_lockup: {port} now reaches u_part{args.partition}/scan_in[{args.chain}] without its lockup")
