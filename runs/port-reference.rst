Port timing against the engine's mean clock arrival
===================================================

The engine's port budgets count from the mean clock arrival at its registers. Flat timing of both
levels (``make flat-timing``) takes that mean over every register of the engine, the partitions' 22,716
flops included, and names a partition flop as the reference pin. The top's own flow and its sign-off
read the partitions as hand-off views, so their mean is over the top's 7,600 registers alone. At
0.943 ns the two references differed by less than the port paths' slack. At 0.830 ns they did not,
and three top builds in a row passed their own timing and failed flat timing at the ports. The
partition's views showed a related fault at its own pins.

Runs
----

=============  =================================================  ===============================================
Top final      Change                                             Flat timing
=============  =================================================  ===============================================
57d2674d207c   clock leaf move, M7 straps over the partitions     setup -43.0 ps at SS (m_axi_araddr[39]), hold
                                                                   -17.8 ps at FF over 268 command inputs
de93977b7072   views derated one point, core tree balanced to     hold -9.2 ps at FF over 14 command inputs
               the partition's flop mean from its tree's root
14d4b4d2b969   ECO takes the functional inputs 15 ps early        setup -6.4 ps at SS (m_axi_araddr[38])
               for hold
e23096507b7c   ECO takes the AXI and command outputs 15 ps late   pass in every mode and corner, hold +7.2 ps
               for setup                                          at FF, setup margin 28.7 ps
=============  =================================================  ===============================================

Causes and fixes
----------------

The top balances its core tree against the partitions' flops. It read their mean insertion from the
partition's own report, which counts from the clk port that the partition's constraints drive from a
BUFx4: 16.5 ps of driver and a 37.6 ps edge at SS. The top drives the pin from its own tree, so the
core flops ended about 17 ps after the partitions' flops, and the flat mean stood that much before the
top's. The partition's report now also gives the mean counted from its tree's root (275.1 ps against
291.6 ps), and the top balances against that (commit 765551b).

The references still differ between the corners, because the core tree and the partition trees do not
scale alike from SS to FF, and the flat reference's clock path leaves the top's at the root, so the
port paths lose common-path credit. The top's ECO therefore times the AXI and command inputs 15 ps
early for hold and their outputs 15 ps late for setup (commits cf91562 and 4d3fdc1). Its first round
started at -9.7 ps of hold at FF and ended at +6.3 ps.

``make abstract-timing`` compares the partition's views with flat timing at every partition pin. At
0.830 ns the views' output arcs, which lump the partition's clock tree and output stage, read up to
2.7 ps optimistic for setup at TT and 1.3 ps for hold at SS, past the 1 ps that the comparison allows
(93 findings). The top now derates the views one point more than cells, 0.94 and 1.06 (commit
89286f2), and the comparison passes with the most optimistic pin at -0.3 ps.

.. code-block:: text

   cts: core flop mean 469.2 ps, partition flop mean 483.2 ps (pins 208.1 + 275.1), difference 13.9 ps
   eco: start fast setup wns -0.0 ps, hold wns -9.7 ps
   eco: end fast setup wns -0.0 ps, hold wns 6.2 ps
   abstract-timing: PASS, no view slack is more than 1 ps optimistic, most optimistic -0.3 ps setup at u_part1/miss_brick[17]

Not checked
-----------

The 15 ps is the largest difference seen on these layouts, not a bound derived from the trees. A
layout whose references differ by more would show it in ``make flat-timing``, which runs in every
release run. The derate on the views was not checked against a second partition layout.
