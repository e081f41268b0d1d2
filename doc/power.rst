Oise-MPR power and IR drop
==========================

The engine has one supply, VDD, and its ground, VSS, each fed from its own bump array. The static
drop on each rail is limited to 3% of the supply at 1.25 times each mode's peak load, from the bumps
to the cells. The partition and the top are signed off separately, so the limit is shared between
them: 2.5% for the top, from the bumps to the partition power pins, and 0.5% inside a partition
(*Oise-MPR specification*, section Power grid and IR drop).

The sign-off command measures the drop of one level at the power of a simulated workload, on the
routed layout with extracted parasitics, at the typical corner (0.7 V), and holds it to 2.4%. The
project's IR sum then scales each level's drop from the measured power to the mode's peak power and
by 1.25, adds the two levels, and holds the sum to 3% on each rail in each mode.

Workloads
---------

Each level has one configuration for each workload, all with the locked limits of its level.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 40

   * - Configuration
     - Mode
     - Workload run
     - Window
   * - signoff/mpr_part_1200.toml
     - func
     - partition testbench, test=workload
     - all-hit window (FIGURE ``hit_window_start_ns`` to ``hit_window_end_ns``)
   * - signoff/mpr_part_1200_shift.toml
     - shift
     - partition shift testbench
     - chains full (FIGURE ``shift_window_start_ns`` to ``shift_window_end_ns``)
   * - signoff/mpr_top_1200.toml
     - func
     - top testbench, test=workload
     - fill window, 2160 to 5559 ns at 0.830 ns
   * - signoff/mpr_top_1200_hit.toml
     - func
     - top testbench, test=workload
     - all-hit window, 426 to 1967 ns at 0.830 ns (power only)
   * - signoff/mpr_top_1200_shift.toml
     - shift
     - top shift testbench
     - chains full (FIGURE ``shift_window_start_ns`` to ``shift_window_end_ns``)

The top testbench gives its window bounds only in its log lines (``workload: all-hit window ... from
X ns to Y ns`` and ``workload: fill window from X ns to Y ns``), so the top's windows are written as
times. You must renew them whenever the testbench or the RTL moves a window. The IR sum reads the
same log lines in each run and refuses power that was counted outside its window.

In the fill window a fill beat is on the bus in every cycle and both staging SRAMs are accessed in
every cycle. The SRAM Liberty charges 1.345 pJ at every clock edge, accessed or not (3.24 mW at the
1.2 GHz grade's 0.830 ns), so signoff/mpr_top_1200.toml adds 6.99 mW to each staging SRAM in the
functional mode to reach the 10.23 mW that a 256x256 SRAM accessed in every cycle draws at that clock.
The brick cache banks need nothing added. In release 1.x's grade the figures were 2.85, 6.15 and 9 mW.

Shift workload
~~~~~~~~~~~~~~

The shift testbenches (tb/mpr_part_shift_tb.sv and tb/mpr_top_shift_tb.sv, listed in
designs/mpr_part_1200_shift.json and designs/mpr_top_1200_shift.json) hold the design in shift and drive each
scan input from its own 16-bit maximal LFSR. Such a sequence changes in half of its cycles, and
every flop of a chain holds a delayed copy of it, so about half of every group's flops change in
each cycle. At the top, test_mode and scan_en are high before any clock runs, clk and pix_clk stay
low, and the five scan clocks run at 4.0 ns with their rising edges 0.8 ns apart. The resets are
held for the first 64 cycles.

Each testbench traces every chain from its scan output: it finds the lag and polarity at which the
output repeats the input. An output that moves and repeats its input at no lag up to the longest
accepted chain fails the run, and so does an unknown output after the chains are full. On the RTL
the scan outputs are tied low, so no chain is found and only this is checked. The power runs ask
for the chains (``+chains=8`` at the partition, ``+top_chains=8 +part_chains=32`` at the top), so
on the routed netlist a missing chain fails the power check. Power is counted from the cycle at which
the longest accepted chain is full (1,024 flops at the partition, 2,048 at the top) to the end of the
run, and the partition testbench also checks that 40 to 60% of a chain's flops change in every
cycle of that window.

At the top, the partitions shift as their routed netlist, which signoff/mpr_top_1200_shift.toml names as
the partition's model. Their RTL has no chains, and its assertions would read the shifted data at
its inputs as traffic.

Peak load
---------

The functional peak is all-hit streaming with fills at full rate. No single window gives both,
because each fill beat takes a bank cycle from the hits. The peak is therefore built from the two
windows of the workload, and the shift peak from the shift workload:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Level
     - P_peak
   * - func
     - partition
     - the partition's power in the all-hit window
   * - func
     - top
     - the fill-window power, with each partition at the partition's P_peak and every other
       instance at the larger of its fill-window and all-hit power
   * - shift
     - partition
     - the partition's power in the shift window
   * - shift
     - top
     - the shift-window power, with each partition at the partition's shift P_peak

For the top in the functional mode this is

  P_peak = P_fill + n x (P_part - P_counted) + sum of max(0, p_hit(i) - p_fill(i))

where P_fill is the power of the fill-window run, n the number of partitions, P_part the
partition's P_peak, P_counted the power that the run counted for each partition, and p_hit(i) and
p_fill(i) the power of instance i in the two runs (power/instances.tsv in each sign-off folder).
The AXI reader, staging buffer and fill path are loaded most in the fill window, and the output
merge in the all-hit window, so each is taken at its own peak. The staging SRAMs' 6.15 mW is part
of P_fill. A top run counts each partition with the power of the partition's own sign-off run, or
with ``macro_mw`` in shift, and the term with P_counted corrects the top's figure where that run
used another window. In shift the sign-off command counts a partition only with a number under
``macro_mw``. ``make power-top-shift`` therefore writes that number from the partition's own shift
run (scripts/partition_power.py reads its report into build/signoff/mpr_part_1200_shift.power.toml, which
signoff/mpr_top_1200_shift.toml includes), so the top's shift run always counts the partition's current
figure. The sum takes P_part from that run as well.

The IR sum
----------

For each mode and each rail, the sum is

  drop = 1.25 x (d_part x P_peak,part / P_measured,part + d_top x P_peak,top / P_measured,top)

where d is the drop that the sign-off command measured at its level, in percent of the supply. The
drop is linear in the load, so the scaling gives the drop at 1.25 times the peak. The sum must be at
most 3%. scripts/ir_sum.py prints P_measured, P_peak and the factor of each level, and the scaled
drop of each level against its share and the sum, for each rail and mode. It fails on a sum over 3%,
on a missing report, figure or drop, on power of the wrong mode, on power counted outside its window,
and on top runs whose instances differ.

Bump feed points
~~~~~~~~~~~~~~~~

The top configurations include signoff/mpr_top.bumps.toml, which gives the feed points of both
rails. scripts/bump_sources.py writes it from the top's DEF with the floorplan IR run's numbers: a
50 um bump pitch about the die centre, VDD 12.5 um below and left of the centre and VSS as far
above and right, so the rails are 25 um apart in x and y. Each 16 um pad is fed at every M9 strap
of its rail that runs under it. For the same floorplan it gives exactly the points of the floorplan
IR run. ``make ir-sum`` first compares the file with the final DEF and fails if they differ.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Does
   * - ``make bumps-top``
     - writes signoff/mpr_top.bumps.toml from build/mpr_top/final/mpr_top.def
   * - ``make power-part-shift``
     - power and IR of the partition in shift
   * - ``make power-top-hit``
     - power of the top in the all-hit window
   * - ``make power-top-shift``
     - power and IR of the top in shift
   * - ``make ir-sum``
     - checks the feed points and sums the drop of both levels in both modes
   * - ``make ir-sum-case``
     - four bad inputs that the sum and the feed point check must refuse (tests/cases/ir_sum)
   * - ``make ir-located``
     - places each partition's current at its pins in the top's drop and sums the levels again
       (needs SciPy)
   * - ``make ir-located-case``
     - a partition run without a power map, which the located check must refuse
       (tests/cases/ir_located)
   * - ``make ir-sum-tree``
     - the IR sum on the databases after the clock tree, calibrated on the routed runs (below)
   * - ``make ir-sum-tree-case``
     - four bad inputs that the post-tree sum must refuse (tests/cases/ir_tree)
   * - ``make ir-located-tree``
     - the post-tree sum with each partition's current at its pins, after ``make ir-sum-tree``
       (needs SciPy)
   * - ``make ir-located-tree-case``
     - the partition's post-tree loads given as the top's, which the located check must refuse
   * - ``make ir-maps``
     - draws the drop maps below from the same runs (needs matplotlib)
   * - ``make sim-shift``
     - both shift testbenches on the RTL in the four-state simulator

The sum reads the whole sign-off runs of both levels for the functional mode, and the folders
build/signoff/mpr_part_shift, mpr_top_hit and mpr_top_shift for the others. Point IR_PART_FUNC,
IR_PART_SHIFT, IR_TOP_FUNC, IR_TOP_HIT and IR_TOP_SHIFT at other folders to sum other runs.
``make ir-located`` reads the same folders, the top's final DEF (IR_TOP_DEF) and the partition's
LEF (IR_PART_LEF), and refuses a top run that was made on another DEF.

Results
-------

Release 2.1.1's release run (commit 8533f3c) gave these sums for the base engine (partition final
56aedfaa6821, top final c97207bb5d77), with every rail passing in both modes:

.. code-block:: text

   ir-sum: func part P_measured 35.25 mW, P_peak 35.25 mW, factor 1.250 (mpr_part_1200)
   ir-sum: func top P_measured 186.43 mW, P_peak 187.03 mW, factor 1.254 (mpr_top_1200)
   ir-sum: func VDD part 0.386% of its 0.5% share, top 1.791% of its 2.5% share, sum 2.177% (limit 3.0%): PASS
   ir-sum: func VSS part 0.360% of its 0.5% share, top 1.693% of its 2.5% share, sum 2.053% (limit 3.0%): PASS
   ir-sum: shift part P_measured 12.49 mW, P_peak 12.49 mW, factor 1.250 (mpr_part_1200_shift)
   ir-sum: shift top P_measured 61.41 mW, P_peak 61.41 mW, factor 1.250 (mpr_top_1200_shift)
   ir-sum: shift VDD part 0.104% of its 0.5% share, top 0.532% of its 2.5% share, sum 0.636% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.111% of its 0.5% share, top 0.593% of its 2.5% share, sum 0.704% (limit 3.0%): PASS

and these for the parity-protected derivative (partition final 163f47639944, top final
d74613e8360f):

.. code-block:: text

   ir-sum: func part P_measured 35.51 mW, P_peak 35.51 mW, factor 1.250 (mprp_part)
   ir-sum: func top P_measured 195.15 mW, P_peak 195.74 mW, factor 1.254 (mprp_top)
   ir-sum: func VDD part 0.393% of its 0.5% share, top 1.421% of its 2.5% share, sum 1.815% (limit 3.0%): PASS
   ir-sum: func VSS part 0.376% of its 0.5% share, top 1.386% of its 2.5% share, sum 1.762% (limit 3.0%): PASS
   ir-sum: shift part P_measured 12.62 mW, P_peak 12.62 mW, factor 1.250 (mprp_part_shift)
   ir-sum: shift top P_measured 64.00 mW, P_peak 64.00 mW, factor 1.250 (mprp_top_shift)
   ir-sum: shift VDD part 0.102% of its 0.5% share, top 0.501% of its 2.5% share, sum 0.602% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.094% of its 0.5% share, top 0.488% of its 2.5% share, sum 0.582% (limit 3.0%): PASS

With each partition's current at its own pins the functional sums are 2.405% and 2.555% (base) and
2.054% and 1.815% (derivative), and after the clock tree 2.150% and 2.022% (base) and 1.782% and 1.664%
(derivative). The sign-off's own worst VDD drop at the base top is 1.428%, at a clock buffer beside the south
staging SRAM, and at the derivative top 1.134%, at u_part0.

Release 2.1 (partition final 83134093cec3 and top final 6b13100df772 for the base engine, 2ace3630054d
and 6841c1b9f8e2 for the derivative) gave functional sums of 1.999% and 2.056% (base) and 2.838% and
1.837% (derivative), and in shift 0.634% and 0.706% (base) and 0.631% and 0.582% (derivative).

Release 2.0 (partition final 74540b340a60, top final e23096507b7c) gave these sums in its release run
at 0.830 ns, with every rail passing in both modes:

.. code-block:: text

   ir-sum: func part P_measured 35.24 mW, P_peak 35.24 mW, factor 1.250 (mpr_part_1200)
   ir-sum: func top P_measured 185.97 mW, P_peak 186.56 mW, factor 1.254 (mpr_top_1200)
   ir-sum: func VDD part 0.380% of its 0.5% share, top 2.134% of its 2.5% share, sum 2.514% (limit 3.0%): PASS
   ir-sum: func VSS part 0.358% of its 0.5% share, top 2.290% of its 2.5% share, sum 2.649% (limit 3.0%): PASS
   ir-sum: shift part P_measured 12.49 mW, P_peak 12.49 mW, factor 1.250 (mpr_part_1200_shift)
   ir-sum: shift top P_measured 61.38 mW, P_peak 61.38 mW, factor 1.250 (mpr_top_1200_shift)
   ir-sum: shift VDD part 0.101% of its 0.5% share, top 0.551% of its 2.5% share, sum 0.652% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.135% of its 0.5% share, top 0.593% of its 2.5% share, sum 0.728% (limit 3.0%): PASS

With each partition's current at its own pins the functional sums are 2.500% on VDD and 2.659% on
VSS, and after the clock tree (section After the clock tree) 2.473% and 2.625%, located 2.459% and
2.636%. The power of each level beside release 1.2's, at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 1.2
     - Change
   * - Partition, all-hit window
     - 35.24 mW
     - 31.33 mW
     - +12.5%
   * - Partition leakage
     - 1.06 mW
     - 1.05 mW
     - +0.7%
   * - Partition SLVT share
     - 9.2%
     - 5.9%
     -
   * - Top with its partitions, fill window
     - 185.97 mW
     - 165.21 mW
     - +12.6%
   * - Top with its partitions, all-hit window
     - 160.16 mW
     - 142.37 mW
     - +12.5%
   * - Top's own leakage
     - 0.32 mW
     - 0.32 mW
     -
   * - Top's SLVT share
     - 7.2%
     - 6.3%
     -
   * - Partition and top, shift
     - 12.49 and 61.38 mW
     - 12.59 and 61.79 mW
     -

Release 1.2's leakage comes from ``signoff run --only power`` of both levels at tag v1.2, on a rebuild
whose final stages equal its release run's. The functional power rose with the clock, less than the
13.6% of the clock ratio, and the partition's SLVT cells leak little at TT, the sign-off's power
corner.

Release 1.1 (partition final 2f8bffcaabb9, top final f0148fdd180b) gave these sums in its release run,
with every rail passing in both modes:

.. code-block:: text

   ir-sum: func part P_measured 31.33 mW, P_peak 31.33 mW, factor 1.250 (mpr_part)
   ir-sum: func top P_measured 165.20 mW, P_peak 165.72 mW, factor 1.254 (mpr_top)
   ir-sum: func VDD part 0.329% of its 0.5% share, top 2.099% of its 2.5% share, sum 2.429% (limit 3.0%): PASS
   ir-sum: func VSS part 0.443% of its 0.5% share, top 1.786% of its 2.5% share, sum 2.229% (limit 3.0%): PASS
   ir-sum: shift part P_measured 12.59 mW, P_peak 12.59 mW, factor 1.250 (mpr_part_shift)
   ir-sum: shift top P_measured 62.19 mW, P_peak 61.78 mW, factor 1.242 (mpr_top_shift)
   ir-sum: shift VDD part 0.090% of its 0.5% share, top 0.608% of its 2.5% share, sum 0.699% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.123% of its 0.5% share, top 0.659% of its 2.5% share, sum 0.782% (limit 3.0%): PASS

The top's own functional drop rose from 1.762% to 2.099% on VDD against release 1.0.1, at 3.2 mW less
power. Its cause was not traced. The rest of this section gives release 1.0.1's runs in detail.

The figures below come from release 1.0.1 (partition a5d7d33bbb4f, top a4f4d29cd5fd). The functional
ones are from the whole sign-off runs of both levels, and the others from ``make power-part-shift
power-top-hit power-top-shift`` on the same views, summed by ``make ir-sum`` with its default folders.
The drops are in percent of the 0.7 V supply. Every power and drop figure in this section rests on
the SRAMs' Liberty and on the added staging power, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Configuration
     - Mode
     - P_measured (mW)
     - P_peak (mW)
     - VDD drop
     - VSS drop
   * - signoff/mpr_part.toml
     - func
     - 31.29
     - 31.29
     - 0.269% (1.88 mV)
     - 0.243% (1.70 mV)
   * - signoff/mpr_part_shift.toml
     - shift
     - 12.71
     - 12.71
     - 0.089% (0.62 mV)
     - 0.097% (0.68 mV)
   * - signoff/mpr_top.toml
     - func
     - 168.36
     - 168.92
     - 1.405% (9.84 mV)
     - 1.333% (9.33 mV)
   * - signoff/mpr_top_hit.toml
     - func
     - 142.28
     -
     -
     -
   * - signoff/mpr_top_shift.toml
     - shift
     - 63.67
     - 63.76
     - 0.491% (3.44 mV)
     - 0.537% (3.76 mV)

The top's functional P_peak is 0.56 mW above its fill-window power, almost all for cells that the
all-hit window loads more, 0.34 mW of it in the clock buffers behind the staging buffer's clock gates.
The staging SRAMs count 9.3 and 9.5 mW in the fill window, 3.1 and 3.3 mW from their Liberty and
6.15 mW added to each. The partition measured 30.18 mW over its fill window, less than over its
all-hit window, which confirms that the all-hit window is the partition's peak. Every chain was found
in both shift runs: 8 of 708 or 709 flops in the partition, and at the top 7 of 1,071 to 1,076 flops
and one of 94 on the pixel tree, besides the 32 partition chains.

.. code-block:: text

   ir-sum: func part P_measured 31.29 mW, P_peak 31.29 mW, factor 1.250 (mpr_part)
   ir-sum: func top P_measured 168.36 mW, P_peak 168.92 mW, factor 1.254 (mpr_top)
   ir-sum: func VDD part 0.336% of its 0.5% share, top 1.762% of its 2.5% share, sum 2.098% (limit 3.0%): PASS
   ir-sum: func VSS part 0.304% of its 0.5% share, top 1.671% of its 2.5% share, sum 1.975% (limit 3.0%): PASS
   ir-sum: shift VDD part 0.111% of its 0.5% share, top 0.615% of its 2.5% share, sum 0.726% (limit 3.0%): PASS
   ir-sum: shift VSS part 0.121% of its 0.5% share, top 0.673% of its 2.5% share, sum 0.794% (limit 3.0%): PASS

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 18 18 24

   * - Mode
     - Rail
     - Partition
     - Top
     - Sum
     - Verdict
   * - func
     - VDD
     - 0.336%
     - 1.762%
     - 2.098%
     - passes
   * - func
     - VSS
     - 0.304%
     - 1.671%
     - 1.975%
     - passes
   * - shift
     - VDD
     - 0.111%
     - 0.615%
     - 0.726%
     - passes
   * - shift
     - VSS
     - 0.121%
     - 0.673%
     - 0.794%
     - passes

Every rail passes in both modes. The first routed partition stood its four lower bank clock buffers
side by side at one row point, (48.8, 65.6) um, which was the partition's worst spot (0.566% on VDD)
and put the functional VDD sum at 3.23%. Buffers that share a row point now stand 8 rows apart, and
the partition's VDD drop fell to 0.269% (runs/ir-sum.rst). The top's worst cells are the clock and
repair buffers in the spine column east of the staging SRAMs. The sign-off command's own IR check
passes at both levels in both modes.

Note that the sum adds each level's worst point, although the two lie in different places, as the
specification's budget does.

Partition current at its pins
-----------------------------

The top's sign-off run takes each partition as one instance with the power of the partition's own
run (``macro_mw`` in shift). Its drop analysis draws that current from a single terminal that joins
the middle of each of the partition's 31 M6 straps on the rail, and reports the terminal as one
voltage at the middle strap (46.386, 213.492 um for u_part0 on VDD). The current of each strap then
follows the stiffness of the top's grid and not the partition's cells. In the functional run of the
release state the VDD straps of u_part0 took from 0.58 to 2.49 mA. No setting of the
sign-off command places the current otherwise, because ``macro_mw`` and the partition's run give
only its amount.

The partition draws its current elsewhere. Its own IR run feeds it at its M6 pins, so the current in
each via from M5 up to a pin is the partition's load at that place (1,176 vias on VDD and 1,160 on
VSS). In the all-hit window 84% of it comes in over the west half of the partition, above the banks
and their clock buffers. Each strap over the banks carries 4.2 to 5.3% of it, and the others 0.3 to
3.3%. In shift the west half takes 59%.

``make ir-located`` places the partition current by that map and sums the levels again:

1. ``scripts/ir_located.py prepare`` reads the maps of both partition runs and the top's runs in both
   modes, and writes the power of every instance and the feed points. It fails on a missing map and
   on a top run that was made on another DEF.
2. ``scripts/ir_located.tcl`` reads the final top at the typical corner in the layout tool, analyzes
   both rails in both modes and writes each rail's network as a SPICE deck.
3. ``scripts/ir_located.py solve`` solves each network twice, with the partition current placed as
   sign-off places it and with the map, which is scaled to the power that the top's run counted and
   mirrored for u_part1 and u_part3. The ratio of the two placements at each partition's worst pin and
   at the worst cell scales the same drops in the top run's voltage file (ir/VDD.voltage.csv and
   ir/VSS.voltage.csv), and the sum is then formed as in ``make ir-sum``.

The check first solves each network as written and compares it with the layout tool's own voltage at
every cell terminal. It fails on a difference over 0.07 mV, and the largest was 0.0011 mV. These
networks drop 12 to 26% less than sign-off's, partly because the layout flow gives M8 and M9 less
resistance (0.336 and 0.356 ohm a square against about 0.4), so only the ratios are carried over.
With 0.4 ohm a square on both layers the ratios moved by at most 0.04 and no sum by more than 0.07%.
The solve needs SciPy, which ``make python-env`` installs before it.

The figures below are for the release state (partition a5d7d33bbb4f, top a4f4d29cd5fd). They come
from the whole sign-off runs and the runs of ``make power-part-shift power-top-hit power-top-shift``
above, read from the default folders.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 18 18 14 16

   * - Mode
     - Rail
     - Top drop, sign-off
     - Top drop, located
     - Worst point, located
     - IR sum, sign-off
     - IR sum, located
   * - func
     - VDD
     - 1.405%
     - 1.675% (x 1.192)
     - u_part3 pins
     - 2.098%
     - 2.437%
   * - func
     - VSS
     - 1.333%
     - 1.711% (x 1.284)
     - u_part0 pins
     - 1.975%
     - 2.450%
   * - shift
     - VDD
     - 0.491%
     - 0.491% (x 1.000)
     - u_part3 pins
     - 0.726%
     - 0.726%
   * - shift
     - VSS
     - 0.537%
     - 0.509% (x 0.948)
     - u_part0 pins
     - 0.794%
     - 0.759%

The located current gives a larger drop in the functional mode, 19% more on VDD and 28% more on VSS.
On VDD the top's worst point moves from the spine's cells to the pins of u_part3, and on VSS it
stays at u_part0, whose worst pin drops 28% more than its joined terminal. The banks' current comes
in near the die's outer edges. The east edge lies 37 um from the last column of VDD bumps and the
west edge as far from the first column of VSS bumps, against 12 um on the other side. The mirrored
partitions u_part1 and u_part3 therefore drop most on VDD, and u_part0 and u_part2 on VSS. In shift
the flops draw more evenly, and the located current gives the same drop on VDD and 5% less on VSS.
The IR sum passes with the located current in both modes, at most 2.450% (functional, VSS), and the
top stays within its 2.5% share.

.. code-block:: text

   ir-located: func VDD located against the current model: cells x 0.994, u_part0 x 0.857, u_part1 x 1.313, u_part2 x 0.775, u_part3 x 1.362
   ir-located: func VDD part 0.336% of its 0.5% share, top 1.762% x 1.192 = 2.101% of its 2.5% share, sum 2.437% (limit 3.0%): PASS
   ir-located: func VSS part 0.304% of its 0.5% share, top 1.671% x 1.284 = 2.146% of its 2.5% share, sum 2.450% (limit 3.0%): PASS
   ir-located: shift VDD part 0.111% of its 0.5% share, top 0.615% x 1.000 = 0.615% of its 2.5% share, sum 0.726% (limit 3.0%): PASS
   ir-located: shift VSS part 0.121% of its 0.5% share, top 0.673% x 0.948 = 0.638% of its 2.5% share, sum 0.759% (limit 3.0%): PASS

The map is the partition's load with its pins at the supply. The current that the partition's own
grid moves between straps when the top's drop varies along them is left out, and that current would
flow toward the stiffer straps, so the located figures err high. The check is not part of
``make signoff``, and the sign-off command's own IR check still judges the joined terminal.

After the clock tree
--------------------

The drop is also summed on the databases after the clock tree, before routing, so that a hot spot of
the tree's buffers is seen while the placement can still change. The sign-off command extracts only
routed nets and cannot analyse these databases, so ``make ir-sum-tree`` uses the layout tool's own
static solve, calibrated on the routed layouts:

1. ``scripts/ir_tree.py prepare`` writes the power of each instance of a layout (the tree stage's
   4_cts.def, or the final DEF) in both modes. The power is taken by instance name from
   power/instances.tsv of the routed sign-off run of the same level and mode, with each partition and
   staging SRAM counted as the top's run counts it. An instance that the routed run lacks takes the
   mean power of that run's instances of the same cell, or the mean of its drawing standard cells
   where the run does not use the cell. The script prints how many instances took this default and
   their power, and how many drawing instances of the routed run the layout lacks (the hold and repair
   buffers of the later stages).
2. ``scripts/ir_trace.tcl`` reads the layout at the typical corner and solves both rails in both
   modes. The partition is fed at its M6 pins, and the top at the bump feed points of its runs, as
   the sign-off runs feed them.
3. ``scripts/ir_tree.py report`` takes the worst drop of each solve, and for each level, mode and
   rail forms

     d_tree = d_sign-off,routed + (d_own,tree - d_own,routed)

   It then scales and sums the levels as ``make ir-sum`` does, with the factors of the routed runs,
   and holds each sum to 3%. It also prints the own drop at the sign-off's worst point on both
   layouts.

The own solve reads the layout flow's layer resistances and the sign-off command the kit's, so the
own figures differ from sign-off's by a steady offset, and only their difference is carried over.
Note that the own solve draws each partition's current over all of its pin shapes, where sign-off
joins them at the middle of each strap, so at the top the two can rank different points worst.

A tree stage is summed with the runs of the final stage that was built from it. The prepare step
refuses a routed run that did not read that final DEF, and a layout that shares fewer than 80% of its
instance names with the run. By default the stages are those of the current scripts
(IR_PART_TREE_DEF with IR_PART_TREE_FINAL, IR_TOP_TREE_DEF with IR_TOP_TREE_FINAL). For a build that
other scripts made, you point these four at that build's stage folders. The routed solves read
IR_PART_DEF and IR_TOP_DEF, the runs are those of ``make ir-sum``, and every output goes under
IR_TREE_DIR. To read the runs of another build folder you set BUILD to it and IR_TREE_DIR to a folder
of your own.

``make ir-located-tree`` solves the post-tree top again with each partition's current at the vias of
its routed run's map, loaded as ``make ir-sum-tree`` loaded it. It forms the ratio of ``make
ir-located`` from these post-tree networks and the sign-off run's split of the routed drop between
cells and partition pins, and scales the top's post-tree figure by it.

The post-tree figures are estimates. They leave out the repair and hold buffers added after the tree,
take the routed run's activity for every cell, and carry over the routed calibration.

Drop maps
---------

Each map shows the worst drop in each 2 um square of a level, on a square-root scale, with both rails
on one scale. The maps are the base engine's, from release 2.1's release run (``make ir-maps`` on its
sign-off runs). The top's analysis reports each partition as one terminal, which shows as a dot, and
leaves the area over the partitions blank.

.. image:: images/ir_part_func.png
.. image:: images/ir_part_shift.png
.. image:: images/ir_top_func.png
.. image:: images/ir_top_shift.png

The power and drop figures rest on the SRAMs' Liberty and on the added staging power, and are
estimates.
