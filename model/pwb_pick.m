-- SIZES
const
  MEMBERS: 2;
  SLOTS: 2;
  SEQ_SPACE: 8;            -- fragment numbers
  WORDS: 2;                -- words per fragment
  WINDOW: 3;
  RETURN_STAGES: 2;        -- taken and consumed back to the trackers
  TAKE_WAIT: 3;            -- cycles the pick ignores its copy after a take
  SWEEP_LIMIT: 2;          -- longest sweep, in cycles
  WAIT_LIMIT: 2;
  IN_TIME: 7;              -- age at which a committed fragment must be in its head

  -- Decisions under test. Each one set to false brings back its counterexample,
  -- except CLEAR_WINS, which still passes because the wait limit clears the stall.
  -- TAKE_WAIT at 2 takes the same slot twice, and IN_TIME at 6 fails the offer rule.
  CLEAR_WINS: true;          -- a stall clear in the same cycle as a stall set wins
  WAIT_COUNTS_CYCLES: true;  -- the wait counter runs in every cycle, not only in pick cycles
  REPLACE_UNSTARTED: true;   -- an earlier candidate replaces an unstarted head
  SWAP_IN_PICK: true;        -- the swap is barred only for a head that matches in the pick

type
  member_t: 0..MEMBERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ_SPACE-1;
  word_t: 0..WORDS-1;
  age_t: 0..IN_TIME;

  -- Arrivals: next_seq committed on a member, next_seq held back in the
  -- network for a member, the held-back fragment committed, next_seq lost,
  -- or nothing.
  arrival_t: 0..2*MEMBERS+2;

  slot_entry_t: record
    committed: boolean;    -- free otherwise, the model has no reservation
    seq: seq_t;
  end;

  tracker_t: record
    slot: array[slot_t] of slot_entry_t;
    held_valid: boolean;   -- slot that the pick holds, as far as taken has told
    held_slot: slot_t;
    offer_valid: boolean;
    offer_slot: slot_t;
    offer_seq: seq_t;
    sweep: 0..SWEEP_LIMIT; -- cycles left at most, 0 when idle
  end;

  return_t: record
    taken: boolean;
    taken_slot: slot_t;
    consumed: boolean;
    consumed_slot: slot_t; -- ghost, the tracker frees its held slot
  end;

  offer_copy_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
  end;

  head_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    started: boolean;
  end;

  delayed_t: record
    valid: boolean;
    member: member_t;
    seq: seq_t;
  end;

  -- One committed fragment at a time is watched from its commit until its slot
  -- is freed. Every fragment is watched on some path, and one age counter keeps
  -- the state space far smaller than one for each slot.
  watch_t: record
    valid: boolean;
    member: member_t;
    slot: slot_t;
    age: age_t;
  end;

  bundle_state_t: enum { STARTUP, PLAYING };

var
  next_seq: seq_t;
  delayed: delayed_t;
  watch: watch_t;          -- ghost
  tracker: array[member_t] of tracker_t;
  returns: array[0..RETURN_STAGES-1] of array[member_t] of return_t;

  offer_copy: array[member_t] of offer_copy_t;   -- the tracker's offer one cycle late
  head: array[member_t] of head_t;
  take_wait: array[member_t] of 0..TAKE_WAIT;

  bundle_state: bundle_state_t;
  expected_seq: seq_t;
  expected_word: word_t;
  stalled: boolean;
  wait_count: 0..WAIT_LIMIT;
  scheduled: boolean;

-- SERIAL ORDER
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function later(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_SPACE / 2;
end;

function bit(value: 0..3; m: member_t): boolean;
begin
  if m = 0 then return value % 2 = 1; else return value / 2 = 1; endif;
end;

-- ENVIRONMENT BOUND
function live(s: seq_t): boolean;
begin
  return distance(next_seq, s) <= WINDOW - 1;
end;

function send_allowed(): boolean;
begin
  for m: member_t do
    for s: slot_t do
      if tracker[m].slot[s].committed then
        if !live(tracker[m].slot[s].seq) then return false; endif;
      endif;
    endfor;
    if head[m].valid then
      if !live(head[m].seq) then return false; endif;
    endif;
  endfor;
  if delayed.valid then
    if !live(delayed.seq) then return false; endif;
  endif;
  if bundle_state = PLAYING then
    if !live(expected_seq) then return false; endif;
  endif;
  return true;
end;

-- TRACKER
function eligible(m: member_t; s: slot_t): boolean;
begin
  return tracker[m].slot[s].committed & !(tracker[m].held_valid & tracker[m].held_slot = s);
end;

procedure clear_offer(var t: tracker_t);
begin
  t.offer_valid := false;
  undefine t.offer_slot;
  undefine t.offer_seq;
end;

procedure sweep_end(m: member_t);
begin
  clear_offer(tracker[m]);
  for s: slot_t do
    if eligible(m, s) then
      if !tracker[m].offer_valid | later(tracker[m].offer_seq, tracker[m].slot[s].seq) then
        tracker[m].offer_valid := true;
        tracker[m].offer_slot := s;
        tracker[m].offer_seq := tracker[m].slot[s].seq;
      endif;
    endif;
  endfor;
  tracker[m].sweep := 0;
end;

procedure clear_watch();
begin
  watch.valid := false;
  undefine watch.member;
  undefine watch.slot;
  undefine watch.age;
end;

function free_slot(m: member_t): 0..SLOTS;
begin
  for s: slot_t do
    if !tracker[m].slot[s].committed then return s; endif;
  endfor;
  return SLOTS;
end;

-- A full ring refuses the fragment, which is then lost like one lost in the network
procedure commit(m: member_t; f: seq_t; watched: boolean);
var s: 0..SLOTS;
begin
  s := free_slot(m);
  if s != SLOTS then
    tracker[m].slot[s].committed := true;
    tracker[m].slot[s].seq := f;
    if watched then
      watch.valid := true;
      watch.member := m;
      watch.slot := s;
      watch.age := 0;
    endif;
    if tracker[m].sweep = 0 then
      if !tracker[m].offer_valid | later(tracker[m].offer_seq, f) then
        tracker[m].offer_valid := true;
        tracker[m].offer_slot := s;
        tracker[m].offer_seq := f;
      endif;
    endif;
  endif;
end;

function watch_allowed(arrival: arrival_t): boolean;
begin
  if watch.valid then return false; endif;
  if arrival < MEMBERS then return free_slot(arrival) != SLOTS; endif;
  if arrival = 2*MEMBERS & delayed.valid then return free_slot(delayed.member) != SLOTS; endif;
  return false;
end;

-- Serial order does not change when every number moves by the same amount, so
-- each state is stored with next_seq at 0. This divides the states by SEQ_SPACE.
function shifted(s: seq_t): seq_t;
begin
  return distance(s, next_seq);
end;

procedure rotate();
begin
  if delayed.valid then delayed.seq := shifted(delayed.seq); endif;
  for m: member_t do
    for s: slot_t do
      if tracker[m].slot[s].committed then
        tracker[m].slot[s].seq := shifted(tracker[m].slot[s].seq);
      endif;
    endfor;
    if tracker[m].offer_valid then tracker[m].offer_seq := shifted(tracker[m].offer_seq); endif;
    if offer_copy[m].valid then offer_copy[m].seq := shifted(offer_copy[m].seq); endif;
    if head[m].valid then head[m].seq := shifted(head[m].seq); endif;
  endfor;
  if bundle_state = PLAYING then expected_seq := shifted(expected_seq); endif;
  next_seq := 0;
end;

-- PICK
procedure advance_expected();
begin
  if expected_word = WORDS - 1 then
    expected_word := 0;
    expected_seq := (expected_seq + 1) % SEQ_SPACE;
  else
    expected_word := expected_word + 1;
  endif;
end;

procedure clear_return(var r: return_t);
begin
  r.taken := false;
  undefine r.taken_slot;
  r.consumed := false;
  undefine r.consumed_slot;
end;

procedure load_copy(var c: offer_copy_t; t: tracker_t);
begin
  c.valid := t.offer_valid;
  if t.offer_valid then
    c.slot := t.offer_slot;
    c.seq := t.offer_seq;
  else
    undefine c.slot;
    undefine c.seq;
  endif;
end;

procedure clear_head(var h: head_t);
begin
  h.valid := false;
  undefine h.slot;
  undefine h.seq;
  h.started := false;
end;

function slot_in_flight(m: member_t; s: slot_t): boolean;
begin
  for i := 0 to RETURN_STAGES - 1 do
    if returns[i][m].taken then
      if returns[i][m].taken_slot = s then return true; endif;
    endif;
    if returns[i][m].consumed then
      if returns[i][m].consumed_slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- A loss by later heads may not fall on a fragment that a tracker has held for
-- IN_TIME cycles. Losses by the wait limit are allowed by the rule.
function stored_in_time(f: seq_t): boolean;
begin
  return watch.valid & watch.age = IN_TIME & tracker[watch.member].slot[watch.slot].seq = f;
end;

startstate
begin
  next_seq := 0;
  delayed.valid := false;
  undefine delayed.member;
  undefine delayed.seq;
  clear_watch();
  for m: member_t do
    for s: slot_t do
      tracker[m].slot[s].committed := false;
      undefine tracker[m].slot[s].seq;
    endfor;
    tracker[m].held_valid := false;
    undefine tracker[m].held_slot;
    clear_offer(tracker[m]);
    tracker[m].sweep := 0;
    for i := 0 to RETURN_STAGES - 1 do
      clear_return(returns[i][m]);
    endfor;
    load_copy(offer_copy[m], tracker[m]);
    clear_head(head[m]);
    take_wait[m] := 0;
  endfor;
  bundle_state := STARTUP;
  undefine expected_seq;
  undefine expected_word;
  stalled := false;
  wait_count := 0;
  scheduled := false;
end;

-- ONE CLOCK CYCLE
-- Inputs: the framer's ready, one arrival, the playout delay running out, and
-- which trackers end their sweep early in this cycle. Inputs that cannot change
-- the next state are held at false, so that no successor is generated twice.
ruleset ready: boolean; arrival: arrival_t; delay_done: boolean; sweep_done: 0..3; watched: boolean do
  rule "clock"
    (!watched | watch_allowed(arrival)) &
    (arrival = 2*MEMBERS | arrival = 2*MEMBERS+2 | send_allowed()) &
    (arrival < MEMBERS | arrival >= 2*MEMBERS | !delayed.valid) &
    (arrival != 2*MEMBERS | delayed.valid) &
    (!delay_done | bundle_state = STARTUP) &
    (!ready | ((bundle_state = PLAYING | delay_done) & !stalled)) &
    (forall m: member_t do
       !bit(sweep_done, m) | (tracker[m].sweep > 1 & !returns[RETURN_STAGES - 1][m].taken)
     end)
  ==>
  var in_pick: boolean;
  var hit: array[member_t] of boolean;
  var stale: array[member_t] of boolean;
  var consume: array[member_t] of boolean;
  var take: array[member_t] of boolean;
  var winner: 0..MEMBERS;
  var all_later: boolean;
  var any_stale: boolean;
  var stall_set: boolean;
  var stall_clear: boolean;
  var advance: boolean;
  var swap: boolean;
  var new_return: array[member_t] of return_t;
  begin
    -- PICK, ON THE HEADS AS REGISTERED
    in_pick := bundle_state = PLAYING & scheduled;
    winner := MEMBERS;
    all_later := true;
    any_stale := false;
    for m: member_t do
      hit[m] := in_pick & head[m].valid & head[m].seq = expected_seq;
      stale[m] := in_pick & head[m].valid & later(expected_seq, head[m].seq);
      if in_pick & !(head[m].valid & later(head[m].seq, expected_seq)) then all_later := false; endif;
      if stale[m] then any_stale := true; endif;
      if winner = MEMBERS & hit[m] then winner := m; endif;
      consume[m] := stale[m];
    endfor;

    stall_set := false;
    advance := false;
    if in_pick then
      if winner != MEMBERS then
        assert tracker[winner].slot[head[winner].slot].committed "played slot is free";
        assert tracker[winner].slot[head[winner].slot].seq = expected_seq "played slot holds another fragment";
        if expected_word = WORDS - 1 then consume[winner] := true; endif;
        advance := true;
      elsif all_later then
        assert !stored_in_time(expected_seq) "fragment stored in time declared lost";
        advance := true;
      elsif wait_count = WAIT_LIMIT & later(next_seq, expected_seq) then
        advance := true;
      else
        stall_set := !any_stale;
      endif;
    endif;

    -- HEAD LOADS
    -- A consumed or empty head takes the copy. An unstarted head is swapped for
    -- an earlier copy unless it matches in this pick.
    stall_clear := false;
    for m: member_t do
      swap := REPLACE_UNSTARTED & head[m].valid & !head[m].started &
              (SWAP_IN_PICK & !hit[m] | !in_pick) &
              offer_copy[m].valid & later(head[m].seq, offer_copy[m].seq);
      take[m] := offer_copy[m].valid & take_wait[m] = 0 & (!head[m].valid | consume[m] | swap);
      clear_return(new_return[m]);
      if consume[m] then
        new_return[m].consumed := true;
        new_return[m].consumed_slot := head[m].slot;
      endif;

      if take[m] then
        assert !slot_in_flight(m, offer_copy[m].slot) "copy taken again before the tracker has seen it";
        assert !(tracker[m].held_valid & tracker[m].held_slot = offer_copy[m].slot) "copy taken again after the tracker has seen it";
        assert !(head[m].valid & head[m].slot = offer_copy[m].slot) "copy is the head already";
        assert tracker[m].slot[offer_copy[m].slot].committed "copy is a free slot";
        new_return[m].taken := true;
        new_return[m].taken_slot := offer_copy[m].slot;
        head[m].valid := true;
        head[m].slot := offer_copy[m].slot;
        head[m].seq := offer_copy[m].seq;
        head[m].started := false;
        take_wait[m] := TAKE_WAIT;
        stall_clear := true;
      else
        if take_wait[m] > 0 then take_wait[m] := take_wait[m] - 1; endif;
        if consume[m] then
          clear_head(head[m]);
        elsif winner = m then
          head[m].started := true;
        endif;
      endif;

      -- The copy takes the offer as registered, before this cycle's returns and commits
      load_copy(offer_copy[m], tracker[m]);
    endfor;

    -- EXPECTED NUMBER AND WAIT
    if advance then
      advance_expected();
      wait_count := 0;
      stall_clear := true;
    elsif bundle_state = PLAYING & wait_count < WAIT_LIMIT &
          (wait_count > 0 | in_pick) &
          (WAIT_COUNTS_CYCLES | in_pick) then
      wait_count := wait_count + 1;
    endif;
    if wait_count = WAIT_LIMIT then stall_clear := true; endif;

    -- START-UP
    if bundle_state = STARTUP & delay_done then
      for m: member_t do
        if head[m].valid & bundle_state = STARTUP then
          if !head[1 - m].valid | !later(head[m].seq, head[1 - m].seq) then
            bundle_state := PLAYING;
            expected_seq := head[m].seq;
            expected_word := 0;
          endif;
        endif;
      endfor;
    endif;

    -- STALL AND SCHEDULE
    scheduled := bundle_state = PLAYING & !stalled & ready;
    if stall_set & stall_clear then
      stalled := !CLEAR_WINS;
    elsif stall_set then
      stalled := true;
    elsif stall_clear then
      stalled := false;
    endif;

    -- RETURNS REACH THE TRACKERS
    for m: member_t do
      if returns[RETURN_STAGES - 1][m].consumed then
        assert tracker[m].held_valid "consumed with no slot held";
        assert tracker[m].held_slot = returns[RETURN_STAGES - 1][m].consumed_slot "consumed slot is not the held one";
        if watch.valid & watch.member = m & watch.slot = tracker[m].held_slot then clear_watch(); endif;
        tracker[m].slot[tracker[m].held_slot].committed := false;
        undefine tracker[m].slot[tracker[m].held_slot].seq;
        tracker[m].held_valid := false;
        undefine tracker[m].held_slot;
      endif;
      if returns[RETURN_STAGES - 1][m].taken then
        tracker[m].held_valid := true;
        tracker[m].held_slot := returns[RETURN_STAGES - 1][m].taken_slot;
        clear_offer(tracker[m]);
        tracker[m].sweep := SWEEP_LIMIT;
      elsif tracker[m].sweep > 0 then
        if bit(sweep_done, m) | tracker[m].sweep = 1 then
          sweep_end(m);
        else
          tracker[m].sweep := tracker[m].sweep - 1;
        endif;
      endif;
    endfor;
    for i := RETURN_STAGES - 1 to 1 by -1 do
      returns[i] := returns[i - 1];
    endfor;
    returns[0] := new_return;

    -- AGE OF THE WATCHED FRAGMENT
    if watch.valid & watch.age < IN_TIME then
      watch.age := watch.age + 1;
    endif;

    -- ARRIVALS
    if arrival < MEMBERS then
      commit(arrival, next_seq, watched);
      next_seq := (next_seq + 1) % SEQ_SPACE;
    elsif arrival < 2*MEMBERS then
      delayed.valid := true;
      delayed.member := arrival - MEMBERS;
      delayed.seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_SPACE;
    elsif arrival = 2*MEMBERS then
      commit(delayed.member, delayed.seq, watched);
      delayed.valid := false;
      undefine delayed.member;
      undefine delayed.seq;
    elsif arrival = 2*MEMBERS+1 then
      next_seq := (next_seq + 1) % SEQ_SPACE;
    endif;
    rotate();
  end;
end;

-- OWNERSHIP
invariant "a held head is committed and unchanged"
  forall m: member_t do
    !head[m].valid |
    (tracker[m].slot[head[m].slot].committed & tracker[m].slot[head[m].slot].seq = head[m].seq)
  end;

invariant "the copy is committed and unchanged"
  forall m: member_t do
    !offer_copy[m].valid |
    (tracker[m].slot[offer_copy[m].slot].committed &
     tracker[m].slot[offer_copy[m].slot].seq = offer_copy[m].seq)
  end;

invariant "an offer is committed and not held"
  forall m: member_t do
    !tracker[m].offer_valid |
    (tracker[m].slot[tracker[m].offer_slot].committed &
     tracker[m].slot[tracker[m].offer_slot].seq = tracker[m].offer_seq &
     !(tracker[m].held_valid & tracker[m].held_slot = tracker[m].offer_slot))
  end;

-- THE OFFER RULE
invariant "an earlier fragment stored in time has replaced an unstarted head"
  !(watch.valid & watch.age = IN_TIME &
    head[watch.member].valid & !head[watch.member].started &
    head[watch.member].slot != watch.slot &
    later(head[watch.member].seq, tracker[watch.member].slot[watch.slot].seq) &
    (bundle_state = STARTUP | !later(expected_seq, tracker[watch.member].slot[watch.slot].seq)));

invariant "a started head matches the expected number"
  forall m: member_t do
    !(head[m].valid & head[m].started) | head[m].seq = expected_seq
  end;

liveness "a stored word can still be played"
  bundle_state = PLAYING & scheduled &
  exists m: member_t do head[m].valid & head[m].seq = expected_seq end;
