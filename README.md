# Oise-MPR

Oise-MPR is the multiplanar reslicing engine of an ultrasound SoC. It reads a volume of 8-bit voxels
from DRAM as 8x8x8 bricks over a 256-bit AXI4 read master, samples a plane through the volume by
trilinear interpolation, averages or takes the maximum over 1 to 16 samples along the plane's normal,
and streams 8-bit pixels on a 64-bit AXI4-Stream. Four copies of one hardened partition (`mpr_part`,
eight 256x32 bank SRAMs each) do the sampling at one sample a cycle each on hits. The top (`mpr_top`,
two 256x256 staging SRAMs) decodes the command stream, sets up the plane, fetches missing bricks,
broadcasts them to the partitions and merges the pixels onto the pixel clock. The target is ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C, 5% OCV), with full scan in five staggered shift groups.

![Routed partition](doc/images/mpr_part_final.png) ![Routed top](doc/images/mpr_top_final.png)

The pictures show the routed partition (banks in two rows of four, pins on the east edge) and the
routed top (four partitions around the spine with the stacked staging SRAMs in its middle).

**Status: signed off, release 1.0.1.** Both levels are routed to GDS with their hand-off views, and one
`make signoff` from a clean checkout with an empty build folder ended SIGNOFF PASS at mpr_part (28
checks passed) and at mpr_top (29 checks passed), with every check of the project's own passing. The
run renewed the figure record, so its record check was not applicable; the record was unchanged. The
figures below come from that release run, made at commit ba0baef (partition final stage a5d7d33bbb4f,
top final stage a4f4d29cd5fd, the same layouts as release 1.0), and the check named in each row. Later
commits change only documents and run records. Release 1.0.1 corrects the partition's hand-off timing
view, which release 1.0 handed off up to 25.9 ps optimistic on hold, and signs the top off with it.
runs/signoff-excerpts.rst holds the verdict lines of both sign-off runs. runs/runs.csv lists the runs,
and the records in runs/ (partition view, simulator trace, release prerequisites, top back end, cell
growth, exceptions, IR sum, staging write buffer, placement repair) give the runs that decided
something. The release notes are in doc/release_notes.rst.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000 | partition sign-off, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 3998.3 | top sign-off, workload run |
| Core clock, partition | 0.943 ns at SS, hold at FF | setup +28.5 ps, hold +13.2 ps, every mode and corner | partition sign-off |
| Core clock, top | 0.943 ns at SS, hold at FF | met in every mode and corner with the partition's hand-off views; hold +12.2 ps at FF, +37.0 ps at SS; the setup figure reads 0 ps because the idle scan ports borrow through the open lockups (next row) | top sign-off |
| Setup margin at SS, apart from the lockups | 0.943 ns | func and capture, with the partition views: 55.6 ps at the top's flop and SRAM inputs, 87.9 ps at the partition pins; flat: 23.2 ps at flop and SRAM inputs (inside a partition), 90.2 ps at the partition pins; up to 907.2 ps borrowed at a lockup, checked on at the partition scan inputs with 218.0 ps left (228.3 ps flat) | `make flat-timing` |
| Core clock, flat hierarchy | 0.943 ns at SS, hold at FF | func, shift and capture pass; hold +31.1 ps at SS, +5.3 ps at FF | `make flat-timing` |
| Insertion | 595 ps from clk, 350 ps in a partition | 498.9 ps, 278.5 ps at SS | `make flat-timing` |
| Skew | 100 ps across the hierarchy, 80 ps in a partition | 53.3 ps, 33.4 ps at SS, SRAM clock pins included | `make flat-timing` |
| Partition view against flat timing | never more optimistic than flat timing, within 1 ps | 1,540 pins, scan pins included, in every mode at SS, TT and FF: from +0.4 ps (optimistic) to -10.0 ps; release 1.0's view was up to +25.9 ps | `make abstract-timing` |
| Port trace in both simulators | same trace and beat count | 12 of 12 top sign-off runs alike; misses+raster 668 beats in both | `make sim-compare-all` |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion (113,576 hits) | testbenches in the four-state simulator |
| Staging read to bank write | 6 cycles | at most 6, held by an RTL assertion | top testbench |
| R acceptance, saturated fill bus | 99% (design review R12) | 99.71% | top sign-off, misses run |
| Partition size | 1.5:1, 54%, die at most 12,300 um2 | 88.45 x 132.84 um core, 54.9% placed, 59.5% routed, die 12,232.6 um2 | `make check-floorplan-part`, partition sign-off |
| Top region | 52%, channels at most 12 um, die at most 70,500 um2 | 54.2% placed, channels 9.58 um, die 70,156 um2 | `make check-floorplan-top`, top sign-off |
| SLVT share | at most 32% of cells | partition 10.1%, top 9.2%, engine 9.8% | `make vt-mix` |
| Cells | engine about 110,000 placed | 112,113 placed (top 31,493, each partition 20,155); 148,086 routed (top 45,910, each partition 25,544) | runs/top-cell-growth.rst |
| Static IR drop | 3% at 1.25 times peak, summed over levels | func 2.10% VDD, 1.98% VSS; shift 0.73% VDD, 0.79% VSS; with each partition's current at its own pins, func 2.44% VDD, 2.45% VSS | `make ir-sum ir-located` |
| Scan | every chain shifts, no runt clock pulse | 8 partition chains of 708 to 709 flops, 8 top chains of 94 to 1,076, a lockup latch on every partition scan input, 1,548 pulses per partition clock pin with none short, functional pins moving throughout | `make scan-sim-part scan-sim-top` |
| Reset | no control output unknown after reset | none unknown at either level | `make reset-sim-part reset-sim-top` |

Figures that rest on the fakeram SRAM models, whose Liberty is typical only, are estimates.

## What is closed and what is open

The RTL was frozen at commit 32aa8f3. Since then it changed once, for a reason that a report gave:
the top's sign-off found shift hold 34 ps short at FF at the partition scan inputs, and a lockup latch
on each of them (rtl/common/mpr_lockup.sv) removed the cause.

Closed:

- Both levels signed off (SIGNOFF PASS) from one clean `make signoff`, with no row in signoff/pending.
- The specification, interface, integration notes, power, scan chain, verification and release
  documents in doc/, with the design review table brought to its current state.
- Both protocol models (`make model`), the RTL of both levels, the bit-exact reference model and the
  two self-checking testbenches with mutants and coverage, including the review's tests W1, W3, P1, P2,
  R9 and R16, and pixel_reset with seeds 1 to 10.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing, the ECO stage, GDS and the
  hand-off views of both levels (`make views`).
- The project's own checks, each seen to refuse its bad inputs: flat timing with the setup margin
  apart from the lockups, the partition view against flat timing, the Vt mix, the IR sum and the
  located partition current, the chain description, the scan and reset simulations of the routed
  netlists (which also prove the shift mode's multicycle paths), the floorplan checks, the port trace
  comparison of both simulators and the prerequisites of `make ci` and `make signoff`.
- The partition's hand-off Liberty views keep their derates and carry check margins, and are never
  more than 1 ps more optimistic than flat timing at any partition pin (runs/partition-view.rst). The
  engine's views keep their derates too.
- The testbench gives the same port trace in both simulators (runs/simulator-trace.rst).

Listed, not sign-off misses:

- The routed engine holds 148,086 cells. 12,187 of the top's buffers are the router's cures of nets
  into and over the partitions; they break no limit either way, and were kept because nothing else
  guards those wires against crosstalk, which neither sign-off nor the project analyses. The other
  causes and their estimated savings are in runs/top-cell-growth.rst and were not built.
- The top's back end reads layout views of the partition written as release 1.0 wrote its hand-off
  views, without derates or margins, so that a clean build reproduces the released top. The released
  top was signed off with the hand-off views and kept its figures. A rebuild against the hand-off views
  (route 9e01d82f98b2) raised the global route overflow from 501 to 1,067 tracks, with a tile at 110% in
  the west spine column beside the centre-line strip, and left 31 router violations there, of which an
  ECO reroute of their nets left 15.
  That column needs room before the top is rebuilt against the hand-off views.
- The hand-off view's margins (9 ps on hold, 1 ps on setup) are sized from the largest difference
  measured on these layouts (8.1 ps). After a change of either layout, `make abstract-timing` must pass
  again before the margins are trusted.
- The engine's Liberty views were not compared with flat timing, since that needs the SoC around them.
- One top mutant (96) survives: it changes only which staging slot becomes a victim in a cycle that the
  specification leaves free.
- The partition testbench was not run through the trace comparison of both simulators.
- The SRAM pin-edge keep-out was added for the router violations of an abandoned variant, which was
  not routed again with it.
- Crosstalk, electromigration and dynamic IR drop are not analysed.

## ECO on the routed database

The top's back end has an ECO stage between detailed routing and the final stage (`make eco-top`,
flow/mpr_top/eco.tcl). It extracts the routed database, times it at SS and FF with the test controls
freed and the partition scan inputs counted from their lockups' clock, and passes the database on
unchanged when setup and hold meet ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS (0 by default) and no net
is over the crosstalk bound. Otherwise it gives the nets over the bound stronger drivers or wider
spacing, repairs hold and setup on the extracted wires, legalizes only the new and resized cells, routes
the touched nets again and puts the fill back. The partition has an ECO stage of its own for the
crosstalk repair (`make eco-part`). *Crosstalk estimate*, section Repair, describes the repair and its
rounds. To make a change, edit eco.tcl or set the margins and run `make final-top`, which redoes only
the ECO and final stages. Sign the result off with `signoff run signoff/mpr_top_eco.toml`: it holds the
top's own configuration and limits and a [frozen] table against the routed database the ECO started from
(build/mpr_top/final/mpr_top_eco_start.odb), so that ports, pins, the outline, the registers and the
clock tree must be unchanged. In this release the ECO stage changed nothing. A readiness run with
ECO_HOLD_MARGIN_PS=12 on route 6088007934e1 added 595 cells and resized 673, routed 2,288 nets again
with no violation, and took FF hold from 9.3 to 15.4 ps. signoff/mpr_top_eco.toml has been validated,
not run.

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
| `make cts-part`, `make route-part`, `make final-part`, `make views-part` | the partition back end by stage, with its hand-off views |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the top back end by stage, with the ECO stage and the partition's GDS merged |
| `make views` | the hand-off views of both levels in build/views |
| `make signoff` | both levels to GDS, both sign-off runs, the power variants and every check below |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of one level |
| `make power-part-shift`, `make power-top-hit`, `make power-top-shift`, `make ir-sum` | power and IR drop of the other workloads, and the IR sum over both levels |
| `make flat-timing`, `make vt-mix` | flat timing of the hierarchy in every mode and corner, and the SLVT share |
| `make abstract-timing` | the partition's hand-off Liberty view against flat timing at every partition pin, mode and corner |
| `make sim-compare`, `make sim-compare-all` | port traces of misses+raster, or of every top sign-off run, in both simulators |
| `make ir-located` | the top's drop with each partition's current at its own pins |
| `make top-reports` | the top's cell growth and exception records in runs/ |
| `make scan-sim-part`, `make scan-sim-top`, `make reset-sim-part`, `make reset-sim-top` | scan shift and four-state reset simulations of the routed netlists |
| `make scan-chains` | the chain description in doc/scan_chains.rst |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `make pictures` | the layout pictures in doc/images |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the testbench
runs and the shift testbenches in the four-state simulator, the trace comparison of misses+raster, the
IR sum's failing cases, the flow through global placement of the partition with its gate, the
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
| scripts/ | the project's own checks and records: prerequisites, floorplan and scan targets, chain description, Vt mix, IR sum, located current, partition view and its margins, cell growth and exceptions |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, integration notes, power, scan chains, verification plan, review table, release notes |
| runs/ | the run table and the records of the runs that decided something |
| tests/ | cases for the project's own checks, and simulation models |
| tools/ | everything that names the tools |
