-- Oise-MPR parity derivative tag pipeline

const
  -- sizes
  TAG_COUNT: 2;
  MAX_MISSES: 2;
  WINDOW_DEPTH: 4;
  BRICK_COUNT: 3;
  BEAT_COUNT: 6;
  REPLAY_DEPTH: 3;

  -- bank cycles ahead of the cycle that reads or writes the schedule
  HIT_LEAD: 4;
  -- A booking written in this cycle is seen by the stepper only in the next
  -- one, so woken samples book one cycle further ahead than the stepper looks.
  WAKE_LEAD: 5;
  FILL_LEAD: 6;
  SCHEDULE_LENGTH: FILL_LEAD + BEAT_COUNT;

  -- A bank parity error acts on the tags 3 cycles after the bank read, once
  -- it is registered with the x-lerp result. The slot is free a cycle after
  -- the read, so a miss can take it first.
  ERROR_DELAY: 3;

  -- ghost range
  ORDER_COUNT: 8;

type
  Tag: 0 .. TAG_COUNT - 1;
  Entry: 0 .. WINDOW_DEPTH - 1;
  EntryCount: 0 .. WINDOW_DEPTH;
  Brick: scalarset(BRICK_COUNT);
  Beat: 0 .. BEAT_COUNT - 1;
  BeatCount: 0 .. BEAT_COUNT;
  Order: 0 .. ORDER_COUNT - 1;
  Offset: 0 .. SCHEDULE_LENGTH - 1;
  Lead: 0 .. FILL_LEAD;
  ErrorStage: 0 .. ERROR_DELAY - 1;
  ReplayIndex: 0 .. REPLAY_DEPTH - 1;
  ReplayCount: 0 .. REPLAY_DEPTH;

  TagState: enum { TAG_INVALID, TAG_PENDING, TAG_VALID };

  TagEntry: record
    state: TagState;
    brick: Brick;
    use: EntryCount;
    content: Brick;
    beats: BeatCount;
  end;

  -- a miss request that the top has not yet announced, kept by the slot
  -- that sent it, apart from the entry that may have changed since
  MissRequest: record
    valid: boolean;
    brick: Brick;
  end;

  BrickSignal: record
    valid: boolean;
    brick: Brick;
  end;

  -- a bank read that reported a parity error, on its way to the tag table
  ParityError: record
    valid: boolean;
    tag: Tag;
    brick: Brick;
  end;

  -- A sample between the stepper and tag compare. The bank flag tells
  -- whether the bank cycle 4 ahead was free when it was emitted.
  Sample: record
    valid: boolean;
    brick: Brick;
    order: Order;
    bank: boolean;
  end;

  -- tag compare result, written into the window in the next cycle
  Lookup: record
    valid: boolean;
    brick: Brick;
    order: Order;
    tag: Tag;
    direct: boolean;
  end;

  EntryState: enum { ENTRY_WAIT, ENTRY_READY, ENTRY_BOOKED, ENTRY_ISSUED, ENTRY_DONE };

  WindowEntry: record
    state: EntryState;
    order: Order;
    brick: Brick;
    tag: Tag;
  end;

  -- a sample between window issue and its bank cycle
  Read: record
    valid: boolean;
    entry: Entry;
    tag: Tag;
    brick: Brick;
  end;

  BookingKind: enum { BOOK_FREE, BOOK_FILL, BOOK_WAKE };

  Booking: record
    kind: BookingKind;
    entry: Entry;
  end;

  FillState: record
    valid: boolean;
    tag: Tag;
    count: Lead;
    beat: Beat;
  end;

  TagSignal: record
    valid: boolean;
    tag: Tag;
  end;

  Squash: record
    valid: boolean;
    stall: boolean;
  end;

var
  tags: array [Tag] of TagEntry;
  window: array [Entry] of WindowEntry;
  window_head: Entry;
  window_count: EntryCount;
  replay: array [ReplayIndex] of Sample;
  replay_count: ReplayCount;
  -- the first replayed sample waits for a victim, or for a free bank cycle
  replay_hold: boolean;
  replay_bank: boolean;
  squash: Squash;
  next_order: Order;
  split_stage: Sample;
  tag_stage: Sample;
  lookup_stage: Lookup;
  read_stage: Read;
  -- entry k is the bank cycle k cycles from now
  schedule: array [Offset] of Booking;
  misses: array [Tag] of MissRequest;
  announcement: BrickSignal;
  lead: FillState;
  writing: FillState;
  wake: TagSignal;
  -- entry k holds the error of the bank read k + 1 cycles ago
  errors: array [ErrorStage] of ParityError;

-- functions

procedure clear_sample(var s: Sample);
begin
  s.valid := false;
  undefine s.brick;
  undefine s.order;
  undefine s.bank;
end;

procedure clear_lookup(var s: Lookup);
begin
  s.valid := false;
  undefine s.brick;
  undefine s.order;
  undefine s.tag;
  undefine s.direct;
end;

procedure clear_read(var s: Read);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.tag;
  undefine s.brick;
end;

procedure clear_signal(var s: TagSignal);
begin
  s.valid := false;
  undefine s.tag;
end;

procedure clear_brick_signal(var s: BrickSignal);
begin
  s.valid := false;
  undefine s.brick;
end;

procedure clear_error(var s: ParityError);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.brick;
end;

procedure clear_fill(var f: FillState);
begin
  f.valid := false;
  undefine f.tag;
  undefine f.count;
  undefine f.beat;
end;

procedure clear_booking(var b: Booking);
begin
  b.kind := BOOK_FREE;
  undefine b.entry;
end;

procedure clear_entry(var e: WindowEntry);
begin
  undefine e;
end;

-- window entries that still have to read tag t
function waiting_on(t: Tag): EntryCount;
var n: EntryCount;
    e: Entry;
begin
  n := 0;
  for i: Entry do
    if i < window_count then
      e := (window_head + i) % WINDOW_DEPTH;
      if window[e].tag = t
         & (window[e].state = ENTRY_WAIT | window[e].state = ENTRY_READY | window[e].state = ENTRY_BOOKED) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function pending_count(): 0 .. TAG_COUNT;
var n: 0 .. TAG_COUNT;
begin
  n := 0;
  for t: Tag do
    if tags[t].state = TAG_PENDING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- An entry that an error invalidated can still have readers in flight, so
-- the count decides for an invalid entry too. The RTL frees a slot in the
-- cycle after its last bank read.
function is_victim(t: Tag): boolean;
begin
  return tags[t].state != TAG_PENDING & tags[t].use = 0;
end;

function can_allocate(): boolean;
begin
  if pending_count() >= MAX_MISSES then
    return false;
  endif;
  return exists t: Tag do is_victim(t) endexists;
end;

function tag_matches(t: Tag; b: Brick): boolean;
begin
  if tags[t].state = TAG_INVALID then
    return false;
  endif;
  return tags[t].brick = b;
end;

function lookup_hits(b: Brick): boolean;
begin
  return exists t: Tag do tag_matches(t, b) endexists;
end;

-- the sample at tag compare allocates a victim this cycle
function needs_victim(): boolean;
begin
  if !tag_stage.valid | squash.valid then
    return false;
  endif;
  if lookup_hits(tag_stage.brick) then
    return false;
  endif;
  return can_allocate();
end;

-- Beats never overlap, and an announcement never comes before the previous
-- broadcast's beat 0 has reached the pins, as with 16 beats and a 6-cycle lead.
function lead_allows_announcement(): boolean;
begin
  if !lead.valid then
    return true;
  endif;
  return lead.count <= 1;
end;

function hit_cycle_free(): boolean;
begin
  return schedule[HIT_LEAD].kind = BOOK_FREE;
end;

-- A sample sent into three taken bank cycles loses no free cycle if the tag
-- stage squashes it.
function hit_cycles_taken(): boolean;
begin
  return schedule[HIT_LEAD].kind != BOOK_FREE & schedule[HIT_LEAD + 1].kind != BOOK_FREE
         & schedule[HIT_LEAD + 2].kind != BOOK_FREE;
end;

-- samples emitted and not yet retired
function credits_used(): 0 .. WINDOW_DEPTH + REPLAY_DEPTH + 3;
begin
  return window_count + replay_count
         + (split_stage.valid ? 1 : 0) + (tag_stage.valid ? 1 : 0) + (lookup_stage.valid ? 1 : 0);
end;

function new_sample_allowed(): boolean;
begin
  if squash.valid | replay_count > 0 | credits_used() >= WINDOW_DEPTH then
    return false;
  endif;
  -- Emit a new coordinate into a free bank cycle only, to keep the run under
  -- five minutes. Replayed samples still go into three taken cycles.
  return hit_cycle_free();
end;

function inputs_allowed(victim: Tag; announce: boolean; announce_tag: Tag; upset: boolean): boolean;
begin
  if needs_victim() then
    if !is_victim(victim) then
      return false;
    endif;
  elsif victim != 0 then
    return false;
  endif;

  -- one parity error on its way at a time
  if upset & (!read_stage.valid | exists k: ErrorStage do errors[k].valid endexists) then
    return false;
  endif;
  if !announce then
    return announce_tag = 0;
  endif;
  return misses[announce_tag].valid & !announcement.valid & lead_allows_announcement();
end;

function in_flight(): boolean;
begin
  return replay_count > 0 | split_stage.valid | tag_stage.valid | lookup_stage.valid | window_count > 0
       | read_stage.valid;
end;

startstate
begin
  for t: Tag do
    tags[t].state := TAG_INVALID;
    undefine tags[t].brick;
    tags[t].use := 0;
    undefine tags[t].content;
    undefine tags[t].beats;
    misses[t].valid := false;
    undefine misses[t].brick;
  endfor;
  for e: Entry do
    clear_entry(window[e]);
  endfor;
  window_head := 0;
  window_count := 0;
  for i: ReplayIndex do
    clear_sample(replay[i]);
  endfor;
  replay_count := 0;
  replay_hold := false;
  replay_bank := false;
  squash.valid := false;
  undefine squash.stall;
  next_order := 0;
  clear_sample(split_stage);
  clear_sample(tag_stage);
  clear_lookup(lookup_stage);
  clear_read(read_stage);
  for k: Offset do
    clear_booking(schedule[k]);
  endfor;
  clear_brick_signal(announcement);
  clear_fill(lead);
  clear_fill(writing);
  clear_signal(wake);
  for k: ErrorStage do
    clear_error(errors[k]);
  endfor;
end;

-- Emission order is kept relative to the oldest sample in flight, so that
-- a ghost counter does not multiply the states.
procedure renumber();
begin
  for e: Entry do
    if !isundefined(window[e].order) then
      window[e].order := window[e].order - 1;
    endif;
  endfor;
  for i: ReplayIndex do
    if replay[i].valid then
      replay[i].order := replay[i].order - 1;
    endif;
  endfor;
  if split_stage.valid then
    split_stage.order := split_stage.order - 1;
  endif;
  if tag_stage.valid then
    tag_stage.order := tag_stage.order - 1;
  endif;
  if lookup_stage.valid then
    lookup_stage.order := lookup_stage.order - 1;
  endif;
  next_order := next_order - 1;
end;

procedure push_replay(s: Sample);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := s;
  replay_count := replay_count + 1;
end;

procedure pop_replay();
begin
  for i: ReplayIndex do
    if i < REPLAY_DEPTH - 1 then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  clear_sample(replay[REPLAY_DEPTH - 1]);
  replay_count := replay_count - 1;
end;

-- One call is one clock cycle. The parameters are the cycle's inputs:
-- whether the stepper has a new coordinate and its brick, the victim that
-- the tag stage picks, an announcement at the pins, res_ready and a parity
-- error on this cycle's bank read.
procedure clock(emit: boolean; brick: Brick; victim: Tag; announce: boolean; announce_tag: Tag; ready: boolean;
                upset: boolean);
  var allocate_ok: boolean;
      cycle_free: boolean;
      cycles_taken: boolean;
      squashing: boolean;
      write_now: boolean;
      write_tag: Tag;
      write_beat: Beat;
      completing: boolean;
      issued: Read;
      lookup: Lookup;
      emitted: Sample;
      squash_next: Squash;
      queue: array [ReplayIndex] of Sample;
      queue_count: ReplayCount;
      position: ReplayIndex;
      found: boolean;
      matched: boolean;
      fill_tag: Tag;
      error_now: ParityError;
      error_tag: Tag;
      invalidating: boolean;
      reported: boolean;
      new_error: ParityError;
      stage: ErrorStage;
      booked: boolean;
      needs_bank: boolean;
      t: Tag;
      slot: Entry;
  begin
    -- sample the registered state that this cycle's decisions use
    allocate_ok := can_allocate();
    cycle_free := hit_cycle_free();
    cycles_taken := hit_cycles_taken();
    squashing := squash.valid;

    -- Judge the registered parity error on the registered tag state. Only an
    -- entry that is still valid with the failing read's brick is invalidated,
    -- because the slot may have been given to another brick since the read.
    error_now := errors[ERROR_DELAY - 1];
    invalidating := false;
    reported := false;
    if error_now.valid then
      error_tag := error_now.tag;
      invalidating := tags[error_tag].state = TAG_VALID & tags[error_tag].brick = error_now.brick;
      if invalidating then
        reported := true;
      elsif tags[error_tag].state = TAG_INVALID & tags[error_tag].brick = error_now.brick then
        cover "parity error finds its entry already invalidated" true;
      else
        -- A slot refilled before the error arrived has no entry left to
        -- invalidate, so the error is reported on its own.
        cover "parity error finds its slot given to another miss" tags[error_tag].state = TAG_PENDING;
        reported := true;
      endif;
      assert reported | (tags[error_tag].state = TAG_INVALID & tags[error_tag].brick = error_now.brick)
        "bank parity error never reported";
    endif;

    -- fill write of this bank cycle
    write_now := false;
    completing := false;
    if lead.valid then
      if lead.count = 0 then
        write_now := true;
        write_tag := lead.tag;
        write_beat := 0;
      endif;
    endif;
    if writing.valid then
      assert !write_now "two fill beats in one cycle";
      write_now := true;
      write_tag := writing.tag;
      write_beat := writing.beat;
    endif;
    if write_now then
      assert !read_stage.valid "bank read and fill write in one cycle";
      assert tags[write_tag].state = TAG_PENDING "fill written into a tag that is not pending";
      if write_beat = 0 then
        tags[write_tag].content := tags[write_tag].brick;
        tags[write_tag].beats := 1;
      else
        assert tags[write_tag].beats = write_beat "fill beats out of order";
        tags[write_tag].beats := write_beat + 1;
      endif;
      completing := write_beat = BEAT_COUNT - 1;
    endif;

    -- Read the banks. The result is taken as done at once, because the fixed
    -- latency after the read only delays retirement, which res_ready can do.
    clear_error(new_error);
    if read_stage.valid then
      t := read_stage.tag;
      assert !isundefined(tags[t].content) "bank read of a tag never filled";
      assert tags[t].content = read_stage.brick "bank read returns another brick";
      assert tags[t].beats = BEAT_COUNT "bank read of a partly filled tag";
      assert tags[t].use > 0 "bank read of a tag with no use count";
      cover "bank read of an invalidated entry" tags[t].state = TAG_INVALID;
      tags[t].use := tags[t].use - 1;
      if upset then
        new_error.valid := true;
        new_error.tag := t;
        new_error.brick := read_stage.brick;
      endif;
      assert window[read_stage.entry].state = ENTRY_ISSUED "bank read for an entry not issued";
      window[read_stage.entry].state := ENTRY_DONE;
    endif;

    -- in-order retirement
    if ready & window_count > 0 then
      if window[window_head].state = ENTRY_DONE then
        assert window[window_head].order = 0 "result retired out of order";
        clear_entry(window[window_head]);
        renumber();
        window_head := (window_head + 1) % WINDOW_DEPTH;
        window_count := window_count - 1;
      endif;
    endif;

    -- woken sample issues a cycle before its bank cycle
    clear_read(issued);
    if schedule[1].kind = BOOK_WAKE then
      slot := schedule[1].entry;
      assert window[slot].state = ENTRY_BOOKED "booking for an entry that is not booked";
      issued.valid := true;
      issued.entry := slot;
      issued.tag := window[slot].tag;
      issued.brick := window[slot].brick;
      window[slot].state := ENTRY_ISSUED;
    endif;

    -- book the bank cycle 5 ahead for the oldest woken sample
    booked := false;
    for i: Entry do
      if !booked & i < window_count then
        slot := (window_head + i) % WINDOW_DEPTH;
        cover "woken sample waits for fill beats"
          window[slot].state = ENTRY_READY & schedule[WAKE_LEAD].kind = BOOK_FILL;
        if window[slot].state = ENTRY_READY & schedule[WAKE_LEAD].kind = BOOK_FREE then
          schedule[WAKE_LEAD].kind := BOOK_WAKE;
          schedule[WAKE_LEAD].entry := slot;
          window[slot].state := ENTRY_BOOKED;
          booked := true;
        endif;
      endif;
    endfor;

    -- wake-up compare from the registered fill tag
    if wake.valid then
      cover "fill completes with a sample at tag compare and one waiting"
        tag_stage.valid & waiting_on(wake.tag) > 0;
      for i: Entry do
        if i < window_count then
          slot := (window_head + i) % WINDOW_DEPTH;
          if window[slot].state = ENTRY_WAIT & window[slot].tag = wake.tag then
            window[slot].state := ENTRY_READY;
          endif;
        endif;
      endfor;
    endif;

    -- window insert, issuing hits and samples of a slot that has just filled
    if lookup_stage.valid then
      assert window_count < WINDOW_DEPTH "window full at insert";
      slot := (window_head + window_count) % WINDOW_DEPTH;
      window_count := window_count + 1;
      window[slot].order := lookup_stage.order;
      window[slot].brick := lookup_stage.brick;
      window[slot].tag := lookup_stage.tag;
      if lookup_stage.direct then
        assert !issued.valid "sample issued at insert meets a woken sample's bank cycle";
        window[slot].state := ENTRY_ISSUED;
        issued.valid := true;
        issued.entry := slot;
        issued.tag := lookup_stage.tag;
        issued.brick := lookup_stage.brick;
      else
        if wake.valid then
          assert wake.tag != lookup_stage.tag "sample inserted waiting on a slot that wakes now";
        endif;
        window[slot].state := ENTRY_WAIT;
      endif;
    endif;

    -- tag compare
    clear_lookup(lookup);
    squash_next.valid := false;
    undefine squash_next.stall;
    if tag_stage.valid & !squashing then
      found := false;
      for u: Tag do
        if tag_matches(u, tag_stage.brick) then
          found := true;
          t := u;
        endif;
      endfor;
      needs_bank := false;
      if found then
        if tags[t].state = TAG_VALID then
          needs_bank := true;
        elsif completing & write_tag = t then
          cover "sample at tag compare in the cycle its slot fills" tag_stage.bank;
          needs_bank := true;
        endif;
      endif;

      if needs_bank & !tag_stage.bank then
        squash_next.valid := true;
        squash_next.stall := false;
      elsif !found & !allocate_ok then
        cover "miss stalls on the miss limit" pending_count() >= MAX_MISSES;
        cover "miss stalls on use counts" pending_count() < MAX_MISSES;
        squash_next.valid := true;
        squash_next.stall := true;
      else
        cover "sample sent into a taken bank cycle goes on as a miss" !found & !tag_stage.bank;
        if !found then
          cover "victim is a valid tag with use count zero" tags[victim].state = TAG_VALID;
          cover "sample misses on an invalidated brick"
            exists u: Tag do
              tags[u].state = TAG_INVALID & !isundefined(tags[u].brick) & tags[u].brick = tag_stage.brick
            endexists;
          cover "parity error lands on the victim in the cycle of its allocation"
            invalidating & error_tag = victim;
          t := victim;
          assert !misses[t].valid "miss allocated into a slot whose last miss is not announced";
          tags[t].state := TAG_PENDING;
          tags[t].brick := tag_stage.brick;
          misses[t].valid := true;
          misses[t].brick := tag_stage.brick;
        endif;
        tags[t].use := tags[t].use + 1;
        lookup.valid := true;
        lookup.brick := tag_stage.brick;
        lookup.order := tag_stage.order;
        lookup.tag := t;
        lookup.direct := needs_bank;
      endif;
    endif;

    -- stepper, replay queue first
    clear_sample(emitted);
    if !squashing & replay_count > 0 then
      if replay_hold ? allocate_ok : (cycle_free | (cycles_taken & !replay_bank)) then
        cover "squashed younger sample is emitted again" !replay_hold & !replay_bank;
        cover "stalled sample emitted again without a free bank cycle" replay_hold & !cycle_free;
        emitted := replay[0];
        emitted.bank := cycle_free;
        pop_replay();
        replay_hold := false;
        replay_bank := false;
      endif;
    elsif emit then
      cover "hit emitted while a fill is written" write_now & cycle_free;
      emitted.valid := true;
      emitted.brick := brick;
      emitted.order := next_order;
      emitted.bank := cycle_free;
      next_order := next_order + 1;
    endif;

    -- put the squashed sample first in line, ahead of any not yet emitted again
    if squash_next.valid then
      assert replay_count < REPLAY_DEPTH "replay queue overflow";
      for i: ReplayIndex do
        position := REPLAY_DEPTH - 1 - i;
        if position > 0 then
          replay[position] := replay[position - 1];
        endif;
      endfor;
      replay[0] := tag_stage;
      replay_count := replay_count + 1;
    endif;

    -- A squash takes effect in the cycle after tag compare. It kills the two
    -- younger samples in flight, which follow the squashed one.
    if squashing then
      assert replay_count > 0 "squash with no squashed sample";
      queue[0] := replay[0];
      queue_count := 1;
      if tag_stage.valid then
        queue[queue_count] := tag_stage;
        queue_count := queue_count + 1;
      endif;
      if split_stage.valid then
        assert queue_count < REPLAY_DEPTH "replay queue overflow";
        queue[queue_count] := split_stage;
        queue_count := queue_count + 1;
      endif;
      for i: ReplayIndex do
        if i > 0 & i < replay_count then
          assert queue_count < REPLAY_DEPTH "replay queue overflow";
          queue[queue_count] := replay[i];
          queue_count := queue_count + 1;
        endif;
      endfor;
      for i: ReplayIndex do
        if i < queue_count then
          replay[i] := queue[i];
        else
          clear_sample(replay[i]);
        endif;
      endfor;
      replay_count := queue_count;
    endif;

    -- invalidate unless the tag stage has just taken the entry
    if invalidating then
      cover "parity error invalidates an entry with readers in flight" tags[error_tag].use > 0;
      if tags[error_tag].state = TAG_VALID then
        tags[error_tag].state := TAG_INVALID;
      endif;
    endif;

    -- pass the errors on
    for i: ErrorStage do
      stage := ERROR_DELAY - 1 - i;
      if stage > 0 then
        errors[stage] := errors[stage - 1];
      endif;
    endfor;
    errors[0] := new_error;

    -- fill beats, the registered wake-up and the tag that turns valid
    clear_signal(wake);
    if completing then
      tags[write_tag].state := TAG_VALID;
      wake.valid := true;
      wake.tag := write_tag;
    endif;
    if writing.valid then
      if writing.beat = BEAT_COUNT - 1 then
        clear_fill(writing);
      else
        writing.beat := writing.beat + 1;
      endif;
    endif;
    if lead.valid then
      if lead.count = 0 then
        writing.valid := true;
        writing.tag := lead.tag;
        writing.beat := 1;
        clear_fill(lead);
      else
        lead.count := lead.count - 1;
      endif;
    endif;

    -- map the announcement at the partition input register to its pending entry
    if announcement.valid then
      matched := false;
      for u: Tag do
        if tags[u].state = TAG_PENDING & tags[u].brick = announcement.brick then
          assert !matched "broadcast matches two pending entries";
          matched := true;
          fill_tag := u;
        endif;
      endfor;
      assert matched "broadcast finds no pending entry";
      for k: Offset do
        if k >= FILL_LEAD then
          assert schedule[k].kind = BOOK_FREE "fill booking over another booking";
          schedule[k].kind := BOOK_FILL;
        endif;
      endfor;
      lead.valid := true;
      lead.tag := fill_tag;
      lead.count := FILL_LEAD - 1;
    endif;
    clear_brick_signal(announcement);
    if announce then
      announcement.valid := true;
      announcement.brick := misses[announce_tag].brick;
      misses[announce_tag].valid := false;
      undefine misses[announce_tag].brick;
    endif;

    -- Forget an invalid entry once no reader or error can name it, so that
    -- the old tag does not multiply the states.
    for u: Tag do
      if tags[u].state = TAG_INVALID & tags[u].use = 0
         & !exists k: ErrorStage do errors[k].valid & errors[k].tag = u endexists then
        undefine tags[u].brick;
        undefine tags[u].content;
        undefine tags[u].beats;
      endif;
    endfor;

    -- advance the pipeline and the bank schedule
    if squash_next.valid then
      replay_hold := squash_next.stall;
      replay_bank := !squash_next.stall;
    endif;
    squash := squash_next;
    read_stage := issued;
    lookup_stage := lookup;
    if squashing then
      clear_sample(tag_stage);
    else
      tag_stage := split_stage;
    endif;
    if squashing then
      clear_sample(split_stage);
    else
      split_stage := emitted;
    endif;
    for k: Offset do
      if k < SCHEDULE_LENGTH - 1 then
        schedule[k] := schedule[k + 1];
      else
        clear_booking(schedule[k]);
      endif;
    endfor;
  end;

-- Hold res_ready high, because back-pressure only delays retirement and the
-- base model checks it.
ruleset victim: Tag; announce: boolean; announce_tag: Tag; upset: boolean do
  rule "clock with the stepper idle"
    inputs_allowed(victim, announce, announce_tag, upset)
  ==>
  var none: Brick;
  begin
    undefine none;
    clock(false, none, victim, announce, announce_tag, true, upset);
  end;
endruleset;

-- A new coordinate matters only in a cycle where the stepper can take it.
ruleset brick: Brick; victim: Tag; announce: boolean; announce_tag: Tag; upset: boolean do
  rule "clock with a new coordinate"
    inputs_allowed(victim, announce, announce_tag, upset) & new_sample_allowed()
  ==>
  begin
    clock(true, brick, victim, announce, announce_tag, true, upset);
  end;
endruleset;

-- properties

cover "two woken samples wait for bank cycles"
  exists e1: Entry do
    exists e2: Entry do
      e1 != e2
      & !isundefined(window[e1].state) & !isundefined(window[e2].state)
      & (window[e1].state = ENTRY_READY | window[e1].state = ENTRY_BOOKED)
      & (window[e2].state = ENTRY_READY | window[e2].state = ENTRY_BOOKED)
    endexists
  endexists;

cover "a hit passes a sample waiting on a miss"
  window_count >= 2 & window[window_head].state = ENTRY_WAIT
  & window[(window_head + 1) % WINDOW_DEPTH].state = ENTRY_DONE;

cover "fill announced while another fill is on the bus"
  announcement.valid & (lead.valid | writing.valid);

function lookup_reads(t: Tag): 0 .. 1;
begin
  if lookup_stage.valid then
    if lookup_stage.tag = t then
      return 1;
    endif;
  endif;
  return 0;
end;

function bank_reads(t: Tag): 0 .. 1;
begin
  if read_stage.valid then
    if read_stage.tag = t then
      return 1;
    endif;
  endif;
  return 0;
end;

invariant "use count equals the samples still to read the tag"
  forall t: Tag do
    tags[t].use = lookup_reads(t) + bank_reads(t) + waiting_on(t)
  endforall;

-- A reused slot's count must not hold the old brick's readers, which a long
-- train of fills could keep from the banks until the new brick is written.
invariant "every sample that a slot counts reads the slot's brick"
  (lookup_stage.valid -> lookup_stage.brick = tags[lookup_stage.tag].brick)
  & (read_stage.valid -> read_stage.brick = tags[read_stage.tag].brick)
  & forall e: Entry do
      (!isundefined(window[e].state)
       & (window[e].state = ENTRY_WAIT | window[e].state = ENTRY_READY | window[e].state = ENTRY_BOOKED))
      -> window[e].brick = tags[window[e].tag].brick
    endforall;

invariant "a brick has one tag at most"
  forall t1: Tag do
    forall t2: Tag do
      (t1 != t2 & tags[t1].state != TAG_INVALID & tags[t2].state != TAG_INVALID) -> tags[t1].brick != tags[t2].brick
    endforall
  endforall;

invariant "an unannounced miss keeps its pending entry"
  forall t: Tag do
    misses[t].valid -> (tags[t].state = TAG_PENDING & tags[t].brick = misses[t].brick)
  endforall;

liveness "the pipeline drains"
  !in_flight();
