Protocol models
===============

The miss and fill protocol joins the brick tags of every partition to the
memory system at the top. A partition that misses sends the brick index to
the miss arbiter, the AXI reader fetches the brick into a staging slot, and
the fill bus broadcasts it to every partition that asked for it. Each of
those partitions writes the brick into its pending tag and wakes the samples
that wait on it. Two Murphi models check this protocol. The message model
follows requests, reads and broadcasts between two partitions and the top,
across core resets, interconnect resets and error responses. The pipeline
model follows one partition cycle by cycle from the stepper to the bank read,
because that pipeline reads the tag state at tag compare and changes it in
later stages. A third model, the staging keep model of release 1.2, is the
message model with staged bricks kept across frame starts. It is a file of
its own, so that the message model stays as release 1.1 checked it. The
parity derivative of release 2.1 (mprp_part) has a pipeline model of its own
as well, which adds the invalidation of a tag entry by a bank parity error.
The base pipeline model stays as it is and still checks mpr_part.

Running the models
------------------

You run the models with ``make model``, which is not part of CI. The target
generates each checker with Rumur 2025.02.02 (Debian package ``rumur``),
compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with four threads
under a limit of 300 s. It fails when a checker reports an error, when one of
its covers is never reached, when a checker gives no verdict, or when a
checker runs out of time. Logs and counterexample traces are written to
``build/model/``, or to the folder that you give in ``MODEL_BUILD``.

.. list-table:: Model runs (4 threads)
   :header-rows: 1

   * - Model
     - File
     - States
     - Rules fired
     - Safety search
     - Total
   * - Messages
     - ``model/murphi/mpr_fill_messages.m``
     - 2,426,124
     - 11,703,375
     - 53 s
     - 139 s
   * - Tag pipeline
     - ``model/murphi/mpr_tag_pipeline.m``
     - 730,107
     - 2,351,684
     - 17 s
     - 162 s
   * - Staging keep
     - ``model/murphi/mpr_staging_keep.m``
     - 3,615,305
     - 17,699,914
     - 60 s
     - 168 s
   * - Parity tag pipeline
     - ``model/murphi/mprp_tag_pipeline.m``
     - 1,043,760
     - 2,048,476
     - 34 s
     - 167 s

The staging keep row comes from ``make model`` at commit 92501d1, in which the
message and pipeline models gave the same counts in 106 s and 111 s. The
parity tag pipeline row comes from ``make model MODEL_THREADS=2``, in which
the base pipeline model gave its count above in 130 s. The rest
of each run is the liveness proof, which runs on one thread.
Generating and compiling each checker takes about another minute. A model
that needs more than five minutes is cut down rather than given more time,
and this page then says what was removed. Deadlock is checked by the
liveness properties, not by the checker's deadlock search, because the
environment always has a rule that can fire.

A failed property prints a trace of rule firings from the start state. For a
liveness property the trace ends in a state from which no state with the
property can be reached.

Message model
-------------

The message model contains the partitions' tags and miss ports, the miss
arbiter with the staging slots, their request masks, error flags, credit,
stale and outstanding bits, the AR register, an AXI interconnect that
returns the beats of each ID in order and interleaves IDs freely, the fill
bus with one broadcast announced and one sending beats, frame start and end,
error responses, a core reset and an interconnect reset. Every rule is one
atomic message step, and the order of the steps is free.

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
   * - Faults per run (core resets, interconnect resets and error responses)
     - 2
     - any

Partitions, tags, bricks, volumes and slots are symmetric, so the checker keeps
one state of each set of states that differ only in their numbering. Every
staging beat and bank word carries the brick, the volume and a flag that
marks a read issued before a core reset. A word that no read of the current
slot has written, or that came with an error response, holds junk. Idle
fields are undefined, so that a freed slot or tag does not keep old values
in the state. The volume registers count only at START, so each frame takes
any volume when it starts.

Resets
~~~~~~

A core reset resets the partitions, the miss arbiter, the staging slots and
the fill bus in one step. The AR request that is offered stays offered and
can be accepted during the reset. Every ID that is outstanding or offered is
marked stale, and after the reset its beats are discarded up to its last
beat.

An interconnect reset does not reset the core. It follows the rule of the
AXI reader and the miss arbiter:

- The offered AR request is withdrawn, every burst is dropped, and the
  outstanding and stale bits of every ID are cleared, so all IDs are free.
- Each slot that is reading, whether its AR was offered, accepted or partly
  answered, is ended as an error brick. Its missing beats are junk.
- New fetches wait until the reset ends. Requests for a brick that holds a
  slot join it as usual, and the fill bus goes on.
- Credit is unchanged. The error brick's broadcast answers every requester
  and returns its credit.

Each partition that takes an error brick marks its tag valid, so the frame
completes. The partition also reports the error with the brick's last beat,
which marks the frame's last beat with tuser[1]. The model does not follow
that mark to the output.

Resets and error responses share one budget of faults per run. With two
faults per run the model checks a core reset followed by an interconnect
reset, the reverse order, two of each, either reset during the other, and
each reset together with an error response.

Error responses
~~~~~~~~~~~~~~~

An error response is modeled only on the last beat of a burst, because the
error flag covers the whole brick wherever the error comes. Its word is junk.
An error response on a stale ID is discarded with the rest of the burst.
This choice also makes the covers exact, because a slot whose word 0 is junk
can then only come from a read that an interconnect reset abandoned.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the staging macros' beat interleave and the R write
buffer (port conflicts, not protocol), the cycle timing of the fill bus, the
reset synchronizers, the pixel side, use counts and bank cycles (which the
pipeline model covers), and the address arithmetic. A core reset takes the
top and the partitions in one step, so the cycles by which the partitions'
reset lags the top's are not modeled. A beat counts as written into staging
when the interconnect returns it. In the RTL a beat that waits in the write
buffer when an interconnect reset comes is lost, and its slot is ended as an
error brick like any other slot that is still reading.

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
     - Every word of a valid tag that did not come from an error brick holds
       the tag's brick, of the running frame's volume, from a read issued
       after the last core reset. A brick is in one staging slot at most.
   * - Error bricks
     - A brick is announced with its error flag only if one of its words is
       junk, that is only for a read that an interconnect reset abandoned or
       that returned an error. A slot that an interconnect reset ends always
       has a requester.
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
       reached. A rule that drops the remaining fault budget makes sure that
       no state passes only by resetting its misses away.

The covers show that the checked states contain these cases:

- a miss allocated while a broadcast of the same brick for the other
  partition is on the bus
- a request merged while its brick is read, one merged during an
  interconnect reset, and one merged into a staged brick before its
  announcement
- a request for a brick on the bus, which gets a rebroadcast, and requests
  served from a staged brick and from an error brick after their broadcast
- a staged brick replaced by another, and a miss that waits for a staging
  slot
- a partition named by two consecutive broadcasts
- a stale beat discarded after a core reset, a stale error response
  discarded, and an AR offered before a core reset and accepted after it
- a frame start on a new volume with a stale read outstanding
- a read abandoned by an interconnect reset, one abandoned with part of its
  brick in staging, an offered AR withdrawn, and a miss that waits for the
  end of an interconnect reset
- an error brick announced, also during an interconnect reset
- a second core reset with a stale read outstanding, an interconnect reset
  after a core reset that frees a stale ID, a core reset after an
  interconnect reset with an abandoned read's brick waiting, a second
  interconnect reset with such a brick waiting, and each reset during the
  other

Staging keep model
------------------

The staging keep model adds to the message model what plane setup uses to
keep the staged bricks at a frame start: KEEP, the volume-written flag and
the read-error flag. A core reset sets the volume-written flag. An error
response that is written into staging, and the assertion of the interconnect
reset, set the read-error flag. A frame start keeps every staged slot when
KEEP is 1 and both flags are clear, and otherwise frees them as the message
model does. It then clears the volume-written flag and sets the read-error
flag to the interconnect reset's level, because the RTL sets the flag again
in each cycle after the decision while the reset is asserted. Each staged
slot carries a flag that marks it as kept, which only the covers read.

The host is modeled at the frame start. The rule chooses the frame's volume,
whether a volume register was written since the last frame start, and KEEP.
A volume that differs from the last frame's with no register written is a
change of the contents in place, which the rule allows only with KEEP 0.
That is the host's duty of *Oise-MPR interface*, section Frames.

Properties
~~~~~~~~~~

The properties of the message model hold unchanged, and the data invariant
now also covers the bricks that a frame takes from kept slots. Two checks are
added at the frame start:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Kept error brick
     - A frame start that keeps the slots finds no staged slot with its error
       flag.
   * - Kept brick of another volume
     - A frame start that keeps the slots finds no staged slot read from a
       volume other than the frame's.

The covers show a request served from a kept brick, also during an
interconnect reset, a kept brick replaced by another, a kept brick kept
again at the next frame start, slots kept with a stale read outstanding, an
interconnect reset in a frame that started with kept bricks, and KEEP 1
dropping the staged bricks after a volume write, after an error brick, after
a read error with only clean bricks staged, and during an interconnect reset.

A first version had a cover for a frame start that keeps the slots during an
interconnect reset, and it was never hit. Such a frame start cannot keep
them, because the reset's level sets the read-error flag again after each
decision. The cover was replaced by the one that drops them. Apart from that
cover the model passed as first written and gave no counterexample.

What the staging keep model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out what the message model leaves out. Register writes are
not separate steps, because plane setup reads KEEP and the volume-written
flag only at the decision, and no write is accepted between START and the
frame start. KEEP's own reset is therefore not modeled, since the host can
write it again before the next START. Every step is atomic, so an
interconnect reset that takes hold in the cycle of the decision, which the
interface leaves free, is not modeled. A change of the volume in DRAM while a
frame runs is not modeled, as in the message model.

Model cases
~~~~~~~~~~~

``make model-case`` applies each patch in tests/cases/model/ to a copy of the
model file named on its ``+++`` line and requires the checker to refuse it with the error named on the
patch's Expected line. Each patch removes one condition of the keep decision.
At commit 92501d1 each was refused within a second:

.. list-table::
   :header-rows: 1

   * - Case
     - Condition removed
     - Error
     - States
   * - keep_after_volume_write
     - no volume register written
     - a kept slot holds a brick of another volume
     - 10,316
   * - keep_after_error_response
     - an error response sets the read-error flag
     - a kept slot holds an error brick
     - 14,535
   * - keep_after_interconnect_reset
     - the interconnect reset sets the read-error flag
     - a kept slot holds an error brick
     - 12,038

In the first trace, brick 0 is read for partition 0 on volume 1, and the next
frame starts on volume 0 with a volume register written and KEEP 1. In the
second, the last beat of that read returns an error, and the next frame
starts with KEEP 1 on the same volume. In the third, an interconnect reset
abandons the read while its AR is offered, the slot is ended as an error
brick and broadcast, and the next frame starts with KEEP 1 while the reset is
still asserted.

The volume-written flag that a core reset sets is not shown necessary. With
that line removed and the frame's volume left undefined by the reset, which
lets the next frame take any volume, a copy of the model at commit 92501d1
passes, run by hand with 3,615,239 states, because the reset frees every slot
and no slot can be filled before the next frame starts. The RTL keeps the
flag, so that the first frame start after a reset does not depend on the
read-error flag, which has no reset.

Pipeline model
--------------

The pipeline model is one partition at clock level. One rule firing is one
cycle, and its parameters are the cycle's inputs: whether the stepper has a
new coordinate and its brick, the victim that tag compare picks, an
announcement at the pins and ``res_ready``. It contains the tag table with
states and use counts, the stepper with its replay queue and window credit,
the split register, tag compare, the lookup register, the reorder window
with its states (waiting, woken, booked, issued, done), the bank schedule of
free, fill and woken-sample cycles, the fill lead and beat counters, the
registered wake-up and the bank read.

Timing
~~~~~~

Every distance in the model is the one that the partition RTL uses. Cycles
are counted from the cycle e in which the stepper emits a sample.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - RTL
   * - Stepper checks the bank cycle of a hit
     - e, for bank cycle e + 4
     - ``hit_free`` (``reserved[4]``) in mpr_bank_schedule
   * - Split register, tag compare
     - e + 1, e + 2
     - ``stage_*`` and the compare in mpr_brick_tags
   * - Window insert and read of a hit
     - e + 3
     - ``lookup_valid`` and ``direct_issue`` in mpr_reorder_window
   * - Bank cycle of a hit
     - e + 4
     - ``bank_read`` in mpr_brick_cache
   * - Woken sample books its bank cycle
     - c, for bank cycle c + 5, retried every cycle while that cycle is
       taken
     - ``wake_free`` (``reserved[5]``) and ``wake_claim``
   * - Woken sample leaves the window
     - c + 4
     - ``issue_valid`` after three ``pick_valid`` stages
   * - Fill books its beats
     - a, the cycle of the announcement in the input register, for bank
       cycles a + 6 onward
     - ``fill_claim`` in mpr_part
   * - Last fill beat written, slot valid from the next cycle
     - L
     - ``fill_done`` in mpr_brick_cache
   * - Wake-up compare from the registered slot
     - L + 1
     - ``wake_valid`` in mpr_reorder_window
   * - A stall or bank squash takes effect
     - one cycle after tag compare
     - ``squash`` in mpr_brick_tags

A sample at tag compare in cycle L whose slot completes in that cycle is
issued at insert in the bank cycle that its emission found free, like a hit.
The stepper also emits into a taken bank cycle when the bank cycles 4, 5 and
6 ahead are all taken, and such a sample is squashed at tag compare if it
needs the banks at insert. A squash takes the squashed sample and the two
younger samples in flight back to the replay queue. The first sample emitted
again after a stall is a known miss and goes out as soon as a miss can be
allocated, and the first after a bank squash waits for a free bank cycle.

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
   * - Samples emitted again after a squash
     - 3
     - 3, in a ring of 4

Two samples cannot hold both tags while a third misses, and no sample can be
emitted behind a stalled one, unless the window has more entries than the
two that the lost wake-up case of the design review needs (R7), so the model
uses four. A fill has 6 beats, the fewest with which one broadcast can
follow another back to back after the 6-cycle lead, as 16-beat broadcasts do
in the design.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out frame start, resets, error bricks and volume changes
(the message model covers them), the miss port and the top (an announcement
can come in any cycle after the miss, for any pending tag), broadcasts that
do not target the partition, and outside samples. The eight banks move
together and are modeled as one. A result counts as done at its bank read,
because the fixed latency after the read only delays retirement, which
``res_ready`` low can do as well. The interpolator, the slab accumulator and
the results port are therefore not modeled. Each hit's 9-cycle budget
follows from the fixed stages above, because the model shows that a sample
issued at insert never meets another read. The victim is any invalid tag, or
any valid tag with a use count of zero that the bank did not read in the last
cycle. The RTL takes an invalid tag first and then the least recently used,
which is one of the choices checked.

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
     - No bank cycle has a read and a fill write, and a sample issued at
       insert never meets a woken sample's read.
   * - Wake-up
     - No sample enters the window waiting on a slot whose wake-up is in
       that cycle.
   * - Order
     - Results retire in emission order. The replay queue never overflows.
   * - Progress
     - From every reachable state, the pipeline and the replay queue can
       drain.

The covers show these cases: a hit emitted while a fill is written, a woken
sample that waits for fill beats, two woken samples waiting for bank cycles,
a fill that completes with a sample at tag compare and one waiting, a sample
at tag compare in the cycle that its slot fills, a victim that is a valid tag
with a use count of zero, a miss that stalls on the miss limit, one that
stalls on use counts and one that stalls on a slot read in the last cycle, a
sample sent into a taken bank cycle that goes on as a miss and one that is
squashed, a squashed younger sample emitted again, a stalled sample emitted
again without a free bank cycle, three samples waiting for replay, a hit that
passes a sample waiting on a miss, and a fill announced while another is on
the bus.

Parity derivative pipeline model
--------------------------------

The parity derivative's pipeline model is the pipeline model with the path
by which a bank parity error invalidates a tag entry. It models one
partition of mprp_part at clock level, with the timing of the table above,
and it adds the following:

- A parity error on any bank read of a brick, chosen by the rule as an input
  of the read's cycle.
- The registered error, which carries the read's slot and brick and acts on
  the tag table 3 cycles after the bank read. The group flags are registered
  with the crossbar register in the cycle after the read, reduced in the
  x-lerp cycle and registered with its result.
- The invalidation rule of the specification: the error invalidates its entry
  only if the entry is still valid and still holds the failing read's brick.
- The victim rule of the derivative: a victim is any entry that is not
  pending and has a use count of zero, so an invalid entry with readers in
  flight is not a victim. This is already the RTL's eligibility, which reads
  only the count and the pending bit, so the count must not be cleared when
  an entry is invalidated.
- Miss requests kept by the slot that sent them until the top announces
  them, as the miss queue keeps slot numbers and reads the brick from the
  tag when it sends the request. The announcement is mapped to the pending
  entry of its brick at the partition's input register.

A slot is free in the cycle after its last bank read, because the count falls
in the bank cycle. A miss can therefore take the slot of a brick whose last
reader saw a parity error in any of the 3 cycles from the one after the
read to the one in which that error acts. This is the case of the design review (P1).
Note that the base pipeline model keeps a slot read by the bank in the last
cycle from being a victim, one cycle longer than the RTL does. This model
follows the RTL.

Properties
~~~~~~~~~~

The properties of the base pipeline model hold unchanged. The following are
added:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A miss that the top has not yet announced keeps its pending entry. A
       broadcast finds exactly one pending entry of its brick. A miss is never
       allocated into a slot whose last miss is not yet announced.
   * - Use counts
     - Every sample that a slot counts, from tag compare to its bank read,
       reads the brick that the slot holds. A reused slot's count therefore
       never holds a reader of the old brick.
   * - Data
     - Every bank read returns the brick named at its tag compare, also when
       the entry was invalidated after that compare.
   * - Reporting
     - Every registered error pulses ``evt_parity``, unless it finds its entry
       already invalid with the same brick, which an earlier error of that
       brick has reported.
   * - Progress
     - From every reachable state the pipeline can drain, so every waiting
       sample wakes, also after an invalidation.

The covers show these cases: an error that invalidates an entry with
readers in flight, a bank read of an invalidated entry, a sample that misses
on an invalidated brick, an error that finds its entry already invalidated,
an error that finds its slot taken by another miss, and an error that acts
in the cycle in which the tag stage allocates its entry as the victim.

What the writer had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The error is judged on the registered tag state. When the tag stage
       allocates the same entry in that cycle, the allocation wins, and the
       error clears only the valid bit, never the pending bit.
     - The entry still holds the failing brick in that cycle, so the error is
       counted, and the new miss keeps its entry.
   * - A registered error whose slot a miss has taken since the read pulses
       ``evt_parity`` without invalidating anything. An error that finds its
       entry invalid with the same brick does not pulse.
     - With a pulse only for each entry invalidated, the upset of the P1
       case is never reported (see the
       counterexample below). The specification must state this rule.
       One upset read by two samples pulses twice when the slot is reused
       between their two errors.
   * - An invalid entry keeps its brick and its count until its readers have
       read.
     - The second error of an entry then finds it invalid with its brick and
       is not counted again.

What the parity model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out what the base pipeline model leaves out, error bricks
included, so the rule that a read of an error brick is neither checked nor
the cause of an invalidation is not exercised here. The error check only
compares the slot's brick, and a slot that holds an error brick holds
another occupancy than any good read still on its way. A copy with error
bricks (one resident at a time) had 1,570,728 states, and its liveness proof
had not ended when the run was stopped after six and a half minutes. To stay within five minutes the model is also cut
down as follows:

- Only one parity error is on its way at a time. A second read can report
  an error once the first has acted on the tags, so two reads of one entry
  that fail within 3 cycles of each other are not checked together.
- ``res_ready`` is held high. Back-pressure only delays retirement, and the
  base model checks it.
- The stepper emits a new coordinate only into a free bank cycle. Replayed
  samples still go into three taken bank cycles. The base model's covers of
  a new sample sent into a taken bank cycle, of such a sample squashed and of
  three samples waiting for replay are not reached here.
- An invalid entry with no reader and no error on its way forgets its brick.

At two tags no train of fills is long enough to keep a reader of an
invalidated entry from the banks until a reused slot's beat 0, which comes at
least 8 cycles after the allocation. A reader in flight therefore never
reads the new brick in this model, even with the victim rule removed. The
use count property above is checked instead, because in the design a train
of up to 8 broadcasts can hold a woken sample for 128 cycles.

Model cases
~~~~~~~~~~~

Three cases of ``make model-case`` alter the parity model. Run with two
threads, each was refused within a second, after fewer than 40,000 states.
The count and the trace change from run to run with the order in which the
threads take states.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule changed
     - Error
   * - parity_invalidate_any_entry
     - the error invalidates its slot's entry whatever it now holds
     - an unannounced miss keeps its pending entry
   * - parity_victim_with_readers
     - an invalid entry is a victim whatever its use count
     - every sample that a slot counts reads the slot's brick
   * - parity_event_on_invalidation_only
     - ``evt_parity`` pulses only for an entry that the error invalidates
     - bank parity error never reported

The counterexamples are given below, each with its testbench case.

What the models decided
-----------------------

The models check the protocol with the following rules, which were settled
while the models and the RTL were written. The RTL follows them.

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
       in a partition, credit never stops a request.
   * - The miss arbiter may accept requests in any order.
     - Round robin is one of the orders checked.
   * - A partition maps an announcement that targets it to its pending tag of
       that brick, and the mapping takes effect at the next beat 0. A
       partition holds one mapping waiting and one being written.
     - The next announcement always follows the current broadcast's beat 0.
   * - An interconnect reset (``axi_rst_n``) withdraws the offered AR,
       clears the outstanding and stale bits, and ends every slot that is
       still reading as an error brick. The core is not reset, and new
       fetches wait for the end of the reset.
     - See the first counterexample below. Resetting the core as well would
       also avoid the hang, but would abort the frame, which the design
       avoids.
   * - An error brick stays staged with its flag until its slot is reused or
       the frame ends, so a later request for the brick in the same frame can
       get the error brick again.
     - The frame is already marked, and each frame reads the volume afresh.
   * - The stepper looks at the bank cycle 4 ahead. Fills book their beats
       from the announcement in the partition's input register, 6 cycles
       ahead. A woken sample books 5 cycles ahead of the cycle in which it
       writes its booking, retries every cycle while that cycle is taken,
       and leaves the window 1 cycle before its bank cycle.
     - See the second counterexample below.
   * - While the bank cycles 4, 5 and 6 ahead are all taken, the stepper also
       emits samples without a bank cycle. Tag compare squashes any of them
       that would read the banks at insert.
     - A partition finds and requests its next misses during a fill, and the
       squash gives up no free bank cycle.
   * - The wake-up compare runs in the cycle after the last beat's bank write,
       from a registered slot number. A sample at tag compare in the cycle of
       the last beat's write issues at insert, in its own bank cycle.
     - This closes the lost wake-up case of the design review (R7).
   * - The use count rises at tag compare for every sample of the tag,
       including samples that wait on a pending tag, and falls at the bank
       read. A tag read by the bank in the last cycle is not a victim.
     - This closes the victim case of the design review (R6). The extra
       cycle is the RTL's, which settles each count one cycle late. The model
       also passes without it.
   * - A stall or bank squash at tag compare takes effect in the next cycle
       and sends the squashed sample and the two younger samples in flight to
       a replay queue of 3. They are emitted again in order before any new
       coordinate.
     - No other sample can be younger, so three entries suffice at any
       window depth. No sample is ever held at the tag stage.
   * - The stepper emits a new coordinate when the samples emitted and not
       yet retired are fewer than the window depth.
     - Window credit, so that no sample waits at tag compare for the window.

Counterexamples and fixes
-------------------------

**Interconnect reset alone.** Under the rule first written down, an
interconnect reset cleared only the AR register and the outstanding bits,
and the message model's progress property failed. In the trace, partition 1
misses brick 0, which is fetched into slot 0. One of the brick's two beats
has arrived when an interconnect reset comes. The reset drops the rest of the
burst, so slot 0 waits in the reading state for a beat that never comes, and
the miss stays pending for good. A single read offered or outstanding hangs
the frame in the same way. The fix is the rule above: the reset ends each
slot that is still reading as an error brick, which answers every requester,
and frees every ID. With this rule all properties pass, including every
order of two resets. The testbench case for it is ``axi_rst_n`` alone in
mid-frame, with two bursts outstanding, one of them partly delivered, and an
AR offered, checking that the frame ends with tuser[1], that the next frame
is clean, and that a read is issued in the first cycle after the reset. The
verification plan lists it as not yet written.

**Woken sample and hit in one bank cycle.** With woken samples booking
exactly 4 cycles ahead, the minimum first planned, the pipeline model's
bank-port check failed. In the trace, two samples of brick 1 wait on tag 0,
whose fill completes in cycle 16. The wake-up compare in cycle 17 wakes them,
and in cycle 18 the oldest books bank cycle 22. In the same cycle the
stepper, which does not yet see that booking, emits a hit on brick 1 for bank
cycle 22. In cycle 21 both reads leave the window for the same bank cycle,
and the hit would have had to wait, against its 9-cycle budget. The fix is
to book woken samples 5 cycles ahead, so that the booking is in the
registered schedule when the stepper looks at that cycle. The testbench case
for it emits a hit on a valid tag in each of the 8 cycles after the last beat
of a fill that wakes a waiting sample, with the hit-latency and bank-port
assertions active. The partition testbench has no such case yet.

**Late invalidation wipes a new slot (P1).** With the rule that invalidates
the brick's entry whatever it holds, the parity model fails its ownership
check. Counted from the bank read in cycle r, one trace runs as follows.
Brick 1 is valid in tag 1 and brick 0 is pending in tag 0. The last sample
of brick 1 reads tag 1 in cycle r and sees a parity error, so tag 1 is free
from cycle r + 1. A sample of brick 2 reaches tag compare in cycle r + 3 and
takes tag 1 as its victim, in the cycle in which the registered error acts.
The error clears the new pending entry, and the miss for brick 2 has no
entry left when its broadcast comes. In the RTL that broadcast matches no
pending slot, and the samples that wait on brick 2 never wake. With the
specified rule the entry stays pending and the fill completes. The
testbench case fills all 16 entries so that a miss stalls on use counts,
lets the last reader of one slot read a brick with a parity error (a
flipped bit in the bank model, and again with INJECT_BANK), and has the
stalled miss and a fresh miss take the freed slot in each of the cycles
r + 1 to r + 3. It checks that no broadcast misses its pending slot, that
every waiting sample completes, that the frame ends with tuser[1], and that
``evt_parity`` pulses once.

**Upset not reported (P1).** With the invalidation rule as specified and a
pulse only for each entry invalidated, the parity model's reporting check
fails. In one trace the last sample of brick 0 reads tag 0 with a parity
error in cycle r, a miss for brick 1 takes tag 0 at tag compare in cycle
r + 2, and the error finds tag 0 pending for brick 1 in cycle r + 3. It
invalidates nothing, so no pulse would report the upset, although the
sample's pixel is undefined. The testbench case is the one above, which
must see exactly one ``evt_parity`` pulse and one err_bank pulse at the top
for the upset.

**Victim with readers in flight.** With an invalid entry taken as a victim
whatever its count, the parity model's use count check fails. In one trace
brick 1 completes in tag 0 with one sample waiting on it, which books its
bank cycle, and a hit on brick 1 reads tag 0 with a parity error in cycle r.
The error invalidates tag 0 in cycle r + 3 while the woken sample has still
to read. In cycle r + 4 a miss for brick 2 takes tag 0, and the woken sample
is counted by a slot that now holds brick 2. Behind a train of fills that
sample would read brick 2's voxels. The testbench case plants an error in a
brick while a sample of it waits behind 8 back-to-back broadcasts, stalls a
miss for a victim as above, and checks each pixel of the waiting sample
against the reference model's brick, with the RTL's release assertion
active.

Rules the models show necessary
-------------------------------

Each rule below was removed from a copy of a model, and the checker then
failed as shown. The models as they stand pass. The staging keep and parity
rows are the cases of ``make model-case``.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Result
   * - An interconnect reset ends each slot that is reading as an error brick
     - Messages
     - A miss is never filled
   * - An interconnect reset ends only slots that are reading (changed to
       every slot with a requester)
     - Messages
     - Error brick for a read that was neither abandoned nor answered with an
       error
   * - An ended slot gets its error flag
     - Messages
     - A valid tag holds junk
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
     - An interconnect reset ends a read that has no requester, and without
       that check a valid tag holds junk
   * - A woken sample books 5 cycles ahead (changed to 4)
     - Pipeline
     - A sample issued at insert meets a woken sample's read
   * - A victim has a use count of zero
     - Pipeline
     - A bank read returns another brick
   * - A sample at tag compare in the cycle its slot fills issues at insert
     - Pipeline
     - A sample enters the window waiting on a slot that wakes in that cycle
   * - A sample without a bank cycle that needs one is squashed
     - Pipeline
     - A bank read and a fill write in one cycle
   * - A squash also takes the sample in the split register
     - Pipeline
     - A result retires out of order
   * - Fills book their bank cycles
     - Pipeline
     - A bank read and a fill write in one cycle
   * - The stepper emits only into a free bank cycle, or when three are taken
     - Pipeline
     - A bank read and a fill write in one cycle
   * - No volume register was written since the last frame start
     - Staging keep
     - A kept slot holds a brick of another volume
   * - An error response sets the read-error flag
     - Staging keep
     - A kept slot holds an error brick
   * - The interconnect reset sets the read-error flag
     - Staging keep
     - A kept slot holds an error brick
   * - A parity error invalidates only an entry that is still valid with its
       brick
     - Parity pipeline
     - An unannounced miss loses its pending entry
   * - A victim has a use count of zero even when it is invalid
     - Parity pipeline
     - A slot counts a reader of another brick
   * - An error whose slot was taken since the read pulses ``evt_parity``
     - Parity pipeline
     - A bank parity error is never reported

What was not checked
--------------------

The models run at the sizes above, not at the design's. The staging keep
model has three slots, so it does not show a frame whose bricks and the kept
ones overflow 32 slots, which only changes which bricks are read again. The message model
allows two faults per run, so a slot leak that needs more faults in a row
would not show. Keeping the stale bits through an interconnect reset does
not fail at this size, because one free slot is enough for two bricks. The
rule is kept because a stale ID whose burst was dropped would otherwise
never be used again. Each reset takes hold in one step, so the cycles in
which the interconnect is already in reset while the engine's synchronized
``axi_rst_n`` is still high are not modeled. A read whose last beat is
written into staging in the cycle in which the reset takes hold can end as
an error brick in the RTL, which is safe. The pipeline model does not
include the top, so the time from a miss to its announcement is left free.
The fill bus timing, the staging port conflicts, the reset synchronizers and
the output mark of a frame are checked only by the testbench.
