Speed trial at 0.830 ns
=======================

The trial placed both levels of the merged RTL (release 1.2's staging keep in rtl/) at the 1.2 GHz
grade's clk of 0.830 ns with 24.9 ps of setup uncertainty, 5% OCV, scan flops swapped in and stitched,
clock gates and the partition's 60/40 port budgets (498 ps outside, 332 ps inside). Placed timing is
read at SS with ideal clocks by ``make path-classes``, which counts every endpoint within 250 ps of
failing in the class of its worst path.

Placed partition
----------------

At commit 39e3977 the placed partition missed by 96.7 ps (TNS -2633.4 ps), and every one of its 54
failing endpoints was a corner register of the crossbar (``u_cache.voxel``) behind a lane select
(``u_cache.data_lane``). No other class failed:

.. code-block:: text

   path-classes: part corner crossbar: 54 failing of 64, worst -96.7 ps (u_cache.data_lane[16]$_DFF_P_/QN -> u_cache.voxel[41]$_DFF_P_/D)
   path-classes: part partition pins: 0 failing of 381, worst 106.0 ps (miss_valid$_SDFF_PP0_/QN -> miss_valid)
   path-classes: part wake-up: 0 failing of 162, worst 56.4 ps (u_window.pick_delay[14]$_DFF_P_/QN -> u_window.issue_weight[22]$_DFF_P_/D)
   path-classes: part fill bus: 0 failing of 4, worst 95.5 ps (fill_brick_in[21]$_DFF_P_/QN -> u_tags.fill_slot[3]$_DFF_P_/D)
   path-classes: part others: 0 failing of 712, worst 33.5 ps (u_window.retire_sample[4]$_DFFE_PP_/QN -> u_accumulator.done_pixel[4]$_DFFE_PP_/D)

The miss was not in the logic. The placement stage's setup repair ended at +35.4 ps on the global
placement, and the same database read 0 failing endpoints before detailed placement. Global placement
had put about 76 crossbar cells into the pin channels between bank pairs, which the banks' halos block,
and the detailed placer moved them up to 40.2 um, to x = 48 um east of the bank rows or to y = 112 um
north of them. The lane select ``u_cache.data_lane[16]`` then drove eight multiplexers over 198 um of
wire through an INVx1 (428 ps edge). The channels and their halos are those of release 1.x's
floorplan.

The fix keeps the floorplan and repairs again on the legal placement: ``flow/common/place_legal_repair.tcl``
runs setup repair and detailed placement after the detailed placer (commit a9e7e70). Setup, Vt and size
alone closed the class, with no RTL change:

=====================================  ==========================  ==========================
Placed partition, SS                   39e3977                     a9e7e70
=====================================  ==========================  ==========================
Worst setup slack                      -96.7 ps                    +42.3 ps (repair's estimate)
Failing endpoints                      54, all corner crossbar     0
Worst path of the crossbar's inputs    -96.7 ps                    +144.7 ps (bank read to voxel)
Cells                                  22,263                      22,183
SLVT share of the placed cells         8.5%                        9.2%
=====================================  ==========================  ==========================

Placed top
----------

The placed top (commit a9e7e70, with the partition's hand-off views of that commit) has no failing
endpoint. Its narrowest classes are plane setup's product and the fill bus:

.. code-block:: text

   path-classes: top, 4596 endpoints listed, 0 failing
   path-classes: top partition pins: 0 failing of 544, worst 54.6 ps (u_scan_lockup0.g_bit[6].u_latch/Q -> u_part0/scan_in[6])
   path-classes: top fill bus: 0 failing of 1035, worst 77.5 ps (u_miss_arbiter.slot_ready[31]$_SDFF_PP0_/QN -> u_fill_bus.take_slot[3]$_DFFE_PP_/D)
   path-classes: top plane setup product: 0 failing of 563, worst 22.8 ps (u_plane_setup.cfg_index[2]$_DFFE_PP_/QN -> u_plane_setup.part_cfg_data[25]$_DFF_P_/D)
   path-classes: top others: 0 failing of 2422, worst 42.2 ps (s_cmd_tvalid -> u_cmd_decoder.start_waiting$_SDFFE_PP0P_/D)

The lockup latches read 0.0 ps because they borrow time, and their paths on are timed by
``make flat-timing``. Neither level lists an SRAM output path as its worst. The staging SRAMs' read
paths end at registers whose worst path starts elsewhere, and the banks' worst read path has
144.7 ps in hand.

Outcome
-------

Both levels meet at placement with the merged RTL, so no pipeline cut was made and the rules for one
(hit latency of at most 9 cycles, a fill register more for a stage before the bank read, no stage at
the partition pins) were not needed. The bank-schedule, hit-latency and fill-lead assertions still run
in every testbench run. The RTL of release 2.0 is frozen at the merge of the staging keep (commit
1ee27f2).

Not checked in this record: the placed SLVT share of the top (``make vt-mix`` counts the routed
levels), and the routed figures, which the README gives with their run.
