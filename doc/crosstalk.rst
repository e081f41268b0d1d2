Crosstalk estimate
==================

The top's wires run over the four partitions and the two staging SRAMs, and the command, fill and
output buses run side by side through the channels and the spine for tens of microns. When a
neighbour switches, it couples charge into a quiet wire, and the glitch can flip the receiver if it is
larger than the receiver's noise margin. Neither the sign-off nor the project analyses crosstalk, and
from release 1.1 the layout tool no longer adds its own blanket cures on these nets. Crosstalk is
therefore estimated, not analysed, by a rule, a check and a repair:

- a wire rule, applied before the first global route at both levels, so that no wire runs longer than
  the repeater distance between a driver and its loads (a net that must cross an SRAM longer than that
  distance is kept from the rule and left to the check and the repair, since no repeater can stand on
  the SRAM)
- a check of every routed net, which estimates its glitch from the extracted coupling and holds it to
  27% of the supply
- a repair in the ECO stage of each level, which gives every net that the check finds over the bound
  a stronger driver or wider spacing

The estimate uses no timing windows, no library noise models and no propagation of a glitch through
the gates that it reaches. The section Limits lists what it leaves out.

Model
-----

A quiet net (the victim) is held at its rail by its driver. A neighbour (the aggressor) switches with
a ramp of time t and injects the current Cc VDD / t through the coupling capacitance Cc. The victim's
driver and wire drain this current through the resistance R, and the victim's total capacitance C
slows the rise. The glitch peaks at the end of the ramp:

.. math::

   \frac{V_{glitch}}{V_{DD}} = \frac{R \, C_c}{t} \left(1 - e^{-t / (R C)}\right)

For a weak driver or a fast edge (R C much longer than t) the glitch tends to the charge share
Cc / C. For a strong driver (R C much shorter than t) it tends to R Cc / t. The check uses the full
expression with these figures for each net:

=====  ==============================================================================================
Term   Figure for each net
=====  ==============================================================================================
R      holding resistance of the driver, plus half the wire resistance from the driver to the
       farthest node of the net
Cc     the two largest couplings of the net, each summed over all the nodes that it shares with one
       other net
C      ground and coupling capacitance of the net, plus the input capacitance of its loads
t      10 ps, the fastest edge of a long neighbour
=====  ==============================================================================================

The two largest neighbours are taken to switch at once, in the same direction and at the fastest
edge. On a bus these are the wires on either side on the same layer, which change on the same clock
edge. The rest of a net's coupling is mostly to the crossing wires of many other nets on the layers
above and below, and is taken as quiet. The edge and the holding resistance are taken at the fast
corner (FF), where both are at their worst. The margins scale with the supply, so the bound is a
share of the supply.

Bound
-----

The bound comes from the DC transfer curves of the kit's receivers, simulated in ngspice with the PDK's
BSIM-CMG models and cell netlists at each corner. The input levels VIL and VIH are taken where the gain is 1 in
size. A receiver whose driver holds the rail has a low margin NML equal to VIL and a high margin NMH
equal to VDD less VIH. The supplies and temperatures are those of the Liberty headers: 0.63 V and
100 C at SS, 0.7 V and 25 C at TT, and 0.77 V and 0 C at FF.

Each receiver sweeps the input named, with its other inputs at a level that lets it switch the
output. Input B of NAND2x1 and NOR2x1 and input A of NAND3x1 and NOR3x1 sit next to the output in the
series stack, and the other input named sits next to the rail. AO32x1 and OA332x1 are the complex
gates that the netlists use most. The table gives the smaller margin of each receiver as a share of
the supply, over RVT, LVT and SLVT. Every smallest margin is that of the SLVT cell.

========  =====  ======  ======  ======  ======
Receiver  Input  Margin  SS (%)  TT (%)  FF (%)
========  =====  ======  ======  ======  ======
INVx1     A      NML     36.9    37.1    36.5
NAND2x1   B      NML     32.9    33.6    33.2
NAND2x1   A      NML     31.0    31.5    30.2
NOR2x1    B      NML     40.3    40.2    39.6
NOR2x1    A      NMH     37.2    38.7    37.7
NAND3x1   A      NML     30.8    31.8    31.5
NAND3x1   C      NML     27.9    28.7    27.3
NOR3x1    A      NMH     38.5    40.2    40.2
NOR3x1    C      NMH     33.1    35.0    34.0
AO32x1    A1     NML     46.5    46.8    47.2
AO32x1    A3     NML     41.5    41.8    41.1
OA332x1   A1     NML     39.7    39.9    38.6
OA332x1   A3     NML     42.2    42.8    41.7
========  =====  ======  ======  ======  ======

``make noise-margins`` made these figures. It writes one deck for each corner into
``build/checks/base/coupling/noise_margins``, reads the kit's models and netlists where they lie, and
prints VIL, VIH and both margins of every receiver at every threshold flavour and corner, then this
table. You need to run it again only when the kit, the Liberty files or the bound change.

The smallest margin is 27.3% of the supply, at input C of an SLVT NAND3x1 at FF. Neither netlist of
release 1.0.1 uses NAND3x1, but synthesis may choose it, and the smallest margin among the two-input
gates is 30.2% (input A of an SLVT NAND2x1 at FF). The complex gates have two stages and a sharper
curve, so their margins are larger. The bound is 27% of the supply, under every margin in the table.

Holding resistance
------------------

The check reads each driver's resistance from the slope of its output transition against load in the
Liberty tables, divided by ln 9 for a 10% to 90% edge, and takes the slower of the rising and falling
edges. The driver that holds a quiet rail is stronger at the rail itself and weakens as the glitch
grows. ``make noise-margins`` also forces the output of each driver away from its rail and reads the
current that the driver returns, at the rail and at a droop of 27% of the supply, the bound. The high
side (held by the PMOS) is the weaker side of every driver.

===========  ======  ====================  ==================  ===================  =====
Driver       Corner  Liberty slope (kohm)  At the rail (kohm)  At 27% droop (kohm)  Ratio
===========  ======  ====================  ==================  ===================  =====
INVx1 RVT    SS      6.42                  4.41                5.72                 0.89
INVx1 SLVT   SS      4.52                  3.33                4.05                 0.90
BUFx2 RVT    SS      3.23                  2.20                2.86                 0.89
BUFx4 RVT    SS      1.63                  1.10                1.43                 0.88
BUFx12f RVT  SS      0.58                  0.37                0.48                 0.82
INVx1 RVT    FF      2.69                  1.87                2.35                 0.87
INVx1 SLVT   FF      2.21                  1.63                1.94                 0.88
BUFx2 RVT    FF      1.36                  0.93                1.17                 0.86
BUFx4 RVT    FF      0.70                  0.47                0.59                 0.84
BUFx12f RVT  FF      0.28                  0.16                0.20                 0.70
===========  ======  ====================  ==================  ===================  =====

The ratio is that of the resistance at the bound's droop to the Liberty slope. The check scales every
driver's Liberty figure by 0.90, the largest ratio. A glitch that reaches the bound is then drained
through the resistance that the driver has at the bound, so the estimate is exact there for a strong
driver and pessimistic for a weak one. Note that the resistance at the rail is only 0.56 to 0.74 of
the Liberty slope, so a check that took it would miss glitches near the bound.

The partition's outputs at the top take the figure of the partition's Liberty view, the SRAM outputs
that of the SRAM model, and input ports that of BUFx4, the driver that the constraints give them. Tie
cells have no timing tables, their nets never switch, and the check leaves them out. The flow bars
all cells below x1 strength (the ``xp`` and ``x1p`` sizes), so BUFx2 is the smallest buffer that the
repair places. A logic gate of x1 strength can still drive the first part of a long net.

Aggressor edge
--------------

The sign-off limits slew only from above (320 ps, the Liberty default), so the fastest edge is taken
from the design. ``make coupling-edges`` times the routed top at FF in the functional mode with its
SPEF and propagated clocks, and takes the faster of the rising and falling edges at each driver pin.
On the 1.0.1 top (final a4f4d29cd5fd) the 8,379 nets of 20 um or more have edges of 9.8 ps at the 1st
percentile, 11.8 ps at the 5th and 17.9 ps at the median, and the fastest is 6.9 ps. Shorter nets
switch as fast as 3.0 ps, but they couple over a few microns only. The estimate takes t = 10 ps. Note
that 1.0.1 still had the layout tool's cures, whose buffers sharpen these edges, so the figure is
conservative for release 1.1.

Extraction
----------

The SPEF of the routed levels holds coupling capacitances, so no other extraction is needed. The 1.0.1
top has 921,036 coupling and 556,443 ground entries, and the partition has 210,096 and 254,846. The
figures per micron below come from ``make coupling-top`` on the 1.0.1 top, from the nets of 20 um or
more with at least 80% of their wire on one layer, and the last row from every net of 20 um or more.
The resistance is that of nets with a single load.

==========  ============  ======================  ============  ==========
Layer       Coupling      Two largest neighbours  Total         Resistance
            (fF/um)       (fF/um)                 (fF/um)       (ohm/um)
==========  ============  ======================  ============  ==========
M2          0.067, 0.156  0.049, 0.097            0.172, 0.269  33
M3          0.076, 0.138  0.037, 0.071            0.174, 0.209  35
M4          0.094, 0.151  0.051, 0.102            0.186, 0.230  24
M5          0.125, 0.168  0.064, 0.110            0.206, 0.247  25
M6          0.095, 0.142  0.057, 0.106            0.191, 0.233  17
M7          0.089, 0.161  0.046, 0.089            0.181, 0.248  18
All layers  0.093, 0.145  0.040, 0.079            0.203, 0.243  24
==========  ============  ======================  ============  ==========

Each pair is the median and the 90th percentile. The two largest neighbours take 38% of a wire's
capacitance at the 90th percentile and up to 80% on tightly packed runs.

Repeater distance
-----------------

For a wire of length L with the 90th percentile of neighbour coupling (0.079 fF/um), the median total
capacitance (0.203 fF/um) and 24 ohm/um, the glitch reaches the bound at the lengths below.
``make coupling-top`` prints them from the figures of the level that it reads, here the 1.0.1 top.

================  ===================  =================
Driver            Holding (kohm, FF)   Longest wire (um)
================  ===================  =================
INVx1 RVT         2.42                 23
INVx1 SLVT        1.99                 27
BUFx2 RVT         1.23                 37
BUFx4 RVT         0.63                 50
BUFx12f RVT       0.25                 62
================  ===================  =================

The wire's own resistance limits the distance whatever the driver, so a stronger driver alone does
not guard a long wire. The rule guards the typical wire only. A net whose first part is driven by a
weaker gate, whose neighbours take more than the 90th percentile, or that the repairs after the global
route buffered again, is left to the repair in the ECO stage.

The rule is set in each level's back-end settings as ``WIRE_RULE_MAX_LENGTH``. The route stage runs
``flow/common/wire_rule.tcl`` before its first global route. The hook estimates the placed wires,
runs ``repair_design -max_wire_length`` and legalizes the new buffers. It must run before global
route, because the repair does not cut a wire that is already routed for its length alone. The check
reads the setting from the top's back-end settings and prints the glitch of each driver above at
that length.

Repair
------

Each level has an ECO stage between detailed routing and the final stage (``make eco-part``,
``make eco-top``). The stage runs the check on the route stage's extraction with ``--over-file``,
which lists every net over the bound, and the level's ECO script (``flow/mpr_part/eco.tcl`` or
``flow/mpr_top/eco.tcl``) mends each listed net with the procedures of
``flow/common/coupling_repair.tcl``:

- A net that a stronger driver can bring under the bound gets the weakest cell of its driver's family
  (the same function and threshold flavour, INVx1_ASAP7_75t_L to INVx3_ASAP7_75t_L for example) whose
  drive resistance is at most the share that the list gives. Cells that the flow bars, the ``xp`` and
  ``x1p`` sizes among them, are never taken.
- A net that stays over the bound even behind an ideal driver, and a net driven by a port, a partition
  pin, an SRAM pin or a family without a cell strong enough, gets a routing rule of wider spacing. The
  first rule doubles the minimum spacing on every routing layer, and a spaced net that is still over
  the bound in a later round takes the next factor of ``COUPLING_SPACINGS``.
- Clock nets are left to the clock tree.

The factors 2, 4 and 6 keep one, two and three free tracks beside the net on every signal layer,
because each layer's pitch is its minimum width plus its minimum spacing. The kit allows only a few
wider widths on each layer, so the rules keep the minimum width.

The script then legalizes only the new and resized cells, routes their nets and the spaced nets again,
puts the fill back and extracts the result. The stage repeats the check and the repair on that
extraction until no net is over the bound, a round changes nothing, or ``COUPLING_ECO_ROUNDS`` rounds
have run, and the last database goes on to the final stage. Both settings are in ``flow/flow.mk``. At
the top, each round also repairs setup and hold behind the new drivers. A net that no round brings
under the bound stays in the last list, and the check of the final level fails on it.

The list has one line for each net over the bound, worst first, with these tab-separated columns:

=======  ===================================================================================
Column   Content
=======  ===================================================================================
net      name of the net
kind     ``instance`` or ``port``
driver   driving instance, or the port
pin      output pin of the driver, ``-`` for a port
cell     library cell of the driver, for a port the cell that the constraints give it
glitch   estimated glitch in % of the supply
share    share of the two largest neighbours in the net's capacitance, in %
cure     ``driver`` where an ideal driver would bring the net under the bound, else ``spacing``
holding  largest share of the driver's holding resistance that keeps the net at the bound
=======  ===================================================================================

The share in the last column is found by bisection on the model above. The script compares it with
the ratio of the drive resistances in the slow Liberty files, which follows the ratio of the holding
resistances within a family closely enough for the next round to catch a miss.

You find the count of each round and the repairs that it made on the ``eco:`` lines of ``eco.log`` in
the stage folder, which also keeps each round's list (``round1.tsv`` and on) and the script's log
(``round1/eco.log`` and on). Note that the wider spacing is given only to listed nets
after the route. Given to all the port nets in the channels before the first global route, double
spacing raised the top's global route overflow and still left those nets over the bound, and four
times the spacing overflowed the channels (run record *Crosstalk repair*).

Check
-----

``make coupling-top`` and ``make coupling-part`` check the routed level in ``build/mpr_top/final``
and ``build/mpr_part/final``. To check another routed top, you point ``FLAT_TOP_DIR`` at its final
folder and ``COUPLING_PART_LIB`` at the fast Liberty view of the partition that it was built with.
For another partition, you point ``COUPLING_PART_SPEF`` and ``COUPLING_PART_DEF`` at its files. Each run
prints the figures per micron, the repeater distances, the nets checked, the worst net with its
glitch, share, capacitance and driver, the nets over the bound with their drivers, and then a PASS or
FAIL line. The check fails on any file or line that it cannot read, on a SPEF that ends inside a net,
on a driver that no Liberty file describes, and on a coupling to a node that no net holds. With
``--over-file FILE`` it also writes the list of the section Repair to FILE. The list is written under
another name and renamed at the end, so a run that cannot read its inputs leaves no list.

``make coupling-case`` runs three inputs that the check must refuse. The first,
tests/cases/coupling/parallel_run.spef, is a typed-in parallel run of three nets, in which an INVx1
holds ``fill_data_q[3]`` against a BUFx12f neighbour. The check must fail, name that net alone and
list it with its driver pin ``u_fill_inv3/Y``. The second is a SPEF that does not exist, which must
leave no list, and the third a copy of the first cut off inside a net.

Results
-------

The figures come from ``make coupling-top`` and ``make coupling-part`` on the routed levels of
release 1.0.1 (tag v1.0.1, commit ba0baef) and of release 1.1, each built from a clean checkout. The
top was read with the partition's fast view of the same build.

===============================  =========  ============  ==========================  ======  ==========
Build                            Level      Nets checked  Worst net (driver)          Glitch  Over 27%
===============================  =========  ============  ==========================  ======  ==========
1.0.1, final a4f4d29cd5fd        top        47,326        net18780 (BUFx2 RVT)        43.9%   262
1.0.1, final a5d7d33bbb4f        partition  26,944        _12731_ (INVx1 RVT)         42.5%   39
1.1, final f0148fdd180b          top        34,935        net5189 (INVx2 RVT)         27.0%   0
1.1, final 2f8bffcaabb9          partition  24,180        _12743_ (INVx1 RVT)         26.8%   0
===============================  =========  ============  ==========================  ======  ==========

Both levels of release 1.1 meet the bound after the ECO stages' repair, and both levels of release
1.0.1 fail it. At the top, 72 of the 262 nets over the bound are
driven by BUFx2 RVT and 56 by BUFx3 RVT. The worst nets are buffered runs whose two largest neighbours
take 61% to 71% of their capacitance. In the partition the nets over the bound include fill bus inputs
(``fill_brick[13]``, ``fill_data[216]``), whose drivers at the pins are taken as BUFx4.

Limits
------

The estimate does not cover:

- timing windows and the logic of the neighbours, so it counts glitches that cannot happen
- the filtering of a narrow glitch by its receiver, and a glitch that passes through gates
- the change of delay that a switching neighbour causes, which the timing of the sign-off leaves out
- coupling across the hierarchy, because the top sees each partition and SRAM as an abstract and the
  extraction of neither level holds the wires of the other
- a glitch inside the SRAMs, whose models have no layout
- the margins of flop data inputs, SRAM inputs and the partition pins, which were not simulated and
  are taken to be no smaller than those in the table

It is pessimistic in three ways. The weaker side of the driver is paired with the smaller margin of
either side, every neighbour switches at the fastest edge of the design at its own driver pin, and
both neighbours switch together. A net over the bound can be mended by a stronger driver, by a shorter
run beside its neighbours or by wider spacing on its layer, and the repair uses the first and the last.
Repeaters alone do not help a net whose two neighbours take most of its capacitance, and none can be
placed in the channels between the partitions.
