Release 2.1.1: interconnect reset and staging injection mends
===========================================================

Release 2.1.1 mends two faults of the top's RTL and lays both tops out again. The partitions do not
change, and their layouts are release 2.1's (final stages 83134093cec3 and 2ace3630054d).

Faults and mends
----------------

**AR across a short interconnect reset (both engines).** The AXI reader's request register and the
outstanding bits of the read IDs were cleared only by the synchronized interconnect reset, two or three
edges after axi_rst_n falls, and m_axi_arvalid came straight from the request register. An interconnect
on the same reset could take the request at its first edge out of reset, in the edge in which the
synchronized reset cleared the ID's outstanding bit, so the engine forgot a read that the interconnect
then served. The reset synchronizer now gives an early copy of its reset, low from the fall of the pin
until the synchronized reset ends, and the reader gates m_axi_arvalid and its own accept with it.

**Staging injection outliving its frame (derivative).** The miss arbiter armed the injection at a frame
start with INJECT_STAGING and disarmed it only at the next allocation, so a frame that read no brick
passed it to the first read of a later frame. Plane setup now pulses a disarm at every frame start
without the field.

The two testbenches that cover the mends, and the lines with which they fail on release 2.1's RTL, are
in *Oise-MPR verification plan*, section Release 2.1.1: interconnect reset and staging injection.

The base engine's RTL now differs from release 2.0's by the ARVALID gate.
tests/base_equivalence/interconnect_reset.patch applies that mend to release 2.0's sources, and
``make base-equivalence`` proves both base levels equal to the result.

Runs that decided something
---------------------------

**First layout of the mended tops.** The derivative top's detailed route ended with 70 violations, all
on M6 at x 163.63 um, where the spine meets the east partitions:

.. code-block:: text

   Violations left: 33 Metal Spacing on M6, 22 Lef58SpacingEndOfLine on M6, 9 Lef58EolKeepOut on M6, 3 Corner Spacing on M6, 2 Short on M6, 1 Short on M7.
     5 at ( 163.63 55.10 ) - ( 163.82 56.19 ): pins or wires hemmed in by obstructions or supply wires
   route: FAIL, 1 checks failed

In the derivative's spine the last M5 strap pair fell at x 163.32 and 163.51 um, 0.15 um from the east
partitions' edge, and the M6 straps ran out to it, level with the partitions' M6 pins beside them. In
the base engine the last pair stands 2.6 um from its partitions. The derivative now starts its M5 pairs
3.0 um into their pitch instead of 0.3 um (M5_STRAP_OFFSET), which puts the last pair 2.97 um from the
east partitions and the first 3.9 um from the west ones, and its detailed route ends clean. The
floorplanned drop moved from 1.02% to 1.01% on VDD and stayed at 0.97% on VSS.

**Crossing check of the first gate.** The first gate took its one-edge hold from the synchronizer's
first stage. A sign-off run of the base top on that layout failed its crossing check:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 1087 s
           fail reset/rst_n: axi_rst_n to u_clock_reset.u_axi_reset_sync.stage1: stage 1 of 2 (u_clock_reset.u_axi_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds m_axi_arvalid, u_axi_reader.ar_valid_q, u_axi_reader.outstanding[0] and 32 more

A flop of its own (early_stage) now samples the pin beside the first stage, which feeds only the second
again. The raw pin's path into early_stage, the request register and the outstanding bits has a crossing
entry of its own in both top configurations, with its reason.

**Layouts of the release.** Both tops were laid out again with the final RTL, and the derivative top
once more after the scan reorder's mend (below). Their global routes end over the adjusted capacity, on gcell edges that all keep free tracks, and both detailed routes end
clean. The overflow moves with small changes of the netlist, as the runs of this release show:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top layout
     - Base top
     - Derivative top
     - Detailed route
   * - release 2.1
     - 0
     - 43
     - clean
   * - mended RTL, first gate
     - 2
     - 26
     - derivative 70 violations
   * - first gate, derivative's M5 pairs moved
     - 2
     - 12
     - clean
   * - gate's own flop (first full run, cc31c0a)
     - 10
     - 27
     - clean
   * - scan reorder mended (release run, 8533f3c)
     - 10
     - 22
     - clean

The base top's 10 tracks lie on 10 gcell edges of M2, M3, M5 and M6, one track each, four of them at
x 142.5 um on the east edge of the south staging SRAM (between y 73.5 and 101.5 um), and six at x 149
to 154 um, y 102 um, in the strip between that SRAM and the east partitions. No fix was tried for them.

Flat timing of the release layouts passes in every mode and corner. The figures are in the README's
table of targets and results.

**Equivalence of the derivative top in a first full run.** A first ``make signoff`` from a clean
checkout (commit cc31c0a) ended SIGNOFF PASS at three levels, but mprp_top failed its equivalence
checks and the workload on its final netlist:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 889 s
           fail outputs: 1 of 134 outputs differ from the synthesised netlist: m_out_tdata[8]
           fail registers: 1 of 7710 registers' next states differ from the synthesised netlist: u_output_merge.u_fifo.read_data[8]
   BENCH FAIL: output at 322.7 ns: frame 1 beat 2: got data 7675747271706e6e last 0 user 00, expected 7675747271706f6e last 0 user 00 (lanes checked 11111111)

In the final netlist the inverter _29481_, which feeds m_out_tdata[8]'s port buffer and the hold path of
read_data[8], took its input from read_data[49] instead of read_data[8]. Its input changed between the
placed database and the one after the clock tree, where the clock-leaf scan reorder runs. Synthesis
had shared that inverter between the logic and the path to scan_out_top of the chain that ended at
read_data[8], and the reorder joined the new end of the chain at the input of the cell nearest the old
last flop on that path, which was this inverter. The reorder now joins the new end at the input of the
last cell, counted from the port, whose output feeds the scan-out path alone. No other level had a
shared cell there, so their chains reorder as before.

**Release run.** ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 8533f3c with
an empty build folder took 298 minutes and ended with "signoff: every engine, level and check passed":
SIGNOFF PASS for mpr_part_1200 (28 checks), mpr_top_1200 (29), mprp_part (28) and mprp_top (29), every
project check of both engines, the base-equivalence proof and its case, every bad-input case of the
checks and the port trace comparisons of both tops (12 of 12 each). The four final stages came out
with the keys of the layouts at b54fa11 (56aedfaa6821, c97207bb5d77, 163f47639944, d74613e8360f), and
the renewed runs/signoff.csv equals the committed one. The base engine's project checks printed the
same lines as in the first full run, and the derivative's wrote the same reports as at b54fa11, apart
from build paths, thread counts and run times, so the figures in the README's table stand. The verdict
lines are in runs/signoff-excerpts.rst. ``.ci/run`` from a clean clone of commit 8533f3c with an empty
HOME passed in 26.2 minutes beside it.

**Partition reset of one cycle.** The interface now says that one cycle of rst_n low resets a
partition. A copy of the partition's four-state reset testbench with rst_n low for one edge, run on
the routed base partition outside the checks, left no control output unknown over 200 edges.

Not run
-------

- A pulse of axi_rst_n that spans no edge, or that the synchronizer misses, is not tested. The
  documents now ask for a pulse of at least two periods of clk.
- No testbench checks INJECT_BANK for the same fault. The RTL rearms it at every frame start.
