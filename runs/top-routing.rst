Top global route in release 1.1
===============================

Release 1.1 moved the partition's fill pins to the channel end of its spine edge and mirrored the
south partitions, so that every fill bit crosses the spine once near the centre line. With the other
changes of the release (hand-off views, no noise cures, scan enable tree, spare cells, early SRAM
clocks and the wire rule) the top's global route ended 450 tracks over the adjusted capacity (route
a2063793e112), against 40 for the previous floorplan with the channels kept free (route
7f656806edd1). Detailed routing ended with no violation in every run below whose route report was
read (05604dad480a, 7cf1b8871c9d, 313c024818f7 and the release run). The release requires a last
global route with no overflow.

Cause
-----

The overflow lay on M6 horizontal edges at x = 105 to 110 um, from y = 60 to 220 um, beside the
west edge of the staging SRAM stack, where the south SRAM has its pins, and on M3 and M5 vertical
edges at the west channel's mouth. The nets there were the south SRAM's write data, the read data of
both SRAMs into the read registers, and the fill trees to u_part0 and u_part2. Two runs split the
cause:

=================================================  ========  =================
Layout                                             Overflow  Route
=================================================  ========  =================
release 1.1 changes, wire rule off                 340       ac46e8bb44e0
previous floorplan with the new pins alone         262       a6b15039668e
release 1.1 changes without the new pins           252       aeea09e37e46
=================================================  ========  =================

The fill pins and the rest of the release each added about 220 tracks in the same strip. The south
SRAM's queue registers (u_staging.g_queue[0].head_data_q) were placed in the north of the west strip,
near the AXI read data at the north edge, so its 256 write data wires ran 100 um down the strip past
the channel mouth, where every fill bit of the west partitions also crosses.

Fixes
-----

=====================================================================  ===========  ==================
Change                                                                 Overflow     Route
=====================================================================  ===========  ==================
M6 and M7 keep back 10% of their tracks instead of 25%                 212          6760c446f5f0
and the south SRAM's write queue fenced above the SRAM stack           10, 24 [1]_  05604dad480a
and a last whole global route after the repairs                        12           6d3f73ac838b
and that last route without timing weights                             5            7cf1b8871c9d
and M5 keeps back 10% as well                                          4            313c024818f7
=====================================================================  ===========  ==================

.. [1] The first figure is the global route's own, the second what the incremental routes after the
   slew and timing repairs left. Later rows give the last route, which follows the repairs.

Attempts that did not help and were not kept:

- The fill data registers fenced at the centre of the west strip or in the gap between the SRAMs:
  1,134 and 1,030 tracks, since every fill wire then converged on the channel mouth.
- A wire rule of 37 um: 5,507 repeaters and 204 to 814 tracks.
- A partial placement blockage at half density at both channel mouths: detailed placement refused
  the fixed end caps under it (DPL-0033).
- A keep-out band beside the partitions' fill pins: 91 tracks.

Result
------

The release run (route 5870f5f54ac4) ends its last global route with 3 tracks over the adjusted
capacity, on three M3 edges at the channel mouths, each one track over and each with free tracks, and
detailed routing with no violation. The fullest 10 um tile is at (140, 120) um, beside the east edge of
the south SRAM, where the guides take 89% of the M3 tracks. The partition's global route has no
overflow (route of partition final 2f8bffcaabb9, fullest tile 67% of M3 at (40, 50) um).

.. code-block:: text

   congestion: global route overflow 3 tracks of a demand of 747089
   congestion: after the repairs' reroutes, 3 gcell edges exceed the adjusted capacity by 3 tracks, all have free tracks.
   congestion: fullest tile 89% (M3 at 140 120 um)

The target of no overflow is therefore missed at the top by 3 tracks. What limits it is the vertical
capacity of the spine's strips where the channels meet them: every fill bit of the two partitions of a
column runs past the mouth to both of its pin groups, beside the command and output buses that turn
there. The stage folders of the runs above were not kept, and the two fence runs' keys were not recorded.
