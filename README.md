# Oise-MPR

Oise-MPR is the multiplanar reslicing engine of an ultrasound SoC. It reads a volume of 8-bit voxels
from DRAM as 8x8x8 bricks over a 256-bit AXI4 read master, samples a plane through the volume by
trilinear interpolation, averages or takes the maximum over 1 to 16 samples along the plane's normal,
and streams 8-bit pixels on a 64-bit AXI4-Stream. Four copies of one hardened partition (`mpr_part`,
eight 256x32 bank SRAMs each) do the sampling at one sample a cycle each on hits. The top (`mpr_top`,
two 256x256 staging SRAMs) decodes the command stream, sets up the plane, fetches missing bricks,
broadcasts them to the partitions and merges the pixels onto the pixel clock. Release 2.0 is the
1.2 GHz speed grade in ASAP7: clk at 0.830 ns (SS, 0.63 V, 100 C, 5% OCV), pix_clk at 600 MHz, and
full scan in five staggered shift groups at 250 MHz. Releases 1.x were the 1.06 GHz grade.

![Routed partition](doc/images/mpr_part_final.png) ![Routed top](doc/images/mpr_top_final.png)

The pictures show release 2.0's routed partition (banks in two rows of four, pins on the east edge)
and routed top (four partitions around the spine with the stacked staging SRAMs in its middle), from
the release run.

**Status: release 2.0, signed off at 1.2 GHz. Release 2.1 in work.**

One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
4d3fdc1 with an empty build folder built both levels of the 1.2 GHz grade to GDS and ended SIGNOFF
PASS for mpr_part_1200 (28 checks passed) and mpr_top_1200 (29 checks passed) with the locked limits
at 0.830 ns, in every mode and corner. Every check of the project's own passed on the same layouts
(`signoff: every level and check passed`), and nothing stands in signoff/pending. `.ci/run` passed
from a clean clone of the same commit with an empty HOME. The layouts are partition final stage
74540b340a60 and top final stage e23096507b7c. Later commits change only documents, run records and
pictures, and those come from the release run. Tag v2.0 marks the release, and tags v1.2, v1.1, v1.0.1
and v1.0 mark the earlier ones; a rebuild at tag v1.2 in this release reproduced that release's final
stages. runs/signoff-excerpts.rst holds the verdict lines of both
sign-off runs, runs/runs.csv lists the runs, and the records in runs/ (speed trial, clock leaf rails,
post-tree IR, port timing against the engine's mean clock arrival, cell growth of both levels and those of earlier releases) give the runs that decided
something. The release notes are in doc/release_notes.rst.

The grade is signed off at 0.830 ns (1.205 GHz) rather than 1.2 GHz's 0.833 ns. The top testbench
starts pix_clk (1.666 ns) at a fixed phase, and at 0.833 ns every pixel edge would fall at the same
point of the core cycle. At 0.830 ns the phase moves 6 ps every pixel cycle and sweeps the whole core
cycle every 138 pixel cycles, so the output FIFO, pixel_reset seeds 1 to 10 and the two-sided reset
meet every phase.

**RTL freeze.** Release 2.0's RTL is frozen at commit 1ee27f2, which merged release 1.2's staging keep
into rtl/, model/ and tb/. The speed trial (runs/speed-trial.rst) placed both levels of that RTL at
0.830 ns. The partition missed by 96.7 ps, all on the corner crossbar, because legalization moved
crossbar cells out of the blocked pin channels between the bank pairs; a second setup repair after
legalization closed it with Vt and size alone, and the top had no failing path. No pipeline stage was
added, and a later RTL change needs a reason from a report, a review or a failing test.

**Locks.** The testbench and the limits are locked, and the sign-off compares every locked file. The
1.2 GHz grade signs off against signoff/mpr_part_1200.limits.toml and signoff/mpr_top_1200.limits.toml,
and tb/mpr_top_tb.sv is release 1.2's top testbench. signoff/mpr_part.limits.toml and
signoff/mpr_top.limits.toml are release 1.x's limits, kept as locked copies. Release 1.2 (release
1.1's layout with its metal-only ECO) was signed off at commit f6ef146 (tag v1.2) against the earlier
lock, in which tb/mpr_top_tb.sv was release 1.1's testbench. Its metal-only ECO stage and
configuration stay at that commit, which still builds it.

**Release 2.1, in work, not released.** Release 2.1 adds the parity-protected derivative beside
release 2.0's engine: the same RTL with PARITY 1, as levels mprp_part and mprp_top, with 256x34 banks,
a parity SRAM beside each staging SRAM, evt_parity at the partition and the error outputs err_bank and
err_staging at the top. `make ENGINE=parity` builds it, and one `make signoff` builds and signs both
engines. The RTL was touched for the derivative, so `make base-equivalence` synthesizes both base
levels from this RTL and from release 2.0's (commit 4d3fdc1) and proves each pair equal with the
equivalence checker. It passed, and the base netlists also came out byte for byte equal to release
2.0's.

The derivative's RTL is frozen at commit a7ea272. The trial placed both derivative levels at 0.830 ns
with no parity path failing (runs/derivative-trial.rst), so no pipeline stage was added, and the hit
latency and the fill path stay 8 and 5 cycles.

No clean `make signoff` of release 2.1 has been run yet. The last runs (runs/derivative-closure.rst)
built both engines with release 2.0's review fixes in the flow and ran the sign-off command on each
level separately: mpr_part_1200 and mprp_part ended SIGNOFF PASS with 28 checks at commit 91e2842,
mpr_top_1200 was not signed off (its whole run was stopped when its routing check ran out of memory beside the
derivative's run, after lock, design, equiv, crossings, lvs and the placement checks had passed; slack,
electrical and clocks then passed in a run of their own); the run of mprp_top (layout of commit 4bc2156) had passed 20 checks, routing and IR among them, with
DRC, gate simulation, mutants and the constraint checks still running when this was written. Flat timing,
the partition view against flat timing, the Vt mix, the clock leaf check, the crosstalk estimate, the
scan and reset simulations and the floorplan checks passed on all four levels, and the port trace
comparison passed for both tops. The IR sums after the tree and after routing, the power runs of the
tops' all-hit and shift configurations and the chain description were not run on these layouts.

`.ci/run` with the checks of both engines took 18.9 minutes (1,136 s) from a clean clone of commit
8d80391 with an empty HOME, against 88 minutes for release 2.0's landing run, because the port trace
comparison moved to `make signoff` and the checks run side by side. It was not timed again on the
later commits.

## Targets and results

The figures come from the release run (commit 4d3fdc1, partition final stage 74540b340a60, top final
stage e23096507b7c). Release 1.2's figures, in parentheses, come from its own release run at 19c5df5
(release 1.1's layout, and the ECO's top where the two differ).

| Target | Limit | Release 2.0 at 0.830 ns (release 1.2 at 0.943 ns) | Run |
|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000, 1.20 Gsamples/s (1000) | partition sign-off, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 3998.5, 4.82 Gsamples/s (3998.3) | top sign-off, workload run |
| Core clock, partition | 0.830 ns at SS, hold at FF | setup +35.0 ps (+29.4), hold +12.7 ps at FF (+13.7), every mode and corner | partition sign-off |
| Core clock, top | 0.830 ns at SS, hold at FF | met in every mode and corner with the partition's hand-off views; hold +13.1 ps at FF in func and +5.0 ps in shift (+12.1); the setup figure reads 0 ps because the idle scan ports borrow through the open lockups | top sign-off |
| Setup margin at SS, apart from the lockups | 0.830 ns | with the partition views: 39.5 ps at the top's flop and SRAM inputs (45.6), 97.8 ps at the partition pins (104.9); flat: 28.7 ps at flop and SRAM inputs (24.2), 98.7 ps at the partition pins (108.6); up to 804.7 ps borrowed at a lockup, checked on with 196.4 ps left (177.4) | `make flat-timing` |
| Core clock, flat hierarchy | 0.830 ns at SS, hold at FF | func, shift and capture pass; hold +35.2 ps at SS, +7.2 ps at FF (+21.8, +9.4) | `make flat-timing` |
| Insertion | 595 ps from clk, 350 ps in a partition | 501.3 ps, 286.1 ps at SS (509.4, 290.9) | `make flat-timing` |
| Skew | 100 ps across the hierarchy, 80 ps in a partition | 66.0 ps, 32.6 ps at SS, SRAM clock pins included (70.0, 35.8) | `make flat-timing` |
| Partition view against flat timing | never more than 1 ps optimistic | every partition pin in every mode at SS, TT and FF, from -0.3 ps to -9.3 ps (from +1.0 to -9.6) | `make abstract-timing` |
| Port trace in both simulators | same trace and beat count | 12 of 12 top sign-off runs alike; misses+raster 668 beats in both (same) | `make sim-compare-all` |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion in every run | testbenches |
| Partition size | 1.5:1, 54%, die at most 12,300 um2 | release 1.x's 88.45 x 132.84 um core, 55.2% placed, die 12,232.6 um2 (same) | `make check-floorplan-part`, partition sign-off |
| Top region | 52%, channels at most 12 um, die at most 70,500 um2 | release 1.x's die, 53.8% of the region placed, channels 9.58 um, die 70,156 um2 (same) | `make check-floorplan-top`, top sign-off |
| SLVT share | at most 32% of cells | partition 9.2% (5.9), top 7.2% (6.3), engine 8.7% (6.0) | `make vt-mix` |
| Cells | engine about 110,000 placed | 111,579 placed (108,852): top 29,503, each partition 20,519; 125,724 routed (124,583): top 33,304 with 5,415 buffers (33,519 and 5,544), each partition 23,105 with 3,388 buffers (22,766 and 3,799); spare cells apart: 432 and 300 | runs/top-cell-growth.rst, runs/part-cell-growth.rst |
| Global route overflow | none | partition 0 (0); top 84 tracks on gcell edges with free tracks (3); detailed routing and DRC clean at both | route stage, sign-off DRC |
| Crosstalk estimate | no net over 27% of the supply | top 0 of 34,702 nets, worst 27.0% (0 of 34,966, 27.0%); partition 0 of 24,392, worst 27.0% (0 of 24,180, 26.8%) | `make coupling-top coupling-part` |
| Floorplanned drop at the new peak | top's 2.5% share | 1.08% VDD, 1.11% VSS at the partitions' terminals, from 1.27% and 1.28% before the M7 straps over the partitions were doubled | floorplan stage of the top |
| Clock leaves on protected rails | none | 0 of 533 partition leaves and 0 of 606 top leaves, after 2 were moved at each level | `make check-clock-leaves` |
| Static IR drop, routed | 3% at 1.25 times peak, summed over levels | func 2.51% VDD, 2.65% VSS (2.43, 2.23); shift 0.65% VDD, 0.73% VSS (0.70, 0.78); with each partition's current at its own pins, func 2.50% VDD, 2.66% VSS (2.43, 2.57) | `make ir-sum ir-located` |
| Static IR drop, after the clock tree | 3% at 1.25 times peak, summed over levels | func 2.47% VDD, 2.63% VSS; shift 0.65% VDD, 0.73% VSS; located func 2.46% VDD, 2.64% VSS (not run in release 1.2) | `make ir-sum-tree ir-located-tree` |
| Power | reported | partition 35.24 mW func (31.33), 12.49 mW shift (12.59); top with its partitions 185.97 mW func (165.21), 160.16 mW all-hit (142.37), 61.38 mW shift (61.79) | sign-off power runs |
| Leakage | reported | partition 1.06 mW (1.05), top's own cells 0.32 mW (0.32), at TT | sign-off power runs |
| Scan | every chain shifts, no runt clock pulse | 8 partition chains of 708 to 709 flops, 8 top chains of 94 to 1,076, a lockup latch on every partition scan input, chains ordered by clock leaf (762 of 5,663 partition links and 900 of 7,595 top links change leaf), scan enable settled 774 ps after it changes at SS against 2.0 ns (727 ps) | `make scan-sim-part scan-sim-top`, `make scan-chains` |
| Reset | no control output unknown after reset | none unknown at either level (same) | `make reset-sim-part reset-sim-top` |

Figures that rest on the fakeram SRAM models, whose Liberty is typical only, are estimates. Release
1.2's leakage comes from `signoff run --only power` of both levels at tag v1.2, on a rebuild whose
final stages equal its release run's; its other figures are from its README and records. The top's
setup figure at SS is never above 0 ps in either release, because the idle scan ports borrow through
the open lockups; `make flat-timing` gives the margin apart from them.

## What is closed and what is open

Closed:

- Release 2.1's specification, interface, RTL under PARITY, reference model, testbench binding and
  error testbenches of the derivative (*Oise-MPR verification plan*, section Release 2.1: the parity-protected derivative), with every
  locked run passing on mprp_part and mprp_top with PARITY_CTRL at 0 and a check in each run that the
  simulated banks are the 256x34 ones, seen failing on the base engine (design review P7). The
  pipeline protocol model with the invalidation path and its six refused cases (P1).
- The base engine proved equal to release 2.0's by `make base-equivalence`, which runs in
  `make signoff`, with its case of a planted difference.
- CI at 18.9 minutes with both engines (P5), and the port trace comparison in `make signoff`.
- The top ECO's port margins derived on each layout from its trees, and the clock leaf rule widened
  to the row ends beside every SRAM, refused on its three cases.
- The 1.2 GHz grade at both levels: SIGNOFF PASS of signoff/mpr_part_1200.toml and
  signoff/mpr_top_1200.toml with the locked limits at 0.830 ns, every mode and corner, in one clean
  `make signoff`, with no row in signoff/pending, and every check of the project's own passing on the
  same layouts.
- Release 1.2's staging keep merged into rtl/, model/ and tb/, and tb/mpr_top_tb.sv equal to its
  locked copy (design review S1). The keep cases run in the top's design list at 0.830 ns.
- The speed grade in the specification and the interface: the clocks, 1.20 and 4.81 Gsamples/s, and
  the output stream's bound of 4.8 Gpixels/s at a slab depth of 1.
- The speed trial and its closure by Vt and size with no RTL change (runs/speed-trial.rst), the RTL
  freeze, and the rules for a pipeline cut kept in force by the testbench assertions (S2).
- One clock setting per grade (constraints/grades.sdc), the partition's port budgets split again
  (60/40, 498 ps outside), the levels, design lists and build folders of their own, and release 1.x's
  outlines kept.
- IR at the new peak (S4): the floorplanned run scaled to the grade's clock, the partitions' M7
  straps doubled where it showed the least margin, clock leaf buffers kept off the rails of the bank
  and SRAM clock buffers and checked after the tree (`make check-clock-leaves`, refused on its case),
  and the IR and located sums after the tree and after routing.
- Flat timing of the hierarchy at 0.830 ns, the partition view within 1 ps of flat timing, the Vt
  mix, the crosstalk estimate, the scan and reset simulations, the chain description, the floorplan
  checks and the port trace comparison, on the release layouts.
- The cell-growth records of both levels beside release 1.2's figures.

Listed, not sign-off misses:

- Release 2.1 is not signed off. Its four levels were signed off in separate runs of the sign-off
  command, not in one clean `make signoff`, and the IR sums, the tops' all-hit and shift power runs
  and the chain description were not run on the last layouts (runs/derivative-closure.rst).
- The derivative top's global route ends 43 tracks over the adjusted capacity, on gcell edges along
  x = 149.3 um beside the south staging SRAM, after its clock leaves were kept in their own channels.
  The base top's ends with none (release 2.0: 84), after the staging SRAM stack moved 1.728 um east,
  nets that cross an SRAM longer than the wire rule were kept from it and M7 kept no tracks back
  (runs/top-spine-congestion.rst).
- The margins are thin on the last layouts: the derivative's skew across the hierarchy is 90.8 ps of
  its 100 ps, and its setup margin at SS at the AXI read inputs is 1.2 ps flat. The base top's setup
  margin at the flop inputs is 8.7 ps flat and 4.7 ps with the views, against 28.7 ps and 39.5 ps in
  release 2.0's release run.
- The port budgets count from the mean clock arrival over every register of the engine. The top's own
  timing sees only its own registers, so its ECO takes the AXI and command ports early and late by
  margins that it derives on each layout from its trees, against flat timing's reference and the
  sign-off's (runs/port-margins.rst), in place of release 2.0's fixed 15 ps.
- The partition's hand-off views are derated one point more than cells at the top, because their
  output arcs read up to 2.7 ps optimistic at 0.830 ns. `make abstract-timing` then passes with
  0.4 to 0.6 ps of its 1 ps left.
- The post-tree IR sums are the project's own static solve, calibrated on the routed layouts against
  the sign-off's figures, because the sign-off command cannot analyse a layout without routed nets
  ("extraction found no routed net"). At the top, the own solve ranks clock buffers worst where the
  sign-off ranks the partitions' terminals, so the calibration at the top is a rough one
  (runs/ir-tree.rst).
- The clock leaf rule guards the rails of the SRAM clock buffers and the row ends beside every SRAM,
  at both levels of both engines, with the SRAMs found by their memory group
  (runs/clock-leaf-row-ends.rst). Whether it removes release 2.0's worst functional VDD cell at the
  top (a clock leaf at a row end beside the SRAM stack) is not yet shown, since no IR run was made on
  the last layouts.
- The engine holds 126,316 routed cells (the derivative 132,649), 15% over the 110,000 of the plan,
  which counts placed cells.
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
  28 of 30 (partition) and 26 of 30 (top), with the same survivors.
- The Verilator build of the top testbench for the port trace comparison takes 71 to 77 minutes, so
  the comparison runs in `make signoff`, beside the layouts, and not in `make ci`. The partition
  testbench is not run through that comparison.
- The derivative's evt_parity pulses once for each brick in which a bank read finds an error, which
  equals the plan's once for each invalidated entry whenever an entry is invalidated, and also reports
  an error whose slot was already taken by another brick (*Oise-MPR specification*, section Bank
  check). The pipeline protocol model checks that rule (*Protocol models*).
- The derivative's locked netlist testbenches do not watch evt_parity or err_* after reset.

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
| Python 3.11 with numpy, scipy and matplotlib (requirements.txt) | `make ir-located`, `make ir-maps` |
| GNU make, sha256sum, timeout | every target |
| ImageMagick | `make pictures` only |
| rumur (Debian package `rumur`) | `make model` and `make model-case` only |
| ngspice with its OSDI loader, and the ASAP7 kit's models and cell netlists in `$PDK_ROOT` | `make noise-margins` only |

Install the Python packages with `python3 -m pip install -r requirements.txt`. `make ci` and
`make signoff` check their prerequisites before their first stage (`make prerequisites-ci`,
`make prerequisites-signoff`) and stop with the list of what is missing. `build/` is created by the
first run.

| Command | What it does |
|---|---|
| `make ci` | the landing checks of both engines: the test command of this repository |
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
