Staging write buffer
====================

The top testbench's misses run failed the R acceptance of design review R12. With back-to-back R
beats whose IDs change beat by beat and a saturated fill bus, m_axi_rready was high in 86.12% of the
offered cycles on both seeds, against at least 99%.

.. code-block:: text

   FIGURE r_acceptance_burst_interleave_pct 100.00
   FIGURE r_acceptance_beat_interleave_pct 86.12
   BENCH FAIL: misses at 13781.5 ns: R acceptance 86.12% under back-to-back beats, below 99%

During a broadcast the fill read takes the two staging macros in turn, so in each cycle only the
other macro can be written. The interconnect sends beats of either parity, and a beat for the busy
macro had to wait in the 2-beat buffer. That buffer wrote at most one beat a cycle, even in cycles
with no fill read, so once it had fallen behind it could not catch up, and m_axi_rready fell.

The buffer now has a head register for each macro and a pool of 8 entries that both macros share,
and both macros can be written in one cycle (*Oise-MPR specification*, section Merging and staging).
The miss arbiter takes one write report from each macro and counts a slot complete only when its 16
beats are in the SRAMs. The pool size comes from a sweep of the misses run, which the specification
gives with the reasoning behind it (section Write buffer size).

==================================  ==========  ==========  ===============  ==================
Write buffer                        Seed 1      Seed 2      Top cells        Top area (um2)
==================================  ==========  ==========  ===============  ==================
2 beats                             86.12%      86.12%      22,075           8,664.5
8 shared entries, 2 head registers  99.66%      99.95%      27,410           9,687.7
==================================  ==========  ==========  ===============  ==================

The seeds are the testbench's ``+seed`` values. The sign-off command's bench run gave 99.95%.
Every run of the top testbench passes in both simulators. The cells and area are from synthesis,
SRAMs included. Over seeds 1 to 8 the lowest R acceptance is 99.66%.

In the first version of the pool, the macro of the incoming beat decided which registers were
enabled, and synthesis put that path from the R input register's ID among the latest of the top,
with 12.6 ps to spare after its layout estimate. Each offered beat is now written into the lowest
free pool entry, a free head register is loaded in every cycle, and only the narrow valid and order
state waits for the macro. No staging path is
then among the 20 latest paths at ideal clocks, and the top meets the clock with 3 ps to spare by
the estimate, with the latest paths in plane setup and at the m_axi_rready port as before.

Each new assertion was seen to fail once on a broken copy of the RTL: a pool counter that misses a
release, a head written in a fill read's cycle, a slot counted complete after 8 writes, and
m_axi_rready held high, once with the buffer's own ready and once without it.

Not run on this state: floorplan, placement and IR of the top, which grow with the added 1,023 um2
of cells, and the equivalence check.
