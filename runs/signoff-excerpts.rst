Sign-off report excerpts
========================

The verdict lines of the sign-off runs of release 2.1.2's release run, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 94310ff with an empty build folder, copied
from its log as the sign-off command printed them. The layouts are partition final 56aedfaa6821 and
top final c97207bb5d77 (base engine), and partition final 163f47639944 and top final d74613e8360f
(derivative). The record check is not applicable in a run that renews the record, and the renewed
figures, equal to those committed before the run, are in runs/signoff.csv. Earlier releases'
excerpts stay at their commits.

Partition, base engine (mpr_part_1200)
--------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  corners      14 of 14 items passed, 144 s
   PASS  slack        54 of 54 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  crossings    4 of 4 items passed, 205 s
   PASS  macros       7 of 7 items passed, 209 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  bench        15 of 15 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  drc          3 of 3 items passed, 498 s
   PASS  power        3 of 3 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 562 s
   PASS  clocks       15 of 15 items passed, 562 s
   PASS  constrained  26 of 26 items passed, 562 s
   PASS  sdc          29 of 29 items passed, 562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, base engine (mpr_top_1200)
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  crossings    11 of 11 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 509 s
   PASS  electrical   19 of 19 items passed, 509 s
   PASS  slack        54 of 54 items passed, 510 s
   PASS  corners      14 of 14 items passed, 510 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 853 s
   PASS  macros       11 of 11 items passed, 903 s
   PASS  bench        21 of 21 items passed, 903 s
   PASS  gatesim      24 of 24 items passed, 1296 s
   PASS  power        4 of 4 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  exceptions   3 of 3 items passed, 2109 s
   PASS  clocks       21 of 21 items passed, 2110 s
   PASS  constrained  26 of 26 items passed, 2110 s
   PASS  sdc          35 of 35 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Partition, derivative (mprp_part)
---------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    4 of 4 items passed, 175 s
   PASS  bench        15 of 15 items passed, 207 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  corners      14 of 14 items passed, 210 s
   PASS  slack        54 of 54 items passed, 210 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  macros       7 of 7 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  exceptions   3 of 3 items passed, 453 s
   PASS  clocks       15 of 15 items passed, 455 s
   PASS  constrained  26 of 26 items passed, 455 s
   PASS  drc          3 of 3 items passed, 455 s
   PASS  sdc          29 of 29 items passed, 455 s
   PASS  power        3 of 3 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  ir           2 of 2 items passed, 507 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, derivative (mprp_top)
--------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  crossings    11 of 11 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   19 of 19 items passed, 330 s
   PASS  slack        54 of 54 items passed, 331 s
   PASS  corners      14 of 14 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  bench        21 of 21 items passed, 1268 s
   PASS  coverage     3 of 3 items passed, 1293 s
   PASS  power        4 of 4 items passed, 1305 s
   PASS  rtl          6 of 6 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  macros       15 of 15 items passed, 1481 s
   PASS  clocks       21 of 21 items passed, 1495 s
   PASS  constrained  26 of 26 items passed, 1495 s
   PASS  exceptions   3 of 3 items passed, 1495 s
   PASS  sdc          35 of 35 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1736 s
   PASS  gatesim      24 of 24 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
