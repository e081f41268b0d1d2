# Oise-MPR

Oise-MPR is the multiplanar reslicing engine of an ultrasound SoC. It reads a volume of 8-bit voxels
from DRAM as 8x8x8 bricks over a 256-bit AXI4 read master, samples a plane through the volume by
trilinear interpolation, averages or takes the maximum over 1 to 16 samples along the plane's normal,
and streams 8-bit pixels on a 64-bit AXI4-Stream. Four copies of one hardened partition (`mpr_part`,
eight 256x32 bank SRAMs each) do the sampling at one sample a cycle each on hits. The top (`mpr_top`,
two 256x256 staging SRAMs) decodes the command stream, sets up the plane, fetches missing bricks,
broadcasts them to the partitions and merges the pixels onto the pixel clock. Releases 2.x are the
1.2 GHz speed grade in ASAP7: clk at 0.830 ns (SS, 0.63 V, 100 C, 5% OCV), pix_clk at 600 MHz, and
full scan in five staggered shift groups at 250 MHz. Releases 1.x were the 1.06 GHz grade.

Release 2.1 adds the parity-protected derivative for the SoC's safety variant: the same RTL with the
parameter PARITY at 1, as the levels `mprp_part` (eight 256x34 banks) and `mprp_top` (a 256x32 parity
SRAM beside each staging SRAM), with evt_parity at the partition and the error outputs err_bank[3:0]
and err_staging at the top. `make ENGINE=parity` builds it, and one `make signoff` builds and signs
both engines.

Release 2.1.1 mends two faults of the top's RTL: m_axi_arvalid now falls with axi_rst_n, so that an
interconnect on the same reset can no longer take a read that the engine then forgets, and a staging
injection set for a frame that reads no brick no longer fires in a later frame. Both tops are laid out
again on release 2.1's partitions (runs/interconnect-reset-mends.rst). Release 2.1.2 changes the flow
alone: `make ci` and `make signoff` install the checks' Python packages themselves (runs/prerequisites.rst,
section Python environment), and the layouts are release 2.1.1's.

![Routed partition](doc/images/mpr_part_final.png) ![Routed top](doc/images/mpr_top_final.png)

The pictures show release 2.0's engine as release 2.1.1's release run routed it: the partition (banks in
two rows of four, pins on the east edge) and the top (four partitions around the spine with the stacked
staging SRAMs in its middle). The derivative's are in *Oise-MPR integration notes*, section The
parity-protected derivative.

**Status: release 2.1.2, signed off at 1.2 GHz in both engines, with the global route target open at
both tops.**

One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 94310ff with an empty build
folder, on a machine whose Python had numpy but neither scipy nor matplotlib, installed those
packages into build/python, built all four levels to GDS and passed, in 168 minutes. It ended SIGNOFF PASS for
mpr_part_1200 (28 checks passed), mpr_top_1200 (29), mprp_part (28) and mprp_top (29) with the locked
limits at 0.830 ns in every mode and corner, and every check of the project's own on both engines,
the proof that the base levels equal release 2.0's with the interconnect-reset mend, every bad input
of the checks and the port trace comparisons of both tops (12 of 12 each) passed. The layouts are
partition final stage 56aedfaa6821 and top final stage c97207bb5d77 (base engine), and 163f47639944
and d74613e8360f (derivative), the same final stages as release 2.1.1's, and the renewed
runs/signoff.csv equals the committed one. Nothing stands in signoff/pending. Later commits change
only documents and run records, and those come from this run. Tag v2.1.2 marks the release, and tags
v2.1.1, v2.1, v2.0, v1.2, v1.1, v1.0.1 and v1.0 mark the earlier ones. runs/signoff-excerpts.rst holds
the verdict lines of this run's sign-off runs, runs/signoff.csv the recorded figures of these four
levels (release 1.2's levels at 0.943 ns, mpr_part, mpr_top and mpr_top_meco, have theirs at tag
v1.2), runs/runs.csv lists the runs, and the records in runs/
give the runs that decided something (runs/interconnect-reset-mends.rst for this release). The
release notes are in doc/release_notes.rst.

The target still open is the global route of both tops: the base top's ends 10 tracks over the
adjusted capacity (release 2.1: 0) and the derivative top's 22 (release 2.1: 43), on gcell edges that
all keep free tracks, so detailed routing and the sign-off's routing and DRC checks pass. Release 2.0's
review asked for none. The overflow moves with small changes of the netlist: the layouts of the mended
RTL on the way to this release ended at 2, 2 and 10 tracks for the base top and 26, 12, 27 and 22 for
the derivative's (runs/interconnect-reset-mends.rst). The derivative's seven trials of release 2.1 are
in runs/derivative-top-congestion.rst. No fix was tried in this release.

`.ci/run` with the checks of both engines took 20.5 minutes (1,230 s, four lanes side by side, the
Python environment included) from a clean clone of commit 94310ff with an empty HOME and no other
environment than the tool paths, on this machine while the release run used it too, against the limit
of 45 minutes of design review P5.

The grade is signed off at 0.830 ns (1.205 GHz) rather than 1.2 GHz's 0.833 ns. The top testbench
starts pix_clk (1.666 ns) at a fixed phase, and at 0.833 ns every pixel edge would fall at the same
point of the core cycle. At 0.830 ns the phase moves 6 ps every pixel cycle and sweeps the whole core
cycle every 138 pixel cycles, so the output FIFO, pixel_reset seeds 1 to 10 and the two-sided reset
meet every phase.

**RTL freeze.** Release 2.0's RTL is frozen at commit 1ee27f2, which merged release 1.2's staging keep
into rtl/, model/ and tb/. The speed trial (runs/speed-trial.rst) placed both levels of that RTL at
0.830 ns. The partition missed by 96.7 ps, all on the corner crossbar, because legalization moved
crossbar cells out of the blocked pin channels between the bank pairs; a second setup repair after
legalization closed it with Vt and size alone, and the top had no failing path. The derivative's RTL is
frozen at commit a7ea272: its trial placed both derivative levels at 0.830 ns with no parity path
failing (runs/derivative-trial.rst), so no pipeline stage was added, and the hit latency and the fill
path stay 8 and 5 cycles. A later RTL change needs a reason from a report, a review or a failing test.

**Release 2.0's RTL touched.** The derivative needed the parameter PARITY in release 2.0's frozen RTL,
and release 2.1.1 adds the ARVALID gate to the base engine as well. `make base-equivalence`, which runs
once a release in `make signoff`, synthesizes both base levels from this RTL and from release 2.0's
(commit 4d3fdc1) with that mend applied (tests/base_equivalence/interconnect_reset.patch), and proves
each pair equal with the equivalence checker. It passed in the release run, with its case of a
planted difference refused.

**Locks.** The testbench and the limits are locked, and the sign-off compares every locked file. The
1.2 GHz grade signs off against signoff/mpr_part_1200.limits.toml and signoff/mpr_top_1200.limits.toml,
the derivative against signoff/mprp_part.limits.toml and signoff/mprp_top.limits.toml, and
tb/mpr_top_tb.sv is release 1.2's top testbench. signoff/mpr_part.limits.toml and
signoff/mpr_top.limits.toml are release 1.x's limits, kept as locked copies. Release 1.2 (release
1.1's layout with its metal-only ECO) was signed off at commit f6ef146 (tag v1.2) against the earlier
lock, in which tb/mpr_top_tb.sv was release 1.1's testbench. Its metal-only ECO stage and
configuration stay at that commit, which still builds it.

## Targets and results

The figures come from release 2.1.1's release run at commit 8533f3c. Release 2.1.2's release run at
94310ff (status above) built the same final stages and printed the same figures for the IR sums, the
located sums, the flat-timing margins, insertion and skew, the partition view against flat timing,
crosstalk and the trace comparisons, the ones compared. Release 2.1's figures, in parentheses, come
from its own release run at cc70a21. The derivative's limits are the
same figures at the 1.2 GHz grade, with its own die goals (13,000 and 75,500 um2) and cell ceilings.

| Target | Limit | Base engine, release 2.1.1 (release 2.1) | Derivative, release 2.1.1 (release 2.1) | Run |
|---|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000, 1.20 Gsamples/s (1000) | 1000 (1000) | partition sign-off, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 3998.5, 4.82 Gsamples/s (3998.5) | 3998.5 (3998.5) | top sign-off, workload run |
| Core clock, partition | 0.830 ns at SS, hold at FF | setup +31.1 ps, hold +10.6 ps at FF, every mode and corner (release 2.1's layout) | setup +33.7 ps, hold +12.8 ps at FF (release 2.1's layout) | partition sign-off |
| Core clock, top | 0.830 ns at SS, hold at FF | met in every mode and corner with the partition's hand-off views; hold +14.1 ps at FF in func and +4.5 ps in shift (+11.2, +4.6); the setup figure reads 0 ps because the idle scan ports borrow through the open lockups | met likewise; hold +12.3 ps at FF in func and +9.5 ps in shift (+13.7, +6.4) | top sign-off |
| Setup margin at SS, apart from the lockups | 0.830 ns | with the partition views: 11.8 ps at the top's flop and SRAM inputs (4.7), 68.8 ps at the partition pins (93.2); flat: 9.9 ps (8.7), 69.8 ps (94.4); flat, up to 827.4 ps borrowed at a lockup, checked on with 184.4 ps left (833.7, 168.1) | views: 7.5 ps at u_axi_reader's R data inputs (2.5), 52.5 ps at the partition pins (79.6); flat: 0.7 ps (1.2), 54.6 ps (82.8); flat, 876.1 ps borrowed, 112.7 ps left (827.5, 159.6) | `make flat-timing` |
| Core clock, flat hierarchy | 0.830 ns at SS, hold at FF | func, shift and capture pass; hold +29.3 ps at SS, +11.2 ps at FF (+29.2, +7.8) | pass; hold +32.8 ps at SS, +8.1 ps at FF (+32.5, +12.9) | `make flat-timing` |
| Insertion | 595 ps from clk, 350 ps in a partition | 499.5 ps, 288.1 ps at SS (504.7, 287.7) | 520.9 ps, 305.8 ps (533.6, 304.3) | `make flat-timing` |
| Skew | 100 ps across the hierarchy, 80 ps in a partition | 84.0 ps, 36.0 ps at SS, SRAM clock pins included (64.2, 36.0) | 81.6 ps, 39.3 ps (90.8, 39.3) | `make flat-timing` |
| Partition view against flat timing | never more than 1 ps optimistic | every partition pin in every mode at SS, TT and FF, from -0.5 ps to -9.5 ps (-0.6 to -9.3) | -0.5 to -9.3 ps (-0.4 to -9.5) | `make abstract-timing` |
| Port trace in both simulators | same trace and beat count | 12 of 12 top sign-off runs alike; misses+raster 668 beats in both (same) | 12 of 12; 668 beats (same) | `make sim-compare-all` |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion in every run | 8 cycles | testbenches |
| Partition size | 1.5:1, 54%, die at most 12,300 um2 (derivative 13,000) | release 1.x's 88.45 x 132.84 um core, 55.2% placed, die 12,232.6 um2 (same) | 91.044 x 136.62 um core, 54.7% placed, die 12,934.9 um2 (same) | `make check-floorplan-part`, partition sign-off |
| Top region | 52%, channels at most 12 um, die at most 70,500 um2 (derivative 75,500) | release 1.x's die, 53.8% of the region placed, channels 9.58 um, die 70,156 um2 (53.7%) | 69.66 um spine, 53.5%, channels 9.58 um, die 74,741.5 um2 (53.6%) | `make check-floorplan-top`, top sign-off |
| SLVT share | at most 32% of cells | partition 9.2% (9.2), top 7.3% (7.9), engine 8.7% (8.8) | partition 6.8% (6.8), top 12.3% (12.5), engine 8.3% (8.3) | `make vt-mix` |
| Cells | engine about 110,000 placed | 126,637 routed (126,316): top 34,001 with 6,037 buffers (33,680 and 5,882), each partition 23,159 with 3,436 buffers (same); spare cells apart: 432 and 300 | 133,935 routed (132,649): top 36,791 with 6,668 buffers (35,505 and 5,340), each partition 24,286 with 3,781 buffers (same) | final stage cell reports |
| Global route overflow | none | partition 0 (0); top 10 tracks on gcell edges with free tracks (0): open | partition 0; top 22 tracks on gcell edges with free tracks (43): open | route stage |
| Crosstalk estimate | no net over 27% of the supply | none over; worst 27.0% at the top, 26.8% in the partition (27.0, 26.8) | none over; worst 27.0% at the top, 26.9% in the partition (26.9, 26.9) | `make coupling-top coupling-part` |
| Floorplanned drop at the new peak | top's 2.5% share | 1.08% VDD, 1.11% VSS at the partitions' terminals (same) | 1.01% VDD, 0.97% VSS, with 2.0 um M8 and M9 straps and the M5 pairs 3.0 um into their pitch (1.02, 0.97) | floorplan stage of the top |
| Clock leaves on protected rails | none | 0 of 533 partition leaves and 0 of 630 top leaves, row ends beside every SRAM included (0 of 533 and 0 of 596) | 0 of 567 and 0 of 636 (0 of 567 and 0 of 638) | `make check-clock-leaves` |
| Static IR drop, routed | 3% at 1.25 times peak, summed over levels | func 2.18% VDD, 2.05% VSS (2.00, 2.06); shift 0.64% VDD, 0.70% VSS (0.63, 0.71); with each partition's current at its own pins, func 2.41% VDD, 2.56% VSS (2.40, 2.56) | func 1.81% VDD, 1.76% VSS (2.84, 1.84); shift 0.60%, 0.58% (0.63, 0.58); located 2.05%, 1.81% (2.84, 1.84) | `make ir-sum ir-located` |
| Static IR drop, after the clock tree | 3% at 1.25 times peak, summed over levels | func 2.15% VDD, 2.02% VSS (1.97, 2.04); shift 0.63%, 0.70% (0.63, 0.70); located func 2.38%, 2.52% (2.36, 2.54) | func 1.78% VDD, 1.66% VSS (2.70, 1.85); shift 0.60%, 0.58% (0.60, 0.60); located func 2.02%, 1.71% (2.69, 1.85) | `make ir-sum-tree ir-located-tree` |
| Worst functional VDD cell at the top, sign-off drop | reported | clkbuf_4_6__f__08269_, a clock buffer beside the south staging SRAM, at 1.43% (sram_clock_buffer_1 at 1.29%) | u_part0's supply pins at 1.13% (max_length9471, a spine buffer, at 1.95%) | top sign-off, `make ir-located` |
| Power | reported | partition 35.25 mW func, 12.49 mW shift (same); top with its partitions 186.43 mW func (185.93), 160.58 mW all-hit (160.18), 61.41 mW shift (61.29) | partition 35.51 mW func, 12.62 mW shift (same); top 195.15 mW func (194.80), 168.49 mW all-hit (168.31), 64.00 mW shift (63.90) | sign-off power runs |
| Leakage | reported | partition 1.06 mW (1.06), top's own cells 0.32 mW (0.32), at TT | partition 1.05 mW (1.05), top's own cells 0.61 mW (0.60) | sign-off power runs |
| Scan | every chain shifts, no runt clock pulse | 8 partition chains of 708 to 709 flops, 8 top chains of 94 to 1,074, a lockup latch on every partition scan input, chains ordered by clock leaf (762 of 5,663 partition links and 931 of 7,596 top links change leaf), scan enable settled 719 ps after it changes at SS against 2.0 ns (741) | 8 chains of 722 to 723 and 94 to 1,088; 728 of 5,770 and 890 of 7,670 links change leaf (728 of 5,770 and 908 of 7,668); scan enable settled at 730 ps (749) | `make scan-sim-part scan-sim-top`, `make scan-chains` |
| Reset | no control output unknown after reset | none unknown at either level (same) | none unknown (same) | `make reset-sim-part reset-sim-top` |

Figures that rest on the fakeram SRAM models, whose Liberty is typical only, are estimates. The top's
setup figure at SS is never above 0 ps, because the idle scan ports borrow through the open lockups;
`make flat-timing` gives the margin apart from them.

## What is closed and what is open

Closed in release 2.1.2:

- `make signoff` from a clean checkout on a machine without scipy or matplotlib: it installs the
  pinned packages of requirements.txt into build/python before its prerequisite check, as `make ci`
  does, and its release run on such a machine passed.
- runs/signoff.csv holds the figures of the four levels that `make signoff` signs off, and no longer
  release 1.2's rows, which nothing at this commit renews or compares.

Closed in release 2.1.1:

- m_axi_arvalid falls with axi_rst_n and stays low until the synchronized reset ends, and the AXI
  reader's accept takes the same gate, so an interconnect on the same reset takes no request that the
  engine forgets. The reset race testbenches of both tops fail on release 2.1's RTL and pass now.
- A frame start without INJECT_STAGING disarms a staging injection that no read took. The inject
  testbench of the derivative fails on release 2.1's RTL and passes now.
- The interface, the specification, the integration notes and the sign-off configurations' comments
  say what the RTL does on the points that the release notes list, among them the minimum pulse of
  axi_rst_n (two periods of clk) and which frame keeps the sticky command error when a pixel reset
  cuts a frame.
- The base engine proved equal to release 2.0's with the interconnect-reset mend applied, by
  `make base-equivalence` in the release run, with its case of a planted difference.
- A fault of the clock-leaf scan reorder, which handed the derivative top's output FIFO bit 8 another
  flop's value through an inverter that synthesis had shared with the path to scan_out, found by the
  sign-off's equivalence check on the way to this release and mended
  (runs/interconnect-reset-mends.rst).
- The derivative top's detailed route, which ended with 70 violations beside the east partitions on
  the first layout of the mended RTL, clean with its M5 straps half a pitch on.

Closed in release 2.1, and still closed: the derivative's specification, RTL, reference model,
testbench binding and error testbenches (design review P1 and P7), both engines signed off with every
project check, release 2.0's review findings R1, R3, R4 and R5, the derivative's floorplan, and
everything closed in release 2.0. Release 2.0's review finding R2 (no global route overflow at the
tops) was closed for the base top in release 2.1 and is open again, below.

Open or listed, not sign-off misses:

- The global route of both tops ends over the adjusted capacity, the base top's by 10 tracks and the
  derivative's by 22, on gcell edges that keep free tracks (status above). Release 2.1's trials on the
  derivative top are in runs/derivative-top-congestion.rst. In one of them the floorplan check's parity
  case failed on its own wording (it printed a 2 um gap as 1.9999999999999716 um), a weakness of the
  check's message that the release layouts do not meet.
- Thin margins: the derivative's setup margin at SS at u_axi_reader's R data inputs is 0.7 ps flat and
  7.5 ps with the views (release 2.1: 1.2 and 2.5), its skew across the hierarchy 81.6 ps of its 100 ps
  (90.8). Its functional VDD IR sum, 2.84% of 3% in release 2.1, is 1.81%. The base top's setup margin at the flop
  inputs is 9.9 ps flat and 11.8 ps with the views (8.7 and 4.7), and its hold slack at FF in shift is
  +4.5 ps beyond the 8 ps hold uncertainty (+4.6).
- A pulse of axi_rst_n shorter than two periods of clk, which the engine's synchronizer can miss while
  the interconnect takes it, is not tested, and the documents ask for two periods. INJECT_BANK was
  read in the RTL for the fault of INJECT_STAGING and not tested for it.
- The port budgets count from the mean clock arrival over every register of the engine. The top's own
  timing sees only its own registers, so its ECO takes the AXI and command ports early and late by
  margins that it derives on each layout from its trees, against flat timing's reference and the
  sign-off's (runs/port-margins.rst).
- The partition's hand-off views are derated one point more than cells at the top, because their
  output arcs read up to 2.7 ps optimistic at 0.830 ns. `make abstract-timing` then passes with
  0.5 ps of its 1 ps left.
- The post-tree IR sums are the project's own static solve, calibrated on the routed layouts against
  the sign-off's figures, because the sign-off command cannot analyse a layout without routed nets
  ("extraction found no routed net"). At the top, the calibration is a rough one (runs/ir-tree.rst).
- The engine holds 126,637 routed cells (the derivative 133,935), 15% and 22% over the 110,000 of the
  plan, which counts placed cells.
- The crosstalk estimate's limits (no timing windows, no glitch propagation, the margins of flop,
  SRAM and partition inputs not simulated) are listed in *Crosstalk estimate*, section Limits.
  Electromigration and dynamic IR drop are not analysed.
- The engine's Liberty views were not compared with flat timing, since that needs the SoC around them.
- Mutants: one top mutant (96) changes only which staging slot becomes a victim in a cycle that the
  specification leaves free, and four more survive at the top for the reasons that the verification
  plan gives. Two survive at each partition (a reorder window entry flag stuck at 0, and an entry
  clock gate's clock inverted), and the verification plan shows that neither changes a port under any
  legal input. A third, which let the stepper emit into a bank cycle held by a woken read, is caught
  by the wake-up train testbench (tests/benches/mpr_part_wake_tb.sv). The derivative's levels caught
  28 of 30 (partition) and 26 of 30 (top) with the same survivors, and its top 18 of 20 in control
  logic: mutant 96 and mutant 105, which the verification plan shows changes no port.
- The Verilator build of the top testbench for the port trace comparison takes over an hour, so the
  comparison runs in `make signoff`, beside the layouts, and not in `make ci`. The partition testbench
  is not run through that comparison.
- The derivative's evt_parity pulses once for each brick in which a bank read finds an error, which
  equals the plan's once for each invalidated entry whenever an entry is invalidated, and also reports
  an error whose slot was already taken by another brick (*Oise-MPR specification*, section Bank
  check). The pipeline protocol model checks that rule (*Protocol models*).
- The derivative's locked netlist testbenches do not watch evt_parity or err_* after reset.
- The IR maps in doc/images are the base engine's from release 2.1's release run, not drawn again;
  the derivative's were not drawn.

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
| Verilator | `make sim-compare`, the trace comparison with the sign-off's simulator, in `make signoff` |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | every layout stage |
| Python 3.11 with its venv module and pip, and PyPI or another pip index | `make python-env`, which installs numpy, scipy and matplotlib (requirements.txt) for `make ir-located` and `make ir-maps` |
| GNU make, sha256sum, timeout | every target |
| ImageMagick | `make pictures` only |
| rumur (Debian package `rumur`) | `make model` and `make model-case` only |
| ngspice with its OSDI loader, and the ASAP7 kit's models and cell netlists in `$PDK_ROOT` | `make noise-margins` only |

`make ci` and `make signoff` first install the Python packages of requirements.txt, at the versions
pinned there, into a virtual environment in build/python (`make python-env`) that also sees the
machine's own packages, and every `python3` that the recipes run is that environment's. They then
check their prerequisites (`make prerequisites-ci`, `make prerequisites-signoff`) and stop with the
list of what is missing. `make ir-located`, `make ir-located-tree` and `make ir-maps`, which import
scipy or matplotlib, make the environment too. `build/` is created by the first run.

| Command | What it does |
|---|---|
| `make ci` | the landing checks of both engines: the test command of this repository |
| `make python-env` | the pinned Python packages of requirements.txt in build/python |
| `make function-part`, `make function-top` | lock, design, testbench, mutants and coverage of each level at 0.830 ns |
| `make sim-part`, `make sim-top` | every testbench run in the four-state simulator, with the RTL's assertions active |
| `make place-part`, `make place-top` | synthesis through detailed placement |
| `make gpl-part`, `make gate-case` | the flow through global placement with its gate, and the gate's failing cases |
| `make equiv-part` | equivalence of the placed, scan-stitched partition with the RTL |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets on the placed designs |
| `make early-part`, `make early-top` | early sign-off of the constraints of every mode |
| `make cts-part`, `make route-part`, `make eco-part`, `make final-part`, `make views-part` | the partition back end by stage, with its ECO stage and hand-off views |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the top back end by stage, with the ECO stage and the partition's GDS merged |
| `make views` | the hand-off views of both levels in build/views/base (build/views/parity for the derivative) |
| `make signoff` | both levels of both engines to GDS, their sign-off runs, the power variants and every check below |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of one level |
| `make power-part-shift`, `make power-top-hit`, `make power-top-shift`, `make ir-sum` | power and IR drop of the other workloads, and the IR sum over both levels |
| `make flat-timing`, `make vt-mix` | flat timing of the hierarchy in every mode and corner, and the SLVT share |
| `make abstract-timing` | the partition's hand-off Liberty view against flat timing at every partition pin, mode and corner |
| `make sim-compare`, `make sim-compare-all` | port traces of misses+raster, or of every top sign-off run, in both simulators |
| `make ir-located` | the top's drop with each partition's current at its own pins |
| `make ir-sum-tree`, `make ir-located-tree` | the same two sums on the databases after the clock tree, calibrated against the routed sign-off runs |
| `make check-clock-leaves` | clock leaf buffers kept off the rails of the SRAM clock buffers and off the row ends beside the SRAMs, on both post-tree databases |
| `make path-classes` | the setup paths of both placed levels by class, the derivative's parity paths apart |
| `make top-reports` | the cell-growth records of both levels and the top's exception record in runs/ |
| `make coupling-top`, `make coupling-part`, `make coupling-case` | the crosstalk estimate of each routed level, and the bad inputs that it must refuse |
| `make noise-margins`, `make coupling-edges` | the receivers' noise margins and holding resistance in the circuit simulator, and the fastest edges of the top's long nets, for the crosstalk bound |
| `make scan-sim-part`, `make scan-sim-top`, `make reset-sim-part`, `make reset-sim-top` | scan shift and four-state reset simulations of the routed netlists |
| `make scan-chains` | the chain description in doc/scan_chains.rst (doc/scan_chains_parity.rst for the derivative) |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `make pictures` | the layout pictures in doc/images |

Every target builds and checks release 2.0's engine, and with `ENGINE=parity` the parity-protected
derivative (levels mprp_part and mprp_top, build folders build/mprp_part and build/mprp_top). For both
engines, `make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
testbench runs and the shift testbenches in the four-state simulator, the flow through global placement
of the partition with its gate, the equivalence check, placement with the floorplan check, and
`signoff run --early` on both levels, and once the IR sum's, the floorplan check's, the gate's and the
crosstalk estimate's failing cases. `make signoff` builds both engines and runs every other check and
every bad input named above, the port trace comparison and the proof that the base engine's netlists
equal release 2.0's (`make base-equivalence`). The flow pins the layout tools at eight threads, so that
a run repeats exactly.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the partition and the top |
| model/ | the bit-exact reference model and the protocol models |
| tb/ | the partition and top testbenches, the shift workloads and the netlist simulations |
| constraints/ | the speed grades' clocks, and constraints by level and mode, the derivative's in mprp_part/ and mprp_top/ |
| designs/ | the design lists of the 1.2 GHz grade and of the derivative: sources, testbench runs and clocks |
| flow/ | floorplan, power grid, scan, placement and back-end scripts and settings, the derivative's settings in mprp_part/ and mprp_top/ |
| scripts/ | the project's own checks and records: prerequisites, floorplan and scan targets, chain description, Vt mix, path classes, clock leaves, IR sums, located current, partition view and its margins, crosstalk estimate and noise margins, cell growth and exceptions |
| signoff/ | the sign-off configurations, the locked limits of both grades and the open items |
| doc/ | specification, interface, integration notes, power, crosstalk estimate, scan chains, verification plan, review table, release notes |
| runs/ | the run table, the recorded sign-off figures and the records of the runs that decided something |
| tests/ | cases for the project's own checks, and simulation models |
| tools/ | everything that names the tools |
