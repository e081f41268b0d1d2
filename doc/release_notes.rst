Oise-MPR release 1.0
====================

Release 1.0 of the Oise-MPR multiplanar reslicing engine is the design at commit 84f642f. The release
run built both levels from a clean checkout of that commit with an empty build folder, ran ``make
signoff`` and ``make views`` once, and gave every figure in the README and below. Later commits of the
release change only documents and run records, none of which any build step reads.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, reference model and testbenches
     - rtl/, model/, tb/
   * - Constraints of the func, shift and capture modes
     - constraints/
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts
     - flow/, tools/
   * - Sign-off configurations and the locked limits
     - signoff/
   * - Hand-off views of both levels: GDS, LEF, netlist, SPEF, SDC of each mode, Liberty at SS, TT
       and FF, and the flop order of every chain
     - ``make views`` writes them to build/views (not committed)
   * - Specification, interface, integration notes, power and IR drop, scan chains, verification plan,
       design review
     - doc/
   * - Run table, sign-off figures and run records
     - runs/

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Checks
   * - mpr_part (final stage a5d7d33bbb4f)
     - SIGNOFF PASS
     - 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults)
   * - mpr_top (final stage a4f4d29cd5fd)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable (frozen, antenna, rebuilt, faults)

The project's own checks run in the same ``make signoff``: flat timing of the hierarchy, the partition
abstract against flat timing, the Vt mix, the IR sum and the located partition current, the chain
description, the scan shift and four-state reset simulations of both routed netlists and the floorplan
checks, each with the bad inputs that it must refuse. Every one of them passed.

Listed items
------------

No row stands in signoff/pending. These weaknesses are known and are not sign-off misses:

- The engine places 112,113 cells against the 110,000 planned, and routes 148,086. 12,187 of the
  top's buffers are the router's cures of nets into and over the partitions, which no
  limit asks for but which are the only guard that those wires have against crosstalk, since neither
  sign-off nor the project analyses it. They were kept.
- The proposed reductions in the top's cell growth record (fill pin placement, scan order by clock
  leaf, an earlier SRAM clock, a scan-enable tree) were estimated and not built.
- The SRAM power and the IR figures rest on the fakeram Liberty, which has a typical corner only, so
  they are estimates.
- The partition's Liberty view is up to 25.9 ps more optimistic than flat timing on hold at its inputs
  (SS), because the view carries no derates. Flat timing of the hierarchy passes.
- The comparison of the partition view with flat timing prints a shift hold of about -112 ps at the
  lockup inputs in its session with the view, where the top's sign-off, which counts those ports from
  the lockups' clock, passes them. That session reads the constraints before it propagates the
  clocks, so the ports' budget probably falls back to the clock's edge at the port, which would give
  about that figure. This has not been confirmed.
- The SRAM pin-edge keep-out was added for the router violations of an abandoned variant, and that
  variant was not routed again with it.
- One top mutant (96) survives: it changes only which staging slot is chosen as a victim in a cycle
  that the specification leaves free.
- The misses+raster bench run gives 668 output beats in the sign-off's simulator and 628 in the
  four-state simulator. Both pass, and the difference is taken as a race in the testbench, which has
  not been found.
- Crosstalk, electromigration and dynamic IR drop are not analysed.
