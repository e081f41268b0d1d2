#!/usr/bin/env bash
# Reorder window depth sweep
# Runs the partition testbench's miss-heavy runs at each window depth in the simulator and prints the
# cycles each run took, as the miss tolerance behind the depth choice.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/depth_sweep}
depths=${DEPTHS:-"16 24 32 40"}
runs=${RUNS:-"miss victim tag_stall window_full untargeted"}
mkdir -p "$out"

files="tests/models/ICGx1_ASAP7_75t_R.sv tests/models/AO22x2_ASAP7_75t_R.sv tests/models/INVx1_ASAP7_75t_R.sv tests/models/fakeram7_256x32.sv $(python3 -c 'import json; d=json.load(open("designs/mpr_part_1200.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"

for depth in $depths; do
  # Build a copy of the partition top with this depth as its default
  mkdir -p "$out/$depth"
  sed "s/parameter int REORDER_DEPTH = [0-9]*/parameter int REORDER_DEPTH = $depth/" rtl/part/mpr_part.sv > "$out/$depth/mpr_part.sv"
  list=$(echo "$files" | sed "s#rtl/part/mpr_part.sv#$out/$depth/mpr_part.sv#")
  for run in $runs; do
    echo "depth_sweep: depth $depth run $run"
    poppy sim --timescale 1ns/1ps --top mpr_part_tb --seed 1 $list +test=$run +period_ns=0.943 \
      > "$out/$depth/$run.log" 2>&1 || true
    cycles=$(grep -h "^FIGURE cycles" "$out/$depth/$run.log" | awk '{print $3}')
    verdict=$(grep -h "BENCH PASS\|BENCH FAIL" "$out/$depth/$run.log" | tail -1)
    echo "depth $depth run $run cycles ${cycles:-none} ${verdict:-no verdict}" | tee -a "$out/summary.txt"
  done
done
