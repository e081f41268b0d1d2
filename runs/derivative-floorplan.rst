Floorplan of the parity-protected derivative
============================================

The derivative's RTL (PARITY 1, levels mprp_part and mprp_top) was synthesized at the 1.2 GHz grade's
0.830 ns and floorplanned from its own netlists with ``make ENGINE=parity floorplan-part floorplan-top``.
Release 2.0's levels were synthesized again from the same RTL with PARITY 0, and both netlists came out
byte for byte equal to those of release 2.0's build.

First synthesis
---------------

Synthesis reports these counts (``FLOW-040`` in each run's log). At the top the partitions are black boxes
and the area holds the staging SRAMs and, in the derivative, the parity SRAMs.

==========================  ===================  ===================  ===============
Level                       Release 2.0          Derivative           Difference
==========================  ===================  ===================  ===============
Partition cells             19,473               20,171               +698
Partition registers         5,671                5,778                +107
Partition area              5,874.2 um2          6,165.5 um2          +291.3 um2
Top cells                   26,586               28,196               +1,610
Top registers               7,635                7,708                +73
Top area                    9,701.8 um2          10,541.3 um2         +839.5 um2
==========================  ===================  ===================  ===============

The partition's added cells are the two parity bits of each bank write, the 16 group flags, their
reduction and the tag invalidation. Of the top's added area, 702.2 um2 are the two 256x32 parity SRAMs and
137.3 um2 the parity of each R beat, the byte checks and the error registers. Both levels stay well under
the cell ceilings of the derivative's limits (50,000 and 29,200).

Partition outline
-----------------

The floorplan script sizes the core from the netlist at 54% and 1.5:1, with each flop at the area of its
scan twin and three taps a row. For the derivative it keeps that size, rounded up to whole sites and rows:

.. code-block:: text

   floorplan: 91.00 x 136.50 um core at 54% for this netlist
   floorplan: cells 3241.6 um2, scan swap +421.2, SRAMs 3000.5, taps 44.2 (1515) over 91.04 x 136.62 um core: 53.9%

The core is 1,686 sites by 506 rows, 91.044 x 136.62 um, in a 93.204 x 138.78 um die of 12,934.9 um2,
against the specification's 13,000 um2. The plan's estimate was a core of about 90.8 x 136.1 um and a
die of about 12,850 um2. The eight 256x34 banks (8.93 x 42 um) stand in two rows of four in MY and R0
pairs, as in the base partition, and every pin is on the east edge, evt_parity last in the event group.
Placement gave 54.7% of the core, and ``make ENGINE=parity check-floorplan-part`` passed every item.

Top outline
-----------

The top's script derives the spine from its own formula, region = (cells + scan swap + taps + SRAMs) /
0.52, with the partitions' height and the channel fixed:

.. code-block:: text

   floorplan: 69.66 um spine at 52% for this netlist
   floorplan: cells 4349.6 um2, scan swap +559.6, staging and parity SRAMs 6288.2 (4), taps 150.6 (5164)
   floorplan: channel 9.18 um for 72 west and 71 east bus pins, spine 69.66 um
   floorplan: die 258.228 x 289.440 um, region 21823.8 um2 at 52.0%

The same formula gives 65.66 um for release 2.0's netlist, whose die keeps release 1.x's 65.50 um spine,
so the derivative's spine is 4.0 um wider. Its die of 74,741 um2 is within the specification's 75,500 um2.
The error outputs join the command stream's row in the west channel, which then holds 72 pins against the
east channel's 71, and both channels stay at 9.58 um, under the limit of 12 um.

Each parity SRAM is written and read at its staging SRAM's address in the same cycle, and the staging
check compares the two read words in the staging output register's cycle, in the strip in front of the
staging SRAM's pins. So each parity SRAM stands across that 12 um strip, 2 um from the partition edge, with
its pins facing the strip and the middle of its read data pins level with the staging SRAM's. With the
stack in the middle of a 69.66 um spine each column would be 18.2 um wide, too narrow for a parity SRAM,
its clearance and a 12 um strip, so each staging SRAM moves toward the column that its pins do not face:

==============================================  =====================  ==========================
Macro                                           Orientation            Box (um)
==============================================  =====================  ==========================
staging SRAM 0 (south), pins west               R0                     116.694 55.968 149.944 139.968
its parity SRAM, pins east                      MY                     96.284 66.192 104.644 108.192
staging SRAM 1 (north), pins east               MY                     108.324 149.568 141.574 233.568
its parity SRAM, pins west                      R0                     153.584 159.840 161.944 201.840
==============================================  =====================  ==========================

Each staging SRAM keeps 14.0 um of spine behind it. The output FIFO's read-side fence at the east
channel's mouth ends 7 um below the north parity SRAM.

Floorplanned drop at the derivative's peak
------------------------------------------

The drop run loads each block with its planned peak at 0.830 ns times 1.25: 44.09 mW for each partition
(3.41 W/mm2 over its larger outline), 10.23 mW for each staging SRAM, 2.84 mW for each parity SRAM and
6.10 mW of top logic, 260.7 mW in all against release 2.0's 245.5 mW. As in release 2.0 the least margin
was at the partitions' terminals:

.. code-block:: text

   ir: VDD worst drop 8.93 mV, 1.28% of 0.70 V at u_part1, limit 2.5%: PASS
   ir: VSS worst drop 8.47 mV, 1.21% of 0.70 V at u_part2, limit 2.5%: PASS

Release 2.0 reads 1.08% and 1.11% there, and its routed sums came to 2.51% and 2.65%, so the derivative's
0.2 and 0.1 points more would leave little of the 3% after routing. Three changes were run:

================================================  ===========  ===========
Grid over the partitions                          VDD          VSS
================================================  ===========  ===========
Release 2.0's grid                                1.28%        1.21%
M7 straps 0.8 um wide instead of 0.544 um         1.14%        1.08%
M8 and M9 straps 2.0 um wide instead of 1.6 um    1.02%        0.97%
Both                                              0.92%        0.87%
================================================  ===========  ===========

M7 straps over the partitions must stay in step with the core grid's 5.4 um pitch, and the step after
2.7 um, 1.8 um, is below the grid's minimum pitch of 2.112 um. Wider M7 straps would cover 59% of M7 over the partitions instead of 40%, where the top's signals cross them.
M8 and M9 carry only power, so the derivative takes the wider mesh alone (``MESH_STRAP_WIDTH`` 2.0 um, with
1.2 um between rails), which takes the partitions' terminals to 1.02% and 0.97%, below release 2.0's figures.
The base engine keeps 1.6 um, and its floorplan and drop are unchanged.

Not checked
-----------

The wider mesh has not been routed or through the sign-off's DRC, and its feed points in
signoff/mprp_top.bumps.toml come from the floorplanned DEF. The derivative's top was placed but not taken
through its clock tree, routing or sign-off, and the IR sums after the tree and after routing were not
run for it.
