# Oise-MPR

Oise-MPR is the multiplanar reslicing engine of an ultrasound SoC. It reads a volume of 8-bit voxels
from DRAM as 8x8x8 bricks over a 256-bit AXI4 read master, samples a plane through the volume by
trilinear interpolation, averages or takes the maximum over 1 to 16 samples along the plane's normal,
and streams 8-bit pixels on a 64-bit AXI4-Stream. Four copies of one hardened partition (`mpr_part`,
eight 256x32 bank SRAMs each) do the sampling at one sample a cycle each on hits. The top (`mpr_top`,
two 256x256 staging SRAMs) decodes the command stream, sets up the plane, fetches missing bricks,
broadcasts them to the partitions and merges the pixels onto the pixel clock. The target is ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C, 5% OCV), with full scan in five staggered shift groups.

![Routed partition](doc/images/mpr_part_final.png) ![Routed top](doc/images/mpr_top_meco.png)

The pictures show the routed partition (banks in two rows of four, pins on the east edge) and the
routed top of release 1.2 (four partitions around the spine with the stacked staging SRAMs in its
middle). Release 1.2 changes only 69 of the top's nets, so at this scale its top looks exactly as
release 1.1's (doc/images/mpr_top_final.png).

**Status: release 1.2, signed off.** Release 1.2 adds the staging keep (below), made in metal only
on release 1.1's routed top with its spare cells. One `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 19c5df5 with an empty build folder first rebuilt release 1.1 from its own
RTL and scripts: the top's final DEF, netlist and SDC equal those of release 1.1's final database
(stage f0148fdd180b) by their SHA-256 sums (`make meco-start`), and mpr_part (28 checks passed) and
mpr_top (29 checks passed) ended SIGNOFF PASS again. It then ran the ECO stage (`make meco`) on a
copy of that database and signed the ECO's top off with signoff/mpr_top_meco.toml, which ended SIGNOFF PASS (30 checks passed, bench, mutants,
coverage, equivalence with the resynthesised patched RTL, timing of every mode and corner, power,
IR, DRC, LVS and the frozen table among them).
The testbench lock passed and every check of the project's own passed on both tops, the port trace
comparison of the keep runs on the ECO's design list and the ECO's three failing cases included
(`signoff: every level and check passed`). The figures
below come from that run (partition final stage 4435c5561aec, top final stage 68f8386349fe, whose
layouts are byte-identical to release 1.1's, and ECO final stage 6ca0cf6250d7). Later commits change
only documents, run records and the ECO's picture target. Tags v1.1 and v1.0.1 still build their
releases.

**Staging keep.** STAGING_CTRL (address 0x17) holds KEEP. When KEEP is 1, no volume register was
written since the previous frame start, and no read since then ended with an error or met an
interconnect reset, a frame start keeps the staged bricks, and later misses on them are served from
staging with no DRAM read (*Oise-MPR interface*, section Frames). You set KEEP only while the volume's
contents in DRAM do not change. The saving is bounded by the 32 staging slots, since the partitions
still drop their tags at every frame start. Measured in the keep_full run of the release 1.2
testbench:

| Frame, repeated with KEEP 1 | Bricks | DRAM reads, first / repeat | Cycles, first / repeat |
|---|---|---|---|
| Resident plane | 1 | 1 / 0 | 2,325 / 2,264 |
| Review region, 256 x 16 pixels | 28 | 28 / 0 | 5,436 / 4,932 (9% fewer) |
| Fill window | 256 | 256 / 256 | 4,653 / 4,637 |

A frame whose bricks do not fit in the 32 slots, as the fill window's, saves nothing. The RTL and the
new tests are patches in eco/ (rtl.patch, model.patch, tb.patch) that `make meco-src` applies to a
copy, so rtl/ and tb/ stay as release 1.1's, and release 1.1's testbench passes unchanged on the
patched RTL (`make sim-keep`).

Release 1.1 rebuilds the top from the partition's hand-off views without the layout tool's blanket
noise cures, moves the partition's fill pins to the channel end of its spine edge with the south
partitions mirrored, orders the scan chains by clock leaf and gives scan enable a tree of its own,
clocks the staging SRAMs and the input registers early, adds spare cells at both levels, and guards
wires against crosstalk by a stated rule that a project check measures and the ECO stages repair.
runs/signoff-excerpts.rst holds the verdict lines of both sign-off runs. runs/runs.csv lists the runs,
and the records in runs/ (cell growth of both levels, top routing, crosstalk repair, partition view,
simulator trace, release prerequisites, top back end, exceptions, IR sum, staging write buffer,
placement repair) give the runs that decided something. The release notes are in
doc/release_notes.rst.

**Crosstalk is estimated, not analysed.** Neither the sign-off nor the project runs a noise analysis.
`make coupling-top` and `make coupling-part` estimate each routed net's glitch from the extracted
coupling of its two largest neighbours against its driver's holding resistance, and hold it to 27% of
the supply, the bound that *Crosstalk estimate* derives from the receivers' simulated noise margins.
The route stage buffers wires longer than 55 um before global route, and the ECO stage of each level
sizes up the drivers of nets over the bound or spaces them wider until none is over.

## Targets and results

The table gives release 1.1's layouts as the release run of 1.2 rebuilt them, beside release 1.0.1.
Release 1.2 changes only the top, whose figures follow in the next table.

| Target | Limit | Measured in release 1.1 (release 1.0.1) | Run |
|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000 | partition sign-off, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 3998.3 | top sign-off, workload run |
| Core clock, partition | 0.943 ns at SS, hold at FF | setup +29.4 ps (+28.5), hold +13.7 ps (+13.2), every mode and corner | partition sign-off |
| Core clock, top | 0.943 ns at SS, hold at FF | met in every mode and corner with the partition's hand-off views; hold +12.1 ps at FF (+12.2); the setup figure reads 0 ps because the idle scan ports borrow through the open lockups (next row) | top sign-off |
| Setup margin at SS, apart from the lockups | 0.943 ns | with the partition views: 45.8 ps at the top's flop and SRAM inputs (55.6), 104.9 ps at the partition pins (87.9); flat: 24.2 ps at flop and SRAM inputs (23.2), 108.6 ps at the partition pins (90.2); up to 922.6 ps borrowed at a lockup, checked on with 177.4 ps left (218.0) | `make flat-timing` |
| Core clock, flat hierarchy | 0.943 ns at SS, hold at FF | func, shift and capture pass; hold +21.8 ps at SS, +9.3 ps at FF (+31.1, +5.3) | `make flat-timing` |
| Insertion | 595 ps from clk, 350 ps in a partition | 509.4 ps, 290.9 ps at SS (498.9, 278.5) | `make flat-timing` |
| Skew | 100 ps across the hierarchy, 80 ps in a partition | 70.0 ps, 35.8 ps at SS, SRAM clock pins included (53.3, 33.4) | `make flat-timing` |
| Partition view against flat timing | never more optimistic than flat timing, within 1 ps | every partition pin, scan pins included, in every mode at SS, TT and FF: from +1.0 ps (optimistic) to -9.6 ps | `make abstract-timing` |
| Port trace in both simulators | same trace and beat count | 12 of 12 top sign-off runs alike; misses+raster 668 beats in both | `make sim-compare-all` |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion (113,576 hits) | testbenches in the four-state simulator |
| Staging read to bank write | 6 cycles | at most 6, held by an RTL assertion | top testbench |
| R acceptance, saturated fill bus | 99% (design review R12) | 99.71% | top sign-off, misses run |
| Partition size | 1.5:1, 54%, die at most 12,300 um2 | 88.45 x 132.84 um core, 55.3% placed, die 12,232.6 um2 | `make check-floorplan-part`, partition sign-off |
| Top region | 52%, channels at most 12 um, die at most 70,500 um2 | 53.7% placed, channels 9.58 um, die 70,156 um2 | `make check-floorplan-top`, top sign-off |
| SLVT share | at most 32% of cells | partition 5.9% (10.1), top 6.3% (9.2), engine 6.0% (9.8) | `make vt-mix` |
| Cells | engine about 110,000 placed | 108,852 placed (112,113): top 29,608, each partition 19,811; 124,583 routed (148,086): top 33,519, each partition 22,766; spare cells apart: 360 and 250 | runs/top-cell-growth.rst, runs/part-cell-growth.rst |
| Routed top, release 1.1 targets | at most 36,000 cells and 9,000 buffers | 33,519 cells (45,910), 5,544 buffers (19,269) | runs/top-cell-growth.rst |
| Routed partition, release 1.1 target | at most 25,544 cells | 22,766 cells, 3,799 buffers (5,603) | runs/part-cell-growth.rst |
| Global route overflow, release 1.1 target | none at either level | partition 0 (0); top 3 tracks on three M3 edges at the channel mouths, each with free tracks (501); detailed routing clean at both | runs/top-routing.rst |
| Crosstalk estimate | no net over 27% of the supply | top 0 of 34,935 nets, worst 27.0%; partition 0 of 24,180, worst 26.8% (1.0.1: 262 and 39 nets over) | `make coupling-top coupling-part` |
| Static IR drop | 3% at 1.25 times peak, summed over levels | func 2.43% VDD, 2.23% VSS (2.10, 1.98); shift 0.70% VDD, 0.78% VSS (0.73, 0.79); with each partition's current at its own pins, func 2.43% VDD, 2.57% VSS (2.44, 2.45) | `make ir-sum ir-located` |
| Power | reported | partition 31.33 mW func (31.29), 12.59 mW shift (12.71); top's own 165.20 mW func (168.36), 142.36 mW all-hit (142.28), 61.78 mW shift with the partition's own shift figure (63.67) | sign-off power runs |
| Scan | every chain shifts, no runt clock pulse | 8 partition chains of 708 to 709 flops, 8 top chains of 94 to 1,075, a lockup latch on every partition scan input, chains ordered by clock leaf (733 of 5,663 partition links and 923 of 7,592 top links change leaf), scan enable settled 727 ps after it changes at SS against 2.0 ns | `make scan-sim-part scan-sim-top`, `make scan-chains` |
| Reset | no control output unknown after reset | none unknown at either level | `make reset-sim-part reset-sim-top` |

Figures that rest on the fakeram SRAM models, whose Liberty is typical only, are estimates. Where a
margin shrank from release 1.0.1 to 1.1: the top's own setup margin with the views fell by 9.8 ps,
because the plane-setup product registers lost 26.8 ps in their cells, not through the clock tree. In
1.0.1 the repair after global route, faced with 773 failing endpoints after the noise cures, resized
11,990 cells and moved that logic back to SLVT (143 cells); in 1.1, with the cures off, it resized
2,516 and left it at 51 SLVT cells. The func IR sum rose by 0.33 points on VDD and 0.25 on VSS through
local hot spots, not power, grid or spare cells: one clock leaf buffer at a row end beside the SRAM
stack gives about 6 of the top's 11.7 mV there, and in the partition a tree leaf now shares the VSS
rail of a bank clock buffer at its row end (1.70 to 2.48 mV). runs/release-1.1-trace.rst gives both
traces (`make trace-setup trace-ir`). The skew across the hierarchy rose by 16.7 ps, because the
staging SRAMs are clocked about 50 ps before their writers; the insertion rose by 10.5 ps and 12.4 ps
in the partition, whose fill input registers sit at the south end of its pin edge; and the lockups'
onward margin fell by 40.6 ps.

### Release 1.2's top beside release 1.1's

Both columns come from the same release run at commit 19c5df5: release 1.1's top as rebuilt (stage
68f8386349fe) and the ECO's top (stage 6ca0cf6250d7). The partition is unchanged.

| Figure | Release 1.1 | Release 1.2 (ECO) | Run |
|---|---|---|---|
| Setup margin at SS with the partition views, flop and SRAM inputs | 45.8 ps | 45.6 ps | `make flat-timing`, `make flat-timing-meco` |
| Setup margin at SS, flat, flop and SRAM inputs | 24.2 ps | 24.2 ps | same |
| Hold at FF, top sign-off | +12.1 ps | +12.1 ps | sign-off of each top |
| Hold at FF, flat, func | +9.3 ps | +9.4 ps | flat timing |
| Insertion from clk, in a partition | 509.4 ps, 290.9 ps | 509.4 ps, 290.9 ps | flat timing |
| Skew across the hierarchy, in a partition | 70.0 ps, 35.8 ps | 70.0 ps, 35.8 ps | flat timing |
| Changed paths of the ECO, setup at SS and hold at FF | not applicable | +72.4 ps, +29.4 ps | `make meco` |
| New scan links, shift hold at FF | not applicable | +29.4 ps, the worst of 6 after routing (+26.7 ps before) | `make meco` |
| Crosstalk estimate | 0 of 34,935 nets over, worst 27.0% | 0 of 34,966 nets over, worst 27.0% | `make coupling-top`, `make coupling-meco` |
| IR sum func VDD, VSS | 2.43%, 2.23% | 2.43%, 2.23% | `make ir-sum`, `make ir-sum-meco` |
| IR sum shift VDD, VSS | 0.70%, 0.78% | 0.70%, 0.78% | same |
| Top's own power, func, all-hit, shift | 165.20, 142.36, 61.78 mW | 165.21, 142.37, 61.79 mW | sign-off power runs |
| Spare cells of the top, used and left | 0, 360 | 31, 329 | `make meco` |
| Cells added, removed, moved, resized | not applicable | 0, 0, 0, 0 | `make signoff-meco` frozen and goals |
| Nets routed again | not applicable | 69, 31 of them new, 0 DRC and antenna violations | `make meco` |
| SLVT share of the top | 6.3% | 6.3% (the spare cells are RVT) | `make vt-mix`, `make vt-mix-meco` |

## What is closed and what is open

The RTL was frozen at commit 32aa8f3. Since then it changed once, for a reason that a report gave:
the top's sign-off found shift hold 34 ps short at FF at the partition scan inputs, and a lockup latch
on each of them (rtl/common/mpr_lockup.sv) removed the cause. Releases 1.1 and 1.2 change no file
under rtl/, and the testbench is locked: every file under tb/ equals its locked copy, which the
sign-off compares. Release 1.2's RTL change and tests are patches in eco/ on a copy.

Closed:

- Release 1.2's staging keep: the specification and interface, review rows E1 to E5 with their tests
  and runs, the reference model and a protocol model of kept slots (`make model`, with three altered
  models refused by `make model-case`), nine testbench cases on the patched RTL with every pixel and
  each frame's DRAM reads checked (`make sim-keep`, refused on release 1.1's RTL by `make
  sim-keep-case`), mutants and coverage of the patched design.
- Release 1.2's metal-only ECO: `make meco` on a checked copy of release 1.1's final top uses 31 spare
  cells and no new cell, splices the three spare flops into chains on their own ungated leaves (the
  check refuses a gated leaf in `make meco-case`), relays long nets through spare buffers, times shift
  hold at FF before routing, routes 69 nets at double spacing with every other wire held, and runs the
  crosstalk estimate; signoff/mpr_top_meco.toml signs it off against the frozen start with goals of 0
  cells added, removed and moved, and the project's checks run on it (`make meco-checks`).
- The causes of release 1.1's lower setup margin and higher func IR sum, traced against 1.0.1.
- signoff/mpr_top_shift.toml takes the partition's shift power from the partition's own shift run.
- Both levels signed off (SIGNOFF PASS) from one clean `make signoff`, with no row in signoff/pending.
- The top built from the partition's hand-off views, with the layout tool's noise cures off at both
  levels and the repair after global route held to the sign-off's limits.
- The crosstalk rule derived in *Crosstalk estimate* from the receivers' noise margins (`make
  noise-margins`) and the extracted coupling, applied by the wire rule before global route and by the
  ECO stages, and measured by `make coupling-top coupling-part` with its failing case.
- The fill pins at the channel end with the south partitions mirrored (design review R17), the channels
  kept free with blockages, the output FIFO's read side at the east channel's mouth and the south SRAM's
  write queue above the SRAM stack.
- Scan chains ordered by clock leaf and a scan enable tree kept from repair, with its insertion against
  the test protocol in doc/scan_chains.rst.
- Spare cells at both levels, counted apart, described in doc/integration.rst.
- The cell-growth records of both levels beside release 1.0.1's figures.
- The specification, interface, integration notes, power, crosstalk, scan chain, verification and
  release documents in doc/, with the design review table brought to its current state.
- Both protocol models (`make model`), the RTL of both levels, the bit-exact reference model and the
  two self-checking testbenches with mutants and coverage, including the review's tests W1, W3, P1, P2,
  R9 and R16, and pixel_reset with seeds 1 to 10.
- The project's own checks, each seen to refuse its bad inputs: flat timing with the setup margin
  apart from the lockups, the partition view against flat timing, the Vt mix, the IR sum and the
  located partition current, the crosstalk estimate, the chain description, the scan and reset
  simulations of the routed netlists (which also prove the shift mode's multicycle paths), the
  floorplan checks, the cell-growth and exception records, the port trace comparison of both
  simulators and the prerequisites of `make ci` and `make signoff`.

Listed, not sign-off misses:

- The top's last global route ends 3 tracks over the adjusted capacity, on three M3 edges at the
  channel mouths, each with free tracks, where the target is none. Detailed routing is clean. Five
  changes took it from 450 to 3 tracks, and four other attempts made it worse; runs/top-routing.rst
  gives them and what limits the rest.
- The core tree's root carries six delay buffers where release 1.0.1 had five. Less delay there was an
  aim of this release, but the partitions' flops are now clocked 12.4 ps later (fill registers at the south end
  of the edge), and the staging SRAMs, clocked 50 ps early, take the part of the 100 ps hierarchy skew
  that could have let the core tree end shorter (70.0 ps used).
- The engine holds 124,583 routed cells, 13% over the 110,000 of the plan, which counts placed cells.
- The hand-off view's margins (9 ps on hold, 1 ps on setup) are sized from the largest difference
  measured on release 1.0.1's layouts (8.1 ps). On release 1.1's layouts `make abstract-timing` passes
  with the view at most 1.0 ps more optimistic than flat timing, at its limit, so a change of either
  layout needs it to pass again before the margins are trusted.
- The crosstalk estimate's limits (no timing windows, no glitch propagation, the margins of flop,
  SRAM and partition inputs not simulated) are listed in *Crosstalk estimate*, section Limits.
- The engine's Liberty views were not compared with flat timing, since that needs the SoC around them.
- One top mutant (96) survives: it changes only which staging slot becomes a victim in a cycle that the
  specification leaves free.
- The partition testbench was not run through the trace comparison of both simulators.
- signoff/mpr_top_eco.toml, the sign-off of a timing ECO against the routed database it started from,
  has been validated, not run. Release 1.2's metal-only ECO has its own configuration, which ran.
- The three overflowed M3 edges of the top stay as in release 1.1, since a metal-only change moves no
  cell.
- The ECO's frozen start is compared as release 1.1's final DEF, netlist and SDC. The database file
  itself holds its write time and is not compared, and the sign-off command reads the start as DEF,
  because its OpenROAD cannot read the layout tool's newer database format.
- The testbench of release 1.2 runs its nine keep cases and release 1.1's twelve runs in twelve runs,
  the most that the sign-off bench takes, so some of release 1.1's runs are joined there.
- Nets of the ECO driven by a spare BUFx4 are left at 35.1 um and 57.6 um, past the 23 um relay
  length of an x1 driver; the crosstalk estimate passes them (worst 27.0%, as in release 1.1).
- The keep cases ran on the ECO's routed netlist only in the sign-off's gate-level simulation (every
  run of the design list, from four start states), not in the project's simulator.
- Crosstalk, electromigration and dynamic IR drop are not analysed.

## ECO on the routed database

Each level has an ECO stage between detailed routing and the final stage (`make eco-part`,
`make eco-top`, flow/mpr_part/eco.tcl and flow/mpr_top/eco.tcl). It runs the crosstalk check on the
route stage's extraction and gives each net over the bound the weakest stronger driver of its family
that brings it under, or a spacing rule of two, four and then six times the minimum where no driver
can, in rounds on its own extraction until no net is over. The top's stage also times the database at
SS and FF with the test controls freed and the partition scan inputs counted from their lockups' clock,
and repairs hold to ECO_HOLD_MARGIN_PS (5 ps) and setup to ECO_SETUP_MARGIN_PS (0 ps). It legalizes only
the new and resized cells, routes the touched nets again and puts the fill back; with nothing to repair
the database passes through unchanged. *Crosstalk estimate*, section Repair, describes the rounds. To
make a change, edit eco.tcl or set the margins and run `make final-top`, which redoes only the ECO and
final stages. Sign a top ECO off with `signoff run signoff/mpr_top_eco.toml`: it holds the top's own
configuration and limits and a [frozen] table against the routed database the ECO started from
(build/mpr_top/final/mpr_top_eco_start.odb). In this release the top's ECO stage resized drivers and
spaced nets in seven rounds and added 147 hold buffers, and the partition's resized drivers in two.
The spare cells (doc/integration.rst) let a later functional fix change metal only.

### Metal-only ECO of release 1.2

`make meco` builds release 1.2's top in build/mpr_top_meco from a copy of release 1.1's final database,
which `make meco-start` checks against release 1.1's sums (eco/release-1.1.sha256). Its steps save a
database each, so a rerun starts from the first step that changed. The edit step sources
flow/mpr_top_meco/edits.tcl, which connects spare gates and flops to nets of release 1.1's final netlist
found by their function and checked against their drivers, checks that each spare flop's clock passes
no clock gate from the core clock multiplexer, splices each spare flop into a chain between two flops
of its own leaf and relays long nets through spare buffers. The stage then times shift hold at FF,
routes only the changed nets at double spacing with every other wire held, runs the crosstalk
estimate, and writes the final files and the hand-off views. signoff/mpr_top_meco.toml signs the
result off with the same limits, the patched design list, the resynthesised netlist (`make
synth-meco`) and a [frozen] table against the start; signoff/mpr_top.common.toml holds what it shares
with signoff/mpr_top.toml. runs/meco-stage.rst records the stage's methods.

## Tools

The sign-off command `signoff` is a tool that the project needs, and only its SIGNOFF PASS is sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are
listed in tools/README.rst.

## Building and testing

### Prerequisites

| Prerequisite | Used by |
|---|---|
| `signoff`, the project's sign-off command | both sign-off runs, `make ci` |
| synthesis, layout, simulation and equivalence tools (tools/README.rst) | every flow stage and simulation |
| OpenROAD (`PICTURE_TOOL`) and KLayout | layout pictures, GDS merge |
| Verilator | `make sim-compare`, the trace comparison with the sign-off's simulator |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | every layout stage |
| Python 3.11 with numpy, scipy and matplotlib (requirements.txt) | `make ir-located`, `make ir-maps` |
| GNU make, sha256sum, timeout | every target |
| ImageMagick | `make pictures` only |
| rumur | `make model` only |
| ngspice with its OSDI loader, and the ASAP7 kit's models and cell netlists in `$PDK_ROOT` | `make noise-margins` only |

Install the Python packages with `python3 -m pip install -r requirements.txt`. `make ci` and
`make signoff` check their prerequisites before their first stage (`make prerequisites-ci`,
`make prerequisites-signoff`) and stop with the list of what is missing. `build/` is created by the
first run.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the test command of this repository |
| `make function-part`, `make function-top` | design and testbench checks of each level, mutants at the partition |
| `make sim-part`, `make sim-top` | every testbench run in the four-state simulator, with the RTL's assertions active |
| `make place-part`, `make place-top` | synthesis through detailed placement |
| `make gpl-part`, `make gate-case` | the flow through global placement with its gate, and the gate's failing cases |
| `make equiv-part` | equivalence of the placed, scan-stitched partition with the RTL |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets on the placed designs |
| `make early-part`, `make early-top` | early sign-off of the constraints of every mode |
| `make cts-part`, `make route-part`, `make eco-part`, `make final-part`, `make views-part` | the partition back end by stage, with its ECO stage and hand-off views |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the top back end by stage, with the ECO stage and the partition's GDS merged |
| `make views` | the hand-off views of both levels in build/views |
| `make signoff` | both levels to GDS, both sign-off runs, the power variants and every check below, then release 1.2's ECO, its sign-off and its checks |
| `make meco`, `make meco-case` | release 1.2's metal-only ECO on release 1.1's routed top, and a spare flop on a gated leaf that its clock check must refuse |
| `make meco-start`, `make meco-src`, `make synth-meco` | the checked start, the patched sources and their synthesis |
| `make signoff-meco`, `make meco-checks` | the ECO's sign-off and the project's checks on its top |
| `make sim-keep`, `make sim-keep-case` | release 1.2's testbench runs on the patched copy, and the same runs refused on release 1.1's RTL |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of one level |
| `make power-part-shift`, `make power-top-hit`, `make power-top-shift`, `make ir-sum` | power and IR drop of the other workloads, and the IR sum over both levels |
| `make flat-timing`, `make vt-mix` | flat timing of the hierarchy in every mode and corner, and the SLVT share |
| `make abstract-timing` | the partition's hand-off Liberty view against flat timing at every partition pin, mode and corner |
| `make sim-compare`, `make sim-compare-all` | port traces of misses+raster, or of every top sign-off run, in both simulators |
| `make ir-located` | the top's drop with each partition's current at its own pins |
| `make top-reports` | the cell-growth records of both levels and the top's exception record in runs/ |
| `make coupling-top`, `make coupling-part`, `make coupling-case` | the crosstalk estimate of each routed level, and the bad inputs that it must refuse |
| `make noise-margins`, `make coupling-edges` | the receivers' noise margins and holding resistance in the circuit simulator, and the fastest edges of the top's long nets, for the crosstalk bound |
| `make scan-sim-part`, `make scan-sim-top`, `make reset-sim-part`, `make reset-sim-top` | scan shift and four-state reset simulations of the routed netlists |
| `make scan-chains` | the chain description in doc/scan_chains.rst |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `make pictures` | the layout pictures in doc/images |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the testbench
runs and the shift testbenches in the four-state simulator, the trace comparison of misses+raster, the
IR sum's and the crosstalk estimate's failing cases, the flow through global placement of the partition with its gate, the
equivalence check, placement with the floorplan check, and `signoff run --early` on both levels.
`make signoff` runs every other check and every bad input named above. The flow pins the layout tools
at eight threads, so that a run repeats exactly.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the partition and the top |
| model/ | the bit-exact reference model and the protocol models |
| tb/ | the partition and top testbenches, the shift workloads and the netlist simulations |
| constraints/ | constraints by level and mode |
| flow/ | floorplan, power grid, scan, placement and back-end scripts and settings |
| scripts/ | the project's own checks and records: prerequisites, floorplan and scan targets, chain description, Vt mix, IR sum, located current, partition view and its margins, crosstalk estimate and noise margins, cell growth and exceptions |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, integration notes, power, crosstalk estimate, scan chains, verification plan, review table, release notes |
| runs/ | the run table and the records of the runs that decided something |
| tests/ | cases for the project's own checks, and simulation models |
| tools/ | everything that names the tools |
