# Cell growth records, shared parts

import collections
import csv
import json
import os
import pathlib
import re
import statistics
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
from layout_settings import cures_setting  # noqa: E402

# The partition module is the engine's, which the Makefile exports as PART_MODULE (mprp_part in the derivative).
PARTITION = os.environ.get("PART_MODULE", "mpr_part")
PART_RESULTS = f"results/asap7/{PARTITION}/base"
SRAM = re.compile(r"^fakeram7_")
SPARE = re.compile(r"^spare_")

# Steps that add cells, told apart by the names that the repairs and the project's hooks give them
STEP_NAMES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload)|_trunk_\d+$|_clock_delay_\d+$|_stem_(root|leaf_buffer)$"
                              r"|^(sram|bank|input)_clock_buffer_")),
    ("scan enable tree", re.compile(r"^scan_enable_(level\d+_\d+|root|inverter)$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("padding", re.compile(r"_pad_\d+_\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_(in|out)(_top)?_buffer_\d+$|^scan_en_buffer$")),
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
NOT_CELLS = ("tap", "fill", "block", "spare")

# Buffer groups of the cause table, with their column headings
BUFFER_GROUPS = [("timing-driven placement", "Placement"), ("wire rule", "Wire rule"),
                 ("slew repair after global route", "After route"), ("hold repair", "Hold"),
                 ("clock tree", "Clock tree"), ("scan enable tree", "Enable tree")]

# The wire rule and the repair after global route both run in the route stage and name their length
# buffers alike, so a length buffer that first appears there is the wire rule's where the stage ran it.
WIRE_RULE_STAGE = "global route and repair"
WIRE_RULE_NAME = re.compile(r"^max_length\d+$")

# Steps of the route stage as the records name them in prose
ROUTE_STEP_TEXT = {"wire rule": "the wire rule",
                   "slew, load and length repair": "the repair of slew, capacitance and fanout after global route",
                   "hold repair": "hold repair", "setup repair": "setup repair"}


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


def check_final(final_dir, level):
    final_dir = pathlib.Path(final_dir)
    if not (final_dir / "done").is_file():
        fail(f"{final_dir} is not a finished final stage of the {level}")
    return final_dir


def check_databases(databases):
    for name, path in databases:
        if not path.is_file():
            fail(f"the {name} database {path} is missing")


# The partition's stage folders behind its final folder
# A run without an ECO stage goes from the route to the final stage.
def partition_chain(final_dir):
    final_dir = check_final(final_dir, "partition")
    build = final_dir.parent.parent
    routed = final_dir / PART_RESULTS / "5_route.odb"
    eco = parent_folder(build / "eco", "5_route.odb", routed, required=False)
    if eco:
        route = parent_folder(build / "route", f"{PART_RESULTS}/5_route.sdc", eco / "5_route.sdc")
    else:
        route = parent_folder(build / "route", f"{PART_RESULTS}/5_route.odb", routed)
    cts = parent_folder(build / "cts", f"{PART_RESULTS}/4_cts.odb", route / PART_RESULTS / "4_cts.odb")
    place = parent_folder(build / "place", f"{PART_RESULTS}/3_place.odb", cts / PART_RESULTS / "3_place.odb")
    gpl = parent_folder(build / "gpl", f"{PART_RESULTS}/3_3_place_gp.odb", place / PART_RESULTS / "3_3_place_gp.odb")
    floorplan = parent_folder(build / "floorplan", f"{PART_RESULTS}/2_floorplan.odb",
                              gpl / PART_RESULTS / "2_floorplan.odb")
    folders = {"floorplan": floorplan, "gpl": gpl, "place": place, "cts": cts, "route": route, "eco": eco,
               "final": final_dir}
    return {name: folder for name, folder in folders.items() if folder}


def dump_name(stage):
    return stage.replace(" ", "_")


# Write the chain as JSON, as the list of databases to dump and as shell settings for the timing sessions
def write_chain(chain, out, settings):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(chain, indent=1) + "\n")
    lines = [f"{dump_name(name)} {path} {int(name == 'final')}" for name, path in chain["databases"]]
    out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    out.with_suffix(".env").write_text("".join(f"{key}={value}\n" for key, value in settings.items()))
    for name, folder in chain["folders"].items():
        say(f"{name} {folder}")


# Database dumps

class Design:
    def __init__(self, path):
        self.instances = {}
        self.nets = {}
        self.pin_net = {}
        self.pins = {}
        self.orients = {}
        self.driven = None
        path = pathlib.Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"the dump {path} is missing or empty")
        with path.open() as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    if len(fields) < 9:
                        fail(f"the dump {path} gives no orientation of {fields[1]}")
                    self.instances[fields[1]] = (fields[2], *map(float, fields[3:7]), fields[7] == "1")
                    self.orients[fields[1]] = fields[8]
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

    def driven_nets(self, instance):
        if self.driven is None:
            self.driven = collections.defaultdict(list)
            for net, value in self.nets.items():
                if value[3] and not value[3].startswith("port:"):
                    self.driven[value[3].rsplit("/", 1)[0]].append(net)
        return self.driven.get(instance, [])

    # Routed wire, wire over blocks and buffers of the trees that some nets drive
    def tree_figures(self, roots):
        wire = over = buffers = 0
        for root in roots:
            nets, repeaters = self.tree(root)
            wire += sum(self.nets[net][1] for net in nets)
            over += sum(sum(self.nets[net][2].values()) for net in nets)
            buffers += sum(1 for name in repeaters if BUFFER.match(self.master(name)))
        return {"wire": wire, "over": over, "buffers": buffers}

    def driver_instance(self, net):
        driver = self.nets[net][3]
        return driver.rsplit("/", 1)[0] if driver and not driver.startswith("port:") else None


def cell_kind(master):
    if master == PARTITION or SRAM.match(master):
        return "block"
    for kind, pattern in CELL_KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def is_spare(name):
    return bool(SPARE.match(clean(name)))


# Spare cells are counted apart from the cells, whatever their master
def instance_kind(name, master):
    return "spare" if is_spare(name) else cell_kind(master)


def counts(instances):
    kinds = collections.Counter(instance_kind(name, value[0]) for name, value in instances.items())
    cells = sum(count for kind, count in kinds.items() if kind not in NOT_CELLS)
    return cells, kinds


def step_of(name, master):
    if re.match(r"^TIE", master):
        return "ties"
    for step, pattern in STEP_NAMES:
        if pattern.search(name):
            return step
    return "other"


def step_group(stage, step):
    if stage == "global placement" and step in ("setup repair", "slew, load and length repair"):
        return "timing-driven placement"
    if stage == "global route and repair" and step == "slew, load and length repair":
        return "slew repair after global route"
    if step in ("hold repair", "clock tree", "wire rule", "scan enable tree"):
        return step
    return f"{step} ({stage})"


def step_label(stage, step):
    if stage == "global placement" and step in ("setup repair", "slew, load and length repair"):
        return "buffering of timing-driven placement"
    return step


def clean(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", clean(name))


# Label of the signal that a buffer tree carries, by its driver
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


# Growth by stage and step

class Growth:
    def __init__(self, work, chain, stage_order, wire_rule=False):
        say("reading the stage dumps")
        self.wire_rule = wire_rule
        self.designs = {name: Design(work / f"{dump_name(name)}.tsv") for name, _ in chain["databases"]}
        self.final = self.designs["final"]
        if not self.final.nets:
            fail("the final dump holds no nets")
        self.counts = {name: counts(design.instances) for name, design in self.designs.items()}
        self.cells = {name: value[0] for name, value in self.counts.items()}
        self.stages = [name for name in stage_order if name in self.designs]

        # Date each instance by the stage where it first appears
        self.first_stage = {}
        for name in self.stages:
            for instance in self.designs[name].instances:
                self.first_stage.setdefault(instance, name)

        # Count the cells that each step added and removed
        self.added, self.kept, self.removed = collections.Counter(), collections.Counter(), collections.Counter()
        for before, name in zip(self.stages, self.stages[1:]):
            old, new = self.designs[before].instances, self.designs[name].instances
            for instance, value in new.items():
                if instance not in old and instance_kind(instance, value[0]) not in NOT_CELLS:
                    step = step_label(name, self.step(instance, value[0]))
                    self.added[(name, step)] += 1
                    self.kept[(name, step)] += instance in self.final.instances
            self.removed[name] = sum(1 for instance, value in old.items()
                                     if instance not in new and instance_kind(instance, value[0]) not in NOT_CELLS)

    # The step that added an instance, told by its name and the stage where it first appears
    def step(self, instance, master):
        stage = self.first_stage.get(instance, "final")
        if self.wire_rule and stage == WIRE_RULE_STAGE and WIRE_RULE_NAME.match(instance):
            return "wire rule"
        return step_of(instance, master)

    def buffers(self, name):
        return self.counts[name][1]["buffer"]

    def spares(self, name):
        return self.counts[name][1]["spare"]

    # Charge each buffer of the routed design to a cause and to the bus that it carries
    def trace_buffers(self, cause_of_buffer, label_of_root):
        final = self.final
        self.causes = collections.defaultdict(collections.Counter)
        self.buses = collections.defaultdict(lambda: {"buffers": 0, "roots": set()})
        self.cause_of, self.labels = {}, {}
        for instance, value in final.instances.items():
            upstream, downstream = final.input_net(instance), final.output_net(instance)
            if not BUFFER.match(value[0]) or is_spare(instance) or upstream is None or downstream is None:
                continue
            step = self.step(instance, value[0])
            group = step_group(self.first_stage.get(instance, "final"), step)
            root = final.logical_root(upstream)
            self.label(root, label_of_root)
            cause = cause_of_buffer(final, instance, step, final.leaves(downstream), root)
            self.cause_of[instance] = cause
            self.causes[cause][group] += 1
            self.causes[cause]["total"] += 1
            entry = self.buses[self.labels[root]]
            entry["buffers"] += 1
            entry["roots"].add(root)
        for entry in self.buses.values():
            nets = [net for root in entry["roots"] for net in final.tree(root)[0]]
            entry["wire"] = sum(final.nets[net][1] for net in nets)
            entry["over"] = sum(sum(final.nets[net][2].values()) for net in nets)
        return len(self.cause_of)

    def label(self, root, label_of_root):
        if root not in self.labels:
            self.labels[root] = label_of_root(self.final, root, self.final.leaves(root))
        return self.labels[root]

    # Tables of the record, with a reference run's figures beside where one is given
    def stage_table(self, reference=None):
        header = ["Stage", "Cells", "Buffers", "Flops", "Spare", "Change"]
        if reference:
            header.insert(2, f"Cells in {reference['release']}")
        rows, previous = [], None
        for name in self.stages:
            count, kinds = self.counts[name]
            row = [name, number(count), number(kinds["buffer"]), number(kinds["flop"]), number(kinds["spare"]),
                   "" if previous is None else f"{count - previous:+,}"]
            if reference:
                row.insert(2, number_or_blank(reference["cells by stage"].get(name)))
            rows.append(row)
            previous = count
        return table(header, rows)

    def step_table(self):
        rows = []
        for name in self.stages[1:]:
            for (stage, step), count in sorted(self.added.items(), key=lambda item: -item[1]):
                if stage == name:
                    rows.append([name, step, number(count), number(self.kept[(stage, step)])])
            if self.removed[name]:
                rows.append([name, "removed", f"-{number(self.removed[name])}", ""])
        return table(["Stage", "Step", "Added", "Routed"], rows)

    def cause_table(self, reference=None):
        groups = [group for group, _ in BUFFER_GROUPS]
        header = ["Cause", "Buffers"] + [heading for _, heading in BUFFER_GROUPS] + ["Other"]
        if reference:
            header.insert(2, f"Buffers in {reference['release']}")
        rows = []
        for cause, entry in sorted(self.causes.items(), key=lambda item: -item[1]["total"]):
            rest = entry["total"] - sum(entry[group] for group in groups)
            row = [cause, number(entry["total"])] + [number(entry[group]) for group in groups] + [number(rest)]
            if reference:
                row.insert(2, number_or_blank(reference["buffers by cause"].get(cause)))
            rows.append(row)
        if reference:
            for cause, count in reference["buffers by cause"].items():
                if cause not in self.causes:
                    rows.append([cause, "0", number(count)] + [""] * (len(groups) + 1))
        return table(header, rows)

    def driver_table(self, count=12):
        rows = []
        for label, entry in sorted(self.buses.items(), key=lambda item: -item[1]["buffers"])[:count]:
            bits = len(entry["roots"])
            rows.append([label, number(bits), number(entry["buffers"]), f"{entry['buffers'] / bits:.1f}",
                         f"{entry['wire'] / bits:.0f}", f"{entry['over'] / bits:.0f}"])
        return table(["Driver", "Bits", "Buffers", "Per bit", "Wire (um)", "Over blocks (um)"], rows)

    def figures(self, final_folder):
        return {"final": pathlib.Path(final_folder).name,
                "cells by stage": {name: self.cells[name] for name in self.stages},
                "buffers by cause": {cause: entry["total"] for cause, entry in self.causes.items()}}


def spare_sentence(growth, level):
    count = growth.spares("final")
    if count:
        return (f"The routed {level} holds {number(count)} spare cells (instances named spare_*), which no cell "
                "or buffer figure here counts.")
    return f"The routed {level} holds no spare cells (instances named spare_*), which would be counted apart."


# Scan chains

# Count the chain links between two flops, those between flops on different clock nets, and the clock
# nets of the flops
def scan_links(design, level):
    links = crossings = 0
    leaves = set()
    for instance, value in design.instances.items():
        if instance_kind(instance, value[0]) != "flop":
            continue
        leaves.add(design.pin_net.get(instance + "/CLK"))
        scan_net = design.pin_net.get(instance + "/SI")
        driver = design.nets[design.logical_root(scan_net)][3] if scan_net else ""
        if not driver or driver.startswith("port:"):
            continue
        source = driver.rsplit("/", 1)[0]
        if instance_kind(source, design.master(source)) != "flop":
            continue
        links += 1
        crossings += design.pin_net.get(source + "/CLK") != design.pin_net.get(instance + "/CLK")
    if not links:
        fail(f"no scan chain link between two flops of the routed {level}")
    return links, crossings, leaves


# Savings of proposed fixes
# Each fix claims cells that no fix before it has claimed, so the savings add up.
class Claims:
    def __init__(self):
        self.claimed = set()

    def __call__(self, names, share=1.0):
        names = sorted(set(names) - self.claimed)
        names = names[:round(len(names) * max(0.0, min(1.0, share)))]
        self.claimed.update(names)
        return len(names)


# Hold paths

# Each hold buffer is charged to the most critical endpoint whose worst hold path runs through it. The
# endpoint's need counts the clock skew (capture less launch, after reconvergence credit), the
# uncertainty, the hold time and the repair's margin, against the path's delay without the hold buffers.
HOLD_REASONS = ["not needed", "skew alone", "hold time"]


def read_hold(path, margin_ps, hold_kind, launch_offset=lambda startpoint: 0.0):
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
        launch = value["launch"] + launch_offset(row["startpoint"])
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


def hold_summary(hold):
    hold_table = collections.defaultdict(collections.Counter)
    hold_skews = collections.defaultdict(list)
    for kind, reason, skew, *_ in hold.values():
        hold_table[kind]["buffers"] += 1
        hold_table[kind][HOLD_REASONS[reason]] += 1
        hold_skews[kind].append(skew)
    return hold_table, hold_skews


def hold_rows(hold_table, hold_skews):
    rows = []
    for kind, entry in sorted(hold_table.items(), key=lambda item: -item[1]["buffers"]):
        rows.append([kind, number(entry["buffers"]), number(entry["skew alone"]), number(entry["hold time"]),
                     number(entry["not needed"]), f"{statistics.median(hold_skews[kind]):.0f}"])
    return table(["Endpoints", "Buffers", "Skew alone", "Hold time", "Not needed", "Median skew (ps)"], rows)


# Congestion reports of the global router

CONGESTION = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) "
                        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_congestion(path):
    items = CONGESTION.findall(path.read_text())
    total = sum(int(item[4]) for item in items)
    return items, total


# The router writes a congestion report only for a route that overflows, so a missing report counts as
# none. The total of the route that the stage reports as its own must still match that figure.
def read_global_route(route_folder, design):
    route_reports = route_folder / f"reports/asap7/{design}/base"
    congestion = []
    for file, text in (("congestion.rpt", "first route"),
                       ("congestion_post_repair_design.rpt", "after the slew repair"),
                       ("congestion_post_repair_timing.rpt", "after the timing repair"),
                       ("congestion_post_recover_power.rpt", "last reroute")):
        path = route_reports / file
        congestion.append((text,) + (read_congestion(path) if path.is_file() else ([], 0)))
    route_report = read_file(route_folder / "congestion.rpt")
    summary = re.search(r"^congestion: global route overflow (\d+) tracks", route_report, re.M)

    # A stage that routes every net once more after the repairs reports that last route as its own
    route_log = route_folder / f"logs/asap7/{design}/base/5_1_grt.log"
    last_route = route_log.is_file() and "congestion_last.rpt" in route_log.read_text()
    if last_route:
        path = route_reports / "congestion_last.rpt"
        congestion.append(("last whole route",) + (read_congestion(path) if path.is_file() else ([], 0)))
    compared = congestion[-1] if last_route else congestion[0]
    if not summary or int(summary.group(1)) != compared[2]:
        fail(f"the router's {'last' if last_route else 'first'} congestion report adds up to {compared[2]} tracks, "
             "not the route's own figure")
    fullest = re.search(r"^congestion: fullest tile (\d+)% \((\w+) at ([\d.]+) ([\d.]+) um\)", route_report, re.M)
    if not fullest:
        fail(f"{route_folder / 'congestion.rpt'} names no fullest tile")
    usage, layer, x, y = fullest.groups()
    return congestion, route_report, f"({x}, {y}) um, where the guides take {usage}% of the {layer} tracks"


# Replays of the repair after global route

REPLAY = re.compile(r"^replay: cures (on|off), (\d+) cells added, limits broken before \((.*?)\) and after "
                    r"\((.*?)\), setup TNS ([-\d]+) ps, hold TNS ([-\d]+) ps", re.M)


def read_replays(work):
    replay = {}
    for cures, name in (("1", "on"), ("0", "off")):
        path = work / f"replay_{cures}.log"
        match = REPLAY.search(read_file(path))
        if not match or match.group(1) != name:
            fail(f"{path} holds no replay with the cures {name}")
        replay[name] = match.groups()[1:]
    return replay


def replay_table(replay):
    return table(["Cures over blocks", "Cells added", "Limits broken before", "Limits broken after",
                  "Setup TNS (ps)", "Hold TNS (ps)"],
                 [[name, number(int(values[0])), values[1], values[2], number(int(values[3])),
                   number(int(values[4]))] for name, values in replay.items()])


# Fixes in the layout

# The cures as the floorplan set them, which every later stage keeps
def read_cures(floorplan_folder):
    log = pathlib.Path(floorplan_folder) / "flow.log"
    cures = cures_setting(read_file(log))
    if cures is None:
        fail(f"{log} does not say whether the cures of nets into and over blocks are on")
    return cures


# The wire rule's length and the cells that it added, or None for a route stage that did not run it
def read_wire_rule(route_folder):
    log = pathlib.Path(route_folder) / "grt.log"
    text = read_file(log)
    length = re.search(r"^wire_rule: repeaters at most ([\d.]+) um apart", text, re.M)
    added = re.search(r"^wire_rule: (\d+) cells added", text, re.M)
    if not length:
        return None
    if not added:
        fail(f"{log} starts the wire rule but gives no count of its cells")
    return float(length.group(1)), int(added.group(1))


SCAN_REORDER = re.compile(r"^scan reorder: (\d+) chains, (\d+) links, (\d+) across leaves before and (\d+) after",
                          re.M)


# Chains, links, and links across leaves before and after the reorder, or None where the tree stage kept
# the chains as placement stitched them
def read_scan_reorder(cts_folder):
    match = SCAN_REORDER.search(read_file(pathlib.Path(cts_folder) / "flow.log"))
    return tuple(int(value) for value in match.groups()) if match else None


# The built scan enable tree's cells in a design, and how many of them are kept from repair
def enable_tree(design):
    names = [name for name, value in design.instances.items() if step_of(name, value[0]) == "scan enable tree"]
    return names, sum(1 for name in names if design.instances[name][5])


# The paragraph on chains that the tree stage ordered by clock leaf
def chain_note(reorder, links, crossings, leaves, hold_entry, level):
    chains, _, before, after = reorder
    text = (f"*Chains ordered by clock leaf (flow).* The tree stage ordered the {chains} chains by clock leaf, which "
            f"took the links across leaves from {number(before)} to {number(after)} of {number(links)}.")
    if crossings != after:
        text += f" The routed {level} has {number(crossings)} such links."
    if crossings > leaves:
        text += (f" That is more than the {number(leaves)} leaf nets of the {level}'s flops, since a chain keeps its "
                 "own flops and ends and visits every leaf that holds some of them.")
    text += (f" {number(hold_entry['buffers'])} hold buffers remain at scan inputs, "
             f"{number(hold_entry['skew alone'])} of them for skew alone.")
    return [text, ""]


def reference_figure(reference, *keys):
    value = reference
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            return None
        value = value[key]
    return value


# Each row gives the fix, its kind, the figure that shows it, this run's value and the reference's
def fixes_table(rows, reference=None):
    header = ["Fix", "Kind", "Figure", "Now"]
    if reference:
        header.append(f"In {reference['release']}")
    body = []
    for fix, kind, figure, value, earlier in rows:
        row = [fix, kind, figure, number_or_blank(value)]
        if reference:
            row.append(number_or_blank(earlier))
        body.append(row)
    return table(header, body)


# Figures kept for a later run

def load_reference(path, level, final_folder):
    if not path:
        return None
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"the reference figures {path} are missing")
    data = json.loads(path.read_text())
    if level not in data:
        fail(f"{path} holds no figures of the {level}")
    reference = dict(data[level], release=data["release"])
    if reference["final"] == pathlib.Path(final_folder).name:
        say(f"the reference figures of {data['release']} are this run's own, so no column is added")
        return None
    return reference


def save_figures(path, level, release, figures):
    path = pathlib.Path(path)
    data = json.loads(path.read_text()) if path.is_file() else {}
    if data.get("release", release) != release:
        fail(f"{path} holds the figures of {data['release']}, not {release}")
    data["release"] = release
    data[level] = figures
    path.write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
    say(f"figures of the {level} saved in {path} as release {release}")


# Record

def add_record_arguments(record, command):
    record.add_argument("--work", required=True, help="folder of the chain, the dumps and the hold paths")
    record.add_argument("--doc", required=True, help="the reStructuredText record to write")
    record.add_argument("--command", default=command, help="the command to name in the record")
    record.add_argument("--hold-margin", type=float, required=True, help="the hold repair's margin in ps")
    record.add_argument("--reference", help="figures of an earlier release to print beside this run's")
    record.add_argument("--release", help="the release of this run, under which --save-figures keeps its figures")
    record.add_argument("--save-figures", help="the figures file that keeps this run's figures as --release")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def number(value):
    return f"{value:,}"


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1] if items else ""


def lead_text(value):
    return f"{value:.0f} ps before" if value >= 0 else f"{-value:.0f} ps after"


def number_or_blank(value):
    return "" if value is None else number(value) if isinstance(value, int) else f"{value:.0f}"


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
        out += textwrap.wrap(" ".join(block), width, break_on_hyphens=False) if prose else block
        out.append("")
    return out
