# Oise-MPR

Oise-MPR is the multiplanar reslicing engine of an ultrasound SoC. It reads a volume of 8-bit voxels
from DRAM as 8x8x8 bricks over a 256-bit AXI4 read master, samples a plane through the volume by
trilinear interpolation, averages or takes the maximum over 1 to 16 samples along the plane's normal,
and streams 8-bit pixels on a 64-bit AXI4-Stream. Four copies of one hardened partition (`mpr_part`,
eight 256x32 bank SRAMs each) do the sampling at one sample a cycle each on hits. The top (`mpr_top`,
two 256x256 staging SRAMs) decodes the command stream, sets up the plane, fetches missing bricks,
broadcasts them to the partitions and merges the pixels onto the pixel clock. The target is ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C, 5% OCV), with full scan in five staggered shift groups.

![Placed partition](doc/images/mpr_part_place.png) ![Placed top](doc/images/mpr_top_place.png)

The pictures show the placed partition (banks in two rows of four, pins on the east edge) and the
placed top (four partitions around the spine with the stacked staging SRAMs).

**Status: not signed off.** Both levels are synthesized at full size and placed on their own
floorplans, and the partition has its clock tree. Routing, GDS and the whole sign-off run are open. The
figures below come from commit f077458 and the runs named in each row; runs/runs.csv lists them and
runs/placement-repair.rst records the run that decided the placement repair.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on hits, partition | 1000 samples per kcycle | 1000 | partition testbench, workload run |
| Throughput on hits, engine | 3990 samples per kcycle | 4002 | top testbench, workload run |
| Core clock | 0.943 ns at SS | partition placed WNS 0.0 ps, after its clock tree +26.5 ps; top placed WNS 0.0 ps | runs/placement-repair.rst (runs 7fc53b6cb023, c8e837e4fcda, 7cf93e2ca4aa) |
| Hit latency | 9 cycles | 8 cycles, held by an RTL assertion | partition testbench in the four-state simulator |
| Staging read to bank write | 6 cycles | at most 6, held by an RTL assertion | top testbench in the four-state simulator |
| Partition size | 1.5:1, 54% | 88.45 x 132.84 um core, 54.9% placed | run 7fc53b6cb023 |
| Top region | 52%, channels at most 12 um | 52.0% at floorplan, channels 9.46 um | top floorplan and IR run |
| SLVT share | at most 32% of cells | 8.8% (partition synthesis) | synthesis log |
| Cells | partition about 24,000, top about 14,000 | partition 18,783 synthesized, 21,563 placed; top 22,075 synthesized | synthesis and run 7fc53b6cb023 |
| Static IR drop | 3% at 1.25 times peak | top grid at floorplan: 1.67% VDD, 1.71% VSS (planned load) | top floorplan and IR run |
| Insertion, skew | 595 ps and 350 ps, 80 ps and 100 ps | partition 313.2 ps, spread 34.9 ps at SS after its tree; top not built | run c8e837e4fcda |
| Hold in shift and functional modes | clean | not yet timed after the clock tree | open |

## What is closed and what is open

Closed in this state of the repository:

- The specification, interface, integration notes and verification plan in doc/, with the design review
  table.
- Both protocol models (`make model`), with their two counterexamples fixed in the specification.
- The RTL of both levels, the bit-exact reference model and the two self-checking testbenches.
- Synthesis, floorplan, power grid, scan swap and stitching, and placement of both levels.
- The checks that CI runs, listed below.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The top's mutation check is not yet part of `make function-top`, although every run of the top
  testbench now passes. The staging write buffer that closed design review R12 adds about 1,000 um2 of
  top cells, so the top's floorplan, placement and IR figures above predate it.
- The top's clock tree, routing and GDS at both levels, the partition's hand-off views and the whole
  sign-off run of both levels. The partition's routing, GDS and view stages are written (`make route-part`,
  `make final-part`, `make views-part`) but have not been run on this state.
- The top IR run does not yet apply each partition's bank current at its pins by location, so a bank
  density above the planned average is not seen by it.
- Flat timing across the hierarchy, the scan shift simulation, the IR sum in both modes and the four-state
  reset simulation of the hand-off netlists.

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
| `make cts-part`, `make route-part`, `make final-part`, `make views-part` | the partition back end by stage |
| `make model` | the protocol models (outside CI; needs the rumur package) |
| `make pictures` | the layout pictures in doc/images |

`make ci` runs `signoff run --only lock,design,bench` on both levels (with mutants at the partition),
the testbench runs in the four-state simulator, the flow through global placement of the partition with
its gate, the equivalence check, placement with the floorplan check, and `signoff run --early` on both
levels. A run with a listed miss ends SIGNOFF OPEN, which CI accepts.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the partition and the top |
| model/ | the bit-exact reference model and the protocol models |
| tb/ | the partition and top testbenches |
| constraints/ | constraints by level and mode |
| flow/ | floorplan, power grid, scan, placement and back-end scripts and settings |
| scripts/ | the floorplan and scan target check |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, integration notes, verification plan, review table |
| runs/ | the run table and the records of the runs that decided something |
| tests/ | cases for the project's own checks, and simulation models |
| tools/ | everything that names the tools |
