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

**Status: not signed off.** Both levels are routed to GDS with their hand-off views. The partition's
whole sign-off run ends SIGNOFF PASS, and the top's ends SIGNOFF OPEN on one listed miss, given below
with the other open items. The figures come from the design and flow of commit dbffb44 (stage folders
a5d7d33bbb4f of the partition and 9a409a835527 of the top) and the runs named in each row.
runs/runs.csv lists the runs, and runs/top-back-end.rst, runs/ir-sum.rst,
runs/staging-write-buffer.rst and runs/placement-repair.rst record the runs that decided something.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000 | partition sign-off, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 3998.3 | top sign-off, workload run |
| Core clock, partition | 0.943 ns at SS, hold at FF | setup +28.5 ps, hold +13.2 ps, every mode and corner | partition sign-off (SIGNOFF PASS) |
| Core clock, top | 0.943 ns at SS, hold at FF | every mode and corner met but shift hold at the partition scan inputs: 34 ps short at FF, 15 ps at TT (listed, see below) | top sign-off |
| Core clock, flat hierarchy | 0.943 ns at SS, hold at FF | setup +21.8 ps, hold +31.1 ps at SS and +9.7 ps at FF; func, shift and capture all pass | `make flat-timing` |
| Insertion | 595 ps from clk, 350 ps in a partition | 494.5 ps, 275.3 ps at SS | `make flat-timing` |
| Skew | 100 ps across the hierarchy, 80 ps in a partition | 53.1 ps, 33.4 ps at SS, SRAM clock pins included | `make flat-timing` |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion | testbenches in the four-state simulator |
| Staging read to bank write | 6 cycles | at most 6, held by an RTL assertion | top testbench |
| R acceptance, saturated fill bus | 99% (design review R12) | 99.71% | top sign-off, misses run |
| Partition size | 1.5:1, 54% | 88.45 x 132.84 um core, 54.9% placed, 59.5% routed | `make check-floorplan-part`, partition sign-off |
| Top region | 52%, channels at most 12 um | 54.1% placed, channels 9.58 um | `make check-floorplan-top` |
| SLVT share | at most 32% of cells | partition 10.1%, top 9.4%, engine 9.9% | `make vt-mix` |
| Cells | partition about 24,000, top about 14,000 | partition 18,775 synthesized, 25,544 routed; top 26,243 synthesized, 47,274 routed; 149,450 in the engine | sign-off runs and final cell reports |
| Static IR drop | 3% at 1.25 times peak, summed over levels | func 2.57% VDD, 1.97% VSS; shift 0.77% VDD, 0.79% VSS | `make ir-sum`, runs/ir-sum.rst |
| Scan | every chain shifts, no runt clock pulse | 8 partition chains of 708 to 709 flops, 8 top chains, 1548 pulses per partition clock pin with none short | `make scan-sim-part scan-sim-top` |
| Reset | no control output unknown after reset | none unknown at either level | `make reset-sim-part reset-sim-top` |

Figures that rest on the fakeram SRAM models, whose Liberty is typical only, are estimates.

## What is closed and what is open

The RTL is frozen at commit 32aa8f3. A later change to it needs its reason from a report, a review
finding or a failing test.


Closed in this state of the repository:

- The specification, interface, integration notes, power and verification documents in doc/, with the
  design review table and the scan chain description for the test team.
- Both protocol models (`make model`), with their counterexamples fixed in the specification.
- The RTL of both levels, the bit-exact reference model and the two self-checking testbenches, with
  mutants at both levels.
- Synthesis, floorplan, power grid, scan, placement, clock trees, routing, GDS and the hand-off views
  (LEF, GDS, Liberty for SS, TT and FF, netlist, SPEF, SDC) of both levels (`make final-part views-part
  final-top`).
- The partition's whole sign-off run (SIGNOFF PASS), recorded in runs/signoff.csv.
- Flat timing of the hierarchy in every mode at SS and FF, the Vt mix, the scan shift and four-state
  reset simulations of the routed netlists, and the floorplan checks, each with a case that it must
  refuse.

Open, each with its row in signoff/pending:

- The top's whole sign-off run ends SIGNOFF OPEN: 28 checks pass, and shift hold at the partition
  scan inputs misses by 34 ps at FF and 15 ps at TT. These rows start with 'tool:'. The top's
  sign-off sees each partition as a macro, so a partition's scan clock reaches no register that it
  counts, and it measures the scan port budget from the clock's edge at the port, while the
  specification counts budgets from the mean clock arrival at the registers, which lie inside the
  partition. Flat timing of the hierarchy, which stands in for it, passes shift with hold +9.7 ps at
  FF. A layout that also passes the sign-off command's reading did not route clean
  (runs/top-back-end.rst), so the design is not signed off.
- The top carries 47,274 placed cells against the 14,000 planned, and the engine about 149,000 against
  about 110,000. Buffers are 21,700 of the top's cells: repair of the 256-bit buses across the spine and
  2,600 hold buffers, most of them on scan paths of the functional repair.
- The review of the staging write buffer left two tests to write: an interconnect reset just after a
  frame's last RLAST (W1) and resets with the write buffer holding beats (W3). The top testbench's
  output monitor also refuses a legal drop of m_out_tvalid after a pixel reset of two edges, which
  fails pixel_reset with seeds 3, 4 and 6 to 10; the sign-off list runs seed 1, which passes.
- The top IR run of the floorplan does not apply each partition's bank current at its pins by
  location (design review S3). The routed runs above use the partitions' own power.
- The top's windows for power are typed into its configurations as times, because its testbench
  prints them only in log lines; the IR sum refuses a run whose window no longer matches its log.

## Tools

The sign-off command `signoff` is a tool that the project needs, and only its SIGNOFF PASS is sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are
listed in tools/README.rst.

## Building and testing

The flow needs the installed tools listed in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit, and the `signoff` command, which is the project's sign-off. `build/` is created by the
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
| `make cts-top`, `make route-top`, `make final-top` | the top back end by stage, with the partition's GDS merged |
| `make signoff` | both levels to GDS, both sign-off runs, the power variants and every check below |
| `make signoff-part`, `make signoff-top` | the whole sign-off run of one level |
| `make power-part-shift`, `make power-top-hit`, `make power-top-shift`, `make ir-sum` | power and IR drop of the other workloads, and the IR sum over both levels |
| `make flat-timing`, `make vt-mix` | flat timing of the hierarchy in every mode and corner, and the SLVT share |
| `make scan-sim-part`, `make scan-sim-top`, `make reset-sim-part`, `make reset-sim-top` | scan shift and four-state reset simulations of the routed netlists |
| `make scan-chains` | the chain description in doc/scan_chains.rst |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `make pictures` | the layout pictures in doc/images |

`make ci` runs `signoff run --only lock,design,bench` on both levels (with mutants at the partition),
the testbench runs in the four-state simulator, the shift testbenches, the IR sum's failing cases, the flow through global placement of the partition with
its gate, the equivalence check, placement with the floorplan check, and `signoff run --early` on both
levels. A run with a listed miss ends SIGNOFF OPEN, which CI accepts.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the partition and the top |
| model/ | the bit-exact reference model and the protocol models |
| tb/ | the partition and top testbenches, the shift workloads and the netlist simulations |
| constraints/ | constraints by level and mode |
| flow/ | floorplan, power grid, scan, placement and back-end scripts and settings |
| scripts/ | the project's own checks: floorplan and scan targets, chain description, Vt mix, IR sum and maps |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, integration notes, verification plan, review table |
| runs/ | the run table and the records of the runs that decided something |
| tests/ | cases for the project's own checks, and simulation models |
| tools/ | everything that names the tools |
