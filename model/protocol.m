-- Bucket, swap and drain protocol on the shared memory port

const
  PARTS: 2;
  BUCKETS: 2;
  RING_LINES: 2;
  BEATS: 2;
  LINE_UNITS: 2;
  HOT_UNITS: 4;
  WARM_UNITS: 2;
  COLD_UNITS: 1;
  LINK1_EVENTS: 1;
  MAX_LINES: 4;
  STREAM_DEPTH: 2;
  STORE_DEPTH: 2;
  STALE: 5;

  -- Seeded faults, 0 for the design:
  --   1 ring line freed when its replay starts, not when its read is issued
  --   2 scheduler lets a write pass a read of its own partition
  --   3 load read issued before the write-back of its beat, no return reservation
  --   4 frame start keeps the resident tile
  --   5 link 1 counted idle before its detector side confirmed ready low
  --   6 partition 0 idle waits for its link FIFO
  --   7 return credit given back when the scheduler takes the read, not when its data is taken
  --   8 flush passes a replay read waiting for return space in a ring without slack
  BUG: 0;

type
  part_t: 0..PARTS-1;
  bucket_t: 0..BUCKETS-1;
  beat_t: 0..BEATS-1;
  line_t: 0..RING_LINES-1;
  seq_t: 0..MAX_LINES;
  count_t: 0..STALE;
  units_t: 0..HOT_UNITS;
  fill_t: 0..LINE_UNITS;
  stream_count_t: 0..STREAM_DEPTH;
  store_count_t: 0..STORE_DEPTH;
  outstanding_t: 0..RING_LINES;

  kind_t: enum { FLUSH, REPLAY, WRITEBACK, LOAD };

  request_t: record
    kind: kind_t;
    bucket: bucket_t;
    beat: beat_t;
    seq: seq_t;
    units: fill_t;
    value: count_t;
  end;

  command_t: record
    part: part_t;
    request: request_t;
  end;

  line_content_t: record
    seq: seq_t;
    units: fill_t;
    read: boolean;
  end;

  record_slot_t: record
    full: boolean;
    owner: part_t;
    bucket: bucket_t;
  end;

  return_state_t: enum { RETURN_FREE, RETURN_RESERVED, RETURN_FULL };
  beat_state_t: enum { OLD, OLD_LOADING, VACANT, LOADING, NEW };
  accumulator_state_t: enum { ACC_IDLE, ACC_SWAP, ACC_REPLAY, ACC_WRITEBACK };
  drain_state_t: enum { RUN, FLUSHING, DONE };
  frame_state_t: enum { STARTING, OPEN, CLOSING, FLUSH_ALL, CLOSED };
  link_ready_t: enum { READY_HIGH, READY_FALLING, READY_LOW };

  partition_t: record
    input: record_slot_t;
    fill: array [bucket_t] of fill_t;
    tail: array [bucket_t] of seq_t;
    head: array [bucket_t] of seq_t;
    started: array [bucket_t] of seq_t;
    queued: array [bucket_t] of boolean;
    used: array [bucket_t] of boolean;
    received: array [bucket_t] of units_t;
    accumulator: accumulator_state_t;
    target: bucket_t;
    replay_end: seq_t;
    outstanding: outstanding_t;
    waiting: boolean;
    resident_valid: boolean;
    resident: bucket_t;
    beat: array [beat_t] of beat_state_t;
    value: array [beat_t] of count_t;
    drain: drain_state_t;
    stream: array [0..STREAM_DEPTH-1] of request_t;
    stream_count: stream_count_t;
    return_state: return_state_t;
    return_data: request_t;
  end;

var
  frame: frame_state_t;
  link1_ready: link_ready_t;
  word_behind_drain: boolean;
  link1_taken: 0..LINK1_EVENTS;
  source: array [part_t] of record_slot_t;
  budget: array [part_t] of array [bucket_t] of units_t;
  part: array [part_t] of partition_t;
  store: array [0..STORE_DEPTH-1] of command_t;
  store_count: store_count_t;
  ring: array [part_t] of array [bucket_t] of array [line_t] of line_content_t;
  image: array [part_t] of array [bucket_t] of array [beat_t] of count_t;

-- Helpers

function units_for(p: part_t; b: bucket_t): units_t;
begin
  if p = 0 & b = 0 then
    return HOT_UNITS;
  elsif p = 0 then
    return COLD_UNITS;
  elsif b = 0 then
    return WARM_UNITS;
  else
    return 0;
  endif;
end;

-- The hot bucket fills a line with every record, so its ring wraps; the others keep partial lines.
function line_units_for(p: part_t; b: bucket_t): fill_t;
begin
  if p = 0 & b = 0 then
    return 1;
  endif;
  return LINE_UNITS;
end;

function line_of(s: seq_t): line_t;
begin
  return s % RING_LINES;
end;

function ring_used(p: part_t; b: bucket_t): seq_t;
begin
  if BUG = 1 then
    return part[p].tail[b] - part[p].started[b];
  endif;
  return part[p].tail[b] - part[p].head[b];
end;

function ring_holds(p: part_t; b: bucket_t): boolean;
begin
  return part[p].tail[b] != part[p].started[b];
end;

function is_read(k: kind_t): boolean;
begin
  return k = REPLAY | k = LOAD;
end;

procedure push(p: part_t; r: request_t);
begin
  assert part[p].stream_count < STREAM_DEPTH "stream overflow";
  part[p].stream[part[p].stream_count] := r;
  part[p].stream_count := part[p].stream_count + 1;
end;

procedure pop(p: part_t; i: 0..STREAM_DEPTH-1);
begin
  for j: 0..STREAM_DEPTH-2 do
    if j >= i then
      part[p].stream[j] := part[p].stream[j + 1];
    endif;
  endfor;
  undefine part[p].stream[STREAM_DEPTH - 1];
  part[p].stream_count := part[p].stream_count - 1;
end;

procedure clear_slot(var s: record_slot_t);
begin
  s.full := false;
  undefine s.owner;
  undefine s.bucket;
end;

function request(k: kind_t; b: bucket_t): request_t;
var r: request_t;
begin
  undefine r;
  r.kind := k;
  r.bucket := b;
  return r;
end;

function stream_space(p: part_t): boolean;
begin
  return part[p].stream_count < STREAM_DEPTH;
end;

function idle(p: part_t): boolean;
begin
  if source[p].full | part[p].input.full then
    return false;
  endif;
  if p = 1 & BUG != 5 then
    return link1_ready = READY_LOW;
  endif;
  if p = 0 & BUG = 6 then
    return !word_behind_drain;
  endif;
  return true;
end;

function write_back_pending(p: part_t; t: bucket_t; i: beat_t): boolean;
begin
  for j: 0..STREAM_DEPTH-1 do
    if j < part[p].stream_count then
      if part[p].stream[j].kind = WRITEBACK & part[p].stream[j].bucket = t & part[p].stream[j].beat = i then
        return true;
      endif;
    endif;
  endfor;
  for j: 0..STORE_DEPTH-1 do
    if j < store_count then
      if store[j].part = p & store[j].request.kind = WRITEBACK & store[j].request.bucket = t & store[j].request.beat = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function data_can_be_taken(p: part_t): boolean;
begin
  if part[p].return_data.kind = LOAD then
    return part[p].beat[part[p].return_data.beat] != OLD_LOADING;
  endif;
  if part[p].return_data.kind = REPLAY then
    return part[p].accumulator != ACC_SWAP;
  endif;
  return true;
end;

-- Replay reads may follow the last load of a swap: their data returns behind the loads.
function replay_reads_allowed(p: part_t): boolean;
begin
  if part[p].accumulator = ACC_REPLAY then
    return true;
  endif;
  return part[p].accumulator = ACC_SWAP &
         forall i: beat_t do part[p].beat[i] = LOADING | part[p].beat[i] = NEW endforall;
end;

-- Frame start

procedure initialise();
begin
  frame := STARTING;
  link1_ready := READY_LOW;
  word_behind_drain := false;
  link1_taken := 0;
  store_count := 0;
  undefine store;
  for p: part_t do
    clear_slot(source[p]);
    for b: bucket_t do
      budget[p][b] := units_for(p, b);
      for l: line_t do
        undefine ring[p][b][l];
      endfor;
      for i: beat_t do
        image[p][b][i] := STALE;
      endfor;
    endfor;

    -- Tile 0 is left resident with stale counts by an earlier frame
    clear_slot(part[p].input);
    for b: bucket_t do
      part[p].fill[b] := 0;
      part[p].tail[b] := 0;
      part[p].head[b] := 0;
      part[p].started[b] := 0;
      part[p].queued[b] := false;
      part[p].used[b] := false;
      part[p].received[b] := 0;
    endfor;
    part[p].accumulator := ACC_IDLE;
    undefine part[p].target;
    undefine part[p].replay_end;
    part[p].outstanding := 0;
    part[p].waiting := false;
    part[p].resident_valid := true;
    part[p].resident := 0;
    for i: beat_t do
      part[p].beat[i] := NEW;
      part[p].value[i] := STALE;
    endfor;
    part[p].drain := RUN;
    undefine part[p].stream;
    part[p].stream_count := 0;
    part[p].return_state := RETURN_FREE;
    undefine part[p].return_data;
  endfor;
end;

startstate "reset"
  initialise();
endstartstate;

rule "frame start"
  frame = STARTING
==>
begin
  for p: part_t do
    if BUG != 4 then
      part[p].resident_valid := false;
      undefine part[p].resident;
      for i: beat_t do
        part[p].beat[i] := VACANT;
        undefine part[p].value[i];
      endfor;
    endif;
  endfor;
  frame := OPEN;
  link1_ready := READY_HIGH;
endrule;

-- Links and crossbar

ruleset k: part_t; q: part_t; b: bucket_t do
  rule "link accepts an event"
    !source[k].full & budget[q][b] > 0 &
    ((k = 0 & frame = OPEN) |
     (k = 1 & link1_ready != READY_LOW & link1_taken < LINK1_EVENTS))
  ==>
  begin
    if k = 1 then
      link1_taken := link1_taken + 1;
    endif;
    source[k].full := true;
    source[k].owner := q;
    source[k].bucket := b;
    budget[q][b] := budget[q][b] - 1;
  endrule;
endruleset;

ruleset k: part_t do
  rule "crossbar delivers a record"
    source[k].full & !part[source[k].owner].input.full
  ==>
  begin
    part[source[k].owner].input := source[k];
    clear_slot(source[k]);
  endrule;
endruleset;

ruleset p: part_t do
  rule "packer takes a record"
    part[p].input.full & part[p].fill[part[p].input.bucket] < line_units_for(p, part[p].input.bucket)
  ==>
  var b: bucket_t;
  begin
    if part[p].drain != RUN then
      error "record reaches the packer after the drain flush";
    endif;
    b := part[p].input.bucket;
    part[p].fill[b] := part[p].fill[b] + 1;
    part[p].received[b] := part[p].received[b] + 1;
    clear_slot(part[p].input);
  endrule;
endruleset;

-- Flush of a bucket line. A flush passes a replay read that waits for return
-- space only while its ring has room beyond the line that read has claimed.

ruleset p: part_t; b: bucket_t do
  rule "flush a line"
    (part[p].fill[b] = line_units_for(p, b) | (part[p].drain = FLUSHING & part[p].fill[b] > 0)) &
    ring_used(p, b) < RING_LINES & stream_space(p) &
    (!part[p].waiting | ring_used(p, b) + 1 < RING_LINES | BUG = 8)
  ==>
  var r: request_t;
  begin
    r := request(FLUSH, b);
    r.seq := part[p].tail[b];
    r.units := part[p].fill[b];
    push(p, r);
    part[p].tail[b] := part[p].tail[b] + 1;
    part[p].fill[b] := 0;
  endrule;
endruleset;

-- Replay queue, any threshold and early replay

ruleset p: part_t; b: bucket_t do
  rule "queue a replay"
    ring_holds(p, b) & !part[p].queued[b] &
    !(part[p].accumulator != ACC_IDLE & part[p].target = b)
  ==>
  begin
    part[p].queued[b] := true;
  endrule;
endruleset;

ruleset p: part_t; b: bucket_t do
  rule "start a queued replay"
    part[p].accumulator = ACC_IDLE & part[p].queued[b]
  ==>
  begin
    part[p].queued[b] := false;
    part[p].target := b;
    part[p].replay_end := part[p].tail[b];
    part[p].started[b] := part[p].tail[b];
    if part[p].resident_valid & part[p].resident = b then
      part[p].accumulator := ACC_REPLAY;
    else
      part[p].accumulator := ACC_SWAP;
      if part[p].resident_valid then
        for i: beat_t do
          part[p].beat[i] := OLD;
        endfor;
      endif;
    endif;
  endrule;
endruleset;

-- Tile swap, one beat a request

ruleset p: part_t; i: beat_t do
  rule "write back an old beat"
    (part[p].accumulator = ACC_SWAP | part[p].accumulator = ACC_WRITEBACK) &
    (part[p].beat[i] = OLD | part[p].beat[i] = OLD_LOADING) & stream_space(p)
  ==>
  var r: request_t;
  begin
    r := request(WRITEBACK, part[p].resident);
    r.beat := i;
    r.value := part[p].value[i];
    push(p, r);
    if part[p].beat[i] = OLD_LOADING then
      part[p].beat[i] := LOADING;
    else
      part[p].beat[i] := VACANT;
    endif;
    undefine part[p].value[i];
  endrule;

  rule "load a new beat"
    part[p].accumulator = ACC_SWAP & part[p].used[part[p].target] & stream_space(p) &
    (part[p].beat[i] = VACANT | (BUG = 3 & part[p].beat[i] = OLD)) &
    (part[p].return_state = RETURN_FREE | BUG = 3)
  ==>
  var r: request_t;
  begin
    r := request(LOAD, part[p].target);
    r.beat := i;
    push(p, r);
    if BUG != 3 then
      part[p].return_state := RETURN_RESERVED;
    endif;
    if part[p].beat[i] = VACANT then
      part[p].beat[i] := LOADING;
    else
      part[p].beat[i] := OLD_LOADING;
    endif;
  endrule;

  rule "zero a new beat"
    part[p].accumulator = ACC_SWAP & !part[p].used[part[p].target] & part[p].beat[i] = VACANT
  ==>
  begin
    part[p].beat[i] := NEW;
    part[p].value[i] := 0;
  endrule;
endruleset;

ruleset p: part_t do
  rule "swap complete"
    part[p].accumulator = ACC_SWAP & forall i: beat_t do part[p].beat[i] = NEW endforall
  ==>
  begin
    part[p].resident_valid := true;
    part[p].resident := part[p].target;
    part[p].used[part[p].target] := true;
    part[p].accumulator := ACC_REPLAY;
  endrule;
endruleset;

-- Replay reads, one line a request. The packer claims the line (its newest
-- claim, head - 1), and the read waits in the partition until the partition
-- holds return space for it.

ruleset p: part_t do
  rule "claim a replay line"
    replay_reads_allowed(p) & part[p].head[part[p].target] < part[p].replay_end & !part[p].waiting
  ==>
  begin
    part[p].waiting := true;
    part[p].head[part[p].target] := part[p].head[part[p].target] + 1;
    part[p].outstanding := part[p].outstanding + 1;
  endrule;

  rule "issue a replay read"
    part[p].waiting & stream_space(p) & part[p].return_state = RETURN_FREE
  ==>
  var r: request_t;
  begin
    r := request(REPLAY, part[p].target);
    r.seq := part[p].head[part[p].target] - 1;
    push(p, r);
    part[p].return_state := RETURN_RESERVED;
    part[p].waiting := false;
  endrule;

  rule "replay complete"
    part[p].accumulator = ACC_REPLAY & part[p].head[part[p].target] = part[p].replay_end &
    part[p].outstanding = 0
  ==>
  begin
    part[p].accumulator := ACC_IDLE;
    undefine part[p].target;
    undefine part[p].replay_end;
  endrule;
endruleset;

-- Read data into the partition

ruleset p: part_t do
  rule "take read data"
    part[p].return_state = RETURN_FULL & data_can_be_taken(p)
  ==>
  var d: request_t;
  var expected: seq_t;
  begin
    d := part[p].return_data;
    if d.kind = REPLAY then
      if part[p].accumulator != ACC_REPLAY | part[p].outstanding = 0 | d.bucket != part[p].target then
        error "replay data that no replay expects";
      endif;
      expected := part[p].head[d.bucket] - part[p].outstanding;
      if d.seq != expected then
        error "replay lines out of order, lost or repeated";
      endif;
      for i: beat_t do
        if part[p].value[i] = STALE then
          error "records added to counts of an earlier frame";
        endif;
        part[p].value[i] := part[p].value[i] + d.units;
      endfor;
      part[p].outstanding := part[p].outstanding - 1;
    elsif d.kind = LOAD then
      if part[p].accumulator != ACC_SWAP | d.bucket != part[p].target | part[p].beat[d.beat] != LOADING then
        error "load data that no swap expects";
      endif;
      part[p].beat[d.beat] := NEW;
      part[p].value[d.beat] := d.value;
    else
      error "write in the return buffer";
    endif;
    part[p].return_state := RETURN_FREE;
    undefine part[p].return_data;
  endrule;
endruleset;

-- Scheduler: each partition's order. Every read in a stream already holds its
-- return space, so the scheduler takes the head of a stream unconditionally.

ruleset p: part_t; i: 0..STREAM_DEPTH-1 do
  rule "scheduler issues a request"
    i < part[p].stream_count & store_count < STORE_DEPTH &
    (i = 0 | (BUG = 2 & !is_read(part[p].stream[i].kind) & is_read(part[p].stream[0].kind)))
  ==>
  begin
    if BUG = 7 & is_read(part[p].stream[i].kind) then
      part[p].return_state := RETURN_FREE;
    endif;
    store[store_count].part := p;
    store[store_count].request := part[p].stream[i];
    store_count := store_count + 1;
    pop(p, i);
  endrule;
endruleset;

-- Memory controller, in order

procedure store_pop();
begin
  for j: 0..STORE_DEPTH-2 do
    store[j] := store[j + 1];
  endfor;
  undefine store[STORE_DEPTH - 1];
  store_count := store_count - 1;
end;

rule "controller executes a command"
  store_count > 0 &
  !(is_read(store[0].request.kind) & BUG = 3 & part[store[0].part].return_state = RETURN_FULL)
==>
var c: command_t;
var l: line_t;
var d: request_t;
begin
  c := store[0];
  alias p: c.part; r: c.request do
    switch r.kind
    case FLUSH:
      l := line_of(r.seq);
      if !isundefined(ring[p][r.bucket][l].seq) & !ring[p][r.bucket][l].read then
        error "flush overwrites a ring line before its replay read";
      endif;
      ring[p][r.bucket][l].seq := r.seq;
      ring[p][r.bucket][l].units := r.units;
      ring[p][r.bucket][l].read := false;
    case WRITEBACK:
      image[p][r.bucket][r.beat] := r.value;
    case REPLAY:
      l := line_of(r.seq);
      if isundefined(ring[p][r.bucket][l].seq) then
        error "replay reads a line that was never flushed";
      endif;
      d := r;
      d.seq := ring[p][r.bucket][l].seq;
      d.units := ring[p][r.bucket][l].units;
      ring[p][r.bucket][l].read := true;
    case LOAD:
      if write_back_pending(p, r.bucket, r.beat) then
        error "load of a beat whose write-back is still pending";
      endif;
      if part[p].resident_valid & part[p].resident = r.bucket & part[p].beat[r.beat] = OLD then
        error "load of a beat that the tile buffer still owns";
      endif;
      d := r;
      d.value := image[p][r.bucket][r.beat];
    endswitch;

    if is_read(r.kind) then
      if BUG != 3 & part[p].return_state != RETURN_RESERVED then
        error "read data without reserved return space";
      endif;
      part[p].return_state := RETURN_FULL;
      part[p].return_data := d;
    endif;
  endalias;
  store_pop();
endrule;

-- Drain

ruleset behind: boolean do
  rule "drain packet on link 0"
    frame = OPEN
  ==>
  begin
    frame := CLOSING;
    link1_ready := READY_FALLING;
    word_behind_drain := behind;
  endrule;
endruleset;

rule "link 1 detector side confirms ready low"
  link1_ready = READY_FALLING
==>
begin
  link1_ready := READY_LOW;
endrule;

rule "every partition idle, flush ordered"
  frame = CLOSING & forall p: part_t do idle(p) endforall
==>
begin
  frame := FLUSH_ALL;
  for p: part_t do
    if part[p].drain != RUN then
      error "flush order to a partition that is not running";
    endif;
    part[p].drain := FLUSHING;
  endfor;
endrule;

ruleset p: part_t do
  rule "drain writes back the resident tile"
    part[p].drain = FLUSHING & part[p].accumulator = ACC_IDLE & part[p].resident_valid &
    forall b: bucket_t do part[p].fill[b] = 0 & !ring_holds(p, b) & !part[p].queued[b] endforall
  ==>
  begin
    part[p].accumulator := ACC_WRITEBACK;
    for i: beat_t do
      part[p].beat[i] := OLD;
    endfor;
  endrule;

  rule "write-back complete"
    part[p].accumulator = ACC_WRITEBACK & forall i: beat_t do part[p].beat[i] = VACANT endforall
  ==>
  begin
    part[p].accumulator := ACC_IDLE;
    part[p].resident_valid := false;
    undefine part[p].resident;
  endrule;

  rule "partition done"
    part[p].drain = FLUSHING & part[p].accumulator = ACC_IDLE & !part[p].resident_valid &
    part[p].stream_count = 0 &
    forall b: bucket_t do part[p].fill[b] = 0 & !ring_holds(p, b) & !part[p].queued[b] endforall
  ==>
  begin
    part[p].drain := DONE;
  endrule;
endruleset;

rule "frame closed, image checked"
  frame = FLUSH_ALL & store_count = 0 &
  forall p: part_t do part[p].drain = DONE & part[p].return_state = RETURN_FREE endforall
==>
var taken: units_t;
begin
  for p: part_t do
    for b: bucket_t do
      taken := units_for(p, b) - budget[p][b];
      if part[p].received[b] != taken then
        error "records accepted in the frame but not packed";
      endif;
      if taken > 0 & !part[p].used[b] then
        error "tile with records not marked used";
      endif;
      if part[p].used[b] then
        for i: beat_t do
          if image[p][b][i] != taken then
            error "image count differs from the records of its tile";
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  frame := CLOSED;
endrule;

rule "next frame behind the drain"
  frame = CLOSED
==>
begin
  initialise();
endrule;

-- Invariants

invariant "ring never holds more unread lines than it has"
  forall p: part_t do forall b: bucket_t do
    part[p].tail[b] - part[p].head[b] <= RING_LINES
  endforall endforall;

function holds_stale(p: part_t): boolean;
begin
  for i: beat_t do
    if part[p].beat[i] = OLD | part[p].beat[i] = OLD_LOADING | part[p].beat[i] = NEW then
      if part[p].value[i] = STALE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "no stale tile resident in an open frame"
  frame = STARTING | forall p: part_t do !holds_stale(p) endforall;
