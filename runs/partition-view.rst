Partition timing view
=====================

Release 1.0 handed off a partition Liberty view that was up to 25.9 ps more optimistic on hold than
flat timing at the partition inputs. This record gives the cause, the corrected view, the reading of
the lockup inputs, the top's real setup margin and the attempt to rebuild the top against the
corrected view. Run names are stage folders under ``build/``. The figures are from the sessions of
``make abstract-timing`` and ``make flat-timing`` on partition final a5d7d33bbb4f and top final
a4f4d29cd5fd, which the release run of 1.0.1 repeated.

Derates and margins
-------------------

The 1.0 view was written from the partition's functional constraints with the derates taken out, on
the reasoning that the top derates the view as one of its cells. The top's ``set_timing_derate
-cell_delay`` does reach the view's delay arcs, but not its setup and hold checks, and those checks
hold the partition's own clock tree and input paths. Flat timing derates those paths by 5%, so the
view was optimistic by about 5% of them at every input.

The timer applies a session's derates to the model's checks and leaves its delay arcs as they are.
With the derates kept (flow/mpr_part/handoff_views.tcl), a hold check of fill_data[148] at SS rose
from 128.4 to 145.3 ps and the matching setup check from -95.6 to -79.4 ps, while every delay arc
stayed the same. The comparison then showed one more cause:

.. code-block:: text

   abstract-timing: func slow hold, largest difference +8.1 ps hold at u_part1/fill_data[54] (func slow, abstract 547.0 ps, flat 538.9 ps)
   abstract-timing: func slow setup, largest difference -9.0 ps setup at u_part1/fill_data[54] (func slow, abstract 131.9 ps, flat 140.9 ps)

Both readings share the path up to the top's last buffer, load_slew19232. Flat timing then gives
36.6 ps through that buffer and 16.8 ps of wire to u_part1/input550 (slew 71.8 ps), where the view
gives 43.8 ps and 1.3 ps to a lumped pin capacitance. The model holds the wire behind the pin inside
its check, so the data reads about 8 ps later in the view, which is pessimistic for setup and
optimistic for hold. view_margin.py therefore adds 9 ps to every hold check and 1 ps to every setup
check of the hand-off view.

=====================================  =====================  =====================  ==================
View                                   Inputs, setup          Inputs, hold           Outputs
=====================================  =====================  =====================  ==================
Release 1.0 (no derates, no margin)    +3.6 to +18.9 ps       +8.7 to +25.9 ps       -1.1 to +0.4 ps
Derates kept, no margin                -9.0 to +0.2 ps        -0.2 to +8.1 ps        -1.1 to +0.4 ps
Derates kept, margins 1 and 9 ps       -10.0 to -0.8 ps       -9.2 to -0.9 ps        -1.1 to +0.4 ps
=====================================  =====================  =====================  ==================

The figures are view minus flat slack over every partition pin at SS, TT and FF in func, shift and
capture. The first two rows leave out the scan pins, the last includes them (-9.1 to +0.2 ps). A
positive figure is optimism. ``make abstract-timing`` now fails above +1 ps, and
``make abstract-timing-case`` shows it refusing the 1.0 slow view with 2,680 findings in func at SS.

Lockup inputs
-------------

The session with the partition view read a shift hold of about -112 ps at the 32 lockup inputs,
where flat timing read +293 ps and the sign-off passed them. The port budgets count from the register
nearest the clock's mean arrival, and in this timer that mean takes edge-triggered registers only.
With the view in place scan_clk_pK reaches nothing but the lockup latches and the view, so its ports
counted from the clock edge at the port. Over the partition netlist it reaches the partition's flops:

.. code-block:: text

   budget: shift slow abstract scan_clk_p0 counted from none, the port edge, mean arrival 0.0 ps
   budget: shift slow flat scan_clk_p0 counted from u_part0/shadow_u[54]$_SDFFE_PP0P_/CLK, mean arrival 435.7 ps

The sign-off counts latches too, and so counts these ports from the lockups' clock pin. Both
readings of the comparison now count each partition's scan ports from the same register, the lockups'
clock pin in shift, and read the same hold at the lockup inputs:

========================  ======================  ======================
Shift, lockup inputs      Before (view / flat)    After (view / flat)
========================  ======================  ======================
SS                        -112.1 / +293.0 ps      +74.9 / +74.9 ps
FF                        -101.7 / +139.7 ps      +22.4 / +22.4 ps
========================  ======================  ======================

Setup margin of the top
-----------------------

The top's setup figure is 0 ps in func and capture at every corner, in the sign-off and in flat
timing, because an idle partition scan input arrives while its lockup is open and borrows through it.
``make flat-timing`` now gives the margin apart from that, at SS:

.. code-block:: text

   margin: func slow setup 23.2 ps at flop and SRAM inputs, at u_part0/u_trilinear.out_sample[3]$_DFF_P_/D
   margin: func slow setup 90.2 ps at the partition pins, at u_part1/input392/A
   margin: func slow largest time borrowed at a lockup 897.9 ps, at u_scan_lockup0.g_bit[2].u_latch/D
   margin: func slow setup 228.3 ps on the paths on from the lockups, worst through u_scan_lockup0.g_bit[6].u_latch/Q to u_part0/cfg_data_in[21]$_DFF_P_/SI
   margin: func slow view setup 55.6 ps at flop and SRAM inputs, at u_cmd_decoder.start_waiting$_SDFFE_PP0P_/D
   margin: func slow view setup 87.9 ps at the partition pins, at u_part1/fill_data[142]

Capture gives the same figures. The flat figure at the flops is a path inside a partition, whose own
sign-off reads +28.5 ps; with the views the worst flop of the top's own logic has 55.6 ps.

Rebuilding the top
------------------

The top's back end reads the partition views in its placement, tree and repair stages. A rebuild
against the corrected views (route 9e01d82f98b2) placed 1,183 hold buffers after the tree, against
1,069 in the released top, and its global route overflow rose from 501 to 1,067 tracks, with the
fullest tile at 110% (M3 at 90, 130 um, in the west spine column beside the centre-line strip) against
99%. Detailed routing left 31 violations in that tile. An ECO that destroyed the wires of the 27 nets
named in them and routed them again left 15, and the router reported that the count fell too slowly
to reach 0:

.. code-block:: text

   [WARNING DRT-9910] 15 violations are left after 7 rounds; this call does not close the route.

The released top, signed off with the corrected views, keeps its figures: hold +12.2 ps at FF and
+37.0 ps at SS, setup met in every mode and corner. It was therefore neither repaired nor rebuilt, and
its back end read the layout views written as for release 1.0, so that a clean build of tag v1.0.1
reproduces it. A rebuild against the corrected views needed room in the west spine column first. That
rebuild and its ECO script were not kept in the flow. Release 1.1 builds the top from the hand-off
views.
