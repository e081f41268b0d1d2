Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs in the release run of 1.0.1, made by ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit ba0baef with an empty build folder (partition
final a5d7d33bbb4f, top final a4f4d29cd5fd, the top signed off with the partition's hand-off views),
as printed by the sign-off command. The record check is not applicable in a run that renews the
record, and the renewed runs/signoff.csv was the same as before. A sign-off run of the top on the
same layouts and views just before the release, without ``--record``, passed the record check (23 of
23 items) with 30 checks passed.

Partition
---------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 40 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  macros       7 of 7 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 57 s
   PASS  routing      6 of 6 items passed, 153 s
   PASS  crossings    4 of 4 items passed, 186 s
   PASS  bench        15 of 15 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        54 of 54 items passed, 205 s
   PASS  corners      14 of 14 items passed, 205 s
   PASS  power        3 of 3 items passed, 261 s
   PASS  ir           2 of 2 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 309 s
   PASS  drc          3 of 3 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 395 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  constrained  26 of 26 items passed, 397 s
   PASS  clocks       15 of 15 items passed, 397 s
   PASS  sdc          29 of 29 items passed, 397 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  crossings    10 of 10 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  bench        21 of 21 items passed, 250 s
   PASS  macros       11 of 11 items passed, 253 s
   PASS  routing      6 of 6 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  rtl          6 of 6 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        54 of 54 items passed, 332 s
   PASS  corners      14 of 14 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  constrained  26 of 26 items passed, 971 s
   PASS  clocks       21 of 21 items passed, 971 s
   PASS  exceptions   3 of 3 items passed, 971 s
   PASS  sdc          35 of 35 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
