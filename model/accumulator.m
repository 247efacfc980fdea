-- Accumulator pipeline with the live table, cycle by cycle

-- Word 0 lane 0 is the tracked voxel. The pipeline treats every word and lane
-- alike, so an error on any voxel has a twin on this one; the other words
-- carry addresses and copies only.

const
  WORDS: 4;
  COUNT_MAX: 2;
  STALE: 3;

  -- Seeded faults, 0 for the design:
  --   1 write goes to the copy that this record read, not the copy read in this cycle
  --   2 no forwarding from the third younger update
  --   3 forwarding prefers the older of two younger updates
  --   4 swap may write a new word before its old word is read
  --   5 live table not updated by a swap write
  BUG: 0;

type
  word_t: 0..WORDS-1;
  copy_t: 0..1;
  bank_t: 0..1;
  count_t: 0..COUNT_MAX;
  data_t: 0..STALE;
  pointer_t: 0..WORDS;

  -- NONE is a bubble; W0L0 is the tracked voxel, W0L1 the other lane of its word
  input_t: enum { NONE, W0L0, W0L1, W1, W2, W3 };

  stage_t: record
    input: input_t;
    copy: copy_t;
    data: data_t;
    expect: count_t;
  end;

  written_t: record
    input: input_t;
    value: count_t;
  end;

var
  live: array [word_t] of copy_t;
  memory: array [copy_t] of data_t;
  reference: count_t;

  port: stage_t;
  address: stage_t;
  macro_out: stage_t;
  read_data: stage_t;
  history: array [1..3] of written_t;

  swapping: boolean;
  read_pointer: pointer_t;
  write_pointer: pointer_t;
  new_value: count_t;

-- Helpers

function word_of(i: input_t): word_t;
begin
  switch i
  case W1: return 1;
  case W2: return 2;
  case W3: return 3;
  else return 0;
  endswitch;
end;

function bank_of(w: word_t): bank_t;
begin
  return w % 2;
end;

function other(c: copy_t): copy_t;
begin
  return 1 - c;
end;

function saturate(v: count_t): count_t;
begin
  if v = COUNT_MAX then
    return v;
  endif;
  return v + 1;
end;

function tracked_word(i: input_t): boolean;
begin
  return i = W0L0 | i = W0L1;
end;

procedure clear_stage(var s: stage_t);
begin
  s.input := NONE;
  undefine s.copy;
  undefine s.data;
  undefine s.expect;
end;

procedure clear_written(var h: written_t);
begin
  h.input := NONE;
  undefine h.value;
end;

function stage_busy(): boolean;
begin
  return port.input != NONE | address.input != NONE | macro_out.input != NONE | read_data.input != NONE;
end;

-- Select and add: the youngest update of the same word wins

function forwarded(): data_t;
var d: data_t;
begin
  d := read_data.data;
  if BUG != 2 & history[3].input != NONE & word_of(history[3].input) = word_of(read_data.input) then
    d := history[3].value;
  endif;
  if BUG = 3 then
    if history[1].input != NONE & word_of(history[1].input) = word_of(read_data.input) then
      d := history[1].value;
    endif;
    if history[2].input != NONE & word_of(history[2].input) = word_of(read_data.input) then
      d := history[2].value;
    endif;
  else
    if history[2].input != NONE & word_of(history[2].input) = word_of(read_data.input) then
      d := history[2].value;
    endif;
    if history[1].input != NONE & word_of(history[1].input) = word_of(read_data.input) then
      d := history[1].value;
    endif;
  endif;
  return d;
end;

-- Reset

startstate "reset"
  for w: word_t do
    live[w] := 0;
  endfor;
  memory[0] := 0;
  memory[1] := STALE;
  reference := 0;
  clear_stage(port);
  clear_stage(address);
  clear_stage(macro_out);
  clear_stage(read_data);
  for i: 1..3 do
    clear_written(history[i]);
  endfor;
  swapping := false;
  read_pointer := 0;
  write_pointer := 0;
  undefine new_value;
endstartstate;

-- One clock edge

ruleset arriving: input_t; swap_read: boolean; swap_write: boolean; idle_copy: copy_t do
  rule "clock edge"
    (swapping | (!swap_read & !swap_write)) &
    (!swapping | arriving = NONE) &
    (!swap_read | read_pointer < WORDS) &
    (!swap_write | write_pointer < read_pointer | (BUG = 4 & write_pointer < WORDS)) &
    (idle_copy = 0 | (address.input = NONE & !swap_read & (read_data.input != NONE | swap_write)))
  ==>
  var reads: boolean;
  var read_copy: copy_t;
  var read_word: word_t;
  var writes: boolean;
  var write_copy: copy_t;
  var write_word: word_t;
  var write_value: data_t;
  var sum: data_t;
  var lookup: copy_t;
  begin
    -- Reads at this edge
    reads := false;
    undefine read_copy;
    undefine read_word;
    if address.input != NONE then
      reads := true;
      read_copy := address.copy;
      read_word := word_of(address.input);
    elsif swap_read then
      reads := true;
      read_word := read_pointer;
      read_copy := live[read_word];
      if read_word = 0 & memory[read_copy] != reference then
        error "swap reads out a word that is not the current count";
      endif;
    endif;

    -- Write at this edge, into the copy that this edge's read does not use
    writes := false;
    undefine write_copy;
    undefine write_word;
    undefine write_value;
    if read_data.input != NONE then
      writes := true;
      write_word := word_of(read_data.input);
      undefine sum;
      if tracked_word(read_data.input) then
        sum := forwarded();
        if sum = STALE then
          error "add uses a word from the copy that is not live";
        endif;
        if read_data.input = W0L0 then
          sum := saturate(sum);
        endif;
        if sum != read_data.expect then
          error "count written differs from the records taken";
        endif;
        write_value := sum;
      endif;
      if BUG = 1 then
        write_copy := other(read_data.copy);
      elsif reads then
        write_copy := other(read_copy);
      else
        write_copy := idle_copy;
      endif;
    elsif swap_write then
      writes := true;
      write_word := write_pointer;
      write_value := new_value;
      if reads then
        write_copy := other(read_copy);
      else
        write_copy := idle_copy;
      endif;
    endif;

    if reads & writes then
      if read_copy = write_copy & bank_of(read_word) = bank_of(write_word) then
        error "one macro gets a read and a write in one cycle";
      endif;
    endif;

    -- Registers capture at the edge
    lookup := live[word_of(port.input)];

    history[3] := history[2];
    history[2] := history[1];
    if read_data.input != NONE then
      history[1].input := read_data.input;
      if tracked_word(read_data.input) then
        history[1].value := write_value;
      else
        undefine history[1].value;
      endif;
    else
      clear_written(history[1]);
    endif;

    read_data := macro_out;

    -- The copy read is kept only where a seeded fault needs it
    macro_out := address;
    if address.input != NONE then
      if tracked_word(address.input) then
        macro_out.data := memory[address.copy];
      endif;
      if BUG != 1 then
        undefine macro_out.copy;
      endif;
    endif;

    address := port;
    if port.input != NONE then
      address.copy := lookup;
    endif;

    clear_stage(port);
    if arriving != NONE then
      port.input := arriving;
      if arriving = W0L0 then
        reference := saturate(reference);
      endif;
      if tracked_word(arriving) then
        port.expect := reference;
      endif;
    endif;

    -- Memory and live table
    if writes then
      if write_word = 0 then
        memory[write_copy] := write_value;
        memory[other(write_copy)] := STALE;
      endif;
      if !(swap_write & BUG = 5) then
        live[write_word] := write_copy;
      endif;
    endif;

    if swap_read then
      read_pointer := read_pointer + 1;
    endif;
    if swap_write then
      write_pointer := write_pointer + 1;
    endif;
  endrule;
endruleset;

-- Tile swap between replays

ruleset value: count_t do
  rule "swap starts"
    !swapping & !stage_busy()
  ==>
  begin
    swapping := true;
    read_pointer := 0;
    write_pointer := 0;
    new_value := value;
  endrule;
endruleset;

rule "swap ends"
  swapping & write_pointer = WORDS
==>
begin
  swapping := false;
  read_pointer := 0;
  write_pointer := 0;
  reference := new_value;
  undefine new_value;
endrule;

-- Invariants

function tracked_in_flight(): boolean;
begin
  return tracked_word(port.input) | tracked_word(address.input) |
         tracked_word(macro_out.input) | tracked_word(read_data.input);
end;

invariant "live copy holds the current count"
  tracked_in_flight() |
  (swapping & write_pointer > 0 & memory[live[0]] = new_value) |
  (!(swapping & write_pointer > 0) & memory[live[0]] = reference);
