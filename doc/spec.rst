Oise-MPR specification
======================

Oise-MPR is the multiplanar reslicing engine of the ultrasound SoC. It sits between the scan
converter and the display pipeline. It reads a volume of 8-bit voxels from DRAM, samples a plane
through the volume by trilinear interpolation, averages or takes the maximum over 1 to 16 samples
along the plane's normal, and streams 8-bit pixels to the display pipeline.

You configure a frame with in-band packets on the command stream and start it with a START packet.
The engine fetches the bricks of the volume that the plane touches over its AXI4 read port, and the
frame's pixels leave on the output stream in raster order. The ports, packets and registers are
specified in *Oise-MPR interface*, and the SoC connections in *Oise-MPR integration notes*.

Four copies of one hardened partition do the sampling, each at one sample a cycle while its samples
hit its brick cache. The top holds the shared logic. The engine is built in the ASAP7 PDK, with full
scan shifted in five staggered groups, in two speed grades: a core clock of 1.06 GHz in releases 1.x
and of 1.2 GHz from release 2.0 (section Speed grades).

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Level
     - Module
     - Instances
     - Contents
   * - Partition
     - mpr_part
     - u_part0 (north-west), u_part1 (north-east), u_part2 (south-west), u_part3 (south-east)
     - plane stepper, brick tags, reorder window, brick cache of eight 256x32 banks, trilinear
       interpolator, slab accumulator
   * - Top
     - mpr_top
     - one
     - command decoder, plane setup, miss arbiter, AXI read master, staging buffer of two 256x256
       SRAMs, fill bus, output merge, clocks and resets

The engine is planned at about 110,000 placed cells and holds 34 SRAMs. The first estimate split
that into about 24,000 cells in each partition and 14,000 in the top's own logic. After placement in
the 1.06 GHz grade a partition holds about 20,200 cells and the top about 31,500, so the engine
places at about 112,000, on its plan, but the top needs about twice its first share. Its 7,600 flops
are mostly the staging write buffer and read registers (2,980), the miss arbiter's per-slot state
(1,434), the output FIFO (1,233), the plane setup (683) and the AXI read master's per-ID state
(675), and placement buffers the 256-bit buses that cross the spine. The plan is therefore about
20,000 cells a partition and 32,000 at the top. Routing adds repair, hold and clock buffers at both
levels, and the routed engine holds about 148,000 cells, as the top's cell growth record shows by
stage and cause.

The partition has one parameter, REORDER_DEPTH, which was set after trial synthesis (section
Reorder window). The top does not override it.

Data flow
---------

Each output row is dealt out in groups of 8 pixels, in turn, to u_part0 to u_part3. Partition k
computes pixels ``32m + 8k`` to ``32m + 8k + 7`` of each row, for m from 0 to W/32 - 1. At a
START, plane setup checks the plane, turns the frame registers into each partition's start point
and steps, writes them over a configuration bus shared by the four partitions, and starts all four
together.

In a partition, the plane stepper walks the partition's samples with exact incremental adds, one
coordinate a cycle. The brick tag lookup maps each sample's brick to one of 16 cache slots. A sample
whose brick is valid (a hit) reads its eight corners from the eight banks in one access and is
interpolated. A sample whose brick is absent (a miss) allocates a slot, sends a miss request to the
top and waits in the reorder window while later hits pass it. Results retire from the window in
sample order into the slab accumulator, which gives one pixel per S samples.

At the top, the miss arbiter merges requests for one brick from several partitions, and the AXI
read master fetches each brick as one 16-beat burst into the staging buffer. The fill bus then
broadcasts the brick to the partitions that asked for it, one 256-bit beat a cycle, and each beat
writes one word into each of their eight banks. The output merge takes 8-pixel groups from u_part0
to u_part3 in turn, packs each group into a 64-bit beat, and passes the beats through an
asynchronous FIFO to the pixel clock. It paces the partitions with res_ready (section Output merge).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level
     - Module
     - Job
   * - Top
     - mpr_cmd_decoder
     - parses command packets, writes registers, drops malformed packets with a sticky error
   * - Top
     - mpr_plane_setup
     - holds the frame registers, checks the plane, writes each partition's registers, decides whether
       the staged bricks are kept at the frame start
   * - Top
     - mpr_miss_arbiter
     - takes the four miss ports in round-robin order, keeps the staging directory and target masks
   * - Top
     - mpr_axi_reader
     - issues AR requests, takes R beats by ID, keeps the read IDs' outstanding and stale state
   * - Top
     - mpr_staging
     - 32 brick slots in two 256x256 SRAMs, with a write buffer of 8 shared entries
   * - Top
     - mpr_fill_bus
     - announces broadcasts and sends their beats to the partitions
   * - Top
     - mpr_output_merge, mpr_async_fifo
     - gathers pixel groups, forms output beats and crosses to pix_clk
   * - Top
     - mpr_clock_reset
     - clock multiplexers, reset synchronizers and scan enables
   * - Partition
     - mpr_plane_stepper
     - walks coordinates, holds the replay queue and the window credit
   * - Partition
     - mpr_brick_tags, mpr_miss_queue
     - 16 tag entries with use counts, outstanding miss requests
   * - Partition
     - mpr_reorder_window
     - holds samples from tag compare to retirement, wakes samples on fills
   * - Partition
     - mpr_brick_cache, mpr_bank_schedule
     - eight banks, fill writes, corner crossbar, bank cycle reservations
   * - Partition
     - mpr_trilinear
     - seven lerps in three stages
   * - Partition
     - mpr_slab_accumulator
     - average or maximum over the slab

The SRAMs, clock gates, clock multiplexers and synchronizers are used only through their wrappers
(mpr_sram_256x32, mpr_sram_256x34 in the parity-protected derivative, mpr_sram_256x256, mpr_clock_gate, mpr_clock_mux, mpr_sync and mpr_reset_sync).

Number formats and sampling
---------------------------

The reference model follows this section bit for bit.

Coordinates
~~~~~~~~~~~

Each coordinate and step is a signed two's complement number of 29 bits with 13 integer bits, sign
included, and 16 fraction bits (Q13.16). It covers -4096 to 4096 - 2^-16 voxels. Registers hold it
sign-extended to 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame quantity
     - Range
   * - Volume size dim_x, dim_y, dim_z
     - 1 to 1024 voxels on each axis
   * - Output width W
     - a multiple of 32 from 32 to 1024
   * - Output height H
     - 1 to 1024
   * - Slab depth S
     - 1 to 16 samples
   * - Slab mode
     - average or maximum

Pixel ``(c, r)``, with column c from 0 to W - 1 and row r from 0 to H - 1, lies at
``P(c, r) = origin + c*u + r*v``. Its samples lie at ``P(c, r) + s*n`` for s from 0 to S - 1.

Plane check
~~~~~~~~~~~

At START, plane setup computes the frame's eight extreme points,
``origin + {0, W-1}*u + {0, H-1}*v + {0, S-1}*n``, in full precision. If any coordinate of any of
them lies outside -4096 to 4096 - 2^-16, the plane is rejected. A rejected plane still gives a frame
of its size, with all pixels 0 and no fetch, and the frame's last beat carries the error flag.

Each coordinate is an affine function of c, r and s, so all samples of an accepted plane lie
between the extremes. The steppers add their steps modulo 2^29, and because each point that they
reach is a sample of the frame, the sums equal the true coordinates. This holds even where a derived
step such as the group step ``32*u`` does not fit 29 bits itself.

Sample value
~~~~~~~~~~~~

A sample ``c = (cx, cy, cz)`` is inside when ``0 <= c_a <= (dim_a - 1) * 65536`` on each axis a.
An outside sample has the value 0 and causes no fetch.

For an inside sample, on each axis, the voxel index is ``i = c >> 16`` (0 to 1023) and the weight
is ``f = c[15:8]``. The lower 8 fraction bits are dropped. The corners are voxels
``(ix + dx, iy + dy, iz + dz)`` for dx, dy and dz in {0, 1}, with corner index
``k = dx + 2*dy + 4*dz`` and value ``v[dx][dy][dz]``. The interpolation is exact integer arithmetic
with signed differences and unsigned results::

    a[dy][dz] = (v[0][dy][dz] << 8) + (v[1][dy][dz] - v[0][dy][dz]) * fx    0 to 65280, 16 bits
    b[dz]     = (a[0][dz] << 8) + (a[1][dz] - a[0][dz]) * fy               24 bits
    c         = (b[0] << 8) + (b[1] - b[0]) * fz                           32 bits
    sample    = (c + 2^23) >> 24                                           0 to 255

A corner whose weight is 0 does not change the result, so it may read any value, such as a brick's
padding. This is why a sample on a far face (``c_a = (dim_a - 1) * 65536``) counts as inside.

In average mode the pixel is ``floor((sum + floor(S/2)) / S)`` over the S samples. In maximum mode
it is the largest sample. Outside samples take part as 0 in both modes.

Volume and bricks
-----------------

The volume is stored in DRAM as bricks of 8x8x8 voxels that overlap by one voxel on each axis, so
the eight corners of a sample always lie in one brick.

On each axis, the brick index of voxel i is ``b = floor(i / 7)`` (0 to 146) and its offset is
``o = i - 7*b`` (0 to 6). Brick b covers voxels ``7b`` to ``7b + 7``. For example, voxel 20 is at
offset 6 of brick 2, and its upper corner, voxel 21, is at offset 7 of the same brick. An axis of
dim_a voxels has ``NB_a = floor((dim_a - 1) / 7) + 1`` bricks.

The brick number is ``bx + NBX * (by + NBY * bz)``, and the brick lies at byte address
``base + 512 * number``. The base is a 40-bit byte address aligned to 512 bytes.

Within a brick, local voxel ``(lx, ly, lz)``, each from 0 to 7, is global voxel
``(7bx + lx, 7by + ly, 7bz + lz)``. It is held in beat ``4*(lz>>1) + (ly>>1)`` of the brick's 16
beats of 32 bytes, at byte ``16*(lz&1) + 8*(ly&1) + lx`` of that beat. Voxels beyond the volume's
size are padding and may hold any value. The host writes each overlapping voxel into each brick
that holds it.

On the miss and fill buses a brick is named by its 24-bit index ``{bz[7:0], by[7:0], bx[7:0]}``.

Partition
---------

Cache organization
~~~~~~~~~~~~~~~~~~

The brick tag lookup has 16 fully associative entries, slots 0 to 15. Each holds a 24-bit brick
tag, a state and a use count. The state is invalid, pending (a miss is outstanding) or valid. The
use count is raised at tag compare for each sample assigned to the slot and lowered at that
sample's bank read.

A victim is an entry that is invalid, or valid with a use count of 0. A pending entry is never a
victim. The lookup takes an invalid entry when there is one, and otherwise the least recently used
of the valid entries with a use count of 0. This keeps resident bricks while free entries remain. An
entry counts as used at each tag compare that names it and at its allocation. The choice changes
only which bricks are fetched again, never a pixel. A partition has at most 8 misses outstanding.

The brick cache has eight single-port 256x32 banks. Bank ``p = px + 2*py + 4*pz`` holds the voxels
whose local coordinates have the parities ``(px, py, pz)``. Each slot owns 16 words of each bank,
and local voxel ``(lx, ly, lz)`` is in word ``slot*16 + 4*(lz>>1) + (ly>>1)``, byte lane ``lx>>1``,
where lane j is bits ``[8j+7:8j]``.

A fill beat b therefore writes word ``slot*16 + b`` of all eight banks at once. Lane j of bank p
takes byte ``16*pz + 8*py + px + 2*j`` of the beat.

A sample with offsets ``(ox, oy, oz)`` reads corner ``(dx, dy, dz)`` at local voxel ``(ox + dx, oy +
dy, oz + dz)``. That voxel is in bank ``k XOR {oz&1, oy&1, ox&1}``, taking the bank number as a
3-bit value ``{z, y, x}``. The eight corners fall in eight different banks, so one access reads them
all. The corner crossbar undoes the XOR with three stages of byte swaps, controlled by ``ox&1``,
``oy&1`` and ``oz&1``, in one registered cycle after the SRAM outputs.

Hit pipeline
~~~~~~~~~~~~

The hit latency budget runs from the stepper's emission of a coordinate to the interpolated sample.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Step
     - Registered at the end of the cycle
   * - 1
     - brick and offset split
     - brick index, offsets and weights
   * - 2
     - tag compare
     - slot, hit or miss, window entry
   * - 3
     - window issue
     - bank read request
   * - 4
     - bank address
     - word address and lane of each bank
   * - 5
     - SRAM read and corner crossbar
     - the eight corner voxels
   * - 6
     - x lerps
     - ``a[dy][dz]``
   * - 7
     - y lerps
     - ``b[dz]``
   * - 8
     - z lerp and rounding
     - sample
   * - 9
     - spare
     -

The interpolator has a fixed latency of 3 cycles and never stalls. An RTL assertion checks each hit
against this budget. For a sample that was replayed, the count starts at its last emission.

Bank cycles and replay
~~~~~~~~~~~~~~~~~~~~~~

A fill beat's write and a sample's read cannot share a bank cycle, because the banks are single
port. Each bank cycle is therefore reserved before it is used:

- A fill reserves its 16 write cycles when its announcement is registered at the partition's
  input, 6 to 21 cycles ahead.
- A woken sample reserves its read when the window picks it, 5 cycles ahead.
- The stepper emits a coordinate when the bank cycle 4 cycles ahead is free, which is the cycle that
  the sample reads in if it hits.

No read is reserved more than 5 cycles ahead, so a fill always finds its cycles free and never
waits. An emitted hit does not wait for a bank either.

While the bank cycles 4, 5 and 6 cycles ahead are all reserved, as they are while a fill is written,
the stepper also emits samples without a bank cycle. Such a sample goes on only if it does not read
the banks as it enters the window, that is if it misses or waits on a pending slot. This lets a
partition find and request its next misses during a fill. A sample that would read at insert is
squashed at the tag stage and emitted again into a free bank cycle.

When a sample misses and cannot allocate a slot, because 8 misses are outstanding or no entry is a
victim, the tag stage cannot hold it without breaking the reservations of the samples behind it. The
stalled sample and all younger samples already emitted are then squashed and give up their bank
cycles. The stepper keeps each sample until it has passed the tag stage (at most 4 samples) and
emits them again in order before any new coordinate. The stalled sample goes again as soon as a miss
can be allocated, without waiting for a free bank cycle, because it will miss. A stalled miss
therefore never waits for all outstanding fills to end.

A victim can still be late. While a train of back-to-back broadcasts to the partition holds every
bank cycle, the samples whose brick has arrived cannot read it. Their use counts stay above 0, and
no victim frees until the train ends. Because a partition is targeted only for its own misses, a
train holds at most 8 broadcasts and lasts at most 128 cycles.

The stepper also emits a sample only when a window entry is certain to be free for it, by counting
the samples in flight. No sample waits at the tag stage for the window.

Reorder window
~~~~~~~~~~~~~~

The reorder window holds each sample from tag compare to retirement, in REORDER_DEPTH entries. A
hit issues its bank read as it enters the window. A sample that misses, or whose slot is pending,
waits in its entry, and later hits pass it. Results retire in sample order into the slab
accumulator.

A sample is ready at insert if its slot is valid or if that cycle's wake-up names its slot. The
wake-up names a slot when a targeted broadcast has written all 16 beats into it. The slot number is
registered before the compare, and each entry compares a 4-bit slot, which keeps the wake-up's
fan-out to all entries off the critical path. Woken samples issue, oldest first, into their reserved
bank cycles.

When the merge withholds res_ready, retirement stops two cycles later, the window fills and the
stepper stops. Fills go on.

REORDER_DEPTH may be set from 16 to 40 and is 40. The depth sets how many samples can wait on misses
(the miss tolerance) and does not change the hit rate. It was chosen after trial synthesis as the
depth that brings the partition nearest to the planned 24,000 cells. The partition stays well below
that plan at every depth, and the largest depth was therefore taken.

.. list-table:: Partition size against reorder window depth
   :header-rows: 1
   :widths: 40 60

   * - REORDER_DEPTH
     - Cells after synthesis
   * - 16
     - 14,848
   * - 24
     - 15,796
   * - 32
     - 16,768
   * - 40
     - 17,409

At depth 40 the miss-heavy partition runs take 0.4 to 19% fewer cycles than at depth 16, and the
wake-up path has 241.0 ps of setup slack at SS on the final partition of the 1.06 GHz grade
(*Oise-MPR verification plan*, section Reorder window depth). At depth 16 the tag_stall run sees a
stalled miss wait 19 free bank cycles against its limit of 16, so a smaller depth would need that
limit reviewed.

Miss and fill protocol
----------------------

Misses
~~~~~~

A sample that misses allocates a victim slot, marks it pending with the new tag, and queues a miss
request for the brick, which leaves on miss_*. Both sides of that port are registered, and a request
that is not accepted is withdrawn and offered again (*Oise-MPR interface*, section Miss requests). A
later sample of the same brick finds the pending slot and waits on it without a new request.

Merging and staging
~~~~~~~~~~~~~~~~~~~

The miss arbiter takes requests from the four miss ports in round-robin order, one at a time, and
looks each brick up in the directory of the 32 staging slots. A brick is held in at most one slot.
The request is served as follows:

- Brick not held: the arbiter takes a free slot, and the AXI read master fetches the brick into it
  with ARID equal to the slot number.
- Brick held, in flight or staged, with no broadcast announced yet: the request joins the slot's
  target mask.
- Brick held and its broadcast already announced: the slot is broadcast again from staging to the
  partitions that asked after the announcement. No second AXI read is made.

A staging slot can be reused when no read is busy or stale on its ID, no broadcast is reading it,
and it is either invalid or staged with no partition waiting for it. The arbiter takes an invalid
slot first, and otherwise a staged brick, in turn from the slot it replaced last. This keeps a
staged brick available to later requests for as long as possible. A request that finds no slot goes
back to its port and is looked up again later.

Each partition may have at most 8 requests with the arbiter, counted from acceptance to the end of
the broadcast that serves it, and its miss_ready stays low while it has 8. The four partitions thus
hold at most 32 slots between them, which is the size of the staging buffer. An accepted request
always finds a slot once earlier broadcasts end and any stale reads have drained, and no partition
can keep another out of staging.

The staging buffer holds 32 slots of 16 beats in two single-port 256x256 SRAMs. Beat b of slot s
lies in macro ``(s + b) mod 2``, so a broadcast and an incoming burst both alternate between the
macros. A fill read always gets its macro in the cycle it needs, and R beats reach the SRAMs
through a write buffer.

The write buffer has a head register for each macro and a pool of 8 entries that both macros share.
Each head register drives the address and data pins of its macro, and its beat is written in every
cycle in which the fill read leaves that macro free. Both macros can therefore take a write in the
same cycle. An R beat goes straight into the head register of its macro if that register is free
and no beat for the macro waits in the pool. Otherwise it takes a free pool entry, and the pool
entries of each macro move to its head register in arrival order. The beats of one read may reach
the SRAMs out of order. The miss arbiter counts the beats written into the SRAMs, not the beats
accepted, and a slot is complete only when all 16 have been written.

m_axi_rready comes from a register. It is high in a cycle only if, at the edge before, the pool has
a free entry for the beat in the R input register and one more for a beat taken in that cycle,
because the macro of a beat is not known until it has been taken. A reset of either rst_n or
axi_rst_n clears the write buffer with the rest of the R data path (section Resets).

Write buffer size
~~~~~~~~~~~~~~~~~

While the fill bus reads staging in every cycle, exactly one macro is free for writes in each
cycle, and the free macro alternates. With an R beat in every cycle the number of buffered beats
then stays the same, but their split between the macros moves. Each read in flight that has
delivered an odd number of beats has sent one beat more to one macro than to the other, so with n
reads interleaved beat by beat the split is a sum of about n/2 terms of plus or minus one. A write
cycle is lost whenever the free macro has no beat waiting, and each lost cycle leaves one more beat
in the buffer until m_axi_rready has to fall. The buffer must cover the spread of that sum on both
sides, and a pool that both macros share covers it once instead of once for each macro.

The pool size was set on the top testbench's misses run, which saturates the fill bus with IDs
that change beat by beat and with up to 32 reads in flight. The R acceptance (m_axi_rready high in
cycles with m_axi_rvalid high) must be at least 99% there (*Design review*, R12).

.. list-table:: R acceptance under a saturated fill bus against pool size
   :header-rows: 1
   :widths: 30 35 35

   * - Pool entries
     - Seed 1
     - Seed 2
   * - 4
     - 95.12%
     - 93.69%
   * - 6
     - 99.22%
     - 98.60%
   * - 7
     - 99.61%
     - 99.61%
   * - 8
     - 99.66%
     - 99.95%
   * - 10
     - 100.00%
     - 100.00%

The pool has 8 entries. Over seeds 1 to 8 of the same run its lowest figure is 99.66%.

Broadcast
~~~~~~~~~

When a slot holds all 16 beats and at least one partition waits for it, the fill bus announces a
broadcast. fill_announce is high for one cycle with fill_brick, and fill_target is high at each
partition whose bit is set in the slot's target mask. The mask is fixed at the announcement, and a
partition that asks later is served by a later broadcast. Beat 0 reaches the partition pins
FILL_LEAD = 6 cycles after the announcement, and beats 1 to 15 follow in consecutive cycles.

The next announcement may come while beats of the current broadcast are still on the bus, so the
bus can carry a beat every cycle. Announcements are at least one cycle apart, and beats of two
broadcasts do not overlap.

A targeted partition maps fill_brick to its pending slot at the announcement and writes the 16
beats into it. It then marks the slot valid and wakes the samples that wait on it. A partition
ignores any announcement with fill_target low, including one of a brick that it has pending,
because it has reserved no bank cycles for that broadcast.

A staging read reaches the bank write in at most 6 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - staging SRAM read
   * - 2
     - staging output register
   * - 3
     - centre-line register in the logic strip, driving the partition pins
   * - 4
     - partition input register
   * - 5
     - bank write
   * - 6
     - spare

Read errors
~~~~~~~~~~~

An AXI error response (RRESP 2 or 3) on any beat of a brick's burst marks its staging slot. Each
broadcast of that slot carries fill_error on all 16 beats. Each partition that writes such a
broadcast pulses evt_error once, and the frame is marked with the error flag. The partitions use
the beats as delivered, so the pixels that read that brick are not defined. A read that an
interconnect reset abandons ends the same way (section Resets).

Frame start
~~~~~~~~~~~

At each frame start each partition invalidates its tags, and the top invalidates every staged brick
that no partition waits for, unless the frame keeps them. A frame starts only after every partition
has reported the previous one done with no miss outstanding. At that point no partition waits for a
brick and no read of the engine is in flight, so with KEEP 0 (register STAGING_CTRL) every staged
brick is invalidated and each frame reads the volume afresh. A brick that was read with an error,
or that the host changed in DRAM between frames, then affects only the frame that read it.

Plane setup decides in the cycle in which it sees all four partitions done after a START
(``slots_decided``), and registers the result as ``staging_invalidate`` for the miss arbiter. The
decision keeps the staged bricks when KEEP is 1 and two sticky flags are clear:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Flag
     - Set by
     - Cleared by
   * - ``volume_written``
     - a core reset, and every register write that the command decoder passes for an address
       from 0x00 to 0x07, of which only VOL_BASE_LO, VOL_BASE_HI and VOL_DIM_X to VOL_DIM_Z exist
     - the decision
   * - ``read_error_seen``
     - an error beat handed to staging (``read_error``), and the synchronized interconnect reset in
       every cycle in which it is asserted (``fetch_abort``)
     - the decision, which takes priority in its own cycle

The decoder passes only well-formed writes, so a malformed WRITE sets no flag. A kept slot stays
valid with its brick and is looked up like any other staged brick (section Merging and staging).
Neither flag can miss an event of the frame before the decision, because that frame's reads have all
ended by then. An interconnect reset held across the decision sets ``read_error_seen`` again in the
next cycle, so the frame start after it invalidates too. ``read_error_seen`` has no reset of its
own, because the ``volume_written`` that a core reset sets already decides the first frame start
after it. The conditions that the host sees and its duty to keep the volume unchanged in DRAM are
given in *Oise-MPR interface*, section Frames.

Protocol invariants
~~~~~~~~~~~~~~~~~~~

The miss and fill protocol was model checked before its RTL was written. The models, what they
check and what they leave out are described in *Protocol models*. The RTL keeps these
invariants:

- Each bank read returns the brick named at that sample's tag compare.
- A partition writes only a broadcast that targeted it at the announcement, and wakes its samples
  only after all 16 beats.
- No staging slot is written from a read issued before a core reset.
- Every accepted miss request is served, also across an interconnect reset, and each frame ends.
- A frame start keeps no error brick, and keeps no brick after a write to a volume register.

Output merge
------------

Each partition sends its pixels on res_* under the permission rule of the results port (*Oise-MPR
interface*, section Results). With both ends of the port registered, its ready latency is the
shortest that still allows a pixel in every cycle.

The merge holds up to two 8-pixel groups of each partition, 16 entries, and gathers each group into
one output beat. It registers res_ready high only while at most 12 entries are used. A permission
registered at 12 entries can still be followed by four pixels (the one that arrives in that cycle
and one for each permission still in flight), which fill the buffer exactly. The merge also
withholds res_ready from the end of a partition's frame until that frame's last group has left, to
keep at most two frames open in the merge.

The merge takes whole groups from u_part0 to u_part3 in turn and writes each as a beat into the
output FIFO. The FIFO holds 8 beats and crosses to pix_clk with Gray-coded pointers.

Throughput
----------

On hits each partition yields one sample a cycle, so the engine yields 4 samples a cycle, or 4/S
pixels a cycle. That is 4.24 Gsamples/s at 1.06 GHz and 4.82 Gsamples/s at 1.205 GHz. The output
stream carries 8 pixels a beat at 600 MHz, 4.8 Gpixels/s. In the 1.06 GHz grade it therefore does
not limit the engine while the display pipeline holds m_out_tready high. In the 1.2 GHz grade at a
slab depth of 1, the output stream and not the engine bounds the frame rate, at 4.8 Gpixels/s. The
output FIFO and the merge's buffers then fill, and the merge paces the partitions with res_ready as
it does when m_out_tready is low (section Output merge). From a slab depth of 2 the engine is the
bound in both grades.

The throughput figure is ``hit_samples_per_kcycle``, which the workload run measures over its
all-hit window on a resident plane, one whose bricks stay in the tags once fetched (steps of 1/64
voxel, for example). Its goal is 1000 for a partition and at least 3990 for the engine in both
grades (section Speed grades gives them in samples/s). The 0.25% below 4000 covers the quantization
of a window of 4,000 samples or more seen at the pixel-clock output. At 0.830 ns the output stream
passes only about 3,986 pixels per kcycle, so the top's all-hit window must use a slab depth above
1, as the top workload's plane of slab depth 8 does.

A frame that misses is bounded by the AXI read bandwidth instead. The R channel delivers at most one
32-byte beat a cycle, and each brick that a row needs costs a 16-beat burst. Take a raster plane
with unit steps (u = (1, 0, 0), v = (0, 1, 0)), slab depth 1 and W = 1024:

- A row reads voxels x = 0 to 1023, which lie in bricks ``floor(x/7)`` = 0 to 146, so 147 bricks.
- Seven rows share each brick, but 16 tags a partition and 32 staging slots cannot hold a row's 147
  bricks, so each row fetches them again. The first row's fetches also replace the kept bricks, so
  KEEP saves little here.
- One row therefore needs 147 x 16 = 2,352 beats for its 1,024 samples.

Such a frame runs at no more than 1024 / 2352 = 0.44 samples a cycle, about a ninth of the hit
rate. In general a frame takes at least ``max(W*H*S/4, 16*B)`` cycles, where B is the sum over the
rows of the bricks that each row touches. The reference model computes this bound.

Speed grades
------------

Releases 1.x are the 1.06 GHz grade, and release 2.0 closes the same engine at 1.2 GHz for the
faster SoC bin. The grades have the same limits apart from the core clock:

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 20 28

   * - Grade
     - Releases
     - clk period
     - clk setup uncertainty
     - Throughput goals, partition and engine
   * - 1.06 GHz
     - 1.x
     - 0.943 ns (1.060 GHz)
     - 28.3 ps
     - 1.06 and 4.23 Gsamples/s
   * - 1.2 GHz
     - 2.0
     - 0.830 ns (1.205 GHz)
     - 24.9 ps
     - 1.20 and 4.81 Gsamples/s

pix_clk, the scan clocks and every other target of section Targets are the same in both grades,
because the scan converter and the display pipeline close their core-clock interfaces at the same
insertion. The port delays, insertion, skew and hold uncertainty therefore stay in picoseconds and
take a larger share of the shorter period, while the latencies and throughput goals stay in cycles.
The outline is also the same (section Floorplan).

The 1.2 GHz grade is signed off at 0.830 ns rather than at 1.2 GHz's 0.833 ns. At 0.833 ns two clk
cycles equal one pix_clk cycle of 1.666 ns. The top testbench starts pix_clk at a fixed phase, so
every pix_clk edge would fall at the same point of the clk cycle, and the output FIFO and the
resets would be tested at that one phase only. Two clk cycles of 0.830 ns take 1.660 ns, so the
phase moves by 6 ps every pixel cycle and sweeps the whole clk cycle every 138 pixel cycles.

Parity-protected derivative
---------------------------

The SoC's safety variant carries the engine with its memories protected against soft errors.
Release 2.1 builds it from the same RTL as release 2.0, with the parameter PARITY set to 1. It
runs at the 1.2 GHz grade, with every clock, mode, reset, stagger group, port prefix and target of
release 2.0. Its levels are mprp_part and mprp_top, so that both engines' views can sit in one
library. With PARITY at 0 the RTL gives release 2.0's engine, mpr_part and mpr_top, whose
synthesized netlists are proved equal to release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Level
     - Module
     - Instances
     - Differences from release 2.0
   * - Partition
     - mprp_part
     - u_part0 to u_part3 in mprp_top
     - banks of 34 bits, bank parity check, tag invalidation, output evt_parity
   * - Top
     - mprp_top
     - one
     - a parity SRAM beside each staging SRAM, staging parity check, register PARITY_CTRL,
       outputs err_bank[3:0] and err_staging

The ports, the register and the outcomes seen at the ports are given in *Oise-MPR interface*,
section Parity-protected derivative.

Synthesis at 0.830 ns gives 20,150 cells for mprp_part against 19,473 for mpr_part, and 28,228 of the
top's own cells for mprp_top against 26,586 for mpr_top, before placement and its buffers.

Memories and parity groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds 36 SRAMs. Every parity bit is even parity, so a group together with its
parity bit holds an even number of ones.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Memory
     - Macro
     - Count
     - Word
   * - Brick cache bank
     - fakeram7_256x34, behind mpr_sram_256x34
     - 8 a partition
     - voxels in bits 31:0 as in release 2.0. Bit 32 is the parity of bytes 0 and 1 (bits 15:0),
       bit 33 the parity of bytes 2 and 3 (bits 31:16).
   * - Staging buffer
     - fakeram7_256x256, behind mpr_sram_256x256
     - 2
     - one beat, as in release 2.0
   * - Staging parity
     - fakeram7_256x32, behind mpr_sram_256x32
     - 2, one beside each staging SRAM
     - bit k is the parity of byte k (bits ``8k+7:8k``) of the beat at the same address in the
       staging SRAM beside it

A bank therefore has 16 parity groups of 16 bits in a partition read (two in each of the eight
words), and a staging beat has 32 groups of 8 bits. Each staging parity SRAM takes the address, chip
enable and write enable of the staging SRAM that it shadows, so both are read and written together.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Instance
     - Macro
   * - ``u_part<k>/u_cache/g_bank[<b>].u_bank/u_macro``, b = 0 to 7, in mprp_top as ``u_part<k>``
     - fakeram7_256x34
   * - ``u_staging/g_macro[<m>].u_sram/u_macro``, m = 0 and 1
     - fakeram7_256x256
   * - ``u_staging/g_macro[<m>].g_parity.u_parity/u_macro``, m = 0 and 1
     - fakeram7_256x32

Parity is generated where the data is written. A bank word's two bits are computed from the fill
beat's bytes at the bank write. A staging beat's 32 bits are computed from the beat in the head
register of the write buffer, in the cycle in which the head register writes the staging SRAM.

Bank check
~~~~~~~~~~

Every bank read of a sample inside the volume is checked, unless its slot holds an error brick
(below). All 16 groups of the eight words read are checked, also the lanes that the sample does
not use. The 16 group flags are registered beside the crossbar register, at the end of the SRAM
read cycle (cycle 5 of the hit pipeline), and reduced to one error in the x-lerp cycle (cycle 6),
so the error joins its sample one stage on and the hit latency stays 8 cycles.

A bank error has these effects:

- The sample's value, and therefore its pixel, is undefined. Every other pixel is exact.
- In cycle 7 the tag entry of the sample's slot is invalidated, but only if it is still valid and
  has not been allocated again since that sample's tag compare, that is if it still holds the brick
  that the sample read. Tag compares from cycle 8 on see it invalid, so the next sample that needs
  the brick misses and reads it from the top again.
- evt_parity is high in cycle 8 for the first error found in the brick (below). That is no later
  than the res_* beat of the pixel, which leaves after the sample has passed the interpolator,
  the window and the slab accumulator.
- The top marks the frame, whose last output beat carries tuser[1].

The use count of a slot falls when the sample's read request reaches the banks, before the check,
so the slot of a brick whose last reader fails can already have been taken by a miss for another
brick. The entry is then
pending for the new brick and is left as it is. A victim must also have a use count of 0 when it is
invalid, because an entry that an error invalidates can still have readers in flight. An invalid
entry with readers becomes a victim only after they have all read, so a reused slot never has its
count lowered by a reader of the brick before.

evt_parity pulses once for each brick in which a bank read finds an error, at the first such read.
This is once for each entry that a bank error invalidates, and also once for a brick whose entry
was taken by another brick before its first error was known. Later errors in the same brick, from
samples that were already past the tag compare or that compared in the cycle of the invalidation,
give no further pulse, and their pixels are undefined too. Each of the four partitions counts its
own bricks.

A slot that holds an error brick (a broadcast that carried fill_error on any beat) is not checked,
because its words may never have been written, and it is neither invalidated nor counted by the
bank check. Its pixels are undefined in any case (section Read errors).

Staging check
~~~~~~~~~~~~~

Every staging read of a broadcast is checked, unless the slot already carries an error: an AXI
error response, a read ended by an interconnect reset, or an earlier staging error. The 32 byte
flags are registered with the staging output register and reduced before the centre-line register,
so the error travels with its beat on fill_error and the fill path stays 5 cycles with one spare.

A staging error turns the slot into an error slot, as an AXI error response does:

- The broadcast in flight carries fill_error from the beat that has the error to beat 15.
- Every later broadcast of the slot carries fill_error on all 16 beats. A partition that asked for
  the brick after the broadcast in flight was announced is served that way.
- Each targeted partition takes the broadcast as an error brick, because it carried fill_error on
  at least one beat, so it pulses evt_error and the frame is marked.
- The slot is reused by the rules of any staging slot (section Merging and staging), and it is never
  kept. The error counts for the next frame start as an error response does, so that frame start
  invalidates every staged brick whatever KEEP holds, and the next request for the brick reads it
  from DRAM again.
- err_staging pulses once for the slot, at its first failing beat. The later beats and broadcasts
  of the slot are not checked.

Fault injection
~~~~~~~~~~~~~~~

The frame register PARITY_CTRL lets software see each checker fire. It is double buffered like every
frame register, so it applies to every frame started while it holds a 1, and you write 0 to it after
the test frame.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Effect in a frame that sets it
   * - INJECT_BANK
     - At its frame start each partition arms the injection. While it is armed, every beat that the
       partition writes is stored with both parity bits of each of the eight words inverted. It is
       disarmed when the partition has written a whole brick with no fill_error, so the first such
       brick fails on every read. An error brick written while armed is stored the same way, but is
       never checked. Injection fires only in a partition that reads a brick in the frame, and a
       partition whose samples all lie outside the volume, or a blank frame, gives no evt_parity.
   * - INJECT_STAGING
     - The frame start invalidates every staged brick whatever KEEP holds, so that the frame reads
       its bricks from DRAM. The first read that the miss arbiter allocates after the frame start is
       staged with every parity bit of its 16 beats inverted, so its first broadcast fails at beat 0.
       Reads are issued in the order in which the arbiter allocates them, so this is the first AR
       after the frame start.
       If that read ends with an error response or an interconnect reset, its slot is not checked
       and err_staging does not pulse. A frame that reads no brick gives no err_staging and leaves no
       injection armed for a later frame.

The plane setup passes INJECT_BANK to the partitions in bit 10 of their SLAB register (*Oise-MPR
interface*, section Configuration). A core reset clears PARITY_CTRL and disarms both injections.

Coverage
~~~~~~~~

Parity finds every error of one bit, or of any odd number of bits, in one group, and no error of two
bits in one group. Two single-bit errors in different groups of one word are both found. The bank
check covers the bank words only, and the staging check covers the staging words from their write
to their read. Parity does not cover:

- the R data path and the write buffer before the head register, where the parity is generated
- the fill path's registers and wires, from the staging output register to the bank write, where a
  changed bit is written into the bank with parity generated from it
- the tag entries, the use counts and the staging directory
- the reorder window, the bank schedule, the stepper, the interpolator and the accumulator
- the configuration and frame registers and the output FIFO

Verification
~~~~~~~~~~~~

The testbenches of release 2.0 instantiate mpr_part and mpr_top by name. The derivative's design
lists bind these names to the PARITY 1 engine, and each of their runs passes with PARITY_CTRL at 0
and no error planted. Errors are planted through PARITY_CTRL and by flipping bits in the SRAM
simulation models.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 36 18

   * - Clock
     - Period
     - Reaches
     - Modes
   * - clk
     - 0.943 ns (1.06 GHz grade) or 0.830 ns (1.2 GHz grade)
     - all flops and SRAMs except the pixel side of the output FIFO
     - func, capture
   * - pix_clk
     - 1.666 ns (600 MHz), asynchronous to clk
     - the pixel side of the output FIFO and the output register
     - func, capture
   * - scan_clk_top
     - 4.0 ns (250 MHz), rising at 0 ns
     - stagger group 0, all top flops
     - shift
   * - scan_clk_p0 to scan_clk_p3
     - 4.0 ns, rising at 0.8, 1.6, 2.4 and 3.2 ns
     - stagger groups 1 to 4, u_part0 to u_part3
     - shift

Each clock enters on the port of the same name. Inside a partition the only clock is clk, which has
a 4.0 ns period in shift. Timing holds at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked
at FF. Setup uncertainty is 3% of each period (28.3 or 24.9 ps for clk by grade, 50 ps for pix_clk
and 120 ps in shift), and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk and pix_clk
   * - shift
     - 1
     - 1
     - the five scan clocks, staggered
   * - capture
     - 1
     - 0
     - clk and pix_clk at full speed

Six clock multiplexers at the die centre feed the top core tree, the top pixel tree and one tree
for each partition. Each selects its scan clock while test_mode and scan_en are both high. ASAP7 has
no clock multiplexer cell, so each is an AO22x2 with an inverter on the select, kept from
optimization, and is the root of its tree. The select is static: test_mode and scan_en may change
only while clk, pix_clk and the five scan clocks are all stopped low. Two of the staggered scan
clocks are high at any moment, so a select change while they run would cut a pulse short.

Clock gates are ICG cells whose test enable is driven by scan_en. The partitions receive scan_en
AND test_mode, so scan_en in functional mode cannot shift them. SRAM chip and write enables are
forced off while scan_en is high.

The output FIFO is the only crossing between clk and pix_clk. Its Gray-coded pointers and its reset
handshake cross through two-flop synchronizers without a reset. Each signal that enters a
synchronizer comes straight from one register of the sending clock, so no decode can glitch into a
first stage. The FIFO words need no synchronizer, because the pixel side loads a word into its
output register only after the synchronized write pointer shows it written, and the word does not
change until the read pointer has passed it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - Register in u_output_merge.u_fifo
     - Clock
     - Received by
     - Scheme
   * - write_gray
     - clk
     - g_pointer_sync[*].u_write_pointer_sync
     - synchronizer, one a bit
   * - read_gray
     - pix_clk
     - g_pointer_sync[*].u_read_pointer_sync
     - synchronizer, one a bit
   * - write_rst_n_late (core reset)
     - clk
     - u_write_reset_sync
     - synchronizer
   * - read_rst_n_late (pixel reset)
     - pix_clk
     - u_read_reset_sync
     - synchronizer
   * - write_reset_seen_late
     - pix_clk
     - u_write_reset_ack_sync
     - synchronizer
   * - read_reset_seen_late
     - clk
     - u_read_reset_ack_sync
     - synchronizer
   * - entries
     - clk
     - read_data
     - qualified by the write pointer

Resets
------

The three reset inputs, rst_n (core), pix_rst_n (pixel) and axi_rst_n (the AXI interconnect's
reset), are asynchronous and active low. Each has its own reset synchronizer in its own clock (rst_n
and axi_rst_n in clk, pix_rst_n in pix_clk), and the synchronized reset is then used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In test mode the
synchronizers are bypassed, so the tester drives the resets directly.

Each synchronizer takes the input through two flops and stretches every reset it catches. Its domain
then stays in reset for 16 of its own cycles after the synchronized input rises again. A pulse of
one or two edges that the synchronizer catches therefore resets the domain completely and never
leaves the output FIFO's two-sided reset half done. A pulse of at least two periods of the domain's
clock is always caught. A shorter pulse may be missed, and then has no effect apart from holding
m_axi_arvalid low up to the edge after it. The clocks must run while a reset is low.

The test bypass is an AO22x2 with an inverter on test_mode, instantiated in the synchronizer and
kept from optimization in the same way as the clock multiplexers. With test_mode held low, the raw
reset input then reaches only the first flop of its synchronizer, and axi_rst_n also the ARVALID
gate (section Interconnect reset). A plain select would be merged by
synthesis into the logic behind it, and the raw reset would stay on data paths that case analysis
on test_mode cannot cut.

Logic that drives a port from a register follows its synchronized reset one cycle late. The port's
ready or valid then comes straight from a flop and is low in exactly the cycles in which that logic
is in reset. This applies to the command decoder (s_cmd_tready) and to the pixel side of the output
FIFO (m_out_tvalid). The top pipelines the synchronized core reset to each partition's rst_n through
two registers, and each partition registers it once more at its pin. The resulting cycles at each
port are given in *Oise-MPR interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Reset alone
     - Resets
     - Keeps
   * - Core (rst_n)
     - the command decoder, the frame registers (to their reset values), the sticky command error,
       plane setup, the miss arbiter and staging directory, the R data path, the fill bus, the core
       side of the output FIFO and the partitions. The frame in flight is aborted.
     - an AR request already offered, until the interconnect accepts it, the outstanding state of
       the read IDs, and the beat offered on the output stream
   * - Pixel (pix_rst_n)
     - the pixel side of the output FIFO and the output register. Each frame open during the reset
       is discarded on the core side up to its last beat.
     - all core state. Frames and fetches go on.
   * - Interconnect (axi_rst_n)
     - the AR register, the outstanding and stale state of the read IDs, and the R data path (the
       R input register, the address pipeline and the staging write buffer). Each read in flight is
       ended as an error brick.
     - the command decoder, the frame registers, plane setup, the staging directory, the fill bus,
       the partitions and the output stream

Stale reads
~~~~~~~~~~~

Each read ID has an outstanding bit, set when its AR is accepted and cleared by its RLAST. The bit
is kept in the axi_rst_n domain, so a core reset does not clear it. Each ID that is outstanding, or
whose AR is offered, while the core is in reset is marked stale. After the core reset, R beats on a
stale ID are accepted and discarded up to its RLAST, and its staging slot takes no new read until
then. A second core reset before the stale reads drain marks them stale again and changes nothing
else.

Output across resets
~~~~~~~~~~~~~~~~~~~~

The output FIFO takes both resets, each synchronized into the other domain, and holds both pointers
until both sides are out of reset and each has seen the other's reset end. A reset of either domain
aborts the frame in flight, and the output resumes only with a beat that carries tuser[0]. After a
core reset alone, the pixel side finishes the beat it offers and discards the rest. After a pixel
reset alone, the core side discards the rest of each frame that was open during the reset, and a
frame that starts during it.

The synchronized core reset is a decode of the synchronizer's flops, so the FIFO registers it once
in clk before it crosses. The core side of the FIFO enters reset with the rest of the core, and the
pixel side learns of it one clk cycle later. The pixel reset needs no such register, because it
already crosses from read_rst_n_late, which also runs the read side a cycle behind its reset.

Interconnect reset
~~~~~~~~~~~~~~~~~~

A read that the interconnect drops in its reset never ends, and the engine must end it itself. An
interconnect reset alone clears the read IDs, drops any offered AR request and restarts the R data
path, and the miss arbiter marks each staging slot that was still being read as complete with an
error. Each partition waiting for such a brick then gets its broadcast, with fill_error, and the
frame completes with its error flag. No new read is issued while the interconnect is in reset.
Reading then goes on normally, and the core is not reset.

The synchronized reset clears the AR register two or three edges after axi_rst_n falls, and an
interconnect that shares the pin may take a request at its first edge out of reset. The AXI reader
therefore gates m_axi_arvalid and its own accept with an early copy of the reset from the
synchronizer, which is low from the fall of axi_rst_n until the synchronized reset ends. A flop of its
own beside the synchronizer's first stage samples the pin as well and holds the copy low at the edge
after a pulse that has already ended. m_axi_arvalid is then low for the whole reset, as the AXI reset rule asks,
and the engine and the interconnect count the same AR transfers. Plane setup notes the reset in
``read_error_seen``, so the next frame start invalidates every staged brick whatever KEEP holds
(section Frame start). Where the engine and the interconnect are reset together, rst_n and axi_rst_n
carry one signal and no read is left stale.

Scan and stagger groups
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 14 38

   * - Group
     - Clock
     - Rises at
     - Chains
     - Ports
   * - 0, top
     - scan_clk_top
     - 0 ns
     - 8
     - scan_in_top, scan_out_top
   * - 1 to 4, u_part0 to u_part3
     - scan_clk_p0 to scan_clk_p3
     - 0.8 to 3.2 ns
     - 8 each
     - scan_in_p0 to scan_in_p3, scan_out_p0 to scan_out_p3

Shift runs at 250 MHz with the groups phased 800 ps apart, which is what the package's shift-current
budget assumes. No chain crosses between groups, so no shift hold path between groups rides on a
chain. Each partition's chains start and end at its own scan pins, which the top wires straight to
its scan ports. At the top, the core and pixel trees have separate chains. Functional paths between
groups are flop to flop and keep at least 800 ps of phase margin in shift, which the shift-mode
timing must show.

The flops are swapped to SDFH scan flops after the floorplan and stitched by location after global
placement. SDFH has only an inverted output, so a chain inverts at each flop. A lockup latch
(DLLx1) is inserted only where a chain passes from one clock tree to another. In the RTL the scan
inputs are unused and the scan outputs are tied to 0.

The test team receives a chain description that gives each chain's group, clock, phase, ports,
length, inversion parity and flop order. The chain lengths are to be measured.

Floorplan
---------

Both grades have one outline, because the SoC's floorplan keeps the engine's footprint. The sizes
below were derived for the 1.06 GHz grade, and the 1.2 GHz grade keeps its partition core and its
top die and channels.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a 1.5:1 rectangle with vertical long edges, at 54% utilization of its core (cells,
taps and banks over the core area). The eight banks of 8.36 x 42 um take 2,809 um2, so::

    core area = (cell area + tap area + 2,809 um2) / 0.54

With about 3,460 um2 of cells and taps for 24,000 cells, the core is about 11,600 um2, or about
88 x 132 um. The floorplan script sizes the core from the synthesized netlist and counts each flop
at the area of its scan twin, since the swap follows the floorplan.

The banks stand in two rows of four at the west edge, centred on the core's height. Each row holds
two pairs, one bank at MY and one at R0, whose M4 pins face each other across a shared 5 um pin
channel. With a 1 um gap between pairs and 2 um between rows, the bank block is about 44 x 86 um.
The fill input registers and the corner crossbar lie next to the banks, between them and the pin
edge. The stepper, tags and window lie near the pin edge, and the interpolator and accumulator
between the crossbar and the res pins.

All pins sit on the east edge, which faces the spine, alternately on M4 and M6 at a 0.192 um step.
The fill group (fill_data and the fill control pins) starts 2 um above the south end of the edge,
and the reset, result and event pins follow it northward. clk is at the middle of the edge on M6,
and the configuration, miss and test pins lie north of it. The pins take about 83 um of the edge.
Each input and output is registered at that edge inside the partition. The partition routes on M1 to M6 and
has its power pins on M6.

Top floorplan
~~~~~~~~~~~~~

The top is a vertical spine between two columns of partitions. u_part0 (R0) and u_part1 (MY) stand
in the north, and u_part2 (MX) and u_part3 (R180) in the south, mirrored about the x axis. All four
pin edges face the spine, and the south end of every partition, with its fill pins, faces the
channels at the centre line, so each fill bit crosses the spine once. A mirrored copy keeps its
pins on the top's tracks only if the M4 and M6 tracks are symmetric about a common line, so both
levels put their M6 tracks at the 12 nm offset of M4 instead of the kit's 16 nm. Between
the north and south partition of each column is a channel of at most 12 um, sized to its bus. The
west channel carries the command bus and the east channel carries the output bus, pix_clk and
pix_rst_n. The larger of them has about 70 signals, which take about 3.4 um of M4 tracks at the 48
nm pitch, so a channel of 8 um carries it with room for repeaters.

The top's own region is the die less the four partitions. Top cells, taps and the two staging
SRAMs (33.25 x 84 um each, 5,586 um2 together) fill 52% of it, so the outline follows from
synthesis::

    region = (top cell area + 5,586 um2) / 0.52

With 2,000 to 2,900 um2 of top cells the region is 14,600 to 16,300 um2. With these 8 um channels, a
spine of width s gives a region of ``s * 272 um + 2 * 88 um * 8 um``, so s is 48 to 55 um. The spine
must also hold the SRAM stack, and 33.25 um of SRAM, a 12 um logic strip and 2 um of clearance on
each side make 49 um. The spine is therefore about 50 um wide, and the die about 225 x 272 um
(two partitions and the spine across, two partitions and a channel high).

The two staging SRAMs are stacked in the spine and centred on the die's horizontal centre line, in
one orientation with their pins toward the logic strip, at least 2 um from any partition edge. The
fill register stage and the six clock multiplexers sit in the strip at the centre line, which is
equidistant from the four partition clk pins, so the four clock trunks and fill branches have equal
length. The AXI read master and the miss arbiter lie north of the stack at the AXI pins. The command
decoder, plane setup, output merge and test logic lie south of it and at the channel mouths. The
command and output buses cross the stack on M6. The top routes signals on M1 to M7, crosses the
partitions only on M7, and leaves M8 and M9 to power.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Die edge
   * - m_axi_* and axi_rst_n
     - north
   * - s_cmd_*
     - west, at the channel
   * - m_out_*, pix_clk and pix_rst_n
     - east, at the channel
   * - clk and rst_n
     - south, at the centre
   * - test_mode, scan_en, scan clocks, scan_in_* and scan_out_*
     - south

Clock tree
----------

Insertion delay at SS from the top clk pin to any flop or SRAM clock pin is at most 595 ps, of which
at most 350 ps lies inside a partition. The top's share, from clk to each partition's clk pin, is
therefore 245 ps. Skew is at most 80 ps within a partition and 100 ps across the hierarchy, counted
over flop and SRAM clock pins. Clock-pin slew stays under 60 ps at TT.

The project's clock script builds a balanced trunk from the multiplexers to the four partition clk
pins. The tree builder does the leaves, bounded by a maximum skew, with clock wires estimated on M5
and a BUFx12 tree. Before the tree is built the SRAM clock pins are disconnected, so that the
builder does not put the SRAMs on a macro tree of their own, and afterwards they are hung on leaf
buffers of the register tree. Insertion and skew are checked on flat timing of the whole hierarchy,
and their figures are to be measured.

Power grid and IR drop
----------------------

Budget
~~~~~~

Static IR drop is limited to 3% of the supply on each rail, from a 50 um bump array, at 1.25 times
each mode's peak load. The drops of the two levels add, so the limit is shared: 2.5% for the top,
from the bumps to the partition power pins, and 0.5% inside a partition.

The kit's reference grid read 1.3% at the top and 0.2% in the block at 1.6 W/mm2. The expected
density is about 3 W/mm2 over the partitions and 1.3 W/mm2 over the spine. At 1.25 times that over
the partitions (3.75 W/mm2), the reference grid would give 1.3% x 3.75 / 1.6 = 3.0% at the top and
0.2% x 3.75 / 1.6 = 0.47% inside a partition. The partition's share holds with a grid like the
reference, while the top grid must give about 20% less drop than the reference (2.5 / 3.0).

These densities are those of the 1.06 GHz grade. At 0.830 ns the functional peak rises with the
clock by 13.6%, and further with the leakage of any SLVT cell added to close timing. The same
reckoning then gives about 3.5% at the top and 0.53% inside a partition, so in the 1.2 GHz grade
the grids of both levels must do better than the reference.

The eight banks of a partition draw about 23 mW (8 x 2.85 mW) at 1.06 GHz and 26 mW (8 x 3.24 mW)
at 1.205 GHz within the bank block, over twice the partition's mean density, and a 50 um bump array
cannot average that out. The top mesh and its bump feeds are sized for that density, and the top IR
run applies each partition's current at its M6 pins by location, so that the bank block shows on
the top mesh.

Grid
~~~~

Each rail has its own bump array at a 50 um pitch, with VDD and VSS offset by 25 um in x and y. Each
bump is a 16 um pad whose feed points lie on the M9 straps under it.

The partition grid runs from the M1 and M2 rails to M5 and M6 straps, and the M6 straps are its
power pins. M5 straps over each bank pick up the bank's M4 supply bars. The top adds M7 straps over
the whole die, joined to the partitions' M6 pins, and a dense M8 and M9 mesh with straps at full
width and a feed under each pad on each strap. M8 and M9 are given resistance in the flow, because
the kit's settings leave them without it. An IR run on the floorplanned top grid comes before
placement.

Peak loads
~~~~~~~~~~

The functional peak is all-hit streaming with fills at full rate. No single window gives both,
because each fill beat takes a bank cycle from the hits. The workload run therefore has two windows:

- an all-hit window, which also gives the throughput figure
- a fill window, with a fill beat on the bus in each cycle and both staging SRAMs accessed in each
  cycle

The peak load takes the partitions and the output side from the all-hit window, and the AXI read
master, the staging buffer and the fill path from the fill window. The shift peak is half of every
group's flops toggling at 250 MHz.

The SRAM power figures are 2.5 mW for a 256x32 and 9 mW for a 256x256 accessed every cycle at
1.06 GHz, and 0.2 mW for an idle SRAM. In the 1.2 GHz grade each SRAM keeps its energy per access,
so its power when accessed every cycle rises with the clock. The SRAM Liberty charges 1.345 pJ at
each clock edge, accessed or not. That covers an accessed bank in both grades and, in shift, more
than covers an idle SRAM. Only the staging SRAMs need more, so each gets the difference added in the
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - SRAM power
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - 256x32 accessed every cycle
     - 2.5 mW
     - 2.84 mW
   * - 256x256 accessed every cycle
     - 9 mW
     - 10.23 mW
   * - SRAM Liberty, 1.345 pJ at each clock edge
     - 2.85 mW
     - 3.24 mW
   * - added to each staging SRAM in func
     - 6.15 mW
     - 6.99 mW

Check
~~~~~

The sign-off command measures each level's drop at the workload's power and holds it to 2.4%, which
is 3% / 1.25. The project's IR script scales each level's measured drop by ``P_peak / P_measured``
and by 1.25, adds the levels, and holds the sum to 3% on each rail in each mode. IR figures rest on
the SRAM power model and are estimates.

Vt mix
------

Synthesis maps the logic to LVT, RVT and SLVT cells. SLVT cells are limited to 32% of the cells,
counted at each level and over the whole engine.

Targets
-------

Each target below is to be measured, and the results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Target
     - Limit
     - Checked by
   * - Core clock
     - 0.943 ns (1.06 GHz) or 0.830 ns (1.205 GHz) by grade, in func and capture
     - sign-off timing
   * - Pixel clock
     - 600 MHz (1.666 ns), asynchronous, output stream only
     - sign-off timing
   * - Shift clock
     - 250 MHz, five groups 800 ps apart
     - sign-off timing in shift
   * - Corners
     - SS (0.63 V, 100 C) with 5% OCV, hold also at FF
     - sign-off timing
   * - Uncertainty
     - setup 3% of each period, hold 8 ps
     - sign-off timing
   * - Port delays
     - AXI4 read 425 ps, command stream 380 ps, output stream 830 ps
     - sign-off port budgets
   * - Insertion delay
     - at most 595 ps from the top clk pin, 350 ps inside a partition
     - flat timing script
   * - Skew
     - at most 80 ps within a partition, 100 ps across the hierarchy
     - flat timing script
   * - Vt mix
     - SLVT at most 32% of cells
     - Vt mix script
   * - Partition floorplan
     - 54% utilization, 1.5:1, all ports on the long edge facing the spine, M1 to M6
     - floorplan check
   * - Top floorplan
     - 52% in its own region, channels at most 12 um, M1 to M7, AXI4 north, command west, output
       east, test south, M8 and M9 for power
     - floorplan check
   * - Static IR drop
     - at most 3% per rail at 1.25 times each mode's peak, from a 50 um bump array
     - sign-off IR and the IR script
   * - Hit latency
     - at most 9 cycles from coordinate to interpolated sample
     - RTL assertion
   * - Fill latency
     - at most 6 cycles from staging SRAM to bank write
     - RTL assertions
   * - Throughput
     - on hits, 1000 samples per kcycle for a partition and at least 3990 for the engine
     - workload run
   * - Size, planned
     - about 110,000 placed cells, about 20,000 a partition and 32,000 at the top, 34 SRAMs
     - synthesis and placement reports
   * - Sign-off
     - both levels pass, with hold and IR drop clean in shift as well as in func
     - sign-off command and the project's scripts
