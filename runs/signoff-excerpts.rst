Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs in the release run, made by ``make signoff`` from a clean
checkout of commit 84f642f with an empty build folder (partition final a5d7d33bbb4f, top final
a4f4d29cd5fd), as printed by the sign-off command.

Partition
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        54 of 54 items passed, 122 s
   PASS  corners      14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    4 of 4 items passed, 141 s
   PASS  routing      6 of 6 items passed, 172 s
   PASS  macros       7 of 7 items passed, 201 s
   PASS  power        3 of 3 items passed, 276 s
   PASS  bench        15 of 15 items passed, 293 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  constrained  26 of 26 items passed, 305 s
   PASS  clocks       15 of 15 items passed, 305 s
   PASS  sdc          29 of 29 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  ir           2 of 2 items passed, 373 s
   PASS  drc          3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 434 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  macros       11 of 11 items passed, 255 s
   PASS  crossings    10 of 10 items passed, 261 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 275 s
   PASS  slack        54 of 54 items passed, 280 s
   PASS  corners      14 of 14 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  routing      6 of 6 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  rtl          6 of 6 items passed, 513 s
   PASS  power        4 of 4 items passed, 587 s
   PASS  bench        21 of 21 items passed, 606 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  constrained  26 of 26 items passed, 988 s
   PASS  clocks       21 of 21 items passed, 988 s
   PASS  exceptions   3 of 3 items passed, 988 s
   PASS  sdc          35 of 35 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
