#!/usr/bin/env python3
"""Testbench runs in the four-state simulator"""

import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ["tests/models/ICGx1_ASAP7_75t_R.sv", "tests/models/AO22x2_ASAP7_75t_R.sv", "tests/models/DLLx1_ASAP7_75t_R.sv",
         "tests/models/INVx1_ASAP7_75t_R.sv"]
MODELS = CELLS + ["tests/models/fakeram7_256x32.sv", "tests/models/fakeram7_256x256.sv"]

# The parity-protected levels take the SRAM models with the census and the planted upsets
PARITY_MODELS = CELLS + ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv",
                         "tests/models/parity/fakeram7_256x32.sv", "tests/models/parity/fakeram7_256x256.sv"]


def pending_rows():
    # Read the project's own open items: a key without a colon, then the reason
    rows = {}
    path = ROOT / "signoff" / "pending"
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    if len(sys.argv) != 4:
        print("usage: run_benches.py DESIGN_JSON LEVEL OUT_DIR")
        return 2
    design = json.loads((ROOT / sys.argv[1]).read_text())
    level = sys.argv[2]
    out = ROOT / sys.argv[3]
    out.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    models = PARITY_MODELS if "fakeram7_256x34" in design.get("macros", []) else MODELS
    files = models + design["files"] + bench["files"]
    includes = [f"-I{path}" for path in design.get("inc", [])]
    timescale = bench.get("timescale", "1ns/1ps")
    period = design["clocks"][0]["period_ns"]
    known = pending_rows()
    failed, listed = [], []

    # Run every testbench run with the RTL's assertions active
    for plusargs in bench["plusargs"]:
        name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", "")).strip("_")
        log = out / f"{name}.log"
        command = ["poppy", "sim", "--timescale", timescale, "--top", bench["top"], "--seed", "1", *includes,
                   *files, *shlex.split(plusargs), f"+period_ns={period}"]
        print(f"sim-{level}: {plusargs}", flush=True)
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
            text = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            text, status = "time-out after 600 s\n", 124
        log.write_text(text)
        lines = [line for line in text.splitlines() if line.strip()]
        passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        key = f"sim-{level}/{name}"
        verdict = "PASS" if passed else ("LISTED" if key in known else "FAIL")
        print(f"  {verdict} {key} in {time.time() - start:.1f} s", flush=True)
        if not passed:
            reason = next((line for line in lines if "FAIL" in line or "rror" in line), lines[-1] if lines else "no output")
            print(f"    {reason[:200]}")
            (listed if key in known else failed).append(key)

    # Report listed rows that no longer fail
    stale = [key for key in known if key.startswith(f"sim-{level}/") and key not in listed]
    for key in stale:
        print(f"  STALE pending row {key}: the run passes or no longer exists")
    print(f"sim-{level}: {len(bench['plusargs']) - len(failed) - len(listed)} passed, {len(failed)} failed, "
          f"{len(listed)} listed")
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
