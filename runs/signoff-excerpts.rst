Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs of release 2.0's release run, made by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 4d3fdc1 with an empty build folder, as printed
by the sign-off command (partition final 74540b340a60, top final e23096507b7c). The record check is not
applicable in a run that renews the record, and the renewed figures are in runs/signoff.csv. Release
1.2's excerpts stay at its commit.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 80 s
   PASS  crossings    4 of 4 items passed, 165 s
   PASS  macros       7 of 7 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        54 of 54 items passed, 239 s
   PASS  corners      14 of 14 items passed, 239 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  rtl          7 of 7 items passed, 281 s
   PASS  bench        15 of 15 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  power        3 of 3 items passed, 390 s
   PASS  drc          3 of 3 items passed, 393 s
   PASS  exceptions   3 of 3 items passed, 423 s
   PASS  constrained  26 of 26 items passed, 423 s
   PASS  clocks       15 of 15 items passed, 423 s
   PASS  sdc          29 of 29 items passed, 424 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 452 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  crossings    10 of 10 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 339 s
   PASS  slack        54 of 54 items passed, 340 s
   PASS  corners      14 of 14 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 701 s
   PASS  rtl          6 of 6 items passed, 716 s
   PASS  macros       11 of 11 items passed, 728 s
   PASS  power        4 of 4 items passed, 885 s
   PASS  coverage     3 of 3 items passed, 1045 s
   PASS  bench        21 of 21 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1271 s
   PASS  gatesim      24 of 24 items passed, 1481 s
   PASS  clocks       21 of 21 items passed, 1569 s
   PASS  constrained  26 of 26 items passed, 1569 s
   PASS  exceptions   3 of 3 items passed, 1569 s
   PASS  sdc          35 of 35 items passed, 1570 s
   PASS  routing      6 of 6 items passed, 1653 s
   PASS  drc          3 of 3 items passed, 2362 s
   PASS  mutants      2 of 2 items passed, 2419 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
