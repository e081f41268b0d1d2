Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later, from the same documents, for cases the first round missed. The protocol
models then found two more faults before the RTL of the protocol was written. R17 comes from the
record of the top's cell growth and changed the floorplan in release 1.1. The change of release 1.2
was reviewed in the same way before its design work (E1 to E5), and so were the plans of release 2.0 (S1
to S4) and of release 2.1 (P1 to P7). Each finding below gives
the failing case, its severity, the fix taken into the specification, and the test or run that
shows the fix. The last column also gives the state of that evidence. "Passed" means that every test
named has been run and passes. "Done" means that a record or measurement without a pass bar has
been made. "Open" means that a test is missing, fails or has no recorded result.
You find the runs and their results in *Oise-MPR verification plan*, section Results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - R1
     - A 240 x 282 um die gives the top 21,216 um2, so 2,000 to 2,900 um2 of cells and 5,586 um2
       of staging SRAM fill only 36 to 40% of it. Two 84 um SRAMs stacked also overrun the
       spine's north half.
     - serious
     - The outline follows from synthesis: top region = (top cell area + 5,586 um2) / 0.52. The
       staging SRAMs are stacked on the die's centre line with their pins toward a 12 um logic
       strip, at least 2 um from any partition. The stack later moved to the middle of the spine,
       the north SRAM mirrored, so that each column carries one SRAM's pins (runs/top-back-end.rst).
     - Floorplan check (region utilization, legal macros, SRAMs at R0 or MY, partitions as in
       R17), top global route at zero overflow, equal trunk lengths. Open: the floorplan check
       passes on the placed top (54.1% of the region, channels 9.58 um) and the trunks are 98.5
       to 106.4 um, but in release 2.1.1 the global route ends 10 tracks over the adjusted
       capacity at the base top and 22 at the derivative's (release 2.1: 0 and 43), all on gcell
       edges with free tracks, and detailed routing ends with no violation.
   * - R2
     - The all-hit workload leaves staging and the fill bus idle, and the SRAM Liberty charges
       every SRAM 2.85 mW, so a drop read at the workload understates the functional peak.
     - serious
     - Two windows in the workload (all-hit and full-rate fill). The peak takes the partitions
       from the first and the fill path from the second, with 6.15 mW added to each staging SRAM.
       The IR script scales the measured drop by peak over measured power and by 1.25.
     - Power report of the fill window and the IR summing script. Done: the top's fill-window
       run counts each staging SRAM at 9 mW, and ``make ir-sum`` prints P_measured, P_peak, the
       factor and the summed drop per rail and mode (*Oise-MPR power and IR drop*).
   * - R3
     - Scaled to about 3 W/mm2 over the partitions, the top needs about 2.5% of drop against a
       1.8% share, while the partition uses less than half of its own.
     - serious
     - The 3% budget is split as 2.5% for the top and 0.5% inside a partition. The top grid uses
       full-width M8 and M9 straps, M7 over the partitions and a feed under every pad.
     - IR run of the floorplanned top grid before placement, then the IR check at both levels
       and the summing script in both modes. Passed: the IR check passes at both levels in both
       modes, and the sum is 2.10% on VDD and 1.98% on VSS in func, and 0.79% at most in shift
       (2.44% and 2.45% in func with each partition's current at its own pins, ``make ir-located``).
   * - R4
     - A reset of one clock domain alone corrupts the output FIFO: stale beats after a core reset,
       repeated beats and shifted tlast after a pixel reset.
     - serious
     - Two-sided FIFO reset with both pointers held until both sides are out of reset. The frame
       in flight is aborted and output resumes with a tuser[0] beat. Each caught reset is
       stretched to a full reset of its domain, so a short pulse cannot leave the handshake half
       done.
     - Top testbench runs with each reset alone in mid-row and an access in the first cycle after
       release. Passed: core_reset passes with its first-cycle checks on the edges of *Oise-MPR
       interface*, section Resets, and pixel_reset passes for each of the seeds 1 to 10 in one run.
   * - R5
     - A core reset with AXI reads outstanding lets stale bursts land in reused staging slots as
       new bricks, giving wrong pixels with no error.
     - serious
     - Replaced after the second review (S5): per-ID outstanding bits kept by the interconnect's
       reset, with stale IDs drained before reuse. No fence reads.
     - Top testbench run with a core reset and reads outstanding, one half delivered, and an R
       beat in the first cycle after release, and the RTL assertion that no stale beat reaches
       staging. Passed: core_reset passes, also in the simulator with the assertions active.
   * - R6
     - A victim chosen only by "no waiting sample" can be evicted while woken samples and queued
       hits still have to read it.
     - serious
     - A use count per slot from tag compare to bank read. The victim needs a count of zero and
       no pending fill, else the tag stage stalls.
     - Pipeline model invariant (every bank read returns the brick named at its tag compare) and
       the partition victim run. Passed.
   * - R7
     - A sample held at the tag stage, or inserted in the cycle of a wake-up, keeps a stale wait
       and never issues, so the frame hangs.
     - serious
     - A sample is ready at insert when its slot is valid or that cycle's wake-up names it. No
       sample is held at the tag stage.
     - Pipeline model of the lost wake-up, and the partition window_full run with its frame
       timeout. Passed.
   * - R8
     - A partition that allocates a slot during a broadcast of the same brick takes only its late
       beats and reads the old brick's first words.
     - serious
     - The target mask is fixed at the announcement (S2). A partition writes only a broadcast
       that targets it and wakes after all 16 beats. A later request gets a new broadcast.
     - Message model with two partitions, the top broadcast_sweep run and the partition
       untargeted run. Passed.
   * - R9
     - Fill beats take the single-port banks, so a hit that meets a 16-beat fill waits about 26
       cycles against the limit of 9.
     - serious
     - Fills are announced ahead and reserve their bank cycles, woken samples reserve theirs as
       they are picked, and the stepper starts a hit only into a free bank cycle.
     - RTL assertion on every hit, active in the miss-heavy runs of both testbenches, and the
       pipeline model's hit-latency property. Passed: the model passes, and in the simulator the
       assertion held for all 113,576 hits of the top's twelve runs, each of them 8 cycles.
   * - R10
     - With 11 integer bits a rotated and panned plane wraps and shows anatomy from the other
       side of the volume.
     - serious
     - 13 integer bits, and plane setup rejects a plane whose eight extreme points leave -4096 to
       4095.
     - Planes of the finding in the edges runs of both testbenches, checked against the reference
       model. Passed.
   * - R11
     - A plane on the far face of the volume reads black, because the zero-weight upper corner is
       counted as outside.
     - moderate
     - A sample is inside when 0 <= c <= dim - 1 on every axis. A zero-weight corner may read
       padding.
     - Far-face planes in the edges runs of both testbenches. Passed.
   * - R12
     - The staging SRAMs are single port, so a broadcast and incoming R beats for another slot in
       the same macro need twice the accesses that one macro offers.
     - moderate
     - Beat b of slot s is in macro (s + b) mod 2, and fill reads go first. R beats wait in a write
       buffer with a head register for each macro and 8 entries that both macros share, so both
       macros can take a write in one cycle. rready is low only when the buffer could not hold
       the beats in flight.
     - Top misses run with back-to-back R beats under a saturated fill bus, and RTL assertions of
       one access per macro per cycle and of no write into a slot being broadcast. Passed: R
       acceptance 99.71% with seed 1 in the sign-off run, and 99.66% with seed 1 and 99.90% with
       seed 2 in the simulator, against 86% with the earlier 2-beat buffer.
   * - R13
     - ASAP7 has no clock multiplexer, and with five staggered scan clocks two are always high,
       so a select change while they run makes runt pulses.
     - moderate
     - AO22 and inverter wrappers kept from optimization. The select changes only with every
       clock stopped low.
     - Scan shift simulation with shift, capture and shift, clocks stopped at each change. Passed:
       every chain of both routed levels shifts, and each partition clock pin sees its 1548
       pulses with none shorter than half a period (``make scan-sim-top``).
   * - R14
     - The stock tree builder clocks an SRAM 150 ps before its flops, against 80 ps of skew.
     - moderate
     - Clock wires on M5 and a BUFx12 tree bounded by a maximum skew. SRAM clock pins are taken
       off before the tree and hung on leaf buffers after it.
     - Flat timing after the tree with SRAM pins counted in insertion and skew. Passed: at SS in
       func, 498.9 ps of insertion and 53.3 ps of skew across the hierarchy, 278.5 ps and 33.4 ps in a
       partition, with the SRAM clock pins counted (``make flat-timing``).
   * - R15
     - A unit-step raster plane with slab depth 1 runs at about 0.44 samples a cycle, because 16
       tags cannot hold a row's bricks.
     - moderate
     - The specification states the AXI bound of a frame that misses. The throughput workload
       uses a resident plane.
     - Top workload run on a resident plane, and the raster test reported against the bound.
       Passed: 3998.3 samples per kcycle, and the raster frame runs at 91.9% of the rate that its
       AXI bound allows, in the sign-off run.
   * - R16
     - Choosing the reorder window depth by cell count could add entries only to reach a size.
     - not a fault
     - The depth may settle between 16 and 40 and changes only the miss tolerance. It was set
       from the synthesized cell counts in *Oise-MPR specification*, section Reorder window.
     - Run record of the choice with miss tolerance and wake-up slack. Done: the miss-heavy
       partition runs take 0.4 to 19% fewer cycles at depth 40 than at 16, and the wake-up path has
       241.0 ps of setup slack at SS on the final partition (*Oise-MPR verification plan*, section
       Reorder window depth).
   * - R17
     - The fill data pins sit on both sides of clk, halfway up each partition's spine edge, and the
       south partitions stand at R0 and MY like the north pair. Each fill bit's tree at the top
       therefore runs from the registers at the centre line up and down the spine to all four pin
       groups, 327 um of wire and 11.1 buffers a bit in release 1.0.1 (*Top cell growth*, section
       Fill bus).
     - moderate
     - The fill group (fill_data and the fill control pins) starts 2 um above the south end of the
       partition's east edge, and the other groups follow northward with clk kept at the middle.
       u_part2 and u_part3 stand mirrored about the x axis (MX and R180), so the south end of
       every copy faces the channels and one pin order serves all four. Both levels put their M6
       tracks at the 12 nm offset of M4, because with the kit's 16 nm offset no position puts the
       M4 and M6 pins of a mirrored copy on the top's tracks, and the macro placement refuses it.
       The top's partition power grid takes all four orientations.
     - Floorplan check (fill pins in the south half of the partition edge, partition orientation
       by quadrant, every copy's fill data pins in its half nearest the centre line), partition
       back end and the top's global route. Open: both levels are signed off with the change in
       release 1.1 (partition final 2f8bffcaabb9, top final f0148fdd180b), the check passes on them
       and refuses release 1.0.1's placed partition and a top with u_part2 back at R0, and each fill
       bit's routed wire at the top is 210 um against 327 um (*Top cell growth*, section Causes and
       fixes). The top's last global route still ends 3 tracks over (*Top global route in release
       1.1*).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - S1
     - Eight misses are outstanding, a sample that misses a ninth brick stalls the tag stage, and
       a hit behind it loses the bank cycle that the stepper chose for it. When the stall ends it
       either collides with a fill write or exceeds 9 cycles.
     - serious
     - On a tag stall the stalled sample and every younger one already emitted are squashed and
       emitted again from the stepper, with new bank cycles. The stalled sample goes again as soon
       as a miss can be allocated.
     - Pipeline model, the RTL hit-latency and bank-port assertions, and the partition tag_stall
       run. Passed.
   * - S2
     - A target mask fixed at beat 0 is learned after the partitions must have reserved their
       bank cycles, so a late joiner meets a fill write with hits in flight.
     - serious
     - The target bit travels with the announcement (fill_target). A request that arrives after
       the announcement is served by a new broadcast from staging.
     - Message model, the partition untargeted run and the top broadcast_sweep run. Passed.
   * - S3
     - The eight banks draw about 6.6 W/mm2 over 40 x 86 um, which the 50 um bump array cannot
       average out, and neither level's IR run puts the bank current on the top mesh.
     - serious
     - The top mesh and bump feeds are sized for the bank density, and the top IR run applies
       each partition's current at its M6 pins by location.
     - Top IR run with located partition currents. Passed: the sign-off cannot place a
       partition's current by location, so ``make ir-located`` solves the top's supply network with
       the current of every via up to each partition's M6 pins from the partition's own IR run. The
       located current raises the top's functional drop by 1.19 times on VDD and 1.28 times on VSS,
       and the sum stays at 2.44% and 2.45%, within 3% (*Oise-MPR power and IR drop*).
   * - S4
     - A brick read with an error, or a brick rewritten in DRAM between frames, stays cached and
       gives later frames wrong pixels with no error mark.
     - serious
     - Every tag and every staged brick is invalidated at each frame start, so each frame reads
       the volume afresh.
     - Top axi_errors run followed by a clean frame, and the partition error and frames runs with
       a volume changed between frames. Passed.
   * - S5
     - A second core reset before the first fence returns makes the reader take the old fence
       for the new one and write stale data into a slot.
     - serious
     - An outstanding bit per ID, set at AR acceptance and cleared by RLAST, kept by the
       interconnect's reset (axi_rst_n) and never by the core reset. Stale IDs are drained before
       their slots are used.
     - Message model with two core resets in a row, and the top core_reset run with a second core
       reset before the stale reads drain, and the axi_reset run. Passed: both runs pass.
   * - S6
     - A core reset alone withdraws an offered AR request and an offered output beat, although
       the interconnect and the display pipeline are running.
     - serious
     - An offered AR request is held until accepted and cleared only by axi_rst_n. An offered
       output beat is held until accepted and cleared only by pix_rst_n.
     - Top core_reset and pixel_reset runs with their port checks across each reset. Passed.

Staging write buffer review
---------------------------

The write buffer that closed R12 changed the top's structure, so it was reviewed again from the
requirements, the plan and the changed sections of *Oise-MPR specification* by a reviewer with no
part in it. Cases that held: one access per macro per cycle, no beat for a slot under broadcast, slot
reuse, both resets with beats buffered, error beats, the rready rule never losing a beat, the pool
bound of 11 beats in the engine, no deadlock or starved broadcast, and the 6-cycle fill budget.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - W1
     - An interconnect reset 0.2 cycle after a frame's last RLAST turns that finished read into an
       error brick, because two of its beats were still in the buffer. The window from RLAST to
       the 16th write grew from 7 to 18 cycles.
     - minor
     - *Oise-MPR interface* says that a read counts as in flight until its 16 beats are written,
       up to about 20 cycles after RLAST.
     - A top run with axi_rst_n just after a frame's last RLAST, expecting tuser[1]. Passed: the
       axi_reset run asserts axi_rst_n 0.2 cycle after the last RLAST of a frame under a saturated
       fill bus, and the frame ends with tuser[1]. The ports do not show how many beats are still
       buffered, so the testbench also accepts a frame without tuser[1] if all its pixels are exact.
   * - W2
     - m_axi_rready was low in cycles in which a beat could have been taken (5 of 7 refusals with
       seed 1), against the interface text "could not take another beat".
     - minor
     - *Oise-MPR interface* states the registered rule with the pool of 8 entries. The RTL keeps
       the rule, which leaves the rready path 157 ps of slack.
     - Interface text changed. Passed: the misses run still reaches 99.66% and 99.95%.
   * - W3
     - No run resets either domain while the buffer holds beats, so the clearing of the pool and
       head registers is not tested.
     - minor
     - None in the design. The review's own run with 5 pool entries used and both heads full
       passed for each reset.
     - Core and interconnect resets at 4 or more pool entries under a saturated fill bus in the
       top core_reset and axi_reset runs. Passed: each run asserts its reset just after an edge at
       which m_axi_rready is low, and the simulator showed 6 pool entries in use at both resets.
       The buffer drains into the SRAMs within the 16 cycles of the reset hold, so a pool that the
       reset left uncleared changes no pixel. A copy of the RTL whose write buffer also held its
       beats through the reset failed both runs on the arbiter's assertion.
   * - W4
     - The run record named the simulator's seed where the figures follow the testbench's +seed.
     - minor
     - Run record corrected.
     - Passed.

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - P1
     - An interconnect reset alone, with reads outstanding, drops their bursts. Under the first
       rule, which cleared only the AR register and the outstanding bits, the slots waiting for
       those beats never completed and the frame hung.
     - serious
     - An interconnect reset ends every read in flight as an error brick and clears the stale
       bits, so each requester still gets a broadcast and the frame ends with its error flag.
     - Message model, and a top testbench run with axi_rst_n alone in mid-frame. Passed: the
       model passes, and the axi_reset run cuts a frame with 10 reads outstanding, 5 of them for
       bricks that two or more partitions read. The frame ends with tuser[1].
   * - P2
     - A woken sample that booked its bank cycle exactly 4 cycles ahead met a hit that the stepper
       emitted in the same cycle for the same bank cycle.
     - serious
     - Woken samples book 5 cycles ahead, so the booking is in the schedule before the stepper
       looks at that cycle.
     - Pipeline model, and a partition case with a hit in each cycle after a wake-up, under the
       bank-port and hit-latency assertions. Passed: the model passes, and in the top wake_hits run
       u_part1 emits a hit in each cycle after a wake-up from staging except two, whose hits would
       have read the banks in the cycles that the two woken samples booked. Both assertions are
       active in the simulator.

Release 1.2
-----------

Release 1.2 keeps staged bricks across frames with a change made in metal only on release 1.1's
routed top. Its plan was reviewed against the requirements, the plan, the specification and the RTL,
for failures at limits, errors and mode changes and against the budgets. Cases that held: the point
of the keep decision (no command write between START and the frame start, no read in flight at the
decision), the paths of the core and the interconnect reset, a brick address that depends only on
VOL_BASE, VOL_DIM_X and VOL_DIM_Y, kept slots that stay reusable, and enough spare gates and flops
in the clusters south of the SRAM stack.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - E1
     - The ECO is signed off as release 1.1. A configuration that includes signoff/mpr_top.toml
       takes its design list and its synthesis, DEF and GDS files under build/mpr_top, which an
       including file cannot override. The testbench and RTL checks then run on the unpatched RTL,
       equivalence compares with release 1.1's netlist, and an ECO written over build/mpr_top/final
       loses its frozen start.
     - serious
     - What both configurations share is in an unlocked include. signoff/mpr_top_meco.toml names the
       patched design list, the resynthesised netlist, and the ECO's DEF and GDS in a folder of its
       own, and takes a copy of release 1.1's final database as its frozen start.
     - ``make signoff-meco`` with SIGNOFF PASS, the testbench and RTL checks on the patched RTL and
       equivalence against its synthesis, and the frozen start's hash equal to that of release 1.1's
       final database. Done in the release run at commit 19c5df5: SIGNOFF PASS, 30 checks, with
       bench and rtl on the patched RTL and equiv against its synthesis; ``make meco-start`` found
       the DEF, netlist and SDC sums equal to release 1.1's.
   * - E2
     - A spare flop on a gated clock leaf. Most flops near plane setup and the command decoder are
       behind clock gates, such as the one of the volume base, which opens only at launch. With the
       volume-written flag on such a leaf, a host writes VOL_BASE and sends START with KEEP 1, the
       flag never clocks, and the old volume's bricks are used with no error mark.
     - serious
     - Each spare flop hangs on a clk leaf whose path from the clock multiplexer passes no clock
       gate. The ECO stage checks that path for each spare flop and stops on a gated leaf.
     - ``make meco-case`` shows the check stopping on a gated leaf, and the keep_volume run (VOL_BASE
       written, then START with KEEP 1) passes on the patched RTL and on the ECO's netlist. Done in
       the release run: meco-case stopped on clockgate$_17, the three spare flops hang on
       clknet_leaf_47 and clknet_leaf_88 with no clock gate, and keep_volume passed in the bench and
       in the sign-off's gate-level runs of the ECO's netlist.
   * - E3
     - New nets over the crosstalk bound. Release 1.1's worst top net is at 27.0% after its repair
       (``make coupling-top``, *Crosstalk estimate*). An x1 spare driver reaches the bound at about
       23 um, and a stronger driver, the usual cure, is barred because placement is frozen.
     - serious
     - The changed nets are routed at the wider spacing from the start, a net over about 23 um is
       relayed through a spare BUFx4, and the crosstalk estimate runs in the ECO stage, which may
       only widen the spacing.
     - ``make coupling-meco`` on the ECO's top finds no net over the bound. Done in the release run:
       0 of 34,966 nets over, worst 27.0%.
   * - E4
     - Shift hold on the new scan links. The top's worst hold at FF is +12.1 ps in release 1.1's
       sign-off (*Oise-MPR release notes*). A spare flop on its own leaf, spliced into the nearest
       chain, gives two links that change leaf, with no hold buffer on either.
     - serious
     - Each spare flop is spliced between two chain flops on its own leaf, shift hold at FF is timed
       on the ECO database before routing, and a spare BUFx4 delays a link that still fails.
     - Shift timing at FF in ``make meco`` before routing and in ``make signoff-meco``, ``make
       scan-sim-meco`` on the ECO's netlist, and the chain description written again. Done in the
       release run: the six new links hold 26.7 ps before routing and 29.4 ps after, no delay
       buffer was needed, sign-off hold at FF is +12.1 ps, and scan-sim-meco passed.
   * - E5
     - KEEP in an ignored bit. Release 1.1 lets a host write any value into the bits outside the
       listed fields. Such a host that also rewrites the volume in place between frames would keep
       old bricks under release 1.2 and get wrong pixels with no error mark.
     - serious
     - KEEP has a register of its own, STAGING_CTRL at 0x17, which release 1.1 rejects as unknown,
       so no host of release 1.1 can set it.
     - The keep_ignored_bits run (a WRITE with a nonzero ignored bit to each existing register, then
       START, with staging invalidated at the frame start) on the patched RTL and on the ECO's
       netlist. Done in the release run: passed in the bench and in the sign-off's gate-level runs of
       the ECO's netlist.

Release 2.0
-----------

Release 2.0 closes the engine again at 1.2 GHz for the SoC's faster bin, with every absolute figure of
the requirements and the outlines of release 1.x kept, and with release 1.2's staging keep merged into
the RTL. Its plan was reviewed against the requirements, the plan and the RTL before the design work.
Cases that held: setup uncertainty at 3% of each period, the SRAM power per access, the throughput in
samples per second, the quantization of the workload window at the output, the port-skew bar at the
new period, level names with a number suffix, a report for the partition macro at the top, the SRAM
Liberty's minimum period, and the netlist scan and reset testbenches, which run with zero delay.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - S1
     - The merged top testbench fails the lock. Merging release 1.2's testbench change into tb/ makes
       tb/mpr_top_tb.sv differ from a locked copy that is release 1.1's, so the lock check fails in
       CI and in every sign-off run, and a lock row cannot stand as an open item.
     - serious
     - The locked copy is release 1.1's top testbench with release 1.2's change applied, fixed before
       the work started, and the merged file must equal it. The README and the release notes say that
       release 1.2 was signed off against the earlier lock.
     - ``signoff run --only lock`` on signoff/mpr_part_1200.toml and signoff/mpr_top_1200.toml, and
       the lock of each release in *Oise-MPR release notes*. Passed in the release run: the lock check passed on both levels' configurations, and the release
       notes give each release's commit and lock.
   * - S2
     - A pipeline cut in the wrong place breaks the bank schedule. A stage at window issue or at the
       bank address register puts woken reads 6 cycles ahead, on a fill's beat 0. A stage at the tag
       compare puts emitted reads on the woken ones, and a stage at the partition pins changes the
       fill lead of 6 that the interface and the locked fill source fix.
     - serious
     - A stage after the bank read is free while the hit latency stays at most 9 cycles. A stage before
       the bank read needs one more fill register inside the partition (internal lead 7, lead 6 at the
       pins) and a new run of the pipeline protocol model. No stage goes at the partition pins, and the
       fill path may take its one spare cycle.
     - The bank-schedule assertion and the hit and fill latency assertions in every testbench run, and
       the pipeline protocol model again after any cut before the bank read. Passed: the speed trial closed both levels by Vt and size with no stage added
       (runs/speed-trial.rst), so the hit latency stays at 8 cycles and the fill lead at 6, and the
       three assertions are active in every testbench run of the release run, which passed. The
       pipeline model was not run again, because no stage went before the bank read.
   * - S3
     - Core and pixel clocks in lockstep. The locked top testbench starts pix_clk at 1.666 ns from a
       fixed phase. At a core clock of 0.833 ns every pixel edge falls 38 ps before a core edge in
       every run and seed, so the output FIFO, pixel_reset seeds 1 to 10 and the two-sided reset are
       tested at one phase only.
     - serious
     - The grade is signed off at 0.830 ns (1.205 GHz, setup uncertainty 24.9 ps), where the phase
       moves 6 ps every pixel cycle and sweeps the core cycle every 138 pixel cycles.
     - The locked limits at 0.830 ns, the phase sweep stated in the README, and pixel_reset seeds 1 to
       10 and the output FIFO cases run at that period. Passed in the release run: both levels' benches at 0.830 ns, with pixel_reset seeds 1 to 10 (the
       FIFO's two-sided reset), core_reset and axi_reset among the top's twelve runs, and the README
       states the sweep.
   * - S4
     - No IR margin for a local hot spot. Scaled by the clock, release 1.1's sums reach 2.76% on VDD
       and 2.92% on VSS with the partition current located, and one clock leaf buffer at a row end
       raised release 1.1's sum by 0.33 points, three times the margin left. A floorplanned IR run
       has no cells to show such a spot.
     - serious
     - Clock leaf buffers are kept off the row-end rails of the bank and SRAM clock buffers and checked
       after the tree, the grid is strengthened where the floorplanned run at the new peak shows the
       least margin, and the IR sum and located sum run after the tree and again after routing, each
       held to 3% per rail.
     - ``make check-clock-leaves`` and its failing case, the floorplanned drop at the new peak, and
       ``make ir-sum ir-located`` with their post-tree counterparts on both levels. Passed in the release run: no clock leaf on a protected rail at
       either level (2 moved at each), the case refused; the floorplanned drop at the partitions'
       terminals 1.08% and 1.11% after the M7 straps over them were doubled (1.27% and 1.28%
       before); sums after the tree func 2.47% VDD and 2.63% VSS, located 2.46% and 2.64%; after
       routing func 2.51% and 2.65%, located 2.50% and 2.66%; shift at most 0.73%. The post-tree sums
       are the project's own solve, since the sign-off command cannot analyse a layout without routed
       nets. Release 2.0's worst top cell is again a clock leaf at a row end beside the SRAM stack,
       which the rule does not cover.

Release 2.1
-----------

Release 2.1 adds the parity-protected derivative (mprp_part, mprp_top) beside release 2.0's engine:
parity on every bank and staging word, error outputs for the SoC's fault collector and a register
that plants errors for a field test. Its plan was reviewed before the design work by two reviewers
who had the requirements, the plan, the specification, the interface, the RTL, the testbenches and
release 2.0's figures. Cases that held: the partition outline's arithmetic, both checkers within the
cycle at 0.830 ns (the staging check about 620 ps with the derated SRAM output), the hit latency and
fill path unchanged, and the IR sums scaled by the added power (near 2.8% on VSS). The reviewers'
spine width of 71 to 74 um was not taken over, because the floorplan script's own formula gives about
69 um from release 2.0's region at 52% and the derivative's added area.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - P1
     - A late invalidation wipes a new slot. The use count falls one cycle after the bank read, so a
       stalled miss for another brick can take the slot of a brick whose last reader saw a parity
       error before the registered error arrives. Invalidating the brick's tag then clears the new
       pending entry, its broadcast matches no entry and is written into another slot, and the
       waiting samples never wake. Bank injection makes this routine.
     - serious
     - Only an entry that is still valid and still holds the failing read's brick is invalidated. A
       victim has a use count of zero even when invalid, so readers in flight never lower a reused
       slot's count. The pipeline protocol model runs again with the invalidation path.
     - Testbench case of a bank error on the last reader of a slot with a miss waiting for a victim,
       under bank injection and with a planted flip, and the pipeline protocol model with the
       invalidation. Passed: the partition error runs victim_race and entry_race and the top's
       inject_bank run, and the pipeline protocol model with the invalidation path, which refuses the
       naive invalidation, the naive victim and four more altered rules (*Protocol models*).
   * - P2
     - Unwritten words are checked. Reads ended by an interconnect reset make error bricks whose
       staging words were never written. In four-state simulation they are unknown, so err_staging,
       the slot drop, bank parity and then the tag array go unknown and the top's interconnect reset
       run fails. In silicon an interconnect reset would be reported as a memory fault.
     - serious
     - No staging check on a slot that already carries an error, and no bank check or invalidation on
       a slot that holds an error brick.
     - The interconnect reset run and every other top testbench run on mprp_top, and the four-state
       reset simulation of the routed derivative netlists. Passed: the top's axi_reset run and every
       other locked run on mprp_top, the partition's error_brick and reset_in_flight runs, and the reset
       simulations of both routed derivative levels (runs/derivative-closure.rst).
   * - P3
     - A dropped slot strands a late joiner. A partition that joined a slot after its broadcast was
       announced waits for a rebroadcast. A staging error with no rebroadcast announced yet would let
       the slot be dropped, so the request, its credit and its pending tag are lost and the frame never
       ends.
     - serious
     - A staging error turns the slot into an error slot, served to every waiting partition with
       fill_error and freed by the error slot's rules. err_staging pulses once a slot and evt_parity
       once for each invalidated entry, so one upset is counted once.
     - Testbench case of a staging error during the first broadcast with a second partition joined for
       the rebroadcast. Passed: the top's late_joiner and staging_sweep runs.
   * - P4
     - Injection that never fires. With KEEP set and every brick of the frame kept, staging injection
       finds no brick to stage, no err_staging comes and the field test reports a failed checker.
     - serious
     - A frame with INJECT_STAGING set invalidates the staged bricks at its frame start whatever KEEP
       holds. The specification states that PARITY_CTRL, double buffered, applies to every frame
       started while it holds a 1, and that bank injection needs a brick read in the partition.
     - Testbench cases of staging injection in a frame whose bricks were all kept, and of a frame after
       the test frame with PARITY_CTRL written back to 0. Passed: the top's keep_inject run.
   * - P5
     - CI twice over a missed aim. CI took 88 minutes against an aim of 20, 71 of them in one build of
       the top testbench. A second engine's function checks, placement gate, early sign-off and two
       equivalence proofs would take it to 105 to 180 minutes.
     - serious
     - CI takes at most 45 minutes from a clean clone. The port trace comparison and the proof that
       the base netlists equal release 2.0's run in ``make signoff``, once a release, and the two
       engines' CI steps run side by side.
     - CI time from a clean clone with an empty HOME, given in the README: 18.9 minutes with both
       engines, in four lanes side by side, from a clean clone of commit 353fa55 (18.9 minutes at
       8d80391). Passed. The proof that the base netlists equal release 2.0's passed in release 2.1's
       release run.
   * - P6
     - The checker in the failing cycle. Release 2.0's partition missed by 96.7 ps on the corner
       crossbar in its speed trial. Two 17-input XOR trees a bank and a reduction over eight banks,
       registered with the crossbar, would double that cycle's depth in the same pin channels.
     - serious
     - The 16 group flags are registered beside the crossbar register and reduced in the x-lerp cycle,
       so the error joins its sample one stage on. The 32 staging byte flags are registered with the
       staging output register and reduced before the centre-line register. The checkers are a path
       class of their own in the trial.
     - The derivative's trial by path class, and the hit latency (8 cycles) and fill path (5 cycles)
       assertions in every testbench run. The trial (runs/derivative-trial.rst) placed both levels at
       0.830 ns with no parity class failing: the bank check's worst path keeps +67.3 ps and a bank
       read into its group flag +154.9 ps, the staging check +51.7 ps. Passed: both routed derivative
       levels ended SIGNOFF PASS in release 2.1's release run (commit cc70a21), and every testbench run
       held the latency assertions.
   * - P7
     - The locked testbenches test the base engine. They instantiate mpr_part and mpr_top by name, so
       a derivative wrapper that sets PARITY to 1 leaves them elaborating the PARITY 0 engine, and
       they pass without simulating the derivative.
     - serious
     - The derivative's design lists bind those names to the PARITY 1 engine, and a check in each run
       shows that the simulated banks are the 256x34 ones.
     - That check in every run of mprp_part and mprp_top, seen failing once on the base engine. Passed:
       each run prints its SRAM census and fails on a 256x32 bank, and the case
       tests/cases/parity_binding runs a locked bench on the base engine and fails.
