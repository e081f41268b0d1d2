#!/usr/bin/env python3
# Port traces of the top testbench in both simulators

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ["tests/models/ICGx1_ASAP7_75t_R.sv", "tests/models/AO22x2_ASAP7_75t_R.sv", "tests/models/DLLx1_ASAP7_75t_R.sv",
         "tests/models/INVx1_ASAP7_75t_R.sv"]
MODELS = CELLS + ["tests/models/fakeram7_256x32.sv", "tests/models/fakeram7_256x256.sv"]

# The parity-protected levels take the SRAM models with the census and the planted upsets, as in run_benches.py
PARITY_MODELS = CELLS + ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv",
                         "tests/models/parity/fakeram7_256x32.sv", "tests/models/parity/fakeram7_256x256.sv"]
TIME_LIMIT_S = 600

# The sign-off command builds the testbench with these options, which leave every register at zero.
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                     "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                     "--output-split-cfuncs", "1000"]

# Payload that a port may carry while its valid is low
PAYLOAD = {"m_axi_arvalid": ["m_axi_araddr", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arid"],
           "m_axi_rvalid": ["m_axi_rdata", "m_axi_rid", "m_axi_rresp", "m_axi_rlast"],
           "s_cmd_tvalid": ["s_cmd_tdata", "s_cmd_tlast"],
           "m_out_tvalid": ["m_out_tdata", "m_out_tlast", "m_out_tuser"]}
RESET_OF = {"clk": "rst_n", "pix_clk": "pix_rst_n"}
RESET_EDGES = 4

HEADER = re.compile(r"^TRACE (\w+) ports (.+)$")
LINE = re.compile(r"^TRACE (\w+) (\d+) (\d+)((?: [0-9a-fA-FxXzZ]+)+)$")
SUMMARY = re.compile(r"(\d+) output beats")
UNKNOWN = re.compile(r"[xXzZ]")


class Refused(Exception):
    pass


def say(text):
    print(f"sim-compare: {text}", flush=True)


def run_name(plusargs):
    return re.sub(r"[^\w=]+", "_", plusargs.replace("+", "")).strip("_")


# Read a run's log into its traces, verdict and beat count
def read_log(path):
    if not path.is_file():
        raise Refused(f"{path}: no such log")
    names, traces, after = {}, {}, 0
    verdict, beats = None, None
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if text.startswith("BENCH PASS") or text.startswith("BENCH FAIL"):
            verdict = verdict or text.strip()
            continue
        if not text.startswith("TRACE"):
            found = SUMMARY.search(text)
            if found and verdict is None:
                beats = int(found.group(1))
            continue
        header = HEADER.match(text)
        if header:
            names[header.group(1)] = header.group(2).split()
            traces[header.group(1)] = []
            continue

        # Lines of the edge at which the run ends follow the verdict in one simulator and may be missing in
        # the other, so they are counted and left out.
        if verdict is not None:
            after += 1
            continue
        line = LINE.match(text)
        if not line or line.group(1) not in names:
            raise Refused(f"{path}, line {number}: unparsed trace line: {text[:120]}")
        clock, edge, stamp = line.group(1), int(line.group(2)), int(line.group(3))
        values = line.group(4).split()
        if len(values) != len(names[clock]):
            raise Refused(f"{path}, line {number}: {len(values)} values for {len(names[clock])} {clock} ports")
        if edge != len(traces[clock]) + 1:
            raise Refused(f"{path}, line {number}: {clock} edge {edge} follows edge {len(traces[clock])}")
        traces[clock].append((edge, stamp, values, text))
    if not traces:
        raise Refused(f"{path}: no trace, so the run did not take +trace")
    if verdict is None:
        raise Refused(f"{path}: no BENCH PASS or BENCH FAIL line")
    if beats is None:
        raise Refused(f"{path}: no count of output beats before the verdict")
    return {"names": names, "traces": traces, "verdict": verdict, "beats": beats, "after": after}


# Judge an unknown value against the rules that leave a port free
def free_unknown(clock, edge, port, named):
    if edge < RESET_EDGES and all(value == "0" for value in named[RESET_OF[clock]]):
        return "in reset from power-on"
    for valid, payload in PAYLOAD.items():
        if port in payload and all(value == "0" for value in named[valid]):
            return f"while {valid} is low"

    # The monitor fails a run on an unknown pixel that it checks, so an unknown pixel in a passing run is
    # one that read a brick delivered with an error, whose value is not defined.
    if port == "m_out_tdata":
        left, right = named[port]
        if all(a == b or UNKNOWN.match(a) or UNKNOWN.match(b) for a, b in zip(left, right)):
            return "in pixels left undefined by an error"
    return None


def compare(first, second, labels):
    if first["names"] != second["names"]:
        raise Refused("the two logs name different trace ports")
    problems, accepted = [], {}
    for clock, names in first["names"].items():
        lines = (first["traces"][clock], second["traces"][clock])
        say(f"  {clock}: {len(lines[0])} edges in {labels[0]}, {len(lines[1])} in {labels[1]}")
        for one, other in zip(*lines):
            if one[:3] == other[:3]:
                continue
            named = {name: (one[2][index], other[2][index]) for index, name in enumerate(names)}
            differing = []
            if one[1] != other[1]:
                differing.append(f"time {one[1]} ps against {other[1]} ps")
            for name, (left, right) in named.items():
                if left == right:
                    continue
                reason = None
                if UNKNOWN.search(left) or UNKNOWN.search(right):
                    reason = free_unknown(clock, one[0], name, named)
                if reason is None:
                    differing.append(f"{name} {left} against {right}")
                else:
                    span = accepted.setdefault((clock, name, reason), [one[0], one[0], 0])
                    span[1] = one[0]
                    span[2] += 1
            if differing:
                problems.append(f"first {clock} difference at edge {one[0]}: " + ", ".join(differing))
                problems.append(f"  {labels[0]}: {one[3]}")
                problems.append(f"  {labels[1]}: {other[3]}")
                break
        if len(lines[0]) != len(lines[1]):
            problems.append(f"{clock} edges: {len(lines[0])} in {labels[0]}, {len(lines[1])} in {labels[1]}")
    for (clock, name, reason), (low, high, count) in sorted(accepted.items()):
        say(f"  free: {name} unknown in one simulator {reason}, {count} {clock} edges from {low} to {high}")
    if first["beats"] != second["beats"]:
        problems.append(f"output beats: {first['beats']} in {labels[0]}, {second['beats']} in {labels[1]}")
    if first["verdict"] != second["verdict"]:
        problems.append(f"verdicts: {first['verdict']} in {labels[0]}, {second['verdict']} in {labels[1]}")
    return problems


def compare_logs(paths, labels, passing=False):
    logs = [read_log(path) for path in paths]
    for label, log in zip(labels, logs):
        note = f", {log['after']} trace lines after the verdict left out" if log["after"] else ""
        say(f"  {label}: {log['verdict']}, {log['beats']} output beats{note}")
    problems = compare(logs[0], logs[1], labels)
    if passing:
        problems += [f"the run fails in {label}" for label, log in zip(labels, logs) if log["verdict"] != "BENCH PASS"]
    return problems


def design_files(path):
    design = json.loads((ROOT / path).read_text())
    bench = design["bench"]
    models = PARITY_MODELS if "fakeram7_256x34" in design.get("macros", []) else MODELS
    files = models + design["files"] + bench["files"]
    for name in files:
        if not (ROOT / name).is_file():
            raise Refused(f"{name}: no such source")
    return design, bench, files


# Build the testbench in Verilator, again only when a source or an option changed
def build_verilator(verilator, bench, files, folder, jobs):
    binary = folder / "obj" / "bench"
    command = [verilator, *VERILATOR_OPTIONS, "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o",
               "bench", "-j", str(jobs), "-Imodel", "-Itb", "-Irtl/common", "-Irtl/part", "-Irtl/top", *files]
    stamp = folder / "command.txt"
    text = shlex.join(command)
    newest = max((ROOT / name).stat().st_mtime for name in files)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == text and binary.stat().st_mtime > newest:
        say(f"Verilator testbench up to date in {binary.parent}")
        return binary
    say(f"building the testbench in Verilator with {jobs} jobs, which takes about five minutes")
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        tail = (folder / "build.log").read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise Refused(f"Verilator build failed, see {folder / 'build.log'}")
    stamp.write_text(text)
    say(f"built in {time.time() - start:.0f} s")
    return binary


def run_one(command, log, label):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"time-out after {TIME_LIMIT_S} s\n")
        status = 124
    say(f"  {label} ran in {time.time() - start:.1f} s, exit {status}")
    return status


def produce_logs(args, plusargs, binary, design, bench, files):
    folder = ROOT / args.out / run_name(plusargs)
    folder.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale", "1ns/1ps")

    # Run both simulators with seed 1, as the sign-off command and the four-state runs do
    includes = [f"-I{path}" for path in design.get("inc", [])]
    four_state = [args.simulator, "sim", "--timescale", timescale, "--top", bench["top"], "--seed", "1",
                  "--threads", str(args.jobs), *includes, *files, *shlex.split(plusargs), "+trace", f"+period_ns={period}"]
    two_state = [str(binary), "+verilator+seed+1", *shlex.split(plusargs), "+trace", f"+period_ns={period}"]
    statuses = {"four-state": run_one(four_state, folder / "four_state.log", "four-state simulator"),
                "Verilator": run_one(two_state, folder / "verilator.log", "Verilator")}
    return folder, statuses


def prepare(args, selected):
    for tool in (args.simulator, args.verilator):
        if shutil.which(tool) is None:
            raise Refused(f"{tool}: not found")
    design, bench, files = design_files(args.design)
    unknown = [plusargs for plusargs in selected if plusargs not in bench["plusargs"]]
    if unknown:
        raise Refused(f"not in the sign-off list of {args.design}: {', '.join(unknown)}")
    binary = build_verilator(args.verilator, bench, files, ROOT / args.out / "verilator", args.jobs)
    return binary, design, bench, files


def compare_runs(args):
    design = json.loads((ROOT / args.design).read_text())
    selected = design["bench"]["plusargs"] if args.all else args.runs
    built = prepare(args, selected)
    failed = []
    for plusargs in selected:
        say(plusargs)
        folder, statuses = produce_logs(args, plusargs, *built)
        problems = [f"{label} ended with exit {status}" for label, status in statuses.items() if status != 0]
        try:
            problems += compare_logs([folder / "verilator.log", folder / "four_state.log"],
                                     ["Verilator", "four-state"], passing=True)
        except Refused as refusal:
            problems.append(str(refusal))
        for problem in problems:
            say(f"  {problem}")
        say(f"  {'DIFFER' if problems else 'SAME'} {run_name(plusargs)}")
        if problems:
            failed.append(run_name(plusargs))
    say(f"{len(selected) - len(failed)} of {len(selected)} runs give the same trace in both simulators")
    return 1 if failed else 0


# Bad inputs, each a copy of one log with a single change that the comparison must refuse
def alter_value(lines, clock, port_index, choose):
    for index, text in enumerate(lines):
        found = LINE.match(text)
        if found and found.group(1) == clock:
            values = found.group(4).split()
            if choose(int(found.group(2)), values):
                digit = values[port_index][-1]
                values[port_index] = values[port_index][:-1] + ("1" if digit != "1" else "2")
                lines[index] = f"TRACE {clock} {found.group(2)} {found.group(3)} " + " ".join(values)
                return lines
    raise Refused(f"no {clock} line to alter")


def drop_line(lines, clock, edge):
    marker = f"TRACE {clock} {edge} "
    return [text for text in lines if not text.startswith(marker)]


def cut_line(lines, clock, edge):
    marker = f"TRACE {clock} {edge} "
    return [text.rsplit(" ", 1)[0] if text.startswith(marker) else text for text in lines]


def garble_line(lines, clock, edge):
    marker = f"TRACE {clock} {edge} "
    return [text[:-1] + "q" if text.startswith(marker) else text for text in lines]


def unknown_valid(lines, names):
    index = names.index("m_out_tvalid")
    for position, text in enumerate(lines):
        found = LINE.match(text)
        if found and found.group(1) == "pix_clk" and int(found.group(2)) > 100:
            values = found.group(4).split()
            values[index] = "x"
            lines[position] = f"TRACE pix_clk {found.group(2)} {found.group(3)} " + " ".join(values)
            return lines
    raise Refused("no pix_clk line to alter")


def fewer_beats(lines):
    for position in range(len(lines) - 1, -1, -1):
        found = SUMMARY.search(lines[position])
        if found and not lines[position].startswith("TRACE"):
            lines[position] = SUMMARY.sub(f"{int(found.group(1)) - 40} output beats", lines[position], count=1)
            return lines
    raise Refused("no beat count to alter")


def run_cases(args):
    plusargs = args.runs[0]
    say(f"cases on the four-state log of {plusargs}")
    folder, _ = produce_logs(args, plusargs, *prepare(args, [plusargs]))
    original = folder / "four_state.log"
    lines = original.read_text().splitlines()
    headers = {found.group(1): found.group(2).split() for found in map(HEADER.match, lines) if found}
    if set(headers) != {"clk", "pix_clk"}:
        raise Refused(f"{original}: no trace header for both clocks")
    data = headers["pix_clk"].index("m_out_tdata")
    valid = headers["pix_clk"].index("m_out_tvalid")
    command = headers["clk"].index("s_cmd_tdata")

    cases = [
        ("one digit of an offered m_out_tdata", "first pix_clk difference",
         lambda: alter_value(list(lines), "pix_clk", data, lambda edge, values: values[valid] == "1")),
        ("one digit of s_cmd_tdata at clk edge 3000", "first clk difference",
         lambda: alter_value(list(lines), "clk", command, lambda edge, values: edge >= 3000)),
        ("clk edge 5000 missing", "follows edge", lambda: drop_line(list(lines), "clk", 5000)),
        ("pix_clk edge 2000 cut short", "values for", lambda: cut_line(list(lines), "pix_clk", 2000)),
        ("a value at pix_clk edge 3000 that is not hex", "unparsed trace line",
         lambda: garble_line(list(lines), "pix_clk", 3000)),
        ("m_out_tvalid unknown after reset", "m_out_tvalid x against",
         lambda: unknown_valid(list(lines), headers["pix_clk"])),
        ("40 beats fewer in the summary", "output beats", lambda: fewer_beats(list(lines))),
        ("no log", "no such log", None),
    ]
    case_folder = ROOT / args.out / "cases"
    case_folder.mkdir(parents=True, exist_ok=True)
    missed = []
    for number, (label, expect, make) in enumerate(cases, 1):
        altered = case_folder / f"case{number}.log"
        if make is None:
            altered.unlink(missing_ok=True)
        else:
            altered.write_text("\n".join(make()) + "\n")
        say(f"case {number}: {label}")
        try:
            problems = compare_logs([altered, original], ["altered", "original"])
        except Refused as refusal:
            problems = [str(refusal)]
        for problem in problems:
            say(f"  {problem}")
        if any(expect in problem for problem in problems):
            say("  refused as expected")
        else:
            say(f"  NOT REFUSED: expected a message with '{expect}'")
            missed.append(number)

    # refuse a missing simulator
    say(f"case {len(cases) + 1}: a simulator that is not installed")
    try:
        prepare(argparse.Namespace(simulator=args.simulator, verilator="verilator-missing", out=args.out,
                                   jobs=args.jobs, design=args.design), [plusargs])
        say("  NOT REFUSED")
        missed.append(len(cases) + 1)
    except Refused as refusal:
        say(f"  {refusal}")
        say("  refused as expected")
    say(f"{len(cases) + 1 - len(missed)} of {len(cases) + 1} bad inputs refused")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="compare the top testbench's port traces in two simulators")
    parser.add_argument("runs", nargs="*", default=["+test=misses+raster"], help="plusargs of sign-off runs")
    parser.add_argument("--all", action="store_true", help="every run of the sign-off list")
    parser.add_argument("--design", default="designs/mpr_top_1200.json", help="the design list that names the sources and runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", action="store_true", help="refuse altered copies of the first run's logs")
    args = parser.parse_args()
    try:
        return run_cases(args) if args.case else compare_runs(args)
    except Refused as refusal:
        say(f"FAIL: {refusal}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
