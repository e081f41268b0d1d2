-- Oise-MPR miss and fill messages with staging kept across frames

const
  PARTITION_COUNT: 2;
  BRICK_COUNT: 2;
  TAG_COUNT: 2;
  STAGING_COUNT: 3;
  BEAT_COUNT: 2;
  VOLUME_COUNT: 2;
  -- staging credit equals the partition's miss limit, as in the design
  CREDIT_LIMIT: TAG_COUNT;
  -- resets of either kind and error responses, per run
  FAULT_BUDGET: 2;

type
  Partition: scalarset(PARTITION_COUNT);
  Brick: scalarset(BRICK_COUNT);
  Volume: scalarset(VOLUME_COUNT);
  Beat: 0 .. BEAT_COUNT - 1;
  BeatCount: 0 .. BEAT_COUNT;
  Tag: scalarset(TAG_COUNT);
  Slot: scalarset(STAGING_COUNT);
  Mask: array [Partition] of boolean;

  -- Bank word or staging beat, undefined when it holds junk. The old flag
  -- marks data of a read issued before a core reset.
  Word: record
    brick: Brick;
    volume: Volume;
    old: boolean;
  end;
  Words: array [Beat] of Word;

  TagState: enum { TAG_INVALID, TAG_PENDING, TAG_VALID };

  TagEntry: record
    state: TagState;
    brick: Brick;
    words: Words;
    -- filled from an error brick
    poisoned: boolean;
  end;

  Mapping: record
    valid: boolean;
    tag: Tag;
    serial: boolean;
  end;

  PartitionState: record
    tags: array [Tag] of TagEntry;
    port_valid: boolean;
    port_brick: Brick;
    queued: Mapping;
    active: Mapping;
    -- beats written through the active mapping
    written: BeatCount;
  end;

  StagingState: enum { STAGE_FREE, STAGE_READING, STAGE_STAGED };

  StagingEntry: record
    state: StagingState;
    brick: Brick;
    volume: Volume;
    words: Words;
    received: BeatCount;
    error_flag: boolean;
    mask: Mask;
    stale: boolean;
    outstanding: boolean;
    -- staged before the last frame start and kept through it
    kept: boolean;
  end;

  Broadcast: record
    valid: boolean;
    slot: Slot;
    mask: Mask;
    beat: BeatCount;
    serial: boolean;
  end;

  ReadRequest: record
    valid: boolean;
    id: Slot;
    brick: Brick;
    volume: Volume;
    old: boolean;
  end;

  ReadBurst: record
    active: boolean;
    brick: Brick;
    volume: Volume;
    old: boolean;
    beat: Beat;
  end;

var
  partition: array [Partition] of PartitionState;
  staging: array [Slot] of StagingEntry;
  credit: array [Partition] of 0 .. CREDIT_LIMIT;
  announced: Broadcast;
  current: Broadcast;
  -- tells consecutive broadcasts apart
  serial: boolean;
  read_request: ReadRequest;
  burst: array [Slot] of ReadBurst;
  core_reset: boolean;
  axi_reset: boolean;
  frame_running: boolean;
  frame_volume: Volume;
  faults_left: 0 .. FAULT_BUDGET;
  -- sticky flags of plane setup, cleared at each frame start
  volume_written: boolean;
  read_error_seen: boolean;

-- functions

function core_in_reset(): boolean;
begin
  return core_reset;
end;

-- the AXI reader takes new fetches only while neither reset is asserted
function fetch_allowed(): boolean;
begin
  return !core_reset & !axi_reset;
end;

function any_target(mask: Mask): boolean;
begin
  for p: Partition do
    if mask[p] then
      return true;
    endif;
  endfor;
  return false;
end;

function tag_holds(p: Partition; t: Tag; b: Brick): boolean;
begin
  if partition[p].tags[t].state = TAG_INVALID then
    return false;
  endif;
  return partition[p].tags[t].brick = b;
end;

function holds(p: Partition; b: Brick): boolean;
begin
  for t: Tag do
    if tag_holds(p, t, b) then
      return true;
    endif;
  endfor;
  return false;
end;

function has_pending(p: Partition): boolean;
begin
  for t: Tag do
    if partition[p].tags[t].state = TAG_PENDING then
      return true;
    endif;
  endfor;
  return false;
end;

function slot_holds(s: Slot; b: Brick): boolean;
begin
  if staging[s].state = STAGE_FREE then
    return false;
  endif;
  return staging[s].brick = b;
end;

function staged_anywhere(b: Brick): boolean;
begin
  for s: Slot do
    if slot_holds(s, b) then
      return true;
    endif;
  endfor;
  return false;
end;

function on_bus(s: Slot): boolean;
begin
  if announced.valid then
    if announced.slot = s then
      return true;
    endif;
  endif;
  if current.valid then
    if current.slot = s then
      return true;
    endif;
  endif;
  return false;
end;

function broadcast_without(b: Broadcast; p: Partition; brick: Brick): boolean;
begin
  if !b.valid then
    return false;
  endif;
  return staging[b.slot].brick = brick & !b.mask[p];
end;

function request_holds_id(s: Slot): boolean;
begin
  if read_request.valid then
    return read_request.id = s;
  endif;
  return false;
end;

-- a slot can take a new read when nothing refers to it
function allocatable(s: Slot): boolean;
begin
  if staging[s].stale | staging[s].outstanding | request_holds_id(s) | on_bus(s) then
    return false;
  endif;
  if staging[s].state = STAGE_FREE then
    return true;
  endif;
  return staging[s].state = STAGE_STAGED & !any_target(staging[s].mask);
end;

procedure clear_mapping(var m: Mapping);
begin
  m.valid := false;
  undefine m.tag;
  undefine m.serial;
end;

procedure clear_broadcast(var b: Broadcast);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.beat;
  undefine b.serial;
  for p: Partition do
    b.mask[p] := false;
  endfor;
end;

procedure free_slot(s: Slot);
begin
  staging[s].state := STAGE_FREE;
  undefine staging[s].brick;
  undefine staging[s].volume;
  undefine staging[s].words;
  undefine staging[s].received;
  undefine staging[s].error_flag;
  undefine staging[s].kept;
  for p: Partition do
    staging[s].mask[p] := false;
  endfor;
end;

procedure invalidate_tags(p: Partition);
begin
  for t: Tag do
    partition[p].tags[t].state := TAG_INVALID;
    undefine partition[p].tags[t].brick;
    undefine partition[p].tags[t].words;
    undefine partition[p].tags[t].poisoned;
  endfor;
end;

procedure reset_partition(p: Partition);
begin
  invalidate_tags(p);
  partition[p].port_valid := false;
  undefine partition[p].port_brick;
  clear_mapping(partition[p].queued);
  clear_mapping(partition[p].active);
  undefine partition[p].written;
end;

-- every core register, but not the SRAM contents or the interconnect side
procedure reset_core_logic();
begin
  for p: Partition do
    reset_partition(p);
    credit[p] := CREDIT_LIMIT;
  endfor;
  for s: Slot do
    free_slot(s);
  endfor;
  clear_broadcast(announced);
  clear_broadcast(current);
  undefine serial;
  frame_running := false;
end;

startstate
begin
  reset_core_logic();
  for s: Slot do
    staging[s].stale := false;
    staging[s].outstanding := false;
    burst[s].active := false;
    undefine burst[s].brick;
    undefine burst[s].volume;
    undefine burst[s].old;
    undefine burst[s].beat;
  endfor;
  read_request.valid := false;
  undefine read_request.id;
  undefine read_request.brick;
  undefine read_request.volume;
  undefine read_request.old;
  core_reset := false;
  axi_reset := false;
  undefine frame_volume;
  faults_left := FAULT_BUDGET;
  volume_written := true;
  read_error_seen := false;
end;

-- partitions

ruleset p: Partition; b: Brick; t: Tag do
  rule "partition allocates a miss"
    !core_in_reset() & frame_running & !partition[p].port_valid & !holds(p, b)
    & partition[p].tags[t].state != TAG_PENDING
  ==>
  begin
    cover "miss allocated while a broadcast of its brick for another partition is on the bus"
      broadcast_without(current, p, b) | broadcast_without(announced, p, b);
    partition[p].tags[t].state := TAG_PENDING;
    partition[p].tags[t].brick := b;
    undefine partition[p].tags[t].words;
    partition[p].port_valid := true;
    partition[p].port_brick := b;
  end;
endruleset;

ruleset p: Partition; t: Tag do
  rule "partition evicts a brick"
    !core_in_reset() & partition[p].tags[t].state = TAG_VALID
  ==>
  begin
    partition[p].tags[t].state := TAG_INVALID;
    undefine partition[p].tags[t].brick;
    undefine partition[p].tags[t].words;
    undefine partition[p].tags[t].poisoned;
  end;
endruleset;

-- miss arbiter

ruleset p: Partition do
  rule "arbiter joins a staged or fetched brick"
    !core_in_reset() & partition[p].port_valid
    & staged_anywhere(partition[p].port_brick)
  ==>
  begin
    assert credit[p] > 0 "request with no staging credit left";
    for s: Slot do
      if slot_holds(s, partition[p].port_brick) then
        cover "request merged while its brick is read" staging[s].state = STAGE_READING;
        cover "request merged while the interconnect is in reset" axi_reset;
        cover "request merged into a staged brick before its announcement"
          staging[s].state = STAGE_STAGED & any_target(staging[s].mask) & !on_bus(s);
        cover "request for a brick on the bus gets a rebroadcast" on_bus(s);
        cover "request served from a staged brick after its broadcast"
          staging[s].state = STAGE_STAGED & !any_target(staging[s].mask) & !on_bus(s);
        cover "request served from an error brick after its broadcast"
          staging[s].state = STAGE_STAGED & staging[s].error_flag & !any_target(staging[s].mask);
        cover "request served from a kept brick" staging[s].state = STAGE_STAGED & staging[s].kept;
        cover "request served from a kept brick during an interconnect reset"
          staging[s].state = STAGE_STAGED & staging[s].kept & axi_reset;
        if staging[s].mask[p] then
          error "a partition asked twice for one broadcast";
        endif;
        staging[s].mask[p] := true;
      endif;
    endfor;
    credit[p] := credit[p] - 1;
    partition[p].port_valid := false;
    undefine partition[p].port_brick;
  end;
endruleset;

ruleset p: Partition; s: Slot do
  rule "arbiter fetches a brick"
    fetch_allowed() & partition[p].port_valid
    & !staged_anywhere(partition[p].port_brick) & !read_request.valid
    & allocatable(s)
  ==>
  begin
    assert credit[p] > 0 "request with no staging credit left";
    cover "staged brick replaced by another" staging[s].state = STAGE_STAGED;
    cover "kept brick replaced by another" staging[s].state = STAGE_STAGED & staging[s].kept;
    free_slot(s);
    staging[s].state := STAGE_READING;
    staging[s].kept := false;
    staging[s].brick := partition[p].port_brick;
    staging[s].volume := frame_volume;
    staging[s].received := 0;
    staging[s].error_flag := false;
    staging[s].mask[p] := true;
    read_request.valid := true;
    read_request.id := s;
    read_request.brick := partition[p].port_brick;
    read_request.volume := frame_volume;
    read_request.old := false;
    credit[p] := credit[p] - 1;
    partition[p].port_valid := false;
    undefine partition[p].port_brick;
  end;
endruleset;

-- AXI interconnect and read master

rule "interconnect accepts a read"
  !axi_reset & read_request.valid
==>
var s: Slot;
begin
  s := read_request.id;
  cover "read offered before a core reset is accepted after it" read_request.old & !core_in_reset();
  if burst[s].active | staging[s].outstanding then
    error "read issued on an ID with a burst outstanding";
  endif;
  burst[s].active := true;
  burst[s].brick := read_request.brick;
  burst[s].volume := read_request.volume;
  burst[s].old := read_request.old;
  burst[s].beat := 0;
  staging[s].outstanding := true;
  read_request.valid := false;
  undefine read_request.id;
  undefine read_request.brick;
  undefine read_request.volume;
  undefine read_request.old;
end;

-- An error response carries no brick data, so its word is junk. Only the
-- last beat may fail, because the flag covers the whole brick wherever the
-- error comes. Each error response takes one fault from the budget.
ruleset s: Slot; failed: boolean do
  rule "interconnect returns a beat"
    !axi_reset & !core_in_reset() & burst[s].active
    & (!failed | burst[s].beat = BEAT_COUNT - 1 & faults_left > 0)
  ==>
  var k: Beat;
      last: boolean;
      w: Word;
  begin
    k := burst[s].beat;
    last := k = BEAT_COUNT - 1;
    if failed then
      faults_left := faults_left - 1;
      undefine w;
    else
      w.brick := burst[s].brick;
      w.volume := burst[s].volume;
      w.old := burst[s].old;
    endif;

    -- discard a stale ID up to its last beat
    if staging[s].stale then
      cover "stale beat discarded after a core reset" true;
      cover "error response on a stale ID discarded" failed;
      if last then
        staging[s].stale := false;
      endif;
    elsif staging[s].state != STAGE_READING then
      error "R beat on an ID that has no read";
    elsif staging[s].received != k then
      error "R beat out of order";
    else
      staging[s].words[k] := w;
      staging[s].received := k + 1;
      if failed then
        staging[s].error_flag := true;
        read_error_seen := true;
      endif;
      if last then
        staging[s].state := STAGE_STAGED;
        undefine staging[s].received;
      endif;
    endif;

    if last then
      burst[s].active := false;
      undefine burst[s].brick;
      undefine burst[s].volume;
      undefine burst[s].old;
      undefine burst[s].beat;
      staging[s].outstanding := false;
    else
      burst[s].beat := k + 1;
    endif;
  end;
endruleset;

-- fill broadcast

-- The next announcement follows the current broadcast's beat 0, as the
-- 6-cycle lead and 16 beats give on the real bus.
ruleset s: Slot do
  rule "fill bus announces a broadcast"
    !core_in_reset() & !announced.valid
    & (!current.valid | current.beat > 0)
    & staging[s].state = STAGE_STAGED & any_target(staging[s].mask)
  ==>
  var found: boolean;
  begin
    -- check the error flag against the brick
    if staging[s].error_flag then
      cover "error brick announced" true;
      cover "error brick announced during an interconnect reset" axi_reset;
      if forall k: Beat do !isundefined(staging[s].words[k].brick) endforall then
        error "error brick for a read that was neither abandoned nor answered with an error";
      endif;
    endif;

    serial := isundefined(serial) | !serial;
    announced.valid := true;
    announced.slot := s;
    announced.mask := staging[s].mask;
    announced.serial := serial;
    undefine announced.beat;
    for p: Partition do
      staging[s].mask[p] := false;
    endfor;

    -- each target maps the brick to its pending tag
    for p: Partition do
      if announced.mask[p] then
        found := false;
        for t: Tag do
          if partition[p].tags[t].state = TAG_PENDING then
            if partition[p].tags[t].brick = staging[s].brick then
              cover "partition targeted by consecutive broadcasts" partition[p].active.valid;
              if partition[p].queued.valid then
                error "second announcement before beat 0";
              endif;
              partition[p].queued.valid := true;
              partition[p].queued.tag := t;
              partition[p].queued.serial := serial;
              found := true;
            endif;
          endif;
        endfor;
        if !found then
          error "announcement targets a partition with no pending tag for the brick";
        endif;
      endif;
    endfor;
  end;
endruleset;

rule "fill bus starts a broadcast"
  !core_in_reset() & announced.valid & !current.valid
==>
begin
  current := announced;
  current.beat := 0;
  clear_broadcast(announced);
end;

rule "fill bus sends a beat"
  !core_in_reset() & current.valid
==>
var k: Beat;
    last: boolean;
    s: Slot;
    t: Tag;
    w: Word;
begin
  k := current.beat;
  last := k = BEAT_COUNT - 1;
  s := current.slot;
  w := staging[s].words[k];

  for p: Partition do
    -- a mapping takes effect at the first beat 0 after its announcement
    if k = 0 & partition[p].queued.valid then
      if partition[p].active.valid then
        error "beat 0 while a broadcast is still being written";
      endif;
      partition[p].active := partition[p].queued;
      partition[p].written := 0;
      clear_mapping(partition[p].queued);
    endif;

    if partition[p].active.valid then
      t := partition[p].active.tag;
      assert current.mask[p] "partition writes a broadcast that does not target it";
      assert partition[p].active.serial = current.serial "partition writes another broadcast's beats";
      assert partition[p].written = k "partition joined a broadcast after beat 0";
      assert partition[p].tags[t].state = TAG_PENDING "fill written into a tag that is not pending";
      assert partition[p].tags[t].brick = staging[s].brick "fill written into a tag of another brick";
      partition[p].tags[t].words[k] := w;
      partition[p].written := k + 1;

      -- report an error brick with its last beat
      if last then
        partition[p].tags[t].state := TAG_VALID;
        partition[p].tags[t].poisoned := staging[s].error_flag;
        clear_mapping(partition[p].active);
        undefine partition[p].written;
      endif;
    endif;
  endfor;

  if last then
    for p: Partition do
      if current.mask[p] then
        credit[p] := credit[p] + 1;
      endif;
    endfor;
    clear_broadcast(current);
  else
    current.beat := k + 1;
  endif;
end;

-- frames and configuration

rule "frame ends"
  !core_in_reset() & frame_running
  & forall p: Partition do !has_pending(p) & !partition[p].port_valid endforall
==>
begin
  frame_running := false;
end;

-- The host writes the volume registers (written) or not before START, and
-- may change the volume's contents in place only when the frame starts with
-- KEEP 0. The registers count only at the decision, so the frame takes its
-- volume and KEEP there.
ruleset volume: Volume; written: boolean; keep: boolean do
  rule "frame starts"
    !core_in_reset() & !frame_running
    & (isundefined(frame_volume) | volume = frame_volume | written | !keep)
  ==>
  var kept: boolean;
  begin
    cover "frame starts on a new volume with a stale read outstanding"
      !isundefined(frame_volume) & volume != frame_volume
      & exists s: Slot do staging[s].stale endexists;
    assert !announced.valid & !current.valid "frame starts with a broadcast on the bus";
    for p: Partition do
      assert credit[p] = CREDIT_LIMIT "frame starts with staging credit taken";
      invalidate_tags(p);
    endfor;

    -- decide as plane setup does, one gate ahead of staging_invalidate
    kept := keep & !volume_written & !written & !read_error_seen;
    cover "frame start keeps staged bricks"
      kept & exists s: Slot do staging[s].state = STAGE_STAGED endexists;
    cover "frame start keeps a kept brick again"
      kept & exists s: Slot do staging[s].state = STAGE_STAGED & staging[s].kept endexists;
    cover "frame start keeps staged bricks with a stale read outstanding"
      kept & exists s: Slot do staging[s].stale endexists;
    cover "KEEP 1 during an interconnect reset drops the staged bricks"
      keep & !volume_written & !written & axi_reset
      & exists s: Slot do staging[s].state = STAGE_STAGED endexists;
    cover "KEEP 1 after an error brick drops the staged bricks"
      keep & !volume_written & !written & read_error_seen
      & exists s: Slot do staging[s].state = STAGE_STAGED & staging[s].error_flag endexists;
    cover "KEEP 1 after a read error drops staged bricks that are all clean"
      keep & !volume_written & !written & read_error_seen
      & exists s: Slot do staging[s].state = STAGE_STAGED endexists
      & forall s: Slot do staging[s].state = STAGE_STAGED -> !staging[s].error_flag endforall;
    cover "KEEP 1 after a volume write drops the staged bricks"
      keep & written & exists s: Slot do staging[s].state = STAGE_STAGED endexists;

    for s: Slot do
      assert staging[s].state != STAGE_READING "frame starts with a live read";
      assert !any_target(staging[s].mask) "frame starts with a request waiting";
      if kept & staging[s].state = STAGE_STAGED then
        if staging[s].error_flag then
          error "a kept slot holds an error brick";
        endif;
        if staging[s].volume != volume then
          error "a kept slot holds a brick of another volume";
        endif;
        staging[s].kept := true;
      else
        free_slot(s);
      endif;
    endfor;

    -- the reset's level sets the error flag again after the decision
    volume_written := false;
    read_error_seen := axi_reset;
    frame_volume := volume;
    frame_running := true;
  end;
endruleset;

-- resets

-- Word 0 is junk only in a read that an interconnect reset abandoned,
-- because an error response comes only on the last beat.
function abandoned_brick_waiting(): boolean;
begin
  return exists s: Slot do
    staging[s].state = STAGE_STAGED & staging[s].error_flag & any_target(staging[s].mask)
    & isundefined(staging[s].words[0].brick)
  endexists;
end;

rule "core reset asserted"
  !core_reset & faults_left > 0
==>
begin
  cover "second core reset with a stale read outstanding"
    exists s: Slot do staging[s].stale & staging[s].outstanding endexists;
  cover "core reset after an interconnect reset, with an abandoned read's brick waiting"
    abandoned_brick_waiting();
  cover "core reset during an interconnect reset" axi_reset;
  faults_left := faults_left - 1;
  core_reset := true;
  volume_written := true;

  -- mark every read outstanding or offered as stale
  for s: Slot do
    staging[s].stale := staging[s].stale | staging[s].outstanding | request_holds_id(s);
    if burst[s].active then
      burst[s].old := true;
    endif;
  endfor;
  if read_request.valid then
    read_request.old := true;
  endif;
  reset_core_logic();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- The interconnect drops every burst and the offered AR. The core is not
-- reset, so each fetch in flight ends as an error brick that still answers
-- its requesters.
rule "interconnect reset asserted"
  !axi_reset & faults_left > 0
==>
begin
  cover "interconnect reset withdraws an offered read" read_request.valid;
  cover "interconnect reset after a core reset frees a stale read ID"
    exists s: Slot do staging[s].stale & staging[s].outstanding endexists;
  cover "interconnect reset during a core reset" core_reset;
  cover "second interconnect reset with an abandoned read's brick waiting"
    abandoned_brick_waiting();
  cover "interconnect reset in a frame that started with kept bricks"
    frame_running & exists s: Slot do staging[s].state = STAGE_STAGED & staging[s].kept endexists;
  faults_left := faults_left - 1;
  axi_reset := true;
  read_error_seen := true;

  -- drop the AR and every burst
  read_request.valid := false;
  undefine read_request.id;
  undefine read_request.brick;
  undefine read_request.volume;
  undefine read_request.old;
  for s: Slot do
    staging[s].outstanding := false;
    staging[s].stale := false;
    burst[s].active := false;
    undefine burst[s].brick;
    undefine burst[s].volume;
    undefine burst[s].old;
    undefine burst[s].beat;
  endfor;

  -- end every fetch in flight as an error brick
  for s: Slot do
    if staging[s].state = STAGE_READING then
      cover "read abandoned by an interconnect reset" true;
      cover "read abandoned with part of its brick in staging" staging[s].received > 0;
      assert any_target(staging[s].mask) "abandoned read with no requester";
      staging[s].state := STAGE_STAGED;
      undefine staging[s].received;
      staging[s].error_flag := true;
    endif;
  endfor;
end;

rule "interconnect reset released"
  axi_reset
==>
begin
  axi_reset := false;
end;

-- Drop the remaining budget so that every state is also checked for
-- progress with no reset left to clear its misses.
rule "no further faults"
  faults_left > 0
==>
begin
  faults_left := 0;
end;

-- properties

cover "miss waits for a staging slot"
  exists p: Partition do
    partition[p].port_valid & !staged_anywhere(partition[p].port_brick)
    & forall s: Slot do !allocatable(s) endforall
  endexists;

cover "miss waits for the end of an interconnect reset"
  axi_reset & exists p: Partition do
    partition[p].port_valid & !staged_anywhere(partition[p].port_brick)
  endexists;

invariant "a valid tag holds its own brick of the frame's volume unless it came with an error"
  forall p: Partition do
    forall t: Tag do
      (partition[p].tags[t].state = TAG_VALID & !partition[p].tags[t].poisoned) ->
        forall k: Beat do
          !isundefined(partition[p].tags[t].words[k].brick)
          & partition[p].tags[t].words[k].brick = partition[p].tags[t].brick
          & partition[p].tags[t].words[k].volume = frame_volume
          & !partition[p].tags[t].words[k].old
        endforall
    endforall
  endforall;

invariant "a brick is staged in one slot at most"
  forall b: Brick do
    forall s1: Slot do
      forall s2: Slot do
        (s1 != s2 & slot_holds(s1, b)) -> !slot_holds(s2, b)
      endforall
    endforall
  endforall;

liveness "every miss is filled"
  forall p: Partition do !has_pending(p) endforall;
