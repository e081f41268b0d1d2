Clock leaves off the bank and SRAM clock buffers' rails
=======================================================

Release 1.1's functional IR sum rose by 0.33 points through one clock leaf buffer at a row end
(*Setup margin and IR sum of release 1.1 against 1.0.1*, section *IR sum*). In the partition,
``clkbuf_leaf_49_clk`` stood on the row above ``bank_clock_buffer_0`` and shared its VSS rail at the
row end beside the banks. Release 2.0 keeps clock leaf buffers off the rails of the bank and staging
SRAM clock buffers in the tree hooks of both levels, and checks the databases after the tree.

Rule
----

The protected buffers are ``bank_clock_buffer_N`` in the partition, and at the top the staging SRAM
clock buffers with their series stages (``sram_clock_buffer_*``). A clock leaf buffer is any other
buffer or inverter whose output drives the clock pin of a flop, latch or clock gate, whether the tree
builder or a hook made it.

The rail segment of a protected buffer covers its own row and the rows directly above and below, which
share its two rails, and reaches one window to each side of the buffer. Where the buffer stands within a
window of its row's end, the segment is the rail from the row end to one window past the buffer. The
M1 and M2 rails are fed through vias to the M5 straps, and every cell that draws through one of the
buffer's strap vias stands within two strap pitches of it, so the window is two pitches wide. A leaf
stands in a segment when its outline overlaps it.

==========  ==============  =======
Level       M5 strap pitch  Window
==========  ==============  =======
mpr_part    2.16 um         4.32 um
mpr_top     5.4 um          10.8 um
==========  ==============  =======

Each tree hook places its bank or SRAM clock buffers, legalizes, and then moves every leaf that stands in
a segment to the nearest free site outside all segments, within 10 rows and 30 um, before its own
legalization. It legalizes first because the hook places the protected buffers over other cells, and
legalization had moved ``bank_clock_buffer_0`` and ``bank_clock_buffer_2`` down and up by a row.

You run the check on the post-tree databases of both levels with ``make check-clock-leaves``
(``check-clock-leaves-part`` and ``check-clock-leaves-top`` take one level). It names each leaf in a
segment with its location and the buffer whose rail it shares, and otherwise ends in a PASS line with
the counts. ``make check-clock-leaves-case`` puts the tree's leaf nearest ``bank_clock_buffer_0`` back on
the row above it, in a copy of the partition's post-tree database, and also gives the check a missing
database. Both targets run in ``make signoff``.

Runs
----

The partition's tree stage was built before the change (commit a9e7e70) and after it (1ddb490). The
top's two tree stages both read the hand-off views of the changed partition, so they differ in the
top's hook alone (59df44f and 0f2a461). All four ran with 4 threads.

.. code-block:: text

   cts: clkbuf_leaf_42_clk off the rail of bank_clock_buffer_0, moved from 48.330 65.880 to 50.544 66.150 um
   cts: clkbuf_leaf_43_clk off the rail of bank_clock_buffer_3, moved from 52.812 69.930 to 52.812 69.660 um
   cts: 2 of 563 clock leaf buffers moved off the rails of 8 bank_clock_buffer_*

   cts: clkbuf_leaf_52__08268_ off the rail of sram_clock_buffer_1, moved from 151.200 230.580 to 151.200 229.230 um
   cts: clkbuf_0__08339_ off the rail of sram_clock_buffer_0, moved from 102.006 138.240 to 102.438 139.050 um
   cts: clkbuf_leaf_141__08268_ off the rail of sram_clock_buffer_0, moved from 100.440 138.240 to 100.602 137.430 um
   cts: 3 of 634 clock leaf buffers moved off the rails of 2 sram_clock_buffer_*

The slack is the tree stage's own report on placement parasitics (``slow.rpt`` and ``fast.rpt``). No
stage has any TNS. The partition's SS insertion went from 332.3 to 332.8 ps and its spread from 39.8 to
40.4 ps, and the top's core flop mean stayed at 498.2 ps at SS.

==========  ============  =====  =============  ============  =============  ============
Level       Tree stage    Moved  SS setup (ps)  SS hold (ps)  FF setup (ps)  FF hold (ps)
==========  ============  =====  =============  ============  =============  ============
mpr_part    46013f2b78ca  0      26.2           18.1          178.2          14.2
mpr_part    c568c8ea8a12  2      26.8           18.2          184.5          15.0
mpr_top     58183dca07c2  0      -0.0           26.9          -0.0           14.4
mpr_top     d95619977bf2  3      -0.0           24.3          -0.0           14.5
==========  ============  =====  =============  ============  =============  ============

The check refused both tree stages from before the change and passed both after it. The leaf that it
named beside ``bank_clock_buffer_0`` stands exactly where release 1.1's did, on the row above at
y = 65.88 um. The check did not name the top's third leaf, ``clkbuf_leaf_52__08268_``, in the earlier
stage, because the later steps of the hook had moved ``sram_clock_buffer_1`` away from it.

.. code-block:: text

   clock-leaves: FAIL mpr_part clkbuf_leaf_42_clk at (48.330, 65.880) um shares a rail with bank_clock_buffer_0 at (48.330, 65.610) um
   clock-leaves: FAIL mpr_part clkbuf_leaf_43_clk at (52.812, 69.930) um shares a rail with bank_clock_buffer_3 at (48.330, 70.200) um
   clock-leaves: FAIL mpr_top clkbuf_0__08339_ at (102.006, 138.240) um shares a rail with sram_clock_buffer_0 at (108.108, 137.970) um
   clock-leaves: FAIL mpr_top clkbuf_leaf_141__08268_ at (100.440, 138.240) um shares a rail with sram_clock_buffer_0 at (108.108, 137.970) um
   clock-leaves: PASS mpr_part, none of 563 clock leaf buffers on the rails of 8 bank_clock_buffer_*
   clock-leaves: PASS mpr_top, none of 634 clock leaf buffers on the rails of 2 sram_clock_buffer_*

The case was refused with its leaf named:

.. code-block:: text

   case: clkbuf_leaf_42_clk moved onto the rail of bank_clock_buffer_0 at 48.330 65.880 um
   clock-leaves: FAIL mpr_part clkbuf_leaf_42_clk at (48.330, 65.880) um shares a rail with bank_clock_buffer_0 at (48.330, 65.610) um
   clock-leaves: FAIL .../build/tests/clock_leaves/missing.odb is missing
   check-clock-leaves-case: PASS, the check refused both cases

Not checked
-----------

No IR sum or located sum was run on these databases, so the drop that the moves save is not measured.
The check reads only the post-tree databases, and the repairs and legalization after global routing can
still move a leaf. Neither level was signed off, and the top was not routed.

The rule covers only the rails of the bank and SRAM clock buffers. Release 1.1's worst top spot, at
``clkbuf_leaf_14__08265_`` next to a row's end cap beside the staging SRAM stack, was not near an SRAM
clock buffer, and this top has such leaves too: ``clkbuf_leaf_129__08268_`` stands 0.1 um from the west
end of its row at (142.6, 97.5) um, and ``clkbuf_0__08334_`` 0.2 um from it at (142.7, 67.5) um. The IR
sum after the tree must show whether these spots need the same treatment.
