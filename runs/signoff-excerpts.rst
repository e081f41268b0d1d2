Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs in the release run of 1.1, made by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 78bdc52 with an empty build folder (partition
final 2f8bffcaabb9, top final f0148fdd180b, the top signed off with the partition's hand-off views),
as printed by the sign-off command. The record check is not applicable in a run that renews the
record, and the renewed figures are in runs/signoff.csv. Every check of the project's own that
``make signoff`` runs passed in the same run (``signoff: every level and check passed``).

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  macros       7 of 7 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        54 of 54 items passed, 132 s
   PASS  corners      14 of 14 items passed, 132 s
   PASS  routing      6 of 6 items passed, 144 s
   PASS  crossings    4 of 4 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  power        3 of 3 items passed, 236 s
   PASS  bench        15 of 15 items passed, 253 s
   PASS  ir           2 of 2 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 304 s
   PASS  drc          3 of 3 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  26 of 26 items passed, 327 s
   PASS  clocks       15 of 15 items passed, 327 s
   PASS  sdc          29 of 29 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  crossings    10 of 10 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  slack        54 of 54 items passed, 248 s
   PASS  corners      14 of 14 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 544 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  coverage     3 of 3 items passed, 713 s
   PASS  bench        21 of 21 items passed, 732 s
   PASS  macros       11 of 11 items passed, 804 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  clocks       21 of 21 items passed, 925 s
   PASS  constrained  26 of 26 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 925 s
   PASS  sdc          35 of 35 items passed, 926 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
