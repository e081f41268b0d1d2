IR sum on the routed design
===========================

The first sum of the static drop over both levels and both modes, on the routed partition and the
routed top with the staging write buffer. Each level was run with ``--only power,ir`` on its
functional configuration, its shift configuration and, at the top, the all-hit configuration for the
peak. The sign-off IR check passes at both levels in both modes, and the sum misses on VDD in the
functional mode.

.. code-block:: text

   PASS  ir           2 of 2 items passed (mpr_top, fill window)
     drop/VDD  2.0039 % (at most 2.4), 14 mV at clkbuf_leaf_0__08264_ (142.938, 86.13)
     drop/VSS  1.5684 % (at most 2.4), 11 mV at clkbuf_leaf_0__08264_ (142.938, 86.4)
   PASS  ir           2 of 2 items passed (mpr_part, all-hit window)
     drop/VDD  0.56643 % (at most 2.4), 3.96 mV at bank_clock_buffer_0 (48.762, 65.61)
     drop/VSS  0.38943 % (at most 2.4), 2.73 mV at _20013_ (48.762, 65.88)
   ir-sum: func VDD part 0.708% of its 0.5% share, top 2.525% of its 2.5% share, sum 3.233% (limit 3.0%): FAIL
   ir-sum: func VSS part 0.487% of its 0.5% share, top 1.976% of its 2.5% share, sum 2.463% (limit 3.0%): PASS
   ir-sum: shift VDD part 0.187% of its 0.5% share, top 0.609% of its 2.5% share, sum 0.796% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.146% of its 0.5% share, top 0.667% of its 2.5% share, sum 0.813% (limit 3.0%): PASS

Windows
-------

Until this run neither configuration named a window, so power was averaged over the whole workload.
The partition now takes its all-hit window and the top its fill window. The top's window had first
been written from a log of the RTL before the staging write buffer, which ended the fill window at
6944 ns. On the routed netlist with the buffer the fill ends at 6332 ns, so that window would have
counted 600 ns of idle staging. The window was set again from the routed run's log, and the IR sum now
refuses power that was counted outside the window of the run's own log.

=============================  ===================  ===================
Partition, functional          Whole workload       All-hit window
=============================  ===================  ===================
Power                          31.11 mW             31.31 mW
Drop on VDD                    0.576%               0.566%
Drop on VSS                    0.399%               0.389%
=============================  ===================  ===================

The fill window gave the partition 30.18 mW, so the all-hit window is its peak. The drop did not
follow the power up, because the banks draw the same in every window and the worst cell lies beside
them.

Cause of the miss
-----------------

Both worst points are small hot spots of clock buffers. In the partition, the four BUFx12 bank clock
buffers stand side by side at the row ends beside the banks, and only 41 cells drop more than 1 mV,
while no cell away from that spot drops more than 0.77 mV. In the top, the strip east of the staging
SRAMs holds the worst cells, clock and repair buffers at (142.9, 86.1) um, and 177 cells drop more
than 10 mV against 8.7 mV at the 99th percentile. The partitions' own currents drop 7 to 9 mV at their
placement points on the top mesh.

The miss is 0.23%. Either hot spot alone covers it: the partition needs 0.47% in place of 0.71%
scaled, or the top 2.29% in place of 2.53%. Spreading the bank clock buffers along the bank column,
and more M5 and M6 straps in the strip east of the staging stack, are the fixes to try. No fix was
tried in this run.

Not checked
-----------

The whole sign-off runs of both levels on this state took power over other windows (the partition's
over the whole workload, the top's over the earlier fill window), so the sum read the variant runs
instead. Power and drop rest on the SRAM Liberty and the added staging power and are estimates.

Bank clock buffers spread
-------------------------

The partition's tree stage now puts bank clock buffers that share a row point 8 rows apart. On the
routed views that followed (partition final a5d7d33bbb4f, top final 9a409a835527) the sum passes on
every rail:

.. code-block:: text

   ir-sum: func VDD part 0.336% of its 0.5% share, top 2.235% of its 2.5% share, sum 2.571% (limit 3.0%): PASS
   ir-sum: func VSS part 0.304% of its 0.5% share, top 1.666% of its 2.5% share, sum 1.970% (limit 3.0%): PASS
   ir-sum: shift VDD part 0.111% of its 0.5% share, top 0.659% of its 2.5% share, sum 0.770% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.121% of its 0.5% share, top 0.668% of its 2.5% share, sum 0.789% (limit 3.0%): PASS

====================  ==============  ==============
Functional VDD        Before          After
====================  ==============  ==============
Partition, measured   0.566%          0.269%
Top, measured         2.004%          1.782%
Sum at peak x 1.25    3.233%          2.571%
====================  ==============  ==============

The top's drop also fell, as its own layout changed in the same runs (shift timing fixes and the
core and pixel tree balance), so that part of the gain is not the partition's.
