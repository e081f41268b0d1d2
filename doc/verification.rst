Oise-MPR verification plan
==========================

The engine is verified at two levels against one reference model. A partition testbench drives
mpr_part alone through its ports, with a model of the top's miss and fill side. A top testbench
drives mpr_top through its ports, with a command driver, an AXI slave model and an output monitor.
Both are self-checking: each compares all pixels with the reference model, checks the protocol
rules of *Oise-MPR interface* on its ports, and ends with BENCH PASS or BENCH FAIL. Assertions in
the RTL check the pipeline budgets and the hazards inside. The miss and fill protocol is also model
checked, and the sign-off command and the project's own scripts check the implementation.

Reference model
---------------

The reference model is the SystemVerilog package in model/mpr_ref_pkg.sv. It follows the section
Number formats and sampling of *Oise-MPR specification* bit for bit, and computes in 64-bit
integers, so no coordinate of a test plane can wrap in the model. It gives:

- the value of each sample and pixel of a frame, and the plane check at START
- the brick layout in DRAM, as the data that the AXI slave model returns
- each partition's configuration registers for a frame
- the AXI bound of a frame that misses, from the bricks that each row touches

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
     - the top's side for the partition testbench: takes misses, and announces and sends fills
       with a chosen latency, keeping the fill bus rules
   * - tb/mpr_top_tb.sv
     - top testbench
   * - tb/mpr_cmd_driver.sv
     - sends command packets, well formed or with a chosen fault
   * - tb/mpr_axi_slave_model.sv
     - AXI read slave with long and random latency, interleaved IDs, gaps and error responses, whose
       data is a function of the address
   * - tb/mpr_out_monitor.sv
     - takes the output stream with a chosen tready pattern and checks each beat, tlast and tuser

Each run is selected by ``+test=NAME`` and may take ``+seed=N``. Each has a watchdog, so a hang
fails. The sign-off command allows at most twelve runs for a testbench and needs all of them to
finish in under 40 seconds together, so the runs below are kept short and each covers several
cases.

Partition runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - workload
     - a resident plane, measuring the all-hit window, then a window with fills at full rate
     - throughput, power windows (R2)
   * - miss
     - miss-heavy planes with random fill latency
     - hit latency during fills (R9)
   * - error
     - bricks delivered with fill_error, evt_error, and the next frame read afresh
     - S4
   * - frames
     - back-to-back frames, the next frame's registers written while one runs, cfg_start in the
       cycle after evt_frame_done, and a volume changed between frames
     - shadow registers, S4
   * - blank
     - frames in blank mode, with no miss
     - rejected planes
   * - edges
     - far faces of a ramp volume (z = dim_z - 1, last row at y = dim_y - 1)
     - R11
   * - backpressure
     - res_ready held low while misses and fills go on
     - back-pressure
   * - tag_stall
     - twelve bricks along the normal with late fills, so samples stall at the tags and replay
     - S1
   * - untargeted
     - an untargeted announcement of a brick that the partition has pending, at delays from 0 to
       25 cycles, then the targeted rebroadcast
     - R8, S2
   * - victim
     - a staged brick asked for again while woken samples still name the victim slot
     - R6
   * - window_full
     - fill latency swept so that fills complete at each stage of a full window, with a frame
       timeout
     - R7
   * - reset
     - rst_n with fill beats on the bus, with a pixel held, and inside an announcement's lead, and
       an access in the first cycle after each
     - partition reset

Top runs
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Content
     - Covers
   * - workload
     - an all-hit window on a resident plane, giving the throughput figure, and a fill window with a
       brick for every sample
     - throughput, power windows (R2)
   * - misses
     - oblique and steep planes with merged misses, interleaved IDs, random tready and R gaps, then
       back-to-back R beats under a saturated fill bus
     - R12
   * - slab
     - slab depths from 1 to 16, average and maximum
     - slab arithmetic
   * - edges
     - far faces, the rotated and panned plane of R10, u = 5.0 from x = 0 and u = -5.0 from
       x = 1023, planes at the limits of plane setup, and rejected planes with no read issued
     - R10, R11
   * - axi_errors
     - error responses on chosen bricks, the frame's tuser[1], and the same plane again with clean
       data
     - read errors, S4
   * - commands
     - each kind of malformed packet, CLEAR_ERROR, and the error reaching the next frame
     - command decoder
   * - update
     - a new plane and volume written while a frame runs, and a START while a frame runs
     - shadow registers
   * - core_reset
     - rst_n alone with an AR held, eight reads outstanding, one burst half delivered, an output
       beat held and a command beat waiting, an R beat in the first cycle after release, and a
       second reset before the stale reads drain, with each pixel of the next frame checked
     - R4, R5, S5, S6
   * - pixel_reset
     - pix_rst_n alone in mid-row with the FIFO half full and tready high in the first cycle after
       release, then again with random tready and a beat offered
     - R4, S6
   * - broadcast_sweep
     - a second partition's request for a brick, swept from 5 cycles before to 20 cycles after the
       announcement
     - R8, S2
   * - raster
     - a unit-step raster plane that misses, reported against the AXI bound
     - R15
   * - not yet in the testbench
     - axi_rst_n alone in mid-frame with reads outstanding, the frame ending with tuser[1], an
       access in the first cycle after release, and the next frame clean
     - interconnect reset

The interconnect reset is the only reset case without a run. It fits as the top testbench's twelfth
run.

Pass criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Measure
     - Passes when
   * - each run
     - each pixel equals the reference model, except pixels that read an error brick, and the
       protocol rules hold on all ports
   * - ``hit_samples_per_kcycle``, partition workload
     - at least 1000
   * - ``hit_samples_per_kcycle``, top workload
     - at least 3990
   * - R acceptance and fill bus occupancy under a saturated fill bus
     - at least 99% each
   * - raster frame
     - the frame's cycle count is reported against the reference model's AXI bound
   * - reset runs
     - no stale or repeated beat leaves the output, and each port accepts in the first cycle after
       release

The workload runs print the throughput figure and the bounds of both windows, which the power
analysis and the IR script use.

RTL assertions
--------------

The assertions are active in all runs of both testbenches.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Check
     - Module
   * - each hit gives its sample within the hit latency budget, counted from its last emission
     - mpr_part
   * - no bank is read and written in one cycle
     - mpr_brick_cache, mpr_reorder_window
   * - no fill is announced over reserved bank cycles, and each fill beat is written in the cycle
       that its announcement reserved
     - mpr_bank_schedule, mpr_brick_cache
   * - each fill beat reaches the pins 3 cycles after its staging read, and beat 0 comes FILL_LEAD
       cycles after its announcement, which with the partition's checks holds the fill latency
       budget
     - mpr_fill_bus
   * - one access per staging SRAM per cycle
     - mpr_staging
   * - no beat of a stale read ID reaches staging, and no slot is reused while its read ID is busy
     - mpr_axi_reader, mpr_miss_arbiter
   * - R beats only on outstanding IDs, RLAST on beat 15, and one read per ID
     - mpr_axi_reader
   * - a slot is broadcast only with its 16 beats written and a target, and a brick is in one slot
       at most
     - mpr_miss_arbiter, mpr_fill_bus
   * - a targeted fill matches one pending slot, a fill completes only into a pending slot, and no
       use count falls below 0
     - mpr_brick_tags
   * - no sample enters a busy window entry, and no result arrives for an entry without a read
     - mpr_reorder_window

Protocol models
---------------

The miss and fill protocol was model checked before its RTL was written, with small Murphi models
in model/murphi. *Protocol models* describes what they check, what they leave out and what was
decided from them, and each counterexample they found is a case in one of the runs above. You run
them with ``make model``, outside CI.

Sign-off
--------

The sign-off command is configured for each level, signoff/mpr_part.toml and signoff/mpr_top.toml,
with the specification's limits in the locked files beside them. The partition is run first and
whole, then the top with the partition as a macro. The command checks:

- the testbenches on the RTL and on the synthesized and routed netlists, coverage and mutants
- equivalence of the netlists with the RTL, and the clock-domain crossings
- setup and hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV,
  the port budgets, and skew at the port registers
- slew, capacitance and fanout
- placement, routing, antennas, the power grid and static IR drop
- DRC and LVS

CI runs on every landing, within about 20 minutes:

- ``signoff run --only lock,design,bench`` for each level, with mutants from the first landing
  whose testbench passes and coverage from RTL freeze on
- the flow through global placement of the partition, which fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply
- the equivalence check of that flow's last netlist against the RTL
- ``signoff run --early`` on each level, on the placed design or else the synthesized netlist
- the floorplan and scan target check below

``make signoff`` rebuilds every level from a clean checkout to GDS, runs the sign-off command and
the project's scripts, and runs outside CI. The design is signed off when one such run gives
SIGNOFF PASS at each level and all scripts below pass. Until then each miss stands in
signoff/pending with its figure.

Project scripts
---------------

These scripts cover what the sign-off command does not measure. Each prints its progress as it
runs, and fails when it cannot run, for a missing tool, file or report section, a line it cannot
parse, a crash or a timeout.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Script
     - Checks
     - Passes when
   * - scan shift simulation
     - shifts a pattern through each chain of each group on the routed netlist with the staggered
       clocks, and runs shift, capture and shift again with the clocks stopped at each change
     - each chain returns its pattern with its parity, and no pulse at a partition clk pin is
       shorter than half a period (R13)
   * - four-state reset simulation
     - runs the top netlist in the simulator from an unknown state through each reset
     - no valid, ready, tlast or tuser output is unknown after reset
   * - flat timing
     - times both levels' netlists and parasitics as one design
     - insertion delay and skew, SRAM clock pins included, meet the specification's limits (R14)
   * - Vt mix
     - counts cells by threshold voltage at each level and over the engine
     - SLVT is within the specification's share
   * - IR sum
     - scales each level's measured drop by peak over measured power and by 1.25, then adds the
       levels, on each rail in each mode
     - the sum is within the specification's limit, with P_measured, P_peak and the factor printed
       (R2, R3)
   * - floorplan and scan targets
     - holds the placed design and the flow's settings to utilization, keep-outs, pin sides, macro
       orientation (R0 or MY), chains and routing layers
     - all targets hold (R1)

The findings named in the tables are those of the *Design review*. The run records say which of
these runs and checks have been run and with what result. A run or check with no record has not
been run.
