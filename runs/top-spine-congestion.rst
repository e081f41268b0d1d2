Top global route in release 2.0
===============================

Release 2.0's top ended its last global route 84 tracks over the adjusted capacity (route
421ee3b60025), against release 1.1's 3, although its first route overflowed by 148 and every edge kept
free tracks, so detailed routing passed. This record finds where the overflow lies, which nets and
buffers make it, and gives the cure that the route stage now carries.

Where it lies
-------------

The congestion report of the last route puts 47 of its 78 edges on vertical gcell edges at y = 145.4 to
150 um, across the west strip from x = 90 to 107 um, and 31 on horizontal edges at x = 107.2 to 107.7
um, in the halo beside the stack, from y = 105 to 205 um. The first row is where the centre line's
channel zone ends and the strip narrows to 16.1 um between u_part0 and the north SRAM, which block M1 to
M6 and M1 to M4. The second is where every wire that crosses the north SRAM must change to M6. The
guides that cross y = 145.7 um in the west strip take 878 vertical tracks (M3 400, M5 298, M7 180)
against about 795 that the strip has after the layer adjustments, while the east strip's take 552 there
and 678 at y = 136 um. The fullest 10 um tile is 87% of M3 at (100, 140) um.

Counted by the driver that each net on an overflowing edge comes from, through its buffers:

================================================  ==========================
Driver                                            Overflowing edges (of 78)
================================================  ==========================
u_staging.g_queue[0].head_data_q (south write)    51
u_staging.g_macro[1] rd_out (north read)          50
u_fill_bus.fill_data                              49
u_staging.g_macro[0] rd_out (south read)          36
u_staging.read_data                               16
================================================  ==========================

The fill register stage (u_staging.read_data and u_fill_bus.fill_data, 512 registers at x = 94 to 106
um and y = 110 to 169 um) sits in the west strip at the centre line, where both SRAMs' read data arrive
and the fill bus leaves for all four partitions. The command input's buffers are at the west channel's
mouth too, but no net of theirs is on an overflowing edge.

The spine's buffers
-------------------

In the strip beside the north SRAM (x = 105 to 110 um, y = 145 to 210 um) stand 432 buffers of the wire
rule, and 274 of them repeat the south SRAM's write data. Its queue registers are fenced above the stack
so that the write data runs down over the SRAMs, but a repeater cannot stand on an SRAM, and the north
SRAM is 84 um tall against the rule's 55 um. The rule therefore put every write data net's repeaters
beside it, which took 256 wires down the west strip past the centre line. Beside the south SRAM (x =
100 to 105 um, y = 88 to 122 um) another 241 repeat the south SRAM's read data up to the fill register
stage.

The buffer count that rose at 0.830 ns is that behind the input ports, 805 against 569 in release 1.2
(hold buffers after input ports 781 against 637), by the counts of *Top cell growth*. The timer gives a
port path no common path credit against its reference pin, so each input register's hold check carries
the early to late spread of both clock paths, about 36 ps at FF on a tree of 260 to 290 ps, and hold
repair pads every input bit. The route stage added 319 hold buffers, 74 of them at the west channel's
mouth for the command inputs. They crowd the mouth, but no net of theirs is on an overflowing edge. What
overflows is the fill datapath where it crosses the centre line in the west strip, which release 1.1's
layout (3 tracks) had met with other placements of the fill register stage. Release 1.2's layout was not
rebuilt to compare the two placements.

Runs
----

Each run repeats the route stage, or the top from its floorplan, at 8 threads and is judged at global
route. The first column is the overflow in tracks of the first global route, before the repairs, and
the second that of the last whole route, which detailed routing takes.

=================================================================  ======  =====  ============
Change                                                             First   Last   Route
=================================================================  ======  =====  ============
release 2.0                                                        148     84     421ee3b60025
clock leaf row-end rule and derived port margins                   n/r     140    47e4e1e05a91
and nets that cross an SRAM longer than the rule kept from it      55      54     02bb1bb68d8e
and the write queue's output inverters fenced with it              200     147    37ecc04d5252
and the fill register stage fenced within 30 um of the centre      122     82     308ff7ad7cf5
stack 2.16 um east of the middle, with the kept nets               3       0      778631212aa3
stack 2.16 um east, wire rule as before                            1       4      458cdf817f7c
stack 2.16 um east, kept nets, scan enable tree's nets protected   3       5      b7743e8a148e
stack 1.728 um east, kept nets                                     3       2      46e48c6a7216
and M7 kept back 0% instead of 10%                                 0       2      d01825f08052
=================================================================  ======  =====  ============

n/r: not read. The experiments' stage folders were not kept. Keeping the crossing nets from the wire
rule, on the same placement, took the last route from 140 to 54.
Fencing the write queue's output inverters with its registers moved the fill register stage south by
about 45 um, and fencing that stage moved the hot row to the fence's edge, so neither was kept. Moving
the stack east was what the strips' track counts asked for, and it removed the overflow at the centre
line. The run at 2.16 um with 0 tracks had also taken the scan enable tree's nets out of the rule and
lost their protection from repair, so it does not count. 2.16 um left the east strip short at the east
channel's mouth (5 tracks there), and 1.728 um, the smallest multiple of 0.432 um that covers the west
strip's shortfall, balances the two. Without the M7 keep-back the gcell that straddles u_part0's edge
above the west channel's mouth, where the fill bus to u_part0 and u_part2 runs and only M7 passes, no
longer overflows. A region adjustment that kept M7 tracks back along the partitions' side edges changed
nothing and was dropped.

Cure
----

The route stage now has these three changes. They find the SRAMs by their memory group and the
partitions by query, so the derivative's top, with its wider spine and four SRAMs in it, takes them as
they stand:

- The staging SRAM stack stands 1.728 um east of the spine's middle, which gives the west strip, with
  the fill register stage, about 88 vertical tracks more (flow/mpr_top/macros.tcl).
- Before the first global route, a signal net whose pins lie on both sides of an SRAM that is longer
  than the wire rule is kept from the rule and crosses the SRAM unbuffered on the layers above it (136 to
  159 nets in these runs). The crosstalk check after routing holds them to its bound like every net, and the
  ECO's rounds repaired every net over it (flow/common/wire_rule.tcl).
- M7 keeps no tracks back for pin access (flow/mpr_top/backend.mk).

=========================================  =================  =================
Top route stage                            Release 2.0        Now
=========================================  =================  =================
Route stage                                421ee3b60025       4d325d1fe70e
First global route overflow (tracks)       148                0
Last global route overflow (tracks)        84 on 83 edges     2 on 2 edges
Fullest 10 um tile                         87% M3 (100, 140)  87% M3 (100, 170)
Setup WNS at the start of route repair     -281.4 ps          -153.9 ps
Detailed route violations                  0                  0
Nets over the crosstalk bound, ECO rounds  389, 5 rounds      446, 6 rounds
Buffers of the final top                   5,415              5,874
SLVT share of the top's cells              7.2%               8.4%
=========================================  =================  =================

The top's final stage is 3e716723b6d6. Its global route (from the route stage's own report and log):

.. code-block:: text

   wire_rule: 159 nets cross an SRAM that is longer than the rule
   wire_rule: 1809 cells added
   wire_rule: M7 keep back 0% of their tracks
   congestion: global route overflow 2 tracks of a demand of 711897
   congestion: after the repairs' reroutes, 2 gcell edges exceed the adjusted capacity by 2 tracks, all have free tracks.
   congestion: fullest tile 87% (M3 at 100 170 um)
   route: 0 router violations (route_drc.rpt)

The router's table of the first route ends with no overflow. The repairs after it then added 649 hold
buffers, and the last whole route, which stopped after 18 of its 60 rounds, ends
with one track over on an M6 edge in the south SRAM's halo and one on a vertical edge beside u_part3's
corner at the east channel's mouth. The sign-off's slack and electrical checks passed on this layout,
flat timing passed (*Port margins of the top's ECO, derived from the trees*), and ``make coupling-top``
found none of its 35,015 nets over the crosstalk bound (worst 26.9% of the supply), with the SRAM-crossing
nets unbuffered.

Not done
--------

The last route still ends 2 tracks over the adjusted capacity, on single edges at an SRAM's halo and beside a partition's
corner, which appeared and moved between runs that differed only in a handful of nets. The hold
buffers behind the input ports were not reduced. The congestion script's fullest tile can read above
100% in a tile that the stack covers almost whole, since it counts the tile's M3 guides against the sliver
of M3 left beside the SRAM.
