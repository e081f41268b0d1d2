IR sum after the clock tree
===========================

The first sums of the static drop on the databases after the clock tree, for release 2.0 at 0.830 ns.
The sign-off command cannot analyse them, because its extraction stops on a layout without routed nets
(``error run: extraction found no routed net`` on the partition's 4_cts.def). ``make ir-sum-tree`` and
``make ir-located-tree`` therefore solve both levels' grids in the layout tool and calibrate the solve
on the routed layouts (*Oise-MPR power and IR drop*, section After the clock tree).

The layouts are the partition's tree stage 686d5feb8cab with its final stage 1b65be0c698b, and the
top's tree stage 907cde5040c0 with its final stage 18c119ebf43c, at commit 125ee02. The functional
runs are the whole sign-off runs of signoff/mpr_part_1200.toml and signoff/mpr_top_1200.toml on those
finals. The build held no runs of the variant configurations, so ``signoff run ... --only power,ir``
(``--only power`` for the all-hit top) was run on the same final views for this record. Every run and
view was then copied into one build folder, which the targets read with these settings:

.. code-block:: text

   make ir-sum-tree ir-located-tree TOOL_THREADS=4 \
     IR_PART_TREE_DEF=.../mpr_part_1200/cts/686d5feb8cab/results/asap7/mpr_part/base/4_cts.def \
     IR_PART_TREE_FINAL=.../mpr_part_1200/final/1b65be0c698b/results/asap7/mpr_part/base/6_final.def \
     IR_TOP_TREE_DEF=.../mpr_top_1200/cts/907cde5040c0/results/asap7/mpr_top/base/4_cts.def \
     IR_TOP_TREE_FINAL=.../mpr_top_1200/final/18c119ebf43c/results/asap7/mpr_top/base/6_final.def

Loads
-----

Every instance of both tree layouts but 361 of the top's took its power by name from the routed runs.
The later stages add hold and repair buffers, which the tree layouts do not hold yet, so the
post-tree load is a little lower than the routed one.

======================  ===========  ===============  ===============  =========================
Level and mode          Routed run   Post-tree load   At the default   Routed instances left out
======================  ===========  ===============  ===============  =========================
Partition, functional   35.223 mW    35.048 mW        0                651 (0.175 mW)
Partition, shift        12.485 mW    12.406 mW        0                651 (0.079 mW)
Top, functional         185.977 mW   183.711 mW       361 (0.218 mW)   3,359 (2.471 mW)
Top, shift              61.454 mW    60.688 mW        361 (0.097 mW)   3,359 (0.863 mW)
======================  ===========  ===============  ===============  =========================

Calibration
-----------

The own solve of each routed layout, loaded exactly as its sign-off run was, gives the offset that is
removed. Drops are in percent of the 0.7 V supply, before the peak factors.

=====  =====  ====  ================  ============  ===============  ==========
Level  Mode   Rail  Sign-off, routed  Own, routed   Own, post-tree   Post-tree
=====  =====  ====  ================  ============  ===============  ==========
part   func   VDD   0.305%            0.351%        0.351%           0.305%
part   func   VSS   0.287%            0.331%        0.330%           0.287%
part   shift  VDD   0.080%            0.101%        0.101%           0.080%
part   shift  VSS   0.120%            0.150%        0.139%           0.109%
top    func   VDD   1.375%            1.471%        1.460%           1.365%
top    func   VSS   1.494%            1.299%        1.226%           1.421%
top    shift  VDD   0.481%            0.488%        0.486%           0.479%
top    shift  VSS   0.523%            0.431%        0.430%           0.523%
=====  =====  ====  ================  ============  ===============  ==========

In the partition both solves put the worst point where sign-off does (bank_clock_buffer_0 in the
functional mode, _20618_ on VSS in shift), and the tree stage's drop equals the routed one there to
0.001%. In shift on VSS the post-tree figure is 0.011% lower, because _20618_ stands 0.1 um further
east before routing.

At the top the own solve ranks the clock buffers worst (clkbuf_leaf_24__08268_ on VDD and
clkbuf_0__08268_ on VSS in the functional mode), where sign-off ranks the partitions' joined
terminals worst (u_part3 on VDD, u_part0 on VSS). The own solve does not join each partition's pins
at the middle of its straps as sign-off does, and reads those terminals at about half of sign-off's
drop (0.740% at u_part3 against 1.375%). The reported figure follows the own worst point, and on
functional VSS it takes 0.073% off sign-off's drop for a change at the clock root buffer. At u_part0
itself the own solve changes by only 0.001% between the stages:

.. code-block:: text

   ir-sum-tree: top func VSS own tree worst at clkbuf_0__08268_ (105.786, 178.74)
   ir-sum-tree: top func VSS at sign-off's worst point u_part0: own routed 0.738%, own post-tree 0.737%, change -0.001%

With that change in place of the clock buffer's, the top's post-tree functional VSS figure would be
1.493% and its sum 2.230%, which still passes.

Sums
----

Every post-tree sum passes, with and without the located partition current:

.. code-block:: text

   ir-sum-tree: func VDD post-tree part 0.381% of its 0.5% share, top 1.711% of its 2.5% share, sum 2.092% (limit 3.0%): PASS
   ir-sum-tree: func VSS post-tree part 0.358% of its 0.5% share, top 1.783% of its 2.5% share, sum 2.141% (limit 3.0%): PASS
   ir-sum-tree: shift VDD post-tree part 0.100% of its 0.5% share, top 0.599% of its 2.5% share, sum 0.699% (limit 3.0%): PASS
   ir-sum-tree: shift VSS post-tree part 0.137% of its 0.5% share, top 0.653% of its 2.5% share, sum 0.790% (limit 3.0%): PASS
   ir-located-tree: func VDD post-tree part 0.381% of its 0.5% share, top 1.711% x 1.374 = 2.352% of its 2.5% share, sum 2.733% (limit 3.0%): PASS
   ir-located-tree: func VSS post-tree part 0.358% of its 0.5% share, top 1.783% x 1.294 = 2.307% of its 2.5% share, sum 2.665% (limit 3.0%): PASS

The routed sums of the same runs (``make ir-sum`` and ``make ir-located``) stand beside them:

=============  ===========  ===============  ==============  ==================
Mode and rail  IR sum       IR sum,          Located sum     Located sum,
               (routed)     post-tree        (routed)        post-tree
=============  ===========  ===============  ==============  ==================
func VDD       2.106%       2.092%           2.750%          2.733%
func VSS       2.233%       2.141%           2.780%          2.665%
shift VDD      0.702%       0.699%           0.716%          0.713%
shift VSS      0.804%       0.790%           0.780%          0.767%
=============  ===========  ===============  ==============  ==================

The located sums leave the least margin, 0.22% on functional VSS after routing and 0.27% on
functional VDD after the tree, where the top's located figures are 0.08% and 0.15% under its 2.5%
share. The tree stages show no hot spot that routing later removes, so the routed sums remain the
binding ones for these layouts.

The four solves of ``make ir-sum-tree`` took 18 s in all, and ``make ir-located-tree`` 20 s, with
networks of about 250,000 nodes a rail at the top. Each case target took 2 s. The variant sign-off
runs took 2 min 49 s (partition shift), 5 min 3 s (top, all-hit window) and 8 min 18 s (top shift).

Not checked
-----------

The build's current scripts already name newer tree stages (partition e80abea42adf, top fe05f48a3558),
whose routed layouts had no sign-off runs yet, so their post-tree sums were not run. Against the runs
above, the partition's newer tree stage shares every instance name with the routed run, and only the
final stage check refuses it (``was run on another layout than .../f47c7f942ad8/.../6_final.def``).
The fourth case of ``make ir-sum-tree-case`` holds that refusal.

The post-tree figures rest on the routed runs' activity and leave out the buffers of the later
stages. The own solve takes the layout flow's layer resistances, not the kit's, and the located
figures use the routed partition's current map. Power and drop rest on the SRAMs' Liberty and the
added staging power, so every figure here is an estimate.
