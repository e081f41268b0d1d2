Metal-only ECO stage
====================

This record is release 1.2's. The stage, its scripts and its cases stay at that release's commit
(tag v1.2), and release 2.0, a new layout, has no such stage.

``make meco`` builds release 1.2's layout from release 1.1's routed and filled top (final
68f8386349fe). It sources the netlist edits of ``flow/mpr_top_meco/edits.tcl``, checks the clock path
of each spare flop, splices the flop into a chain of its own leaf, relays long new wire through spare
BUFx4 cells, times the new scan links in shift at FF, routes the changed nets with double spacing, runs
the crosstalk estimate and writes the final database, GDS, netlist, extraction and hand-off views into
``build/mpr_top_meco``. Its start is a copy of release 1.1's final database with the same SHA-256
(``2ac87341d4c4f744...``).

Before the edits were in the repository, the stage was developed with the trial edit in
``tests/cases/meco/trial_edit.tcl``: spare ``spare_2_nand2_a`` reads the QN nets of
``u_plane_setup.step_u[1][24]`` and ``u_output_merge.row_left[3]``, the second 31 um north of it, and
drives the D pin of ``spare_2_sdfh_a`` on ``clknet_leaf_39__08265_``. Its runs went into
``build/tests/meco_trial`` with
``make meco MECO_EDITS=tests/cases/meco/trial_edit.tcl MECO_DIR=build/tests/meco_trial``.
Every run here used four threads.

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

The relay rule changed twice. The first measured the whole changed net, and on the first
``make meco`` run of the trial edit (edit 00913afdb1f8) it relayed the scan enable net, whose pins span
150.9 um, because the spare flop's SE pin widened its box by 0.1 um:

.. code-block:: text

   meco: relay: scan_enable_level0_12_net spans 150.9 um, its new loads move behind spare_2_buf_a on meco_relay_2, now 150.8 and 1.9 um

The second measured the new part of a net from the centre of its added loads and took the free BUFx4
nearest the middle. On release 1.2's edits (commit 5ead15d, edit d149e3c7f8cd, since removed) it sent the
loads of ``not_decided`` in plane setup and in cluster 13 through one buffer, and took buffers off the
way of ``meco_invalidate_relay``, which grew from 57.6 um to 53.1 and 39.9 um:

.. code-block:: text

   meco: relay: the new part of _21567_ spans 61.1 um, its loads move behind spare_13_buf_a on meco_relay_1, now 18.5 and 53.3 um
   meco: relay: the new part of meco_invalidate_relay spans 57.6 um, its loads move behind spare_8_buf_a on meco_relay_2, now 53.1 and 39.9 um

The rule now takes each far added load on its own, from the nearest pin that its net kept, and accepts
a buffer only where it adds at most a tenth to that reach. A net that the edits already drive from a
spare BUFx4 is a relay and is left to the crosstalk estimate, whose rule drivers give BUFx4 a longest
wire of 65 um (``make coupling-top`` on release 1.1). The trial edit still relays its far input
(36.8 um, then 18.6 and 18.4 um through ``spare_5_buf_a``), and release 1.2's edits need no relay of the
stage's own:

.. code-block:: text

   meco: relay: the new branch of meco_axi_reset_n_relay2 spans 35.1 um behind spare_19_buf_a, a relay already
   meco: relay: the new branch of meco_invalidate_relay spans 57.6 um behind spare_11_buf_a, a relay already

Shift hold of the top
---------------------

Timed in the shift mode alone, the top's worst hold at FF was -102.5 ps in the shift step of the
first trial run, and a session by hand on release 1.1's final database read -102.2 ps at the D pins of
``u_scan_lockup3``. There the partitions' scan inputs are timed from their ports, without the input
delays referenced to the lockups' clock that the top's back-end scripts add. The stage therefore prints
the worst hold of the new links beside that of the top's own stagger group (12.3 ps) and leaves the
partitions' groups to sign-off.

Results
-------

The run of release 1.2's edits is commit 9750db4 with stage keys edit ca16e563c208, shift 19637bef4a73,
route 73a1f325f1ae, coupling b226fbf8ba2b, final 6ca0cf6250d7 and views 3ad23a2f8322. The whole stage
took 1 min 58 s, of which the detailed route of the 69 changed nets took 16 s.

.. code-block:: text

   meco: clock: spare_5_sdfh_a on leaf clknet_leaf_47__08265_, 11 stages from u_clock_reset.u_core_clock_mux.u_mux with no clock gate
   meco: clock: spare_13_sdfh_a on leaf clknet_leaf_88__08265_, 11 stages from u_clock_reset.u_core_clock_mux.u_mux with no clock gate
   meco: scan: spare_5_sdfh_a between u_plane_setup.step_n[1][5]$_SDFFE_PP0P_ and u_plane_setup.step_n[1][3]$_SDFFE_PP0P_, enable scan_enable_level0_14_net
   meco: scan: spare_5_sdfh_b between u_plane_setup.step_n[1][3]$_SDFFE_PP0P_ and u_plane_setup.step_n[1][2]$_SDFFE_PP0P_, enable scan_enable_level0_14_net
   meco: scan: spare_13_sdfh_a between u_output_merge.u_fifo.entries[3][54]$_DFFE_PP_ and u_output_merge.u_fifo.entries[3][6]$_DFFE_PP_, enable scan_enable_level0_45_net
   meco: shift: 0 links delayed
   meco: route: 69 nets routed, 0 router violations, 0 antenna violations, 0 other nets changed their wires
   coupling: PASS mpr_top, worst 27.0% of the supply
   meco: nets rerouted 69, 31 of them new
   meco: PASS, only wires and spare connections changed

==================================================  ======================  ======================
Figure                                              Release 1.1 final       Release 1.2 ECO final
==================================================  ======================  ======================
Setup WNS, SS and FF                                -0.0, -0.0 ps           -0.0, -0.0 ps
Hold WNS, SS and FF                                 36.6, 13.5 ps           36.6, 13.5 ps
Setup through the changed nets, SS and FF           none                    72.4, 458.5 ps
Hold through the changed nets, SS and FF            none                    78.7, 29.4 ps
Worst shift hold of the 6 new links, FF             none                    29.4 ps
Slew at the spare flops' clock pins, SS             none                    35.7 to 37.3 ps
Core flops on the tree, insertion spread at SS      7,506, 453.9-509.4 ps   7,509, 453.9-509.4 ps
Router violations, antenna violations, open nets    0, 0, 0                 0, 0, 0
Nets over the crosstalk bound, worst glitch         0, 27.0%                0, 27.0%
Cells added, removed, moved, resized                none                    0, 0, 0, 0
Spare cells used, of them flops and BUFx4           0 of 360                31 of 360, 3 and 8
Detailed route wire on M2 to M7                     423,115 um              423,835 um
==================================================  ======================  ======================

The slack, slew and tree figures come from the final stage's reports and its timing of the changed paths
on the ECO's own extraction. Every spare flop's clock pin sees a slew below the largest at the other
sinks of its leaf, at both corners. Before routing, on placement estimates for the changed nets, the new
links held 26.7 ps at worst, and the worst setup through the changed nets was 75.4 ps at SS and
498.9 ps at FF, on other endpoints. On the extraction the worst setup path at both corners runs from
the interconnect reset's synchronizer through the four relays of the edits into ``spare_13_sdfh_a``.
The worst crosstalk net is ``net5189`` as in release 1.1.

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

No sign-off, flat timing, scan shift or reset simulation, chain description or equivalence check has
run on the ECO's layout yet. The shift hold of the partitions' own groups and the port budgets are
left to the sign-off configuration of the ECO, and the crosstalk figure here is the stage's own run
of the estimate, not ``make coupling-top`` on the hand-off files.
