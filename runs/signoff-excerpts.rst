Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs of release 2.1's release run, made by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit cc70a21 with an empty build folder, copied from
the run's log as the sign-off command printed them. The layouts are partition final 83134093cec3 and top
final 6b13100df772 (base engine), and partition final 2ace3630054d and top final 6841c1b9f8e2 (derivative).
The record check is not applicable in a run that renews the record, and the renewed figures are in
runs/signoff.csv. Earlier releases' excerpts stay at their commits.

Partition, base engine (mpr_part_1200)
--------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 91 s
   PASS  macros       7 of 7 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 324 s
   PASS  electrical   19 of 19 items passed, 325 s
   PASS  slack        54 of 54 items passed, 326 s
   PASS  corners      14 of 14 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  power        3 of 3 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 426 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  bench        15 of 15 items passed, 460 s
   PASS  ir           2 of 2 items passed, 520 s
   PASS  gatesim      24 of 24 items passed, 547 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  exceptions   3 of 3 items passed, 581 s
   PASS  clocks       15 of 15 items passed, 581 s
   PASS  constrained  26 of 26 items passed, 581 s
   PASS  sdc          29 of 29 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 603 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, base engine (mpr_top_1200)
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  crossings    10 of 10 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        54 of 54 items passed, 507 s
   PASS  corners      14 of 14 items passed, 507 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  bench        21 of 21 items passed, 927 s
   PASS  rtl          6 of 6 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 1283 s
   PASS  macros       11 of 11 items passed, 1460 s
   PASS  routing      6 of 6 items passed, 1474 s
   PASS  exceptions   3 of 3 items passed, 1540 s
   PASS  constrained  26 of 26 items passed, 1541 s
   PASS  clocks       21 of 21 items passed, 1541 s
   PASS  sdc          35 of 35 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1620 s
   PASS  drc          3 of 3 items passed, 2367 s
   PASS  mutants      2 of 2 items passed, 2433 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition, derivative (mprp_part)
---------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 79 s
   PASS  crossings    4 of 4 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        54 of 54 items passed, 125 s
   PASS  corners      14 of 14 items passed, 125 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  routing      6 of 6 items passed, 202 s
   PASS  bench        15 of 15 items passed, 314 s
   PASS  power        3 of 3 items passed, 316 s
   PASS  exceptions   3 of 3 items passed, 412 s
   PASS  constrained  26 of 26 items passed, 413 s
   PASS  clocks       15 of 15 items passed, 413 s
   PASS  sdc          29 of 29 items passed, 413 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  rtl          7 of 7 items passed, 441 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 510 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, derivative (mprp_top)
--------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  crossings    10 of 10 items passed, 245 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        54 of 54 items passed, 352 s
   PASS  corners      14 of 14 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  bench        21 of 21 items passed, 757 s
   PASS  rtl          6 of 6 items passed, 808 s
   PASS  coverage     3 of 3 items passed, 1092 s
   PASS  clocks       21 of 21 items passed, 1168 s
   PASS  constrained  26 of 26 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1168 s
   PASS  sdc          35 of 35 items passed, 1169 s
   PASS  macros       15 of 15 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1378 s
   PASS  power        4 of 4 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  routing      6 of 6 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 2206 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
