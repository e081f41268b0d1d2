#!/usr/bin/env python3
# Netlist simulations in Poppy

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM_MODELS = {"part": ["tests/models/fakeram7_256x32.sv"],
               "top": ["tests/models/fakeram7_256x32.sv", "tests/models/fakeram7_256x256.sv"]}

# The parity-protected derivative's netlists hold 256x34 banks, which only the census models have. The locked
# testbenches instantiate mpr_part and mpr_top, so its modules are renamed to those in copies of its netlists.
PARITY_SRAM_MODELS = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv",
                      "tests/models/parity/fakeram7_256x32.sv", "tests/models/parity/fakeram7_256x256.sv"]
BENCH_MODULES = {"PART_MODULE": "mpr_part", "TOP_MODULE": "mpr_top"}
BENCHES = {
    ("scan", "part"): ("mpr_part_scan_tb", ["tb/netlist/mpr_scan_group.sv", "tb/netlist/mpr_part_pin_toggles.sv",
                                            "tb/netlist/mpr_part_scan_tb.sv"]),
    ("scan", "top"): ("mpr_top_scan_tb", ["tb/netlist/mpr_scan_group.sv", "tb/netlist/mpr_pulse_monitor.sv",
                                          "tb/netlist/mpr_part_pin_toggles.sv", "tb/netlist/mpr_top_scan_tb.sv"]),
    ("reset", "part"): ("mpr_part_reset_tb", ["tb/netlist/mpr_part_reset_tb.sv"]),
    ("reset", "top"): ("mpr_top_reset_tb", ["tb/netlist/mpr_part_pin_check.sv", "tb/netlist/mpr_top_reset_tb.sv"]),
}
PROGRESS = re.compile(r"^(scan|pulse|reset|edit):|^(SCAN|RESET) (PASS|FAIL)|error", re.I)
TIME_LIMIT_S = 1800


def say(name, text):
    print(f"{name}: {text}", flush=True)


# Copy the kit's RVT cell models under each threshold voltage's suffix
def cell_models(platform, folder):
    source = pathlib.Path(platform) / "verilog" / "stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise FileNotFoundError(f"no cell models in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for original in originals:
        text = original.read_text()
        for suffix in ("R", "L", "SL"):
            copy = folder / f"{original.stem}_{suffix}.v"
            if not copy.exists() or copy.stat().st_mtime < original.stat().st_mtime:
                partial = copy.with_suffix(f".{os.getpid()}")
                partial.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
                partial.replace(copy)
            files.append(copy)
    return files


def read_case(path):
    case = {"edit": [], "plusargs": [], "expect": [], "netlist": None}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        key, value = words[0], words[1].strip() if len(words) > 1 else ""
        if key in ("edit", "plusargs", "expect"):
            case[key].append(value)
        else:
            case[key] = value
    return case


def run(command, log, name, stream):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(TIME_LIMIT_S, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if stream and PROGRESS.search(line):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        if not watchdog.is_alive():
            handle.write(f"time-out after {TIME_LIMIT_S} s\n")
            say(name, f"time-out after {TIME_LIMIT_S} s")
            status = 124
        watchdog.cancel()
    program = pathlib.Path(command[1]).name if command[0] == sys.executable else command[0]
    say(name, f"{program} ended with {status} in {time.time() - start:.1f} s")
    return status


def main():
    parser = argparse.ArgumentParser(description="Runs a scan or reset simulation of the routed netlists.")
    parser.add_argument("check", choices=("scan", "reset"))
    parser.add_argument("level", choices=("part", "top"))
    parser.add_argument("--part", required=True, help="the partition's netlist")
    parser.add_argument("--top", help="the top's netlist")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--case", help="a bad-input case, which the check must refuse")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--simulator", default="poppy")
    arguments = parser.parse_args()

    name = f"{arguments.check}-sim-{arguments.level}" + ("-case" if arguments.case else "")
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Check the inputs
    netlists = {"part": pathlib.Path(arguments.part)}
    if arguments.level == "top":
        if not arguments.top:
            say(name, "FAIL, no top netlist given")
            return 1
        netlists["top"] = pathlib.Path(arguments.top)
    missing = [str(path) for path in netlists.values() if not path.is_file()]
    if missing:
        say(name, f"FAIL, missing input {', '.join(missing)}")
        return 1
    for level, path in netlists.items():
        say(name, f"{level} netlist {path}")

    # Put the case's fault into a copy of the netlist
    case = None
    if arguments.case:
        case = read_case(arguments.case)
        say(name, f"case {arguments.case}")
        for edit in case["edit"]:
            level = case["netlist"] or arguments.level
            module = "mpr_part" if level == "part" else "mpr_top"
            copy = out / f"{module}_edited.v"
            status = run([sys.executable, "tests/cases/netlist_sim/edit_netlist.py", "--netlist", str(netlists[level]),
                          "--module", module, "--out", str(copy), *edit.split()], out / "edit.log", name, True)
            if status != 0:
                say(name, "FAIL, the case's edit could not be made")
                return 1
            netlists[level] = copy

    # Describe the chains of the netlists that run
    plusargs = list(case["plusargs"]) if case else []
    if arguments.check == "scan":
        command = [sys.executable, "scripts/scan_chains.py", "--part", str(netlists["part"]), "--out", str(out)]
        if arguments.level == "top":
            command += ["--top", str(netlists["top"])]
        if run(command, out / "scan_chains.log", name, False) != 0:
            print((out / "scan_chains.log").read_text(), end="")
            say(name, "FAIL, the chains could not be traced")
            return 1
        description = out / f"{arguments.level}_chains.txt"
        say(name, f"chain description {description}, flop order {out / (arguments.level + '_flop_order.txt')}")
        plusargs.append(f"+chains={description}")

    # Compile and run in four states
    # Zero delay with the kit's models and no specify blocks. One timescale for every file, since the cell
    # models set their own and it would carry over into the netlist and the testbench.
    try:
        cells = cell_models(arguments.platform, out.parent / "cells")
    except FileNotFoundError as error:
        say(name, f"FAIL, {error}")
        return 1
    top, bench = BENCHES[(arguments.check, arguments.level)]
    models = SRAM_MODELS[arguments.level]
    if "fakeram7_256x34" in netlists["part"].read_text():
        models = PARITY_SRAM_MODELS
    renames = {os.environ[variable]: name for variable, name in BENCH_MODULES.items()
               if os.environ.get(variable, name) != name}
    if renames:
        pattern = re.compile(r"\b(" + "|".join(map(re.escape, renames)) + r")\b")
        for level, path in list(netlists.items()):
            copy = out / f"{path.stem}_bench_names.v"
            copy.write_text(pattern.sub(lambda match: renames[match.group(1)], path.read_text()))
            netlists[level] = copy
        say(name, "modules renamed for the testbench: " + ", ".join(f"{old} to {new}" for old, new in renames.items()))
    sources = [str(cell) for cell in cells] + models + [str(netlists["part"])]
    if arguments.level == "top":
        sources.append(str(netlists["top"]))
    sources += bench
    command = [arguments.simulator, "sim", "--timescale-override", "1ns/1ps", "-nospecify",
               "--threads", str(arguments.threads), "--seed", "1", "--top", top, *sources, *plusargs]
    (out / "command.txt").write_text(" ".join(command) + "\n")
    say(name, f"simulating {top}")
    log = out / "sim.log"
    status = run(command, log, name, True)

    text = log.read_text()
    verdicts = re.findall(r"^(?:SCAN|RESET) (PASS|FAIL)$", text, re.M)
    passed = status == 0 and verdicts == ["PASS"]

    # A case must fail, and for its own reason
    if case:
        unmet = [pattern for pattern in case["expect"] if not re.search(pattern, text, re.M)]
        if passed:
            say(name, f"FAIL, the check passed the bad input of {arguments.case}")
            return 1
        if unmet or not verdicts:
            reason = ", ".join(unmet) or "no verdict"
            say(name, f"FAIL, the check failed without naming the fault ({reason}), see {log}")
            return 1
        say(name, f"PASS, the check refused the bad input of {arguments.case}")
        return 0

    say(name, f"{'PASS' if passed else 'FAIL'}, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
