Protocol models
===============

The miss and fill protocol joins the brick tags of every partition to the
memory system at the top. A partition that misses sends the brick index to
the miss arbiter, the AXI reader fetches the brick into a staging slot, and
the fill bus broadcasts it to every partition that asked for it. Each of
those partitions writes the brick into its pending tag and wakes the samples
that wait on it. Two Murphi models check this protocol before its RTL is
written. The message model follows requests, reads and broadcasts between two
partitions and the top. The pipeline model follows one partition cycle by
cycle from the stepper to retirement, because that pipeline reads the tag
state at tag compare and changes it in later stages.

Running the models
------------------

You run both models with ``make model``, which is not part of CI. The target
generates each checker with Rumur 2025.02.02 (Debian package ``rumur``),
compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with four threads
under a limit of 300 s. It fails when a checker reports an error, when one of
its covers is never reached, when a checker gives no verdict, or when a
checker runs out of time. Logs and counterexample traces are written to
``build/model/``.

.. list-table:: Model runs (4 threads)
   :header-rows: 1

   * - Model
     - File
     - States
     - Safety search
     - Total
   * - Messages
     - ``model/murphi/mpr_fill_messages.m``
     - 2,197,481
     - 53 s
     - 135 s
   * - Tag pipeline
     - ``model/murphi/mpr_tag_pipeline.m``
     - 512,086
     - 12 s
     - 109 s

The rest of each run is the liveness proof. A model that needs more than five
minutes is cut down rather than given more time, and this page then says
what was removed. Deadlock is checked by the liveness properties, not by the
checker's deadlock search, because the environment always has a rule that
can fire.

Message model
-------------

The message model contains the partitions' tags and miss ports, the miss
arbiter, the staging slots with their request masks, credit, stale and
outstanding bits, the AR register, an AXI interconnect that returns the
beats of each ID in order and interleaves IDs freely, the fill bus with one
broadcast announced and one sending beats, frame start and end, the volume
register, a core reset and an interconnect reset. Every rule is one atomic
message step, and the order of the steps is free.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Partitions
     - 2
     - 4
   * - Bricks
     - 2
     - any
   * - Tags and misses outstanding per partition
     - 2
     - 16 and 8
   * - Staging credit per partition
     - 2
     - 8
   * - Staging slots and AXI IDs
     - 3
     - 32
   * - Beats per brick, on AXI and on the fill bus
     - 2
     - 16
   * - Volumes
     - 2
     - any
   * - Resets per run, core or interconnect
     - 2
     - any

Every staging beat and bank word carries the brick, the volume and a flag
that marks a read issued before a core reset. A word that no read of the
current slot has written holds junk. Idle fields are undefined, so that a
freed slot or tag does not keep old values in the state.

The model leaves out AXI error responses, because they change the error flag
on the fill beats but not the messages. It also leaves out the staging
macros' beat interleave and the R write buffer (port conflicts, not
protocol), the cycle timing of the fill bus, the pixel side, use counts and
bank cycles (which the pipeline model covers), and the address arithmetic. A
core reset takes the top and the partitions in one step, so the few cycles
by which the partitions' reset lags the top's are not modeled.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A partition writes beats only of a broadcast whose mask, fixed at the
       announcement, names it, only from beat 0 on, and only into a tag
       pending on that brick. An announcement that names a partition with no
       such tag is an error.
   * - Data
     - Every word of a valid tag holds the tag's brick, of the running frame's
       volume, from a read issued after the last core reset. A brick is in one
       staging slot at most.
   * - Order
     - R beats of an ID arrive in order. A partition takes beat k only after
       beats 0 to k-1 of the same broadcast. A partition is never named twice
       for one broadcast.
   * - Unexpected messages
     - An R beat on an ID with no read, an AR on an ID with a burst
       outstanding, a second announcement for a partition before beat 0, a
       request with no staging credit, and a frame start with any request,
       broadcast, live read or taken credit are errors.
   * - Progress
     - From every reachable state, a state with no pending miss can be
       reached. A rule that drops the remaining reset budget makes sure that
       no state passes only by resetting its misses away.

The covers show that the checked states contain these collisions:

- a miss allocated while a broadcast of the same brick for the other
  partition is on the bus
- a request merged while its brick is read, and one merged into a staged
  brick before its announcement
- a request for a brick on the bus, which gets a rebroadcast
- a request served from a staged brick after its broadcast, and a staged
  brick replaced by another
- a partition named by two consecutive broadcasts
- a stale beat discarded after a core reset, a second core reset with a stale
  read outstanding, and an AR offered before a core reset and accepted after it
- a frame start on a new volume with a stale read outstanding
- a miss that waits for a staging slot

Pipeline model
--------------

The pipeline model is one partition at clock level. One rule firing is one
cycle, and its parameters are the cycle's inputs: whether the stepper has a
new coordinate and its brick, the victim that tag compare picks, an
announcement at the pins and ``res_ready``. It contains the tag table with
states and use counts, the reorder window with its states (waiting, ready,
booked, issued, done), the bank schedule of free, fill and woken-sample
cycles, the stepper's replay queue, the fill lead and beat counters, the
registered wake-up, and the stages from split to the z lerp.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Tags
     - 2
     - 16
   * - Misses outstanding
     - 2
     - 8
   * - Reorder window entries
     - 4
     - ``REORDER_DEPTH``, 16 to 40
   * - Bricks
     - 3
     - any
   * - Beats per fill
     - 6
     - 16
   * - Announcement to beat 0 at the pins
     - 6 cycles
     - 6 cycles
   * - Replay queue
     - 2
     - 2

The stages are split, tag compare, window issue, bank address register, bank
read into the crossbar register, and the x, y and z lerps. A hit emitted in
cycle e reads the banks in cycle e + 4 and is in the z lerp stage in cycle
e + 7. Two samples cannot hold both tags while a third misses, and no sample
can be emitted behind a stalled one, unless the window has more entries than
the two that the lost wake-up case of the design review needs (R7), so the
model uses four. A victim whose
woken samples have not yet read it can only be refilled first when the
refill follows another fill back to back, which the bus allows only when a
brick is at least as long as the 6-cycle lead. The model therefore uses 6
beats. With 2 beats, a victim rule without use counts went undetected.

The model leaves out frame start, resets and volume changes (the message
model covers them), the miss port and the top (an announcement can come in
any cycle after the miss, for any pending tag), broadcasts that do not target
the partition, and outside samples. The eight banks move together and are
modeled as one. A result retires as soon as it is back and ``res_ready`` is
high, so the slab accumulator and the interpolator's arithmetic are not
modeled.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every bank read returns the brick named at that sample's tag compare,
       with all of its beats written. The use count of a tag equals the
       number of samples still to read it.
   * - Bank port
     - No bank cycle has a read and a fill write.
   * - Hit latency
     - A hit never waits at window issue, and it is in the z lerp stage at
       most 8 cycles after its last emission, so its sample is out within 9
       cycles.
   * - Order
     - Results retire in emission order.
   * - Progress
     - From every reachable state, the pipeline and the replay queue can drain.

The covers show these collisions: a hit emitted while a fill is written, a
woken sample that waits for fill beats, two woken samples waiting for bank
cycles, a fill that completes with a sample at tag compare and one waiting, a
sample inserted in its wake-up cycle, a victim that is a valid tag with a use
count of zero, a miss that stalls on the miss limit and one that stalls on use
counts, a squashed younger sample emitted again, a hit that passes a sample
waiting on a miss, and a fill announced while another is on the bus.

What the models decided
-----------------------

The following rules were settled while the models were written. The
models check the protocol with them, and the RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A broadcast is announced only after the brick's last R beat is in
       staging.
     - The fill bus sends 16 beats in consecutive cycles, and R beats can
       have gaps.
   * - A request for a brick that holds a staging slot (being read, staged or
       on the bus) sets its partition's bit in that slot's request mask. The
       next announcement of the slot takes the mask and clears it.
     - Merging before the announcement and rebroadcast after it are then one
       mechanism. A slot can be announced again while its previous beats are
       still on the bus.
   * - A staged brick stays available to later requests until its slot is
       reused or the frame ends. A slot is reused only when it has no
       requests, is not on the bus, and its ID has no burst outstanding and
       no AR offered. Any such slot can be chosen.
     - The outstanding bit alone keeps a stale ID's slot from reuse. The
       stale bit only decides whether beats are discarded.
   * - Staging credit is taken when a request is accepted and returned with
       the last beat of the broadcast that serves it.
     - With 8 slots of credit per partition and at most 8 misses outstanding
       in a partition, credit never stops a request. Only a lack of slots
       (stale IDs after a core reset) or a busy AR register lowers
       ``miss_ready``.
   * - The miss arbiter may accept requests in any order.
     - Round robin is one of the orders checked.
   * - A partition maps an announcement that targets it to its pending tag of
       that brick in the cycle after the announcement, and the mapping takes
       effect at the next beat 0. A partition holds one mapping waiting and
       one being written.
     - The next announcement always follows the current broadcast's beat 0.
   * - An interconnect reset (``axi_rst_n``) also holds the core logic in
       reset, like a core reset, and clears the stale bits together with the
       outstanding bits.
     - See the first counterexample below.
   * - The stepper looks at the registered bank schedule 4 cycles ahead.
       Fills book their beats when the announcement leaves the partition's
       input register, 6 cycles ahead. A woken sample books 5 cycles ahead of
       the cycle in which it writes its booking, and retries every cycle while
       that cycle is taken. It issues from the window 2 cycles before its bank
       cycle.
     - See the second counterexample below.
   * - The wake-up compare runs in the cycle after the last beat's bank write,
       from a registered tag number, and the tag turns valid at the end of
       that cycle. A sample at tag compare in that cycle is inserted ready.
     - This closes the lost wake-up case of the design review (R7).
   * - The use count rises at tag compare for every sample of the tag,
       including samples that wait on a pending tag, and falls at the bank
       read. The victim check uses the count registered at the start of the
       cycle.
     - This closes the victim case of the design review (R6).
   * - A stall at tag compare squashes the stalled sample and the one emitted
       in the same cycle into the replay queue. The stalled sample is emitted
       again once a miss can be allocated, and the one behind it follows
       without waiting.
     - No other sample can be younger, so two entries suffice at any window
       depth. No sample is ever held at the tag stage.
   * - The stepper emits when the occupied window entries plus the sample at
       tag compare are fewer than the window depth.
     - Window credit, so that no sample waits at tag compare for the window.

Counterexamples and fixes
-------------------------

**Interconnect reset alone.** In the first run of the message model, with
``axi_rst_n`` clearing only the AR register and the outstanding bits, the
progress property failed. In the trace, the two partitions miss bricks 0
and 1, which are fetched into slots 1 and 0. A core reset comes with both
reads outstanding, so both slots turn stale. In the next frame both
partitions miss brick 0, which is fetched into slot 2, and the AR of slot 2
is still offered when an interconnect reset comes. The interconnect reset
drops that AR and both stale bursts, so slot 2 waits in the reading state for
beats that never come, slots 0 and 1 stay stale because their last beats
never come either, and both misses stay pending for good. A single
interconnect reset with one read outstanding hangs the frame in the same way.
The fix is the rule above: an interconnect reset holds the core logic in
reset, which aborts the frame, and clears the stale bits. The testbench
covers it with ``axi_rst_n`` alone in mid-frame, with two bursts outstanding,
one of them partly delivered, and an AR offered.

**Woken sample and hit in one bank cycle.** In the first run of the pipeline
model, woken samples booked 4 cycles ahead, the minimum first planned. A fill
completed, its waiting sample was woken and booked bank cycle c + 4 in cycle
c, and in the same cycle the stepper, which had not yet seen that booking,
emitted a hit whose bank read was also in cycle c + 4. Two cycles later both
wanted the bank address register, and the hit would have had to wait, against
the 9-cycle limit. The fix is to book woken samples 5 cycles ahead, so that
the booking is in the registered schedule when the stepper looks at that
cycle. The testbench covers it by emitting a hit on a valid tag in each of the
8 cycles after the last beat of a fill that wakes a waiting sample, with the
hit-latency and bank-port assertions active.

Rules the models show necessary
-------------------------------

Each rule below was removed from a copy of a model, and the checker then
failed as shown. The models as they stand pass.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Result
   * - Beats on a stale ID are discarded
     - Messages
     - R beat on an ID that has no read
   * - An AR offered during a core reset marks its ID stale
     - Messages
     - R beat on an ID that has no read
   * - Staged bricks are invalidated at frame start
     - Messages
     - A valid tag holds a brick of the previous volume
   * - A partition ignores an announcement that does not target it
     - Messages
     - A partition writes a broadcast that does not target it
   * - An announcement follows the current broadcast's beat 0
     - Messages
     - A partition writes a broadcast that does not target it
   * - A broadcast waits for the brick's last R beat
     - Messages
     - A valid tag holds junk
   * - A victim has a use count of zero
     - Pipeline
     - A bank read returns another brick
   * - A sample inserted in its wake-up cycle is ready
     - Pipeline
     - The pipeline does not drain (lost wake-up)
   * - The sample behind a stalled one is squashed
     - Pipeline
     - A result retires out of order
   * - The stepper emits only into a free bank cycle
     - Pipeline
     - A hit waits for a woken sample's bank cycle
   * - Fills book their bank cycles
     - Pipeline
     - A bank read and a fill write in one cycle

What was not checked
--------------------

The models run at the sizes above, not at the design's. The message model
allows two resets per run, so a slot leak that needs many resets in a row
would not show. Removing the clearing of stale bits by an interconnect reset
does not fail at this size, because one free slot is enough for two bricks.
The rule is kept because a stale ID whose burst was dropped would otherwise
never be used again. The pipeline model does not include the top, so the time
from a miss to its announcement is left free. The fill bus timing and the
staging port conflicts are checked only by the testbench.
