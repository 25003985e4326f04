-- SIZES
const
  MEMBERS: 2;
  SLOTS: 2;
  SEQ_SPACE: 8;            -- fragment numbers, one for each 16 words
  WINDOW: 3;               -- widest spread of live sequence numbers, under half the space
  CHANNEL_DEPTH: 1;
  PLAYOUT_DELAY: 1;        -- in fragments
  EPOCHS: 2;

  -- Decisions under test. Setting either to false reproduces its counterexample.
  FLUSH_DRAINS: true;      -- a flush lasts until the member's messages have drained
  LOSS_NEEDS_HEAD: true;   -- a loss needs at least one active member holding a later head

type
  member_t: 0..MEMBERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ_SPACE-1;
  epoch_t: 0..EPOCHS-1;
  depth_t: 0..CHANNEL_DEPTH;
  hold_t: 0..2;

  wire_t: record
    count: depth_t;
    entry: array[0..CHANNEL_DEPTH-1] of seq_t;
  end;

  slot_state_t: enum { FREE, RESERVED, STORED, LENT };

  slot_entry_t: record
    state: slot_state_t;
    seq: seq_t;
    epoch: epoch_t;       -- ghost
  end;

  tracker_t: record
    slot: array[slot_t] of slot_entry_t;
    write_ptr: slot_t;
    lend_ptr: slot_t;
    free_ptr: slot_t;
  end;

  lent_t: record
    slot: slot_t;
    seq: seq_t;
    epoch: epoch_t;       -- ghost
  end;

  prefetch_wire_t: record
    count: 0..SLOTS;
    entry: array[0..SLOTS-1] of lent_t;
  end;

  consumed_wire_t: record
    count: 0..SLOTS;
    entry: array[0..SLOTS-1] of slot_t;
  end;

  bundle_state_t: enum { STARTUP, PLAYING };

var
  -- SENDER AND NETWORK
  next_seq: seq_t;
  wire: array[member_t] of wire_t;

  -- CONFIGURATION
  active: array[member_t] of boolean;
  flushing: array[member_t] of boolean;
  epoch: array[member_t] of epoch_t;

  -- MEMBER WRITER
  writer_busy: boolean;
  writer_member: member_t;
  writer_slot: slot_t;

  -- TRACKERS AND THEIR MESSAGES
  tracker: array[member_t] of tracker_t;
  prefetch: array[member_t] of prefetch_wire_t;
  consumed: array[member_t] of consumed_wire_t;

  -- PICK
  held: array[member_t] of hold_t;
  hold: array[member_t] of array[0..1] of lent_t;   -- head, then next
  bundle_state: bundle_state_t;
  expected: seq_t;
  expected_valid: boolean;

  -- OUTPUT CHECK
  last_out: seq_t;
  last_out_valid: boolean;

-- SERIAL ORDER
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_SPACE / 2;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

function slot_next(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function slot_previous(s: slot_t): slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

-- ENVIRONMENT BOUND
-- The far end may not lead any live number by more than WINDOW, so that
-- serial order stays exact. This stands for a network and buffer delay well
-- under half the 16-bit space.
function within_window(s: seq_t): boolean;
begin
  return distance(next_seq, s) <= WINDOW - 1;
end;

function send_allowed(): boolean;
begin
  for m: member_t do
    for i := 0 to CHANNEL_DEPTH - 1 do
      if i < wire[m].count then
        if !within_window(wire[m].entry[i]) then return false; endif;
      endif;
    endfor;
    for s: slot_t do
      if tracker[m].slot[s].state != FREE & !within_window(tracker[m].slot[s].seq) then
        return false;
      endif;
    endfor;
    for i := 0 to 1 do
      if i < held[m] then
        if !within_window(hold[m][i].seq) then return false; endif;
      endif;
    endfor;
  endfor;
  if expected_valid & !within_window(expected) then return false; endif;
  if last_out_valid & !within_window(last_out) then return false; endif;
  return true;
end;

-- PICK HELPERS
function has_head(m: member_t): boolean;
begin
  return active[m] & !flushing[m] & held[m] > 0;
end;

function match_wins(m: member_t): boolean;
begin
  if !has_head(m) | hold[m][0].seq != expected then return false; endif;
  for other: member_t do
    if other < m & has_head(other) & hold[other][0].seq = expected then return false; endif;
  endfor;
  return true;
end;

function any_match(): boolean;
begin
  for m: member_t do
    if has_head(m) & hold[m][0].seq = expected then return true; endif;
  endfor;
  return false;
end;

function all_heads_later(): boolean;
var some: boolean;
begin
  some := false;
  for m: member_t do
    if active[m] & !flushing[m] then
      if held[m] = 0 then return false; endif;
      if !later(hold[m][0].seq, expected) then return false; endif;
      some := true;
    endif;
  endfor;
  return some | !LOSS_NEEDS_HEAD;
end;

function earliest_lead(): seq_t;
var lead: seq_t;
begin
  lead := SEQ_SPACE - 1;
  for m: member_t do
    if has_head(m) & later(hold[m][0].seq, expected) & distance(hold[m][0].seq, expected) < lead then
      lead := distance(hold[m][0].seq, expected);
    endif;
  endfor;
  return lead;
end;

function lent_count(m: member_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if tracker[m].slot[s].state = LENT then n := n + 1; endif;
  endfor;
  return n;
end;

function earliest_head(m: member_t): boolean;
begin
  for other: member_t do
    if has_head(other) & later(hold[m][0].seq, hold[other][0].seq) then return false; endif;
  endfor;
  return true;
end;

procedure output(s: seq_t);
begin
  assert s = expected "word out of turn";
  assert !last_out_valid | later(s, last_out) "word replayed or out of order";
  last_out := s;
  last_out_valid := true;
  expected := next(s);
end;

procedure release_head(m: member_t);
begin
  assert consumed[m].count < SLOTS "consumed return overflows";
  consumed[m].entry[consumed[m].count] := hold[m][0].slot;
  consumed[m].count := consumed[m].count + 1;
  if held[m] = 2 then hold[m][0] := hold[m][1]; endif;
  undefine hold[m][held[m] - 1];
  held[m] := held[m] - 1;
end;

procedure clear_tracker(m: member_t);
begin
  for s: slot_t do
    tracker[m].slot[s].state := FREE;
    undefine tracker[m].slot[s].seq;
    undefine tracker[m].slot[s].epoch;
  endfor;
  tracker[m].write_ptr := 0;
  tracker[m].lend_ptr := 0;
  tracker[m].free_ptr := 0;
end;

startstate
begin
  next_seq := 0;
  for m: member_t do
    wire[m].count := 0;
    undefine wire[m].entry;
    active[m] := true;
    flushing[m] := false;
    epoch[m] := 0;
    clear_tracker(m);
    prefetch[m].count := 0;
    undefine prefetch[m].entry;
    consumed[m].count := 0;
    undefine consumed[m].entry;
    held[m] := 0;
    undefine hold[m];
  endfor;
  writer_busy := false;
  undefine writer_member;
  undefine writer_slot;
  bundle_state := STARTUP;
  undefine expected;
  expected_valid := false;
  undefine last_out;
  last_out_valid := false;
end;

-- SENDER AND NETWORK
ruleset m: member_t do
  rule "send fragment"
    wire[m].count < CHANNEL_DEPTH & send_allowed()
  ==>
  begin
    wire[m].entry[wire[m].count] := next_seq;
    wire[m].count := wire[m].count + 1;
    next_seq := next(next_seq);
  end;
end;

ruleset m: member_t do
  rule "network loses fragment"
    wire[m].count > 0
  ==>
  begin
    undefine wire[m].entry[wire[m].count - 1];
    wire[m].count := wire[m].count - 1;
  end;
end;

-- MEMBER WRITER
ruleset m: member_t do
  rule "writer checks header"
    !writer_busy & wire[m].count > 0
  ==>
  var f: seq_t;
  var t: slot_t;
  begin
    f := wire[m].entry[0];
    undefine wire[m].entry[wire[m].count - 1];
    wire[m].count := wire[m].count - 1;

    if active[m] & !flushing[m] then
      t := tracker[m].write_ptr;
      if tracker[m].slot[t].state = FREE then
        tracker[m].slot[t].state := RESERVED;
        tracker[m].slot[t].seq := f;
        tracker[m].slot[t].epoch := epoch[m];
        tracker[m].write_ptr := slot_next(t);
        writer_busy := true;
        writer_member := m;
        writer_slot := t;
      elsif bundle_state = PLAYING then
        bundle_state := STARTUP;
      endif;
    endif;
  end;
end;

-- A packet whose last flag misses the 17th word is rewound.
ruleset good: boolean do
rule "writer ends packet"
  writer_busy
==>
var m: member_t;
var t: slot_t;
begin
  m := writer_member;
  t := writer_slot;
  if flushing[m] then
    -- The flush has cleared the ring, so the packet is dropped without a rewind.
  elsif good then
    assert tracker[m].slot[t].state = RESERVED "commit to a slot that is not reserved";
    tracker[m].slot[t].state := STORED;
  else
    assert tracker[m].slot[t].state = RESERVED "rewind of a slot that is not reserved";
    assert slot_previous(tracker[m].write_ptr) = t "rewind of a slot that is not the last";
    tracker[m].slot[t].state := FREE;
    undefine tracker[m].slot[t].seq;
    undefine tracker[m].slot[t].epoch;
    tracker[m].write_ptr := t;
  endif;
  writer_busy := false;
  undefine writer_member;
  undefine writer_slot;
end;
end;

-- TRACKER
ruleset m: member_t do
  rule "tracker lends next slot"
    !flushing[m] & tracker[m].slot[tracker[m].lend_ptr].state = STORED & prefetch[m].count < SLOTS
  ==>
  var t: slot_t;
  begin
    t := tracker[m].lend_ptr;
    tracker[m].slot[t].state := LENT;
    prefetch[m].entry[prefetch[m].count].slot := t;
    prefetch[m].entry[prefetch[m].count].seq := tracker[m].slot[t].seq;
    prefetch[m].entry[prefetch[m].count].epoch := tracker[m].slot[t].epoch;
    prefetch[m].count := prefetch[m].count + 1;
    tracker[m].lend_ptr := slot_next(t);
  end;

  rule "consumed slot reaches tracker"
    consumed[m].count > 0
  ==>
  var t: slot_t;
  begin
    t := consumed[m].entry[0];
    for i := 0 to SLOTS - 2 do
      if i + 1 < consumed[m].count then consumed[m].entry[i] := consumed[m].entry[i + 1]; endif;
    endfor;
    undefine consumed[m].entry[consumed[m].count - 1];
    consumed[m].count := consumed[m].count - 1;

    if !flushing[m] then
      assert tracker[m].free_ptr = t "consumed slot is not the oldest lent";
      assert tracker[m].slot[t].state = LENT "consumed slot is not lent";
      tracker[m].slot[t].state := FREE;
      undefine tracker[m].slot[t].seq;
      undefine tracker[m].slot[t].epoch;
      tracker[m].free_ptr := slot_next(t);
    endif;
  end;

  rule "prefetch reaches pick"
    prefetch[m].count > 0
  ==>
  var p: lent_t;
  begin
    p := prefetch[m].entry[0];
    for i := 0 to SLOTS - 2 do
      if i + 1 < prefetch[m].count then prefetch[m].entry[i] := prefetch[m].entry[i + 1]; endif;
    endfor;
    undefine prefetch[m].entry[prefetch[m].count - 1];
    prefetch[m].count := prefetch[m].count - 1;

    if !flushing[m] then
      assert held[m] < 2 "prefetch with head and next both held";
      hold[m][held[m]] := p;
      held[m] := held[m] + 1;
    endif;
  end;
end;

-- PICK
ruleset m: member_t do
  rule "pick plays head"
    bundle_state = PLAYING & match_wins(m)
  ==>
  begin
    assert hold[m][0].epoch = epoch[m] "word stored before a flush is played";
    assert tracker[m].slot[hold[m][0].slot].state = LENT "played slot is not lent";
    assert tracker[m].slot[hold[m][0].slot].seq = expected "played slot holds another fragment";
    output(expected);
    release_head(m);
  end;

  rule "pick discards stale head"
    expected_valid & has_head(m) & later(expected, hold[m][0].seq)
  ==>
  begin
    release_head(m);
  end;
end;

rule "pick declares loss"
  bundle_state = PLAYING & !any_match() & all_heads_later()
==>
begin
  output(expected);
end;

rule "wait counter expires"
  bundle_state = PLAYING & !any_match() & expected != next_seq
==>
begin
  output(expected);
end;

rule "bundle restarts on lead"
  bundle_state = PLAYING & !any_match() & earliest_lead() > PLAYOUT_DELAY & earliest_lead() < SEQ_SPACE - 1
==>
begin
  bundle_state := STARTUP;
end;

ruleset m: member_t do
  rule "bundle starts playing"
    bundle_state = STARTUP & has_head(m) & earliest_head(m) & !(expected_valid & later(expected, hold[m][0].seq))
  ==>
  begin
    expected := hold[m][0].seq;
    expected_valid := true;
    bundle_state := PLAYING;
  end;
end;

-- Start-up keeps the old expected number as a floor so that a restart never
-- replays words. The floor must expire, or arrivals that moved on by more than
-- half the sequence space would look stale for ever. Order across the expiry
-- is not checked.
rule "start-up floor expires"
  bundle_state = STARTUP & expected_valid
==>
begin
  undefine expected;
  expected_valid := false;
  undefine last_out;
  last_out_valid := false;
end;

-- CONFIGURATION
ruleset m: member_t do
  rule "member deactivated"
    active[m] & !flushing[m]
  ==>
  begin
    active[m] := false;
    flushing[m] := true;
    epoch[m] := (epoch[m] + 1) % EPOCHS;
    clear_tracker(m);
    held[m] := 0;
    undefine hold[m];
  end;

  rule "flush ends"
    flushing[m] & (!FLUSH_DRAINS | (prefetch[m].count = 0 & consumed[m].count = 0 & !(writer_busy & writer_member = m)))
  ==>
  begin
    flushing[m] := false;
  end;

  rule "member activated"
    !active[m] & !flushing[m]
  ==>
  begin
    active[m] := true;
  end;
end;

-- OWNERSHIP
invariant "every held fragment is lent and unchanged"
  forall m: member_t do
    flushing[m] | forall i: 0..1 do
      i >= held[m] |
      (tracker[m].slot[hold[m][i].slot].state = LENT &
       tracker[m].slot[hold[m][i].slot].seq = hold[m][i].seq &
       hold[m][i].epoch = epoch[m])
    end
  end;

invariant "lent slots are all accounted for"
  forall m: member_t do
    flushing[m] | lent_count(m) = held[m] + prefetch[m].count + consumed[m].count
  end;

invariant "expected number never passes the far end"
  !expected_valid | !later(expected, next_seq);

liveness "a word can still be played"
  bundle_state = PLAYING & any_match();
