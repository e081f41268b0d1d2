#!/usr/bin/env python3
# Partition cell growth record

import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

from cell_growth import (NOT_CELLS, PART_RESULTS, PARTITION, ROUTE_STEP_TEXT, Claims, Growth, add_record_arguments,
                         chain_note, check_databases, clean, enable_tree, fail, fixes_table, hold_rows, hold_summary,
                         instance_kind, listing, load_reference, merge_hold, number, number_or_blank,
                         partition_chain, read_cures, read_global_route, read_hold, read_replays, read_scan_reorder,
                         read_wire_rule, reference_figure, reflow, replay_table, root_label, save_figures, say,
                         scan_links, spare_sentence, step_of, table, write_chain)

PLANNED_CELLS = 20000
PARTITION_COPIES = 4
BANK = re.compile(r"u_bank\.u_macro")
INPUT_KINDS = ("fill inputs to registers", "configuration inputs to registers", "other inputs to registers")

# Sizes of the proposed fixes, as in the top's record
# A built scan enable tree's leaves drive 48 pins, and its trunk adds a tenth. Input registers may move
# 20 ps early, inside sign-off's port skew of 30 ps.
ENABLE_LEAF_PINS = 48
ENABLE_TRUNK_SHARE = 0.1
PORT_EARLY_PS = 20.0

# Stage databases of the partition, in flow order
PART_STAGES = [
    ("synthesis", "floorplan", f"{PART_RESULTS}/1_synth.odb"),
    ("floorplan", "floorplan", f"{PART_RESULTS}/2_floorplan.odb"),
    ("global placement", "gpl", f"{PART_RESULTS}/3_3_place_gp.odb"),
    ("placement repair", "place", f"{PART_RESULTS}/3_place.odb"),
    ("clock tree and repair", "cts", f"{PART_RESULTS}/4_cts.odb"),
    ("global route and repair", "route", f"{PART_RESULTS}/5_1_grt.odb"),
    ("detailed route", "route", f"{PART_RESULTS}/5_route.odb"),
    ("ECO", "eco", "5_route.odb"),
    ("final", "final", f"{PART_RESULTS}/6_final.odb"),
]


# Stage chain

def part_chain(final_dir, out):
    folders = partition_chain(final_dir)
    databases = [(name, folders[stage] / inside) for name, stage, inside in PART_STAGES if stage in folders]
    check_databases(databases)
    chain = {"folders": {name: str(path) for name, path in folders.items()},
             "cures": read_cures(folders["floorplan"]),
             "databases": [[name, str(path)] for name, path in databases]}
    cts = folders["cts"] / PART_RESULTS
    write_chain(chain, out, {"FINAL_DB": folders["final"] / PART_RESULTS / "6_final.odb",
                             "FINAL_SPEF": folders["final"] / "stage.spef",
                             "CTS_DB": cts / "4_cts.odb", "CTS_SDC": cts / "4_cts.sdc"})
    say(f"cures of nets into and over blocks {chain['cures']}")


# Causes of buffers
# The pins feed registers at the spine edge, the fill registers write the banks, the bank outputs feed the
# crossbar registers, and the local reset register fans out to every unit.

def is_bank(design, instance):
    return bool(instance) and design.is_block(instance)


def buffer_cause(design, name, step, leaves, root):
    net = design.output_net(name)
    if step == "clock tree" or (net and design.nets[net][0] == "CLOCK"):
        return "clock tree"
    if any(not load.startswith("port:") and is_bank(design, load.rsplit("/", 1)[0]) for load in leaves):
        return "bank SRAM inputs"
    driver = design.nets[root][3]
    driver_instance = design.driver_instance(root)
    if is_bank(design, driver_instance):
        return "bank SRAM outputs"
    pin_names = [load.rsplit("/", 1)[-1] for load in leaves if not load.startswith("port:")]
    if pin_names and pin_names.count("SE") * 2 > len(pin_names):
        return "scan enable"
    if pin_names and all(pin == "SI" for pin in pin_names):
        return "scan chain"
    if driver.startswith("port:fill_"):
        return "fill inputs"
    if driver.startswith("port:cfg_"):
        return "configuration inputs"
    if driver.startswith("port:"):
        return "other input ports"
    if any(load.startswith("port:") for load in leaves):
        return "output ports"
    if driver_instance and clean(driver_instance).startswith("local_rst_n"):
        return "reset"
    return "other logic"


# Hold paths

def hold_kind(endpoint, startpoint):
    if BANK.search(clean(endpoint)):
        return "bank SRAM inputs"
    if "/" not in endpoint:
        return "output ports"
    kind = "scan chain (SI)" if endpoint.endswith("/SI") else "register data"
    if "/" not in startpoint:
        group = re.match(r"^(fill|cfg)_", startpoint)
        names = {"fill": "fill inputs", "cfg": "configuration inputs"}
        return f"{names[group.group(1)] if group else 'other inputs'} to registers"
    if BANK.search(clean(startpoint)):
        return "bank SRAM outputs to registers"
    return kind


# Record

def report(work, doc, command, hold_margin, reference_file=None, release=None, save=None):
    work = pathlib.Path(work)
    chain_file = work / "chain.json"
    if not chain_file.is_file():
        fail(f"{chain_file} is missing, so the chain step has not run")
    chain = json.loads(chain_file.read_text())
    folders = {name: pathlib.Path(path) for name, path in chain["folders"].items()}

    # Count each stage and step
    cures = chain.get("cures")
    if cures not in ("on", "off"):
        fail(f"{chain_file} does not say whether the cures are on, so rerun the chain step")
    wire_rule = read_wire_rule(folders["route"])
    growth = Growth(work, chain, [name for name, stage, _ in PART_STAGES if stage in folders],
                    wire_rule=bool(wire_rule))
    final, cells = growth.final, growth.cells
    placed = growth.designs["placement repair"].instances

    # Charge each buffer of the routed partition
    say("tracing the buffers of the routed partition")
    buffer_total = growth.trace_buffers(buffer_cause, root_label)

    # Split the growth after placement by step
    # Cells that a later stage adds and the routed partition still holds, less placed cells that are gone
    later = growth.stages[growth.stages.index("placement repair") + 1:]
    since_placement = collections.Counter()
    for instance, value in final.instances.items():
        if instance not in placed and instance_kind(instance, value[0]) not in NOT_CELLS:
            since_placement[(growth.step(instance, value[0]), growth.first_stage.get(instance, "final"))] += 1
    gone = sum(1 for instance, value in placed.items() if instance not in final.instances
               and instance_kind(instance, value[0]) not in NOT_CELLS)
    part_growth = cells["final"] - cells["placement repair"]
    part_buffers = growth.buffers("final") - growth.buffers("placement repair")
    if sum(since_placement.values()) - gone != part_growth:
        fail("the steps after placement do not add up to the partition's growth")

    # Follow the fill data from the pins through the input registers to the banks
    fill_pins = sorted(int(match.group(1)) for pin in final.pins
                       for match in [re.match(r"^port:fill_data\[(\d+)\]$", pin)] if match)
    if not fill_pins:
        fail("the routed partition has no fill_data pins")
    pin_nets = [final.pin_net[f"port:fill_data[{bit}]"] for bit in fill_pins]
    register_nets = []
    for bit, net in zip(fill_pins, pin_nets):
        registers = [load.rsplit("/", 1)[0] for load in final.leaves(net) if load.endswith("/D")]
        if len(registers) != 1 or len(final.driven_nets(registers[0])) != 1:
            fail(f"fill_data[{bit}] does not end at one register that drives one net")
        register_nets += final.driven_nets(registers[0])
    pin_side, bank_side = final.tree_figures(pin_nets), final.tree_figures(register_nets)
    fill_bits = len(fill_pins)
    fill_wire = (pin_side["wire"] + bank_side["wire"]) / fill_bits

    # Place the fill pin group on the spine edge, which holds every port
    fill_points = [final.pins[f"port:fill_data[{bit}]"] for bit in fill_pins]
    axis = 1 if (max(p[1] for p in fill_points) - min(p[1] for p in fill_points)
                 >= max(p[0] for p in fill_points) - min(p[0] for p in fill_points)) else 0
    edge = [point[axis] for pin, point in final.pins.items() if pin.startswith("port:")]
    edge_low, edge_high = min(edge), max(edge)
    group_low, group_high = min(p[axis] for p in fill_points), max(p[axis] for p in fill_points)
    group_centre = (group_low + group_high) / 2
    fill_at_end = min(group_centre - edge_low, edge_high - group_centre) < (edge_high - edge_low) / 3

    # Read the hold paths of both corners
    hold = merge_hold([read_hold(work / f"hold_{corner}.tsv", hold_margin, hold_kind) for corner in ("fast", "slow")])
    hold_table, hold_skews = hold_summary(hold)
    hold_buffers = sum(entry["buffers"] for entry in hold_table.values())
    hold_total = sum(1 for name, value in final.instances.items() if step_of(name, value[0]) == "hold repair")
    bank_limit = max((entry[5] for entry in hold.values() if entry[0] == "bank SRAM inputs"), default=0.0)

    # Follow the scan chains from flop to flop
    links, crossings, leaves = scan_links(final, "partition")

    # Find the fixes that the layout has
    reorder = read_scan_reorder(folders["cts"])
    tree_cells, tree_kept = enable_tree(final)
    input_buffers = [name for name in final.instances if re.match(r"^input_clock_buffer_\d+$", name)]
    bank_skew = statistics.median(hold_skews["bank SRAM inputs"]) if hold_skews["bank SRAM inputs"] else 0.0
    banks_early = bool(hold_skews["bank SRAM inputs"]) and bank_skew < 0
    wire_cells = [name for name, value in final.instances.items() if growth.step(name, value[0]) == "wire rule"]

    # Estimate each proposal on the buffers that the ones before it leave
    claim = Claims()

    def hold_cells(kinds, limit=None):
        return [cell for cell, entry in hold.items() if entry[0] in kinds and (limit is None or entry[3] <= limit)]

    enable_cells = [name for name, cause in growth.cause_of.items() if cause == "scan enable"]
    enable_roots = {final.logical_root(final.input_net(name)) for name in enable_cells}
    enable_pins = max((len(final.leaves(root)) for root in enable_roots), default=0)
    enable_estimate = round(enable_pins / ENABLE_LEAF_PINS * (1 + ENABLE_TRUNK_SHARE))
    chain_share = 1 - len(leaves) / crossings if crossings else 0.0
    proposals = []
    if not reorder:
        proposals.append(["chains ordered by clock leaf", "flow", claim(hold_cells(["scan chain (SI)"]), chain_share)])
    if not banks_early:
        proposals.append(["banks clocked earlier", "clock tree", claim(hold_cells(["bank SRAM inputs"], bank_limit))])
    if not input_buffers:
        proposals.append(["input registers on an early leaf", "clock tree",
                          claim(hold_cells(INPUT_KINDS, PORT_EARLY_PS))])
    if not tree_cells:
        proposals.append(["built scan enable tree", "flow",
                          claim(enable_cells, 1 - enable_estimate / max(1, len(set(enable_cells) - claim.claimed)))])
    total_saving = sum(entry[2] for entry in proposals)

    # Read the global route and the replays
    congestion, route_report, fullest = read_global_route(folders["route"], PARTITION)
    replay = read_replays(work)
    routed_repair = since_placement[("slew, load and length repair", "global route and repair")]
    route_stage = "global route and repair"
    route_growth = cells[route_stage] - cells["clock tree and repair"]
    route_steps = [(step, count) for (stage, step), count in sorted(growth.added.items(), key=lambda item: -item[1])
                   if stage == route_stage and count]

    # Measure each fix, built or not, so that a later run can print these beside its own
    causes = growth.causes
    input_hold = sum(hold_table[kind]["buffers"] for kind in INPUT_KINDS)
    measures = {
        "cells added by the route stage": route_growth,
        "wire rule cells": len(wire_cells),
        "wire per fill bit in the partition (um)": round(fill_wire, 1),
        "scan chain buffers": causes["scan chain"]["total"],
        "scan enable buffers": causes["scan enable"]["total"],
        "hold buffers at bank inputs": hold_table["bank SRAM inputs"]["buffers"],
        "hold buffers after input pins": input_hold,
        "spare cells": growth.spares("final"),
    }

    # Keep the figures that a later run prints beside its own
    figures = growth.figures(folders["final"])
    figures.update({"placed": cells["placement repair"], "routed": cells["final"],
                    "wire per fill bit": round(fill_wire, 1), "fixes": measures})
    (work / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    if release:
        save_figures(save, "part", release, figures)
    reference = load_reference(reference_file, "part", folders["final"])
    say(f"partition {cells['synthesis']} cells at synthesis, {cells['placement repair']} placed, "
        f"{cells['final']} routed, {buffer_total} buffers")

    # Write the record
    say(f"writing {doc}")
    lines = ["Partition cell growth", "=====================", "",
             f"The partition grows from {number(cells['synthesis'])} cells at synthesis to "
             f"{number(cells['placement repair'])} after placement and {number(cells['final'])} routed, "
             f"{number(growth.buffers('final'))} of them buffers. This record counts the partition's cells in every "
             "stage database of one back-end run, charges each buffer of the routed partition to the step that "
             "added it and to what it drives, and traces the hold buffers and the fill data path. It also replays "
             "the repair after global route with and without the layout tool's cures of nets into and over blocks. "
             f"It is generated by ``{command}``, so rerun that after a new back end instead of editing this file. "
             "A cell here is any placed instance but a tap, a fill cell, a bank SRAM or a spare cell.", ""]
    lines += table(["Stage", "Folder"], [[name, f"``{path.name}``"] for name, path in folders.items()])

    # Stages and steps
    lines += ["Cells by stage", "--------------", ""]
    lines += growth.stage_table(reference)
    lines += [spare_sentence(growth, "partition"), ""]
    lines += ["Each step's new cells, and how many of them the routed partition still holds:", ""]
    lines += growth.step_table()

    # Growth after placement
    steps = collections.Counter()
    for (step, _), count in since_placement.items():
        steps[step] += count
    later = [stage for stage in later if any(key[1] == stage and count for key, count in since_placement.items())]
    rows = [[step, number(total)] + [number(since_placement[(step, stage)]) for stage in later]
            for step, total in steps.most_common()]
    rows.append(["placed cells taken out", f"-{number(gone)}"] + [""] * len(later))
    rows.append(["growth from placement to routing", f"{part_growth:+,}"] + [""] * len(later))
    lines += ["Growth after placement", "----------------------", "",
              f"The routed partition holds {number(part_growth)} cells more than the placed one, "
              f"{number(part_buffers)} of them buffers. By the step and stage that added the cells that it still "
              "holds:", ""]
    lines += table(["Step", "Cells"] + [stage.capitalize() for stage in later], rows)
    lines += [f"Hold repair accounts for {number(steps['hold repair'])} of them"
              + (f", the wire rule for {number(steps['wire rule'])}," if wire_rule else "")
              + " and the repair of slew, capacitance and length after global route for "
              f"{number(routed_repair)}.", ""]

    # Causes
    lines += ["Buffers by cause", "----------------", "",
              f"Each of the routed partition's {number(buffer_total)} buffers is charged to what it drives (a bank "
              "pin behind it, the scan enable, a scan input, an output port), to the input pins or bank outputs "
              "that it carries, to the local reset, or else to the partition's other logic.", ""]
    lines += growth.cause_table(reference)
    lines += ["The drivers whose nets take the most buffers, with each bit's routed wire and the part of it over "
              "the banks:", ""]
    lines += growth.driver_table()

    # Fill data path
    lines += ["Fill data path", "--------------", "",
              f"Each of the {fill_bits} fill data bits runs from its pin to an input register at the spine edge, and "
              "from that register to one bank's write data pin. The register's output also carries its scan link.",
              ""]
    lines += table(["Part", "Wire per bit (um)", "Buffers per bit"], [
        ["pin to input register", f"{pin_side['wire'] / fill_bits:.0f}", f"{pin_side['buffers'] / fill_bits:.1f}"],
        ["input register to bank", f"{bank_side['wire'] / fill_bits:.0f}", f"{bank_side['buffers'] / fill_bits:.1f}"],
        ["fill bit in the partition", f"{fill_wire:.0f}",
         f"{(pin_side['buffers'] + bank_side['buffers']) / fill_bits:.1f}"]])
    lines += [f"Of the wire from the registers, {bank_side['over'] / fill_bits:.0f} um a bit runs over the banks."
              + (f" In {reference['release']} each bit had {reference['wire per fill bit']:.0f} um in the partition."
                 if reference else ""), ""]

    # Hold
    lines += ["Hold buffers", "------------", "",
              "The hold paths were timed at both corners on the routed partition with its extraction, in the "
              "functional mode with scan_en free, as the repair after the tree saw them. Each hold buffer is charged "
              "to the most critical endpoint behind it, at the corner that needs it more. Skew alone means that the "
              f"endpoint would meet hold and the repair's margin of {hold_margin:g} ps without hold buffers if its "
              "launch and capture registers were clocked together. Not needed means that it meets them without its "
              f"hold buffers as the layout stands. {number(hold_buffers)} of the routed partition's "
              f"{number(hold_total)} hold buffers lie on the worst hold path of some endpoint:", ""]
    lines += hold_rows(hold_table, hold_skews)
    lines += [f"The bank inputs' hold time reaches {bank_limit:.0f} ps." if bank_limit
              else "No hold buffer serves a bank input.", ""]

    # Route
    lines += ["Global route", "------------", ""]
    lines += table(["Route", "Overflow (tracks)"], [[text, number(total)] for text, _, total in congestion])
    lines += [f"The fullest 10 um tile of the last global route is at {fullest}. Lines from the run's own report "
              "of the global route:", "", ".. code-block:: text", ""]
    lines += ["   " + line for line in route_report.splitlines()
              if re.match(r"^congestion: (global route overflow|after the repairs|M\d guide usage|fullest tile)", line)]
    lines += [""]

    # Replay
    lines += ["Repair after global route", "-------------------------", "",
              f"The repair after global route kept {number(routed_repair)} cells in the routed partition. A replay of "
              "the global route and its slew, capacitance and fanout repair on this run's clock tree database, with "
              "the cures of nets into and over blocks on and off, gave:", ""]
    lines += replay_table(replay)
    on, off = int(replay["on"][0]), int(replay["off"][0])
    lines += [f"The cures account for {number(on - off)} cells of the partition's growth in the replay.", ""]

    # Causes and fixes
    fallbacks = {"cells added by the route stage": ("cells by stage", route_stage, "clock tree and repair"),
                 "wire per fill bit in the partition (um)": ("wire per fill bit",),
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
        steps_text = listing([f"{number(count)} by {ROUTE_STEP_TEXT.get(step, step)}" for step, count in route_steps])
        removed = growth.removed[route_stage]
        notes += ["*Cures off (setting).* The layout tool's cures of nets into and over blocks are off from the "
                  "floorplan on, so the repairs work to the sign-off's slew, capacitance and fanout limits. The route "
                  f"stage added {number(route_growth)} cells" + (f", {steps_text}" if steps_text else "")
                  + (f", less {number(removed)} taken out" if removed else "") + ". The replay above gives the cells "
                  "that the cures would add to the repair after global route.", ""]
    if wire_rule:
        built.append(row(f"wire rule of {wire_rule[0]:g} um", "flow", "wire rule cells"))
        still = "all" if len(wire_cells) == wire_rule[1] else number(len(wire_cells))
        shares = sorted(((entry["wire rule"], cause) for cause, entry in causes.items() if entry["wire rule"]),
                        reverse=True)[:3]
        notes += [f"*Wire rule (flow).* Before the first global route no wire runs more than {wire_rule[0]:g} um "
                  f"between repeaters, which added {number(wire_rule[1])} cells, {still} of them "
                  "still in the routed partition. The rule stands in for the cures as the guard against crosstalk, "
                  "and its length comes from the bound of the crosstalk estimate, so these buffers stay until that "
                  "bound allows longer wires."
                  + (" The largest shares go to the "
                     + listing([f"{cause} ({number(count)})" for count, cause in shares]) + "." if shares else ""), ""]
    if fill_at_end:
        built.append(row("fill pins at one end of the spine edge", "floorplan",
                         "wire per fill bit in the partition (um)"))
        notes += [f"*Fill pins at one end of the spine edge (floorplan).* The fill pins lie from {group_low:.0f} to "
                  f"{group_high:.0f} um along the spine edge, whose ports span {edge_low:.0f} to {edge_high:.0f} um, "
                  "so that the top can bring the fill bus in at the channel end. Each bit then runs "
                  f"{fill_wire:.0f} um in the partition from its pin to its bank"
                  + (f", against {earlier('wire per fill bit in the partition (um)'):.0f} um in "
                     f"{reference['release']}" if earlier("wire per fill bit in the partition (um)") else "")
                  + f", and takes {(pin_side['buffers'] + bank_side['buffers']) / fill_bits:.1f} buffers.", ""]
    if reorder:
        built.append(row("chains ordered by clock leaf", "flow", "scan chain buffers"))
        notes += chain_note(reorder, links, crossings, len(leaves), hold_table["scan chain (SI)"], "partition")
    if tree_cells:
        built.append(row("built scan enable tree", "flow", "scan enable buffers"))
        kept = "all" if tree_kept == len(tree_cells) else f"{number(tree_kept)} of them"
        notes += [f"*Built scan enable tree (flow).* A tree of {number(len(tree_cells))} cells, {kept} kept from "
                  f"repair, drives the {number(enable_pins)} scan enable pins, and {number(len(enable_cells))} "
                  "buffers carry scan enable in the routed partition.", ""]
    if banks_early:
        built.append(row("banks clocked early", "clock tree", "hold buffers at bank inputs"))
        notes += [f"*Banks clocked early (clock tree).* The banks are clocked a median {-bank_skew:.0f} ps before "
                  f"the registers that write them, and {number(hold_table['bank SRAM inputs']['buffers'])} hold "
                  "buffers remain in front of the bank inputs.", ""]
    if input_buffers:
        built.append(row("input registers on early leaves", "clock tree", "hold buffers after input pins"))
        notes += [f"*Input registers on early leaves (clock tree).* {number(len(input_buffers))} clock buffers of "
                  f"their own feed the input registers, and {number(input_hold)} hold buffers still follow input "
                  "pins.", ""]
    if growth.spares("final"):
        built.append(row("spare cells counted apart", "flow", "spare cells"))
        notes += [f"*Spare cells (flow).* The routed partition holds {number(growth.spares('final'))} spare cells "
                  "and their ties, named spare_*, which no other figure here counts.", ""]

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
    if cures == "on":
        lines += ["*Cures on (setting).* The layout tool's cures of nets into and over blocks are on. The replay "
                  f"above gives the cells that they add to the repair after global route, {number(on - off)} in "
                  "this run.", ""]
    if not reorder:
        lines += [f"*Scan chains stitched by location alone (flow).* {number(crossings)} of {number(links)} chain "
                  "links join flops on different clock leaves or gates, and "
                  f"{number(hold_table['scan chain (SI)']['skew alone'])} scan inputs take hold buffers for that skew "
                  "alone. Order each chain by clock leaf within its band, so that a chain leaves each of the "
                  f"{number(len(leaves))} leaves once.", ""]
    if not banks_early:
        lines += [f"*Bank hold (clock tree).* {number(hold_table['bank SRAM inputs']['buffers'])} hold buffers sit in "
                  f"front of the bank inputs, whose hold time is {bank_limit:.0f} ps, and the banks are clocked a "
                  f"median {bank_skew:.0f} ps after the registers that write them. Feed each bank's clock buffer "
                  f"about {bank_limit:.0f} ps earlier, from higher in the register tree. That much setup slack moves "
                  "from the bank inputs' paths to the read path.", ""]
    if not input_buffers:
        lines += [f"*Input port hold (clock tree).* {number(input_hold)} hold buffers follow input pins, "
                  f"{number(hold_table['fill inputs to registers']['buffers'])} of them fill pins. Clock the input "
                  f"registers from a leaf up to {PORT_EARLY_PS:g} ps before the mean, within sign-off's port skew.",
                  ""]
    if not tree_cells:
        lines += [f"*Scan enable buffered as data (flow).* {number(len(enable_cells))} buffers drive "
                  f"{number(enable_pins)} scan enable pins, which are static in every mode. A built tree of about "
                  f"{enable_estimate} BUFx16, kept from repair, serves them.", ""]
    if proposals:
        lines += table(["Proposed fix", "Kind", "Saving (cells)"],
                       [[fix, kind, number(saving)] for fix, kind, saving in proposals])
        lines += ["Before and after the proposed fixes, as estimated:", ""]
        lines += table(["Count", "Now", "Estimated after"], [
            ["routed partition", number(cells["final"]), number(cells["final"] - total_saving)],
            ["buffers of the routed partition", number(buffer_total), number(buffer_total - total_saving)],
            [f"{PARTITION_COPIES} copies", number(PARTITION_COPIES * cells["final"]),
             number(PARTITION_COPIES * (cells["final"] - total_saving))]])

    # Engine
    lines += ["Cells of the partition", "----------------------", "",
              "The placed count is taken after placement repair. The plan is the specification's, section Levels "
              "and instances.", ""]
    header = ["Count", "Placed", "Routed"]
    rows = [["partition", number(cells["placement repair"]), number(cells["final"])],
            [f"{PARTITION_COPIES} copies", number(PARTITION_COPIES * cells["placement repair"]),
             number(PARTITION_COPIES * cells["final"])],
            ["spare cells, apart", number(growth.spares("placement repair")), number(growth.spares("final"))],
            ["planned", number(PLANNED_CELLS), ""]]
    if reference:
        header += [f"Placed in {reference['release']}", f"Routed in {reference['release']}"]
        rows[0] += [number_or_blank(reference["placed"]), number_or_blank(reference["routed"])]
        rows[1] += [number_or_blank(PARTITION_COPIES * reference["placed"]),
                    number_or_blank(PARTITION_COPIES * reference["routed"])]
        rows[2:] = [row + ["", ""] for row in rows[2:]]
    lines += table(header, rows)
    lines += ["The engine's cells, the top's and the partitions' together, are in the top's record, *Top cell "
              "growth*, section Engine.", ""]

    # Limits of the record
    lines += ["Not checked", "-----------", "",
              "The figures of the fixes that the layout has are measured on it. Whether the cures are on is read from "
              "the floorplan's log, where the setting is made for every later stage, and not from each stage "
              "database. Length buffers that first appear in the route stage are charged to the wire rule where the "
              "stage ran it, because the repair after global route names its buffers alike. The hold paths were "
              "timed in the functional mode only. The replay repeats the global route and the repair of slew, "
              "capacitance and fanout, not the timing repair that follows them in the route stage, so it gives no "
              "count of the hold buffers that the cures cost.", ""]
    if proposals:
        scaled = [name for fix, name in (("chains ordered by clock leaf", "chain"), ("built scan enable tree",
                                                                                      "scan enable"))
                  if any(entry[0] == fix for entry in proposals)]
        moved = [name for fix, name in (("banks clocked earlier", "bank"),
                                        ("input registers on an early leaf", "input register"))
                 if any(entry[0] == fix for entry in proposals)]
        lines += ["The savings of the proposed fixes are estimates from this run's databases, and none has been "
                  "built."
                  + (f" The {listing(scaled)} {'saving scales' if len(scaled) == 1 else 'savings scale'} the present "
                     "buffers by leaf crossings or pin count." if scaled else "")
                  + (f" Moving the {listing(moved)} clocks was not timed for setup." if moved else ""), ""]
    pathlib.Path(doc).write_text("\n".join(reflow(lines)))
    say(f"PASS, {doc} written")


def main():
    parser = argparse.ArgumentParser(description="Counts the partition's cells by stage and cause.")
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain", help="find the stage folders behind a final folder")
    chain.add_argument("--final", required=True, help="the partition's final stage folder")
    chain.add_argument("--out", required=True, help="the chain file to write")
    record = commands.add_parser("report", help="write the record from the dumps")
    add_record_arguments(record, "make part-cell-growth")
    arguments = parser.parse_args()
    if arguments.command == "chain":
        part_chain(arguments.final, arguments.out)
    else:
        report(arguments.work, arguments.doc, arguments.command, arguments.hold_margin, arguments.reference,
               arguments.release, arguments.save_figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
