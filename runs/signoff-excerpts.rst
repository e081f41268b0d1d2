Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs of release 2.1.1, copied from the logs as the sign-off
command printed them. The first four come from the release run, ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit cc31c0a with an empty build folder. The last comes from
``make ENGINE=parity signoff-top SIGNOFF_ARGS=--record`` at commit b54fa11, which mended the scan
reorder fault behind the release run's failure of the derivative top. The layouts are partition final
56aedfaa6821 and top final c97207bb5d77 (base engine, the same final DEF as the release run's
83134093cec3 and e487e1501c9e), partition final 163f47639944 (the same as 2ace3630054d) and top final
d74613e8360f (derivative; 66b4ac2bf80e in the release run). The record check is not applicable in a
run that renews the record, and the renewed figures are in runs/signoff.csv. Earlier releases'
excerpts stay at their commits.

Partition, base engine (mpr_part_1200)
--------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  lvs          7 of 7 items passed, 152 s
   PASS  macros       7 of 7 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  crossings    4 of 4 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   19 of 19 items passed, 286 s
   PASS  slack        54 of 54 items passed, 295 s
   PASS  corners      14 of 14 items passed, 295 s
   PASS  bench        15 of 15 items passed, 649 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  gatesim      24 of 24 items passed, 830 s
   PASS  power        3 of 3 items passed, 869 s
   PASS  drc          3 of 3 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  ir           2 of 2 items passed, 921 s
   PASS  constrained  26 of 26 items passed, 940 s
   PASS  exceptions   3 of 3 items passed, 940 s
   PASS  clocks       15 of 15 items passed, 940 s
   PASS  sdc          29 of 29 items passed, 941 s
   PASS  rtl          7 of 7 items passed, 987 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, base engine (mpr_top_1200)
-------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  crossings    11 of 11 items passed, 658 s
   PASS  macros       11 of 11 items passed, 692 s
   PASS  parasitics   3 of 3 items passed, 752 s
   PASS  electrical   19 of 19 items passed, 752 s
   PASS  slack        54 of 54 items passed, 755 s
   PASS  corners      14 of 14 items passed, 755 s
   PASS  equiv        6 of 6 items passed, 931 s
   PASS  rtl          6 of 6 items passed, 1050 s
   PASS  routing      6 of 6 items passed, 1264 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  bench        21 of 21 items passed, 1423 s
   PASS  coverage     3 of 3 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1847 s
   PASS  constrained  26 of 26 items passed, 3359 s
   PASS  clocks       21 of 21 items passed, 3359 s
   PASS  exceptions   3 of 3 items passed, 3359 s
   PASS  sdc          35 of 35 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 3405 s
   PASS  mutants      2 of 2 items passed, 3507 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition, derivative (mprp_part)
---------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  macros       7 of 7 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   19 of 19 items passed, 310 s
   PASS  slack        54 of 54 items passed, 311 s
   PASS  corners      14 of 14 items passed, 311 s
   PASS  crossings    4 of 4 items passed, 350 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 577 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  constrained  26 of 26 items passed, 779 s
   PASS  clocks       15 of 15 items passed, 779 s
   PASS  sdc          29 of 29 items passed, 780 s
   PASS  bench        15 of 15 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  power        3 of 3 items passed, 886 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  rtl          7 of 7 items passed, 1026 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, derivative, in the release run (mprp_top)
----------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    11 of 11 items passed, 508 s
   PASS  parasitics   3 of 3 items passed, 638 s
   PASS  electrical   19 of 19 items passed, 642 s
   PASS  slack        54 of 54 items passed, 654 s
   PASS  corners      14 of 14 items passed, 658 s
   PASS  lvs          7 of 7 items passed, 833 s
   FAIL  equiv        4 of 6 items passed, 889 s
           fail outputs: 1 of 134 outputs differ from the synthesised netlist: m_out_tdata[8]
           fail registers: 1 of 7710 registers' next states differ from the synthesised netlist: u_output_merge.u_fifo.read_data[8]
   PASS  macros       15 of 15 items passed, 1606 s
   PASS  coverage     3 of 3 items passed, 1739 s
   PASS  routing      6 of 6 items passed, 1909 s
   PASS  bench        21 of 21 items passed, 1943 s
   FAIL  rtl          3 of 6 items passed, 2173 s
           fail outputs: 1 of 134 outputs differ from the RTL: m_out_tdata[8]
           fail registers: 1 of 7710 registers' next states differ from the RTL: u_output_merge.u_fifo.read_data[8]
   FAIL  gatesim      12 of 24 items passed, 2332 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 322.7 ns: frame 1 beat 2: got data 7675747271706e6e last 0 user 00, expected 7675747271706f6e last 0 user 
           fail final/test=misses+raster: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 594.3 ns: frame 1 beat 0: got data 000000000000227b last 0 user 01, expected 000000000000237b last 0 
           fail final/test=slab+edges: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 304.4 ns: frame 1 beat 0: got data 555a94c0673d3d3f last 0 user 01, expected 555a94c0673d3c3f last 0 use
           fail final/test=axi_errors: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 354.4 ns: frame 1 beat 0: got data 809d958694735847 last 0 user 01, expected 7f636a8894735947 last 0 use
           fail final/test=update+commands: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 489.3 ns: frame 1 beat 0: got data 72a7ddb09b887984 last 0 user 01, expected 72a7ddb09b887884 last 
           fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 329.4 ns: frame 1 beat 0: got data be9b715c516b9f7f last 0 user 01, expected be9b715c516b9e7f last 0 use
           fail final/test=pixel_reset,seeds=1-10: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 261.1 ns: frame 1 beat 3: got data 5f5c61656b70747b last 0 user 00, expected 5f5c61656b70757
           fail final/test=broadcast_sweep+wake_hits: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 506.0 ns: frame 1 beat 0: got data adc594634e373230 last 0 user 01, expected adc594634e37
           fail final/test=axi_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 629.3 ns: frame 1 beat 3: got data a3bdbb864148aa26 last 1 user 00, expected a3bdbb864148ab26 last 1 user
           fail final/test=keep_repeat+keep_off+keep_volume: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 432.7 ns: frame 1 beat 1: got data 7d95988e8893c0c2 last 0 user 00, expected 7d959
           fail final/test=keep_slverr+keep_errors+keep_resets: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 432.7 ns: frame 1 beat 1: got data 7d95988e8893c0c2 last 0 user 00, expected 7d
           fail final/test=keep_midframe+keep_ignored_bits+keep_full: fails from seed1, seed2, seed3, ones: BENCH FAIL: output at 481.0 ns: frame 1 beat 2: got data 9a988170726e5a72 last 0 user 00, expec
   PASS  exceptions   3 of 3 items passed, 2499 s
   PASS  clocks       21 of 21 items passed, 2500 s
   PASS  constrained  26 of 26 items passed, 2500 s
   PASS  sdc          35 of 35 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 3462 s
   PASS  mutants      2 of 2 items passed, 3546 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mprp_top (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Top, derivative, at commit b54fa11 (mprp_top)
---------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  crossings    11 of 11 items passed, 411 s
   PASS  parasitics   3 of 3 items passed, 656 s
   PASS  electrical   19 of 19 items passed, 657 s
   PASS  slack        54 of 54 items passed, 659 s
   PASS  corners      14 of 14 items passed, 659 s
   PASS  lvs          7 of 7 items passed, 677 s
   PASS  bench        21 of 21 items passed, 1366 s
   PASS  rtl          6 of 6 items passed, 1368 s
   PASS  power        4 of 4 items passed, 1504 s
   PASS  macros       15 of 15 items passed, 1766 s
   PASS  coverage     3 of 3 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2265 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  routing      6 of 6 items passed, 2512 s
   PASS  exceptions   3 of 3 items passed, 2759 s
   PASS  clocks       21 of 21 items passed, 2759 s
   PASS  constrained  26 of 26 items passed, 2759 s
   PASS  sdc          35 of 35 items passed, 2761 s
   PASS  drc          3 of 3 items passed, 3736 s
   PASS  mutants      2 of 2 items passed, 3790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

