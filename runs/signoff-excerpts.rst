Sign-off report excerpts
========================

The verdict lines of the sign-off runs of release 2.1.1's release run, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 8533f3c with an empty build folder, copied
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
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  crossings    4 of 4 items passed, 311 s
   PASS  electrical   19 of 19 items passed, 426 s
   PASS  parasitics   3 of 3 items passed, 428 s
   PASS  slack        54 of 54 items passed, 430 s
   PASS  corners      14 of 14 items passed, 431 s
   PASS  macros       7 of 7 items passed, 451 s
   PASS  routing      6 of 6 items passed, 881 s
   PASS  bench        15 of 15 items passed, 978 s
   PASS  coverage     3 of 3 items passed, 1007 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  constrained  26 of 26 items passed, 1017 s
   PASS  clocks       15 of 15 items passed, 1017 s
   PASS  sdc          29 of 29 items passed, 1018 s
   PASS  power        3 of 3 items passed, 1046 s
   PASS  gatesim      24 of 24 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  rtl          7 of 7 items passed, 1308 s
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
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    11 of 11 items passed, 420 s
   PASS  macros       11 of 11 items passed, 731 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 1067 s
   PASS  electrical   19 of 19 items passed, 1068 s
   PASS  slack        54 of 54 items passed, 1071 s
   PASS  corners      14 of 14 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1293 s
   PASS  rtl          6 of 6 items passed, 1349 s
   PASS  coverage     3 of 3 items passed, 1586 s
   PASS  bench        21 of 21 items passed, 1654 s
   PASS  power        4 of 4 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 2073 s
   PASS  gatesim      24 of 24 items passed, 2157 s
   PASS  drc          3 of 3 items passed, 3999 s
   PASS  constrained  26 of 26 items passed, 4103 s
   PASS  clocks       21 of 21 items passed, 4103 s
   PASS  exceptions   3 of 3 items passed, 4103 s
   PASS  mutants      2 of 2 items passed, 4104 s
   PASS  sdc          35 of 35 items passed, 4105 s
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
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        54 of 54 items passed, 234 s
   PASS  corners      14 of 14 items passed, 234 s
   PASS  macros       7 of 7 items passed, 398 s
   PASS  crossings    4 of 4 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 588 s
   PASS  constrained  26 of 26 items passed, 588 s
   PASS  clocks       15 of 15 items passed, 588 s
   PASS  sdc          29 of 29 items passed, 589 s
   PASS  bench        15 of 15 items passed, 634 s
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  coverage     3 of 3 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  drc          3 of 3 items passed, 781 s
   PASS  power        3 of 3 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  ir           2 of 2 items passed, 855 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, derivative (mprp_top)
--------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  crossings    11 of 11 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 585 s
   PASS  lvs          7 of 7 items passed, 738 s
   PASS  parasitics   3 of 3 items passed, 935 s
   PASS  electrical   19 of 19 items passed, 936 s
   PASS  slack        54 of 54 items passed, 938 s
   PASS  corners      14 of 14 items passed, 938 s
   PASS  rtl          6 of 6 items passed, 2555 s
   PASS  bench        21 of 21 items passed, 2558 s
   PASS  coverage     3 of 3 items passed, 2584 s
   PASS  power        4 of 4 items passed, 2631 s
   PASS  macros       15 of 15 items passed, 2655 s
   PASS  routing      6 of 6 items passed, 2951 s
   PASS  ir           2 of 2 items passed, 3061 s
   PASS  exceptions   3 of 3 items passed, 3189 s
   PASS  constrained  26 of 26 items passed, 3189 s
   PASS  clocks       21 of 21 items passed, 3189 s
   PASS  sdc          35 of 35 items passed, 3190 s
   PASS  gatesim      24 of 24 items passed, 3215 s
   PASS  mutants      2 of 2 items passed, 4421 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mprp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
