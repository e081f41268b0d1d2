Crosstalk repair
================

With the layout tool's blanket noise cures off, the crosstalk estimate failed both routed levels of
the layout of commit 8ea4930 built with the router layer setting of commit f806e34 but without its
write-queue fence (partition final 169bd45a4c25, top final df2dab905636):

.. code-block:: text

   coupling: FAIL mpr_part, 79 of 24180 nets over 27%, worst net3819
   coupling: mpr_top drivers of the nets over the bound: BUFx2_ASAP7_75t_R/Y 117, INVx1_ASAP7_75t_R/Y 95,
   INVx1_ASAP7_75t_L/Y 63, BUFx4_ASAP7_75t_R/Y 41, SDFHx1_ASAP7_75t_R/QN 34
   coupling: FAIL mpr_top, 580 of 34748 nets over 27%, worst s_cmd_tdata[41]

Most nets over the bound run 20 to 50 um beside one or two close neighbours and are held by an x1
or x2 cell. The worst are the command-stream inputs and the output-stream nets, which run about 93 um
through the channels between the partitions, where no repeater can be placed. Their two bus
neighbours take 60% to 76% of their capacitance, and the estimate leaves them at 47% to 55% of the
supply even behind an ideal driver. A stronger driver therefore mends the short nets, and only less
coupling mends the channel buses.

Cause and fix
-------------

The ECO stage of each level now lists the nets over the bound and mends them: a stronger cell of
the driver's family where that is enough, else a routing rule of wider spacing. Three choices were
settled by runs of the route stage's database:

- Sizing each listed driver up by one strength a round, without spacing, left 116 of the top's 580
  nets after four rounds by hand on route 6760c446f5f0, because the strengths of a family are close
  together (BUFx4 to BUFx4f to BUFx5). The list now gives the share of the holding resistance that
  the net needs, and the driver takes the weakest cell that meets it.
- Double spacing on the 137 port nets in the channels before the first global route raised the top's
  global route overflow from 189 to 215 tracks on the clock tree database b568211c9d3a (route
  f9045615a3de, against the same global route without the rule, which route
  b9e7fde1e263 repeats). Four times the spacing raised it to 2,342 tracks, of which 2,071 on M4 in
  the channels, in a global route by hand on the same database. With double spacing, 26 nets stayed
  over the bound after four rounds (top ECO 56c25078ed12), 21 of them command-stream inputs.
- Double spacing given in the ECO alone left 28 nets over the bound after four rounds (top ECO
  bf58c692d1a4), all on the channel buses, at up to 47.6%. A spaced net that is still over the bound
  now takes four and then six times the minimum spacing. Three such rounds by hand on that ECO's
  database went from 28 to 6, 2 and 0 nets.

.. code-block:: text

   eco: round 1, 531 nets over the crosstalk bound
   eco: 359 drivers upsized
   eco: 172 nets get 2 times the minimum spacing
   eco: round 2, 106 nets over the crosstalk bound
   eco: 25 nets get 4 times the minimum spacing
   eco: round 3, 22 nets over the crosstalk bound
   eco: round 4, 3 nets over the crosstalk bound
   eco: round 5, 0 nets over the crosstalk bound

The partition needed two rounds (79, 8 and 0 nets, ECO 8e96ed739d4a), with 51 drivers upsized and
36 nets spaced, 30 of them at its input pins.

Results
-------

The runs after the fix are partition final 1dec5fe1012f and top final d9926d7cc572, from
``make final-top`` and ``make coupling-top coupling-part coupling-case`` with the repair of commit
5f667fa on the same base layout. The
top's route and ECO stages are b9e7fde1e263 and ac1f4b525bc2.

==========================  ===================  ===================  ====================  ====================
Figure                      Partition before     Partition after      Top before            Top after
==========================  ===================  ===================  ====================  ====================
Nets over 27%               79 of 24,180         0 of 24,180          580 of 34,748         0 of 35,484
Worst glitch                47.2%                26.8%                64.7%                 27.0%
Setup WNS, SS               24.2 ps              24.2 ps              -0.0 ps               -0.0 ps
Hold WNS, SS and FF         37.7, 13.9 ps        37.7, 14.1 ps        16.2, 4.3 ps          35.8, 14.2 ps
Global route overflow       0                    0                    212                   189
Router violations           0                    0                    0                     0
Cells without fill          24,474               24,474               37,524                38,260
Buffers and inverters       7,800                7,800                12,621                13,425
==========================  ===================  ===================  ====================  ====================

The partition's route stage is the same database before and after (1878d7752cba), so its figures differ
by the ECO alone, which resized 49 cells, 12 of them scan flops, and added none. The top was rebuilt
against the repaired partition's views, and its clock tree reaches the core flops 26 ps later than
before (mean 519.0 ps against 493.2 ps at SS). Its hold repair after the global route inserted 1,447
buffers against 592 before. The chains of hold buffers that end at ``u_output_merge``, on the paths from
the partitions' result pins, went from 6 to 177, and the other units kept about their numbers. The ECO
then added 41 hold buffers and resized 416 cells, 41 of them scan flops, so 695 of the top's 736 new
cells come from the rebuild and 41 from the ECO. No barred cell (``xp``, ``x1p``) is placed. The top's
ECO stage took 3 min 10 s for its four rounds beside another run on the machine, and the partition's
24 s.

The check's repeater distance of BUFx2 at the 90th percentile of neighbour coupling is 51 um on the
repaired top and 52 um on the repaired partition, against the rule's 55 um, and was 33 um on the top
before the repair, whose neighbour coupling at that percentile was 0.083 fF/um against 0.069 fF/um.

Not run
-------

Sign-off, flat timing across the hierarchy, the scan and reset simulations of the routed netlists and
the IR runs were not run on these layouts. The frozen check of ``signoff/mpr_top_eco.toml`` allows
resized cells and added buffers, but it has not been run against the new ECO stage. The intermediate
layouts with spacing before the global route, and the ECO with double spacing alone, are not kept.
