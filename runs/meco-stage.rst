Metal-only ECO stage
====================

``make meco`` builds release 1.2's layout from release 1.1's routed and filled top (final
68f8386349fe). It sources the netlist edits, checks the clock path of each spare flop, splices the flop
into a chain of its own leaf, relays long new wire through spare BUFx4 cells, times the new scan links in
shift at FF, routes the changed nets with double spacing, runs the crosstalk estimate and writes the
final database, GDS, netlist, extraction and hand-off views into ``build/mpr_top_meco``.

The edits of release 1.2 were not in the repository yet, so the stage was developed and run with the
trial edit in ``tests/cases/meco/trial_edit.tcl``. Spare ``spare_2_nand2_a`` reads the QN nets of
``u_plane_setup.step_u[1][24]`` and ``u_output_merge.row_left[3]``, the second 31 um north of it, and
drives the D pin of ``spare_2_sdfh_a``, which hangs on ``clknet_leaf_39__08265_`` in plane setup. Its
runs went into ``build/tests/meco_trial`` with
``make meco MECO_EDITS=tests/cases/meco/trial_edit.tcl MECO_DIR=build/tests/meco_trial`` at four
threads, so they left ``build/mpr_top_meco`` alone.

Route around the other nets
---------------------------

The first route was the method of the top's own ECO stage: an incremental global route, the wires of the
changed nets destroyed, then the detailed router. It ran in sessions by hand on an earlier form of the
trial edit, with both NAND inputs in plane setup and the flop spliced by hand, which changed eight nets.
The detailed router moved neighbours of the changed nets to make way, counted as other nets whose wire
length or element count changed:

=========================================================================  ==================
Route of the eight changed nets                                            Other nets changed
=========================================================================  ==================
Double spacing on every changed net                                        32
Double spacing on the four nets that are new or lost a pin                 6
No spacing rule                                                            1
Double spacing on every changed net, every other net held as special       0
=========================================================================  ==================

In the second route the four nets that only gained a pin kept their wires as a start. In the first
the wire of ``_00201_``, for example, went from 8.316 um in 84 elements to 8.306 um in 104. Holding
the other nets as special for the route left every wire of release 1.1 as it was and still routed the
eight nets with no router violation, no antenna violation and a clean ``drt::check_drc``. The route step
now does that, gives every changed net double spacing, and fails when any other net's wire changed.

Relay of new wire
-----------------

The first relay rule measured the whole changed net. On the first ``make meco`` run of the trial edit
(edit 00913afdb1f8) it relayed the scan enable net, whose pins span 150.9 um, because the spare flop's
SE pin widened its box by 0.1 um:

.. code-block:: text

   meco: relay: _03605_ spans 39.3 um, its new loads move behind spare_5_buf_a on meco_relay_1, now 21.2 and 18.4 um
   meco: relay: scan_enable_level0_12_net spans 150.9 um, its new loads move behind spare_2_buf_a on meco_relay_2, now 150.8 and 1.9 um

The rule now measures only the new part of a net, from the nearest pin that the net kept (or its
driver, for a new net) to the loads that the edits added. The trial edit then relays the far input
alone, which is the wire that an x1 spare cannot hold:

.. code-block:: text

   meco: relay: the new part of _03605_ spans 36.8 um, its loads move behind spare_5_buf_a on meco_relay_1, now 18.6 and 18.4 um

Shift hold of the top
---------------------

Timed in the shift mode alone, the top's worst hold at FF was -102.5 ps in the shift step of the
first run, and a session by hand on release 1.1's final database read -102.2 ps at the D pins of
``u_scan_lockup3``. There the partitions' scan inputs are timed from their ports, without the input
delays referenced to the lockups' clock that the top's back-end scripts add. The stage therefore prints the worst hold of the
new links beside that of the top's own stagger group (12.3 ps), and leaves the partitions' groups to
sign-off.

Results
-------

The last run of the trial edit is commit 365706d with stage keys edit 5d582a3a8b8f, shift b8de9ddd2656,
route d79662080896, coupling 346fb6b311b6, final 88d202adf7aa and views 7c7e6b54cc65. The whole stage
took 1 min 50 s, of which the detailed route of the ten changed nets took 3.3 s. The run of commit
3afe711 before it gave the same figures.

.. code-block:: text

   meco: scan: spare_2_sdfh_a between u_plane_setup.step_n[1][20]$_SDFFE_PP0P_ and u_plane_setup.step_u[1][22]$_SDFFE_PP0P_, enable scan_enable_level0_12_net
   meco: shift fast worst hold 19.3 ps over 2 new links, 12.3 ps in the top's own stagger group
   meco: route: 10 nets routed, 0 router violations, 0 antenna violations, 0 other nets changed their wires
   coupling: PASS mpr_top, worst 27.0% of the supply
   meco: nets rerouted 10, 3 of them new
   meco: PASS, only wires and spare connections changed

==================================================  ======================  ======================
Figure                                              Release 1.1 final       Trial ECO final
==================================================  ======================  ======================
Setup WNS, SS and FF                                -0.0, -0.0 ps           -0.0, -0.0 ps
Hold WNS, SS and FF                                 36.6, 13.5 ps           36.6, 13.5 ps
Setup and hold through the changed nets, SS         none                    145.8, 55.9 ps
Setup and hold through the changed nets, FF         none                    512.1, 19.4 ps
Shift hold of the new links, FF                     none                    19.4, 31.6 ps
Slew at the spare flop's clock pin, SS and FF       none                    35.2, 23.6 ps
Router violations, antenna violations               0, 0                    0, 0
Nets over the crosstalk bound, worst glitch         0, 27.0%                0, 27.0%
Cells added, removed, moved, resized                none                    0, 0, 0, 0
Spare cells used                                    0 of 360                3 of 360
Detailed route wire on M2 to M7                     423,115 um              423,159 um
==================================================  ======================  ======================

The slack figures come from the final stage's reports and its timing of the changed paths on the ECO's
own extraction. The slew at the spare flop's clock pin equals the largest at the leaf's other sinks at
both corners. Before routing, on placement estimates for the changed nets, the links held 19.3 and
32.1 ps and the changed paths differed from the extracted figures by at most 1.1 ps.

Two branches of the stage ran once each on the trial edit, in folders since removed. With
``MECO_HOLD_MARGIN_PS=25`` (shift c7117cdc149a) the link into ``u_plane_setup.step_u[1][22]`` held
19.3 ps and took ``spare_2_buf_a`` in front, which raised it to 36.2 ps before routing and 36.5 ps on
the extraction, and the eleven changed nets routed clean. With ``COUPLING_BOUND=0.26`` (coupling
962e96d0c2a0) the estimate found 51 unchanged nets over the bound, the ten changed nets took four and
then six times the minimum spacing and routed clean each time, and the stage stopped once they had the
widest spacing, as it must.

``make meco-case`` refuses the trial edit with the flop moved behind a clock gate:

.. code-block:: text

   meco: FAIL clock: spare_2_sdfh_a hangs on clknet_0__08319_ behind clock gate clockgate$_17 (ICGx1_ASAP7_75t_R), so it would miss every edge while that gate is closed
   meco-case: PASS, the stage refused the spare flop behind clockgate$_17

What was not run
----------------

The stage has not run on release 1.2's own edits, which are not in the repository yet, so
``make meco`` stops with ``meco: flow/mpr_top_meco/edits.tcl is missing``. No sign-off, scan shift
simulation, chain description or equivalence check ran on the trial layout, which is not a release.
