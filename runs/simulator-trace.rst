Simulator trace
===============

The top testbench run misses+raster passed in both simulators but gave 668 output beats in the
sign-off's simulator (Verilator) and 628 in the four-state simulator. Both runs now print their port
trace with ``+trace``, and ``make sim-compare`` compares the two edge by edge.

Cause
-----

The traces first differed at clk edge 2604, on the write of origin_x for the first random plane:

.. code-block:: text

   first clk difference at edge 2604: s_cmd_tdata 00bc32f200000008 against 00a009ba00000008

run_misses drew all 15 random plane values inside the argument list of one make_plane call.
SystemVerilog leaves the order in which a call's arguments are evaluated open, and the two simulators
took it from opposite ends, so each ran other planes (64 x 3 at slab depth 1 in one, 64 x 4 at depth 2
in the other). This is a stimulus difference in the testbench, and the RTL played no part.

Fix
---

random_plane() draws one value a statement, in the order that the sign-off's simulator had used, so
the sign-off's stimulus is unchanged. ``make sim-compare-all`` then compared every run of the top's
sign-off list and found one more difference: in axi_reset, a reset offset that fell exactly on the
falling clk edge made Verilator lose that edge in the AXI slave model. Such an offset now moves 10 ps
later, and the resets are driven with nonblocking assignments.

========================  ==============================================  ==============================================
Run                       Before (Verilator, four-state)                  After
========================  ==============================================  ==============================================
misses+raster             668 and 628 beats, differ from clk edge 2604    668 and 668 beats, same trace
axi_reset                 304 and 304 beats, differ from clk edge 3228    304 and 304 beats, same trace
the other ten             same traces                                     same traces
========================  ==============================================  ==============================================

The differences left are unknown values of the four-state simulator where *Oise-MPR interface*
leaves a port free: the outputs in the first three edges after power-on, the AR payload while
m_axi_arvalid is low, and the pixels of bricks cut by an interconnect reset. The comparison accepts
only these. ``make sim-compare-case`` shows it refusing seven altered traces, a missing log and a
missing simulator. The partition testbench was not compared in this way.
