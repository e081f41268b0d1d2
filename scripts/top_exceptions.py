#!/usr/bin/env python3
# Top exception coverage record

import argparse
import collections
import json
import pathlib
import re
import sys
import textwrap

# What each exception's written reason describes
# For each exception, found by its file and a pattern of its text, the endpoints that its reason speaks of
# in each mode. An endpoint that it covers outside these is flagged, and the proposal shown. A mode that is
# not listed has no endpoint that the reason describes.
FIRST_STAGES = r"^u_clock_reset\.u_\w+_reset_sync\.stage1\S*/D$"
# In test mode the bypass takes the reset pins to the synchronous reset of every register of the top, and
# the AXI reset to m_axi_rready, which it holds low.
TOP_REGISTERS = r"^((?!u_part\d/)\S+/D|m_axi_rready)$"
SCOPES = [
    {
        "file": "resets.sdc", "pattern": r"^set_max_delay .*-from \$reset_ports",
        "reason": "the path from a reset pin to the first stage of its synchronizer in the functional mode, and "
                  "in test mode to every register behind the bypass and to m_axi_rready, where the tester changes "
                  "the pin only with the clocks stopped",
        "modes": {"func": FIRST_STAGES, "capture": TOP_REGISTERS, "shift": TOP_REGISTERS},
        "proposal": "narrowed",
    },
    {
        "file": "resets.sdc", "pattern": r"^set_false_path -hold .*-from \$reset_ports",
        "reason": "hold into the first stage of each reset synchronizer in the functional mode, and in test mode "
                  "into every register behind the bypass and m_axi_rready, where no clock edge follows close behind "
                  "a change",
        "modes": {"func": FIRST_STAGES, "capture": TOP_REGISTERS, "shift": TOP_REGISTERS},
        "proposal": "narrowed",
    },
    {
        "file": "crossings.sdc", "pattern": r"-to \$into_pixel",
        "reason": "the Gray pointer and reset flag bits into the first stages of the pixel-side synchronizers",
        "modes": {mode: r"^u_output_merge\.u_fifo\.(g_pointer_sync\S*u_write_pointer_sync|u_write_reset_sync|"
                        r"u_read_reset_ack_sync)\.stage1\S*/D$" for mode in ("func", "capture")},
    },
    {
        "file": "crossings.sdc", "pattern": r"-to \$into_core",
        "reason": "the Gray pointer and reset flag bits into the first stages of the core-side synchronizers",
        "modes": {mode: r"^u_output_merge\.u_fifo\.(g_pointer_sync\S*u_read_pointer_sync|u_read_reset_sync|"
                        r"u_write_reset_ack_sync)\.stage1\S*/D$" for mode in ("func", "capture")},
    },
    {
        "file": "crossings.sdc", "pattern": r"-to \$fifo_words",
        "reason": "the FIFO words into the pixel-side output register",
        "modes": {mode: r"^u_output_merge\.u_fifo\.read_data\S*/D$" for mode in ("func", "capture")},
    },
    {
        "file": "shift.sdc", "pattern": r"-through \$partition_inputs",
        "reason": "the partitions' functional inputs, which capture nothing in shift",
        "modes": {"shift": r"^u_part\d/(cfg_\S+|fill_\S+|res_ready|miss_ready|rst_n)$"},
    },
    {
        "file": "shift.sdc", "pattern": r"-through \$partition_outputs",
        "reason": "the top's registers behind the partitions' result, miss and event outputs, which capture "
                  "nothing in shift",
        "modes": {"shift": r"^(?!u_part)\S+/D$"},
    },
    {
        "file": "*", "pattern": r"^set_case_analysis ",
        "reason": "the mode's fixed test controls and stopped clocks",
        "modes": {mode: r".*" for mode in ("func", "shift", "capture")},
    },
]

# Narrowed constraints for the reset exceptions
PROPOSAL = """\
The reset pins' two exceptions in the shared reset constraints keep to the synchronizers' first stages,
whose paths are the ones their reasons describe:

.. code-block:: tcl

   # Bound each reset pin's path to the first stage of its synchronizer at one core period without clock
   # latency, because the pin has no phase relation to either clock there.
   set reset_ports [get_ports {rst_n pix_rst_n axi_rst_n}]
   set first_stages [get_pins u_clock_reset.u_*_reset_sync.stage1*/D]
   set_max_delay -ignore_clock_latency 943 -from $reset_ports -to $first_stages
   # Drop hold into the first stages only, since the synchronizers resolve a change that lands on an edge.
   set_false_path -hold -from $reset_ports -to $first_stages

In shift and capture the bypass then leaves the tester's reset paths to every register to be decided.
Where the tester holds the resets high through shift and capture, and asserts them only with every
clock stopped, both mode constraints say so after they read the reset constraints:

.. code-block:: tcl

   # Tester resets
   # The tester holds the resets high through shift and capture, and asserts them only with every clock
   # stopped, so their paths to the registers behind the bypass are not timed in these modes.
   set_case_analysis 1 [get_ports {rst_n pix_rst_n axi_rst_n}]

The integration notes and the test team's description must then state that rule. Where the tester
drives the resets at speed in capture instead, they take an input delay from the mean clock arrival
like the scan inputs, with their setup and hold checked.

Both were tried by hand on final ``dacb9cb6bfb4``. With the first stages alone and the case analysis,
the two exceptions cover the three first stages in the functional mode and nothing in shift and
capture. With the resets timed at speed from the mean clock arrival and the scan inputs' budget
instead, hold met with at least 75 ps at the fast corner, but setup failed at 495 endpoints at the slow
corner, so resets driven at speed would need a budget of their own.
"""


def fail(text):
    print(f"exceptions: FAIL, {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"exceptions: {text}", flush=True)


# Coverage files

def read_mode(work, mode):
    path = work / f"{mode}.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"the {mode} coverage {path} is missing or empty")
    timed = full = None
    exceptions, endpoints = {}, collections.defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "T":
            timed = int(fields[2])
        elif fields[0] == "F":
            full = int(fields[2])
        elif fields[0] == "X":
            exceptions[fields[1]] = {"command": fields[2], "file": fields[3], "line": int(fields[4]),
                                     "sides": fields[6], "count": int(fields[7])}
        elif fields[0] == "E":
            endpoints[fields[1]].append(fields[2])
    if timed is None or full is None:
        fail(f"the {mode} coverage ends before its totals, so its session stopped early")
    if not timed or not exceptions:
        fail(f"the {mode} session timed {timed} endpoints and recorded {len(exceptions)} exceptions")
    for key, entry in exceptions.items():
        if entry["count"] >= 0 and entry["count"] != len(endpoints[key]):
            fail(f"{key} lists {len(endpoints[key])} endpoints but counts {entry['count']}")
    return timed, full, exceptions, endpoints


# Constraint text and reasons

def shown_file(path):
    path = pathlib.Path(path)
    try:
        return str(path.resolve().relative_to(pathlib.Path.cwd().resolve()))
    except ValueError:
        return str(path)


def statement(path, line):
    lines = pathlib.Path(path).read_text().splitlines()
    index = line - 1
    text = lines[index].strip()
    while text.endswith("\\") and index + 1 < len(lines):
        index += 1
        text = text[:-1].rstrip() + " " + lines[index].strip()
    # The reason is the comment right above, or above the statements that set the exception's objects.
    reason = []
    above = line - 2
    while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
        above -= 1
    while above >= 0 and lines[above].strip().startswith("#"):
        reason.insert(0, lines[above].strip().lstrip("#").strip())
        above -= 1
    return text, " ".join(reason)


def scope_of(path, text):
    for scope in SCOPES:
        if scope["file"] in ("*", pathlib.Path(path).name) and re.search(scope["pattern"], text):
            return scope
    return None


def group(endpoint):
    instance, _, pin = endpoint.rpartition("/")
    if not instance:
        return "output ports"
    if re.match(r"^u_part\d$", instance):
        return "partition pins " + pin.split("[")[0]
    top = instance.split(".")[0]
    top = re.sub(r"\[\d+\]", "", top)
    return f"{re.sub(r'[$].*', '', top)} {pin}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def number(value):
    return f"{value:,}"


# Fill each paragraph of prose to the line width, and leave headings, tables and code as they are
def reflow(lines, width=105):
    blocks, block = [], []
    for line in lines + [""]:
        if line:
            block.append(line)
        elif block:
            blocks.append(block)
            block = []
    out = []
    for block in blocks:
        prose = not (block[0].startswith(("=", "..", " ")) or (len(block) > 1 and set(block[1]) <= set("=-")))
        out += textwrap.wrap(" ".join(block), width) if prose else block
        out.append("")
    return out


# Record

def report(work, modes, doc, command, signoff_report):
    work = pathlib.Path(work)
    data = {mode: read_mode(work, mode) for mode in modes}

    # Join each exception's modes by its file and line
    rows = collections.OrderedDict()
    for mode in modes:
        _, _, exceptions, endpoints = data[mode]
        for key, entry in exceptions.items():
            place = (shown_file(entry["file"]), entry["line"])
            if place not in rows:
                text, reason = statement(entry["file"], entry["line"])
                rows[place] = {"command": entry["command"], "text": text, "reason": reason,
                               "scope": scope_of(entry["file"], text), "modes": {}}
            rows[place]["modes"][mode] = (entry["count"], endpoints[key])

    # Check each exception against its reason
    findings = []
    for place, row in rows.items():
        scope = row["scope"]
        row["verdict"] = "no scope written" if scope is None else "within its reason"
        if scope is None:
            continue
        for mode, (count, names) in row["modes"].items():
            pattern = re.compile(scope["modes"].get(mode, r"(?!)"))
            outside = [name for name in names if not pattern.search(name)]
            if outside:
                groups = collections.Counter(group(name) for name in outside)
                findings.append((place, mode, len(outside), groups, outside[0]))
                row["verdict"] = "wider than its reason"
    for place, mode, count, _, _ in findings:
        say(f"{place[0]}:{place[1]} covers {count} endpoints in {mode} that its reason does not describe")

    # Sum the modes as sign-off does
    timed_total = sum(data[mode][1] for mode in modes)
    path_rows = [row for row in rows.values() if row["command"] != "set_case_analysis"]
    covered_total = sum(count for row in path_rows for count, _ in row["modes"].values() if count > 0)
    say(f"{timed_total} timed endpoints over {len(modes)} modes, {len(path_rows)} path exceptions covering "
        f"{covered_total}")

    lines = ["Top exceptions", "==============", "",
             "The top's constraints hold path exceptions for its reset pins, its two clock-domain crossings and",
             "the partition boundary in shift, besides the case analysis that sets each mode. This record counts",
             "the endpoints that each of them covers in each mode, and checks every covered endpoint against the",
             f"exception's written reason. It is generated by ``{command}`` from the final top, its",
             "extraction and the partition's slow views, so rerun that after a change of the constraints or the",
             "layout instead of editing this file.", "",
             "An endpoint is covered when a path that the exception selects ends there. Each exception is traced",
             "alone, over the mode's clocks and case analysis, at the checks it changes (setup for a maximum",
             "delay, hold for a false path on hold). A case analysis covers the endpoints that are timed only when",
             "it is lifted, which leaves out the paths that it removes at endpoints that stay timed.", ""]

    # Totals
    rows_total = []
    for mode in modes:
        timed, full, exceptions, endpoints = data[mode]
        mode_paths = [key for key, entry in exceptions.items() if entry["command"] != "set_case_analysis"]
        summed = sum(exceptions[key]["count"] for key in mode_paths)
        distinct = len({name for key in mode_paths for name in endpoints[key]})
        rows_total.append([mode, number(full), number(len(mode_paths)), number(summed), number(distinct)])
    rows_total.append(["all", number(timed_total), number(sum(len(row["modes"]) for row in path_rows)),
                       number(covered_total), ""])
    lines += ["Modes", "-----", ""]
    lines += table(["Mode", "Timed endpoints", "Path exceptions", "Covered, summed", "Covered, distinct"], rows_total)
    lines += ["The summed figures count an endpoint once for each exception that covers it, in the way of the",
              "sign-off command's exception figures."]
    figures = {}
    if signoff_report and pathlib.Path(signoff_report).is_file():
        figures = json.loads(pathlib.Path(signoff_report).read_text()).get("figures", {})
    if "timed_endpoints" in figures and "excepted_endpoints" in figures:
        lines += [f"The last sign-off run of the top recorded {number(int(figures['timed_endpoints']))} timed and "
                  f"{number(int(figures['excepted_endpoints']))} excepted endpoints."]
    lines += [""]

    # Exceptions
    lines += ["Exceptions", "----------", "",
              "Each exception by its file and line, with the endpoints that it covers in each mode (a blank where",
              "the mode does not read it) and the verdict of the check against its reason:", ""]
    table_rows = []
    for (path, line), row in rows.items():
        counts = []
        for mode in modes:
            entry = row["modes"].get(mode)
            counts.append("" if entry is None else number(entry[0]) if entry[0] >= 0 else "not counted")
        table_rows.append([f"{pathlib.Path(path).name}:{line}", short(row["text"])] + counts + [row["verdict"]])
    lines += table(["Line", "Exception"] + modes + ["Verdict"], table_rows)

    # Groups
    lines += ["What each path exception covers, by the first level of the hierarchy and the pin:", ""]
    group_rows = []
    for (path, line), row in rows.items():
        if row["command"] == "set_case_analysis":
            continue
        for mode in modes:
            entry = row["modes"].get(mode)
            if not entry or entry[0] <= 0:
                continue
            groups = collections.Counter(group(name) for name in entry[1])
            text = ", ".join(f"{name} {number(count)}" for name, count in groups.most_common(4))
            if len(groups) > 4:
                text += f", {len(groups) - 4} more groups"
            group_rows.append([f"{pathlib.Path(path).name}:{line}", mode, text])
    lines += table(["Line", "Mode", "Covered endpoints"], group_rows)

    # Findings
    lines += ["Checks against the reasons", "--------------------------", ""]
    if not findings:
        lines += ["Every covered endpoint is one that its exception's reason describes.", ""]
    else:
        lines += ["These exceptions cover endpoints that their reasons do not describe:", ""]
        finding_rows = []
        for (path, line), mode, count, groups, example in findings:
            main = ", ".join(f"{name} {number(value)}" for name, value in groups.most_common(3))
            finding_rows.append([f"{pathlib.Path(path).name}:{line}", mode, number(count), main])
        lines += table(["Line", "Mode", "Outside the reason", "Largest groups"], finding_rows)
        for (path, line), row in rows.items():
            if row["verdict"] == "wider than its reason":
                lines += [f"``{pathlib.Path(path).name}:{line}`` reads ``{row['text']}``, under this reason.", ""]
                lines += ["   " + text for text in textwrap.wrap(row["reason"], 100)] + [""]
                scope = row["scope"]
                lines += [f"What that reason describes is {scope['reason']}. {scope.get('note', '')}", ""]
        if any(rows[place]["scope"].get("proposal") for place, *_ in findings):
            lines += ["Proposed narrowing", "------------------", ""] + PROPOSAL.splitlines() + [""]
    unchecked = [f"{pathlib.Path(path).name}:{line}" for (path, line), row in rows.items() if row["scope"] is None]
    lines += ["Not checked", "-----------", ""]
    if unchecked:
        lines += [f"No scope is written for {', '.join(unchecked)}, so their endpoints were counted but not "
                  "checked.", ""]
    lines += ["The modes were read at the slow corner only, where the endpoints do not depend on the corner. Which",
              "startpoints reach a covered endpoint was not checked, beyond what each exception's own options",
              "select.", ""]
    pathlib.Path(doc).write_text("\n".join(reflow(lines)))
    say(f"PASS, {doc} written")


def short(text):
    text = re.sub(r"\s+", " ", text)
    return text if len(text) <= 70 else text[:67] + "..."


def main():
    parser = argparse.ArgumentParser(description="Counts the endpoints that each exception of the top covers.")
    parser.add_argument("--work", required=True, help="folder of the coverage files, one a mode")
    parser.add_argument("--modes", required=True, help="the modes, separated by spaces")
    parser.add_argument("--doc", required=True, help="the reStructuredText record to write")
    parser.add_argument("--command", default="make top-exceptions", help="the command to name in the record")
    parser.add_argument("--signoff-report", help="the sign-off command's report of the top, to compare")
    arguments = parser.parse_args()
    report(arguments.work, arguments.modes.split(), arguments.doc, arguments.command, arguments.signoff_report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
