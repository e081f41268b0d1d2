Setup margin and IR sum of release 1.1 against 1.0.1
====================================================

Release 1.1 left two changes against release 1.0.1 untraced. The top's setup margin at SS with the
partition views, apart from the lockups, fell from 55.6 to 45.8 ps (``make flat-timing``). The
functional IR sum rose from 2.10% to 2.43% on VDD and from 1.98% to 2.23% on VSS (``make ir-sum``).
Both were traced on the built layouts of both releases, and no layout was built again. Release 1.0.1
is partition final ``a5d7d33bbb4f`` and top final ``a4f4d29cd5fd``. Release 1.1 is the release run of
commit 78bdc52, partition final ``2f8bffcaabb9`` and top final ``f0148fdd180b``.

You can repeat both traces with the targets of ``scripts/trace.mk``. Give them the build folder of
release 1.0.1 and, for the timing, its slow partition view. The drop trace reads the sign-off runs of
both levels from each build folder, and for release 1.0.1 also takes the folder of its top's run and
of that run's configuration::

  make trace-setup TRACE_OLD_BUILD=DIR TRACE_OLD_PART_LIB=VIEW TRACE_NEW_BUILD=DIR
  make trace-ir TRACE_OLD_BUILD=DIR TRACE_OLD_IR_RUN=RUN TRACE_OLD_CONFIG_DIR=DIR TRACE_NEW_BUILD=DIR \
    TOOL_THREADS=4

``make trace-setup-case trace-ir-case`` give each trace a bad input, and both refused theirs.

Setup margin
------------

Cause
~~~~~

The margin fell because the product registers of plane setup lost 26.8 ps, and the clock tree had no
part in it. In release 1.0.1 the worst flop was ``u_cmd_decoder.start_waiting``, fed from
``s_cmd_tvalid``, and the product registers kept 66.6 ps and more. In release 1.1 that input path
gained 21.7 ps, because a hold buffer of 40.7 ps and an input buffer left it, and
``u_plane_setup.product[36]`` became the worst flop.

On the path from ``u_plane_setup.term[1]`` to ``product[36]`` the cell delay grew by 28.1 ps. Of the
21 cells that this path has in both releases, 14 had been taken to a higher threshold or a smaller
drive (``FAx1`` from SLVT to LVT, ``AO331x2`` to ``AO331x1``, ``OR5x2`` to ``OR5x1``), and one was
sized up (``_39486_``, which drives 27 loads in 1.1, where a slew buffer took over part of them in
1.0.1). The worst path of release 1.1 starts at ``axis[1]``, whose SDFHx4 drives 42 loads and takes
81.9 ps against 62.1 ps.

The cells follow the repairs of the layout flow. The repair after the clock tree sizes every cell for
slack and area together, so in both releases it took the 874 cells of the product registers' cone
that synthesis named towards LVT and smaller drives. In release 1.0.1 the repair after global route
then met 773 failing endpoints (worst -205 ps), after the same stage had added 12,947 buffers, most
of them the layout tool's noise cures on 10,395 nets. It resized 11,990 cells, 7,353 of them by
threshold, and took the cone back from 66 to 143 SLVT cells. In release 1.1, with the cures off, that
repair met 466 failing endpoints (worst -141 ps) and resized 2,516 cells, 1,389 by threshold, and the
cone kept 51 SLVT cells. The margin of 1.0.1 at these registers thus came from that repair, whether or
not their own paths failed at that point. The repair lines of both route stages are in
tools/README.rst, section *Repair after global route in releases 1.0.1 and 1.1*.

Figures
~~~~~~~

These are from ``make trace-setup`` at commit 93cdfc6, in OpenROAD's sta at SS in the functional
mode, with the top's final netlist and SPEF. Release 1.1 took its hand-off view. Release 1.0.1 took the
slow view of its views stage ``50eabc5f7d46``, because its build folder no longer holds the hand-off
view, and the traced paths do not pass the partition. sta reads 0.5 to 0.8 ps more slack than the
layout tool's timer, which ``make flat-timing`` runs (56.1 for 55.6 ps, 46.6 for 45.8 ps).

.. code-block:: text

   setup-trace: endpoint u_plane_setup.product[36]$_DFF_P_/D, worst slack 73.34 ps in 1.0.1 from
     u_plane_setup.term[1]$_DFFE_PP_, 46.59 ps in 1.1 from u_plane_setup.axis[1]$_DFFE_PP_
   setup-trace: path u_plane_setup.term[1]$_DFFE_PP_ to u_plane_setup.product[36]$_DFF_P_/D
     part (ps)                              1.0.1       1.1    change
     slack                                  73.34     61.08    -12.26
     launch clock latency                  467.95    468.22     -0.27
     cell delay, data path                 783.94    812.02    -28.08
     wire delay, data path                   8.17      5.50     +2.67
     capture clock latency                 410.10    407.42     -2.68
     reconvergence credit                   38.94     43.46     +4.52
     library setup time                     30.33     18.75    +11.58

Each change is the effect on the slack. The clock parts add up to +1.6 ps on this path and +0.3 ps on
the one from ``axis[1]``. The sixth delay buffer at the root of the core tree delays launch and capture
alike and is credited back as common path. The tree and the scan order by leaf hung both flops on
other leaves (``term[1]`` on ``clkbuf_leaf_47__08265_`` for ``clkbuf_leaf_78__08265_``, ``product[36]``
on ``clkbuf_leaf_57__08265_`` for ``clkbuf_leaf_45__08265_``), which moved their latencies by less
than 3 ps. The wires of the path lost 2.7 ps of delay. The setup time fell because the data arrive
falling in 1.1 and rising in 1.0.1.

=========================================================  ============  ============
Figure                                                     1.0.1         1.1
=========================================================  ============  ============
Worst flop input apart from the lockups (sta)              56.11 ps      46.59 ps
``s_cmd_tvalid`` to ``start_waiting``                      56.11 ps      77.85 ps
``term[1]`` to ``product[36]``                             73.34 ps      61.08 ps
``axis[1]`` to ``product[36]``                             85.19 ps      46.59 ps
Cone cells at SLVT after placement, tree and route         88, 66, 143   139, 53, 51
Mean drive of the cone cells after the route               1.18          1.14
Cells resized by the repair after global route             11,990        2,516
=========================================================  ============  ============

IR sum
------

Cause
~~~~~

The rise is local. Neither the power, the peak factor, the grid nor the spare cells changed enough to
give it. The top's power fell from 168.36 to 165.20 mW, mostly in its buffers and inverters (14.85 to
11.20 mW), and P_peak / P_measured is 1.254 in both releases. Both tops have the same feed points, and
their grids read 1.12% on VDD and 1.13% on VSS in the floorplan's IR stage. The 432 spare and tie
cells of the top draw 0.06 uW. Of the sum's rise, the top's own drop gives +0.337 points on VDD and
+0.115 on VSS, and the partition's gives -0.007 and +0.139.

At the top, the worst cells in both releases stand at the west ends of the rows east of the staging
SRAM stack, which start at x = 142.2 um. In release 1.0.1 the worst was at (142.5, 73.7) um, beside
the south SRAM, where the tree buffer ``clkbuf_0__08389_`` and the slew buffers of the repair with
cures drew 121 uW within 3 um. In release 1.1 that point drops 4.85 mV. The new worst point is on the
die's centre line at (142.7, 129.3) um, where the clock leaf ``clkbuf_leaf_14__08265_`` (BUFx12,
26.8 uW, driving six clock gates) stands next to its row's end cap. That one buffer gives 6.1 of the
10.7 mV that the split computes there on VDD, and 5.9 of 10.1 mV on VSS. Release 1.0.1 had no clock
cell within 2 um of that point. Within 10 um the power also doubled, to 0.67 mW. Release 1.1 fences
the output FIFO's read side at the east channel's mouth (163 cells of the output merge lie within
10 um), and the pixel clock multiplexer, which stood at (141.9, 35.6) um in 1.0.1, now stands beside
that fence with its eleven delay buffers and two pixel leaves. On VSS the worst point of 1.0.1 was
u_part0's terminal, whose drop stays at 9.3 mV, and the new spot rises above it.

In the partition, VSS rose from 1.70 to 2.48 mV at the bank clock buffers. The tree's leaf
``clkbuf_leaf_49_clk`` (14.2 uW) now stands on the row above ``bank_clock_buffer_0`` and shares its
VSS rail at y = 65.88 um, at the row end beside the banks. In release 1.0.1 the nearest leaf there,
``clkbuf_leaf_69_clk``, used the rail at y = 65.34 um. The four clock cells within 3 um draw about
75 uW in both releases, and the drop that they give at ``bank_clock_buffer_0`` rose from 1.92 to
2.69 mV in the split. The
tree hook spreads the bank clock buffers but not the tree's own leaves. VDD in the partition is
unchanged (1.88 and 1.84 mV).

Figures
~~~~~~~

The split comes from ``make trace-ir`` at commit ddfbf46, with the near cells within 10 um of the
top's worst point and again with ``TRACE_IR_RADIUS=2``, and within 3 um in the partition. Because the
static network is linear, each group of load is solved alone in the layout tool and the groups add
up to the whole. At these points that network reads from 40% less to 11% more than sign-off's, as the
located partition current also found a network that drops less (doc/power.rst, section *Partition
current at its pins*), so only the shares are carried over. Release 1.1's sign-off folders of its
release run were read as they are. Release 1.0.1's build folder holds no sign-off runs, so both
levels were run again with ``signoff run ... --only power,ir`` from a checkout of tag v1.0.1, on
copies of its final views. The top's configuration included signoff/mpr_top.toml and gave each
partition 31.2936 mW in ``power.macro_mw``, the figure of the partition's own run in runs/signoff.csv.
Both runs gave the recorded figures again: 168.36 mW, 1.4051% and 1.3327% at the top, and 31.294 mW,
0.26871% and 0.24329% in the partition.

.. code-block:: text

   ir-trace: VDD at the worst point of 1.1, clkbuf_leaf_14__08265_ (142.722, 129.33), drop in mV
     group                        1.0.1       1.1    change
     partitions                   0.679     0.674    -0.005
     SRAMs                        0.813     0.820    +0.007
     clock cells near             0.000     6.128    +6.128
     clock cells elsewhere        0.272     0.404    +0.132
     other cells near             0.747     0.557    -0.190
     other cells elsewhere        0.792     2.108    +1.316
     sum of the groups            3.303    10.691    +7.388
     sign-off                     5.103    11.720    +6.617

==============================================  ==================  ==================
Figure                                          1.0.1               1.1
==============================================  ==================  ==================
Top drop, VDD (sign-off)                        1.405%, 9.84 mV     1.674%, 11.72 mV
Top drop, VSS (sign-off)                        1.333%, 9.33 mV     1.425%, 9.97 mV
Top drop at (142.7, 129.3) um, VDD              5.10 mV             11.72 mV
Top drop at (142.5, 73.7) um, VDD               9.84 mV             4.85 mV
Top cells within 10 um of (142.7, 129.3) um     0.33 mW             0.67 mW
Partition drop, VSS (sign-off)                  0.243%, 1.70 mV     0.354%, 2.48 mV
Top and partition power                         168.36, 31.29 mW    165.20, 31.33 mW
IR sum, func, VDD and VSS                       2.098%, 1.975%      2.429%, 2.229%
==============================================  ==================  ==================

Not checked
-----------

- The timing of the product paths after global route in release 1.0.1 was not repeated, so it is
  not known whether they failed there or were only resized with their neighbours.
- Why the tree builder placed ``clkbuf_leaf_14__08265_`` and ``clkbuf_leaf_49_clk`` where they
  stand was not traced.
- Only the functional mode at SS and the functional IR runs were traced. Capture, FF and shift were
  not, and neither was the located sum of ``make ir-located``, whose VSS figure rose from 2.45% to
  2.57%.
- No fix was tried. Sizing the product cone again after the route, and keeping clock buffers off the
  first sites of the rows beside the SRAM stack and off the bank clock buffers' rails, are the ones
  that these findings suggest.
