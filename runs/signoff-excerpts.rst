Sign-off report excerpts
========================

The verdict lines of the whole sign-off runs of the routed views that the README's figures come
from (partition final a5d7d33bbb4f, top final 9a409a835527), as printed by the sign-off command.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  routing      6 of 6 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 183 s
   PASS  slack        54 of 54 items passed, 184 s
   PASS  corners      14 of 14 items passed, 184 s
   PASS  crossings    4 of 4 items passed, 198 s
   PASS  rtl          7 of 7 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  bench        15 of 15 items passed, 412 s
   PASS  drc          3 of 3 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 433 s
   PASS  power        3 of 3 items passed, 450 s
   PASS  exceptions   3 of 3 items passed, 470 s
   PASS  constrained  26 of 26 items passed, 470 s
   PASS  clocks       15 of 15 items passed, 470 s
   PASS  sdc          29 of 29 items passed, 471 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 503 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The run read the pending list before its two rows were written, so it printed FAIL. A run of the
slack check alone on the same views with the rows in place ends as follows:

.. code-block:: text

   SIGNOFF PARTIAL mpr_top (not signed off): 0 passed; open: slack; not run: lock, design, ...

The whole run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  crossings    10 of 10 items passed, 224 s
   PASS  macros       11 of 11 items passed, 296 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  bench        21 of 21 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 316 s
   FAIL  slack        52 of 54 items passed, 320 s
           fail hold/shift/TT: -0.01469 ns (at least 0), scan_in_p3[1] to u_part3/scan_in[1]; 7 of 17525 endpoints miss, by 0.03979 ns in all
           fail hold/shift/FF: -0.034294 ns (at least 0), scan_in_p3[1] to u_part3/scan_in[1]; 27 of 17525 endpoints miss, by 0.4582 ns in all
   PASS  corners      14 of 14 items passed, 324 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  power        4 of 4 items passed, 420 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  rtl          6 of 6 items passed, 681 s
   PASS  clocks       21 of 21 items passed, 735 s
   PASS  constrained  26 of 26 items passed, 735 s
   PASS  exceptions   3 of 3 items passed, 736 s
   PASS  sdc          35 of 35 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1547 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mpr_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
