Placement trial of the parity-protected derivative
==================================================

The trial placed both levels of the derivative's RTL at the 1.2 GHz grade's clk of 0.830 ns with 24.9 ps
of setup uncertainty, 5% OCV, scan flops swapped in and stitched, clock gates and the port budgets of
release 2.0, on the floorplans of *Floorplan of the parity-protected derivative*. The top was placed with
the hand-off views of the derivative's routed partition, since its flow takes no view of a placed one.
Placed timing is read at SS with ideal clocks by ``make ENGINE=parity path-classes``, which counts every
endpoint within 250 ps of failing in the class of its worst path. The derivative adds four classes ahead
of release 2.0's, because its checkers load the same SRAM outputs as the crossbar and the staging output
register:

- the error ports: evt_parity, err_bank, err_staging and the registers behind them
- the bank parity check: the 16 group flags registered beside the crossbar register, their reduction in
  the x-lerp cycle and the tag invalidation
- the staging parity check: the 32 byte flags registered with the staging output register and their
  reduction before the centre-line register
- parity generation at the bank writes (bits 32 and 33 of each bank word) and at the staging writes (the
  parity SRAMs' write data)

Placed partition
----------------

No endpoint of the placed partition fails. The checker's own paths keep between 67 and 155 ps:

.. code-block:: text

   path-classes: part, 1479 endpoints listed, 0 failing
   path-classes: part parity error ports: 0 failing of 2, worst 126.3 ps (parity_event$_SDFF_PP0_/QN -> evt_parity)
   path-classes: part bank parity check: 0 failing of 63, worst 67.3 ps (u_tags.stage_brick[2]$_DFF_P_/QN -> u_tags.g_parity.reported[19]$_SDFFE_PP0P_/D)
   path-classes: part parity generation: 0 failing of 16, worst 102.9 ps (inject_armed$_SDFFE_PP0P_/QN -> u_cache.g_bank[0].u_bank.u_macro/wd_in[33])
   path-classes: part partition pins: 0 failing of 381, worst 99.4 ps (miss_brick[22]$_SDFFE_PP0P_/QN -> miss_brick[22])
   path-classes: part SRAM outputs: 0 failing of 42, worst 130.3 ps (u_cache.g_bank[7].u_bank.u_macro/rd_out[2] -> u_cache.voxel[50]$_DFF_P_/D)
   path-classes: part corner crossbar: 0 failing of 22, worst 129.1 ps (u_cache.data_lane[19]$_DFF_P_/QN -> u_cache.voxel[35]$_DFF_P_/D)
   path-classes: part wake-up: 0 failing of 129, worst 66.7 ps (u_window.woken[0]$_SDFF_PP0_/QN -> u_window.pick_delay[0]$_DFF_P_/D)
   path-classes: part fill bus: 0 failing of 7, worst 134.6 ps (fill_valid_in$_DFF_P_/QN -> u_tags.g_count[15].vacant$_SDFF_PP1_/D)
   path-classes: part others: 0 failing of 817, worst 44.5 ps (u_stepper.sample_point[48]$_DFF_P_/QN -> u_tags.stage_brick[14]$_DFF_P_/D)

The worst read through a bank into a group flag is ``u_cache.g_bank[4].u_bank.u_macro/rd_out[6] ->
u_cache.g_check.group_flags[8]`` at +154.9 ps, so registering the flags beside the crossbar register and
reducing them a cycle later keeps the checker out of the crossbar's cycle, as design review P6 asked. The
bank check's worst path is the invalidation's compare of the stage's brick with the entry's, not the
flags. The setup repairs placed 10.9% of the partition's cells in SLVT, against 10.0% for release 2.0's
placed partition.

Placed top
----------

Two endpoints of the placed top fail, both in the partition pins class:

.. code-block:: text

   path-classes: top, 4129 endpoints listed, 2 failing
   path-classes: top parity error ports: 0 failing of 5, worst 211.0 ps (staging_errors$_SDFF_PP0_/QN -> err_staging)
   path-classes: top staging parity check: 0 failing of 33, worst 51.7 ps (u_staging.read_macro_q$_DFF_P_/QN -> u_staging.read_flags[28]$_DFFE_PP_/D)
   path-classes: top parity generation: 0 failing of 59, worst 75.7 ps (u_staging.g_queue[0].head_data_q[126]$_DFFE_PP_/QN -> u_staging.g_macro[0].g_parity.u_parity.u_macro/wd_in[15])
   path-classes: top partition pins: 2 failing of 453, worst -11.3 ps (u_scan_lockup1.g_bit[2].u_latch/Q -> u_part1/scan_in[2])
   path-classes: top fill bus: 0 failing of 1763, worst 61.9 ps (u_miss_arbiter.slot_ready[29]$_SDFF_PP0_/QN -> u_fill_bus.take_slot[3]$_DFFE_PP_/D)
   path-classes: top plane setup product: 0 failing of 368, worst 23.8 ps (u_plane_setup.cfg_index[3]$_DFFE_PP_/QN -> u_plane_setup.part_cfg_data[22]$_DFF_P_/D)
   path-classes: top scan lockup latches: 0 failing of 32, worst 35.2 ps (scan_in_p0[1] -> u_scan_lockup0.g_bit[1].u_latch/D)
   path-classes: top others: 0 failing of 1416, worst 23.7 ps (u_axi_reader.ar_block_q[8]$_DFFE_PP_/QN -> m_axi_araddr[17])

The failing paths run from two of u_part1's scan lockup latches to its scan inputs, -11.3 ps to
``scan_in[2]`` and -5.1 ps to ``scan_in[3]``. Placement put these latches beside the scan ports on the south
edge, at (131.4, 20.5) um, while u_part1's scan inputs stand on its pin edge at about (163.9, 233.9) um,
about 246 um of wire away. The derivative's die is 9.3 um wider and 7.6 um taller than release 2.0's,
whose placed top keeps +3.5 ps on the same kind of path (``u_scan_lockup0.g_bit[4].u_latch/Q ->
u_part0/scan_in[4]``). The lockups are latches that borrow, and the top's
clock tree stage moves each partition's lockups beside its scan inputs and clocks them from its trunk
before any routing, so these two paths are an artefact of placement rather than a class that needs a
cut. They were not timed after the tree.

The staging check's worst path is the select of the read macro into the byte flags, +51.7 ps, the
tightest of the parity classes, while the flags' reduction into ``u_fill_bus.fill_error`` keeps
+160.2 ps. No endpoint's worst path starts at a parity SRAM's read data, and the staging SRAMs' read data
reach the flags with +133.5 ps or more.
5.9% of the top's placed cells are SLVT, against 5.6% for release 2.0's placed top.

Outcome
-------

``make path-classes`` on release 2.0's placed levels, which this build reproduces, gives the figures in
parentheses. Classes that the base engine lacks are marked with a dash.

====================================  ========================  ========================
Placed at SS, ideal clocks            Partition                 Top
====================================  ========================  ========================
Failing endpoints                     0 (0)                     2 (0), partition pins
Worst setup slack                     +44.5 ps (+23.4 ps)       -11.3 ps (+3.5 ps)
Parity error ports                    +126.3 ps (-)             +211.0 ps (-)
Bank parity check                     +67.3 ps (-)              none
Staging parity check                  none                      +51.7 ps (-)
Parity generation                     +102.9 ps (-)             +75.7 ps (-)
SRAM outputs                          +130.3 ps (+144.1 ps)     none (none)
Corner crossbar                       +129.1 ps (+146.6 ps)     none
Wake-up                               +66.7 ps (+90.7 ps)       none
Fill bus                              +134.6 ps (+93.6 ps)      +61.9 ps (+66.2 ps)
Plane setup product                   none                      +23.8 ps (+26.6 ps)
Placed cells, taps and macros apart   21,702 (20,819)           32,334 (29,935)
SLVT share of those cells             10.9% (10.0%)             5.9% (5.6%)
====================================  ========================  ========================

No class of the parity logic fails at placement, so no pipeline stage is proposed, and the hit latency
and fill path keep 8 and 5 cycles.

First pass of the back end
--------------------------

Both levels were then taken through the clock tree, routing and the ECO stage with ``make ENGINE=parity
final-top``, and the project's own checks that need no sign-off run were run on them. The tree stage
moved u_part1's lockups beside its scan inputs, and the paths on from the lockups then kept +177.8 ps at
SS. The parity SRAMs hang on the register tree like the staging SRAMs, 38.6 ps and 42.9 ps ahead of the
median of their writers.

==============================================  ===============================================
Check                                           Derivative, routed
==============================================  ===============================================
Partition final report                          setup +24.6 ps at SS, hold +14.5 ps at FF
Top global route                                7 tracks over the adjusted capacity (release 2.0: 84), DRC clean
``make flat-timing``                            PASS in every mode and corner; setup margin at SS 24.6 ps at
                                                flop and SRAM inputs, 68.4 ps at the partition pins; hold
                                                +14.5 ps at FF; insertion 514.4 ps and 303.3 to 304.6 ps in
                                                the partitions; skew 71.2 ps and 40.7 ps
``make abstract-timing``                        PASS, most optimistic -0.6 ps
``make vt-mix``                                 PASS, engine 7.2% SLVT (top 9.1%, partition 6.4%)
``make check-clock-leaves``                     PASS at both levels
``make coupling-part coupling-top``             PASS, 0 nets over the bound at either level
``make reset-sim-part reset-sim-top``           RESET PASS
``make scan-sim-part scan-sim-top``             SCAN PASS, 8 partition chains of 722 to 723 flops
==============================================  ===============================================

One run of ``make ENGINE=parity scan-sim-top`` ended in the middle of its output without a verdict and
failed, and three runs after it passed. Not checked: the sign-off runs of either level, the power runs
and the IR sums after the tree and after routing, which read them, the chain description and the port
trace comparison. The locked netlist testbenches do not watch evt_parity, err_bank or err_staging after
reset.
