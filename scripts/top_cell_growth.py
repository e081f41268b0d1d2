#!/usr/bin/env python3
# Top cell growth record

import argparse
import collections
import csv
import json
import pathlib
import re
import statistics
import sys
import textwrap

TOP_RESULTS = "results/asap7/mpr_top/base"
PART_RESULTS = "results/asap7/mpr_part/base"
PARTITION = "mpr_part"
SRAM = re.compile(r"^fakeram7_")
PLANNED_CELLS = 110000
PARTITION_COPIES = 4

# Sizes of the proposed fixes
# A built scan enable tree's leaves drive 48 pins, three quarters of a clock leaf's 64, and its trunk adds a
# tenth. Input registers may move 20 ps early, inside sign-off's port skew of 30 ps.
ENABLE_LEAF_PINS = 48
ENABLE_TRUNK_SHARE = 0.1
PORT_EARLY_PS = 20.0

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

# Steps that add cells, told apart by the names that the repairs and the project's hooks give them
STEP_NAMES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload)|_trunk_\d+$|_clock_delay_\d+$|_stem_(root|leaf_buffer)$"
                              r"|^sram_clock_buffer_")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("padding", re.compile(r"_pad_\d+_\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_(in|out)_top_buffer_\d+$")),
    ("slew, load and length repair", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone|remap)\d+$")),
]

BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CELL_KINDS = [
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("flop", re.compile(r"^(SDF|DFF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", BUFFER),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
]


def fail(text):
    print(f"growth: FAIL, {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"growth: {text}", flush=True)


def read_file(path):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")
    return pathlib.Path(path).read_text(errors="replace")


# Stage chain

def same_file(first, second):
    a, b = first.stat(), second.stat()
    return a.st_size == b.st_size and int(a.st_mtime) == int(b.st_mtime)


# The back end copies each stage's input into the next stage's folder with its time kept, so a stage
# folder's parent is the one that holds a file of the same size and time as that copy.
def parent_folder(stage_root, inside, reference, required=True):
    if not reference.is_file():
        fail(f"{reference} is missing")
    found = []
    if stage_root.is_dir():
        found = [folder for folder in sorted(stage_root.iterdir()) if (folder / inside).is_file()
                 and (folder / "done").is_file() and same_file(folder / inside, reference)]
    if len(found) == 1:
        return found[0]
    if required or found:
        fail(f"{len(found)} folders under {stage_root} hold the {reference.name} that {reference.parent} "
             "started from")
    return None


def resolve_chain(final_dir):
    final_dir = pathlib.Path(final_dir)
    if not (final_dir / "done").is_file():
        fail(f"{final_dir} is not a finished final stage of the top")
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

    # Find the partition that the top read
    log = read_file(final_dir / "flow.log")
    part_final = re.search(r"(\S*/mpr_part/final/[0-9a-f]{12})/", log)
    part_views = re.search(r"(\S*/mpr_part/(?:views|handoff)/[0-9a-f]{12})/", log)
    if not part_final or not part_views:
        fail(f"{final_dir / 'flow.log'} names no partition final database or views")
    part_final = pathlib.Path(part_final.group(1))
    part_build = part_final.parent.parent
    part_route = parent_folder(part_build / "route", f"{PART_RESULTS}/5_route.odb",
                               part_final / PART_RESULTS / "5_route.odb")
    part_cts = parent_folder(part_build / "cts", f"{PART_RESULTS}/4_cts.odb", part_route / PART_RESULTS / "4_cts.odb")
    part_place = parent_folder(part_build / "place", f"{PART_RESULTS}/3_place.odb",
                               part_cts / PART_RESULTS / "3_place.odb")

    databases = [(name, folders[stage] / inside) for name, stage, inside in TOP_STAGES if stage in folders]
    databases += [("partition placed", part_place / PART_RESULTS / "3_place.odb"),
                  ("partition routed", part_final / PART_RESULTS / "6_final.odb")]
    for name, path in databases:
        if not path.is_file():
            fail(f"the {name} database {path} is missing")
    return {
        "folders": {name: str(path) for name, path in folders.items()},
        "part_final": str(part_final),
        "part_place": str(part_place),
        "part_views": part_views.group(1),
        "databases": [[name, str(path)] for name, path in databases],
    }


def write_chain(final_dir, out):
    chain = resolve_chain(final_dir)
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(chain, indent=1) + "\n")
    lines = [f"{dump_name(name)} {path} {int(name == 'final')}" for name, path in chain["databases"]]
    out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    final = pathlib.Path(chain["folders"]["final"])
    cts = pathlib.Path(chain["folders"]["cts"]) / TOP_RESULTS
    out.with_suffix(".env").write_text(f"FINAL_DB={final / TOP_RESULTS / '6_final.odb'}\n"
                                       f"FINAL_SPEF={final / 'stage.spef'}\n"
                                       f"CTS_DB={cts / '4_cts.odb'}\nCTS_SDC={cts / '4_cts.sdc'}\n"
                                       f"PART_VIEWS={chain['part_views']}\n")
    for name, folder in chain["folders"].items():
        say(f"{name} {folder}")
    say(f"partition placed {chain['part_place']}, final {chain['part_final']}, views {chain['part_views']}")


def dump_name(stage):
    return stage.replace(" ", "_")


# Database dumps

class Design:
    def __init__(self, path):
        self.instances = {}
        self.nets = {}
        self.pin_net = {}
        self.pins = {}
        path = pathlib.Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"the dump {path} is missing or empty")
        with path.open() as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.instances[fields[1]] = (fields[2], *map(float, fields[3:7]), fields[7] == "1")
                elif fields[0] == "P":
                    self.pins[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "N":
                    pairs = (item.split("=") for item in fields[4].split(",") if item)
                    over = {key: float(value) for key, value in pairs}
                    loads = fields[6].split() if fields[6] else []
                    self.nets[fields[1]] = (fields[2], float(fields[3]), over, fields[5], loads)
                    if fields[5]:
                        self.pin_net[fields[5]] = fields[1]
                    for load in loads:
                        self.pin_net[load] = fields[1]
        if not self.instances:
            fail(f"the dump {path} lists no instance")

    def master(self, name):
        return self.instances[name][0]

    def centre(self, name):
        _, x0, y0, x1, y1, _ = self.instances[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def is_block(self, name):
        master = self.master(name)
        return master == PARTITION or bool(SRAM.match(master))

    def output_net(self, name):
        return self.pin_net.get(name + "/Y")

    def input_net(self, name):
        return self.pin_net.get(name + "/A")

    # The net that a chain of buffers and inverters carries, traced back to its first driver
    def logical_root(self, net):
        for _ in range(400):
            driver = self.nets[net][3]
            if not driver or driver.startswith("port:"):
                return net
            instance = driver.rsplit("/", 1)[0]
            if not REPEATER.match(self.master(instance)):
                return net
            upstream = self.input_net(instance)
            if upstream is None:
                return net
            net = upstream
        return net

    # The nets and repeaters of the tree that a net drives through buffers and inverters
    def tree(self, net):
        nets, repeaters, stack = [], [], [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for load in self.nets[current][4]:
                if load.startswith("port:"):
                    continue
                instance = load.rsplit("/", 1)[0]
                if REPEATER.match(self.master(instance)):
                    repeaters.append(instance)
                    downstream = self.output_net(instance)
                    if downstream:
                        stack.append(downstream)
        return nets, repeaters

    # The pins behind a net, through buffers and inverters
    def leaves(self, net):
        found = []
        nets, _ = self.tree(net)
        for current in nets:
            for load in self.nets[current][4]:
                if load.startswith("port:") or not REPEATER.match(self.master(load.rsplit("/", 1)[0])):
                    found.append(load)
        return found


def cell_kind(master):
    if master == PARTITION or SRAM.match(master):
        return "block"
    for kind, pattern in CELL_KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def counts(instances):
    kinds = collections.Counter(cell_kind(value[0]) for value in instances.values())
    cells = sum(count for kind, count in kinds.items() if kind not in ("tap", "fill", "block"))
    return cells, kinds


def step_of(name, master):
    if re.match(r"^TIE", master):
        return "ties"
    for step, pattern in STEP_NAMES:
        if pattern.search(name):
            return step
    return "other"


def clean(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", clean(name))


# Causes of buffers

def root_label(design, net, leaves):
    driver = design.nets[net][3]
    if driver.startswith("port:"):
        return "port " + bus(driver[5:])
    if not driver:
        return "undriven"
    instance, pin = driver.rsplit("/", 1)
    if design.is_block(instance):
        return bus(instance) + "/" + bus(pin)
    if cell_kind(design.master(instance)) == "flop":
        return re.sub(r"\$.*", "", bus(instance))
    pin_names = collections.Counter(load.rsplit("/", 1)[-1] for load in leaves if not load.startswith("port:"))
    common, count = pin_names.most_common(1)[0] if pin_names else ("?", 0)
    if count * 2 > len(leaves) and common in ("SE", "CLK"):
        return f"{'scan enable' if common == 'SE' else 'clock'} from {clean(instance)}"
    return f"{clean(instance)} to {len(leaves)} pins"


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


# Each hold buffer is charged to the most critical endpoint whose worst hold path runs through it. The
# endpoint's need counts the clock skew (capture less launch, after reconvergence credit), the
# uncertainty, the hold time and the repair's margin, against the path's delay without the hold buffers.
HOLD_REASONS = ["not needed", "skew alone", "hold time"]


def read_hold(path, margin_ps, partition_insertion_ps):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"the hold paths {path} are missing")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        fail(f"{path} holds no hold path")
    charged, endpoints = {}, {}
    for row in rows:
        value = {key: float(row[key]) for key in
                 ("slack", "arrival", "required", "target", "crpr", "margin", "launch", "match_delay")}
        launch = value["launch"]
        if row["startpoint"].startswith("u_part"):
            launch += partition_insertion_ps
        uncertainty = value["required"] - value["target"] - value["crpr"] - value["margin"]
        skew = value["target"] + value["crpr"] - launch
        delay = value["arrival"] - launch - value["match_delay"]
        floor = uncertainty + value["margin"] + margin_ps
        shortfall = skew + floor - delay
        reason = 0 if shortfall <= 0 else 1 if floor - delay <= 0 else 2
        endpoints[row["endpoint"]] = (hold_kind(row["endpoint"], row["startpoint"]), reason, skew, shortfall,
                                      row["startpoint"], value["margin"])
        for cell in filter(None, row["matches"].split(",")):
            if cell not in charged or value["slack"] < charged[cell][0]:
                charged[cell] = (value["slack"], row["endpoint"])
    return {cell: endpoints[endpoint] + (endpoint,) for cell, (_, endpoint) in charged.items()}


# A buffer is needed where either corner needs it, and its reason is the graver of the two.
def merge_hold(corners):
    merged = {}
    for corner in corners:
        for cell, entry in corner.items():
            old = merged.get(cell)
            if old is None or entry[1] > old[1] or (entry[1] == old[1] and entry[3] > old[3]):
                merged[cell] = entry
    return merged


# Congestion reports of the global router

CONGESTION = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) "
                        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_congestion(path):
    if not path.is_file():
        fail(f"the congestion report {path} is missing")
    items = CONGESTION.findall(path.read_text())
    total = sum(int(item[4]) for item in items)
    return items, total


# Record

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


def report(work, doc, command, hold_margin, setup_margin):
    work = pathlib.Path(work)
    chain_file = work / "chain.json"
    if not chain_file.is_file():
        fail(f"{chain_file} is missing, so the chain step has not run")
    chain = json.loads(chain_file.read_text())
    folders = {name: pathlib.Path(path) for name, path in chain["folders"].items()}

    # Count each stage
    say("reading the stage dumps")
    designs = {name: Design(work / f"{dump_name(name)}.tsv") for name, _ in chain["databases"]}
    final = designs["final"]
    if not final.nets:
        fail("the final dump holds no nets")
    stage_counts = {name: counts(design.instances) for name, design in designs.items()}
    stages = [name for name, _, _ in TOP_STAGES if name in designs]

    # Date each instance by the stage where it first appears
    first_stage = {}
    for name in stages:
        for instance in designs[name].instances:
            first_stage.setdefault(instance, name)

    # Count the cells that each step added and removed
    added, kept, removed = collections.Counter(), collections.Counter(), collections.Counter()
    for before, name in zip(stages, stages[1:]):
        old, new = designs[before].instances, designs[name].instances
        for instance, value in new.items():
            if instance not in old and cell_kind(value[0]) not in ("tap", "fill", "block"):
                step = step_label(name, step_of(instance, value[0]))
                added[(name, step)] += 1
                kept[(name, step)] += instance in final.instances
        removed[name] = sum(1 for instance, value in old.items()
                            if instance not in new and cell_kind(value[0]) not in ("tap", "fill", "block"))

    # Charge each buffer of the routed top to a cause and to the bus that it carries
    say("tracing the buffers of the routed top")
    causes = collections.defaultdict(collections.Counter)
    buses = collections.defaultdict(lambda: {"buffers": 0, "roots": set()})
    cause_of, labels = {}, {}
    for instance, value in final.instances.items():
        upstream, downstream = final.input_net(instance), final.output_net(instance)
        if not BUFFER.match(value[0]) or upstream is None or downstream is None:
            continue
        group = step_group(first_stage.get(instance, "final"), step_of(instance, value[0]))
        root = final.logical_root(upstream)
        if root not in labels:
            labels[root] = root_label(final, root, final.leaves(root))
        cause = buffer_cause(final, instance, step_of(instance, value[0]), final.leaves(downstream), root)
        cause_of[instance] = cause
        causes[cause][group] += 1
        causes[cause]["total"] += 1
        entry = buses[labels[root]]
        entry["buffers"] += 1
        entry["roots"].add(root)
    buffer_total = len(cause_of)
    for entry in buses.values():
        nets = [net for root in entry["roots"] for net in final.tree(root)[0]]
        entry["wire"] = sum(final.nets[net][1] for net in nets)
        entry["over"] = sum(sum(final.nets[net][2].values()) for net in nets)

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
        if cell_kind(value[0]) not in ("tap", "fill", "block") and channel_y0 <= y <= channel_y1:
            if x < spine_x0 or x > spine_x1:
                channel_cells["west" if x < spine_x0 else "east"] += 1

    # Lay out the fill bus
    fill_pins = collections.defaultdict(list)
    for pin, (x, y) in final.pins.items():
        match = re.match(r"^(u_part\d)/fill_data\[(\d+)\]$", pin)
        if match:
            fill_pins[match.group(1)].append((int(match.group(2)), x, y))
    fill_registers = [final.centre(name) for name in final.instances
                      if clean(name).startswith("u_fill_bus.fill_data[")]
    fill = buses.get("u_fill_bus.fill_data[*]")
    if len(fill_pins) != PARTITION_COPIES or not fill_registers or fill is None:
        fail("the fill data pins, registers or buffers are not in the routed top")
    fill_bits = len(fill["roots"])
    fill_wire = fill["wire"] / fill_bits
    pin_step = statistics.median(abs(b[2] - a[2]) for pins in fill_pins.values()
                                 for a, b in zip(sorted(pins), sorted(pins)[1:]))
    pin_span = pin_step * (max(len(pins) for pins in fill_pins.values()) - 1)
    fill_distance = statistics.mean(abs(y - centre_line) for pins in fill_pins.values() for _, _, y in pins)
    new_distance = (channel_y1 - channel_y0) / 2 + pin_span / 2
    new_fill_wire = (spine_x1 - spine_x0) + PARTITION_COPIES * new_distance

    # Follow the scan chains from flop to flop
    links = crossings = 0
    leaves = set()
    for instance, value in final.instances.items():
        if cell_kind(value[0]) != "flop":
            continue
        leaves.add(final.pin_net.get(instance + "/CLK"))
        scan_net = final.pin_net.get(instance + "/SI")
        driver = final.nets[final.logical_root(scan_net)][3] if scan_net else ""
        if not driver or driver.startswith("port:") or cell_kind(final.master(driver.rsplit("/", 1)[0])) != "flop":
            continue
        links += 1
        crossings += final.pin_net.get(driver.rsplit("/", 1)[0] + "/CLK") != final.pin_net.get(instance + "/CLK")
    if not links:
        fail("no scan chain link between two flops of the routed top")

    # Read the hold paths of both corners
    # A partition output launches at its clock pin's arrival plus the partition's own mean insertion.
    insertion = {}
    for corner in ("fast", "slow"):
        text = read_file(pathlib.Path(chain["part_final"]) / f"{corner}.rpt")
        match = re.search(rf"^clock: {corner} flop mean ([\d.]+) ps", text, re.M)
        if not match:
            fail(f"the partition's {corner} report gives no flop mean")
        insertion[corner] = float(match.group(1))
    hold = merge_hold([read_hold(work / f"hold_{corner}.tsv", hold_margin, insertion[corner])
                       for corner in ("fast", "slow")])
    hold_table = collections.defaultdict(collections.Counter)
    hold_skews = collections.defaultdict(list)
    for kind, reason, skew, *_ in hold.values():
        hold_table[kind]["buffers"] += 1
        hold_table[kind][HOLD_REASONS[reason]] += 1
        hold_skews[kind].append(skew)
    hold_logs = {corner: read_file(work / f"hold_{corner}.log") for corner in ("fast", "slow")}
    boundary_hold = re.search(r"^hold: worst slack ([-\d.]+) ps", hold_logs["fast"], re.M)
    boundary_setup = re.search(r"^hold: worst setup slack ([-\d.]+) ps", hold_logs["slow"], re.M)
    if not boundary_hold or not boundary_setup:
        fail("the hold logs give no slack at the partition boundary")
    boundary_hold, boundary_setup = float(boundary_hold.group(1)), float(boundary_setup.group(1))

    # Read the global route
    route_reports = folders["route"] / "reports/asap7/mpr_top/base"
    congestion = []
    for file, text in (("congestion.rpt", "first route"),
                       ("congestion_post_repair_design.rpt", "after the slew repair"),
                       ("congestion_post_repair_timing.rpt", "after the timing repair"),
                       ("congestion_post_recover_power.rpt", "last reroute")):
        congestion.append((text,) + read_congestion(route_reports / file))
    tiles, overflow_groups = collections.Counter(), collections.Counter()
    for _, sources, _, _, overflow, x0, y0, _, _ in congestion[0][1]:
        tiles[(int(float(x0) // 10) * 10, int(float(y0) // 10) * 10)] += int(overflow)
        nets = [source[4:] for source in sources.split() if source[4:] in final.nets]
        for net in nets:
            root = final.logical_root(net)
            if root not in labels:
                labels[root] = root_label(final, root, final.leaves(root))
            overflow_groups[labels[root]] += int(overflow) / len(nets)
    route_report = read_file(folders["route"] / "congestion.rpt")
    summary = re.search(r"^congestion: global route overflow (\d+) tracks", route_report, re.M)
    if not summary or int(summary.group(1)) != congestion[0][2]:
        fail(f"the router's first congestion report adds up to {congestion[0][2]} tracks, not the route's own figure")
    mouth = sum(count for (x, y), count in tiles.items()
                if spine_x1 - 15 <= x + 5 <= spine_x1 + 15 and centre_line - 15 <= y + 5 <= centre_line + 15)

    # Read the balance of the trees from the tree stage's own lines
    cts_log = read_file(folders["cts"] / "flow.log")
    core_steps = re.findall(r"^cts: core flop mean ([\d.]+) ps, partition flop mean ([\d.]+) ps", cts_log, re.M)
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

    blocks = sum(1 for value in final.instances.values() if cell_kind(value[0]) == "block")

    # Read the replays of the repair after global route
    replay = {}
    for cures, name in (("1", "on"), ("0", "off")):
        path = work / f"replay_{cures}.log"
        match = re.search(r"^replay: cures (on|off), (\d+) cells added, limits broken before \((.*?)\) and after "
                          r"\((.*?)\), setup TNS ([-\d]+) ps, hold TNS ([-\d]+) ps", read_file(path), re.M)
        if not match or match.group(1) != name:
            fail(f"{path} holds no replay with the cures {name}")
        replay[name] = match.groups()[1:]

    # Count the engine
    cells = {name: stage_counts[name][0] for name in stage_counts}
    engine_placed = cells["placement repair"] + PARTITION_COPIES * cells["partition placed"]
    engine_routed = cells["final"] + PARTITION_COPIES * cells["partition routed"]
    say(f"top {cells['synthesis']} cells at synthesis, {cells['placement repair']} placed, {cells['final']} routed, "
        f"{buffer_total} buffers")
    say(f"engine {engine_placed} placed and {engine_routed} routed against {PLANNED_CELLS} planned")

    # Estimate each proposal on the buffers that the ones before it leave
    claimed = set()

    def claim(names, share=1.0):
        names = sorted(set(names) - claimed)
        names = names[:round(len(names) * max(0.0, min(1.0, share)))]
        claimed.update(names)
        return len(names)

    def hold_cells(kind, limit=None):
        return [cell for cell, entry in hold.items() if entry[0] == kind and (limit is None or entry[3] <= limit)]

    routed_repair = [name for name in cause_of if first_stage.get(name) == "global route and repair"
                     and step_of(name, final.master(name)) == "slew, load and length repair"]
    routed_repair_nets = len({final.logical_root(final.input_net(name)) for name in routed_repair})
    placed_repair = added[("clock tree and repair", "slew, load and length repair")]
    fill_cells = [name for name, cause in cause_of.items() if cause == "fill bus to the partitions"
                  and step_of(name, final.master(name)) != "hold repair"]
    scan_in_cells = [name for name, cause in cause_of.items() if cause == "partition scan inputs"]
    enable_cells = [name for name, cause in cause_of.items() if cause == "scan enable"]
    enable_roots = {final.logical_root(final.input_net(name)) for name in enable_cells}
    enable_pins = max((len(final.leaves(root)) for root in enable_roots), default=0)
    enable_tree = round(enable_pins / ENABLE_LEAF_PINS * (1 + ENABLE_TRUNK_SHARE))
    sram_limit = max((entry[5] for entry in hold.values() if entry[0] == "staging SRAM inputs"), default=0.0)
    delta_slow = max(0.0, min(root_delay, boundary_setup - setup_margin,
                              (boundary_hold - hold_margin) * means["slow"] / means["fast"]))
    delta_fast = delta_slow * means["fast"] / means["slow"]
    chain_share = 1 - len(leaves) / crossings if crossings else 0.0
    delay_steps = round(delta_slow / (root_delay / max(1, core_delays)))
    delay_cells = []
    for prefix in ("core", "pixel"):
        names = sorted(name for name in final.instances if re.match(rf"^{prefix}_clock_delay_\d+$", name))
        delay_cells += names[:delay_steps]

    savings = [
        claim(routed_repair),
        claim(fill_cells, 1 - new_fill_wire / fill_wire),
        claim(hold_cells("scan chain (SI)"), chain_share),
        claim(scan_in_cells),
        claim(hold_cells("staging SRAM inputs", sram_limit)),
        claim(hold_cells("input ports to registers", PORT_EARLY_PS)),
        claim(hold_cells("partition outputs to registers", delta_fast) + delay_cells),
        claim(enable_cells, 1 - enable_tree / max(1, len(set(enable_cells) - claimed))),
    ]
    total_saving = sum(savings)

    # Write the record
    say(f"writing {doc}")
    buffers = stage_counts["final"][1]["buffer"]
    lines = ["Top cell growth", "===============", "",
             f"The top grows from {number(cells['synthesis'])} cells at synthesis to "
             f"{number(cells['placement repair'])} after placement and {number(cells['final'])} routed, "
             f"{number(buffers)} of them buffers. This record counts the top's cells in every stage database of one "
             "back-end run, charges each buffer of the routed top to the step that added it and to what it drives, "
             "and traces the hold buffers, the fill bus and the global route's overflow back to the floorplan, the "
             "constraints and the flow's settings. It also replays the slew repair after global route with and "
             f"without the layout tool's cures of nets over blocks. It is generated by ``{command}``, so rerun that "
             "after a new back end instead of editing this file. A cell here is any placed instance but a tap, a "
             "fill cell, a partition or an SRAM.", ""]
    lines += table(["Stage", "Folder"], [[name, f"``{path.name}``"] for name, path in folders.items()] +
                   [["partition placement", f"``{pathlib.Path(chain['part_place']).name}``"],
                    ["partition final", f"``{pathlib.Path(chain['part_final']).name}``"]])

    # Stages and steps
    lines += ["Cells by stage", "--------------", ""]
    rows, previous = [], None
    for name in stages:
        count, kinds = stage_counts[name]
        rows.append([name, number(count), number(kinds["buffer"]), number(kinds["flop"]),
                     "" if previous is None else f"{count - previous:+,}"])
        previous = count
    lines += table(["Stage", "Cells", "Buffers", "Flops", "Change"], rows)
    lines += ["Each step's new cells, and how many of them the routed top still holds:", ""]
    rows = []
    for name in stages[1:]:
        for (stage, step), count in sorted(added.items(), key=lambda item: -item[1]):
            if stage == name:
                rows.append([name, step, number(count), number(kept[(stage, step)])])
        if removed[name]:
            rows.append([name, "removed", f"-{number(removed[name])}", ""])
    lines += table(["Stage", "Step", "Added", "Routed"], rows)

    # Causes
    lines += ["Buffers by cause", "----------------", "",
              f"Each of the routed top's {number(buffer_total)} buffers is charged to what it drives (a partition or "
              "SRAM pin behind it, the scan enable, a scan input, a port) or else to the spine's own logic.", ""]
    groups = ["timing-driven placement", "slew repair after global route", "hold repair", "clock tree"]
    rows = []
    for cause, entry in sorted(causes.items(), key=lambda item: -item[1]["total"]):
        rest = entry["total"] - sum(entry[group] for group in groups)
        rows.append([cause, number(entry["total"])] + [number(entry[group]) for group in groups] + [number(rest)])
    lines += table(["Cause", "Buffers", "Placement", "After route", "Hold", "Clock tree", "Other"], rows)
    lines += ["The drivers whose nets take the most buffers, with each bit's routed wire and the part of it over "
              "the partitions or the SRAMs:", ""]
    rows = []
    for label, entry in sorted(buses.items(), key=lambda item: -item[1]["buffers"])[:12]:
        bits = len(entry["roots"])
        rows.append([label, number(bits), number(entry["buffers"]), f"{entry['buffers'] / bits:.1f}",
                     f"{entry['wire'] / bits:.0f}", f"{entry['over'] / bits:.0f}"])
    lines += table(["Driver", "Bits", "Buffers", "Per bit", "Wire (um)", "Over blocks (um)"], rows)

    # Engine
    part_growth = cells["partition routed"] - cells["partition placed"]
    part_buffers = stage_counts["partition routed"][1]["buffer"] - stage_counts["partition placed"][1]["buffer"]
    lines += ["Engine", "------", "",
              "The placed count takes the top and the partition after placement repair, and the routed count the "
              "routed top and partition. The plan is the specification's, section Levels and instances.", ""]
    lines += table(["Level", "Placed", "Routed"], [
        ["top", number(cells["placement repair"]), number(cells["final"])],
        [f"partition, {PARTITION_COPIES} copies", number(PARTITION_COPIES * cells["partition placed"]),
         number(PARTITION_COPIES * cells["partition routed"])],
        ["engine", number(engine_placed), number(engine_routed)],
        ["planned", number(PLANNED_CELLS), ""],
        ["engine over the plan", f"{100.0 * engine_placed / PLANNED_CELLS - 100:+.0f}%",
         f"{100.0 * engine_routed / PLANNED_CELLS - 100:+.0f}%"]])
    lines += [f"Each partition gains {number(part_growth)} cells from placement to routing, {number(part_buffers)} "
              "of them buffers. The partition's growth is outside this record.", ""]

    # Fill bus
    lines += ["Fill bus", "--------", "",
              f"The {fill_bits} fill data bits leave registers in the spine and end at four pin groups, each centred "
              "on its partition's clk pin, halfway up the partition's spine edge.", ""]
    rows = [["registers", f"{statistics.mean(p[0] for p in fill_registers):.0f}, "
             f"{statistics.mean(p[1] for p in fill_registers):.0f}",
             f"{min(p[1] for p in fill_registers):.0f} to {max(p[1] for p in fill_registers):.0f}"]]
    for part, pins in sorted(fill_pins.items()):
        centre = f"{statistics.mean(p[1] for p in pins):.0f}, {statistics.mean(p[2] for p in pins):.0f}"
        rows.append([f"{part} pins", centre, f"{min(p[2] for p in pins):.0f} to {max(p[2] for p in pins):.0f}"])
    lines += table(["Place", "Centre x, y (um)", "y (um)"], rows)
    lines += [f"The pin groups lie {fill_distance:.0f} um from the centre line (y = {centre_line:.1f} um) on "
              f"average. Each bit's tree has {fill_wire:.0f} um of routed wire, {fill['over'] / fill_bits:.0f} um of "
              f"it over the SRAM stack or the partitions, and {fill['buffers'] / fill_bits:.1f} buffers.", ""]

    # Hold
    lines += ["Hold buffers", "------------", "",
              "The hold paths were timed at both corners on the routed top with its extraction, in the functional "
              "mode with test_mode and scan_en free, as the repair after the tree saw them. Each hold buffer is "
              "charged to the most critical endpoint behind it, at the corner that needs it more. Skew alone means "
              f"that the endpoint would meet hold and the repair's margin of {hold_margin:g} ps without hold buffers "
              "if its launch and capture registers were clocked together. Not needed means that it meets them "
              "without its hold buffers as the layout stands.", ""]
    rows = []
    for kind, entry in sorted(hold_table.items(), key=lambda item: -item[1]["buffers"]):
        rows.append([kind, number(entry["buffers"]), number(entry["skew alone"]), number(entry["hold time"]),
                     number(entry["not needed"]), f"{statistics.median(hold_skews[kind]):.0f}"])
    lines += table(["Endpoints", "Buffers", "Skew alone", "Hold time", "Not needed", "Median skew (ps)"], rows)
    lines += [f"The scan chains hold {number(links)} links between top flops, {number(crossings)} of them between "
              "flops on different clock leaves or gates. The top's flops hang on "
              f"{number(len(leaves))} leaf nets.", ""]

    # Route
    hot = ", ".join(f"({x}, {y})" for (x, y), _ in tiles.most_common(4))
    lines += ["Global route", "------------", ""]
    lines += table(["Route", "Overflow (tracks)"], [[text, number(total)] for text, _, total in congestion])
    lines += [f"In the first route, {number(mouth)} of the {number(congestion[0][2])} tracks of overflow lie within "
              f"15 um of the east channel's mouth at the centre line, in the 10 um tiles at {hot} um. The channels "
              f"hold {number(channel_cells['east'])} cells on the east and {number(channel_cells['west'])} on the "
              "west. The nets on the overflowing edges, by driver:", ""]
    lines += table(["Driver", "Overflow (tracks)"],
                   [[label, f"{share:.0f}"] for label, share in overflow_groups.most_common(6)])
    route_lines = [line for line in route_report.splitlines()
                   if re.match(r"^congestion: (global route overflow|after the repairs)", line)]
    balance = [line for line in cts_log.splitlines() if re.match(r"^cts: (core|pixel) flop mean", line)]
    excerpt = route_lines + [balance[0], balance[len(core_steps) - 1], balance[len(core_steps)], balance[-1]]
    lines += ["Lines from the run's own reports of the global route and the tree stage:", "",
              ".. code-block:: text", ""] + ["   " + line for line in excerpt] + [""]

    # Causes and fixes
    sram_skew = statistics.median(hold_skews["staging SRAM inputs"]) if hold_skews["staging SRAM inputs"] else 0.0
    lines += ["Causes and proposed fixes", "-------------------------", "",
              "None of these fixes has been made in the flow. Each saving is estimated on the buffers that the fixes "
              "before it leave, so the savings add up.", "",
              f"*Slew repair after global route (setting).* The repair after global route added "
              f"{number(len(routed_repair))} buffers on the trees of {number(routed_repair_nets)} signals, where the "
              f"repair after the tree, with the same slew, capacitance and fanout limits on estimated wires, added "
              f"{number(placed_repair)}. Besides those limits, the layout tool gives sharper edges to resets, inputs "
              f"of blocks and wires over blocks, and the spine runs between and over the top's {blocks} blocks. A "
              "replay of the global route and its slew repair on this run's clock tree database gave:", ""]
    lines += table(["Cures over blocks", "Cells added", "Limits broken before", "Limits broken after",
                    "Setup TNS (ps)", "Hold TNS (ps)"],
                   [[name, number(int(values[0])), values[1], values[2], number(int(values[3])),
                     number(int(values[4]))] for name, values in replay.items()])
    lines += ["Hold the repair to the sign-off limits, whose setting is named in *Tools*, section Repair of nets "
              "into and over blocks. In the replay, the paths also kept more setup and hold slack for the timing "
              "repair without the cures. The cures were kept all the same, because neither the sign-off nor the "
              "project analyses crosstalk, and they are the only guard that the wires over the partitions have "
              "against their neighbours.", "",
              f"*Fill pins at the partitions' middle (floorplan).* The fill pins sit {fill_distance:.0f} um from the "
              f"centre line, so each bit's tree spans the spine twice and runs {fill_wire:.0f} um. With the fill "
              "group at the channel end of the partition edge, and the south partitions mirrored about the x axis "
              "so that one pin order serves all four, each bit would cross the spine once at the centre line in "
              f"about {new_fill_wire:.0f} um of wire. The partition's pins and input registers move, which needs "
              "the design review.", "",
              f"*Scan chains stitched by location alone (flow).* {number(crossings)} of {number(links)} chain links "
              f"join flops on different clock leaves or gates, and "
              f"{number(hold_table['scan chain (SI)']['skew alone'])} scan inputs take hold buffers for that skew "
              "alone. Order each chain by clock leaf within its region, so that a chain leaves each of the "
              f"{number(len(leaves))} leaves once.", ""]
    if scan_in_cells:
        lines += [f"*Partition scan input hold (RTL).* {number(len(scan_in_cells))} buffers and pads hold the "
                  "partition scan inputs in shift. Lockup latches on each partition's clock branch take their "
                  "place.", ""]
    lines += [f"*Staging SRAM hold (clock tree).* {number(hold_table['staging SRAM inputs']['buffers'])} hold "
              f"buffers sit in front of the SRAM inputs, whose hold time is {sram_limit:.0f} ps, and the SRAMs are "
              f"clocked a median {sram_skew:.0f} ps after the registers that write them. Feed each SRAM's clock "
              f"about {sram_limit:.0f} ps earlier, from higher in the core tree, which also adds that much to the "
              "read path's setup slack.", "",
              f"*Input port hold (clock tree).* {number(hold_table['input ports to registers']['buffers'])} hold "
              "buffers follow input ports. Their budgets count from the mean clock arrival, and the input "
              "registers sit at the ports, at the far ends of the tree. Clock them from a leaf up to "
              f"{PORT_EARLY_PS:g} ps before the mean, within sign-off's port skew.", "",
              f"*Core tree root delay (clock tree).* {core_delays} buffers delay the core tree's root by "
              f"{root_delay:.0f} ps at the slow corner to match the partition flops, and {pixel_delays} delay the "
              f"pixel tree from {float(pixel_steps[0]):.0f} to {float(pixel_steps[-1]):.0f} ps. Partition outputs "
              f"keep {boundary_setup:.0f} ps of setup slack at the slow corner and partition inputs "
              f"{boundary_hold:.0f} ps of hold slack at the fast corner, so the core tree can end "
              f"{delta_slow:.0f} ps short of the partitions ({delta_fast:.0f} ps at the fast corner). That gives "
              f"the insertion back, takes about {delay_steps} delay buffers off each root, and saves the hold "
              f"buffers at partition outputs that need under {delta_fast:.0f} ps.", "",
              f"*Scan enable buffered as data (flow).* {number(len(enable_cells))} buffers drive "
              f"{number(enable_pins)} scan enable pins, which are static in every mode. A tree built like the scan "
              f"clock stems, about {enable_tree} BUFx16 and kept from repair, serves them.", "",
              f"*Cells in the channels (floorplan).* The channels hold "
              f"{number(channel_cells['east'] + channel_cells['west'])} cells, and the overflow sits at the east "
              "channel's mouth, where the output FIFO's read data from the south end of the spine turns into the "
              "channel. Keep the channels for their buses with placement blockages, and place the output FIFO's "
              "read side at the east mouth. This lowers the overflow, not the cell count.", ""]
    proposals = [
        ["slew repair after global route", "setting", savings[0]],
        ["fill pins at the channel end", "floorplan", savings[1]],
        ["chains ordered by clock leaf", "flow", savings[2]],
        ["lockup latches at partition scan inputs", "RTL", savings[3]],
        ["staging SRAMs clocked earlier", "clock tree", savings[4]],
        ["input registers on an early leaf", "clock tree", savings[5]],
        ["core tree short of the partitions", "clock tree", savings[6]],
        ["built scan enable tree", "flow", savings[7]],
    ]
    proposals = [entry for entry in proposals if entry[2] or entry[1] != "RTL"]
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
              "The savings are estimates from this run's databases, and none has been built. The fill, chain and "
              "scan enable savings scale the present buffers by wire length, leaf crossings and pin count. Later "
              f"repairs will move them, since {number(not_needed)} hold buffers outside the partition scan inputs "
              "are not needed as the layout stands and may be needed again once the slew repair's buffers are gone. "
              "The hold paths were timed in the functional mode only, and the partition's own growth was not "
              "traced.", ""]
    pathlib.Path(doc).write_text("\n".join(reflow(lines)))
    say(f"PASS, {doc} written")


def step_group(stage, step):
    if stage == "global placement" and step in ("setup repair", "slew, load and length repair"):
        return "timing-driven placement"
    if stage == "global route and repair" and step == "slew, load and length repair":
        return "slew repair after global route"
    if step == "hold repair":
        return "hold repair"
    if step == "clock tree":
        return "clock tree"
    return f"{step} ({stage})"


def step_label(stage, step):
    if stage == "global placement" and step in ("setup repair", "slew, load and length repair"):
        return "buffering of timing-driven placement"
    return step


def main():
    parser = argparse.ArgumentParser(description="Counts the top's cells by stage and cause.")
    commands = parser.add_subparsers(dest="command", required=True)
    chain = commands.add_parser("chain", help="find the stage folders behind a final folder")
    chain.add_argument("--final", required=True, help="the top's final stage folder")
    chain.add_argument("--out", required=True, help="the chain file to write")
    record = commands.add_parser("report", help="write the record from the dumps")
    record.add_argument("--work", required=True, help="folder of the chain, the dumps and the hold paths")
    record.add_argument("--doc", required=True, help="the reStructuredText record to write")
    record.add_argument("--command", default="make top-cell-growth", help="the command to name in the record")
    record.add_argument("--hold-margin", type=float, required=True, help="the hold repair's margin in ps")
    record.add_argument("--setup-margin", type=float, required=True, help="the setup repair's margin in ps")
    arguments = parser.parse_args()
    if arguments.command == "chain":
        write_chain(arguments.final, arguments.out)
    else:
        report(arguments.work, arguments.doc, arguments.command, arguments.hold_margin, arguments.setup_margin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
