-- SIZES
const
  MEMBERS: 2;
  SLOTS: 2;
  SEQ_SPACE: 8;            -- fragment numbers
  WORDS: 2;                -- words per fragment
  WINDOW: 3;               -- live fragments at most, under half the space
  MAX_LEAD: 1;             -- in fragments

  -- Decisions under test. Setting either to false reproduces its counterexample.
  FLUSH_DRAINS: true;      -- a flush lasts until the member's returns and packet have drained
  LOSS_NEEDS_HEAD: true;   -- a loss needs at least one active member holding a later head

  -- Offer rules. Each one set to false is a rejected rule and must fail.
  SWAP_UNSTARTED: true;    -- an earlier offer replaces an unstarted head
  OFFER_SKIPS_HELD: true;  -- the offer never names the slot held for the pick
  SWAP_KEEPS_SLOT: true;   -- a swapped-out head goes back to the tracker's pool
  OFFER_BY_SEQUENCE: true; -- the offer is the earliest slot, not the oldest commit

type
  member_t: 0..MEMBERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ_SPACE-1;
  word_t: 0..WORDS-1;

  slot_state_t: enum { FREE, RESERVED, STORED };

  slot_entry_t: record
    state: slot_state_t;
    seq: seq_t;
    age: slot_t;            -- stored slots committed after this one, offers by arrival only
  end;

  tracker_t: record
    slot: array[slot_t] of slot_entry_t;
    held_valid: boolean;    -- slot held for the pick, as far as the returns have told
    held_slot: slot_t;
    offer_valid: boolean;
    offer_slot: slot_t;
  end;

  -- Returns in flight, oldest first. The pick sends no take while one is in
  -- flight, and a head is consumed at most once between takes, so this order
  -- covers every sequence that can be in flight.
  return_t: record
    consumed_first: boolean;
    taken: boolean;
    taken_slot: slot_t;
    consumed_after: boolean;
  end;

  head_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    started: boolean;       -- a word of it has been played
  end;

  delayed_t: record
    valid: boolean;
    member: member_t;
    seq: seq_t;
  end;

  bundle_state_t: enum { STARTUP, PLAYING };

var
  -- SENDER AND NETWORK
  next_seq: seq_t;          -- stays 0, the stored numbers move instead
  delayed: delayed_t;       -- one fragment held back while later ones arrive

  -- CONFIGURATION
  active: array[member_t] of boolean;
  flushing: array[member_t] of boolean;

  -- MEMBER WRITER
  writer_busy: boolean;
  writer_member: member_t;
  writer_slot: slot_t;

  -- TRACKERS AND RETURNS
  tracker: array[member_t] of tracker_t;
  returns: array[member_t] of return_t;

  -- PICK
  head: array[member_t] of head_t;
  bundle_state: bundle_state_t;
  expected: seq_t;
  expected_word: word_t;
  expected_valid: boolean;

-- SERIAL ORDER
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_SPACE / 2;
end;

-- ENVIRONMENT BOUND
-- The far end may not lead any live number by more than WINDOW, so that
-- serial order stays exact. This stands for a network and buffer delay well
-- under half the 12-bit space.
function live(s: seq_t): boolean;
begin
  return distance(next_seq, s) <= WINDOW - 1;
end;

function send_allowed(): boolean;
begin
  if delayed.valid then
    if !live(delayed.seq) then return false; endif;
  endif;
  for m: member_t do
    for s: slot_t do
      if tracker[m].slot[s].state != FREE then
        if !live(tracker[m].slot[s].seq) then return false; endif;
      endif;
    endfor;
  endfor;
  if expected_valid then
    if !live(expected) then return false; endif;
  endif;
  return true;
end;

-- Serial order does not change when every number moves by the same amount, so
-- each state is stored with the sender's next number at 0.
procedure advance_sender();
begin
  if delayed.valid then delayed.seq := distance(delayed.seq, 1); endif;
  for m: member_t do
    for s: slot_t do
      if tracker[m].slot[s].state != FREE then
        tracker[m].slot[s].seq := distance(tracker[m].slot[s].seq, 1);
      endif;
    endfor;
    if head[m].valid then head[m].seq := distance(head[m].seq, 1); endif;
  endfor;
  if expected_valid then expected := distance(expected, 1); endif;
end;

-- TRACKER HELPERS
function eligible(m: member_t; s: slot_t): boolean;
begin
  return tracker[m].slot[s].state = STORED &
         (!OFFER_SKIPS_HELD | !(tracker[m].held_valid & tracker[m].held_slot = s));
end;

-- SLOTS when no slot is eligible
function earliest_eligible(m: member_t): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for s: slot_t do
    if eligible(m, s) then
      if best = SLOTS then
        best := s;
      elsif OFFER_BY_SEQUENCE & later(tracker[m].slot[best].seq, tracker[m].slot[s].seq) then
        best := s;
      elsif !OFFER_BY_SEQUENCE & tracker[m].slot[s].age > tracker[m].slot[best].age then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function offer_current(m: member_t): boolean;
var best: 0..SLOTS;
begin
  best := earliest_eligible(m);
  if best = SLOTS then return !tracker[m].offer_valid; endif;
  return tracker[m].offer_valid & tracker[m].offer_slot = best;
end;

function free_slot(m: member_t): 0..SLOTS;
begin
  for s: slot_t do
    if tracker[m].slot[s].state = FREE then return s; endif;
  endfor;
  return SLOTS;
end;

procedure clear_offer(m: member_t);
begin
  tracker[m].offer_valid := false;
  undefine tracker[m].offer_slot;
end;

procedure free(m: member_t; s: slot_t);
begin
  if !OFFER_BY_SEQUENCE & tracker[m].slot[s].state = STORED then
    for other: slot_t do
      if tracker[m].slot[other].state = STORED & tracker[m].slot[other].age > tracker[m].slot[s].age then
        tracker[m].slot[other].age := tracker[m].slot[other].age - 1;
      endif;
    endfor;
  endif;
  tracker[m].slot[s].state := FREE;
  undefine tracker[m].slot[s].seq;
  undefine tracker[m].slot[s].age;
end;

-- RETURN HELPERS
function returns_empty(m: member_t): boolean;
begin
  return !returns[m].consumed_first & !returns[m].taken;
end;

-- The slot held for the pick once the returns in flight have arrived
function held_after_returns(m: member_t): 0..SLOTS;
var held: 0..SLOTS;
begin
  held := SLOTS;
  if tracker[m].held_valid then held := tracker[m].held_slot; endif;
  if returns[m].consumed_first then held := SLOTS; endif;
  if returns[m].taken then held := returns[m].taken_slot; endif;
  if returns[m].consumed_after then held := SLOTS; endif;
  return held;
end;

procedure send_consumed(m: member_t);
begin
  if returns[m].taken then
    assert !returns[m].consumed_after "second consume in flight";
    returns[m].consumed_after := true;
  else
    assert !returns[m].consumed_first "second consume in flight";
    returns[m].consumed_first := true;
  endif;
end;

procedure send_taken(m: member_t; s: slot_t);
begin
  assert !returns[m].taken "second take in flight";
  returns[m].taken := true;
  returns[m].taken_slot := s;
end;

-- PICK HELPERS
function has_head(m: member_t): boolean;
begin
  return active[m] & !flushing[m] & head[m].valid;
end;

function matches(m: member_t): boolean;
begin
  return has_head(m) & head[m].seq = expected;
end;

function match_wins(m: member_t): boolean;
begin
  if !matches(m) then return false; endif;
  for other: member_t do
    if other < m & matches(other) then return false; endif;
  endfor;
  return true;
end;

function any_match(): boolean;
begin
  for m: member_t do
    if matches(m) then return true; endif;
  endfor;
  return false;
end;

function all_heads_later(): boolean;
var some: boolean;
begin
  some := false;
  for m: member_t do
    if active[m] & !flushing[m] then
      if !head[m].valid then return false; endif;
      if !later(head[m].seq, expected) then return false; endif;
      some := true;
    endif;
  endfor;
  return some | !LOSS_NEEDS_HEAD;
end;

-- Every held head leads by more than MAX_LEAD, and one is held
function lead_exceeded(): boolean;
var some: boolean;
begin
  some := false;
  for m: member_t do
    if has_head(m) then
      if !later(head[m].seq, expected) | distance(head[m].seq, expected) <= MAX_LEAD then
        return false;
      endif;
      some := true;
    endif;
  endfor;
  return some;
end;

function earliest_head(m: member_t): boolean;
begin
  for other: member_t do
    if has_head(other) & later(head[m].seq, head[other].seq) then return false; endif;
  endfor;
  return true;
end;

function load_due(m: member_t): boolean;
var s: slot_t;
begin
  if !active[m] | flushing[m] | returns[m].taken | !tracker[m].offer_valid then return false; endif;
  if !head[m].valid then return true; endif;
  s := tracker[m].offer_slot;
  return SWAP_UNSTARTED & !head[m].started & later(head[m].seq, tracker[m].slot[s].seq);
end;

-- A member has settled when no return is in flight, its offer is up to date,
-- and the pick has no load or swap left to make on it.
function settled(m: member_t): boolean;
begin
  return returns_empty(m) & offer_current(m) & !load_due(m);
end;

function held_for_pick(m: member_t; s: slot_t): boolean;
begin
  if returns[m].taken then return returns[m].taken_slot = s; endif;
  return tracker[m].held_valid & tracker[m].held_slot = s;
end;

procedure clear_head(m: member_t);
begin
  head[m].valid := false;
  undefine head[m].slot;
  undefine head[m].seq;
  head[m].started := false;
end;

procedure release_head(m: member_t);
begin
  assert !expected_valid | later(expected, head[m].seq) "slot released before its fragment was played";
  send_consumed(m);
  clear_head(m);
end;

procedure output();
begin
  if expected_word = WORDS - 1 then
    expected_word := 0;
    expected := (expected + 1) % SEQ_SPACE;
  else
    expected_word := expected_word + 1;
  endif;
end;

procedure flush_member(m: member_t);
begin
  flushing[m] := true;
  for s: slot_t do
    free(m, s);
  endfor;
  tracker[m].held_valid := false;
  undefine tracker[m].held_slot;
  clear_offer(m);
  clear_head(m);
end;

-- A refused fragment restarts the bundle, which flushes every member
procedure restart();
begin
  bundle_state := STARTUP;
  for m: member_t do
    flush_member(m);
  endfor;
end;

-- MEMBER WRITER
procedure header(m: member_t; f: seq_t);
var s: 0..SLOTS;
begin
  if active[m] & !flushing[m] then
    s := free_slot(m);
    if s = SLOTS then
      restart();
    else
      tracker[m].slot[s].state := RESERVED;
      tracker[m].slot[s].seq := f;
      writer_busy := true;
      writer_member := m;
      writer_slot := s;
    endif;
  endif;
end;

startstate
begin
  next_seq := 0;
  delayed.valid := false;
  undefine delayed.member;
  undefine delayed.seq;
  for m: member_t do
    active[m] := true;
    flushing[m] := false;
    for s: slot_t do
      tracker[m].slot[s].state := FREE;
      undefine tracker[m].slot[s].seq;
      undefine tracker[m].slot[s].age;
    endfor;
    tracker[m].held_valid := false;
    undefine tracker[m].held_slot;
    clear_offer(m);
    returns[m].consumed_first := false;
    returns[m].taken := false;
    undefine returns[m].taken_slot;
    returns[m].consumed_after := false;
    clear_head(m);
  endfor;
  writer_busy := false;
  undefine writer_member;
  undefine writer_slot;
  bundle_state := STARTUP;
  undefine expected;
  expected_word := 0;
  expected_valid := false;
end;

-- SENDER AND NETWORK
ruleset m: member_t do
  rule "fragment arrives"
    !writer_busy & send_allowed()
  ==>
  begin
    header(m, next_seq);
    advance_sender();
  end;

  rule "fragment held back"
    !delayed.valid & send_allowed()
  ==>
  begin
    delayed.valid := true;
    delayed.member := m;
    delayed.seq := next_seq;
    advance_sender();
  end;
end;

rule "held-back fragment arrives"
  delayed.valid & !writer_busy
==>
var m: member_t;
var f: seq_t;
begin
  m := delayed.member;
  f := delayed.seq;
  delayed.valid := false;
  undefine delayed.member;
  undefine delayed.seq;
  header(m, f);
end;

rule "network loses fragment"
  send_allowed()
==>
begin
  advance_sender();
end;

-- A packet whose last flag misses the 17th word releases its slot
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
    -- The flush has cleared the ring, so the packet is dropped as it stands.
  elsif good then
    assert tracker[m].slot[t].state = RESERVED "commit to a slot that is not reserved";
    if !OFFER_BY_SEQUENCE then
      tracker[m].slot[t].age := 0;
      for other: slot_t do
        if tracker[m].slot[other].state = STORED then
          tracker[m].slot[other].age := tracker[m].slot[other].age + 1;
        endif;
      endfor;
    endif;
    tracker[m].slot[t].state := STORED;
  else
    assert tracker[m].slot[t].state = RESERVED "release of a slot that is not reserved";
    free(m, t);
  endif;
  writer_busy := false;
  undefine writer_member;
  undefine writer_slot;
end;
end;

-- TRACKER
ruleset m: member_t do
  rule "tracker updates offer"
    !flushing[m] & !offer_current(m)
  ==>
  var best: 0..SLOTS;
  begin
    best := earliest_eligible(m);
    if best = SLOTS then
      clear_offer(m);
    else
      tracker[m].offer_valid := true;
      tracker[m].offer_slot := best;
    endif;
  end;

  rule "return reaches tracker"
    !returns_empty(m)
  ==>
  var s: slot_t;
  begin
    if returns[m].consumed_first then
      returns[m].consumed_first := false;
      if !flushing[m] then
        assert tracker[m].held_valid "consumed with no slot held";
        assert tracker[m].slot[tracker[m].held_slot].state = STORED "consumed slot is not stored";
        free(m, tracker[m].held_slot);
        tracker[m].held_valid := false;
        undefine tracker[m].held_slot;
      endif;
    else
      s := returns[m].taken_slot;
      returns[m].taken := false;
      undefine returns[m].taken_slot;
      returns[m].consumed_first := returns[m].consumed_after;
      returns[m].consumed_after := false;
      if !flushing[m] then
        assert tracker[m].slot[s].state = STORED "taken slot is not stored";
        tracker[m].held_valid := true;
        tracker[m].held_slot := s;
        clear_offer(m);
      endif;
    endif;
  end;
end;

-- PICK
ruleset m: member_t do
  rule "pick loads offer"
    load_due(m)
  ==>
  var s: slot_t;
  begin
    s := tracker[m].offer_slot;
    assert tracker[m].slot[s].state = STORED "offer names a slot that is not stored";
    assert !(head[m].valid & head[m].slot = s) "offer is the head already";
    if head[m].valid & !SWAP_KEEPS_SLOT then
      release_head(m);
    endif;
    head[m].valid := true;
    head[m].slot := s;
    head[m].seq := tracker[m].slot[s].seq;
    head[m].started := false;
    send_taken(m, s);
  end;

  rule "pick plays head"
    bundle_state = PLAYING & match_wins(m)
  ==>
  begin
    assert tracker[m].slot[head[m].slot].state = STORED "played slot is not stored";
    assert tracker[m].slot[head[m].slot].seq = expected "played slot holds another fragment";
    assert held_for_pick(m, head[m].slot) "played slot is not held for the pick";
    if expected_word = WORDS - 1 then
      output();
      release_head(m);
    else
      output();
      head[m].started := true;
    endif;
  end;

  rule "pick discards stale head"
    expected_valid & has_head(m) & later(expected, head[m].seq)
  ==>
  begin
    release_head(m);
  end;
end;

rule "pick declares loss"
  bundle_state = PLAYING & !any_match() & !lead_exceeded() & all_heads_later()
==>
begin
  for m: member_t do
    if active[m] & !flushing[m] & settled(m) then
      for s: slot_t do
        assert !(tracker[m].slot[s].state = STORED & tracker[m].slot[s].seq = expected)
          "stored fragment declared lost";
      endfor;
    endif;
  endfor;
  output();
end;

-- The wait limit may fall on any number that the far end has sent
rule "wait limit expires"
  bundle_state = PLAYING & !any_match() & !lead_exceeded() & expected != next_seq
==>
begin
  output();
end;

rule "bundle restarts on lead"
  bundle_state = PLAYING & !any_match() & lead_exceeded()
==>
begin
  bundle_state := STARTUP;
end;

ruleset m: member_t do
  rule "bundle starts playing"
    bundle_state = STARTUP & has_head(m) & earliest_head(m) & !(expected_valid & later(expected, head[m].seq))
  ==>
  begin
    expected := head[m].seq;
    expected_word := 0;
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
  expected_word := 0;
  expected_valid := false;
end;

-- CONFIGURATION
ruleset m: member_t do
  rule "member deactivated"
    active[m] & !flushing[m]
  ==>
  begin
    active[m] := false;
    flush_member(m);
  end;

  rule "flush ends"
    flushing[m] & (!FLUSH_DRAINS | (returns_empty(m) & !(writer_busy & writer_member = m)))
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
invariant "every head is stored and unchanged"
  forall m: member_t do
    !head[m].valid |
    (tracker[m].slot[head[m].slot].state = STORED & tracker[m].slot[head[m].slot].seq = head[m].seq)
  end;

invariant "the slot held for the pick, after the returns in flight, is the head"
  forall m: member_t do
    flushing[m] |
    (head[m].valid & held_after_returns(m) = head[m].slot) |
    (!head[m].valid & held_after_returns(m) = SLOTS)
  end;

invariant "an offer names a stored slot"
  forall m: member_t do
    !tracker[m].offer_valid | tracker[m].slot[tracker[m].offer_slot].state = STORED
  end;

invariant "a started head matches the expected number"
  forall m: member_t do
    !(head[m].valid & head[m].started) | (bundle_state = PLAYING & head[m].seq = expected)
  end;

invariant "expected number never passes the far end"
  !expected_valid | !later(expected, next_seq);

liveness "a word can still be played"
  bundle_state = PLAYING & any_match();
