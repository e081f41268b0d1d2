Oise-MPR release notes
======================

Release 2.1.2
-------------

Release 2.1.2 changes the flow alone, and its layouts are release 2.1.1's. ``make signoff`` from a
clean checkout had stopped at its prerequisite check on machines whose Python had numpy but neither
scipy nor matplotlib. ``make ci`` and ``make signoff`` now first install the pinned packages of
requirements.txt into a virtual environment in build/python (``make python-env``).

The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 94310ff
with an empty build folder, on this machine, whose Python has numpy but neither scipy nor
matplotlib, in 168 minutes. mpr_part_1200 and mprp_part ended SIGNOFF PASS with 28 checks passed and
mpr_top_1200 and mprp_top with 29, and every check of the project's own on both engines, the
base-equivalence proof, every bad input of the checks and the port trace comparisons of both tops (12
of 12 each) passed. The final stages are release 2.1.1's (56aedfaa6821, c97207bb5d77, 163f47639944,
d74613e8360f), and the renewed runs/signoff.csv equals the committed one. ``.ci/run`` passed from a
clean clone of commit 94310ff with an empty HOME in 20.5 minutes, beside the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - ``make python-env``: a virtual environment in build/python that also sees the machine's own
       packages, with numpy 2.4.6, scipy 1.17.1 and matplotlib 3.11.2 (requirements.txt), first on
       PATH in every recipe, and made before the prerequisite checks of ``make ci`` and ``make
       signoff`` and by the IR targets that import scipy or matplotlib
     - ``make signoff`` runs from a clean checkout on a machine that lacks those packages
   * - runs/signoff.csv keeps the figures of the four levels that ``make signoff`` signs off
     - release 1.2's rows for mpr_part, mpr_top and mpr_top_meco, which nothing at this commit renews
       or compares, stay at tag v1.2
   * - The derivative's scan chain description written by the release run
     - it gives the shift IR sum of its layouts (0.602% VDD, 0.582% VSS) instead of pointing to the
       power notes

Release 2.1.1
-------------

Release 2.1.1 mends two faults of the top's RTL and lays both tops out again on release 2.1's
partitions. m_axi_arvalid now falls with axi_rst_n, so an interconnect on the same reset can no longer
take a request that the engine then forgets, and a staging injection set for a frame that reads no
brick no longer fires in a later frame. The documents close twelve gaps and false statements. The
global routes of both tops end over the adjusted capacity on gcell edges with free tracks: the base
top's 10 tracks (release 2.1: 0) and the derivative's 22 (43).

The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 8533f3c
with an empty build folder, in 298 minutes. mpr_part_1200 and mprp_part ended SIGNOFF PASS with 28
checks passed and mpr_top_1200 and mprp_top with 29, and every check of the project's own on both
engines, the proof that the base levels equal release 2.0's with the interconnect-reset mend, every
bad input of the checks and the port trace comparisons of both tops (12 of 12 each) passed. The
layouts are partition final stage 56aedfaa6821 and top final stage c97207bb5d77 for the base engine,
and 163f47639944 and d74613e8360f for the derivative. ``.ci/run`` passed from a clean clone of commit
8533f3c with an empty HOME in 26.2 minutes, beside the release run. The figures of both engines
beside release 2.1's are in the README's table of targets and results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - m_axi_arvalid and the AXI reader's accept gated with an early copy of the interconnect reset,
       low from the fall of axi_rst_n until the synchronized reset ends (both engines)
     - no AR transfers while the engine's reset is pending, and every read that the interconnect
       accepts is served (reset race testbenches of both tops, failing on release 2.1)
   * - Plane setup disarms the staging injection at every frame start without INJECT_STAGING
       (derivative)
     - a frame that reads no brick leaves no injection for the next (inject testbench, failing on
       release 2.1)
   * - The base-equivalence proof against release 2.0's RTL with the interconnect-reset mend applied
     - the base levels differ from release 2.0's by that mend alone
   * - The derivative top's M5 strap pairs start 3.0 um into their pitch
     - the last pair stands 2.97 um from the east partitions, not 0.15 um, and the M6 partition pins
       beside the straps' ends are reachable (70 routing violations before)
   * - axi_rst_n held low for at least two periods of clk, given as a requirement
     - a shorter pulse can reset the interconnect and be missed by the engine
   * - The clock-leaf scan reorder joins a chain's new end past any cell that the path to scan_out
       shares with logic
     - the derivative top's output FIFO bit 8 keeps its own flop (the sign-off's equivalence checks
       failed on it without the mend)

Release 2.1
-----------

Release 2.1 adds the parity-protected derivative (mprp_part, mprp_top) beside release 2.0's engine, and
closes the findings of release 2.0's review but one: the derivative top's global route still ends 43
tracks over the adjusted capacity, on gcell edges with free tracks (runs/derivative-top-congestion.rst).

The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit cc70a21
with an empty build folder, in 169 minutes. mpr_part_1200 and mprp_part ended SIGNOFF PASS with 28
checks passed, and mpr_top_1200 and mprp_top with 29, in every mode and corner at 0.830 ns, and every
check of the project's own passed on both engines (``signoff: every engine, level and check passed``),
the proof that the base netlists equal release 2.0's and the port trace comparisons of both tops (12 of
12 each) among them. The layouts are partition final stage 83134093cec3 and top final stage
6b13100df772 for the base engine, and 2ace3630054d and 6841c1b9f8e2 for the derivative. ``.ci/run``
passed from a clean clone of commit 353fa55 with an empty HOME in 18.9 minutes. Later commits change
only documents, run records, pictures and the trial patches in runs/, which come from the release run.
The base engine's new figures beside release 2.0's, and the derivative's, are in the README's table of
targets and results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - One RTL with a parameter PARITY; level headers mprp_part and mprp_top around the shared bodies
     - ``make base-equivalence`` proves both base levels equal to release 2.0's netlists from commit
       4d3fdc1, and the base netlists are byte for byte release 2.0's
   * - Bank words of 34 bits (fakeram7_256x34), a fakeram7_256x32 parity SRAM beside each staging SRAM,
       evt_parity, err_bank[3:0], err_staging and PARITY_CTRL at 0x18
     - the derivative's error testbenches plant errors through PARITY_CTRL and in the SRAM models; the
       locked runs pass on both derivative levels with the error outputs low
   * - Derivative outline derived at 54% (partition core 91.04 x 136.62 um, die 12,934.9 um2) and spine
       at 52% (69.66 um, die 74,741 um2), parity SRAMs across the strip from their staging SRAMs
     - under the specification's 13,000 and 75,500 um2; floorplanned drop 1.02% and 0.97% after the
       derivative's wider M8 and M9 mesh
   * - Wake-up train testbench of the partition
     - catches the mutant that let the stepper emit into a woken read's bank cycle
   * - The top ECO's port margins derived from each layout's trees instead of a fixed 15 ps
     - flat timing passes on both engines' tops
   * - Clock leaves kept off the row ends beside every SRAM, found by query, fixed once moved, moved
       only within a window of known cells, and moved again after the repairs
     - no leaf on a protected rail at any of the four levels; the derivative top's skew from 149.2 ps
       to 90.8 ps
   * - Staging SRAM stack 1.728 um east of the spine's middle, nets crossing an SRAM kept from the wire
       rule, no M7 tracks kept back
     - base top's global route overflow from 84 tracks to 0
   * - CI steps side by side, the port trace comparison in ``make signoff``
     - CI with both engines in 18.9 minutes (88 before)
   * - The clock leaf mover counts placement blockages as taken
     - a leaf no longer lands in the keep-out band in front of an SRAM's pins (seen in a trial)

Release 2.0
-----------

Release 2.0 closes the same engine at 1.2 GHz for the SoC's faster bin: clk at 0.830 ns (1.205 GHz)
with 24.9 ps of setup uncertainty, pix_clk and the scan clocks unchanged, release 1.x's outlines, and
every absolute figure of the requirements. It is a new layout of both levels, so release 1.2's staging
keep is ordinary RTL here: eco/rtl.patch, eco/model.patch and eco/tb.patch are merged into rtl/,
model/ and tb/. The RTL is frozen at the merge (commit 1ee27f2), since both levels met at placement
with it.

The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 4d3fdc1
with an empty build folder. mpr_part_1200 ended SIGNOFF PASS with 28 checks passed and mpr_top_1200
with 29, in every mode and corner at 0.830 ns, and every check of the project's own passed
(``signoff: every level and check passed``). The layouts are partition final stage 74540b340a60 and top final stage e23096507b7c.
``.ci/run`` passed from a clean clone of the same commit with an empty HOME (``ci: every landing check
passed``). Its Verilator build of the top testbench for the trace comparison took 71 minutes. Later
commits change only documents, run records and pictures, which come from the release run's layouts.

Releases and locks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Commit
     - Lock signed against
   * - 2.1
     - the commit tagged v2.1, built at cc70a21
     - release 2.0's lock, and signoff/mprp_part.limits.toml and signoff/mprp_top.limits.toml for the
       derivative
   * - 2.0
     - the commit tagged v2.0, built at 4d3fdc1
     - signoff/mpr_part_1200.limits.toml and signoff/mpr_top_1200.limits.toml (clk 0.830 ns), and the
       testbench with tb/mpr_top_tb.sv as release 1.2's top testbench
   * - 1.2
     - f6ef146 (tag v1.2)
     - signoff/mpr_part.limits.toml and signoff/mpr_top.limits.toml (clk 0.943 ns), and the earlier
       testbench lock, in which tb/mpr_top_tb.sv was release 1.1's
   * - 1.1
     - 78bdc52, records at 70150e3 (tag v1.1)
     - release 1.x's limits and the testbench locked at that commit
   * - 1.0.1
     - ba0baef (tag v1.0.1)
     - release 1.x's limits and the testbench locked at that commit
   * - 1.0
     - 84f642f (tag v1.0)
     - release 1.x's limits and the testbench locked at that commit

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - Staging keep merged into rtl/, model/ and tb/; release 1.2's metal-only ECO stage and its
       configuration stay at its commit
     - tb/mpr_top_tb.sv equals its locked copy; the keep cases are three of the top's twelve runs
   * - constraints/grades.sdc holds each grade's clk period and setup uncertainty; levels
       mpr_part_1200 and mpr_top_1200 with configurations, design lists and build folders of their
       own; the top's partition macro names the 1.2 GHz partition's report
     - no constraint file copies a period
   * - Outlines fixed at release 1.x's (partition core 1,638 sites by 492 rows, top spine 1,213 sites)
     - dies of 12,232.6 and 70,156.0 um2, where the netlist-sized outlines of the new netlists gave
       12,333 and 70,608 um2, over the goals
   * - Setup repair after the partition's legalization
     - placed partition from -96.7 ps (corner crossbar) to met (runs/speed-trial.rst)
   * - Clock leaf buffers moved off the rails of the bank and staging SRAM clock buffers, checked
       after the tree (``make check-clock-leaves``)
     - 2 leaves moved at each level; 0 of 533 and 0 of 606 leaves on a protected rail
   * - The top's floorplanned drop run at the new peak, and M7 straps doubled over the partitions
     - floorplanned drop at the partitions' terminals 1.08% on VDD and 1.11% on VSS, from 1.27% and
       1.28%
   * - Partition views derated one point more than cells at the top
     - ``make abstract-timing`` within 1 ps, from 93 findings up to 2.7 ps optimistic
   * - The top's core tree balanced against the partition's flop mean counted from its tree's root
     - the core flops no longer stand 17 ps after the partitions' flops at SS
   * - The top's ECO takes the AXI and command inputs 15 ps early for hold and their outputs 15 ps
       late for setup
     - flat timing passes at the ports, where it missed by up to 17.8 ps on hold at FF and 43.0 ps on
       setup at SS
   * - Post-tree IR sums (``make ir-sum-tree ir-located-tree``) and the placed path classes
       (``make path-classes``)
     - IR is known before routing; the speed trial's classes are reproducible

Figures
~~~~~~~

Release 2.0's figures from its release run, beside release 1.2's from its own (release 1.1's layout,
and the ECO's top where they differ). Release 1.2 ran at 0.943 ns, release 2.0 at 0.830 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 2.0
     - 1.2
   * - Partition setup at SS, hold at FF (sign-off)
     - +35.0 ps, +12.7 ps
     - +29.4 ps, +13.7 ps
   * - Top hold at FF (sign-off), func and shift
     - +13.1 ps, +5.0 ps
     - +12.1 ps
   * - Setup margin at SS at flop and SRAM inputs, with the views and flat
     - 39.5 ps, 28.7 ps
     - 45.6 ps, 24.2 ps
   * - Setup margin at SS at the partition pins, with the views and flat
     - 97.8 ps, 98.7 ps
     - 104.9 ps, 108.6 ps
   * - Flat hold at SS and FF
     - +35.2 ps, +7.2 ps
     - +21.8 ps, +9.4 ps
   * - Insertion from clk, in a partition, at SS
     - 501.3 ps, 286.1 ps
     - 509.4 ps, 290.9 ps
   * - Skew across the hierarchy, in a partition, at SS
     - 66.0 ps, 32.6 ps
     - 70.0 ps, 35.8 ps
   * - Cells placed, engine (top, each partition)
     - 111,579 (29,503, 20,519)
     - 108,852 (29,608, 19,811)
   * - Cells routed, engine (top, each partition)
     - 125,724 (33,304, 23,105)
     - 124,583 (33,519, 22,766)
   * - Buffers routed, top and each partition
     - 5,415 and 3,388
     - 5,544 and 3,799
   * - SLVT share, partition, top, engine
     - 9.2%, 7.2%, 8.7%
     - 5.9%, 6.3%, 6.0%
   * - Global route overflow, partition and top
     - 0, 84 tracks
     - 0, 3 tracks
   * - Crosstalk estimate, nets over 27%
     - 0 of 34,702 at the top, 0 of 24,392 in the partition
     - 0 of 34,966 at the top, 0 of 24,180 in the partition
   * - IR sum func VDD and VSS, routed (located)
     - 2.51%, 2.65% (2.50%, 2.66%)
     - 2.43%, 2.23% (2.43%, 2.57%)
   * - IR sum func VDD and VSS after the clock tree (located)
     - 2.47%, 2.63% (2.46%, 2.64%)
     - not run
   * - IR sum shift VDD and VSS
     - 0.65%, 0.73%
     - 0.70%, 0.78%
   * - Power, partition and top with its partitions, func
     - 35.24 mW, 185.97 mW
     - 31.33 mW, 165.21 mW
   * - Leakage, partition and top's own cells
     - 1.06 mW, 0.32 mW
     - 1.05 mW, 0.32 mW
   * - Scan chains
     - 8 partition chains of 708 to 709 flops, top chains of 94 to 1,076; scan enable settles 774 ps
       after it changes at SS
     - 708 to 709, 94 to 1,075; 727 ps
   * - Port trace in both simulators
     - 12 of 12 runs alike
     - 12 of 12

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's global route ends 84 tracks over the adjusted capacity (release 1.1: 3), every one on a
  gcell edge with free tracks; detailed routing and DRC are clean.
- The top's ECO takes the AXI and command ports 15 ps early for hold and late for setup, because its
  own timing sees only the top's registers while the port budgets count from every register of the
  engine. The 15 ps was found on this layout and is not derived.
- The partition's views are derated one point more than cells at the top; ``make abstract-timing``
  passes with 0.3 ps of its 1 ps left.
- The post-tree IR sums are the project's own solve, calibrated against the routed sign-off runs.
  The sign-off command cannot analyse a layout without routed nets.
- The top's worst functional VDD cell is a clock leaf at a row end beside the SRAM stack
  (clkbuf_leaf_31__08268_), away from the SRAM clock buffers whose rails the clock leaf rule guards.
  The sums pass.
- The routed engine holds 125,724 cells, 14% over the plan's 110,000 placed cells.
- Five top mutants and two partition mutants survive, as in release 1.2. The pipeline protocol model
  was not run again, because no stage was added. Crosstalk, electromigration and dynamic IR drop are
  not analysed.
- The Verilator build of the top testbench for the port trace comparison takes about 75 minutes.

Release 1.2
-----------

Release 1.2 adds one function to release 1.1. A frame can keep the bricks that earlier frames staged,
which saves their DRAM reads while the volume does not change. The host sets KEEP in the new register
STAGING_CTRL (*Oise-MPR interface*, section Frames), and with KEEP 0 the engine behaves as release
1.1. The change is made in metal only on release 1.1's routed top, with the top's spare cells, and
the partition does not change. The RTL, test and reference model changes are patches in eco/ that
make applies to a copy, so that make still builds release 1.1's database.

The release run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 19c5df5
with an empty build folder. It rebuilt release 1.1 first: the top's final DEF, netlist and SDC equal
those of release 1.1's final database (stage f0148fdd180b) by their SHA-256 sums (``make
meco-start``), and both levels ended SIGNOFF PASS again. The ECO stage (``make meco``, final stage
6ca0cf6250d7) then ran on a copy of that database, signoff/mpr_top_meco.toml ended SIGNOFF PASS with
30 checks passed, and every check of the project's own passed on both tops (``signoff: every level
and check passed``). ``.ci/run`` passed from
a clean clone of commit 8bb0acb with an empty HOME.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - STAGING_CTRL (0x17) with KEEP, two sticky flags in plane setup and the keep decision one gate
       ahead of staging_invalidate (eco/rtl.patch)
     - a repeated 256 x 16 review frame of 28 bricks issues no DRAM read and takes 4,932 cycles
       against 5,436; a frame of 256 bricks saves nothing, since 32 slots hold its bricks
   * - Nine testbench cases (eco/tb.patch) and a reference model that predicts each frame's reads
       (eco/model.patch), a protocol model of kept slots
     - every pixel and each frame's read count checked; mutants 26 of 30, control 19 of 20; line
       coverage 99.1%
   * - Metal-only ECO on release 1.1's routed top (``make meco``)
     - 31 spare cells used, 329 left; 0 cells added, removed, moved or resized; 69 nets routed again,
       31 of them new, at double spacing, with 0 DRC and antenna violations
   * - Shared top configuration in signoff/mpr_top.common.toml, and signoff/mpr_top_meco.toml with a
       frozen table and goals of 0 cells added, removed and moved (review row E1)
     - release 1.1's configuration reads as before; the ECO's ends SIGNOFF PASS
   * - The partition's shift power in the top's shift run comes from the partition's own run
     - the top's shift figure is 61.78 mW, where the typed 12.69 mW per partition gave 62.19 mW

Figures
~~~~~~~

Release 1.2's top against release 1.1's, both from the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - Setup margin at SS with the partition views, flop and SRAM inputs
     - 45.8 ps
     - 45.6 ps
     - ``make flat-timing``, ``make flat-timing-meco``
   * - Setup margin at SS, flat, flop and SRAM inputs
     - 24.2 ps
     - 24.2 ps
     - same
   * - Hold at FF, top sign-off
     - +12.1 ps
     - +12.1 ps
     - sign-off of each top
   * - Hold at FF, flat, func
     - +9.3 ps
     - +9.4 ps
     - flat timing
   * - Insertion from clk, in a partition
     - 509.4 ps, 290.9 ps
     - 509.4 ps, 290.9 ps
     - flat timing
   * - Skew across the hierarchy, in a partition
     - 70.0 ps, 35.8 ps
     - 70.0 ps, 35.8 ps
     - flat timing
   * - Changed paths of the ECO, setup at SS and hold at FF
     - not applicable
     - +72.4 ps, +29.4 ps
     - ``make meco``
   * - New scan links, shift hold at FF
     - not applicable
     - +29.4 ps, the worst of 6 after routing (+26.7 ps before)
     - ``make meco``
   * - Crosstalk estimate
     - 0 of 34,935 nets over, worst 27.0%
     - 0 of 34,966 nets over, worst 27.0%
     - ``make coupling-top``, ``make coupling-meco``
   * - IR sum func VDD, VSS
     - 2.43%, 2.23%
     - 2.43%, 2.23%
     - ``make ir-sum``, ``make ir-sum-meco``
   * - IR sum shift VDD, VSS
     - 0.70%, 0.78%
     - 0.70%, 0.78%
     - same
   * - Top's own power, func, all-hit, shift
     - 165.20, 142.36, 61.78 mW
     - 165.21, 142.37, 61.79 mW
     - sign-off power runs
   * - Spare cells of the top, used and left
     - 0, 360
     - 31, 329
     - ``make meco``
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
     - ``make signoff-meco`` frozen and goals
   * - Nets routed again
     - not applicable
     - 69, 31 of them new, 0 DRC and antenna violations
     - ``make meco``
   * - SLVT share of the top
     - 6.3%
     - 6.3% (the spare cells are RVT)
     - ``make vt-mix``, ``make vt-mix-meco``

Open
~~~~

The three overflowed M3 edges of release 1.1's top stay, because a metal-only change moves no cell.
The other items listed for release 1.1 below stand. The testbench of release 1.2 joins some of
release 1.1's runs to stay within the twelve runs that the sign-off bench takes.

Release 1.1
-----------

Release 1.1 of the Oise-MPR engine is the design at commit 78bdc52. The release run built both levels
from a clean checkout of that commit with an empty build folder and ran ``make signoff
SIGNOFF_ARGS=--record`` once: both levels ended SIGNOFF PASS and every check of the project's own
passed. An earlier run of the same layouts at commit 154beca failed only top-reports-case, whose
partition case did not follow the partition's new ECO stage; commit 78bdc52 mended the case. ``make
ci`` then refused the partition's placement gate, whose scan enable buffers had no supply net after
global placement; commit e1a29f4 connects them in the hook that builds the tree, and a rebuild at that
commit gave a top DEF and netlist byte-identical to the release run's. ``.ci/run`` then passed from a
clean clone of commit e1a29f4 with an empty HOME (``ci: every landing check passed``). The
layouts are partition final stage 2f8bffcaabb9 and top final stage f0148fdd180b. Later commits change
the cell-growth generators, documents and run records, and the records were regenerated from the
release layouts. The RTL is unchanged and the testbench is locked.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Effect
   * - The top's placement, tree and repair read the partition's hand-off views, and the layout
       tool's blanket noise cures are off at both levels
     - the routed top holds 33,519 cells and 5,544 buffers (45,910 and 19,269 in 1.0.1), the
       partition 22,766 cells and 3,799 buffers (25,544 and 5,603)
   * - Crosstalk rule: a bound of 27% of the supply on each net's estimated glitch, derived from the
       receivers' simulated noise margins, a 55 um wire rule before global route, and a repair of the
       nets over the bound in an ECO stage at each level (*Crosstalk estimate*)
     - ``make coupling-top coupling-part`` find no net over the bound (262 and 39 nets on release
       1.0.1's levels)
   * - Fill pins at the channel end of the partition's spine edge, south partitions at MX and R180
       (design review R17)
     - each fill bit's routed wire at the top is 210 um (327 um)
   * - South SRAM's write queue fenced above the SRAM stack, M5 to M7 keep back 10% of their tracks,
       and a last whole global route after the repairs
     - the top's last global route ends 3 tracks over, on three M3 edges with free tracks, from 450
       without these changes (runs/top-routing.rst); the partition's has none
   * - Scan chains ordered by clock leaf after the tree, and scan enable driven by a tree kept from
       repair
     - links across leaves fell from 4,314 to 733 of 5,663 in the partition and from 3,509 to 923 of
       7,592 at the top; scan enable settles 727 ps after it changes at SS, against the 2.0 ns that
       the test protocol leaves (doc/scan_chains.rst)
   * - Staging SRAMs clocked about 50 ps before their writers, input registers from early leaves
     - staging SRAM input buffers 598 (2,298); skew across the hierarchy 70.0 ps (53.3)
   * - Spare cells at both levels (250 and 360, with their ties), counted apart
     - a later functional fix can change metal only (doc/integration.rst)
   * - Input port buffers kept from timing repair, ECO hold repair to 5 ps
     - every top input meets a buffer; hold at FF +12.1 ps (+12.2)

Release 1.1 beside release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.0.1
   * - Partition cells placed, routed
     - 19,811, 22,766
     - 20,155, 25,544
   * - Top cells placed, routed
     - 29,608, 33,519
     - 31,493, 45,910
   * - Engine cells placed, routed
     - 108,852, 124,583
     - 112,113, 148,086
   * - Spare cells, partition and top
     - 250 and 360, with 50 and 72 ties
     - none
   * - Power, partition func and shift
     - 31.33, 12.59 mW
     - 31.29, 12.71 mW
   * - Power, top's own func, all-hit and shift
     - 165.20, 142.36, 62.19 mW
     - 168.36, 142.28, 63.67 mW
   * - IR sum func, VDD and VSS
     - 2.43%, 2.23%
     - 2.10%, 1.98%
   * - IR with located partition current, func, VDD and VSS
     - 2.43%, 2.57%
     - 2.44%, 2.45%
   * - Setup margin at SS apart from the lockups, top's flop and SRAM inputs and partition pins, with
       the views
     - 45.8, 104.9 ps
     - 55.6, 87.9 ps
   * - Hold at FF, top sign-off and flat
     - +12.1, +9.3 ps
     - +12.2, +5.3 ps
   * - Insertion, engine and partition, at SS
     - 509.4, 290.9 ps
     - 498.9, 278.5 ps
   * - Skew, across the hierarchy and in a partition
     - 70.0, 35.8 ps
     - 53.3, 33.4 ps
   * - SLVT share, partition, top and engine
     - 5.9%, 6.3%, 6.0%
     - 10.1%, 9.2%, 9.8%
   * - Wire per fill bit at the top, in the partition
     - 210, 132 um
     - 327, 114 um
   * - Global route overflow, partition and top
     - 0, 3 tracks
     - 0, 501 tracks

Buffers by cause at both levels are in runs/top-cell-growth.rst and runs/part-cell-growth.rst.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The top's last global route ends 3 tracks over the adjusted capacity, where the target is none
  (runs/top-routing.rst).
- The core tree's root carries six delay buffers (five in 1.0.1): the partitions' flops are clocked
  12.4 ps later, and the early SRAM clocks take the part of the hierarchy skew that a shorter core tree
  would need.
- The IR sum rose by 0.33 points on VDD and 0.25 on VSS in func, and the top's setup margin with the
  views fell by 9.8 ps; neither was traced.
- signoff/mpr_top_shift.toml still counts each partition at 12.69 mW of shift power, which the IR sum
  corrects.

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
