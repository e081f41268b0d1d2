Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs in the release run of 1.2, made by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 19c5df5 with an empty build folder, as printed
by the sign-off command. The run first rebuilt release 1.1 (partition final 4435c5561aec, top final
68f8386349fe, whose DEF, netlist and SDC equal those of release 1.1's final database f0148fdd180b) and
signed both levels off, then built release 1.2's metal-only ECO of the top (final 6ca0cf6250d7) and
signed it off with signoff/mpr_top_meco.toml. The record check is not applicable in a run that renews
the record, and the renewed figures are in runs/signoff.csv.

Partition
---------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 76 s
   PASS  macros       7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  crossings    4 of 4 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  routing      6 of 6 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        54 of 54 items passed, 230 s
   PASS  corners      14 of 14 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  bench        15 of 15 items passed, 317 s
   PASS  power        3 of 3 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  rtl          7 of 7 items passed, 381 s
   PASS  drc          3 of 3 items passed, 401 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 517 s
   PASS  constrained  26 of 26 items passed, 517 s
   PASS  clocks       15 of 15 items passed, 517 s
   PASS  sdc          29 of 29 items passed, 518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, release 1.1
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  crossings    10 of 10 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        54 of 54 items passed, 330 s
   PASS  corners      14 of 14 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  macros       11 of 11 items passed, 744 s
   PASS  bench        21 of 21 items passed, 747 s
   PASS  routing      6 of 6 items passed, 965 s
   PASS  rtl          6 of 6 items passed, 1045 s
   PASS  clocks       21 of 21 items passed, 1052 s
   PASS  constrained  26 of 26 items passed, 1052 s
   PASS  exceptions   3 of 3 items passed, 1052 s
   PASS  sdc          35 of 35 items passed, 1053 s
   PASS  coverage     3 of 3 items passed, 1053 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  power        4 of 4 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 1999 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top, release 1.2 ECO
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  frozen       8 of 8 items passed, 108 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    10 of 10 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  slack        54 of 54 items passed, 358 s
   PASS  corners      14 of 14 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  power        4 of 4 items passed, 760 s
   PASS  equiv        6 of 6 items passed, 811 s
   PASS  bench        21 of 21 items passed, 826 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  macros       11 of 11 items passed, 1199 s
   PASS  coverage     3 of 3 items passed, 1208 s
   PASS  exceptions   3 of 3 items passed, 1330 s
   PASS  clocks       21 of 21 items passed, 1330 s
   PASS  constrained  26 of 26 items passed, 1330 s
   PASS  sdc          35 of 35 items passed, 1331 s
   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2088 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top_meco: 30 passed; not applicable: antenna, rebuilt, faults, record
