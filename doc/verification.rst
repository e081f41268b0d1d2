Oise-MPR verification plan
==========================

The engine is verified at two levels against one reference model. A partition testbench drives
mpr_part alone through its ports, with a model of the top's miss and fill side. A top testbench
drives mpr_top through its ports, with a command driver, an AXI slave model and an output monitor.
Both are self-checking: each compares every pixel with the reference model, checks the rules of
*Oise-MPR interface* on its ports, and ends with BENCH PASS or BENCH FAIL. Assertions in the RTL
check the pipeline budgets and the hazards inside. The miss and fill protocol is also model checked,
and the sign-off command and the project's own checks cover the implementation.

Reference model
---------------

The reference model is the SystemVerilog package in model/mpr_ref_pkg.sv. It follows the section
Number formats and sampling of *Oise-MPR specification* bit for bit, and computes in 64-bit
integers, so no coordinate of a test plane can wrap in the model. It gives:

- the value of each sample and pixel of a frame, and the plane check at START
- the brick layout in DRAM, as the data that the AXI slave model returns
- each partition's configuration registers for a frame
- the AXI bound of a frame that misses, from the bricks that each row touches
- with the patch of release 1.2, the reads of a frame from the bricks kept at its start (section
  Release 1.2)

Both testbenches import it and take their expected pixels from it.

Testbenches
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - tb/mpr_part_tb.sv
     - partition testbench
   * - tb/mpr_fill_source_tb.sv
     - the top's side for the partition testbench: takes misses with a chosen miss_ready pattern,
       and announces and sends fills with a chosen latency, merged, untargeted and errored
       broadcasts, keeping the fill bus rules
   * - tb/mpr_top_tb.sv
     - top testbench
   * - tb/mpr_cmd_driver.sv
     - sends command packets, well formed or with a chosen fault, with random gaps
   * - tb/mpr_axi_slave_model.sv
     - AXI read slave with long and random latency, interleaved IDs, gaps, a held ARREADY, a paused
       burst and error responses, whose data is a function of the address
   * - tb/mpr_out_monitor.sv
     - takes the output stream with a chosen tready pattern and checks each beat, tlast and tuser,
       the hold rule, the edges at which a pixel reset takes m_out_tvalid low and lets it rise, and
       that no stale beat leaves after a reset

You select a run with ``+test=NAME`` and may give ``+seed=N``. Each run has a watchdog, so a hang
fails. The sign-off command runs at most twelve runs of a testbench and needs them to finish in
under 40 seconds together, so the runs are kept short and each covers several cases. Its list for
the partition is the twelve runs below. The top testbench also takes ``+test=A+B``, which runs the
tests one after the other from one power-on reset, and ``+seeds=FIRST-LAST``, which repeats the
cases of pixel_reset for every seed in the range and names the seeds that fail, and ``+trace``, which
prints the ports at every clock edge (section Simulator comparison). Its sign-off list
is workload, misses+raster, slab, edges, axi_errors, commands, update, core_reset, pixel_reset with
``+seeds=1-10``, broadcast_sweep, axi_reset and wake_hits.

Partition runs
~~~~~~~~~~~~~~

Every partition run checks each pixel against the model, except pixels that read an errored brick,
and checks at every cycle:

- res_valid only under the permission rule of the results port, with res_eog and res_eof on the
  right pixels
- miss requests only for bricks that the frame needs, and only inside a frame
- evt_frame_done after the last pixel, with no miss outstanding
- one evt_error for each targeted broadcast that carried fill_error, within 8 cycles of its last
  beat
- no active or unknown control output during or after reset
- no frame without progress for 4,000 cycles

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - workload
     - a resident plane at slab depth 1 in four bricks, measuring the all-hit window, then a plane
       with a new brick for every sample and fills answered at once, which must keep a targeted
       fill beat on the bus for at least 128 cycles in a row
     - throughput, power windows (R2)
   * - miss
     - two oblique planes that miss often, with fill latency from 5 to 60 cycles, merged and
       untargeted broadcasts, miss_ready low a quarter of the time, and random and burst res_ready
     - hit latency during fills (R9)
   * - error
     - errored bricks among the first that a frame touches, errored broadcasts to the other
       partitions, the same region read afresh with a new volume, and a frame that fetches errored
       bricks more than once
     - S4
   * - frames
     - 19 frames, each written while the one before runs and started in the cycle after its
       evt_frame_done, with a different register written in the start's own cycle each time. The
       average runs through every slab depth and the maximum through three.
     - register sets, S4
   * - blank
     - frames in blank mode, with no miss, before and after a normal frame
     - rejected planes
   * - edges
     - far faces of a ramp volume, a first sample on the last voxel, one raw unit either side of the
       volume, the low faces, steps of 5 voxels from x = 0 and back from x = 1023, the 45 degree
       plane of R10, a volume of one voxel and the bricks around voxel 7
     - R10, R11
   * - backpressure
     - res_ready held low for 300 cycles while misses and fills go on, permissions every other
       cycle in both phases, isolated one-cycle permissions and bursts, and miss_ready high every
       other cycle in both phases
     - results and miss ports
   * - tag_stall
     - twelve or sixteen bricks along the normal with late fills, and a plane on which every sample
       misses, so that 8 misses are outstanding and samples stall at the tags. The run checks the
       peak of 8 and that, after a stall at 8, a miss is requested while other fills are still
       pending.
     - S1
   * - untargeted
     - untargeted announcements of a brick that the partition needs or has pending, at delays that
       sweep, then the targeted broadcast
     - R8, S2
   * - victim
     - a staged brick asked for again at once while woken samples still name the victim slot, 16
       bricks all in use at once, and 16 bricks met again in every row
     - R6, victim order
   * - window_full
     - fill latency swept from 20 to 76 cycles so that fills complete at each stage of a full
       window, with res_ready held low in every second frame
     - R7
   * - reset
     - rst_n with fill beats on the bus, with results held back, and inside an announcement's lead.
       Writes and cfg_start during the reset are ignored, and the next frame is written from the
       first cycle after it and relies on the registers that the reset cleared.
     - partition reset

Wake-up train
~~~~~~~~~~~~~

tests/benches/mpr_part_wake_tb.sv is a second partition testbench, run by the sign-off command as an
extra testbench of the partition's configuration. It drives mpr_part through its ports with a fill
responder of its own that takes every miss at once and answers it after a fixed latency, and it checks
every pixel against the reference model. Its one run, wake_train, times the stepper against a
train of woken reads.

In each of its two frames the first 40 samples lie in brick 0 and sample 40 in brick 1. The miss for
brick 0 is answered after 80 cycles, so all 40 samples wait in the window and the stepper has no
credit for sample 40. After beat 15 of the broadcast the 40 woken samples take 40 bank cycles, and
the stepper emits a coordinate only into a free bank cycle (*Oise-MPR specification*, section Bank
cycles and replay), so the miss for brick 1 cannot reach the pins less than 40 cycles after that
beat. The run fails when it does. The frames use slab depths 8 and 5, the second with the window
filled by a whole row.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Design
     - Depth 8
     - Depth 5
   * - rtl as it stands
     - 49 cycles, passes
     - 49 cycles, passes
   * - hit_busy held at 1 (mutant 90)
     - 20 cycles, fails
     - 20 cycles, fails

Top runs
~~~~~~~~

Every top run checks each output beat, tlast and tuser against the model, the hold rule of each
port, the ports during a core reset, and that no beat leaves outside a frame or after a reset has
taken effect. The hold rule of m_out_* has one exception. A pixel reset takes m_out_tvalid low at
the 3rd or 4th pix_clk edge after pix_rst_n falls (*Oise-MPR interface*, section Resets), and the
monitor, which samples at the edge after, accepts the drop of an offered beat only at the 4th or 5th
edge. From the 5th edge m_out_tvalid must stay low until the 20th edge after pix_rst_n rises. A
frame in which no two partitions need the same brick and none needs more than 16 must read each
brick exactly once, because no partition then evicts a brick or asks for one twice.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - workload
     - a resident plane held by one brick, giving the all-hit window of at least 4,000 samples at
       the output, then a plane with a brick for every sample, giving the fill window
     - throughput, power windows (R2)
   * - misses
     - a first frame in which only u_part0 reads, fifteen bricks and then four of them again, which
       leaves tag entries 15 and 4 the least recently used, then a plane in which each partition
       meets sixteen bricks of its own again in every row and reads each once. Then three oblique
       planes drawn from each of two seeds and a shallow plane whose bricks every partition shares,
       with ARREADY and R gaps, interleaved IDs, command gaps and random tready, and back-to-back
       interleaved R beats under a saturated fill bus. The sign-off list runs it as misses+raster.
     - R12, victim order
   * - slab
     - slab depths 1 and 16 in both modes, and slabs of 5 and 7 that leave the volume
     - slab arithmetic
   * - edges
     - the rotated plane of R10 outside the volume and crossing x = 0, u = 5.0 from x = 0 and
       u = -5.0 from x = 1023, the far faces, planes at the limits of plane setup, and rejected
       planes, with no read issued for a plane outside the volume or rejected
     - R10, R11
   * - axi_errors
     - error responses on all beats, on beat 9 and on beat 15 of chosen bricks, the same plane read
       afresh, and a brick failing in two frames before a clean one
     - read errors, S4
   * - commands
     - each kind of malformed packet, CLEAR_ERROR, and the error reaching the next frame
     - command decoder
   * - update
     - a new plane and volume written while a frame runs, a START while a frame runs, two
       registers changed while the next frame runs, and a START queued behind a frame that u_part0
       finishes long after the other three, because it waits 1,500 cycles for a brick of its own
     - shadow registers, frame start
   * - core_reset
     - rst_n alone with an AR held, reads outstanding, one burst paused after five beats, an output
       beat held and a command beat waiting, an R beat in the first cycle after release, a second
       reset before the stale reads drain, the next frame on a new volume checked pixel by pixel,
       and a reset pulse over two edges. The frame after that pulse writes only U_X and runs on the
       reset values of every other register, with one read. Last, rst_n 0.2 cycle after an edge at
       which m_axi_rready is low under a saturated fill bus, with 22 reads outstanding, and the next
       frame on a new volume checked pixel by pixel.
     - R4, R5, S5, S6, W3
   * - pixel_reset
     - pix_rst_n alone in mid-row with the FIFO full, again with a beat offered, and a reset pulse
       over two edges. With ``+seeds`` the three cases are repeated for each seed, every generator
       of the testbench reseeded.
     - R4, S6
   * - broadcast_sweep
     - a second partition's request for a shared brick, swept in 45 steps of one cycle from about 20
       cycles before the announcement to 20 after, then in 5 steps of 20 cycles. The early steps
       meet the announcement of another brick, and one step meets the shared brick's own. Then a
       plane in which four other bricks are allocated first, so that the shared brick lies in staging
       slot 4, with its latency stepped over 13 cycles. One step brings the second request in the
       cycle in which the slot's broadcast is taken, and the run checks that the brick was read into
       slot 4.
     - R8, S2
   * - raster
     - a unit-step raster plane 1024 wide that misses, reported against the AXI bound. It runs after
       misses in the same run.
     - R15
   * - axi_reset
     - axi_rst_n held from power-on while a frame starts, whose reads wait for its end and which
       ends clean. Then axi_rst_n alone in mid-frame with two reads outstanding, one of them partly
       delivered, and an AR offered, the frame ending with tuser[1], and the next START taken in
       the first cycle after release. Last, rst_n with all 32 read IDs outstanding and axi_rst_n
       while they are stale. Then axi_rst_n alone with 10 reads outstanding, 5 of them for bricks that
       two or more partitions read. axi_rst_n 0.2 cycle after an edge at which m_axi_rready is low
       under a saturated fill bus. axi_rst_n 0.2 cycle after a frame's last RLAST under a saturated
       fill bus, where the frame may end with tuser[1] and must be exact if it does not. Last,
       axi_rst_n after beats 4, 8 and 12 of a burst whose every beat is in error, with the next frame
       started during the same reset, which must end without tuser[1]. Every cut frame ends and the
       frame after it is checked.
     - interconnect reset, P1, W1, W3
   * - wake_hits
     - u_part1 hits in one brick for three rows and then meets a brick that u_part0 has already
       staged, so that it is woken by a broadcast from staging while its window still has room and
       its stepper emits hits around the wake-up. Six frames of 4 to 6 rows in both modes.
     - P2

Pass criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Measure
     - Passes when
   * - each run
     - the run ends with BENCH PASS and no failed assertion
   * - ``hit_samples_per_kcycle``, partition and top workload
     - at least the goal of *Oise-MPR specification*, section Throughput
   * - R acceptance under back-to-back R beats and a saturated fill bus, top misses
     - at least 99% of the cycles in which a beat is offered
   * - raster frame
     - the frame's cycle count is reported against the reference model's AXI bound
   * - reset runs
     - no stale or repeated beat leaves the output, and each port takes an access offered in the
       first cycle after release
   * - frame cut by axi_rst_n after its last RLAST
     - it ends, with tuser[1], or without it and with every pixel exact
   * - each top run in both simulators
     - the same port trace and beat count, apart from the unknown values that the interface leaves
       free (section Simulator comparison)

The workload runs print the throughput figure and the bounds of both windows, which the power
analysis and the IR script use. The partition prints the bounds as FIGURE lines, and the top in its
``workload:`` log lines.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Testbench or model
     - Result
     - Notes
   * - partition testbench
     - 12 of 12 runs pass
     -
   * - top testbench
     - 12 of 12 runs pass
     - pixel_reset passes with each of the seeds 1 to 10. The misses run reaches an R acceptance of
       99.71% with seed 1 under beat-by-beat interleaved IDs (*Design review*, R12), and 99.81% with
       seed 2, in both simulators.
   * - top workload
     - 3998.3 samples per kcycle
     - all-hit window on a resident plane
   * - protocol models
     - both pass
     - two counterexamples were found and fixed on the way (*Design review*, P1 and P2)

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command measures line and branch coverage over all runs of a testbench together, and
draws mutants of the RTL that the runs must catch. No coverage exclusion is used.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - partition
     - 100% (736 of 736)
     - 100% (284 of 284)
     - 28 of 30
     - 20 of 20
   * - top
     - 99.1% (1572 of 1586)
     - 98.1% (670 of 683)
     - 26 of 30
     - 19 of 20

The test results and figures of both levels come from their whole sign-off runs in the release run
of 1.0.1, and the top's simulator figures from ``make sim-top`` on 2026-12-22. The top's twelve runs
take 4.6 s of simulation together and the partition's 0.5 s, against a limit of 40 s for each.

The top leaves slab depths 6 and 9 to 15 of the accumulator unreached, which the partition testbench
covers, and branches that no legal input reaches. These are the default arms of the partition's and
plane setup's register decode, which plane setup never uses, a second request from a partition for
a brick that it has pending at the arbiter, a frame start during an arbiter lookup, which cannot
happen while a miss is outstanding, and an unused state code of the arbiter.

The broadcast_sweep run now kills the control mutant that keeps the old targets of staging slot 4
when a request joins the slot in the cycle in which its broadcast is taken (rtl/top/mpr_miss_arbiter.sv,
line 305). The second part of the sweep puts the shared brick in slot 4 and meets that cycle, and the
mutant then targets u_part0 again with a brick that it no longer waits for. Before, the sweep met
that case on slots 1 and 2 only, and the control figure was 18 of 20.

Four of the five survivors change no port under any legal input.

- rtl/top/mpr_fill_bus.sv, line 284. The mutant clears fill_error in each cycle without a beat
  instead of holding it, so fill_error differs only while fill_valid, which is loaded from the same
  beat_valid_stage[1], is low. A partition uses fill_error only in the bank writes of a broadcast,
  and a beat missing from the bus there clears the brick's whole flag, so no fill completes before
  beat 0 of the next broadcast loads the error again.
- rtl/top/mpr_axi_reader.sv, line 286. The mutant leaves read_error out of the reset of the R data
  path, so at the first edge of a reset it still takes an error beat handed to staging in the cycle
  before, and from the second edge it is 0, because the R input register is reset. That beat belongs
  to a read still in flight. An interconnect reset ends that read as an error brick at the same edge,
  which marks the same slot and, through evt_error, the same frame. A core reset holds the arbiter and
  the frame error in reset for the 16 cycles of the reset hold. The axi_reset run cuts bursts in
  error with axi_rst_n and checks the frame started during that reset, which stays clean with or
  without the mutant.
- rtl/top/mpr_clock_reset.sv, line 81. The mutant gives the partitions scan_en without test_mode.
  In each of the modes func, shift and capture of *Oise-MPR specification*, section Clocks and
  modes, scan_en AND test_mode equals scan_en, and *Oise-MPR interface* holds both at 0 in
  functional operation. Only scan_en high with test_mode low, which no mode uses, would show it.
- rtl/part/mpr_brick_tags.sv, line 233, in u_part2. The mutant leaves squash, squash_stall and
  lookup_valid out of the reset. They then take the stall and commit of the tag stage, which are 0
  from the second edge of the reset because stage_valid is cleared at the first, and every register
  they feed is held in the same reset. A partition reset lasts at least 16 cycles in functional
  mode, because the synchronizer stretches each reset that it catches. Only a test-mode reset of one
  cycle could show it.

The fifth, rtl/top/mpr_miss_arbiter.sv line 220, loads the match and victim registers in every
state instead of in the lookup state alone. Only the victim can differ. A lookup that waits for the
read master, while ARREADY holds the AR register full, then chooses its victim again in each cycle,
and may take a slot that became reusable during the wait instead of the one chosen at the lookup.
Both choices keep the rules of *Oise-MPR specification*, section Merging and staging, which takes
free slots first and then staged bricks in turn from the last one replaced, but does not say in
which cycle the choice is made. The mutant changes ARID and which staged brick stays available, so
a test could tell it apart only by checking a choice that the specification leaves free. It stays
a survivor until the specification fixes that cycle or states that the order is free.

The derivative's top draws one more control mutant that survives, rtl/part/mpr_part_body.svh line
501 in u_part1, which holds ``!miss_valid && !miss_retry`` at 1 in miss_stream_ready. It changes no
port under any input. miss_valid and miss_retry are set only together with miss_held, and
miss_accepted follows an offer by one cycle, while an offer is always followed by an idle cycle and a
refused miss is offered again only after one. So whenever miss_valid or miss_retry is high,
miss_held is high and miss_accepted is low, the other term (``!miss_held || miss_accepted``) is 0, and
the mutant gives the same 0 as the design. It was found in this release's runs, and no earlier record
gives the derivative top's control survivors.

The partition's control figure was 19 of 20 until the wake_train run of the wake-up train
testbench (section Wake-up train) caught the mutant that holds hit_busy of rtl/part/mpr_bank_schedule.sv,
line 48, at 1. That mutant lets the stepper emit into a bank cycle that only a woken read holds, and
the locked runs do not time the emissions. Two partition mutants survive, and neither changes a port
under any legal input.

- rtl/part/mpr_reorder_window.sv, line 211, the group-end flag of window entry 0 held at 0. A group
  holds 8 pixels of S samples each and a frame holds whole groups, so the last sample of every group
  has an index of 7 mod 8 within its frame. Every sample of a frame enters the window once, in order,
  and the window's 40 entries are filled in turn from entry 0 after every reset. Because 40 is a
  multiple of 8 and cfg_start may come only while the partition is idle (*Oise-MPR interface*, section
  Configuration), each frame starts at an entry that is a multiple of 8 and the last sample of a group
  always lands in an entry numbered 7 mod 8. Entry 0 never holds a group end, or a frame end. A window
  depth that is not a multiple of 8 would break this argument.
- rtl/common/mpr_clock_gate.sv, line 10, the clock of window entry 13's clock gate inverted. The gate
  then latches its enable in the high phase of clk, and the entry's payload flops load the insert bus
  at the falling edge in the middle of the insert cycle instead of at the rising edge that ends it.
  The insert bus comes from registers of the tag stage and does not change between those two edges,
  so the entry holds the same payload from the next rising edge on. Only a read of the entry at the
  edge that ends its insert cycle could tell the two apart, and none is made there. A wake-up compare
  reads an entry only while it waits, a woken read only after its wake-up and retirement only when its
  result is in, and each needs an entry that was busy before that cycle, which an entry being
  inserted is not (the window's assertion checks it). The mutant changes when the payload loads, a
  matter of timing that no zero-delay simulation can show.

Every run of the top also passes from a start with every register and memory at 1, which the
mutants check uses when the runs allow it and which shows a register that a reset does not clear.

RTL assertions
--------------

The assertions are immediate assertions in the RTL. The sign-off command's simulator build does not
enable them, so every run of both testbenches is also run in the project's simulator, where they
are active and a failed assertion fails the run.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Check
     - Module
   * - each hit gives its sample within the hit latency budget, counted from its last emission,
       and res_valid comes only under the permission rule of the results port
     - mpr_part
   * - no bank is read and written in one cycle, and each fill beat on the bus is the one expected
     - mpr_brick_cache
   * - no fill is announced over reserved bank cycles
     - mpr_bank_schedule
   * - no sample enters a busy window entry, no woken read meets a direct read, and no result
       arrives for an entry without a read
     - mpr_reorder_window
   * - a targeted fill matches exactly one pending slot, a fill completes only into a pending slot,
       no use count is released at 0, and an allocation finds exactly one victim
     - mpr_brick_tags
   * - the miss queue never overflows
     - mpr_miss_queue
   * - each fill beat reaches the pins 3 cycles after its staging read, beat 0 comes FILL_LEAD
       cycles after its announcement, each announcement has a target, and broadcasts do not
       overlap. An elaboration check holds the staging-to-bank path within its 6 cycles.
     - mpr_fill_bus
   * - one access per staging SRAM per cycle, no beat written into a slot while it is broadcast, no
       beat stored with every write buffer entry in use, and a write buffer count that agrees with
       its free entries
     - mpr_staging
   * - no beat of a stale read ID reaches staging, RLAST comes on beat 15, R beats come only on
       outstanding IDs, no ID carries two reads, and no R beat is taken while the input register
       still holds one
     - mpr_axi_reader
   * - a slot is broadcast only with its 16 beats written and a target, beats are written only into
       a slot being fetched, a brick is in one slot at most, and no slot is reused while its read
       ID is busy
     - mpr_miss_arbiter
   * - no pixel enters a full merge buffer, each group is 8 pixels long, and at most two frames are
       open in the merge
     - mpr_output_merge
   * - no beat is written into a full output FIFO
     - mpr_async_fifo
   * - a START seen at the pins agrees with the decoded packet
     - mpr_cmd_decoder

The hit-latency assertion held in every run of ``make sim-top`` on 2026-12-22. The twelve runs of
the top's list checked 113,576 hits between them, and every one took 8 cycles from its last
emission to its sample, one cycle inside the budget. In a copy of the RTL whose bound was lowered to
7 cycles, the wake_hits run failed on its first hits, which shows the check active in these runs
(*Design review*, R9).

Simulator comparison
--------------------

The sign-off command runs the top testbench in Verilator, which has two states and starts every
register at zero, and ``make sim-top`` runs the same list in the project's four-state simulator. The
same RTL and stimulus must give the same trace at the ports in both, except where *Oise-MPR
interface* leaves a port free.

Port trace
~~~~~~~~~~

With ``+trace`` the top testbench prints a TRACE line at every rising edge of clk and of pix_clk. The
line holds the clock, the edge count from power-on, the time in ps and every port of that clock in
hex, in the order of the ``TRACE clk ports`` and ``TRACE pix_clk ports`` lines printed at the start.
The clk line carries rst_n, axi_rst_n, m_axi_*, s_cmd_* and the test ports, and the pix_clk line
carries pix_rst_n and m_out_*. The values are taken with $strobe at the end of the edge's time step,
so an input shows what the design sampled at the edge and an output what it drives after it. X and Z
appear only in the four-state simulator. The lines go into the run's log, because the sign-off
command does not let a testbench write files. Without ``+trace`` nothing is printed, so the sign-off
runs take no longer.

Comparison targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Runs
   * - ``make sim-compare``
     - misses+raster in both simulators with ``+trace``, compared edge by edge
   * - ``make sim-compare-all``
     - every run of the top's sign-off list, compared in the same way
   * - ``make sim-compare-case``
     - seven altered copies of the misses+raster log, a missing log and a simulator that is not
       installed, each of which the comparison must refuse

The comparison builds the testbench in Verilator with the options that the sign-off command uses and
the cell and SRAM models of tests/models, which the four-state runs also read, in
build/simcompare/LEVEL/verilator. The build of the top testbench takes 71 to 75 minutes with three
jobs and is repeated only when a source changes, so the comparison runs in ``make signoff`` and not in
``make ci``. Both simulators run with seed 1. For each clock the two traces are
compared line by line, and then the output beat counts and verdicts of the runs. The comparison
fails on the first differing line of each clock and prints both lines. It also fails when a
simulator, a log or a trace header is missing, when a run does not pass, and when a trace line
cannot be read or an edge is missing. A value that is unknown in one simulator and known in the
other is accepted only in the cases below, and the comparison prints how many edges each case took.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Ports
     - Rule
   * - the first three edges of the power-on reset
     - every port
     - every port is taken low within 4 edges (*Oise-MPR interface*, section Resets)
   * - valid low
     - the payload of m_axi_ar*, m_axi_r*, s_cmd_* and m_out_*
     - a transfer, and with it its data, exists only at an edge with valid and ready high
       (*Oise-MPR interface*, opening paragraphs)
   * - pixels of a brick delivered with an error
     - the unknown lanes of an offered m_out_tdata, whose other lanes must agree
     - such pixels are not defined (*Oise-MPR interface*, section Output stream). The output
       monitor fails a run on an unknown pixel that it checks, so only these can pass.

Differences found
~~~~~~~~~~~~~~~~~

The misses+raster run passed in both simulators, but gave 668 output beats in Verilator and 628 in
the four-state simulator. The traces first differ at clk edge 2604, on s_cmd_tdata, in the WRITE of
origin_x for the first random plane of the run (trace lines shortened)::

  first clk difference at edge 2604: s_cmd_tdata 00bc32f200000008 against 00a009ba00000008
    Verilator: TRACE clk 2604 2455100 1 1 0 1 03001c8e00 0f 5 1 1d 0 1 cceee17c... 17 0 0 00bc32f200000008 1 1 0 ...
    four-state: TRACE clk 2604 2455100 1 1 0 1 03001c8e00 0f 5 1 1d 0 1 cceee17c... 17 0 0 00a009ba00000008 1 1 0 ...

The six random planes of the misses test drew their fifteen values inside the argument list of one
call. The language leaves the order in which a call's arguments are evaluated open, and Verilator
evaluates them from the last while the four-state simulator evaluates them from the first, so each
simulator ran its own planes (64 x 3 at slab depth 1 against 64 x 4 at slab depth 2 for the first).
The RTL plays no part in it. The testbench now draws each value in a statement of its own, from the
last argument to the first, which keeps the planes that the sign-off runs have always used.

With every sign-off run compared, axi_reset differed next, at clk edge 3228 on m_axi_arready,
m_axi_rdata and m_axi_rid. There the testbench asserts axi_rst_n at a drawn offset of 0.5 of a period
after a rising edge, which is the falling edge at which the AXI slave model drives its outputs. Verilator then skips that
falling edge for every process that waits on it, because the process that changed axi_rst_n resumed
from its delay in the edge's time step and went on to wait on clk. The slave model missed a cycle
and its random draws fell one behind. A testbench of three processes shows the same in Verilator
5.046. The offset of a reset from its clock edge is now moved 10 ps off the falling edge, and every
reset is driven with a nonblocking assignment, so the design and the models see a reset change
after any edge in its time step.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Before, Verilator and four-state
     - After, Verilator and four-state
   * - misses+raster
     - 668 and 628 beats, traces differ from clk edge 2604
     - 668 and 668 beats, same trace over 21,511 clk and 12,176 pix_clk edges
   * - axi_reset
     - 304 and 304 beats, traces differ from clk edge 3228
     - 304 and 304 beats, same trace over 13,551 clk and 7,670 pix_clk edges
   * - the other ten
     - same traces
     - same traces

The traces of Verilator are unchanged by these fixes in every run except axi_reset, which gains the
falling edge that it used to lose. The other eleven sign-off runs keep their stimulus exactly.

The remaining differences are unknown values of the four-state simulator in the cases that the
interface leaves free. In every run these are the outputs in the first three edges after power-on,
and m_axi_araddr and m_axi_arid while m_axi_arvalid is low up to the first read, because the AR
register has no reset. In axi_reset 14 offered beats between pix_clk edges 922 and 1145 carry unknown
pixels of bricks cut by the interconnect reset, which Verilator gives as 0 from its cleared SRAM
model::

  Verilator: TRACE pix_clk 922 1535597 1 72a1598a0060916c 1 1 0 0
  four-state: TRACE pix_clk 922 1535597 1 72a1598axx60916c 1 1 0 0

Reorder window depth
--------------------

REORDER_DEPTH is 40. Its miss tolerance was measured by running the partition testbench's
miss-heavy runs at each depth that the specification allows, with ``tools/depth_sweep.sh`` on
2026-12-22. The table gives the cycles that each run takes.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Depth 16
     - Depth 24
     - Depth 32
     - Depth 40
     - 40 against 16
   * - miss
     - 3,441
     - 3,230
     - 2,877
     - 2,793
     - -18.8%
   * - victim
     - 9,275 (fails)
     - 8,963 (fails)
     - 8,768
     - 8,584
     - -7.5%
   * - tag_stall
     - 4,853 (fails)
     - 4,832
     - 4,832
     - 4,832
     - -0.4%
   * - window_full
     - 6,767
     - 6,597
     - 6,587
     - 6,360
     - -6.0%
   * - untargeted
     - 3,819
     - 3,847
     - 3,775
     - 3,330
     - -12.8%

The runs marked as failing were written for depth 40. At depths 16 and 24 the victim run never
reaches its case of a fill train holding all 16 tags. At depth 16 the tag_stall run reports a
stalled miss that waited 19 free bank cycles against its limit of 16. Only depth 40 is built, so
neither is a finding against the design, but a change of depth must start from these two runs.

The wake-up path was timed on the final partition (a5d7d33bbb4f) at SS in func, with propagated
clocks, the partition's parasitics and 5% OCV, in a session of the layout tool. Its worst path runs
from u_window.wake_slot[3] to u_window.woken[5] with 241.0 ps of setup slack, against 23.2 ps for
the partition's worst register-to-register path in the same session. The registered 4-bit slot
compare therefore leaves the wake-up well off the critical path at the largest depth.

Protocol models
---------------

The miss and fill protocol was model checked before its RTL was written, with small Murphi models
in model/murphi. *Protocol models* describes what they check, what they leave out and what was
decided from them. You run them with ``make model``, outside CI. Each counterexample that they
found is to be covered by a testbench case, and *Design review* says which are. A third model checks
the staging keep of release 1.2.

Release 1.2
-----------

Release 1.2 lets a frame keep the staged bricks of the frames before it (*Oise-MPR interface*,
section Frames). The change was made on release 1.1's routed top, whose RTL, testbench and reference
model stayed as they were: make applied eco/rtl.patch, eco/model.patch and eco/tb.patch to a copy of
the project, and the runs of release 1.2 used that copy. Release 2.0 merges the three patches into
rtl/, model/ and tb/, and the keep cases are runs of the top's design list (section Release 2.0).
The targets that this section names (``make meco``, ``make sim-keep`` and their cases) and
designs/mpr_top_meco.json stay at release 1.2's commit (tag v1.2).

Reference model
~~~~~~~~~~~~~~~

The patch adds three names to the reference model and changes none of the others.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name
     - Gives
   * - ``brick_set_t``
     - a set of bricks, indexed by the 24-bit brick index
   * - ``staging_kept(keep, volume_written, read_error_seen)``
     - whether a frame start keeps the staged bricks, from KEEP and the two conditions that the
       frame start clears
   * - ``frame_reads(frame, kept, staged, reads)``
     - the bricks that the frame reads (``reads``), from the bricks staged at its start
       (``staged``, which it then sets to the bricks that can be staged at the frame's end)

``frame_reads`` returns 1 where the interface fixes the reads: each brick in ``reads`` is read exactly
once and no other brick is read. That holds when the frame's bricks fit in the 32 slots with those
kept, or when no brick is kept, no two partitions share a brick and none needs more than 16, the
rule of release 1.1 above. It assumes no reset in the frame and no stale read ID. Where it returns
0, each brick in ``reads`` is read at least once and others may be read. A frame for which it returns
1 must issue exactly those reads.

Runs
~~~~

eco/tb.patch adds nine keep cases to the patched copy of tb/mpr_top_tb.sv and changes nothing that
release 1.1's runs do. On the patched RTL those twelve runs give the same logs with the patched
testbench as with release 1.1's. The keep cases use the same AXI slave model, command driver and
output monitor and compare every pixel of every frame with the reference model. Each case states for
every frame whether its start keeps the staged bricks or invalidates them, as section Frames of
*Oise-MPR interface* gives it. The testbench counts the AR handshakes between one frame start and
the next, prints the count of each frame and holds it to ``frame_reads``. Where that returns 1 the
count must be exact. Otherwise each brick that it names must be read, and a kept frame may save at
most one read for each of the 32 slots. designs/mpr_top_meco.json runs the keep cases three to a run,
after one power-on reset each, and a case that follows another in a run starts from KEEP 0.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - Content
     - Covers
   * - keep_repeat
     - a small frame repeated with KEEP 1, then in maximum mode, zoomed and moved by a brick, which
       read only the bricks that were not kept
     - staging keep
   * - keep_off
     - the same frames with KEEP 0, KEEP 1 and 0 in one packet, KEEP switched on and off, and a volume
       rewritten in DRAM between frames with KEEP 0
     - KEEP 0 as release 1.1
   * - keep_volume
     - VOL_BASE_LO and then VOL_BASE_HI written alone before a START with KEEP 1, each moving the plane to
       a volume whose bricks have the same indices, then each of the five volume registers written with
       the value it holds
     - E2, staging keep
   * - keep_slverr
     - SLVERR on every beat of a brick, DECERR on beat 9, and SLVERR on the last beat of a new brick in a
       frame that keeps the others, each followed by a frame that reads every brick again
     - staging keep
   * - keep_resets
     - the interconnect reset between frames, in a kept frame and with a slow read outstanding, each
       with a START in the first cycle after it, and two core resets on the reset values of the volume
       registers, each with a WRITE taken in the first cycle after it
     - staging keep, resets
   * - keep_errors
     - a rejected plane, an unknown opcode, malformed and truncated WRITEs to volume registers and to
       STAGING_CTRL, CLEAR_ERROR, and a WRITE of 1 to each unknown address one bit away from 0x17
     - staging keep
   * - keep_midframe
     - KEEP and a volume register written while a frame runs, with the next START queued behind it
     - staging keep
   * - keep_ignored_bits
     - a WRITE with every ignored bit set to each register of release 1.1, together and one by one, a
       volume rewritten in DRAM behind such writes, and STAGING_CTRL written with its own ignored bits
     - E5
   * - keep_full
     - the workload's resident plane, a 256 x 16 review region of 28 bricks and the workload's fill
       window of 256 bricks, each repeated with KEEP 1, with the cycles from START to the frame's last
       beat
     - staging keep

``make sim-keep`` runs the twelve runs of designs/mpr_top_meco.json on the copy that ``make meco-src``
builds, and then release 1.1's own testbench on a copy with only the RTL and model patches applied.
``make sim-keep-case`` runs release 1.2's twelve runs on release 1.1's RTL. That RTL rejects
STAGING_CTRL, so the target passes only when every run with keep cases fails and every other run
passes.

keep_full measures what a kept frame saves. The figures come from the run
``+test=keep_midframe+keep_ignored_bits+keep_full`` of ``make sim-keep`` at commit 9ad9bf9, with reads
issued 40 to 80 cycles after their AR.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Frame
     - Bricks
     - Reads, first
     - Reads, repeat
     - Cycles, first
     - Cycles, repeat
   * - resident plane, 64 x 16, slab 8
     - 1
     - 1
     - 0
     - 2325
     - 2264
   * - review region, 256 x 16, slab 4
     - 28
     - 28
     - 0
     - 5436
     - 4932
   * - fill window, 64 x 4, slab 1
     - 256
     - 256
     - 256
     - 4653
     - 4637

A kept frame saves its reads and their latency, about 9% of the review region's time. The fill window
saves nothing, because its first bricks replace the kept ones before any partition asks for them.

The ECO's own checks are these targets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs
   * - ``make meco``
     - the ECO on a copy of release 1.1's final top, into build/mpr_top_meco. It checks the clock
       path to each spare flop's leaf and stops on a leaf behind a clock gate, which
       ``make meco-case`` shows on a gated leaf.
   * - ``make signoff-meco``
     - the sign-off command with signoff/mpr_top_meco.toml, whose testbench and RTL checks take the
       patched copy and whose [frozen] table holds the ECO to release 1.1's final database
   * - ``make coupling-meco``
     - the crosstalk estimate on the ECO's routed top
   * - ``make scan-sim-meco``
     - the scan shift simulation of the ECO's routed netlist

The staging keep model (*Protocol models*, section Staging keep model) passes in ``make model``, and
``make model-case`` shows it refusing three altered copies. On a copy of commit 5787091 with
eco/rtl.patch and eco/model.patch applied, the twelve top runs of release 1.1 each end with BENCH
PASS in the project's simulator, run by hand one after the other. At commit 9ad9bf9 ``make sim-keep``
gives 12 passed for release 1.2's runs and 12 passed for release 1.1's testbench on the patched copy,
and ``make sim-keep-case`` sees the three keep runs fail on release 1.1's RTL and the nine others
pass. Each keep case, alone and in its run, also passes with seeds 1 to 20 in the project's
simulator. No run has been made on the ECO's netlist, and the four targets above have not been run
yet.

The sign-off command's function checks on release 1.2's design list (``signoff run
signoff/mpr_top_meco.toml --only lock,design,bench,mutants,coverage`` at commit 9ad9bf9) pass, with
all 21 bench items passing.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top, release 1.2
     - 99.1% (1591 of 1605)
     - 98.1% (681 of 694)
     - 26 of 30
     - 19 of 20

No line or branch of the change is left uncovered. Two mutants were drawn in it, volume_written held
at 1 and the decision strobe slots_decided held at 1, and the keep runs and the axi_errors run catch
them. The five survivors are the five of release 1.1 above, and their reasons stand. The one at
rtl/top/mpr_axi_reader.sv, line 281, now also feeds the read-error flag of the keep decision. An
interconnect reset sets that flag anyway, and after a core reset the volume-written flag already
makes the first frame start invalidate every slot, which also clears the read-error flag.

Release 2.0
-----------

Release 2.0 runs every testbench at the 1.2 GHz grade's clk of 0.830 ns. The design lists
designs/mpr_part_1200.json and designs/mpr_top_1200.json give that period, which the sign-off command
passes to the testbench as +period_ns. The partition list keeps its twelve runs. The top list joins
some of release 1.1's runs, as release 1.2's did, so that the nine keep cases fit in the twelve runs
that the sign-off bench takes: slab and edges, update and commands, and broadcast_sweep and wake_hits
share a run, and the keep cases run three to a run.

At 0.830 ns the pixel clock's phase against clk moves 6 ps in every pixel cycle and sweeps the whole
core cycle every 138 pixel cycles, so the output FIFO's crossing, pixel_reset with seeds 1 to 10 and
the two-sided reset meet every phase (design review S3). No pipeline stage was added, so the hit
latency stays at 8 cycles and the fill lead at 6, and the bank-schedule, hit-latency and fill-lead
assertions run in every run (design review S2).

In the release run both benches passed at 0.830 ns: 15 items at the partition and 21 at the top. The
partition kills 28 of 30 mutants (control 19 of 20) with 100% line and branch coverage, and the top
kills 26 of 30 (control 19 of 20) with 99.1% of lines and 98.1% of branches. The survivors are those
of release 1.2, and their reasons stand.

Release 2.0 adds three project checks: ``make check-clock-leaves`` (clock leaf buffers off the rails of
the SRAM clock buffers and off the row ends beside the SRAMs, design review S4), ``make ir-sum-tree ir-located-tree`` (the
IR sums on the databases after the clock tree) and ``make path-classes`` (the placed levels' setup
paths by class, a record without a pass bar). Each of the first two refuses its committed bad inputs.

Release 2.1: the parity-protected derivative
--------------------------------------------

The derivative's levels, mprp_part and mprp_top, run every run of the locked testbenches and two
error testbenches of their own. The runs use SRAM simulation models that count their instances and
can flip chosen bits of a stored word, so that an error can be planted without a testbench reaching
inside the design.

Locked testbenches on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbenches instantiate mpr_part and mpr_top by name. The bench lists of
designs/mprp_part.json and designs/mprp_top.json therefore add a bench-side module of that name,
tests/benches/mprp_part_binding.sv and tests/benches/mprp_top_binding.sv, with the base ports. It
instantiates mprp_part or mprp_top as ``dut``, because the sign-off command requires the level to stand
once under that instance name, and the design lists do not name rtl/part/mpr_part.sv or
rtl/top/mpr_top.sv. Each binding module also fails a run:

- when the SRAM census differs from the derivative's. The census is printed in every run, as
  ``sram census: 8 fakeram7_256x34, 0 fakeram7_256x32 (0 as banks), 0 fakeram7_256x256`` at the
  partition and 32, 2 and 2 at the top, where the two 256x32 macros are the staging parity SRAMs.
- on any pulse of evt_parity, err_bank or err_staging, and on an unknown value of them after the first
  reset, since these runs plant no error.

The 256x32 model also fails a run in which it stands in a brick cache, which catches the base engine
elaborated in place of the derivative whether or not a binding module is present. The case
tests/cases/parity_binding/base_engine.toml runs the base partition's workload under the derivative's
SRAM models, and the run must fail::

  signoff run tests/cases/parity_binding/base_engine.toml --only bench --out build/signoff/binding-case
  fail run/test=workload: BENCH FAIL: mpr_part_tb.dut.u_cache.g_bank[0].u_bank.u_macro is a 256x32 bank,
  so the base engine is simulated

A binding module around a PARITY 0 partition failed the same way in its census
(``0 fakeram7_256x34, 8 fakeram7_256x32 (8 as banks)``) before the derivative's RTL existed.

SRAM models and planted upsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tests/models/parity/ holds models of fakeram7_256x34, fakeram7_256x256 and fakeram7_256x32 and the
package mpr_sram_upset_pkg that they share with the testbenches. A testbench plants an upset in the
package, and the first access of the chosen kind whose word matches fires it:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - kind
     - bank, staging or staging parity macro
   * - part, index
     - partition (from ``u_part<k>`` in the instance path) and bank or staging macro, or any
   * - trigger
     - at a write, matched on the word written, or at a read, matched on the word stored
   * - compare, value
     - the bits that must match and their value. A staging parity macro is matched on the beat
       stored at the same address of the staging SRAM beside it.
   * - mask
     - the bits inverted in the stored word

A bank upset is matched on the whole 34-bit word that the fill writes, which the reference model
gives from the beat (bank_word), so it lands in the chosen brick, bank and beat whatever slot the
partition chose. A staging upset is matched on the beat's data at its first read, which also reaches a
kept slot. The package records every upset that fires with the instance and word, and each error run
fails when a planted upset never fired.

Error testbenches
~~~~~~~~~~~~~~~~~

tests/benches/mprp_part_error_tb.sv drives mprp_part with a fill responder of its own and reaches
INJECT_BANK through bit 10 of SLAB. tests/benches/mprp_top_error_tb.sv drives mprp_top with the locked
command driver, AXI slave model and output monitor, and sets PARITY_CTRL with WRITE packets. Both
compare every defined pixel with the reference model. A pixel that reads a failing word is undefined
and left unchecked, and a pixel that reads a voxel changed by an upset that parity does not find must
equal the model's pixel with that voxel changed (upset_pixel). Every frame checks the counts of
evt_parity and evt_error, or of err_bank[k] and err_staging, that it causes, and the frame's tuser[1].

.. list-table:: Partition error runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content and checks
     - Covers
   * - bank_sweep
     - 48 bricks, one upset each: every bank, a data and a parity bit, beat 0 and beat 15, data bits
       in every lane, so that lanes that no sample uses are checked too. Each tag entry is used three
       times. 48 evt_parity, each before the res_* beat of the first pixel that read its word, then
       the same plane clean.
     - each bank, data and parity bit, beats 0 and 15
   * - inject_bank
     - INJECT_BANK: one evt_parity and the first brick fetched again, again in the next frame while
       the field holds 1, none once it is 0, none in a blank frame or one whose samples lie outside
       the volume, and an error brick written first, which leaves the injection armed for the next
       brick (one evt_error, one evt_parity)
     - injection, P4's partition side
   * - victim_race
     - the failing brick's readers free its entry for a miss that waits for a victim while the check
       is in flight, under INJECT_BANK after a reset and with a planted flip after 16 allocations, so
       both epochs of the entry are met. The train of broadcasts must hold 16 entries, and each frame
       must end with one evt_parity and every other pixel exact.
     - P1
   * - entry_race
     - the same race in each of the 16 entries and both epochs, 32 frames
     - P1, one report a brick
   * - two_bits
     - two bits of one group: no pulse, and the pixels equal the model with the changed voxel. Two
       bits in two groups of one word: one pulse.
     - parity's limit
   * - error_brick
     - a broadcast with fill_error from beat 4 and a planted flip in its brick: one evt_error, no
       evt_parity
     - no check of an error brick
   * - reset_in_flight
     - rst_n 0 to 15 cycles after the last beat of a brick with an upset: at most one evt_parity,
       none from the third edge of the reset, and the next frame exact with none
     - partition reset with an error in flight

.. list-table:: Top error runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content and checks
     - Covers
   * - staging_sweep
     - eight staging upsets in eight bricks of u_part0, which meet both staging SRAMs with a data and
       a parity bit at beats 0 and 15. The run reads from the models which SRAM each upset met and
       fails unless all eight pairings took place. Eight err_staging and tuser[1], then with KEEP 1
       every brick read again and exact, then kept. Last, upsets in beats 4, 5 and 11 of one brick
       give one err_staging.
     - each staging SRAM, data and parity bit, beats 0 and 15, one report a slot
   * - late_joiner
     - u_part1 asks for brick 0 after u_part0, swept in 16 steps over the first broadcast, whose beat
       4 fails. Every frame ends, with one err_staging and tuser[1].
     - P3
   * - keep_inject
     - KEEP 1: a frame with every brick kept and INJECT_STAGING reads all of them again, with one
       err_staging. The frame after, with PARITY_CTRL written back to 0, reads them again because of
       the error and is exact, and the next keeps them. An upset in a kept slot fails its first
       broadcast, and the frame after reads every brick again.
     - P4
   * - inject_bank
     - INJECT_BANK with u_part3 outside the volume: err_bank 0111, none with PARITY_CTRL 0, then a bank
       upset in each of u_part0 to u_part2
     - err_bank, injection in a partition with no brick
   * - axi_reset
     - axi_rst_n with ten reads outstanding and one partly delivered: no err_staging, never unknown,
       the frame ends with tuser[1], and the next frame is exact
     - P2
   * - core_reset
     - rst_n 0 to 22 cycles after the last R beat of a brick whose beat 0 fails, with PARITY_CTRL
       written 3 before the reset: at most one err_staging, err_bank and err_staging low from the
       fifth edge of the reset, and the next frame, which does not write PARITY_CTRL, exact and clean
     - core reset with an error in flight, PARITY_CTRL cleared
   * - two_bits
     - two bits of one staging group: no err_staging and the pixels of every partition equal the
       model with the changed voxel. Two bits in two groups: one err_staging.
     - parity's limit

Each run takes under a second in the four-state simulator.

The error runs were seen to fail on these altered copies of the RTL, each tried in the four-state
simulator and then put back:

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Change
     - Failing run and message
   * - mpr_plane_setup keeps the staged bricks under INJECT_STAGING
     - keep_inject, the injected frame ends without tuser[1]
   * - mpr_staging stores the parity of an injected brick uninverted
     - keep_inject, the injected frame ends without tuser[1]
   * - mpr_fill_bus marks a slot only from the cycle after its first failing beat
     - staging_sweep and keep_inject, 2 err_staging pulses for one slot
   * - mpr_fill_bus checks the beats of a slot that already carries an error
     - staging_sweep (3 pulses) and keep_inject (16 pulses)
   * - mpr_brick_tags clears the report flags of entry 11 at the wrong allocations
     - entry_race, entry 11, epoch 1: 2 evt_parity pulses
   * - mpr_brick_tags clears the report flag of entry 9's epoch 0 at every allocation
     - entry_race, entry 9, epoch 0: 2 evt_parity pulses

The wake-up train testbench (section Wake-up train) runs on mprp_part through the binding module as
well.

Results
~~~~~~~

The figures come from ``signoff run --only lock,design,bench,mutants,coverage`` of each level with the
sections listed under Sign-off configuration below, and every run also passes in the four-state
simulator (``tools/run_benches.py`` for the locked runs).

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - mprp_part
     - 12 locked, wake_train, 7 error runs, all pass
     - 100% (787 of 787)
     - 100% (302 of 302)
     - 28 of 30
     - 20 of 20
   * - mprp_top
     - 12 locked, 7 error runs, all pass
     - 99.2% (1701 of 1715)
     - 98.2% (725 of 738)
     - 26 of 30
     - 19 of 20

The partition's survivors are the two of the base partition, window entry 0's group-end flag and the
inverted clock of entry 13's clock gate, for the reasons in *Coverage and mutants*. Until entry_race was
added, two more survived in the clearing of the report flags at allocation in rtl/part/mpr_brick_tags.sv.
The top's five survivors are the five of release 2.0 (the fill_error hold in mpr_fill_bus, the read
error left out of the R data path's reset in mpr_axi_reader, scan_en without test_mode in
mpr_clock_reset, the tag stage registers left out of the reset in u_part2 and the victim choice in
mpr_miss_arbiter), at the lines of the merged RTL, and their reasons stand. The lines and branches that
the top leaves are those of release 2.0 as well, so no coverage exclusion is used. At the top the two
mutants drawn in the staging parity SRAM's enables were caught by the locked core_reset run, through
the binding module's check that err_staging stays low.

What the error runs leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The late joiner's request is swept against the broadcast, but its cycle is inside the top, so the
  run cannot show which step joined between the announcement and the failing beat.
- In the frame cut by axi_rst_n a slot that held a request whose read was not yet issued also ends as
  an error slot, and the testbench cannot see which, so every pixel of that frame is left unchecked.
  The ports, the count and the frame after are checked.
- At the top the brick that INJECT_BANK spoils in each partition is taken as that partition's first
  brick, which holds with the in-order AXI responses that these runs use, and INJECT_STAGING's brick as
  the first read issued.
- The cycle of evt_parity (3 after the SRAM outputs) and of err_staging (after the failing beat at the
  partition pins) is not checked. The runs check that evt_parity comes before the pixel's res_* beat
  and that every pulse comes before the frame's last output beat.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

signoff/mprp_part.toml and signoff/mprp_top.toml need these sections for the checks above:

- ``[[macro]]`` fakeram7_256x34, and at the top also fakeram7_256x256 and fakeram7_256x32, each with
  ``model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/<macro>.sv"]``
- at the partition, ``[[extra_bench]]`` mpr_part_wake_tb with the files model/mpr_ref_pkg.sv,
  tests/benches/mprp_part_binding.sv and tests/benches/mpr_part_wake_tb.sv and the run wake_train, and
  mprp_part_error_tb with model/mpr_ref_pkg.sv and tests/benches/mprp_part_error_tb.sv and the seven
  runs above
- at the top, ``[[extra_bench]]`` mprp_top_error_tb with model/mpr_ref_pkg.sv, the locked
  tb/mpr_axi_slave_model.sv, tb/mpr_cmd_driver.sv and tb/mpr_out_monitor.sv and
  tests/benches/mprp_top_error_tb.sv, and the seven runs above, and from release 2.1.1 mprp_top_reset_race_tb
  and mprp_top_inject_tb (section Release 2.1.1: interconnect reset and staging injection)

No coverage exclusion is needed at either level.

Release 2.1.1: interconnect reset and staging injection
-------------------------------------------------------

Two testbenches of the top cover the mends of release 2.1.1. The sign-off command runs both as extra
testbenches of the top's configurations, so they run in its coverage and mutants checks and must pass
there with no mutant on. Each fails on the RTL of release 2.1 (commit 4a39701).

tests/benches/mpr_top_reset_race_tb.sv and tests/benches/mprp_top_reset_race_tb.sv share the body
tests/benches/mpr_reset_race_body.svh and drive mpr_top and mprp_top. The AXI slave model stands for
an interconnect on the same reset. It drops its reads and holds m_axi_arready low while axi_rst_n is
low, and m_axi_arready is high at the first edge with axi_rst_n high. Each run cuts six frames with a
pulse of axi_rst_n while a read waits at the AR port, after the AR has waited 1, 2 and 5 edges, with
no read outstanding and with two reads outstanding and partly delivered.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Pulse and checks
   * - two_edges
     - From a quarter period before a rising edge to a quarter period after the next one.
       m_axi_arvalid is low 5 ps after each fall and at every edge until m_axi_rready is free again,
       no AR transfers in that window, every read that the interconnect accepts is served whole, each
       cut frame ends with tuser[1] and has exact pixels wherever its brick was read after the reset,
       and a whole frame after the cuts reads each brick once. On mprp_top err_bank and err_staging
       stay low.
   * - one_edge
     - From a quarter period before a rising edge to a quarter period after it, with the same checks.

tests/benches/mprp_top_inject_tb.sv drives mprp_top. Frame A sets INJECT_STAGING and reads no brick,
and frame B, with PARITY_CTRL at 0, reads bricks. The run checks that err_staging, err_bank and
tuser[1] stay low in frame B, that B reads each brick once and that every pixel of B is exact. A frame
with INJECT_STAGING that reads bricks gives exactly one err_staging, as a positive control.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Frame A
   * - outside
     - a 60-voxel volume and a plane with ORIGIN_X at 500 voxels, whose samples all lie outside it
   * - rejected
     - a plane that the plane check rejects

On release 2.1 the reset runs fail on both engines with, for two_edges, ``m_axi_arvalid 1 5 ps after
axi_rst_n fell``, m_axi_arvalid high at the 1st and 2nd edges with axi_rst_n low, ``AR of ID 0
transferred at edge 3 after axi_rst_n fell, before the engine left its reset`` and then the RTL's
assertion ``R beat on read ID 0, which has no read outstanding``. one_edge fails with the transfer at
the 2nd edge and the same assertion. Both inject runs fail with ``frame 2: 1 err_staging pulses,
expected 0`` and tuser[1] on frame B's last beat.

evt_error is not a port of the top, so these runs see it only through tuser[1] and the pixels. The
same fault was looked for in INJECT_BANK in the RTL and not found, since each partition arms or
disarms that injection from bit 10 of SLAB at every frame start. No run tests it.

Sign-off
--------

The sign-off command is configured for each level, signoff/mpr_part_1200.toml and
signoff/mpr_top_1200.toml, and for the parity-protected derivative signoff/mprp_part.toml and
signoff/mprp_top.toml, with the specification's limits in the locked files beside them. The partition is
run first and whole, then the top with the partition as a macro. The command checks:

- the testbenches on the RTL and on the synthesized and routed netlists, coverage and mutants
- equivalence of the netlists with the RTL, and the clock-domain crossings
- setup and hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV,
  the port budgets, and skew at the port registers
- slew, capacitance and fanout
- placement, routing, antennas, the power grid and static IR drop
- DRC and LVS

``make ci`` runs on every landing, for release 2.0's engine and for the derivative: the function checks
of both levels (lock, design, testbench, mutants and coverage), every testbench run in the project's
simulator, the shift testbenches, the partition through global placement with its placement gate
(``gpl-part``), the equivalence of that netlist with the RTL (``equiv-part``), the placement with the
floorplan checks below, and the early sign-off of each level (``early-part``, ``early-top``). The IR
sum's, the floorplan check's, the gate's and the crosstalk estimate's cases run once. The steps run in
four lanes side by side within the machine's 15 cores: the layout lane at the flow's eight threads,
which ends with both partitions' function checks, each top's function checks at three jobs, and the
simulations and cases at one. Each lane's log stays in build/ci. From a clean clone with an empty HOME,
``.ci/run`` took 18.9 minutes (1,136 s) with both engines, of which the derivative's top function
checks, the longest lane, took 18.8.

``make signoff`` rebuilds both levels of both engines from the checkout to GDS, runs the sign-off
command on each partition and then on its top, the power variants, the IR sums and the project's
checks on each engine, then the bad inputs, the port trace comparison's cases and the proof that the
base engine's netlists equal release 2.0's (``make base-equivalence``) once, and fails at the end if any
step failed. The design is signed off when one such run gives SIGNOFF PASS at each
level and every project check passes. Until then each miss stands in signoff/pending with its figure.

Project checks
--------------

These checks cover what the sign-off command does not measure. Each prints its progress as it runs
and fails when it cannot run, for a missing file or report section, a line it cannot read, a crash
or a timeout. Each has a case under tests/cases/ that it must refuse with the finding named.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it holds
     - Case and target
   * - floorplan and scan targets, scripts/check_floorplan.py
     - reads a placed DEF, the level's flow settings and the LEFs, and holds utilization, keep-outs
       round the macros, macro orientation (SRAMs at R0 or MY, partitions at R0 and MY in the
       north and MX and R180 in the south), the partitions' pin edges and fill pins, the staging
       SRAMs' clearance and pin strip, the derivative's parity SRAMs facing their staging SRAMs
       across the strip, channel widths, pin sides and layers, routing layers and the
       scan chains of each group to the specification, with one lockup latch on every partition
       scan input of the top. It prints PASS or FAIL for each item (R1).
     - tests/cases/check_floorplan/part_pin_north.def puts one partition pin on the north edge,
       bypass_lockup.py wires scan_in_p0[3] around its lockup in a copy of the placed top, and
       unmirror_partition.py turns u_part2 back to R0 in another copy, and turn_parity_sram.py
       turns a parity SRAM of the derivative's placed top away from its strip.
       ``check-floorplan-part``, ``check-floorplan-top``, ``check-floorplan-case``,
       ``check-floorplan-top-case`` and ``ENGINE=parity check-floorplan-parity-case``.
   * - placement gate, flow/common/placement_gate.tcl
     - reads a database after global placement and fails on a macro that is unplaced, off the grid,
       outside the core, overlapping another or not at R0, MY, MX or R180, on a supply pin on no
       net of its kind, on a supply net that is not one connected grid, on a constraint query that
       matches nothing, and on an unclean setup check (unconstrained endpoints and ports) in any mode
     - tests/cases/placement_gate/ holds a constraint on a missing port, a bank moved onto its
       neighbour, and a cut supply pin and VDD straps. ``gpl-part``, ``gate-top`` and
       ``gate-case``.
   * - crosstalk estimate, scripts/coupling_check.py
     - reads a routed level's SPEF and DEF with the fast Liberty files, estimates the glitch that the
       two largest neighbours of each net couple into it against its driver's holding resistance,
       and holds it to the bound of *Crosstalk estimate*
     - tests/cases/coupling/parallel_run.spef has an INVx1 hold fill_data_q[3] against a BUFx12f
       neighbour, whose list of nets over the bound must hold that net alone with its driver pin, and
       the case also gives a missing SPEF, which must leave no list, and one cut off inside a net.
       ``coupling-top``, ``coupling-part`` and ``coupling-case``.

The scan shift simulation through every chain with shift, capture and shift again (R13) and the
four-state reset simulation of the routed netlists are run by ``make scan-sim-part scan-sim-top
reset-sim-part reset-sim-top``, each with a ``-case`` target, and *Scan chains* gives the chains that
they shift. Flat timing and the threshold mix are described below. The shift testbenches, the IR sum over both
levels in both modes (R2, R3) and its bad inputs are described in *Oise-MPR power and IR drop*. The findings named in the tables are those of *Design review*, which
also keeps the state of each.

Shift multicycle paths
~~~~~~~~~~~~~~~~~~~~~~

The top's shift constraints give every path through a partition's functional inputs (cfg_*, fill_*,
res_ready, miss_ready and rst_n) and outputs (res_valid, res_pixel, res_eog, res_eof, miss_valid,
miss_brick and evt_*) two shift periods for setup, with hold at its own edge. The written reason is
that in shift every register takes its scan input, so nothing is captured through these pins. The
two scan shift simulations are the proof of that reason.

The partition testbench gives every functional input a new random value in the middle of each phase
of the shift clock. The top testbench does the same with the top's AXI, command and m_out_tready
inputs on scan_clk_top. The top's reset ports stay high, as *Scan chains* requires, but a
partition's rst_n comes from two registers of the top's group and moves with them, so the partition
testbench drives its rst_n at random as well. Both testbenches count the toggles of each pin group
at the partition pins while scan_en is high, and fail when a group of any partition never toggles.
Every chain must still unload exactly what was loaded in both passes, and a register that captured
one of these pins would show as wrong bits in its chain.

You run both with ``make scan-sim-part scan-sim-top``. On 2026-12-22 both passed on the final
netlists, with 16 and 80 exact chain passes and these toggle counts:

==============  ==========  =======  =======  =======  =======
Pin group       Partition   u_part0  u_part1  u_part2  u_part3
==============  ==========  =======  =======  =======  =======
rst_n           1,562       873      820      511      615
cfg_valid       1,561       867      884      1,108    708
cfg_addr        7,730       4,480    4,480    4,480    4,480
cfg_data        49,659      28,761   28,761   28,761   28,761
cfg_start       1,510       1,102    1,102    1,102    1,102
fill_announce   1,494       682      682      682      682
fill_target     1,581       891      973      707      649
fill_brick      37,136      22,176   22,176   22,176   22,176
fill_valid      1,513       713      713      713      713
fill_beat       6,141       4,030    4,030    4,030    4,030
fill_error      1,564       726      726      726      726
fill_data       396,112     211,762  211,762  211,762  211,762
res_ready       1,591       1,076    714      1,085    705
miss_ready      1,520       1,015    830      1,034    707
res_valid       436         428      446      439      432
res_pixel       3,500       3,426    3,580    3,514    3,458
res_eog         448         440      460      449      444
res_eof         444         436      456      447      442
miss_valid      681         634      651      648      635
miss_brick      15,614      15,218   15,720   15,388   15,796
evt_frame_done  437         427      445      438      431
evt_error       497         520      537      494      505
==============  ==========  =======  =======  =======  =======

The partition column comes from the partition testbench, and the others from the top testbench. The
top drives the configuration and fill pins of all four partitions from shared registers, so those
counts are equal.

Two cases must be refused. In ``scan-sim-part-case``, tests/cases/netlist_sim/part_scan_enable_pin.case
takes the scan enable of the flop that registers res_ready from the res_ready pin. With the inputs
held still, as the testbench had them before, that netlist passed. The random inputs leave 15 of 64
bits wrong on chain 1 in each pass. In ``scan-sim-top-case``, tests/cases/netlist_sim/top_pin_still.case ties the
cfg_data pins of u_part2 to 0. Every chain still unloads exactly, and the toggle check fails with
``u_part2/cfg_data never toggled in shift``.

The simulations run with zero delay. They show the function in shift, that no register captures
through these pins, but not the timing of these paths, which stays that of the multicycle in the
shift-mode timing. They also cover only the values that the random inputs and the shifted data
reach in two passes.

Flat timing and threshold mix
-----------------------------

The top is signed off with the partition's Liberty view, which hides the clock tree inside each
partition. Flat timing links the routed netlists of both levels as one hierarchy and times it in each
mode. The top's netlist and SPEF are read once, and the partition's netlist is linked under u_part0
to u_part3 with its SPEF read once for each copy. Each session times one mode (func, shift or
capture, with the top's constraints of that mode) at one corner (SS or FF), with the three threshold
flavours of the standard cells and the SRAM models.

A session reports setup and hold WNS and TNS with the number of failing endpoints, and measures each
clock at its flop and SRAM clock pins. The arrival at a pin is the late arrival of the rising edge,
OCV derate included, counted from the clock's edge at the top port. Insertion is the latest arrival,
and skew is the latest less the earliest over the same pins. Inside a partition, insertion counts from
the arrival at the cells that the partition's clk pin drives, so the few microns of wire from the pin
to the partition's root buffer count at the top's side. Clock gates are not sinks and are left out.
The limits hold for clk in func and capture at both corners. In shift clk is stopped, and the figures
of the five scan clocks are printed without a limit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Measure, over flop and SRAM clock pins of clk
     - Limit
   * - insertion from the top clk pin
     - 595 ps
   * - insertion inside a partition
     - 350 ps
   * - skew within a partition
     - 80 ps
   * - skew across the hierarchy
     - 100 ps

A session fails on negative setup or hold slack, on a limit above, when clk does not reach every SRAM
clock pin, when a driver with loads has no parasitics, and when an input is missing or the
parasitic annotation report cannot be read. Open carry outputs of adders have no wire and are not
counted as missing parasitics.

You run the six sessions with ``make flat-timing``, which prints each session's figures and ends with
PASS or FAIL. The script is flow/common/flat_timing.tcl. Each session's report, with the worst paths
of every clock, stays in checks/flat_timing/ of the build folder under the mode and corner. Point
``FLAT_TOP_DIR`` and ``FLAT_PART_DIR`` at other final folders to check those.

Threshold mix
~~~~~~~~~~~~~

scripts/vt_mix.py holds the share of SLVT cells to at most 32% at each level and over the whole
engine, in which the partition counts four times. It reads the final DEFs of both levels and takes
the kind of each cell from its LEF class. Cells are the standard cells of the netlist, tie cells
included. Fill, decap and tap cells are left out because they are physical only. They are not in the
netlist, take no part in timing or switching, and their number grows with the empty area, so counting
them would lower the share with no change to the logic. SRAMs and the partition blocks are not cells.
You run it with ``make vt-mix``.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Case that the check must refuse
   * - ``flat-timing-case``
     - tests/cases/flat_timing/weak_bank_clock.tcl sizes the buffer that clocks the first bank
       down from BUFx12 to BUFx2 in a copy of the partition netlist. The check must name the skew
       inside u_part0. A second session is given a partition SPEF that does not exist and must name
       the missing input.
   * - ``vt-mix-case``
     - tests/cases/vt_mix/ holds a top of 14 cells with four partitions of 10 cells, 4 of them SLVT.
       The whole engine comes to 31.5%, so only the rule for each level catches the partition's 40%.
       Its fill and tap cells would bring it to 30.8% if they were counted.

On the final views, the weak bank clock gave a skew of 96.5 ps in every partition, and the check
refused it. The case runs in under a minute.

Results
~~~~~~~

The figures come from ``make flat-timing`` and ``make vt-mix`` on the release state (partition
a5d7d33bbb4f, top a4f4d29cd5fd). Times are in ps, and no endpoint fails.
The SRAM figures are estimates, because the SRAM models are typical only.

.. list-table::
   :header-rows: 1
   :widths: 13 15 15 14 14 16 13

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew across
     - Partition insertion, skew
     - Result
   * - func, SS
     - 0.0
     - 31.1
     - 498.9
     - 53.3
     - 278.5, 33.4
     - pass
   * - capture, SS
     - 0.0
     - 31.1
     - 498.9
     - 53.3
     - 278.5, 33.4
     - pass
   * - shift, SS
     - 124.2
     - 31.1
     - no limit
     - no limit
     - 278.5, 33.4
     - pass
   * - func, FF
     - 0.0
     - 5.3
     - 301.4
     - 39.5
     - 151.6, 20.2
     - pass
   * - capture, FF
     - 0.0
     - 5.3
     - 301.4
     - 39.5
     - 151.6, 20.2
     - pass
   * - shift, FF
     - 285.7
     - 12.2
     - no limit
     - no limit
     - 151.6, 20.2
     - pass

In func and capture the setup WNS is the 0.0 ps reported at the lockup latches of the partition
scan inputs, through which the tester's idle scan ports borrow while the latches are transparent.
The clock tree meets every limit, SRAM pins included (*Design review*, R14). The four partitions'
clock roots lie within 9 ps of each other, from 201 to 209 ps at SS.

The port budgets count from the mean clock arrival at the registers. Each partition scan input
passes at the top through a lockup latch on the partition's clock branch, and in shift the lockups
are the only registers of scan_clk_pK that the top's sign-off sees, so it counts the budget of
scan_in_pK from their clock. Hold at the lockup inputs passes there (+21.9 ps at FF) and in flat
timing. Before the lockups, the top's sign-off found no register on a partition's scan clock, counted
from the clock's edge at the port, and was up to 34 ps short on hold at FF. An earlier final of the
top (34d930f82aee) missed hold at FF in func by 1.9 ps on five m_axi_rdata inputs for the same reason
in the other direction.

The threshold mix passes. The partition has 2,568 SLVT cells of 25,544 (10.1%), the top 4,232 of
45,910 (9.2%), and the whole engine 14,504 of 148,086 (9.8%).
