Oise-MPR interface
==================

The engine has three functional interfaces, all on mpr_top. Commands arrive on a 64-bit
AXI4-Stream slave in the core clock, bricks of the volume are read over a 256-bit AXI4 read master
in the core clock, and pixels leave on a 64-bit AXI4-Stream master in the pixel clock. Each
partition, mpr_part, has its own ports inside the top, which you drive directly when you verify a
partition alone. The design behind these ports is described in *Oise-MPR specification*.

On each of the top's valid and ready interfaces, a transfer takes place at a rising edge of the
port's clock at which both valid and ready are high, and valid stays high with stable data from the
cycle in which it rises until the transfer, except where a reset is specified to drop it. Two
partition ports differ, because every partition pin is registered on both sides. On miss_* an offer
that is not accepted is withdrawn and made again, and res_* transfers a pixel in each cycle in which
res_valid is high, under a permission given earlier (sections Miss requests and Results).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 13 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.06 or 1.205 GHz by speed grade (*Oise-MPR specification*, section
       Speed grades)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pix_clk
     - in
     - 1
     -
     - pixel clock, 600 MHz, asynchronous to clk
   * - pix_rst_n
     - in
     - 1
     - async
     - pixel reset, active low
   * - axi_rst_n
     - in
     - 1
     - async
     - reset of the AXI interconnect (its ARESETn), active low
   * - m_axi_arvalid
     - out
     - 1
     - clk
     - read request valid
   * - m_axi_arready
     - in
     - 1
     - clk
     - read request accepted
   * - m_axi_araddr
     - out
     - 40
     - clk
     - brick address, aligned to 512 bytes
   * - m_axi_arlen
     - out
     - 8
     - clk
     - always 15 (16 beats)
   * - m_axi_arsize
     - out
     - 3
     - clk
     - always 5 (32 bytes)
   * - m_axi_arburst
     - out
     - 2
     - clk
     - always 1 (INCR)
   * - m_axi_arid
     - out
     - 5
     - clk
     - staging slot of the brick, 0 to 31
   * - m_axi_rvalid
     - in
     - 1
     - clk
     - read data valid
   * - m_axi_rready
     - out
     - 1
     - clk
     - read data accepted
   * - m_axi_rdata
     - in
     - 256
     - clk
     - one beat of a brick
   * - m_axi_rid
     - in
     - 5
     - clk
     - read ID of the beat
   * - m_axi_rresp
     - in
     - 2
     - clk
     - 2 (SLVERR) or 3 (DECERR) is an error, 0 and 1 are not
   * - m_axi_rlast
     - in
     - 1
     - clk
     - last beat of a burst
   * - s_cmd_tdata
     - in
     - 64
     - clk
     - command beat
   * - s_cmd_tvalid
     - in
     - 1
     - clk
     - command beat valid
   * - s_cmd_tready
     - out
     - 1
     - clk
     - command beat accepted
   * - s_cmd_tlast
     - in
     - 1
     - clk
     - last beat of a packet
   * - m_out_tdata
     - out
     - 64
     - pix_clk
     - 8 pixels, pixel 0 in [7:0]
   * - m_out_tvalid
     - out
     - 1
     - pix_clk
     - output beat valid
   * - m_out_tready
     - in
     - 1
     - pix_clk
     - output beat accepted
   * - m_out_tlast
     - out
     - 1
     - pix_clk
     - last beat of a row
   * - m_out_tuser
     - out
     - 2
     - pix_clk
     - [0] first beat of a frame, [1] last beat of a frame that saw an error
   * - test_mode
     - in
     - 1
     - static
     - test mode
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - scan_clk_top
     - in
     - 1
     -
     - shift clock of stagger group 0
   * - scan_clk_p0 to scan_clk_p3
     - in
     - 1 each
     -
     - shift clocks of stagger groups 1 to 4
   * - scan_in_top
     - in
     - 8
     - scan_clk_top
     - chain inputs of group 0
   * - scan_out_top
     - out
     - 8
     - scan_clk_top
     - chain outputs of group 0, 0 in the RTL
   * - scan_in_p0 to scan_in_p3
     - in
     - 8 each
     - scan_clk_pK
     - chain inputs of u_partK
   * - scan_out_p0 to scan_out_p3
     - out
     - 8 each
     - scan_clk_pK
     - chain outputs of u_partK

In functional operation test_mode and scan_en are 0, the scan clocks are held low and the scan
inputs are 0. The rules for test use are in *Oise-MPR integration notes*, section Test.

Command stream
--------------

A packet is one header beat followed by N payload beats. s_cmd_tlast is high on the last beat of the
packet, which is the header itself when N is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - Bits
     - Field
   * - header
     - [7:0]
     - opcode
   * - header
     - [15:8]
     - N, the number of payload beats
   * - header
     - [63:16]
     - reserved, 0
   * - WRITE payload
     - [7:0]
     - register address
   * - WRITE payload
     - [31:8]
     - reserved, 0
   * - WRITE payload
     - [63:32]
     - register data

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Opcode
     - Name
     - N
     - Action
   * - 0x01
     - WRITE
     - 1 to 255
     - writes one register for each payload beat, in order
   * - 0x02
     - START
     - 0
     - runs one frame with the registers as written before it
   * - 0x03
     - CLEAR_ERROR
     - 0
     - clears the sticky command error

A packet is malformed when it has any of these faults:

- an unknown opcode, or N outside the opcode's range
- a reserved bit that is not 0, in the header or in a payload beat
- tlast before the expected last beat (a truncated packet)
- no tlast on the expected last beat (a packet too long)
- a WRITE to an unknown register address, or of a value outside the register's range

The decoder buffers nothing, so the WRITE beats before the fault have taken effect. The faulty beat
and all later beats of the packet are dropped, up to and including the next beat with tlast, and
the sticky command error is set. A malformed START or CLEAR_ERROR has no effect apart from the
error.

The sticky command error marks the next frame to close in the output merge after it was set. That
frame's last beat carries tuser[1], and the error clears. A CLEAR_ERROR accepted before then clears
it without a mark. A frame closes in the output merge when its last beat enters the output FIFO. An
error set while at most 9 beats of the frame remain to be sent on m_out_* marks that frame or the
next, and one set earlier marks that frame. A frame that a pixel reset discards before its last beat
enters the output FIFO takes no mark, and the error marks the next frame to close. If the reset
discards a frame after its last beat has entered the FIFO, that frame has taken the mark, which is
lost with that beat.

s_cmd_tready is high, taking one beat a cycle, except in two cases:

- while the command decoder is in reset (section Resets)
- from the cycle after a START is accepted until the cycle after plane setup takes it, which
  happens once all four partitions have finished the previous frame

Registers
---------

The registers are written only through WRITE packets and cannot be read back. Bits outside the
listed fields are ignored. Addresses that are not listed are unknown, and a WRITE to them is
malformed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 24 28 18

   * - Address
     - Name
     - Field
     - Range
     - Reset value
   * - 0x00
     - VOL_BASE_LO
     - [31:9] volume base address bits 31:9
     - any
     - 0
   * - 0x01
     - VOL_BASE_HI
     - [7:0] volume base address bits 39:32
     - any
     - 0
   * - 0x02 to 0x04
     - VOL_DIM_X, VOL_DIM_Y, VOL_DIM_Z
     - [10:0] voxels on the axis
     - 1 to 1024
     - 1
   * - 0x08 to 0x0A
     - ORIGIN_X, ORIGIN_Y, ORIGIN_Z
     - [31:0] sample 0 of pixel (0, 0), Q13.16
     - bits 31:28 equal, so the value fits 29 bits signed
     - 0
   * - 0x0B to 0x0D
     - U_X, U_Y, U_Z
     - [31:0] step from one column to the next, Q13.16
     - as ORIGIN
     - 0
   * - 0x0E to 0x10
     - V_X, V_Y, V_Z
     - [31:0] step from one row to the next, Q13.16
     - as ORIGIN
     - 0
   * - 0x11 to 0x13
     - N_X, N_Y, N_Z
     - [31:0] step from one slab sample to the next, Q13.16
     - as ORIGIN
     - 0
   * - 0x14
     - OUT_WIDTH
     - [10:0] pixels in a row, W
     - 32 to 1024, a multiple of 32
     - 32
   * - 0x15
     - OUT_HEIGHT
     - [10:0] rows in a frame, H
     - 1 to 1024
     - 1
   * - 0x16
     - SLAB
     - [4:0] slab depth S, [8] mode (0 average, 1 maximum)
     - depth 1 to 16
     - depth 1, average
   * - 0x17
     - STAGING_CTRL
     - [0] KEEP, keep the staged bricks at the frame start (section Frames)
     - any
     - 0
   * - 0x18
     - PARITY_CTRL, in mprp_top only. mpr_top rejects 0x18 as unknown.
     - [0] INJECT_BANK, [1] INJECT_STAGING (section Parity-protected derivative)
     - any
     - 0

Frames
------

You run a frame by writing its registers with WRITE packets, in any order and in any number of
packets, and then sending START. The frame uses the register values written before its START.
Registers written after the START, including while the frame runs, take effect at the next START.

At START, plane setup checks the plane's extreme points and, once the four partitions have finished
the previous frame, writes each partition's registers and starts the four together. This is the
frame start. Each partition invalidates its tags there, and the top invalidates its staged bricks
unless the frame keeps them (below). A rejected plane gives a frame of its full size with all pixels
0, and no read is issued for it.

Frames leave the output stream in the order of their STARTs, with no gap marker between them. The
time from START to the first output beat is to be measured.

Staged bricks across frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With KEEP 0, every staged brick is invalidated at each frame start, so each frame reads the volume
afresh. With KEEP 1, the frame start keeps the staged bricks when all of these hold since the
previous frame start:

- No WRITE to VOL_BASE_LO, VOL_BASE_HI, VOL_DIM_X, VOL_DIM_Y or VOL_DIM_Z was accepted, including
  one that writes the value already held. A malformed WRITE changes no register and does not count.
- No R beat with an error response (SLVERR or DECERR) was taken for a read of the engine. Beats on a
  stale ID, which are discarded after a core reset, do not count.
- The interconnect reset did not take hold, whether or not a read was outstanding.

Otherwise every staged brick is invalidated as with KEEP 0. Because s_cmd_tready stays low from a
START until its frame start, a WRITE counts for the first START after it. Every read of a frame has
ended before the next frame starts, so an error response always counts for the next frame start, and
a brick read with an error is never kept. Plane setup decides whether to keep the staged bricks 31
cycles before it takes the START, and the reset synchronizer adds two or three cycles. An
interconnect reset whose axi_rst_n falls in the 34 cycles of clk before s_cmd_tready rises after a
START, or is held low across them, therefore counts for that frame start, for the next one or for
both (section Where requests meet).

A frame uses a kept brick as it uses a brick staged earlier in the same frame. The request joins the
brick's staging slot and is served by a broadcast from staging, with no read. Each partition still
invalidates its 16 tags at every frame start and misses on the first sample of each brick, so KEEP
saves only DRAM reads and the latency of those reads, and at most 32 bricks can be kept. The kept
bricks stay in their slots until they are replaced, and new bricks take free slots first (*Oise-MPR
specification*, section Merging and staging). A frame whose own bricks and the kept bricks fit in
the 32 slots together replaces no kept brick. It issues one read for each of its bricks that was not
kept and none for a kept brick, unless a reset cuts the frame or a read ID is still stale after a
core reset. A frame whose bricks do not fit, such as a raster plane that fetches a row's bricks again
in every row, saves little or nothing.

A core reset clears every staged brick and KEEP, and the first frame after it reads afresh even if
KEEP is written 1 before its START. A pixel reset does not change the staged bricks.

You must set KEEP only while the volume's contents in DRAM do not change. A brick kept at a frame
start may have been read by any frame since the last one that read afresh, so the volume's bricks in
DRAM must stay as they are from the START of that frame until the last frame started with KEEP 1
has sent its last beat. The engine cannot see a change in place, and a kept brick read before the
change gives wrong pixels with no error mark. To change the contents in place, wait for that last
beat, make the change, and write KEEP 0 before the next START. A double-buffered live volume writes
VOL_BASE at each swap, so the frame start after a swap invalidates by itself, whatever KEEP holds.

Output stream
-------------

Each frame is H rows of W/8 beats. Beat j of a row carries pixels 8j to 8j + 7 of that row, with
pixel 8j + i in bits [8i+7:8i] of m_out_tdata. The beat comes from partition ``j mod 4``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Content
   * - m_out_tdata
     - 8 pixels of one row, pixel 0 in [7:0]
   * - m_out_tlast
     - high on the last beat of each row
   * - m_out_tuser[0]
     - high on the first beat of a frame
   * - m_out_tuser[1]
     - high on the last beat of a frame that saw an error, low on all other beats

A frame sees an error when any of these happens between its start and its last beat leaving the
merge:

- an AXI error response on a read of the frame
- a read of the frame abandoned by an interconnect reset
- a rejected plane
- the sticky command error

The pixels that read a brick delivered with an error are not defined. All other pixels, and the
size, tlast and tuser of the frame, are exact.

The stream carries at most one beat a pix_clk cycle, 4.8 Gpixels/s. In the 1.2 GHz grade at a slab
depth of 1 the engine yields pixels slightly faster than that, so there the stream and not the
engine bounds the frame rate, even with m_out_tready held high. The merge then paces the
partitions as when m_out_tready is low (section Back-pressure), and no beat is lost. At a larger
slab depth, and in the 1.06 GHz grade at any depth, the engine is the bound (*Oise-MPR
specification*, section Throughput).

AXI read master
---------------

The master uses only the AR and R channels. It has no write channels and no ARLOCK, ARCACHE, ARPROT,
ARQOS, ARREGION or user signals, so the interconnect supplies its own values for those.

Each brick is one burst: ARADDR is the brick's address, ARLEN 15, ARSIZE 5 and ARBURST INCR. A
burst covers 512 aligned bytes, so it never crosses a 4 KB boundary. ARID is the staging slot that
the brick goes to. At most one read is outstanding on each ID, so up to 32 reads are outstanding.

The interconnect may interleave the R beats of different IDs and may leave gaps between beats. The
beats of one ID arrive in order, and RLAST marks the 16th. An R beat on an ID with no read
outstanding is a protocol fault of the interconnect, and an RTL assertion reports it. An error
response on any beat makes the whole brick an error brick for each partition that takes it.

m_axi_arvalid, once high, stays high with a stable request until m_axi_arready, through a core reset
as well. Only an interconnect reset drops it. m_axi_rready is low during a core reset and
during an interconnect reset. Otherwise it comes from a register and is high in a cycle only if, at
the edge before, the write buffer's pool of 8 entries had a free entry for the beat in the R input
register and one more for a beat taken in that cycle. It can therefore be low in a cycle in which a
head register could have taken the beat.

Partition ports
---------------

Each input of mpr_part is captured by a flop at the pin edge before any logic, and each output is
driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 4.0 ns in shift
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset, active low, already synchronized by the top
   * - cfg_valid
     - in
     - 1
     - clk
     - register write strobe
   * - cfg_addr
     - in
     - 5
     - clk
     - register address
   * - cfg_data
     - in
     - 32
     - clk
     - register data
   * - cfg_start
     - in
     - 1
     - clk
     - one-cycle pulse that copies the written registers into the active set, invalidates all tags
       and starts a frame
   * - miss_valid
     - out
     - 1
     - clk
     - one-cycle offer of a miss request
   * - miss_ready
     - in
     - 1
     - clk
     - the offer in the same cycle is accepted
   * - miss_brick
     - out
     - 24
     - clk
     - brick index of the offer, {bz, by, bx}
   * - fill_announce
     - in
     - 1
     - clk
     - one-cycle pulse announcing a broadcast of fill_brick, whose beat 0 follows 6 cycles later
   * - fill_target
     - in
     - 1
     - clk
     - with fill_announce, this partition is a target of the broadcast
   * - fill_brick
     - in
     - 24
     - clk
     - with fill_announce, the brick index
   * - fill_valid
     - in
     - 1
     - clk
     - a fill beat is on fill_beat, fill_error and fill_data
   * - fill_beat
     - in
     - 4
     - clk
     - beat number, 0 to 15
   * - fill_error
     - in
     - 1
     - clk
     - the brick's read returned an error, with one value on all 16 beats
   * - fill_data
     - in
     - 256
     - clk
     - beat data, in the brick layout of DRAM
   * - res_valid
     - out
     - 1
     - clk
     - a pixel is on res_pixel and is transferred in this cycle
   * - res_ready
     - in
     - 1
     - clk
     - permission for res_valid two cycles later
   * - res_pixel
     - out
     - 8
     - clk
     - pixel value
   * - res_eog
     - out
     - 1
     - clk
     - last pixel of an 8-pixel group
   * - res_eof
     - out
     - 1
     - clk
     - last pixel of the frame, together with res_eog
   * - evt_frame_done
     - out
     - 1
     - clk
     - one-cycle pulse once the frame's last pixel has been sent and no miss is outstanding
   * - evt_error
     - out
     - 1
     - clk
     - one-cycle pulse for each targeted broadcast that carried fill_error
   * - scan_en
     - in
     - 1
     - clk
     - scan enable, scan_en AND test_mode from the top
   * - scan_in
     - in
     - 8
     - clk
     - chain inputs, unused in the RTL
   * - scan_out
     - out
     - 8
     - clk
     - chain outputs, 0 in the RTL, stitched by the flow

Configuration
~~~~~~~~~~~~~

A write with cfg_valid goes to the written (shadow) register set, and cfg_start copies that set into
the active set. A write in the cycle of cfg_start is applied by that start. rst_n clears both sets
to 0, and writes and cfg_start while rst_n is low are ignored. cfg_start may come only while the
partition is idle, which is after reset or after evt_frame_done of the previous frame. Coordinate
registers take bits [28:0] and ignore bits [31:29]. Unlisted addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Address
     - Name
     - Content
   * - 0 to 2
     - START_X, START_Y, START_Z
     - pixel (0, 0) of this partition, ``origin + 8k*u`` for partition k
   * - 3 to 5
     - U_X, U_Y, U_Z
     - column step u
   * - 6 to 8
     - V_X, V_Y, V_Z
     - row step v
   * - 9 to 11
     - GROUP_STEP_X, GROUP_STEP_Y, GROUP_STEP_Z
     - ``32*u``, from one of this partition's groups to its next
   * - 12 to 14
     - N_X, N_Y, N_Z
     - slab step n
   * - 15 to 17
     - DIM_X, DIM_Y, DIM_Z
     - [10:0] volume size, 1 to 1024
   * - 18
     - GROUPS
     - [5:0] groups of 8 pixels in each row for this partition, W/32, 1 to 32
   * - 19
     - ROWS
     - [10:0] rows, 1 to 1024
   * - 20
     - SLAB
     - [4:0] depth 1 to 16, [8] mode (0 average, 1 maximum), [9] blank, [10] INJECT_BANK in
       mprp_part only

In blank mode each sample reads 0 without a fetch. The top uses it for a rejected plane.

The partition computes its samples in this order. For row r from 0 to ROWS - 1, group g from 0 to
GROUPS - 1 and pixel i from 0 to 7, the pixel lies at ``P = START + r*V + g*GROUP_STEP + i*U``, and
its samples at ``P + s*N`` for s from 0 to S - 1. The pixels leave on res_* in that order, one per
S samples.

Miss requests
~~~~~~~~~~~~~

An offer is one cycle of miss_valid with miss_brick, and it is accepted when miss_ready is high in
that cycle. Because both sides of the port are registered, the partition learns the outcome one
cycle later, and miss_valid is low in the cycle after every offer. An offer that was not accepted is
withdrawn and made again, with the same brick, 2 or 3 cycles after it. The two delays alternate, so
a miss_ready that toggles in step with the offers cannot lock a request out. An accepted offer is
followed by the next request no earlier than 2 cycles later.

A partition never has two requests outstanding for one brick and has at most 8 misses outstanding.
The top must take an offer in its own cycle and must not rely on miss_valid staying high.

Results
~~~~~~~

A pixel is transferred in every cycle in which res_valid is high, with no handshake in that cycle.
res_ready is a permission with a ready latency of 2: the partition drives res_valid high in cycle t
only if res_ready was high in cycle t - 2, and the top must take every pixel sent under a
permission. A permission does not oblige the partition to send. An RTL assertion in the partition
checks the permission rule.

Misses and fills
~~~~~~~~~~~~~~~~

The top keeps these rules on the fill inputs, which a partition testbench must keep too:

- An announcement carries fill_brick and, for this partition, fill_target. Beat 0 of its broadcast
  is at the pins exactly 6 cycles later, and beats 1 to 15 follow in consecutive cycles.
- Announcements are at least one cycle apart. A new announcement may come while beats of the
  previous broadcast are still on the bus, but beats of two broadcasts do not overlap.
- fill_target is high only for a brick that this partition has pending, meaning a slot in the
  pending state with that tag.
- A partition may be targeted by consecutive broadcasts.

The partition ignores any announcement with fill_target low, whatever its brick. For a targeted
announcement it maps fill_brick to its pending slot at once, writes the 16 beats, and wakes the
samples on that slot after beat 15.

evt_error pulses once for each targeted broadcast that carried fill_error, in the second cycle after
the broadcast's last beat is on the pins, which is the cycle after that beat's bank write.
evt_frame_done pulses in the second cycle after the last pixel's res_valid. If a miss of the
partition is still outstanding or offered then, it pulses instead in the third cycle after the last
beat of the broadcast that answers the partition's last miss is on the pins.

Resets
------

Each reset input is asynchronous and active low, and its synchronizer and stretch are described in
*Oise-MPR specification*, section Resets. A low pulse of at least two periods of the domain's clock
always resets the domain completely. axi_rst_n must be held low that long, because a shorter pulse
that the interconnect takes can be missed by the engine's synchronizer, and the reads that the
interconnect then drops never end. Until the reset takes effect at a port, the port works as usual,
except m_axi_arvalid, which falls with axi_rst_n.

The table gives the edges at each port in functional mode, counted as rising edges of the port's
clock after the reset input falls or rises. The later edge applies when the synchronizer's first
flop resolves the input one edge late. The first cycle after a reset is the first cycle in which the
port shows ready again (s_cmd_tready high), and for the output stream the first cycle in which
m_out_tvalid may rise. Every port of the top is taken low within 4 edges and is free again within
21.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Port
     - Reset
     - Taken low at
     - Ready or free again from
   * - s_cmd_tready
     - rst_n
     - the 3rd or 4th edge. Beats accepted after the reset input falls are lost with the
       decoder's state.
     - the 19th or 20th edge, so a beat offered in the first cycle after the reset is taken at the
       20th or 21st edge
   * - m_axi_rready
     - rst_n or axi_rst_n
     - the 2nd or 3rd edge
     - the 18th or 19th edge
   * - m_axi_arvalid
     - axi_rst_n
     - at once, through a gate from the pin, withdrawing an offered request. It stays low until the
       synchronized reset ends.
     - the next read that the engine issues
   * - m_out_tvalid
     - pix_rst_n
     - the 3rd or 4th edge of pix_clk, dropping an offered beat
     - the 20th or 21st edge of pix_clk at the earliest. It rises with the first beat of a new
       frame, and only after both sides of the output FIFO have seen the other's reset end, which
       takes a few more cycles of each clock.
   * - partition rst_n, inside the top
     - rst_n
     - 3 edges after the top's core logic, through two pipeline registers and the pin register
     - 3 edges after the top's core logic

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the reset
   * - s_cmd_*
     - s_cmd_tready is low.
     - s_cmd_tready is high from the first cycle. The decoder expects a header, so a host that was
       inside a packet drops the rest of it. The registers hold their reset values and the sticky
       command error is clear.
   * - m_axi_ar*
     - An AR request offered before the reset stays offered, unchanged, until m_axi_arready. After
       that m_axi_arvalid stays low.
     - New reads are issued. A read ID that is stale is not used again until its RLAST.
   * - m_axi_r*
     - m_axi_rready is low.
     - m_axi_rready is high. Beats on a stale ID are accepted and discarded up to its RLAST.
   * - m_out_*
     - A beat offered before the reset stays offered until accepted. From the 3rd, 4th or 5th
       edge of pix_clk after the core enters reset no new beat is offered, and the beats left in the
       FIFO are discarded.
     - m_out_tvalid stays low until the first beat of a new frame, which carries tuser[0]. The frame
       that was in flight does not send its last beat.

A second core reset before the stale reads have drained leaves them stale and has the same effect on
the ports.

Pixel reset alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the reset
   * - m_out_*
     - m_out_tvalid is low and m_out_tready is ignored. A beat offered when the reset takes hold is
       dropped and counts as not transferred.
     - m_out_tvalid stays low until the first beat of a frame that starts after the reset, which
       carries tuser[0]. The rest of each frame that was open during the reset is discarded, and a
       frame that starts during the reset is discarded whole.
   * - s_cmd_* and m_axi_*
     - as in normal operation. Frames run and fetches go on.
     - as in normal operation

Interconnect reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the reset
   * - m_axi_ar*
     - m_axi_arvalid is low from the fall of axi_rst_n, and a request that was offered is
       withdrawn, so the interconnect takes no AR from the fall until the reset ends.
     - Reads are issued again, and all read IDs are free.
   * - m_axi_r*
     - m_axi_rready is low.
     - m_axi_rready is high.
   * - s_cmd_* and m_out_*
     - as in normal operation
     - as in normal operation

Each read in flight when the interconnect reset takes hold is abandoned, and its brick is
delivered to the partitions waiting for it as an error brick. A read is in flight from the miss
arbiter's allocation of its slot, so a read whose AR is not yet offered or not yet accepted also ends
as an error brick. It stays in flight until its 16 beats are written into the staging SRAMs, which
can be up to about 20 cycles after its RLAST under a saturated fill bus, so a read that ended just
before the reset can still end as an error brick. Misses that need a new read wait until
the reset ends. The frame in flight then completes, and its last beat carries tuser[1].

Partition reset
~~~~~~~~~~~~~~~

A partition is reset only with the core, through the top's reset pipeline. One cycle of rst_n low
resets the partition completely. Its rst_n is registered at the pin like the other inputs, so the
partition enters reset one cycle after rst_n falls and leaves it one cycle after rst_n rises. From
the second edge after rst_n falls, miss_valid, res_valid, evt_frame_done and evt_error are low, and
all inputs are ignored until the reset ends. After it all tags are invalid, no miss is outstanding,
both register sets are 0, and the partition is idle, so it takes configuration writes and cfg_start
from the first cycle.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where the
order is free, either outcome is correct, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two partitions miss one brick, and both requests reach the arbiter before the broadcast is
       announced.
     - One AXI read and one broadcast, announced with both targets. Both partitions write the same
       16 beats.
   * - Two partitions miss one brick, and the second request reaches the arbiter after the
       announcement.
     - The second partition is not a target and ignores that broadcast. A later broadcast from
       staging, with no second AXI read, serves it.
   * - The second request reaches the arbiter in the cycle of the announcement.
     - The order is free. The request joins that broadcast or is served by the next one.
   * - Two partitions present miss requests in the same cycle.
     - The order is free. The arbiter takes them in round-robin order, and the outcome is one of the
       two above.
   * - A partition asks for a brick that is still staged from an earlier broadcast of the frame.
     - A new broadcast from staging, with no AXI read.
   * - A miss request meets miss_ready low.
     - The offer is withdrawn and made again 2 or 3 cycles later, with the same brick.
   * - A request finds every staging slot in use.
     - It goes back to its port and is looked up again later. No request is lost.
   * - A sample misses on a brick whose slot is already pending in its partition.
     - The sample waits on that slot, and no new request is made.
   * - A fill beat and a hit need the same bank cycle.
     - Cannot happen. The fill reserved the cycle at its announcement, and the stepper does not emit
       a hit into it. An RTL assertion checks that no bank is read and written in one cycle.
   * - A fill beat and a woken sample need the same bank cycle.
     - Cannot happen, for the same reason.
   * - A fill would write a slot that samples still have to read.
     - Cannot happen. Only a slot with a use count of 0 becomes a victim, and a pending slot is
       never read.
   * - A wake-up names a slot in the cycle in which a sample of that slot enters the window.
     - The sample is ready at insert.
   * - A sample cannot allocate a slot while younger samples are in flight.
     - They are emitted again from the stepper, in order, and their results are unchanged.
   * - A sample waits for a victim while a train of broadcasts to its partition holds every bank
       cycle.
     - It waits until the train ends, within the bound of *Oise-MPR specification*, section Bank
       cycles and replay. Its result is unchanged.
   * - A broadcast read and an R beat need the same staging SRAM in one cycle.
     - The broadcast read goes first and the R beat waits in the write buffer. Beats of one read may
       then be written out of order. An RTL assertion checks one access per staging SRAM per cycle.
   * - A staging slot is wanted for a new read while a stale read is outstanding on its ID.
     - The slot is not used until the stale read's RLAST.
   * - An interconnect reset meets a read in flight.
     - The read is ended as an error brick. Its requesters get a broadcast with fill_error, and the
       frame's last beat carries tuser[1].
   * - A write to a partition register comes in the cycle of cfg_start.
     - The write is applied by that start.
   * - Frame registers are written while a frame runs.
     - The running frame is unchanged, and the next START uses the new values.
   * - The host changes the volume in DRAM while a frame runs.
     - The order is free. Each fetch returns what DRAM holds at that time, and a brick may be
       fetched more than once in a frame, so the frame can mix old and new data. The next frame
       reads the volume afresh if it starts with KEEP 0, which the host must then give it (section
       Frames).
   * - A frame starts with KEEP 1 and asks for a brick that was kept.
     - A broadcast from staging, with no AXI read.
   * - A frame's own bricks and the kept bricks do not fit in the 32 staging slots together.
     - The order is free. A kept brick that is replaced before a partition asks for it is read
       again. The pixels are exact either way.
   * - axi_rst_n falls in the 34 cycles of clk before s_cmd_tready rises after a START with KEEP
       1, or is held low across them.
     - The order is free. The reset counts for that frame start, for the next one or for both. No
       read is in flight at that point, so no brick that it ends with an error can be kept.
   * - A START arrives while a frame runs.
     - The START beat is accepted and s_cmd_tready then stays low until all four partitions
       have finished the running frame. The new frame's beats follow the running frame's on the
       output.
   * - A frame takes the sticky command error in the same cycle as a CLEAR_ERROR takes effect.
     - The frame is marked and the error clears.
   * - A malformed packet is detected in the cycle in which a frame takes the sticky command error.
     - The error stays set and marks the next frame.
   * - Several errors occur in one frame.
     - The frame's last beat carries one tuser[1].
   * - An AXI error response arrives on a beat of a brick.
     - The brick is an error brick in each broadcast of it in the frame, each targeted partition
       pulses evt_error, and the frame's last beat carries tuser[1]. The next frame fetches the
       brick again, whatever KEEP holds.
   * - A reset meets a transfer in progress.
     - As in the reset tables above. A beat is transferred only at a rising edge with valid and
       ready both high before the reset takes hold.

Back-pressure
-------------

No port has a timeout, and back-pressure on any port loses no data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port held back
     - Effect
   * - m_out_tready low
     - The output FIFO fills, the merge stops taking pixel groups, its buffers fill, and res_ready
       goes low at the partitions. Their windows fill and their steppers stop. Fills and misses go
       on. The frame resumes where it stopped, with no beat lost or repeated.
   * - s_cmd_tvalid low or with gaps
     - The decoder waits. A packet may have gaps between its beats.
   * - m_axi_arready low
     - The request stays offered. Further misses queue in the arbiter and in the partitions, and
       hits go on.
   * - m_axi_rvalid with gaps
     - The broadcast of a brick starts only when its 16 beats are staged, so gaps only delay it.
   * - m_axi_rready low (from the engine)
     - The staging write buffer's pool has fewer than two free entries, counting the beat in the
       R input register, because broadcast reads take the staging SRAMs first. m_axi_rready rises
       in the cycle after the pool has room again.
   * - s_cmd_tready low (from the engine)
     - During a core reset, or while a START waits for the previous frame.
   * - res_ready low (partition)
     - The pixels permitted in the two cycles before still arrive. Retirement then stops, the window
       fills and the stepper stops. Fills go on.
   * - fill_* (partition)
     - Fills cannot be held back. A partition takes each broadcast that targets it, because it has
       reserved the bank cycles at the announcement and has a pending slot for the brick.
   * - miss_ready low (partition)
     - The offer is made again until it is taken. Samples that hit go on until a sample needs a slot
       that it cannot allocate.

Parity-protected derivative
---------------------------

The derivative, mprp_top with four mprp_part partitions, has every port, register and outcome of
mpr_top and mpr_part given above, and adds parity on its SRAM words, three error outputs and the
register PARITY_CTRL. How the checks work is described in *Oise-MPR specification*, section
Parity-protected derivative. With PARITY_CTRL at 0 and no SRAM upset, its ports behave exactly as
those of release 2.0, apart from err_bank, err_staging and evt_parity, which stay low.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 7 8 8 49

   * - Port
     - Level
     - Dir
     - Width
     - Clock
     - Meaning
   * - evt_parity
     - mprp_part
     - out
     - 1
     - clk
     - one-cycle pulse for each brick in which a bank read finds a parity error
   * - err_bank
     - mprp_top
     - out
     - 4
     - clk
     - bit k is a one-cycle pulse for each pulse of evt_parity of u_partK, one cycle after it
   * - err_staging
     - mprp_top
     - out
     - 1
     - clk
     - one-cycle pulse for each staging slot that the staging check turns into an error slot

evt_parity is driven straight from a flop, like every partition output. err_bank and err_staging
come from registers in clk on the west edge beside the command stream, with the command stream's
budget of 380 ps, for the SoC's fault collector. Pulses of different bricks, slots or partitions are
never merged, so you can count them.

Register PARITY_CTRL
~~~~~~~~~~~~~~~~~~~~

PARITY_CTRL is at address 0x18 and is written like every frame register, so a frame uses the value
written before its START. Its reset value is 0. In mpr_top the address is unknown, and a WRITE to it
is malformed and sets the sticky command error.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Field
     - Effect in each frame started while it is 1
   * - 0
     - INJECT_BANK
     - Each partition stores the first brick that it writes in the frame with both parity bits of
       every word inverted. Every read of that brick then fails, its entry is invalidated and the
       brick is fetched again. The field has an effect only in a partition that reads a brick in the
       frame. Only pixels with a sample in the injected brick can be undefined, at most
       REORDER_DEPTH + 5 such samples in each partition.
   * - 1
     - INJECT_STAGING
     - Every staged brick is invalidated at the frame start whatever KEEP holds, and the first brick
       that the frame reads from DRAM is staged with every parity bit inverted. Its first broadcast
       carries fill_error from beat 0, and err_staging pulses once.
   * - 31:2
     - reserved
     - ignored

A test of the checkers therefore runs one frame with the field set, whose pixels read from the
failing bricks are undefined and whose last beat carries tuser[1], and then writes PARITY_CTRL to 0
before the next START. A frame started while a field still holds 1 injects again.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome at the ports
   * - A bank read of a sample inside the volume finds a parity error
     - The sample's pixel is undefined. If this is the first error found in the brick, evt_parity of
       that partition is high 3 cycles after the cycle in which the bank SRAMs drive the failing word
       on their outputs, and before the res_* beat of the pixel,
       and err_bank[k] follows one cycle later. The entry is invalidated if it still holds the brick,
       so the brick is fetched again on its next use. The frame's last beat carries tuser[1].
   * - A staging read for a broadcast finds a parity error, and the slot carries no error yet
     - fill_error is high on that beat and every later beat of the broadcast, and on all 16 beats
       of every later broadcast of the slot. Each targeted partition pulses evt_error as for an AXI
       error. err_staging is high once, in the cycle after the failing beat is on the partition
       pins. The next frame start
       invalidates every staged brick whatever KEEP holds, and the frame's last beat carries
       tuser[1].
   * - A bank read of a slot that holds an error brick
     - Not checked. No evt_parity and no invalidation.
   * - A staging read of a slot that already carries an error
     - Not checked. No err_staging.
   * - Two bits of one parity group are flipped
     - Not found. The pixels that read the word are wrong and nothing is reported.

Every err_bank and err_staging pulse that a frame causes comes before the frame's last beat leaves
the output merge, so before its last beat on m_out_*.

Resets
~~~~~~

A core reset clears PARITY_CTRL, disarms both injections, drops every check in flight and holds
err_bank and err_staging low, from the same edges as s_cmd_tready. A pulse that was due after the
reset took hold is lost, together with the frame. In a partition, evt_parity is low from the second
edge after rst_n falls, like evt_error. A pixel reset and an interconnect reset have no effect on
these ports, and a read ended by an interconnect reset makes an error slot that is not checked.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A bank error is found on the last reader of a slot while a miss waits for a victim.
     - The order is free. If the miss takes the slot first, the new pending entry is left as it is
       and the error invalidates nothing. evt_parity pulses once in either case.
   * - Several samples in flight read a brick with an error.
     - One invalidation and one evt_parity. All of their pixels are undefined.
   * - A tag compare names an entry in the cycle in which a bank error invalidates it.
     - The sample counts as a hit on the old brick and its pixel is undefined. No further pulse.
   * - An entry invalidated by a bank error still has readers in flight.
     - It is not a victim until they have all read. The next sample that needs the brick allocates
       another slot, or this one once its use count is 0.
   * - A staging error is found during a broadcast while another partition waits for a rebroadcast
       of the slot.
     - The rebroadcast carries fill_error on all 16 beats, and err_staging pulses once.
   * - A staging error and an AXI error response hit the same slot.
     - The slot is an error slot, and err_staging pulses only if the staging check found the error
       before the slot carried the AXI error.
   * - A frame with INJECT_STAGING starts while KEEP is 1 and every brick it needs is staged.
     - The staged bricks are invalidated at the frame start, the first brick is read from DRAM and
       staged with inverted parity, and err_staging pulses.
   * - A frame with INJECT_BANK in which a partition reads no brick (a blank frame, or samples
       outside the volume).
     - That partition does not pulse evt_parity.
   * - The first brick written in a frame with INJECT_BANK is an error brick.
     - It is not checked. The injection stays armed until the partition has written a brick with no
       fill_error, and fires on that brick.
   * - PARITY_CTRL is written while a frame runs.
     - The running frame is unchanged, and the next START uses the new value.
