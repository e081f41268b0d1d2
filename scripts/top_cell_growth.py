#!/usr/bin/env python3
# Top cell growth record

import argparse
import collections
import json
import os
import pathlib
import re
import statistics
import sys

from cell_growth import (NOT_CELLS, PART_RESULTS, PARTITION, ROUTE_STEP_TEXT, SRAM, Claims, Growth,
                         add_record_arguments, chain_note, check_databases, check_final, clean, enable_tree, fail,
                         fixes_table, hold_rows, hold_summary, instance_kind, lead_text, listing, load_reference,
                         merge_hold, number, number_or_blank, parent_folder, partition_chain, read_cures,
                         read_global_route, read_file, read_hold, read_replays, read_scan_reorder, read_wire_rule,
                         reference_figure, reflow, replay_table, root_label, save_figures, say, scan_links,
                         spare_sentence, table, write_chain)

TOP = os.environ.get("TOP_MODULE", "mpr_top")
TOP_RESULTS = f"results/asap7/{TOP}/base"
PLANNED_CELLS = 110000
PARTITION_COPIES = 4

# Sizes of the proposed fixes
# A built scan enable tree's leaves drive 48 pins, three quarters of a clock leaf's 64, and its trunk adds a
# tenth. Input registers may move 20 ps early, inside sign-off's port skew of 30 ps.
ENABLE_LEAF_PINS = 48
ENABLE_TRUNK_SHARE = 0.1
PORT_EARLY_PS = 20.0

# The tree stage balances the core flops to within 15 ps of the partitions' flops, so a core tree that ends
# further short of them was built short on purpose.
BALANCE_TOLERANCE_PS = 15.0

# Groups that the floorplan fences, by the name in its log, the name in the record and their members
FENCES = [
    ("FIFO's read side", "output FIFO's read side", re.compile(r"^u_output_merge\.u_fifo\.(?!entries)")),
    ("south SRAM's write queue", "south SRAM's write queue", re.compile(r"^u_staging\.g_queue\[0\]\.head_data_q")),
]

# Stage databases of the top, in flow order
# Each gives its name, its stage folder and the database's place in that folder. A run without an ECO
# stage goes from the route to the final stage.
TOP_STAGES = [
    ("synthesis", "floorplan", f"{TOP_RESULTS}/1_synth.odb"),
    ("floorplan", "floorplan", f"{TOP_RESULTS}/2_floorplan.odb"),
    ("global placement", "place", f"{TOP_RESULTS}/3_3_place_gp.odb"),
    ("placement repair", "place", f"{TOP_RESULTS}/3_place.odb"),
    ("clock tree and repair", "cts", f"{TOP_RESULTS}/4_cts.odb"),
    ("global route and repair", "route", f"{TOP_RESULTS}/5_1_grt.odb"),
    ("detailed route", "route", f"{TOP_RESULTS}/5_route.odb"),
    ("ECO", "eco", "5_route.odb"),
    ("final", "final", f"{TOP_RESULTS}/6_final.odb"),
]

# Stage chain

# The log names the partition's folders by the path of the build that ran the top, which need not be this
# one, so each is taken from this build by its level, stage and key.
def local_folder(build_root, logged):
    folder = build_root.joinpath(*pathlib.Path(logged).parts[-3:])
    if not folder.is_dir():
        fail(f"{folder} is missing, though the top's log names {logged}")
    return folder


def resolve_chain(final_dir):
    final_dir = check_final(final_dir, "top")
    build = final_dir.parent.parent
    routed = final_dir / TOP_RESULTS / "5_route.odb"
    eco = parent_folder(build / "eco", "5_route.odb", routed, required=False)
    if eco:
        route = parent_folder(build / "route", f"{TOP_RESULTS}/5_route.sdc", eco / "5_route.sdc")
    else:
        route = parent_folder(build / "route", f"{TOP_RESULTS}/5_route.odb", routed)
    cts = parent_folder(build / "cts", f"{TOP_RESULTS}/4_cts.odb", route / TOP_RESULTS / "4_cts.odb")
    place = parent_folder(build / "place", f"{TOP_RESULTS}/3_place.odb", cts / TOP_RESULTS / "3_place.odb")
    floorplan = parent_folder(build / "floorplan", f"{TOP_RESULTS}/2_floorplan.odb",
                              place / TOP_RESULTS / "2_floorplan.odb")
    folders = {"floorplan": floorplan, "place": place, "cts": cts, "route": route, "eco": eco, "final": final_dir}
    folders = {name: folder for name, folder in folders.items() if folder}
    databases = [(name, folders[stage] / inside) for name, stage, inside in TOP_STAGES if stage in folders]
    check_databases(databases)
    cures = read_cures(floorplan)

    # Find the partition that the top read
    log = read_file(final_dir / "flow.log")
    part_final = re.search(r"(\S*/mprp?_part(?:_[0-9]+)?/final/[0-9a-f]{12})/", log)
    part_views = re.search(r"(\S*/mprp?_part(?:_[0-9]+)?/(?:views|handoff)/[0-9a-f]{12})/", log)
    if not part_final or not part_views:
        fail(f"{final_dir / 'flow.log'} names no partition final database or views")
    part_final = local_folder(build.parent, part_final.group(1))
    part_views = local_folder(build.parent, part_views.group(1))
    part_place = partition_chain(part_final)["place"]
    part_databases = [("partition placed", part_place / PART_RESULTS / "3_place.odb"),
                      ("partition routed", part_final / PART_RESULTS / "6_final.odb")]
    check_databases(part_databases)
    databases += part_databases
    return {
        "folders": {name: str(path) for name, path in folders.items()},
        "part_final": str(part_final),
        "part_place": str(part_place),
        "part_views": str(part_views),
        "cures": cures,
        "databases": [[name, str(path)] for name, path in databases],
    }


def top_chain(final_dir, out):
    chain = resolve_chain(final_dir)
    final = pathlib.Path(chain["folders"]["final"])
    cts = pathlib.Path(chain["folders"]["cts"]) / TOP_RESULTS
    write_chain(chain, out, {"FINAL_DB": final / TOP_RESULTS / "6_final.odb", "FINAL_SPEF": final / "stage.spef",
                             "CTS_DB": cts / "4_cts.odb", "CTS_SDC": cts / "4_cts.sdc",
                             "PART_VIEWS": chain["part_views"]})
    say(f"partition placed {chain['part_place']}, final {chain['part_final']}, views {chain['part_views']}")
    say(f"cures of nets into and over blocks {chain['cures']}")


# Causes of buffers

def buffer_cause(design, name, step, leaves, root):
    net = design.output_net(name)
    if step == "clock tree" or (net and design.nets[net][0] == "CLOCK"):
        return "clock tree"
    block_pins = [load for load in leaves if not load.startswith("port:") and design.is_block(load.rsplit("/", 1)[0])]
    partition_pins = [load for load in block_pins if design.master(load.rsplit("/", 1)[0]) == PARTITION]
    if any("/scan_in" in load for load in partition_pins):
        return "partition scan inputs"
    if any(re.search(r"/fill_", load) for load in partition_pins):
        return "fill bus to the partitions"
    if partition_pins:
        return "other partition inputs"
    driver = design.nets[root][3]
    driver_instance = driver.rsplit("/", 1)[0] if driver and not driver.startswith("port:") else None
    if driver_instance and design.master(driver_instance) == PARTITION:
        return "partition outputs"
    if block_pins:
        return "staging SRAM inputs"
    if driver_instance and SRAM.match(design.master(driver_instance)):
        return "staging SRAM outputs"
    pin_names = [load.rsplit("/", 1)[-1] for load in leaves if not load.startswith("port:")]
    if pin_names and pin_names.count("SE") * 2 > len(pin_names):
        return "scan enable"
    if pin_names and all(pin == "SI" for pin in pin_names):
        return "scan chain"
    if driver.startswith("port:"):
        return "input ports"
    if any(load.startswith("port:") for load in leaves):
        return "output ports"
    return "other spine logic"


# Hold paths

def hold_kind(endpoint, startpoint):
    if endpoint.startswith("u_part"):
        kind = "partition scan inputs" if "/scan_in" in endpoint else "partition inputs"
    elif "u_sram.u_macro" in endpoint:
        kind = "staging SRAM inputs"
    elif "/" not in endpoint:
        kind = "output ports"
    elif endpoint.endswith("/SI"):
        kind = "scan chain (SI)"
    else:
        kind = "register data"
    if kind in ("scan chain (SI)", "register data"):
        if "/" not in startpoint:
            kind = "input ports to registers"
        elif startpoint.startswith("u_part"):
            kind = "partition outputs to registers"
    return kind


# Record

def report(work, doc, command, hold_margin, setup_margin, reference_file=None, release=None, save=None):
    work = pathlib.Path(work)
    chain_file = work / "chain.json"
    if not chain_file.is_file():
        fail(f"{chain_file} is missing, so the chain step has not run")
    chain = json.loads(chain_file.read_text())
    folders = {name: pathlib.Path(path) for name, path in chain["folders"].items()}

    # Count each stage and step
    wire_rule = read_wire_rule(folders["route"])
    growth = Growth(work, chain, [name for name, _, _ in TOP_STAGES], wire_rule=bool(wire_rule))
    final, cells, added = growth.final, growth.cells, growth.added
    first_stage = growth.first_stage

    # Charge each buffer of the routed top to a cause and to the bus that it carries
    say("tracing the buffers of the routed top")
    buffer_total = growth.trace_buffers(buffer_cause, root_label)
    cause_of, labels, buses = growth.cause_of, growth.labels, growth.buses

    # Read the floorplan off the routed top
    partitions = [value for value in final.instances.values() if value[0] == PARTITION]
    if len(partitions) != PARTITION_COPIES:
        fail(f"the routed top holds {len(partitions)} partitions")
    middle_x = statistics.mean((value[1] + value[3]) / 2 for value in partitions)
    middle_y = statistics.mean((value[2] + value[4]) / 2 for value in partitions)
    spine_x0 = max(value[3] for value in partitions if value[3] < middle_x)
    spine_x1 = min(value[1] for value in partitions if value[1] > middle_x)
    channel_y0 = max(value[4] for value in partitions if value[4] < middle_y)
    channel_y1 = min(value[2] for value in partitions if value[2] > middle_y)
    centre_line = (channel_y0 + channel_y1) / 2
    channel_cells = collections.Counter()
    for instance, value in final.instances.items():
        x, y = final.centre(instance)
        if instance_kind(instance, value[0]) not in NOT_CELLS and channel_y0 <= y <= channel_y1:
            if x < spine_x0 or x > spine_x1:
                channel_cells["west" if x < spine_x0 else "east"] += 1

    # Lay out the fill bus
    fill_pins = collections.defaultdict(list)
    for pin, (x, y) in final.pins.items():
        match = re.match(r"^(u_part\d)/fill_data\[(\d+)\]$", pin)
        if match:
            fill_pins[match.group(1)].append((int(match.group(2)), x, y))
    fill_names = [name for name in final.instances if clean(name).startswith("u_fill_bus.fill_data[")]
    fill_registers = [final.centre(name) for name in fill_names]
    if len(fill_pins) != PARTITION_COPIES or not fill_registers:
        fail("the fill data pins or registers are not in the routed top")
    fill = final.tree_figures([net for name in fill_names for net in final.driven_nets(name)])
    fill_bits = len(fill_names)
    fill_wire = fill["wire"] / fill_bits
    pin_step = statistics.median(abs(b[2] - a[2]) for pins in fill_pins.values()
                                 for a, b in zip(sorted(pins), sorted(pins)[1:]))
    pin_span = pin_step * (max(len(pins) for pins in fill_pins.values()) - 1)
    fill_distance = statistics.mean(abs(y - centre_line) for pins in fill_pins.values() for _, _, y in pins)
    new_distance = (channel_y1 - channel_y0) / 2 + pin_span / 2
    new_fill_wire = (spine_x1 - spine_x0) + PARTITION_COPIES * new_distance

    # Follow the scan chains from flop to flop
    links, crossings, leaves = scan_links(final, "top")

    # Read the hold paths of both corners
    # A partition output launches at its clock pin's arrival plus the partition's own mean insertion.
    insertion = {}
    for corner in ("fast", "slow"):
        text = read_file(pathlib.Path(chain["part_final"]) / f"{corner}.rpt")
        match = re.search(rf"^clock: {corner} flop mean ([\d.]+) ps", text, re.M)
        if not match:
            fail(f"the partition's {corner} report gives no flop mean")
        insertion[corner] = float(match.group(1))
    hold = merge_hold([read_hold(work / f"hold_{corner}.tsv", hold_margin, hold_kind,
                                 lambda start, corner=corner: insertion[corner] if start.startswith("u_part") else 0.0)
                       for corner in ("fast", "slow")])
    hold_table, hold_skews = hold_summary(hold)
    hold_logs = {corner: read_file(work / f"hold_{corner}.log") for corner in ("fast", "slow")}
    boundary_hold = re.search(r"^hold: worst slack ([-\d.]+) ps", hold_logs["fast"], re.M)
    boundary_setup = re.search(r"^hold: worst setup slack ([-\d.]+) ps", hold_logs["slow"], re.M)
    if not boundary_hold or not boundary_setup:
        fail("the hold logs give no slack at the partition boundary")
    boundary_hold, boundary_setup = float(boundary_hold.group(1)), float(boundary_setup.group(1))

    # Read the global route
    congestion, route_report, fullest = read_global_route(folders["route"], TOP)
    tiles, overflow_groups = collections.Counter(), collections.Counter()
    for _, sources, _, _, overflow, x0, y0, _, _ in congestion[0][1]:
        tiles[(int(float(x0) // 10) * 10, int(float(y0) // 10) * 10)] += int(overflow)
        nets = [source[4:] for source in sources.split() if source[4:] in final.nets]
        for net in nets:
            overflow_groups[growth.label(final.logical_root(net), root_label)] += int(overflow) / len(nets)
    mouth = sum(count for (x, y), count in tiles.items()
                if spine_x1 - 15 <= x + 5 <= spine_x1 + 15 and centre_line - 15 <= y + 5 <= centre_line + 15)

    # Read the balance of the trees from the tree stage's own lines
    cts_log = read_file(folders["cts"] / "flow.log")
    core_steps = re.findall(r"^cts: core flop mean ([\d.]+) ps, partition flop mean ([\d.]+) ps "
                            r".*difference ([-\d.]+) ps", cts_log, re.M)
    pixel_steps = re.findall(r"^cts: pixel flop mean ([\d.]+) ps", cts_log, re.M)
    if not core_steps or not pixel_steps:
        fail(f"{folders['cts'] / 'flow.log'} does not show the balance of the core and pixel trees")
    core_delays = sum(1 for name in final.instances if re.match(r"^core_clock_delay_\d+$", name))
    pixel_delays = sum(1 for name in final.instances if re.match(r"^pixel_clock_delay_\d+$", name))
    means = {}
    for corner in ("fast", "slow"):
        text = read_file(folders["final"] / f"{corner}.rpt")
        match = re.search(rf"^clock: {corner} core flop mean ([\d.]+) ps", text, re.M)
        if not match:
            fail(f"the final {corner} report gives no core flop mean")
        means[corner] = float(match.group(1))
    root_delay = float(core_steps[-1][0]) - float(core_steps[0][0])

    blocks = sum(1 for name, value in final.instances.items() if instance_kind(name, value[0]) == "block")
    replay = read_replays(work)

    # Count the engine
    engine_placed = cells["placement repair"] + PARTITION_COPIES * cells["partition placed"]
    engine_routed = cells["final"] + PARTITION_COPIES * cells["partition routed"]
    say(f"top {cells['synthesis']} cells at synthesis, {cells['placement repair']} placed, {cells['final']} routed, "
        f"{buffer_total} buffers")
    say(f"engine {engine_placed} placed and {engine_routed} routed against {PLANNED_CELLS} planned")

    # Find the fixes that the layout has
    cures = chain.get("cures")
    if cures not in ("on", "off"):
        fail(f"{chain_file} does not say whether the cures are on, so rerun the chain step")
    views_kind = pathlib.Path(chain["part_views"]).parent.name
    orients = {name: final.orients[name] for name, value in final.instances.items() if value[0] == PARTITION}
    south = sorted(name for name, value in final.instances.items()
                   if value[0] == PARTITION and (value[2] + value[4]) / 2 < middle_y)
    fill_at_end = fill_distance <= 1.2 * new_distance
    reorder = read_scan_reorder(folders["cts"])
    tree_cells, tree_kept = enable_tree(final)
    sram_buffers = [name for name in final.instances if re.match(r"^sram_clock_buffer_\d+$", name)]
    sram_leads = [float(lead) for lead in
                  re.findall(r"^cts: \S+ ([-\d.]+) ps before its writers' median$", cts_log, re.M)]
    if sram_buffers and not sram_leads:
        fail(f"{folders['cts'] / 'flow.log'} gives no lead of the staging SRAM clocks")
    input_buffers = [name for name in final.instances if re.match(r"^input_clock_buffer_\d+$", name)]
    input_spread = re.search(r"^cts: input registers ([-\d.]+) to ([-\d.]+) ps before the core flops' mean",
                             cts_log, re.M)
    input_groups = re.search(r"^cts: (\d+) input registers under (\d+) ungated buffers", cts_log, re.M)
    if input_buffers and not (input_spread and input_groups):
        fail(f"{folders['cts'] / 'flow.log'} does not say how early the input registers are clocked")
    core_short = float(core_steps[-1][2]) > BALANCE_TOLERANCE_PS

    # Check the channels and fences that the floorplan made
    floorplan_log = read_file(folders["floorplan"] / "flow.log")
    kept_free = re.findall(r"^channels: (west|east) channel .* kept free of cells$", floorplan_log, re.M)
    fences = {}
    for logged, named, member in FENCES:
        match = re.search(rf"^channels: (\d+) registers of the {re.escape(logged)} "
                          r"in ([\d.]+) ([\d.]+) to ([\d.]+) ([\d.]+)$", floorplan_log, re.M)
        if not match:
            continue
        x0, y0, x1, y1 = map(float, match.groups()[1:])
        members = [name for name, value in final.instances.items()
                   if member.match(clean(name)) and instance_kind(name, value[0]) not in NOT_CELLS]
        inside = sum(1 for name in members
                     if x0 <= final.centre(name)[0] <= x1 and y0 <= final.centre(name)[1] <= y1)
        fences[logged] = (named, len(members), inside)

    # Split the route stage's growth by step
    route_stage = "global route and repair"
    route_growth = cells[route_stage] - cells["clock tree and repair"]
    route_steps = [(step, count) for (stage, step), count in sorted(added.items(), key=lambda item: -item[1])
                   if stage == route_stage and count]
    wire_cells = [name for name, value in final.instances.items() if growth.step(name, value[0]) == "wire rule"]

    # Estimate each proposal on the buffers that the ones before it leave
    claim = Claims()

    def hold_cells(kind, limit=None):
        return [cell for cell, entry in hold.items() if entry[0] == kind and (limit is None or entry[3] <= limit)]

    routed_repair = [name for name in cause_of if first_stage.get(name) == route_stage
                     and growth.step(name, final.master(name)) == "slew, load and length repair"]
    routed_repair_nets = len({final.logical_root(final.input_net(name)) for name in routed_repair})
    placed_repair = added[("clock tree and repair", "slew, load and length repair")]
    fill_cells = [name for name, cause in cause_of.items() if cause == "fill bus to the partitions"
                  and growth.step(name, final.master(name)) != "hold repair"]
    scan_in_cells = [name for name, cause in cause_of.items() if cause == "partition scan inputs"]
    enable_cells = [name for name, cause in cause_of.items() if cause == "scan enable"]
    enable_roots = {final.logical_root(final.input_net(name)) for name in enable_cells}
    enable_pins = max((len(final.leaves(root)) for root in enable_roots), default=0)
    enable_estimate = round(enable_pins / ENABLE_LEAF_PINS * (1 + ENABLE_TRUNK_SHARE))
    sram_limit = max((entry[5] for entry in hold.values() if entry[0] == "staging SRAM inputs"), default=0.0)
    delta_slow = max(0.0, min(root_delay, boundary_setup - setup_margin,
                              (boundary_hold - hold_margin) * means["slow"] / means["fast"]))
    delta_fast = delta_slow * means["fast"] / means["slow"]
    chain_share = 1 - len(leaves) / crossings if crossings else 0.0
    delay_steps = round(delta_slow / (root_delay / max(1, core_delays))) if root_delay > 0 else 0
    delay_cells = []
    for prefix in ("core", "pixel"):
        names = sorted(name for name in final.instances if re.match(rf"^{prefix}_clock_delay_\d+$", name))
        delay_cells += names[:delay_steps]

    proposals = []
    if cures == "on" and routed_repair:
        proposals.append(["slew repair after global route", "setting", claim(routed_repair)])
    if not fill_at_end:
        proposals.append(["fill pins at the channel end", "floorplan",
                          claim(fill_cells, 1 - new_fill_wire / fill_wire)])
    if not reorder:
        proposals.append(["chains ordered by clock leaf", "flow", claim(hold_cells("scan chain (SI)"), chain_share)])
    if scan_in_cells:
        proposals.append(["lockup latches at partition scan inputs", "RTL", claim(scan_in_cells)])
    if not sram_buffers:
        proposals.append(["staging SRAMs clocked earlier", "clock tree",
                          claim(hold_cells("staging SRAM inputs", sram_limit))])
    if not input_buffers:
        proposals.append(["input registers on an early leaf", "clock tree",
                          claim(hold_cells("input ports to registers", PORT_EARLY_PS))])
    if not core_short:
        proposals.append(["core tree short of the partitions", "clock tree",
                          claim(hold_cells("partition outputs to registers", delta_fast) + delay_cells)])
    if not tree_cells:
        proposals.append(["built scan enable tree", "flow",
                          claim(enable_cells, 1 - enable_estimate / max(1, len(set(enable_cells) - claim.claimed)))])
    total_saving = sum(entry[2] for entry in proposals)

    # Measure each fix, built or not, so that a later run can print these beside its own
    causes = growth.causes
    measures = {
        "cells added by the route stage": route_growth,
        "wire rule cells": len(wire_cells),
        "routed wire per fill bit (um)": round(fill_wire, 1),
        "scan chain buffers": causes["scan chain"]["total"],
        "scan enable buffers": causes["scan enable"]["total"],
        "hold buffers at staging SRAM inputs": hold_table["staging SRAM inputs"]["buffers"],
        "hold buffers after input ports": hold_table["input ports to registers"]["buffers"],
        "hold buffers after partition outputs": hold_table["partition outputs to registers"]["buffers"],
        "first route overflow (tracks)": congestion[0][2],
        "spare cells": growth.spares("final"),
    }
    # Keep the figures that a later run prints beside its own
    figures = growth.figures(folders["final"])
    figures.update({"placed": cells["placement repair"], "routed": cells["final"],
                    "partition placed": cells["partition placed"], "partition routed": cells["partition routed"],
                    "engine placed": engine_placed, "engine routed": engine_routed,
                    "wire per fill bit": round(fill_wire, 1), "fixes": measures})
    (work / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    if release:
        save_figures(save, "top", release, figures)
    reference = load_reference(reference_file, "top", folders["final"])

    # Write the record
    say(f"writing {doc}")
    buffers = growth.buffers("final")
    lines = ["Top cell growth", "===============", "",
             f"The top grows from {number(cells['synthesis'])} cells at synthesis to "
             f"{number(cells['placement repair'])} after placement and {number(cells['final'])} routed, "
             f"{number(buffers)} of them buffers. This record counts the top's cells in every stage database of one "
             "back-end run, charges each buffer of the routed top to the step that added it and to what it drives, "
             "and traces the hold buffers, the fill bus and the global route's overflow back to the floorplan, the "
             "constraints and the flow's settings. It also replays the slew repair after global route with and "
             f"without the layout tool's cures of nets over blocks. It is generated by ``{command}``, so rerun that "
             "after a new back end instead of editing this file. A cell here is any placed instance but a tap, a "
             "fill cell, a partition, an SRAM or a spare cell. Spare cells and their ties are counted apart.", ""]
    lines += table(["Stage", "Folder"], [[name, f"``{path.name}``"] for name, path in folders.items()] +
                   [["partition placement", f"``{pathlib.Path(chain['part_place']).name}``"],
                    ["partition final", f"``{pathlib.Path(chain['part_final']).name}``"]])

    # Stages and steps
    lines += ["Cells by stage", "--------------", ""]
    lines += growth.stage_table(reference)
    lines += [spare_sentence(growth, "top"), ""]
    lines += ["Each step's new cells, and how many of them the routed top still holds:", ""]
    lines += growth.step_table()

    # Causes
    lines += ["Buffers by cause", "----------------", "",
              f"Each of the routed top's {number(buffer_total)} buffers is charged to what it drives (a partition or "
              "SRAM pin behind it, the scan enable, a scan input, a port) or else to the spine's own logic.", ""]
    lines += growth.cause_table(reference)
    lines += ["The drivers whose nets take the most buffers, with each bit's routed wire and the part of it over "
              "the partitions or the SRAMs:", ""]
    lines += growth.driver_table()

    # Engine
    part_growth = cells["partition routed"] - cells["partition placed"]
    part_buffers = growth.buffers("partition routed") - growth.buffers("partition placed")
    lines += ["Engine", "------", "",
              "The placed count takes the top and the partition after placement repair, and the routed count the "
              "routed top and partition. The plan is the specification's, section Levels and instances.", ""]
    rows = [["top", number(cells["placement repair"]), number(cells["final"]), "placed", "routed"],
            [f"partition, {PARTITION_COPIES} copies", number(PARTITION_COPIES * cells["partition placed"]),
             number(PARTITION_COPIES * cells["partition routed"]), "partition placed", "partition routed"],
            ["engine", number(engine_placed), number(engine_routed), "engine placed", "engine routed"],
            ["spare cells of the engine, apart",
             number(growth.spares("placement repair") + PARTITION_COPIES * growth.spares("partition placed")),
             number(growth.spares("final") + PARTITION_COPIES * growth.spares("partition routed")), None, None],
            ["planned", number(PLANNED_CELLS), "", None, None],
            ["engine over the plan", f"{100.0 * engine_placed / PLANNED_CELLS - 100:+.0f}%",
             f"{100.0 * engine_routed / PLANNED_CELLS - 100:+.0f}%", None, None]]
    header = ["Level", "Placed", "Routed"]
    if reference:
        header += [f"Placed in {reference['release']}", f"Routed in {reference['release']}"]
        copies = {"partition placed": PARTITION_COPIES, "partition routed": PARTITION_COPIES}
        rows = [row[:3] + [number_or_blank(reference[key] * copies.get(key, 1)) if key else ""
                           for key in row[3:]] for row in rows]
    lines += table(header, [row[:len(header)] for row in rows])
    lines += [f"Each partition gains {number(part_growth)} cells from placement to routing, {number(part_buffers)} "
              "of them buffers, which the partition's own record, *Partition cell growth*, traces.", ""]

    # Fill bus
    lines += ["Fill bus", "--------", "",
              f"The {fill_bits} fill data bits leave registers in the spine and end at a pin group on the spine "
              "edge of each partition.", ""]
    rows = [["registers", f"{statistics.mean(p[0] for p in fill_registers):.0f}, "
             f"{statistics.mean(p[1] for p in fill_registers):.0f}",
             f"{min(p[1] for p in fill_registers):.0f} to {max(p[1] for p in fill_registers):.0f}"]]
    for part, pins in sorted(fill_pins.items()):
        centre = f"{statistics.mean(p[1] for p in pins):.0f}, {statistics.mean(p[2] for p in pins):.0f}"
        rows.append([f"{part} pins", centre, f"{min(p[2] for p in pins):.0f} to {max(p[2] for p in pins):.0f}"])
    lines += table(["Place", "Centre x, y (um)", "y (um)"], rows)
    lines += [f"The pin groups lie {fill_distance:.0f} um from the centre line (y = {centre_line:.1f} um) on "
              f"average. Each bit's tree has {fill_wire:.0f} um of routed wire, {fill['over'] / fill_bits:.0f} um of "
              f"it over the SRAM stack or the partitions, and {fill['buffers'] / fill_bits:.1f} buffers."
              + (f" In {reference['release']} each bit had {reference['wire per fill bit']:.0f} um." if reference
                 else ""), ""]

    # Hold
    lines += ["Hold buffers", "------------", "",
              "The hold paths were timed at both corners on the routed top with its extraction, in the functional "
              "mode with test_mode and scan_en free, as the repair after the tree saw them. Each hold buffer is "
              "charged to the most critical endpoint behind it, at the corner that needs it more. Skew alone means "
              f"that the endpoint would meet hold and the repair's margin of {hold_margin:g} ps without hold buffers "
              "if its launch and capture registers were clocked together. Not needed means that it meets them "
              "without its hold buffers as the layout stands.", ""]
    lines += hold_rows(hold_table, hold_skews)
    lines += [f"The scan chains hold {number(links)} links between top flops, {number(crossings)} of them between "
              "flops on different clock leaves or gates. The top's flops hang on "
              f"{number(len(leaves))} leaf nets.", ""]

    # Route
    hot = ", ".join(f"({x}, {y})" for (x, y), _ in tiles.most_common(4))
    lines += ["Global route", "------------", ""]
    lines += table(["Route", "Overflow (tracks)"], [[text, number(total)] for text, _, total in congestion])
    channels = (f"The channels hold {number(channel_cells['east'])} cells on the east and "
                f"{number(channel_cells['west'])} on the west.")
    if congestion[0][2]:
        lines += [f"In the first route, {number(mouth)} of the {number(congestion[0][2])} tracks of overflow lie "
                  f"within 15 um of the east channel's mouth at the centre line, in the 10 um tiles at {hot} um. "
                  f"{channels} The nets on the overflowing edges, by driver:", ""]
        lines += table(["Driver", "Overflow (tracks)"],
                       [[label, f"{share:.0f}"] for label, share in overflow_groups.most_common(6) if share >= 0.5])
    else:
        lines += [f"The first route has no overflow. {channels}", ""]
    lines += [f"The fullest 10 um tile of the last global route is at {fullest}.", ""]
    route_lines = [line for line in route_report.splitlines()
                   if re.match(r"^congestion: (global route overflow|after the repairs|fullest tile)", line)]
    balance = [line for line in cts_log.splitlines() if re.match(r"^cts: (core|pixel) flop mean", line)]
    excerpt = route_lines + [balance[0], balance[len(core_steps) - 1], balance[len(core_steps)], balance[-1]]
    lines += ["Lines from the run's own reports of the global route and the tree stage:", "",
              ".. code-block:: text", ""] + ["   " + line for line in excerpt] + [""]

    # Causes and fixes
    sram_skew = statistics.median(hold_skews["staging SRAM inputs"]) if hold_skews["staging SRAM inputs"] else 0.0
    fallbacks = {"cells added by the route stage": ("cells by stage", route_stage, "clock tree and repair"),
                 "routed wire per fill bit (um)": ("wire per fill bit",),
                 "scan chain buffers": ("buffers by cause", "scan chain"),
                 "scan enable buffers": ("buffers by cause", "scan enable")}

    def earlier(figure):
        if not reference:
            return None
        value = reference_figure(reference, "fixes", figure)
        keys = fallbacks.get(figure)
        if value is None and keys and keys[0] == "cells by stage":
            later_stage, earlier_stage = (reference_figure(reference, keys[0], key) for key in keys[1:])
            value = later_stage - earlier_stage if later_stage is not None and earlier_stage is not None else None
        elif value is None and keys:
            value = reference_figure(reference, *keys)
        return value

    def row(fix, kind, figure):
        return [fix, kind, figure, measures[figure], earlier(figure)]

    built, notes = [], []
    if cures == "off":
        built.append(row("cures off", "setting", "cells added by the route stage"))
        steps = listing([f"{number(count)} by {ROUTE_STEP_TEXT.get(step, step)}" for step, count in route_steps])
        removed = growth.removed[route_stage]
        notes += [f"*Cures off (setting).* The layout tool's cures of nets into and over blocks are off from the "
                  "floorplan on, so the repairs work to the sign-off's slew, capacitance and fanout limits. The route "
                  f"stage added {number(route_growth)} cells" + (f", {steps}" if steps else "")
                  + (f", less {number(removed)} taken out" if removed else "") + ". A replay of the global route and "
                  "its slew repair on this run's clock tree database, with the cures on and off, gave:", ""]
        notes += replay_table(replay)
    if wire_rule:
        built.append(row(f"wire rule of {wire_rule[0]:g} um", "flow", "wire rule cells"))
        still = "all" if len(wire_cells) == wire_rule[1] else number(len(wire_cells))
        shares = sorted(((entry["wire rule"], cause) for cause, entry in causes.items() if entry["wire rule"]),
                        reverse=True)[:3]
        notes += [f"*Wire rule (flow).* Before the first global route no wire runs more than {wire_rule[0]:g} um "
                  f"between repeaters, which added {number(wire_rule[1])} cells, {still} of them "
                  "still in the routed top. The rule stands in for the cures as the guard against crosstalk, and its "
                  "length comes from the bound of the crosstalk estimate, so these buffers stay until that bound "
                  "allows longer wires. The largest shares go to the "
                  + listing([f"{cause} ({number(count)})" for count, cause in shares]) + ".", ""]
    if fill_at_end:
        built.append(row("fill pins at the channel end", "floorplan", "routed wire per fill bit (um)"))
        placed = listing([f"{name} in {orients[name]}" for name in south])
        fill_buffers = causes["fill bus to the partitions"]
        notes += [f"*Fill pins at the channel end (floorplan).* The fill pins sit {fill_distance:.0f} um from the "
                  f"centre line, with {placed}, and each bit's tree runs {fill_wire:.0f} um, against about "
                  f"{new_fill_wire:.0f} um estimated for a group at the channel end. The fill bus to the partitions "
                  f"takes {number(fill_buffers['total'])} buffers, {number(fill_buffers['wire rule'])} of them from "
                  "the wire rule.", ""]
    if reorder:
        built.append(row("chains ordered by clock leaf", "flow", "scan chain buffers"))
        notes += chain_note(reorder, links, crossings, len(leaves), hold_table["scan chain (SI)"], "top")
    if tree_cells:
        built.append(row("built scan enable tree", "flow", "scan enable buffers"))
        kept = "all" if tree_kept == len(tree_cells) else f"{number(tree_kept)} of them"
        notes += [f"*Built scan enable tree (flow).* A tree of {number(len(tree_cells))} cells, {kept} kept "
                  f"from repair, drives the {number(enable_pins)} scan enable pins, and "
                  f"{number(len(enable_cells))} buffers carry scan enable in the routed top.", ""]
    if sram_buffers:
        built.append(row("staging SRAMs clocked early", "clock tree", "hold buffers at staging SRAM inputs"))
        entry = hold_table["staging SRAM inputs"]
        short = (f" The lead falls short of the SRAMs' hold time of {sram_limit:.0f} ps, and "
                 f"{number(entry['hold time'])} of these buffers are there for the hold time itself."
                 if sram_limit > min(sram_leads) else "")
        notes += [f"*Staging SRAMs clocked early (clock tree).* Each staging SRAM has a clock buffer of its own, "
                  "fed from higher in the core tree, and the SRAMs are clocked "
                  f"{listing([f'{lead:.0f}' for lead in sram_leads])} ps before the median of their writers. "
                  f"{number(entry['buffers'])} hold buffers remain in front of the SRAM inputs.{short}", ""]
    if input_buffers:
        built.append(row("input registers on early leaves", "clock tree", "hold buffers after input ports"))
        entry = hold_table["input ports to registers"]
        low, high = float(input_spread.group(1)), float(input_spread.group(2))
        notes += [f"*Input registers on early leaves (clock tree).* {number(int(input_groups.group(1)))} input "
                  f"registers hang on {number(len(input_buffers))} clock buffers of their own, which clock them from "
                  f"{lead_text(low)} to {lead_text(high)} the core flops' mean, against an aim of "
                  f"{PORT_EARLY_PS:g} ps before it. {number(entry['buffers'])} hold buffers still follow input ports, "
                  f"{number(entry['skew alone'])} of them for skew alone. The lead is held within sign-off's port "
                  "skew, which bounds what a clock move can save here.", ""]
    if core_short:
        built.append(row("core tree short of the partitions", "clock tree", "hold buffers after partition outputs"))
        notes += [f"*Core tree short of the partitions (clock tree).* The core flops end "
                  f"{float(core_steps[-1][2]):.0f} ps before the partitions' flops at the slow corner.", ""]
    if kept_free:
        built.append(row("channels kept free", "floorplan", "first route overflow (tracks)"))
        fenced = listing([f"{'all' if inside == members else number(inside) + ' of the'} {number(members)} cells of "
                     f"the {named} lie inside its fence" for named, members, inside in fences.values()])
        sides = listing(sorted(set(kept_free), reverse=True))
        notes += [f"*Channels kept free (floorplan).* Blockages cover the {sides} "
                  + ("channels, which hold no cell." if not channel_cells else
                     f"channels, which hold {number(channel_cells['east'])} cells on the east and "
                     f"{number(channel_cells['west'])} on the west.")
                  + (f" Of the fenced groups, {fenced}." if fences else "")
                  + f" The first global route overflows by {number(congestion[0][2])} tracks and the last reroute by "
                  f"{number(congestion[-1][2])}.", ""]
    if growth.spares("final"):
        built.append(row("spare cells counted apart", "flow", "spare cells"))
        notes += [f"*Spare cells (flow).* The routed top holds {number(growth.spares('final'))} spare cells and their "
                  "ties, named spare_*, which no other figure here counts.", ""]
    if views_kind == "handoff":
        notes += [f"*Partition views (flow).* The top reads the partition's hand-off views (folder "
                  f"``{pathlib.Path(chain['part_views']).name}``), written from the routed partition.", ""]

    lines += ["Causes and fixes", "----------------", ""]
    if built:
        lines += ["The layout has these fixes, each shown by a figure of this run"
                  + (f" beside the same figure of {reference['release']} where the reference figures keep it"
                     if reference else "") + ":", ""]
        lines += fixes_table(built, reference)
    else:
        lines += ["The layout has none of the fixes that this record looks for.", ""]
    lines += notes

    # Fixes that the layout lacks
    if proposals:
        lines += ["The fixes below are not in this layout. Each saving is estimated on the buffers that the fixes "
                  "before it leave, so the savings add up.", ""]
    if cures == "on" and routed_repair:
        lines += [f"*Slew repair after global route (setting).* The repair after global route added "
                  f"{number(len(routed_repair))} buffers on the trees of {number(routed_repair_nets)} signals, where "
                  "the repair after the tree, with the same slew, capacitance and fanout limits on estimated wires, "
                  f"added {number(placed_repair)}. Besides those limits, the layout tool gives sharper edges to "
                  f"resets, inputs of blocks and wires over blocks, and the spine runs between and over the top's "
                  f"{blocks} blocks. A replay of the global route and its slew repair on this run's clock tree "
                  "database gave:", ""]
        lines += replay_table(replay)
        lines += ["Hold the repair to the sign-off limits, whose setting is named in *Tools*, section Repair of "
                  "nets into and over blocks.", ""]
    elif cures == "on":
        lines += [f"*Slew repair after global route (setting).* The cures are on, and the repair after global route "
                  f"added no buffer in this run, where the repair after the tree added {number(placed_repair)}. A "
                  "replay of the global route and its slew repair on this run's clock tree database, with the cures "
                  "on and off, gave:", ""]
        lines += replay_table(replay)
    if not fill_at_end:
        lines += [f"*Fill pins at the partitions' middle (floorplan).* The fill pins sit {fill_distance:.0f} um from "
                  f"the centre line, so each bit's tree spans the spine twice and runs {fill_wire:.0f} um. With the "
                  "fill group at the channel end of the partition edge, and the south partitions mirrored about the "
                  "x axis so that one pin order serves all four, each bit would cross the spine once at the centre "
                  f"line in about {new_fill_wire:.0f} um of wire.", ""]
    if not reorder:
        lines += [f"*Scan chains stitched by location alone (flow).* {number(crossings)} of {number(links)} chain "
                  "links join flops on different clock leaves or gates, and "
                  f"{number(hold_table['scan chain (SI)']['skew alone'])} scan inputs take hold buffers for that skew "
                  "alone. Order each chain by clock leaf within its region, so that a chain leaves each of the "
                  f"{number(len(leaves))} leaves once.", ""]
    if scan_in_cells:
        lines += [f"*Partition scan input hold (RTL).* {number(len(scan_in_cells))} buffers and pads hold the "
                  "partition scan inputs in shift. Lockup latches on each partition's clock branch take their "
                  "place.", ""]
    if not sram_buffers:
        lines += [f"*Staging SRAM hold (clock tree).* {number(hold_table['staging SRAM inputs']['buffers'])} hold "
                  f"buffers sit in front of the SRAM inputs, whose hold time is {sram_limit:.0f} ps, and the SRAMs "
                  f"are clocked a median {sram_skew:.0f} ps after the registers that write them. Feed each SRAM's "
                  f"clock about {sram_limit:.0f} ps earlier, from higher in the core tree, which also adds that much "
                  "to the read path's setup slack.", ""]
    if not input_buffers:
        lines += [f"*Input port hold (clock tree).* {number(hold_table['input ports to registers']['buffers'])} hold "
                  "buffers follow input ports. Their budgets count from the mean clock arrival, and the input "
                  "registers sit at the ports, at the far ends of the tree. Clock them from a leaf up to "
                  f"{PORT_EARLY_PS:g} ps before the mean, within sign-off's port skew.", ""]
    if not core_short:
        lines += [f"*Core tree root delay (clock tree).* {core_delays} buffers delay the core tree's root by "
                  f"{root_delay:.0f} ps at the slow corner to match the partition flops, and {pixel_delays} delay "
                  f"the pixel tree from {float(pixel_steps[0]):.0f} to {float(pixel_steps[-1]):.0f} ps. Partition "
                  f"outputs keep {boundary_setup:.0f} ps of setup slack at the slow corner and partition inputs "
                  f"{boundary_hold:.0f} ps of hold slack at the fast corner, so the core tree can end "
                  f"{delta_slow:.0f} ps short of the partitions ({delta_fast:.0f} ps at the fast corner). That gives "
                  f"the insertion back, takes about {delay_steps} delay buffers off each root, and saves the hold "
                  f"buffers at partition outputs that need under {delta_fast:.0f} ps.", ""]
    if not tree_cells:
        lines += [f"*Scan enable buffered as data (flow).* {number(len(enable_cells))} buffers drive "
                  f"{number(enable_pins)} scan enable pins, which are static in every mode. A tree built like the "
                  f"scan clock stems, about {enable_estimate} BUFx16 and kept from repair, serves them.", ""]
    if not kept_free:
        lines += [f"*Cells in the channels (floorplan).* The channels hold "
                  f"{number(channel_cells['east'] + channel_cells['west'])} cells. Keep the channels for their buses "
                  "with placement blockages, and place the output FIFO's read side at the east mouth. This lowers "
                  "the overflow, not the cell count.", ""]
    if proposals:
        lines += table(["Proposed fix", "Kind", "Saving (cells)"],
                       [[fix, kind, number(saving)] for fix, kind, saving in proposals])
        lines += ["Before and after the proposed fixes, as estimated:", ""]
        lines += table(["Count", "Now", "Estimated after"], [
            ["routed top", number(cells["final"]), number(cells["final"] - total_saving)],
            ["buffers of the routed top", number(buffer_total), number(buffer_total - total_saving)],
            ["routed engine", number(engine_routed), number(engine_routed - total_saving)]])

    # Limits of the record
    not_needed = sum(entry["not needed"] for kind, entry in hold_table.items() if kind != "partition scan inputs")
    lines += ["Not checked", "-----------", "",
              "The figures of the fixes that the layout has are measured on it. Whether the cures are on is read from "
              "the floorplan's log, where the setting is made for every later stage, and not from each stage "
              "database. Length buffers that first appear in the route stage are charged to the wire rule where the "
              "stage ran it, because the repair after global route names its buffers alike. The hold paths were "
              "timed in the functional mode only.", ""]
    if proposals:
        scaled = [name for fix, name in (("fill pins at the channel end", "fill"),
                                         ("chains ordered by clock leaf", "chain"),
                                         ("built scan enable tree", "scan enable"))
                  if any(entry[0] == fix for entry in proposals)]
        lines += ["The savings of the proposed fixes are estimates from this run's databases, and none has been "
                  "built."
                  + (f" The {listing(scaled)} {'saving scales' if len(scaled) == 1 else 'savings scale'} the present "
                     "buffers by wire length, leaf crossings or pin count." if scaled else "")
                  + f" {number(not_needed)} hold buffers outside the partition scan inputs are not needed as the "
                  "layout stands, so a fix that moves the clocks can free more or fewer than estimated.", ""]
    pathlib.Path(doc).write_text("\n".join(reflow(lines)))
    say(f"PASS, {doc} written")


def main():
    parser = argparse.ArgumentParser(description="Counts the top's cells by stage and cause.")
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain", help="find the stage folders behind a final folder")
    chain.add_argument("--final", required=True, help="the top's final stage folder")
    chain.add_argument("--out", required=True, help="the chain file to write")
    record = commands.add_parser("report", help="write the record from the dumps")
    add_record_arguments(record, "make top-cell-growth")
    record.add_argument("--setup-margin", type=float, required=True, help="the setup repair's margin in ps")
    arguments = parser.parse_args()
    if arguments.command == "chain":
        top_chain(arguments.final, arguments.out)
    else:
        report(arguments.work, arguments.doc, arguments.command, arguments.hold_margin, arguments.setup_margin,
               arguments.reference, arguments.release, arguments.save_figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
