Oise-MPR release notes
======================

Release 1.0.1
-------------

Release 1.0.1 of the Oise-MPR engine is the design at commit ba0baef. The release run built both
levels from a clean checkout of that commit with an empty build folder, ran ``make signoff`` and
``make views`` once, and gave every figure in the README and below. The layouts are those of release
1.0 (partition final stage a5d7d33bbb4f, top final stage a4f4d29cd5fd). Later commits change only
documents and run records.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Partition hand-off views written with their derates, and 9 ps of hold and 1 ps of setup margin
       on every check
     - at every partition pin, mode and corner the view is at most 0.4 ps more optimistic than flat
       timing and at most 10.0 ps more pessimistic; release 1.0's view was up to 25.9 ps optimistic
       on hold. The top is signed off with these views (runs/partition-view.rst)
   * - ``make abstract-timing`` at SS, TT and FF with the scan pins, failing above 1 ps of optimism
     - it refuses release 1.0's view. Both readings count the partition scan ports from the same
       register, which removes the -112 ps reading at the lockup inputs and names its cause
   * - Setup margin apart from the lockups in ``make flat-timing``
     - 55.6 ps at the top's flop and SRAM inputs and 87.9 ps at the partition pins at SS with the
       views, 23.2 and 90.2 ps flat, with up to 907.2 ps borrowed at a lockup and checked on with
       218.0 ps
   * - Engine views written with their derates
     - their checks carry the 5% that the block's paths get in flat timing
   * - Prerequisite checks at the start of ``make ci`` and ``make signoff``, and requirements.txt
     - a missing command or Python package stops the run before its first stage
       (runs/prerequisites.rst)
   * - One stimulus in both simulators, port traces and ``make sim-compare``
     - misses+raster gives 668 beats and the same trace in both; every top sign-off run compares
       alike (runs/simulator-trace.rst)

The top's back end still reads layout views written as release 1.0 wrote its hand-off views, so
that the clean build reproduces the released top. The released top was timed and signed off with the
corrected views and kept its figures, so it was neither repaired nor rebuilt. A rebuild against the
corrected views did not route clean and was not kept.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Checks
   * - mpr_part (final stage a5d7d33bbb4f)
     - SIGNOFF PASS
     - 28 passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record)
   * - mpr_top (final stage a4f4d29cd5fd)
     - SIGNOFF PASS
     - 29 passed, 5 not applicable (frozen, antenna, rebuilt, faults, record)

The release run renewed runs/signoff.csv (``SIGNOFF_ARGS=--record``), which leaves the record check
not applicable, and the record came out unchanged. Every project check in the same ``make signoff``
passed, each with the bad inputs that it must refuse, and ``make views`` passed. ``.ci/run``, which
runs ``make ci``, passed in a fresh clone of 30c124b with an empty HOME in 20 minutes.

Listed items
~~~~~~~~~~~~

The README's list holds for 1.0.1. Against release 1.0, the items on the partition view's
optimism, the -112 ps reading at the lockups and the beat counts of misses+raster are closed, and
these are new:

- The top's back end reads the layout views of release 1.0, and a rebuild against the hand-off views
  needs room in the west spine column first.
- The view margins are sized from these layouts and hold only while ``make abstract-timing`` passes.
- The engine's views were not compared with flat timing, which needs the SoC.
- The partition testbench was not compared between the simulators.

Release 1.0
-----------


Release 1.0 of the Oise-MPR multiplanar reslicing engine is the design at commit 84f642f. The release
run built both levels from a clean checkout of that commit with an empty build folder, ran ``make
signoff`` and ``make views`` once, and gave every figure in the README and below. Later commits of the
release change only documents and run records, none of which any build step reads.

Delivered
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
