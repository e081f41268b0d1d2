Global route of the derivative's top
====================================

Release 2.0's review asks that both tops end global route with no overflow. The base top does (0 tracks,
*Top global route in release 2.0*). The derivative's top, with the same three cures in its route stage,
ended its last global route 43 tracks over the adjusted capacity (route 74b0a275009e, layout of commit
4bc2156), on 42 gcell edges that all keep free tracks, so detailed routing and the sign-off's routing check
passed. This record finds where the overflow lies and why, and gives the trials that were run against
it. Turning the staging SRAM stack took the overflow to 2 tracks, but that layout broke the skew limit
by 0.8 ps and was not taken into the release. No trial removed the overflow, so the item stays open.

Where it lies
-------------

The congestion report of that route puts the 43 tracks in three places:

- 13 on horizontal edges of the gcell column at x = 149.34 to 149.91 um, just inside the south staging
  SRAM's east edge (the SRAM spans x = 116.694 to 149.944 um), from y = 78 to 120 um. Over the SRAM only
  M6 runs horizontally, 7 to 8 tracks an edge.
- 26 on vertical edges at y = 123 to 127 um across x = 150 to 164 um, the 14 um strip of spine behind the
  south SRAM.
- 2 on the west partitions' edge at y = 149 um (x = 94 to 96 um).

The nets on the first group are the south SRAM's read data (rd_out, whose pins face the west strip at x =
116.694 um) on their way to cells at x = 151 to 152 um, and fill data buffers. On the second they are
the output FIFO's entries (at y = 97 to 125 um in the strip) on their way to its read multiplexer (at y =
127 to 134 um, below the FIFO's read-side fence at the east channel's mouth), and fill data buffers
that run north through the strip.

Why
---

The staging read multiplexer takes one word from either staging SRAM, and the two SRAMs' pins face
opposite strips (the south one west, the north one east), in both engines. In release 2.0 the fill
register stage (u_staging.read_data and u_fill_bus.fill_data) settled in the west strip, and only the
north SRAM's word crossed the stack. In the derivative it settled in the east column, and the south
SRAM's word crosses the south SRAM instead, to the strip behind it where the output FIFO already is.
Counted on each route's first global route database:

==========================================================  ===================  ===================
Fill register stage                                         Release 2.0 (route   Derivative (route
                                                            b50788645212)        74b0a275009e)
==========================================================  ===================  ===================
read_data registers west of x = 120 um, of 256              166                  0
read_data registers at x = 140 um or more                   34                   212
fill_data registers west of x = 120 um, of 256              160                  0
South SRAM read data nets with a sink east of the SRAM      32                   194
North SRAM read data nets with a sink east of the SRAM      70                   208
Cell area in the strip behind the south SRAM                575 um2 of 1,184     559 um2 of 1,129
==========================================================  ===================  ===================

The strip behind the south SRAM holds as much cell area in both engines (14.4 and 14.0 um wide), so it
is not denser: what differs is the wiring through it. The derivative's spine also differs in the west
column, where the south parity SRAM stands at y = 66 to 108 um, and in the east column above the centre
line, where the north parity SRAM stands, and the parity checker of the staging read (u_staging.
read_flags, 32 registers) takes both parity SRAMs' words, one from each column.

Trials
------

Each trial ran the derivative's top from its floorplan to global route at 8 threads on the layout of
commit b1419c4 with the clock leaf mover's blockage fix, and was judged at global route. The trial
fences are kept as a patch, runs/derivative-top-congestion.patch, which adds them to the channel script
under the variable FILL_STAGE_FENCE (gap, west, notbehind, or partial with FILL_STAGE_DENSITY). It was
written against commit b1419c4, whose stack these trials used: check that commit out, `git apply` the
patch and run `FILL_STAGE_FENCE=gap make ENGINE=parity route-top` to repeat one. The flow does not carry it.

========================================================  ==========  ==========  ===============
Change                                                    Demand      Last        Route
========================================================  ==========  ==========  ===============
none (commit 4bc2156)                                     790,989     43          74b0a275009e
fill register stage (544 registers, 198 um2) fenced in    844,461     431         91b187423f0d
the gap between the staging SRAMs, from the west
partitions to the FIFO's read-side fence
the same registers fenced in the west strip above the     1,016,427   484 (21     91b187423f0d
south parity SRAM and the gap's west half                             edges       (other build)
                                                                      short)
the same registers fenced everywhere but the strip        not         not         placement
behind the south SRAM                                     routed      routed      stopped
partial placement blockage of 40% over that strip         not         not         placement
                                                          routed      routed      stopped
========================================================  ==========  ==========  ===============

A region of a group keeps every other cell out in global placement. The two fences therefore also kept
the staging checker, the read multiplexer and the rest of the spine logic out of the gap or of the west
strip, and the demand rose by 7% and 28%. The third fence left the rest of the spine's cells 281% of
the area outside it (GPL-0301). With the partial blockage, timing-driven placement buffered part of the
scan enable net, and the scan enable tree's own check stopped the stage (the SE pins hung on 2 roots);
that trial was not judged.

The first trial route also showed a fault of the clock leaf mover: it moved a leaf of the fill register
stage's tree into the keep-out band in front of the south SRAM's pins and fixed it there, and the
legality check before global routing stopped the stage (DPL-0033). The mover now counts placement
blockages as taken (commit cc70a21).

The floorplan
-------------

Since the stage wants the east column, the next trials turned the stack instead of fencing the stage:
both staging SRAMs face the east column (MY, at x = 108.324 to 141.574 um), each with its parity SRAM
across the 12 um strip from it in that column (R0, at x = 153.584 to 161.944 um), so that both words and
both parity words arrive where the stage settles, and the west column, 14.04 um behind the stack, keeps
the command stream's logic. The first two rows ran with switches in macros.tcl and channels.tcl that are
not kept; the third row's change is kept as runs/derivative-top-east.patch, against commit cc70a21.

========================================================  ==========  ==========  ===============
Change                                                    Demand      Last        Route
========================================================  ==========  ==========  ===============
both staging SRAMs facing the east column                 767,590     17          68874c444ae4
and the FIFO's read-side fence 10 um wide at the east     771,987     1           4c135f985f3f
channel's mouth instead of 18 um
and the fence in the parity SRAMs' column (10.36 um),     776,925     2           3244ef104b89
clear of the SRAMs' pin strip
========================================================  ==========  ==========  ===============

With both SRAMs facing east, the fence at the east channel's mouth began beside the SRAMs' pin keep-out,
across the 12 um pin strip, 18 um wide and 9.6 um tall, and 14 of the 16 overflowing edges lay along its
south edge and one row below it, where the output FIFO's entry wires cross. Release 2.0's fence is 10.0 um wide. The third row's rule starts the fence at
the parity SRAMs' west edge, so it stands between the two parity SRAMs and leaves the pin strip to the
SRAM pins; the 10 um trial was a check of the width, not a rule.

The third row's layout was taken to its final stage (eco a762b026bef0: no crosstalk net over the bound,
hold +32.8 ps at SS and +12.3 ps at FF) and through the project's checks:

- ``make ENGINE=parity check-floorplan-top`` passed (53.6% of the region, every item).
- ``make ENGINE=parity check-clock-leaves`` passed at both levels.
- ``make ENGINE=parity flat-timing`` failed: the clock skew across the hierarchy was 100.8 ps against
  100 ps at SS, in func and capture, from the south parity SRAM's clock pin (423.8 ps, the earliest) to
  u_staging.read_data[177] (524.5 ps). The south parity SRAM now stands in the east column, far from
  where its clock buffer had stood. Insertion was 524.5 ps and the setup margin 24.0 ps at flop and SRAM
  inputs.
- ``make ENGINE=parity check-floorplan-parity-case`` failed on its own wording: the check refused the
  turned parity SRAM, but printed the gap as 1.9999999999999716 um, where the case looks for 2.0.

A layout that breaks the skew limit is worse than one that leaves 43 tracks over on edges that keep free
tracks, so the release run keeps the stack as it stands.

Open
----

The overflow stays open: 43 tracks on the layout of commit 4bc2156, and the release run's figure in the
README. The best trial reached 2 tracks on 2 vertical gcell edges at y = 137 um, x = 156.8 to 158.5 um, the
south edge of the FIFO's read-side fence (route 3244ef104b89), where the output FIFO's entries, south of
the fence in the parity SRAMs' column, feed its read side. To take that stack into a release, the south
parity SRAM's clock needs its place in the SRAM clock hooks again (skew 100.8 ps), the floorplan check must
print its gaps rounded, and the FIFO's entries want a place where their words need not cross the fence's
edge.
