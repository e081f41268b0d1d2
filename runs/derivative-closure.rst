Both engines after the review fixes
===================================

Release 2.0's review findings on the layout (top congestion, port margins, clock leaves at row ends) and
the derivative's flow were merged and both engines were laid out again at 0.830 ns. This record gives the
runs that decided something on the way to the sign-off runs of all four levels.

First pass of the merged flow
-----------------------------

With the merged scripts the base top's global route ended 2 tracks over and the derivative top's 1 track
over. ``make ENGINE=parity flat-timing`` then failed on the derivative top:

.. code-block:: text

   clock: func slow clk insertion 583.1 ps (limit 595) at u_fill_bus.fill_data[179]$_DFFE_PP_/CLK
   flat: func slow FAIL clk skew 149.2 ps across the hierarchy, u_staging.g_macro[0].u_sram.u_macro/clk to u_fill_bus.fill_data[179]$_DFFE_PP_/CLK

and ``make ENGINE=parity check-clock-leaves`` named 7 leaves on protected rails. The tree stage's log
shows the cause: the leaf mover took sites far from the leaf, for example

.. code-block:: text

   cts: clkbuf_0__08503_ off the row end beside u_staging.g_macro\[1\].g_parity.u_parity.u_macro, moved from 149.310 189.810 to 103.086 189.810 um

In the derivative's spine the east parity SRAM leaves a narrow channel whose row ends are all protected.
The search for a free site knew only the cells within 30 um, yet took a site 46 um away, across the SRAM
stack, where the legalizer then pushed the leaf onto the next row end and its long clock wire made the
late arrival. The legalization after the repairs also moved SRAM clock buffers by a row, so that leaves
which had not moved came to share their rails.

Fix
---

- A site outside the window of known cells is never taken. Where the window is full it grows to 60 um
  and then 120 um, as far up and down as across, so that a leaf stays in its own channel.
- The SRAM clock buffers and every moved leaf are fixed before the legalization that follows, and the
  move runs once more after the repairs at both levels.
- The failing cases of ``make check-clock-leaves-case`` free the leaf that they move, since a moved leaf
  is now fixed.

On the base engine the window never fills, so the fix moves the same leaves to the same sites. The base
top's global route came out with no overflow on this pass (2 tracks before). The fixed clock buffers
change the legalization after the repairs, and the last route then found room; the edges were not traced
further.

The derivative's locked partition testbench runs under the shift configuration also failed in the
power run of ``make ENGINE=parity power-part-shift``:

.. code-block:: text

   BENCH FAIL: evt_parity is 1 with no error planted

The derivative's testbench bindings checked that evt_parity, err_bank and err_staging stay low in every
run, and while the chains shift the flops hold scan data, so the error outputs can pulse. The bindings
now stop that check while scan_en is high, until the next reset. The functional runs never raise
scan_en, so their check is unchanged. The run then passed with 12.62 mW.

A disk that filled during the first sign-off runs of this pass ended them with errors, and they were
repeated from the start. The figures below come from the repeated runs. The two tops were then signed
off side by side at four jobs each, and a routing tile of the base top's run took 20 GB and was killed
for lack of memory, so top sign-off runs must run one at a time.

Results
-------

The base levels and the derivative's partition were built and signed off at commit 91e2842. The
derivative's top was built at commit 4bc2156, whose only change from 91e2842 is the wider search window,
which the base engine does not reach, and its partition's DEF there is byte for byte the one signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base engine (mpr_part_1200, mpr_top_1200)
     - Derivative (mprp_part, mprp_top)
   * - Partition sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Top sign-off
     - not signed off: the whole run was stopped after its routing check ran out of memory beside the
       derivative's run; lock, placement, size, structure, grid, design, equiv, crossings and lvs had
       passed, and slack, electrical and clocks then passed in a run of their own
     - not finished when this record was written: lock, placement, size, structure, grid, equiv,
       design, crossings, lvs, power, parasitics, electrical, slack, corners, coverage, bench, ir, rtl,
       macros and routing had passed, and DRC, gate simulation, mutants and the constraint checks were
       still running
   * - Top global route overflow
     - 0 tracks (release 2.0: 84)
     - 43 tracks on gcell edges along x = 149.3 um, beside the south staging SRAM
   * - Flat setup margin at SS at flop and SRAM inputs, flat and with the views
     - 8.7 ps and 4.7 ps, at u_cmd_decoder.start_waiting
     - 1.2 ps and 2.5 ps, at u_axi_reader.rin_data[209]
   * - Flat setup margin at the partition pins, flat
     - 94.4 ps
     - 82.8 ps
   * - Flat hold at FF, func and shift
     - +7.8 ps, +11.2 ps
     - +12.9 ps, +13.3 ps
   * - Insertion and skew at SS, across the hierarchy
     - 504.7 ps, 64.2 ps
     - 533.6 ps, 90.8 ps
   * - Insertion and skew at SS in a partition
     - 287.7 ps, 36.0 ps
     - 304.3 ps, 39.3 ps
   * - Partition view against flat timing
     - PASS, most optimistic -0.6 ps
     - PASS, most optimistic -0.4 ps
   * - SLVT share, partition, top, engine
     - 9.2%, 7.9%, 8.8%
     - 6.8%, 12.5%, 8.3%
   * - Routed cells, partition and top (spare cells apart)
     - 23,159 and 33,680 (126,316 in the engine)
     - 24,286 and 35,505 (132,649 in the engine)
   * - Clock leaves on protected rails
     - 0 of 533 and 0 of 596
     - 0 of 567 and 0 of 638
   * - Crosstalk estimate, worst net
     - 26.8% and 27.0%, none over 27%
     - 26.9% and 26.9%, none over 27%
   * - Scan and reset simulations of the routed netlists
     - SCAN PASS, RESET PASS
     - SCAN PASS, RESET PASS
   * - Port traces of the top's twelve runs in both simulators
     - 12 of 12 alike, 9 of 9 bad traces refused
     - 12 of 12 alike

The derivative's skew across the hierarchy is 90.8 ps of its 100 ps, and its setup margin at the AXI
read inputs is 1.2 ps, both much thinner than release 2.0's. The base top's setup margin at the flop
inputs is 8.7 ps, against 28.7 ps in release 2.0's release run, on a command decoder path that the port
margins do not touch. Neither was worked on.

Not run on these layouts: the IR and located sums after the tree and after routing, the power runs of
the all-hit and shift configurations of the tops, and the chain description. The port trace comparison
ran on the RTL of commit 91e2842 with the earlier bindings, which differ only while scan_en is high.

Release run
-----------

Release 2.1's release run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
cc70a21 with an empty build folder (169 minutes), built the four levels again. The stage folders have
new keys, because the clock leaf mover's script changed (it now counts placement blockages as taken),
but every figure of the table above came out the same, the derivative top's global route overflow of
43 tracks among them. mpr_top_1200 and mprp_top, which were not signed off whole above, both
ended SIGNOFF PASS with 29 checks, and every project check passed on both engines. The items that were
not run above came out as follows (the README's table of targets gives them all):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base engine
     - Derivative
   * - IR sum routed, func VDD and VSS, shift VDD and VSS
     - 1.999%, 2.056%, 0.634%, 0.706%
     - 2.838%, 1.837%, 0.631%, 0.582%
   * - Located sum routed, func VDD and VSS
     - 2.396%, 2.557%
     - 2.835%, 1.837%
   * - IR sum after the tree, func VDD and VSS
     - 1.970%, 2.039%
     - 2.697%, 1.850%
   * - Worst functional VDD cell at the top, sign-off drop
     - sram_clock_buffer_1, 1.286%
     - max_length9471, 1.950%
   * - Top with partitions: func, all-hit, shift power
     - 185.93, 160.18, 61.29 mW
     - 194.80, 168.31, 63.90 mW
   * - Chains, partition and top
     - 708 to 709 and 94 to 1,075 flops
     - 722 to 723 and 94 to 1,088 flops

Release 2.0's worst functional VDD cell at the top was a clock leaf at a row end beside the SRAM stack.
With the widened clock leaf rule the base top's worst is an SRAM clock buffer, and the derivative's a
buffer of the spine. The derivative's functional VDD sum, 2.838% of 3%, has the least margin of the
release; its top share is 2.445% of 2.5%, from the spine's fill window with four SRAMs in it.
