Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later, from the same documents, for cases the first round missed. Each finding
below gives the failing case, its severity, the fix taken into the specification, and the test or
run that shows the fix. The state column says what has been run so far. A finding whose state is
"open" has its fix in the specification but no passing evidence yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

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
       strip, at least 2 um from any partition.
     - Floorplan check in CI (region utilization, legal macros, R0 and MY only), top global route
       at zero overflow, equal trunk lengths. Open.
   * - R2
     - The all-hit workload leaves staging and the fill bus idle, and the SRAM Liberty charges
       every SRAM 2.85 mW, so a drop read at the workload understates the functional peak.
     - serious
     - Two windows in the workload (all-hit and full-rate fill). The peak takes the partitions
       from the first and the fill path from the second, with 6.15 mW added to each staging SRAM.
       The IR script scales the measured drop by peak over measured power and by 1.25.
     - Power report of the fill window and the IR summing script. Open.
   * - R3
     - Scaled to about 3 W/mm2 over the partitions, the top needs about 2.5% of drop against a
       1.8% share, while the partition uses less than half of its own.
     - serious
     - The 3% budget is split as 2.5% for the top and 0.5% inside a partition. The top grid uses
       full-width M8 and M9 straps, M7 over the partitions and a feed under every pad.
     - IR run of the floorplanned top grid before placement, then the IR check at both levels
       and the summing script in both modes. Open.
   * - R4
     - A reset of one clock domain alone corrupts the output FIFO: stale beats after a core reset,
       repeated beats and shifted tlast after a pixel reset.
     - serious
     - Two-sided FIFO reset with both pointers held until both sides are out of reset. The frame
       in flight is aborted and output resumes with a tuser[0] beat.
     - Top testbench runs with each reset alone in mid-row and an access in the first cycle after
       release. Open.
   * - R5
     - A core reset with AXI reads outstanding lets stale bursts land in reused staging slots as
       new bricks, giving wrong pixels with no error.
     - serious
     - Replaced after the second review (S5): per-ID outstanding bits kept by the interconnect's
       reset, with stale IDs drained before reuse. No fence reads.
     - Top testbench run with a core reset and eight bursts outstanding, one half delivered, and
       an R beat in the first cycle after release; RTL assertion that no slot is filled from a
       stale ID. Open.
   * - R6
     - A victim chosen only by "no waiting sample" can be evicted while woken samples and queued
       hits still have to read it.
     - serious
     - A use count per slot from tag compare to bank read. The victim needs a count of zero and
       no pending fill, else the tag stage stalls.
     - Pipeline model invariant (every bank read returns the brick named at its tag compare) and
       a directed partition testbench case. Open.
   * - R7
     - A sample held at the tag stage, or inserted in the cycle of a wake-up, keeps a stale wait
       and never issues, so the frame hangs.
     - serious
     - A sample is ready at insert when its slot is valid or that cycle's wake-up names it. A held
       sample reads its slot state again every cycle.
     - Pipeline model with a two-entry window, and a directed window-full case with a frame
       timeout. Open.
   * - R8
     - A partition that allocates a slot during a broadcast of the same brick takes only its late
       beats and reads the old brick's first words.
     - serious
     - The target mask is fixed at the announcement (S2). A partition writes only a broadcast
       that targets it and wakes after all 16 beats. A later request gets a new broadcast.
     - Message model with two partitions and one brick, and a testbench sweep of the second
       request around the announcement. Open.
   * - R9
     - Fill beats take the single-port banks, so a hit that meets a 16-beat fill waits about 26
       cycles against the limit of 9.
     - serious
     - Fills are announced ahead and reserve their bank cycles, woken samples reserve theirs 4
       cycles ahead, and the stepper starts a hit only into a free bank cycle.
     - RTL assertion on every hit, active in the miss-heavy runs of both testbenches. Open.
   * - R10
     - With 11 integer bits a rotated and panned plane wraps and shows anatomy from the other
       side of the volume.
     - serious
     - 13 integer bits, and plane setup rejects a plane whose eight extreme points leave -4096 to
       4095.
     - Top testbench planes from the finding, checked against the reference model. Open.
   * - R11
     - A plane on the far face of the volume reads black, because the zero-weight upper corner is
       counted as outside.
     - moderate
     - A sample is inside when 0 <= c <= dim - 1 on every axis. A zero-weight corner may read
       padding.
     - Testbench case with a plane at z = dim - 1. Open.
   * - R12
     - The staging SRAMs are single port, so a broadcast and incoming R beats for another slot in
       the same macro need twice the accesses that one macro offers.
     - moderate
     - Beat b of slot s is in macro (s + b) mod 2, fill reads go first, and a 2-beat write buffer
       holds R beats (rready low when it is full).
     - Testbench run with back-to-back R beats under a saturated fill bus, and an RTL assertion
       of one access per macro per cycle. Open.
   * - R13
     - ASAP7 has no clock multiplexer, and with five staggered scan clocks two are always high,
       so a select change while they run makes runt pulses.
     - moderate
     - AO22 and inverter wrappers kept from optimization. The select changes only with every
       clock stopped low.
     - Scan shift simulation with shift, capture and shift, clocks stopped at each change. Open.
   * - R14
     - The stock tree builder clocks an SRAM 150 ps before its flops, against 80 ps of skew.
     - moderate
     - Clock wires on M5 and a BUFx12 tree bounded by a maximum skew. SRAM clock pins are taken
       off before the tree and hung on leaf buffers after it.
     - Flat timing after the tree with SRAM pins counted in insertion and skew. Open.
   * - R15
     - A unit-step raster plane with slab depth 1 runs at about 0.44 samples a cycle, because 16
       tags cannot hold a row's bricks.
     - moderate
     - The specification states the AXI bound of a frame that misses. The throughput workload
       uses a resident plane.
     - Workload run on a resident plane, and a raster frame reported against the bound. Open.
   * - R16
     - Choosing the reorder window depth by cell count could add entries only to reach a size.
     - not a fault
     - The depth may settle between 16 and 40 and changes only the miss tolerance.
     - Run record of the choice with miss tolerance and wake-up slack. Open.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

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
     - On a tag stall the stalled sample and every younger one already emitted go back to a
       replay queue at the stepper and are emitted again, with new bank cycles, once a miss can
       be allocated.
     - Pipeline model, the RTL hit-latency and bank-conflict assertions, and a directed partition
       testbench case. Open.
   * - S2
     - A target mask fixed at beat 0 is learned after the partitions must have reserved their
       bank cycles, so a late joiner meets a fill write with hits in flight.
     - serious
     - The target bit travels with the announcement (fill_target). A request that arrives after
       the announcement is served by a new broadcast from staging.
     - Message model, and a partition testbench case with an untargeted announcement followed by
       a targeted rebroadcast. Open.
   * - S3
     - The eight banks draw about 6.6 W/mm2 over 40 x 86 um, which the 50 um bump array cannot
       average out, and neither level's IR run puts the bank current on the top mesh.
     - serious
     - The top mesh and bump feeds are sized for the bank density, and the top IR run applies
       each partition's current at its M6 pins by location.
     - Not built yet. Top IR run with located partition currents. Open.
   * - S4
     - A brick read with an error, or a brick rewritten in DRAM between frames, stays cached and
       gives later frames wrong pixels with no error mark.
     - serious
     - Every tag and every staged brick is invalidated at each frame start, so each frame reads
       the volume afresh.
     - Top testbench error run followed by a clean frame, and a partition case that changes the
       volume between frames. Open.
   * - S5
     - A second core reset before the first fence returns makes the reader take the old fence
       for the new one and write stale data into a slot.
     - serious
     - An outstanding bit per ID, set at AR acceptance and cleared by RLAST, kept by the
       interconnect's reset (axi_rst_n) and never by the core reset. Stale IDs are drained before
       their slots are used.
     - Message model with two core resets in a row, and a top testbench run with a second core
       reset before the stale reads drain. Open.
   * - S6
     - A core reset alone withdraws an offered AR request and an offered output beat, although
       the interconnect and the display pipeline are running.
     - serious
     - An offered AR request is held until accepted and cleared only by axi_rst_n. An offered
       output beat is held until accepted and cleared only by pix_rst_n.
     - Top testbench protocol checks across each reset. Open.
