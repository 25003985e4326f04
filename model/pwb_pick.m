-- SIZES
const
  MEMBERS: 2;
  SLOTS: 2;
  SEQ_SPACE: 8;            -- fragment numbers
  WORDS: 2;                -- words per fragment
  WINDOW: 3;
  STAGES: 3;               -- arbiter register and two return stages to the pick
  CONSUMED_STAGES: 2;
  WAIT_LIMIT: 2;

  -- Decisions under test. With WAIT_COUNTS_CYCLES false a stalled bundle is
  -- never scheduled again (deadlock). CLEAR_WINS false still passes, because
  -- the wait counter then clears the stall.
  CLEAR_WINS: true;          -- a stall clear in the same cycle as a stall set wins
  WAIT_COUNTS_CYCLES: true;  -- the wait counter runs in every cycle, not only in pick cycles

type
  member_t: 0..MEMBERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ_SPACE-1;
  word_t: 0..WORDS-1;
  source_t: 0..MEMBERS;      -- MEMBERS stands for no arrival

  slot_state_t: enum { FREE, STORED, LENT };

  slot_entry_t: record
    state: slot_state_t;
    seq: seq_t;
  end;

  tracker_t: record
    slot: array[slot_t] of slot_entry_t;
    write_ptr: slot_t;
    lend_ptr: slot_t;
    free_ptr: slot_t;
  end;

  bus_t: record
    valid: boolean;
    member: member_t;
    slot: slot_t;
    seq: seq_t;
  end;

  held_t: record
    slot: slot_t;
    seq: seq_t;
  end;

  bundle_state_t: enum { STARTUP, PLAYING };

var
  next_seq: seq_t;
  tracker: array[member_t] of tracker_t;
  bus: array[0..STAGES-1] of bus_t;
  consumed: array[0..CONSUMED_STAGES-1] of array[member_t] of boolean;

  held: array[member_t] of 0..2;
  hold: array[member_t] of array[0..1] of held_t;
  head_word: array[member_t] of word_t;

  bundle_state: bundle_state_t;
  expected_seq: seq_t;
  expected_word: word_t;
  stalled: boolean;
  wait_count: 0..WAIT_LIMIT;
  scheduled: boolean;
  read_valid: boolean;
  read_lost: boolean;

-- SERIAL ORDER
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_SPACE / 2;
end;

function head_matches(m: member_t): boolean;
begin
  return held[m] > 0 & hold[m][0].seq = expected_seq & head_word[m] = expected_word;
end;

function head_later(m: member_t): boolean;
begin
  return held[m] > 0 &
         (later(hold[m][0].seq, expected_seq) |
          (hold[m][0].seq = expected_seq & head_word[m] > expected_word));
end;

function head_stale(m: member_t): boolean;
begin
  return held[m] > 0 & later(expected_seq, hold[m][0].seq);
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

function in_flight(m: member_t): 0..STAGES + CONSUMED_STAGES;
var n: 0..STAGES + CONSUMED_STAGES;
begin
  n := 0;
  for i := 0 to STAGES - 1 do
    if bus[i].valid then
      if bus[i].member = m then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to CONSUMED_STAGES - 1 do
    if consumed[i][m] then n := n + 1; endif;
  endfor;
  return n;
end;

-- ENVIRONMENT BOUND
function send_allowed(): boolean;
begin
  for m: member_t do
    for s: slot_t do
      if tracker[m].slot[s].state != FREE then
        if distance(next_seq, tracker[m].slot[s].seq) > WINDOW - 1 then return false; endif;
      endif;
    endfor;
    for i := 0 to 1 do
      if i < held[m] then
        if distance(next_seq, hold[m][i].seq) > WINDOW - 1 then return false; endif;
      endif;
    endfor;
  endfor;
  for i := 0 to STAGES - 1 do
    if bus[i].valid then
      if distance(next_seq, bus[i].seq) > WINDOW - 1 then return false; endif;
    endif;
  endfor;
  if bundle_state = PLAYING then
    if distance(next_seq, expected_seq) > WINDOW - 1 then return false; endif;
  endif;
  return true;
end;

procedure clear_bus(var b: bus_t);
begin
  b.valid := false;
  undefine b.member;
  undefine b.slot;
  undefine b.seq;
end;

procedure advance_expected();
begin
  if expected_word = WORDS - 1 then
    expected_word := 0;
    expected_seq := (expected_seq + 1) % SEQ_SPACE;
  else
    expected_word := expected_word + 1;
  endif;
end;

procedure release_head(m: member_t; var pulse: array[member_t] of boolean);
begin
  pulse[m] := true;
  if held[m] = 2 then hold[m][0] := hold[m][1]; endif;
  undefine hold[m][held[m] - 1];
  held[m] := held[m] - 1;
  head_word[m] := 0;
end;

startstate
begin
  next_seq := 0;
  for m: member_t do
    for s: slot_t do
      tracker[m].slot[s].state := FREE;
      undefine tracker[m].slot[s].seq;
    endfor;
    tracker[m].write_ptr := 0;
    tracker[m].lend_ptr := 0;
    tracker[m].free_ptr := 0;
    held[m] := 0;
    undefine hold[m];
    head_word[m] := 0;
  endfor;
  for i := 0 to STAGES - 1 do
    clear_bus(bus[i]);
  endfor;
  for i := 0 to CONSUMED_STAGES - 1 do
    for m: member_t do
      consumed[i][m] := false;
    endfor;
  endfor;
  bundle_state := STARTUP;
  undefine expected_seq;
  undefine expected_word;
  stalled := false;
  wait_count := 0;
  scheduled := false;
  read_valid := false;
  read_lost := false;
end;

-- ONE CLOCK CYCLE
-- Inputs: the framer's ready, a committed fragment on one member or none,
-- a fragment number lost in the network, the playout delay running out.
ruleset ready: boolean; source: source_t; skip: boolean; delay_done: boolean do
  rule "clock"
    (source = MEMBERS | send_allowed()) & (!skip | send_allowed())
  ==>
  var pulse: array[member_t] of boolean;
  var arriving: bus_t;
  var stall_set: boolean;
  var stall_clear: boolean;
  var winner: source_t;
  var all_later: boolean;
  var lender: source_t;
  begin
    for m: member_t do
      pulse[m] := false;
    endfor;
    arriving := bus[STAGES - 1];
    stall_set := false;
    stall_clear := false;
    read_valid := false;
    read_lost := false;

    -- PICK
    if bundle_state = PLAYING & scheduled then
      for m: member_t do
        if head_stale(m) then
          release_head(m, pulse);
        endif;
      endfor;

      winner := MEMBERS;
      for m: member_t do
        if winner = MEMBERS & head_matches(m) then winner := m; endif;
      endfor;

      all_later := true;
      for m: member_t do
        if !head_later(m) then all_later := false; endif;
      endfor;

      if winner != MEMBERS then
        assert tracker[winner].slot[hold[winner][0].slot].state = LENT "played slot is not lent";
        assert tracker[winner].slot[hold[winner][0].slot].seq = expected_seq "played slot holds another fragment";
        read_valid := true;
        if head_word[winner] = WORDS - 1 then
          release_head(winner, pulse);
        else
          head_word[winner] := head_word[winner] + 1;
        endif;
        advance_expected();
        wait_count := 0;
      elsif all_later | wait_count = WAIT_LIMIT then
        read_valid := true;
        read_lost := true;
        advance_expected();
        wait_count := 0;
      else
        stall_set := true;
        if !WAIT_COUNTS_CYCLES then wait_count := wait_count + 1; endif;
      endif;
    endif;

    if bundle_state = PLAYING & WAIT_COUNTS_CYCLES & !read_valid & wait_count < WAIT_LIMIT then
      wait_count := wait_count + 1;
    endif;

    -- START-UP
    if bundle_state = STARTUP & delay_done then
      for m: member_t do
        if held[m] > 0 & bundle_state = STARTUP then
          if held[1 - m] = 0 | !later(hold[m][0].seq, hold[1 - m][0].seq) then
            bundle_state := PLAYING;
            expected_seq := hold[m][0].seq;
            expected_word := 0;
          endif;
        endif;
      endfor;
    endif;

    -- PREFETCH ARRIVES AT THE PICK
    if arriving.valid then
      assert held[arriving.member] < 2 "prefetch with head and next both held";
      hold[arriving.member][held[arriving.member]].slot := arriving.slot;
      hold[arriving.member][held[arriving.member]].seq := arriving.seq;
      held[arriving.member] := held[arriving.member] + 1;
      stall_clear := true;
    endif;

    -- STALL AND SCHEDULE
    if wait_count = WAIT_LIMIT then stall_clear := true; endif;
    scheduled := bundle_state = PLAYING & !stalled & ready;
    if stall_set & stall_clear then
      stalled := !CLEAR_WINS;
    elsif stall_set then
      stalled := true;
    elsif stall_clear then
      stalled := false;
    endif;

    -- CONSUMED SLOTS REACH THE TRACKERS
    for m: member_t do
      if consumed[CONSUMED_STAGES - 1][m] then
        assert tracker[m].slot[tracker[m].free_ptr].state = LENT "consumed slot is not lent";
        tracker[m].slot[tracker[m].free_ptr].state := FREE;
        undefine tracker[m].slot[tracker[m].free_ptr].seq;
        tracker[m].free_ptr := (tracker[m].free_ptr + 1) % SLOTS;
      endif;
    endfor;
    for i := CONSUMED_STAGES - 1 to 1 by -1 do
      consumed[i] := consumed[i - 1];
    endfor;
    consumed[0] := pulse;

    -- RETURN BUS
    for i := STAGES - 1 to 1 by -1 do
      if bus[i - 1].valid then bus[i] := bus[i - 1]; else clear_bus(bus[i]); endif;
    endfor;
    lender := MEMBERS;
    for m: member_t do
      if lender = MEMBERS & tracker[m].slot[tracker[m].lend_ptr].state = STORED & lent_count(m) < 2 then
        lender := m;
      endif;
    endfor;
    if lender = MEMBERS then
      clear_bus(bus[0]);
    else
      bus[0].valid := true;
      bus[0].member := lender;
      bus[0].slot := tracker[lender].lend_ptr;
      bus[0].seq := tracker[lender].slot[tracker[lender].lend_ptr].seq;
      tracker[lender].slot[tracker[lender].lend_ptr].state := LENT;
      tracker[lender].lend_ptr := (tracker[lender].lend_ptr + 1) % SLOTS;
    endif;

    -- WRITER COMMITS
    if skip then
      next_seq := (next_seq + 1) % SEQ_SPACE;
    endif;
    if source != MEMBERS then
      if tracker[source].slot[tracker[source].write_ptr].state = FREE then
        tracker[source].slot[tracker[source].write_ptr].state := STORED;
        tracker[source].slot[tracker[source].write_ptr].seq := next_seq;
        tracker[source].write_ptr := (tracker[source].write_ptr + 1) % SLOTS;
      endif;
      next_seq := (next_seq + 1) % SEQ_SPACE;
    endif;
  end;
end;

invariant "lent slots are all accounted for"
  forall m: member_t do
    lent_count(m) = held[m] + in_flight(m)
  end;

liveness "a stored word is still played"
  read_valid & !read_lost;
