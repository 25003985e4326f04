-- SIZES
const
  MEMBERS: 2;
  WINDOW: 4;               -- widest spread of live sequence numbers
  SLOTS: WINDOW;           -- a ring never fills
  DELAY: 2;                -- longest time on a path, in originals of the near end
  COPY_INTERVAL: 2;        -- K
  LOP_TIME: 2;             -- T, in originals of the near end
  RESTORE_COUNT: 2;        -- fitting headers in a row
  RESTORE_BOUND: 6;        -- original after settling that finds all healthy members restored

  -- Rejected rules. Setting one to false reproduces its counterexample.
  ROTATION_NEEDS_FAR_RX: true;   -- the striper uses a member only while far_rx is set

-- Sequence numbers are held as ages: the number of originals that the near
-- end has sent since. The next number to send has age 0, and later means
-- younger.
type
  member_t: 0..MEMBERS-1;
  age_t: 0..WINDOW;
  sent_age_t: 1..WINDOW;
  last_age_t: 1..WINDOW+1;
  quiet_t: 0..LOP_TIME;
  run_t: 0..RESTORE_COUNT-1;
  originals_t: 0..COPY_INTERVAL;
  ring_count_t: 0..SLOTS;

  data_packet_t: record         -- near to far, bit 15 not modelled
    valid: boolean;
    age: age_t;
    copy: boolean;              -- header bit 14
  end;

  control_packet_t: record      -- far to near
    valid: boolean;
    rx: boolean;                -- header bit 15
  end;

  receiver_t: record
    service: boolean;
    timer: boolean;             -- running
    run: run_t;
    copy: boolean;              -- last accepted header was a copy
    far_rx: boolean;
  end;

  end_t: array[member_t] of receiver_t;

  striper_t: record
    last: member_t;
    originals: originals_t;     -- since the last periodic copy
    notify: array[member_t] of boolean;
  end;

  ring_t: record
    count: ring_count_t;
    age: array[0..SLOTS-1] of age_t;   -- earliest first
  end;

  bundle_state_t: enum { STARTUP, PLAYING };
  path_t: enum { UP, DOWN, BACK };      -- each path fails at most once

  -- ghost: how an original left the near end
  sent_t: enum { SENT_WORKING, SENT_FAILED, SENT_FAILED_TOLD };

var
  -- PATHS
  forward_path: array[member_t] of path_t;    -- near to far
  backward_path: array[member_t] of path_t;   -- far to near
  settled: boolean;                       -- paths no longer change
  unrestored: 0..RESTORE_BOUND;           -- originals since settling, until restored

  -- NEAR END
  striper: striper_t;
  near: end_t;                            -- timer, run and copy bit not used

  -- FAR END
  far: end_t;                             -- far_rx not used
  ring: array[member_t] of ring_t;
  far_state: bundle_state_t;
  expected: age_t;                        -- defined while playing

  -- NETWORK
  data_wire: array[member_t] of data_packet_t;
  control_wire: array[member_t] of control_packet_t;
  quiet: array[member_t] of quiet_t;      -- near originals since the last header reached far

  -- OUTPUT CHECK
  last_out: last_age_t;
  last_out_valid: boolean;
  sent_as: array[sent_age_t] of sent_t;   -- defined from sending until played or lost

-- PATHS
function forward(m: member_t): boolean;
begin
  return forward_path[m] != DOWN;
end;

function backward(m: member_t): boolean;
begin
  return backward_path[m] != DOWN;
end;

-- ROTATION AND COPIES
function qualifies(side: end_t; m: member_t): boolean;
begin
  return side[m].service & (side[m].far_rx | !ROTATION_NEEDS_FAR_RX);
end;

function fallback(side: end_t): boolean;
begin
  for m: member_t do
    if qualifies(side, m) then return false; endif;
  endfor;
  return true;
end;

function in_rotation(side: end_t; m: member_t): boolean;
begin
  return qualifies(side, m) | fallback(side);
end;

function copy_member(side: end_t; m: member_t): boolean;
begin
  return !fallback(side) & !qualifies(side, m);
end;

function next_member(): member_t;
var m: member_t;
begin
  for i := 1 to MEMBERS do
    m := (striper.last + i) % MEMBERS;
    if in_rotation(near, m) then return m; endif;
  endfor;
  error "rotation is empty";
  return striper.last;
end;

function periodic(): boolean;
begin
  return !fallback(near) & striper.originals + 1 >= COPY_INTERVAL;
end;

function copy_target(original: member_t; m: member_t): boolean;
begin
  return m != original & ((periodic() & copy_member(near, m)) | striper.notify[m]);
end;

-- A notification is due when a member becomes a copy member or its bit 15
-- changes. Rules that change the near end's state call this with the old one.
procedure notice(before: end_t);
begin
  for m: member_t do
    if (copy_member(near, m) & !copy_member(before, m)) | near[m].service != before[m].service then
      striper.notify[m] := true;
    endif;
  endfor;
end;

-- REALIGNER FUNCTIONS
function active(m: member_t): boolean;
begin
  return ring[m].count > 0 | (far[m].service & !far[m].copy);
end;

function any_active(): boolean;
begin
  for m: member_t do
    if active(m) then return true; endif;
  endfor;
  return false;
end;

function all_heads_later(): boolean;
begin
  for m: member_t do
    if active(m) then
      if ring[m].count = 0 then return false; endif;
      if ring[m].age[0] >= expected then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Every path that delivers has a delay that the playout delay and the least
-- lead cover, so an original in flight reaches its ring before the realigner
-- needs it. The realigner may not pass such a number.
function in_flight(a: age_t): boolean;
begin
  for m: member_t do
    if data_wire[m].valid & !data_wire[m].copy & data_wire[m].age = a then return true; endif;
  endfor;
  return false;
end;

function earlier_in_flight(a: age_t): boolean;
begin
  for m: member_t do
    if data_wire[m].valid & !data_wire[m].copy & data_wire[m].age > a then return true; endif;
  endfor;
  return false;
end;

function originals_in_flight(): boolean;
begin
  for m: member_t do
    if data_wire[m].valid & !data_wire[m].copy then return true; endif;
  endfor;
  return false;
end;

function any_stored(): boolean;
begin
  for m: member_t do
    if ring[m].count > 0 then return true; endif;
  endfor;
  return false;
end;

function earliest_stored(): age_t;
var first: age_t;
begin
  first := 0;
  for m: member_t do
    if ring[m].count > 0 & ring[m].age[0] > first then first := ring[m].age[0]; endif;
  endfor;
  return first;
end;

function loss_due(): boolean;
begin
  return any_active() & all_heads_later() & !in_flight(expected);
end;

function pick_can_move(): boolean;
begin
  if far_state != PLAYING then return false; endif;
  for m: member_t do
    if ring[m].count > 0 then
      if ring[m].age[0] >= expected then return true; endif;
    endif;
  endfor;
  return loss_due();
end;

procedure store(m: member_t; a: age_t);
var i: ring_count_t;
begin
  i := ring[m].count;
  while i > 0 & ring[m].age[i - 1] < a do
    ring[m].age[i] := ring[m].age[i - 1];
    i := i - 1;
  endwhile;
  ring[m].age[i] := a;
  ring[m].count := ring[m].count + 1;
end;

procedure drop_head(m: member_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < ring[m].count then ring[m].age[i] := ring[m].age[i + 1]; endif;
  endfor;
  undefine ring[m].age[ring[m].count - 1];
  ring[m].count := ring[m].count - 1;
end;

procedure output(a: last_age_t; lost: boolean);
begin
  assert !isundefined(sent_as[a]) "word played twice";
  assert !last_out_valid | a < last_out "words out of order";
  if lost then
    assert sent_as[a] != SENT_WORKING "word sent on a working path is lost";
    assert sent_as[a] != SENT_FAILED_TOLD "word sent after the far end's removal was known is lost";
  endif;
  undefine sent_as[a];
  last_out := a;
  last_out_valid := true;
end;

-- Words between the last one played and a new expected number are never
-- played, so they are checked as losses.
procedure pass_to(a: age_t);
begin
  if last_out_valid then
    while last_out - 1 > a do
      output(last_out - 1, true);
    endwhile;
  endif;
end;

-- The far realigner runs every cycle, so its steps come ahead of every
-- other event.
function far_step_due(): boolean;
begin
  if far_state = PLAYING then
    return pick_can_move() | !any_active();
  endif;
  return (any_stored() & !earlier_in_flight(earliest_stored())) |
         (last_out_valid & last_out > 1 & !any_stored() & !originals_in_flight());
end;

-- A timer that has counted T units expires before the next one ends.
function far_expiry_due(m: member_t): boolean;
begin
  return far[m].timer & quiet[m] = LOP_TIME & !data_wire[m].valid;
end;

-- ENVIRONMENT BOUND
-- Live numbers stay within WINDOW of the next one to send. This stands for
-- the 16-bit space, whose wrap is assumed away. The last word played is one
-- older than the expected number.
function send_allowed(): boolean;
begin
  for m: member_t do
    if data_wire[m].valid & data_wire[m].age >= WINDOW then return false; endif;
    for i := 0 to SLOTS - 1 do
      if i < ring[m].count then
        if ring[m].age[i] >= WINDOW then return false; endif;
      endif;
    endfor;
  endfor;
  if far_state = PLAYING & expected >= WINDOW then return false; endif;
  if last_out_valid & last_out > WINDOW then return false; endif;
  return true;
end;

-- A packet for a working path waits until the path holds nothing, so each
-- path delivers in order, and no packet stays on a path for longer than
-- DELAY originals. A packet for a failed path is dropped at once.
function burst_ready(): boolean;
var r: member_t;
begin
  for m: member_t do
    if data_wire[m].valid & data_wire[m].age >= DELAY then return false; endif;
    if far_expiry_due(m) then return false; endif;
  endfor;
  r := next_member();
  for m: member_t do
    if (m = r | copy_target(r, m)) & forward(m) & data_wire[m].valid then return false; endif;
  endfor;
  return true;
end;

procedure age_all();
begin
  for m: member_t do
    if data_wire[m].valid then data_wire[m].age := data_wire[m].age + 1; endif;
    for i := 0 to SLOTS - 1 do
      if i < ring[m].count then ring[m].age[i] := ring[m].age[i] + 1; endif;
    endfor;
    if far[m].timer & quiet[m] < LOP_TIME then quiet[m] := quiet[m] + 1; endif;
  endfor;
  if far_state = PLAYING then expected := expected + 1; endif;
  if last_out_valid then last_out := last_out + 1; endif;
  assert !last_out_valid | isundefined(sent_as[WINDOW]) "a word outlives the window";
  for a := WINDOW to 2 by -1 do
    if isundefined(sent_as[a - 1]) then
      undefine sent_as[a];
    else
      sent_as[a] := sent_as[a - 1];
    endif;
  endfor;
  undefine sent_as[1];
end;

procedure send(m: member_t; copy: boolean);
begin
  data_wire[m].valid := true;
  data_wire[m].age := 1;
  data_wire[m].copy := copy;
end;

function healthy(m: member_t): boolean;
begin
  return forward(m) & backward(m);
end;

function restored(m: member_t): boolean;
begin
  return qualifies(near, m) & far[m].service;
end;

function all_restored(): boolean;
begin
  for m: member_t do
    if healthy(m) & !restored(m) then return false; endif;
  endfor;
  return true;
end;

function some_healthy(): boolean;
begin
  for m: member_t do
    if healthy(m) then return true; endif;
  endfor;
  return false;
end;

-- Once the paths have settled, the far end reports a change of its bit 15
-- before the near end's next original, so that restoration is counted in
-- originals of the near end alone.
function report_due(): boolean;
begin
  for m: member_t do
    if control_wire[m].valid then return true; endif;
    if backward(m) & (!near[m].service | near[m].far_rx != far[m].service) then return true; endif;
  endfor;
  return false;
end;

startstate
begin
  for m: member_t do
    forward_path[m] := UP;
    backward_path[m] := UP;
    far[m].service := false;
    far[m].timer := false;
    far[m].run := 0;
    far[m].copy := false;
    far[m].far_rx := false;
    near[m] := far[m];
    undefine far[m].far_rx;
    undefine near[m].timer;
    undefine near[m].run;
    undefine near[m].copy;
    striper.notify[m] := false;
    data_wire[m].valid := false;
    undefine data_wire[m].age;
    undefine data_wire[m].copy;
    control_wire[m].valid := false;
    undefine control_wire[m].rx;
    quiet[m] := 0;
    ring[m].count := 0;
    undefine ring[m].age;
  endfor;
  settled := false;
  unrestored := 0;
  striper.last := MEMBERS - 1;
  striper.originals := 0;
  far_state := STARTUP;
  undefine expected;
  undefine last_out;
  last_out_valid := false;
  undefine sent_as;
end;

-- PATHS
ruleset m: member_t do
  rule "forward path fails"
    !settled & forward_path[m] = UP & !far_step_due()
  ==>
  begin
    forward_path[m] := DOWN;
  end;

  rule "forward path recovers"
    !settled & forward_path[m] = DOWN & !far_step_due()
  ==>
  begin
    forward_path[m] := BACK;
  end;

  rule "backward path fails"
    !settled & backward_path[m] = UP & !far_step_due()
  ==>
  begin
    backward_path[m] := DOWN;
  end;

  rule "backward path recovers"
    !settled & backward_path[m] = DOWN & !far_step_due()
  ==>
  begin
    backward_path[m] := BACK;
  end;
end;

rule "paths settle"
  !settled & !far_step_due()
==>
begin
  settled := true;
end;

-- NEAR STRIPER
-- Packets already on a path when it fails are still delivered.
rule "near sends burst"
  send_allowed() & !(settled & report_due()) & !far_step_due() & burst_ready()
==>
var r: member_t;
var copies: array[member_t] of boolean;
begin
  r := next_member();
  for m: member_t do
    copies[m] := copy_target(r, m);
  endfor;

  age_all();
  if forward(r) then
    sent_as[1] := SENT_WORKING;
    send(r, false);
  elsif near[r].far_rx | fallback(near) then
    sent_as[1] := SENT_FAILED;
  else
    sent_as[1] := SENT_FAILED_TOLD;
  endif;
  striper.notify[r] := false;

  for m: member_t do
    if copies[m] then
      if forward(m) then send(m, true); endif;
      striper.notify[m] := false;
    endif;
  endfor;

  -- The count is cleared once every healthy member is restored, which then
  -- holds, since a working path never loses its member.
  if settled & all_restored() then
    unrestored := 0;
  elsif settled then
    assert unrestored + 1 < RESTORE_BOUND | !fallback(near) | !some_healthy() "rotation stays empty while a member is healthy";
    assert unrestored + 1 < RESTORE_BOUND "healthy member is not restored";
    unrestored := unrestored + 1;
  endif;

  if periodic() then
    striper.originals := 0;
  elsif striper.originals < COPY_INTERVAL then
    striper.originals := striper.originals + 1;
  endif;
  striper.last := r;
end;

-- FAR STRIPER
-- Every member carries a header of the far end at least every K originals,
-- as an original in the rotation or as a copy, so only the bit 15 that each
-- header takes along is modelled. A header that would change nothing at the
-- near end is left out.
ruleset m: member_t do
  rule "far sends header"
    backward(m) & !control_wire[m].valid & (!near[m].service | near[m].far_rx != far[m].service) & !far_step_due()
  ==>
  begin
    control_wire[m].valid := true;
    control_wire[m].rx := far[m].service;
  end;
end;

-- FAR WRITER
ruleset m: member_t do
  rule "far takes header"
    data_wire[m].valid & !far_step_due()
  ==>
  var packet: data_packet_t;
  var was_in_service: boolean;
  var late: boolean;
  begin
    packet := data_wire[m];
    data_wire[m].valid := false;
    undefine data_wire[m].age;
    undefine data_wire[m].copy;
    quiet[m] := 0;
    was_in_service := far[m].service;

    -- An original fits when it is not late. A copy trails its original,
    -- which may already have been played when the copy arrives, but its path
    -- fits all the same, so a copy always fits.
    late := far_state = PLAYING & !packet.copy & packet.age > expected;
    far[m].timer := true;
    far[m].copy := packet.copy;
    if far_state = STARTUP then
      far[m].service := true;
      far[m].run := 0;
    elsif !far[m].service then
      if late then
        far[m].run := 0;
      elsif far[m].run + 1 >= RESTORE_COUNT then
        far[m].service := true;
        far[m].run := 0;
      else
        far[m].run := far[m].run + 1;
      endif;
    endif;

    -- Payload, with the service state from before the header
    if !packet.copy then
      if late then
        if was_in_service then
          far[m].service := false;
          far[m].run := 0;
        endif;
      else
        store(m, packet.age);
      endif;
    endif;

    -- Out of service the copy bit no longer decides standby, so it is
    -- cleared to keep equal states equal.
    if !far[m].service then far[m].copy := false; endif;
  end;

  rule "far timer expires"
    far_expiry_due(m) & !far_step_due()
  ==>
  begin
    far[m].timer := false;
    far[m].service := false;
    far[m].run := 0;
    far[m].copy := false;
    quiet[m] := 0;
  end;
end;

-- NEAR WRITER
-- The far to near payload and the near realigner are not modelled, so every
-- header that reaches the near end restores its member at once. The timer
-- runs while the member is in service, and it may expire whenever the path
-- has failed and holds nothing.
ruleset m: member_t do
  rule "near takes header"
    control_wire[m].valid & !far_step_due()
  ==>
  var before: end_t;
  begin
    before := near;
    near[m].far_rx := control_wire[m].rx;
    near[m].service := true;
    control_wire[m].valid := false;
    undefine control_wire[m].rx;
    notice(before);
  end;

  rule "near timer expires"
    near[m].service & !backward(m) & !control_wire[m].valid & !far_step_due()
  ==>
  var before: end_t;
  begin
    before := near;
    near[m].service := false;
    near[m].far_rx := false;            -- read again before it is used
    notice(before);
  end;
end;

-- FAR REALIGNER
ruleset m: member_t do
  rule "far plays word"
    far_state = PLAYING & ring[m].count > 0 & ring[m].age[0] = expected
  ==>
  begin
    output(expected, false);
    drop_head(m);
    expected := expected - 1;
  end;

  -- Every path that delivers fits, so no stored fragment may turn stale.
  rule "far discards stale fragment"
    far_state = PLAYING & ring[m].count > 0 & ring[m].age[0] > expected
  ==>
  begin
    error "stored fragment discarded as stale";
    drop_head(m);
  end;
end;

rule "far declares word lost"
  far_state = PLAYING & loss_due()
==>
begin
  output(expected, true);
  expected := expected - 1;
end;

rule "far returns to start-up"
  far_state = PLAYING & !any_active()
==>
begin
  far_state := STARTUP;
  undefine expected;
end;

-- The playout delay covers the difference in delay between working paths.
rule "far starts playing"
  far_state = STARTUP & any_stored() & !earlier_in_flight(earliest_stored())
==>
var first: age_t;
begin
  first := earliest_stored();
  assert !last_out_valid | first < last_out "words out of order";
  pass_to(first);

  -- Words sent before the first start are not checked.
  if !last_out_valid then
    for a: sent_age_t do
      if a > first then undefine sent_as[a]; endif;
    endfor;
  endif;
  far_state := PLAYING;
  expected := first;
end;

-- With nothing stored or in flight, every number sent since the last word
-- played went out on a failed path. The far end's floor moves past them, so
-- that the window does not stop the near end for good.
rule "far start-up passes lost words"
  far_state = STARTUP & last_out_valid & last_out > 1 & !any_stored() & !originals_in_flight()
==>
begin
  pass_to(0);
end;
