Port margins of the top's ECO, derived from the trees
=====================================================

The engine's port budgets count from the mean clock arrival over all its registers. Flat timing of
both levels takes that mean over the partitions' 22,684 flops and the top's 7,509 registers and names a
partition flop near it as the ports' reference pin. The top's ECO reads the partitions as hand-off views,
so its reference is a top register near the top's own mean. Release 2.0's ECO covered the difference by
timing the AXI and command inputs 15 ps early for hold and their outputs 15 ps late for setup, a figure
read off one layout (*Port timing against the engine's mean clock arrival*). The ECO now derives the
margins from each layout's trees, at SS and at FF, and prints them.

Derivation
----------

Every figure is a clock arrival of clk's rising edge at one corner, early and late as the timer gives
them with the 5% derates. At each corner:

- D is the ECO's reference, midway between its early and late arrival, less the engine's mean. The
  engine's mean weighs the top's own mean (as the constraints take it, over the top's registers) with each
  partition's flops, which arrive at the partition's clk pin (read in the ECO) plus the partition's own
  flop mean from the root of its tree.
- S is half of how much further apart the early and late arrivals of flat timing's reference lie than
  those of the ECO's reference. Flat timing's reference leaves the top's tree at the root and runs on
  through a trunk and a partition tree.
- C is, for each output, the common path credit that its launching registers get against the ECO's
  reference and lose against flat timing's, which shares only the clock root with them. The credit is
  the late less the early arrival at the pin where two clock paths part.

An input's path starts at the reference pin, and the timer gives it no common path credit in either
reading (the line reads 0.0 in both), so inputs need no C. Flat timing then reads input hold D + S worse
than the ECO, input setup S - D, output setup D + S + C and output hold S - D + C. Each margin is the
larger of its SS and FF figures and at least 0. Inputs take one figure for all ports, outputs one each.

The partition's own stage report drives its clk port from a BUFx4 with a 37.6 ps edge at SS, and put
its flops 9.0 ps later from the root than flat timing does (274.5 against 265.3 ps). The report now also
gives the flop means with the pin driven from an SLVT BUFx12, as the top's trunk drives it, which read
265.5 ps late and 224.2 ps early against 265.3 and 223.6 ps in flat timing, and the ECO takes those.

Runs
----

The checks were made on one layout (top final 3145cadf17d1) against ``make flat-timing``:

=====================================  ===========  ===========  =========================
Port path at the corner that binds     ECO session  Flat timing  Derived loss
=====================================  ===========  ===========  =========================
s_cmd_tdata[55] hold, FF               21.0 ps      12.7 ps      D + S = 7.9 ps (8.3 read)
m_axi_arid[1] setup, SS                28.2 ps      -2.0 ps      D + S + C = 31.4 ps (30.2)
=====================================  ===========  ===========  =========================

The first row is release 2.0's layout. Its ECO had read the constraints before the extracted wires, so
that its reference was a register chosen on placement estimates, whose early arrival at FF lay 6.9 ps
later (260.6 ps) than that of the register that the extracted wires give (253.7 ps). The ECO now reads
the wires first, as flat timing and the sign-off do.

======================  ====================================  ===========================  ============
ECO                     Margins                               Flat timing                  Top final
======================  ====================================  ===========================  ============
release 2.0             15 ps input hold and output setup,    pass, hold +7.2 ps FF,       e23096507b7c
                        fixed                                 setup margin 28.7 ps
D and S                 12.9 ps input hold and output         pass, hold +13.8 ps FF,      30ac321791bb
                        setup, 3.7 ps the other two           setup margin 12.4 ps
D and S, new layout     12.1 ps and 2.4 ps                    FAIL, setup -2.0 ps SS at    3145cadf17d1
                                                              m_axi_arid[1]
D, S and C against      inputs 13.8 ps hold, 0 setup;         flat pass; with the view     87a978498e92
flat timing's           outputs 31.5 to 58.6 ps setup, 18.1   FAIL, setup -0.7 ps SS at
reference               to 45.3 ps hold                       rin_data[64]
and against the         the same                              pass, hold +11.7 ps FF,      3e716723b6d6
sign-off's reference                                          setup margin 4.9 ps, 2.0 ps
                                                              with the view
======================  ====================================  ===========================  ============

The third row's miss showed the output term: m_axi_arid[1]'s launching register got 33.1 ps of common
path credit in the ECO and 10.5 ps in flat timing. The fourth row's showed that the reading with the
partition's view, one corner a session as the sign-off reads it, takes a reference register of its own,
whose late arrival at SS lay 0.7 ps after that of the ECO's two-corner one. The ECO now takes D, S and C
against both references and keeps the larger margin of each port. The sign-off's slack and electrical
checks (``--only slack,electrical``) passed on the last layout, with the worst hold 5.4 ps in shift at
FF and 14.1 ps in the functional mode at FF.

On 3145cadf17d1 the sign-off's electrical check also failed one port, m_axi_arready, whose net fed an
AND gate beside its kept input buffer after setup repair in placement. The ECO now gives such a load a
buffer of the port buffer's cell, which it did for m_axi_arready and test_mode on the last layout. The
ECO's lines of the last run's first round:

.. code-block:: text

   eco: reference u_staging.g_queue[0].queue_index[4][0]$_DFFE_PP_/CLK, 7509 top registers, 4 partitions of 5671 flops, 51 output registers
   eco: slow flat, top mean 446.2 ps, partition flops 404.0 to 469.2 ps, engine mean 439.0 ps, reference 415.3 to 476.1 ps, D +6.7 ps, S +2.2 ps, C up to 49.8 ps
   eco: slow with the views, reference u_fill_bus.fill_brick[8]$_DFFE_PP_/CLK 416.3 to 476.2 ps, D -0.5 ps, S -0.5 ps, C up to 27.1 ps
   eco: fast flat, top mean 273.8 ps, partition flops 238.1 to 273.8 ps, engine mean 260.4 ps, reference 256.3 to 292.4 ps, D +14.0 ps, S -0.2 ps, C up to 28.9 ps
   eco: fast with the views, reference u_staging.g_queue[1].head_data_q[62]$_DFFE_PP_/CLK 255.7 to 292.0 ps, D +0.5 ps, S +0.1 ps, C up to 13.9 ps
   eco: port margins, inputs 13.8 ps for hold and 0.0 ps for setup, outputs 31.5 to 58.6 ps for setup and 18.1 to 45.3 ps for hold
   eco: 2 input ports meet logic beside their buffer

Flat timing of the last layout (``make flat-timing``):

.. code-block:: text

   slack: func slow setup WNS -0.0 ps TNS 0.0 ps, 0 endpoints failing
   slack: func slow hold WNS 26.7 ps TNS 0.0 ps, 0 endpoints failing
   slack: func fast hold WNS 11.7 ps TNS 0.0 ps, 0 endpoints failing
   margin: func slow setup 4.9 ps at flop and SRAM inputs, at u_axi_reader.rin_id[4]$_DFFE_PP_/D
   margin: func slow view setup 2.0 ps at flop and SRAM inputs, at u_axi_reader.rin_id[4]$_DFFE_PP_/D
   clock: func slow clk skew 74.8 ps (limit 100) over 30193 flop and 34 SRAM clock pins, earliest 430.4 ps at u_staging.g_macro[1].u_sram.u_macro/clk
   flat-timing: PASS

Not checked
-----------

S and D rest on the partition's report, not on the partition's netlist in place, and agreed with flat
timing to within 1.4 ps at SS on the means. The ECO repairs setup only to 0 ps in its own reading, so
the setup margin at the flop inputs of the last layout (4.9 ps flat, 2.0 ps with the view) is well under
release 2.0's 28.7 ps. It lies on the AXI read inputs into u_axi_reader and was not worked on. The top's core-clock scan ports count from the same mean and
take no margin, and flat timing's worst hold at FF was on one of them in release 2.0 (scan_in_top[2],
+7.2 ps). The top's clock tree stage still balances against the partition's report as the constraints
drive it, 9 ps later at SS than flat timing sees its flops.
