Clock leaves off the row ends beside the SRAMs
==============================================

Release 2.0 keeps clock leaf buffers off the rail segments of the bank and staging SRAM clock buffers
(*Clock leaves off the bank and SRAM clock buffers' rails*). Its sign-off's worst functional VDD cell at
the top was nonetheless a clock leaf, clkbuf_leaf_31__08268_ at (142.9, 92.6) um, at the west end of a
row beside the south staging SRAM and away from the SRAM clock buffers, like release 1.1's worst top cell.
The rule now covers every clock leaf buffer at a row end beside an SRAM, at both levels.

Rule
----

A row that ends beside an SRAM takes the current of the cells at its end from the first strap inside the
row alone, since nothing feeds its rails beyond the end. The protected segment of such a row runs from
its end to the first VDD or VSS strap of the lowest vertical stripes above the rails, whichever is the
farther. Rows stop at the macros' row halo (2.5 um in the partition, 1.08 um at the top), so an end within
3 um of an SRAM's side counts as beside it. A leaf stands on a row end when its outline overlaps that
segment in its own row.

Everything is found by query, so any level and either engine takes the rule as it stands:

- An SRAM is an instance whose Liberty cell has a memory group.
- The SRAM clock buffers are the buffers that drive an SRAM's clock pin alone, with the single-load
  stages that feed them, which replaces the names bank_clock_buffer_* and sram_clock_buffer_*.
- The strap pitch, and with it the window of the clock buffers' segments (two pitches), is the
  commonest step between neighbouring VDD straps (2.16 um in the partition, 5.4 um at the top).

The tree hooks of both levels move every leaf in a segment to the nearest free site outside all segments,
as before. ``make check-clock-leaves`` now reads each level's slow Liberty with its post-tree database,
and ``make check-clock-leaves-case`` adds a case in which the top's leaf nearest a row end beside its
first SRAM is put at that row end.

Runs
----

On release 2.0's tree stages (partition 8a51de72ffd4, top 722f201d3130), which passed the old rule, the
widened check names 6 partition leaves and 35 top leaves, among them the sign-off's worst cell:

.. code-block:: text

   clock-leaves: mpr_part from .../cts/8a51de72ffd4/.../4_cts.odb, 8 SRAMs, 8 SRAM clock buffers, 314 row ends beside SRAMs, 533 clock leaf buffers, strap pitch 2.16 um
   clock-leaves: FAIL mpr_part clkbuf_leaf_0_clk at (48.708, 48.600) um stands on the row end beside u_cache.g_bank\[3\].u_bank.u_macro, from 48.222 to 50.292 um
   clock-leaves: mpr_top from .../cts/722f201d3130/.../4_cts.odb, 2 SRAMs, 4 SRAM clock buffers, 1248 row ends beside SRAMs, 606 clock leaf buffers, strap pitch 5.40 um
   clock-leaves: FAIL mpr_top clkbuf_leaf_31__08268_ at (142.452, 92.610) um stands on the row end beside u_staging.g_macro\[0\].u_sram.u_macro, from 142.182 to 147.372 um
   clock-leaves: FAIL mpr_top, 35 of 606 clock leaf buffers on protected rails

The release's tree stages and those of this change's layouts, whose trees the hooks rebuilt:

==========  ============  ===========  ==============  ====================  ========================
Level       Tree stage    Leaves       Moved off       Moved off row ends    Check
                                       buffer rails
==========  ============  ===========  ==============  ====================  ========================
mpr_part    8a51de72ffd4  533          2               0                     6 on row ends
mpr_part    6d25691e98f3   533          2               6                     PASS
mpr_top     722f201d3130  606          2               0                     35 on row ends
mpr_top     0fb93c5c5a11   600          5               21                    PASS
==========  ============  ===========  ==============  ====================  ========================

The tree stage's own slack on placement parasitics stayed in hand: the partition at +24.7 ps setup and
+27.4 ps hold at SS and +15.0 ps hold at FF, the top at +21.2 ps hold at SS and +13.4 ps at FF.

The case target refused all three of its cases:

.. code-block:: text

   case: clkbuf_leaf_8__05928_ moved onto the rail of bank_clock_buffer_0 at 48.330 65.880 um
   clock-leaves: FAIL mpr_part clkbuf_leaf_8__05928_ at (48.330, 65.880) um shares a rail with bank_clock_buffer_0 at (48.330, 65.610) um
   case: clkbuf_leaf_6__08268_ moved onto the row end beside u_staging.g_macro\[0\].u_sram.u_macro at 107.568 93.960 um
   clock-leaves: FAIL mpr_top clkbuf_leaf_6__08268_ at (107.568, 93.960) um stands on the row end beside u_staging.g_macro\[0\].u_sram.u_macro, from 103.980 to 108.432 um
   clock-leaves: FAIL .../build/tests/clock_leaves/missing.odb is missing
   check-clock-leaves-case: PASS, the check refused all three cases

And the check on the tree stages of the last layouts:

.. code-block:: text

   clock-leaves: PASS mpr_part, none of 533 clock leaf buffers on the rails of 8 SRAM clock buffers or on 314 row ends beside 8 SRAMs
   clock-leaves: PASS mpr_top, none of 600 clock leaf buffers on the rails of 3 SRAM clock buffers or on 1248 row ends beside 2 SRAMs

Post-tree IR sums
-----------------

``make ir-sum-tree`` calibrates its solves on sign-off power and IR runs of the routed layouts. Such runs
(``--only power,ir``) of the last partition in both modes and of the last top in shift gave:

==================================  =============  ===========  =================================
Run                                 Power          Worst drop   Release 2.0's run
==================================  =============  ===========  =================================
partition, functional (part-ir)     35.27 mW       0.308%       35.22 mW, 0.305% VDD
partition, shift (part-shift-ir)    12.50 mW       0.095%       12.49 mW
top with partitions, shift          61.29 mW       0.476%       61.45 mW, 0.481% VDD, 0.523% VSS
==================================  =============  ===========  =================================

The top's functional run took no power for the partitions: the sign-off takes a hardened block's power
only from a run of its own that judged the block's GDS, and the partition's GDS changed with its tree.
``make ir-sum-tree`` therefore refused the top's functional run:

.. code-block:: text

   ir-sum-tree: FAIL, build/signoff/top-ir/report.json (mpr_top_1200): no power is known for each mpr_part

The post-tree sums, and the sign-off's worst functional cell at the top on the new layout, need the
partition's whole sign-off run and then the top's functional run, which were not made here.

Not checked
-----------

The leaves are moved and checked on the databases after the tree. The repairs after global routing and
the ECO can still move a leaf, and no routed database was checked. The drop that the moves save at the
cells themselves was not read from a sign-off IR run.
