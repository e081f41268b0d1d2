Top back end
============

The top's first pass from placement to GDS took four decisions: the cells of its clock tree, the
place of the staging SRAM stack, and two fixes of shift timing. Each is given below with the figures
of the runs before and after it. Run names are the stage folders' keys under ``build/mpr_top``.

Clock tree cells
----------------

The tree stage drives each partition from its clock multiplexer in the strip at the centre line
over a trunk of three BUFx12, and lets the tree builder do the core and pixel leaves. With RVT
cells (run fef6a9c7bd5f) the partition clock pins were clocked 301 ps after clk at SS. The partition
itself takes 267 to 299 ps to its flops, so the deepest partition flop was at about 600 ps, over the
595 ps insertion limit of the specification. The path from the clk pin on the south edge to a north
partition is about 250 um long, so the stem, the multiplexers, the trunks and the tree builder's
buffers now use SLVT cells.

.. code-block:: text

   cts: core flop mean 462.9 ps, partition flop mean 582.5 ps (pins 302.0 + 280.5), difference 119.7 ps
   cts: core flop mean 325.1 ps, partition flop mean 486.9 ps (pins 206.4 + 280.5), difference 161.8 ps

========================  ================  ==================  ==================
Run                       Partition pins    Core flops (SS)     Deepest flop (SS)
========================  ================  ==================  ==================
fef6a9c7bd5f, RVT tree    301 to 304 ps     575 to 601 ps       about 603 ps
7635c38f4ead, SLVT tree   206 to 208 ps     455 to 497 ps       about 507 ps
========================  ================  ==================  ==================

The core tree is then delayed at its root until its flops' mean arrival is within 15 ps of the
partitions' flops, which took five BUFx12.

Staging SRAM stack
------------------

The first global route of the top (run 46fe3c116fdc) overflowed by 12,026 tracks and stopped
(GRT-0232). The router named the west spine column beside the channel:

.. code-block:: text

   [WARNING GRT-1285] 1552 nets must cross the edge of the area from (90.6, 115.1) to (103.7, 135.1) um,
   but at these settings the router counts 1213 tracks across it

Both staging SRAMs stood 12 um from the west edge of the spine with their pins facing west, so the
west column carried both SRAMs' pins besides those of u_part0 and u_part2. Mirroring the north SRAM
(run c417a705e096, with the larger write buffer of the staging change) still overflowed by 32,886
tracks. The global route was then let finish with its overflow, and the congestion map showed the
west column at up to 129% of its tracks from y = 90 to 170 um while the east column, 20 um wide
after the write buffer widened the spine, used about 60% (run 4520b6eace68). With the stack in the
middle of the spine, each column 16.2 um wide and each carrying one SRAM's pins, the overflow fell
to 52 tracks of 769,465 and detailed routing ended with no violation (run f0ff5dc6cecf).

===============================  ==================  ===============  =================
Run                              Stack                Overflow         Router violations
===============================  ==================  ===============  =================
46fe3c116fdc                     12 um from west      12,026           not routed
c417a705e096                     north mirrored       32,886           not routed
f0ff5dc6cecf                     centred, mirrored    52               0
===============================  ==================  ===============  =================

Shift timing
------------

The first whole sign-off run of the routed top (final 34d930f82aee) failed setup and hold in shift.
The setup misses were the fill and configuration paths into u_part0, which rises 800 ps after the
top's group. In shift every partition register takes its scan input, and only the partition's
timing model, written in the functional mode, keeps setup arcs at those pins, so their setup is not
checked in shift and their hold still is. The hold misses had three causes:

.. code-block:: text

   fail hold/shift/SS: -0.35725 ns, u_output_merge.u_fifo.read_gray[2]$_DFFE_PP_/QN to
     u_output_merge.u_fifo.g_pointer_sync[2].u_read_pointer_sync.stage1$_DFF_P_/D
   fail output_hold/shift/SS: -0.20933 ns, u_output_merge.u_fifo.read_data[22]$_DFFE_PP_/QN to scan_out_top[7]
   fail hold/shift/SS: -0.31527 ns, scan_in_p2[6] to u_part2/scan_in[6]

- The pixel tree was clocked about 300 ps before the core tree, and both run on scan_clk_top in
  shift. The pixel root now gets delay until its flops' mean is within 15 ps of the core flops'.
- Placement had buffered the scan clock ports as data nets, since the functional constraints hold
  them low, and the core multiplexer was clocked 200 ps after the pixel multiplexer. The tree stage
  rebuilds each scan clock stem like clk's and keeps it from repair.
- A partition's scan clock reaches no register of the top, so its scan ports count from the clock
  edge at the port, and the first flop of each chain is clocked about 500 ps later. The tree stage
  sets that minimum delay after the functional repair and repairs hold again, with 283 buffers.

The route that followed these changes overflowed by 1,139 tracks in the first table, and after the
repairs' reroutes 890 gcell edges stood over their adjusted capacity by 1,348 tracks, all with free
tracks. The congestion gate passes such a route, and detailed routing ended with no violation.

===============================  ============  ============  ============  =================
Final run                        Setup SS      Hold SS       Hold FF       Router violations
===============================  ============  ============  ============  =================
34d930f82aee                     +46.6 ps      +36.9 ps      +12.0 ps      0
f8494bcd8a03                     +28.2 ps      +39.7 ps      +13.5 ps      0
===============================  ============  ============  ============  =================

These figures are the flow's own, in the functional mode with extracted parasitics. The sign-off
command's and the flat timing's figures of each run are in runs.csv and in the README.

Partition scan input hold
-------------------------

In shift a partition's scan inputs count from the clock's edge at the port, and the first flop of each
chain is clocked about 500 ps later, so each scan input needs hold delay. The tree stage repairs it
after the functional repair with the minimum input delay set early. Sign-off at FF after routing:

=============================================================  ==================  ===========================
Repair                                                         Hold at FF          Note
=============================================================  ==================  ===========================
minimum delay 0, functional margin                             -315 ps (SS)        scan_in_p2 at u_part2
minimum delay 50 ps early                                      -38 ps              283 hold buffers
hold margin 60 ps for the whole design                         not signed off      7,514 buffers, stopped
minimum delay 130 ps early                                     -16 ps              12 endpoints
and two BUFx4 beside each partition scan pin                   -15 ps              repair removed the pads
and the pads kept from repair                                  -34 ps              hold buffers upsized
and every buffer on the inputs kept from repair                setup -501 ps SS    functional setup broken
=============================================================  ==================  ===========================

The functional constraints time setup from the scan inputs through the partition's timing model,
although with scan_en low no partition register takes its scan input, so hold in shift and setup in
the functional modes pull the same buffers apart by about 60 ps. A multicycle path through the
partition scan pins in the functional and capture modes removes that conflict, and the partition's
equivalence check with scan_en at 0 proves that nothing is captured from them. That run (route
c1047cba3a64) met timing at global route but ended detailed routing with 53 violations at the west
pin edge of the south staging SRAM (45 shorts, 6 pin access, 2 corner spacing), and it was not taken
further. The layout that stands keeps the pads from repair and misses hold at FF on the partition
scan inputs, as listed in signoff/pending.

Partition scan lockups
----------------------

The conflict above came from timing each partition scan input from the clock's edge at the port, since
no register of the top sat on scan_clk_p0 to scan_clk_p3, while the partition's first flops capture
about 480 ps later at SS. Each partition scan input now passes a DLLx1 lockup latch at the top, clocked
from the end of its partition's trunk next to the clock pin and placed beside the scan pin it drives.
The latch is open while the clock is low, so the port is timed against a register of the top and the
partition pin gets half a shift period of hold. The chain length at the ports does not change. The
scan-input workarounds (the early minimum delay with setup-violating hold repair, and the two BUFx4 on
each pin) were removed, and hold repair after the tree counts each partition's scan inputs from its own
lockups' clock, as the shift mode does.

======================================  =============  =============  ==========================
Final run                               Shift hold FF  Shift hold TT  Sign-off
======================================  =============  =============  ==========================
9a409a835527, pads                      -34.3 ps       -14.7 ps       OPEN (slack)
5cd34781207e, lockups                   -5.3 ps        pass           FAIL (slack, clocks)
557e3f852dbf, lockups, repair to them   +12.2 ps       +21.9 ps       every check but record
======================================  =============  =============  ==========================

In 5cd34781207e the misses moved to the lockups' D pins, 10 endpoints, because the repair after the tree
still counted the scan ports from the core flops' mean arrival, and the lockups, which are clocked about
245 ps before that mean, failed the clocks check's port skew in the functional and capture modes. They
are listed under [[timing.offset]] with the reason that their ports are driven only in shift, where they
are the only registers of their clock. In 557e3f852dbf the worst shift hold at FF is +12.2 ps, at a top
register's scan input, and slack passes in every mode and corner. The worst setup figure reads 0 ps in
the functional and capture modes because the tester's scan ports reach the open lockups and borrow, and
the borrowed time is checked on to the partition pins. The whole sign-off of 557e3f852dbf passed every
check but record, whose figures were then from 9a409a835527.

SRAM pin-edge keep-out
----------------------

The 53 violations of route c1047cba3a64 lay over the west pin edge of the south staging SRAM, on M6
between x = 107.75 and 108.2 um. Placement had packed the 16 um strip between the partitions and the
SRAM stack to 84% in the 2 um band next to that edge and to 91% in the band beyond, where the staging
logic that drives the SRAM's 530 pins gathers, so the router had to reach the pins through crowded
rows. The floorplan now blocks a 3 um band in front of each SRAM's pin edge, starting clear of the rows'
end caps, so that cells stand at least 4.4 um from the pins.

Placed utilization beside the south SRAM, in the band that the keep-out covers (103.4 to 106.4 um) and
in the 1.4 um beyond it, with the global route's overflow and the detailed route's violations:

=======================================  ===========  ===========  ===========  =================
Run (placement, route)                   Band         Next 1.4 um  GR overflow  Router violations
=======================================  ===========  ===========  ===========  =================
f13a566d68e8, 6088007934e1               59%          68%          203 tracks   0
bdc77b193267, a5cf3c5ccb18 (keep-out)    0%           56%          501 tracks   0
=======================================  ===========  ===========  ===========  =================

The keep-out raises the global route's overflow, which the congestion gate still passes (every edge
over its adjusted capacity has free tracks), and detailed routing stays clean. The failing variant of
c1047cba3a64 (a multicycle through the partition scan pins) was not run again with the keep-out, since
the lockups made that variant unnecessary, so the keep-out has not been seen to remove those 53
violations.
