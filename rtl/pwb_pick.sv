// Realigner pick: member heads, bundle states, scheduler and the one-cycle pick loop.
module pwb_pick
  import pwb_pkg::*;
#(
  parameter int MEMBERS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [BUNDLES-1:0]       tdm_out_ready,

  // CONFIGURATION
  input  logic [BUNDLES-1:0]       bundle_enable,
  input  logic [BUNDLES-1:0][19:0] playout_delay,
  input  logic [BUNDLES-1:0][15:0] wait_limit,
  input  logic [BUNDLES-1:0][15:0] max_lead,
  input  logic [MEMBERS-1:0]       member_enable,
  input  logic [MEMBERS-1:0]       member_rx_active,
  input  logic [MEMBERS-1:0][1:0]  member_bundle,
  input  logic [MEMBERS-1:0]       flushing,
  input  logic [BUNDLES-1:0]       bundle_flushing,

  // TRACKER OFFERS AND RETURNS
  input  logic [MEMBERS-1:0]       offer_valid,
  input  logic [MEMBERS-1:0][3:0]  offer_slot,
  input  logic [MEMBERS-1:0][11:0] offer_fragment,
  input  logic [MEMBERS-1:0]       offer_new,
  input  logic [MEMBERS-1:0]       offer_held,
  input  logic [MEMBERS-1:0]       offer_alone,
  output logic [MEMBERS-1:0]       taken,
  output logic [MEMBERS-1:0]       consumed,

  // READ REQUEST
  output logic                     read_valid,
  output logic [3:0]               read_bank,
  output logic [8:0]               read_addr,
  output logic [1:0]               read_bundle,
  output logic                     read_lost,

  // BUNDLE STATE AND STATUS READ-BACK
  output logic [BUNDLES-1:0][1:0]  bundle_state,
  output logic [BUNDLES-1:0][15:0] expected,
  output logic [BUNDLES-1:0]       expected_kept,
  output logic [BUNDLES-1:0][11:0] kept_head,
  input  logic                     status_read,
  input  logic [9:0]               status_address,
  output logic [31:0]              status_data
);

  localparam int SCAN_BITS = $clog2(MEMBERS + 1);

  // STATUS WORDS
  localparam logic [3:0] WORD_RX_STATE = 4'h6;
  localparam logic [3:0] WORD_PLAYED = 4'h8;
  localparam logic [3:0] WORD_LOST = 4'h9;
  localparam logic [3:0] WORD_RESTARTS = 4'hA;

  // ACTIVE MEMBERS
  logic [MEMBERS-1:0] active;

  assign active = member_enable & member_rx_active & ~flushing;

  // MEMBER HEADS
  logic [MEMBERS-1:0]       head_valid;
  logic [MEMBERS-1:0][11:0] head_fragment;
  logic [MEMBERS-1:0][3:0]  head_slot;
  logic [MEMBERS-1:0]       head_started;   // a word of the head has been played
  logic [MEMBERS-1:0]       take;
  logic [MEMBERS-1:0]       loadable;       // offer taken unless the head matches
  logic [MEMBERS-1:0]       renewed;        // copy of a new offer
  logic [MEMBERS-1:0]       settling;       // empty head with an offer to come
  logic [MEMBERS-1:0]       alone;          // the head is all that the member stores
  logic [MEMBERS-1:0]       later_kept;     // besides its head the member stores only a head given back, later than E
  logic [MEMBERS-1:0]       copy_shown;     // the copy shows the earliest slot stored beside the head
  logic [MEMBERS-1:0]       copy_other;     // the copy shows the member's only slot, not E's fragment
  logic [MEMBERS-1:0]       purge;          // stale head dropped in start-up

  logic [BUNDLES-1:0] any_head;

  always_comb begin
    any_head = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (active[member] && head_valid[member]) begin
        any_head[member_bundle[member]] = 1'b1;
      end
    end
  end

  // WAKES AND SETTLING BY BUNDLE
  // Every offer wakes a stalled bundle, and so does a load that needs no pick.
  // A load after a consume never needs to wake its bundle, which keeps the
  // wake off the loop. That pick advanced, or discarded a stale head and set no
  // stall, or discarded only stale heads whose members can load nothing but
  // another stale copy at once.
  logic [BUNDLES-1:0] bundle_wake;
  logic [BUNDLES-1:0] bundle_settling;

  always_comb begin
    bundle_wake = '0;
    bundle_settling = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (active[member] && (loadable[member] || renewed[member])) begin
        bundle_wake[member_bundle[member]] = 1'b1;
      end
      if (active[member] && settling[member]) begin
        bundle_settling[member_bundle[member]] = 1'b1;
      end
    end
  end

  // BUNDLE REGISTERS
  logic [BUNDLES-1:0]       playing;
  logic [BUNDLES-1:0][15:0] expected_plus_one;
  logic [BUNDLES-1:0][15:0] far_bound;      // E + MAX_LEAD + 1
  logic [BUNDLES-1:0]       lead_rule;      // MAX_LEAD in 1 to 32767
  logic [BUNDLES-1:0]       stalled;
  logic [BUNDLES-1:0]       waiting;
  logic [BUNDLES-1:0][15:0] wait_count;
  logic [BUNDLES-1:0]       wait_expired;   // wait_count at or past WAIT_LIMIT
  logic [BUNDLES-1:0][19:0] start_timer;
  logic [BUNDLES-1:0]       floor_valid;    // E kept from a resynchronization
  logic [BUNDLES-1:0][11:0] resync_head;    // a head held at the last pick

  assign expected_kept = floor_valid;
  assign kept_head = resync_head;
  logic [BUNDLES-1:0][31:0] played_words;
  logic [BUNDLES-1:0][31:0] lost_words;
  logic [BUNDLES-1:0][15:0] restarts;

  logic [BUNDLES-1:0][15:0] wait_count_plus_one;
  logic [BUNDLES-1:0]       wait_due;
  logic [BUNDLES-1:0]       start_ready;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle_flags
    assign playing[bundle] = bundle_state[bundle] == STATE_PLAYING;
    assign wait_count_plus_one[bundle] = wait_count[bundle] + 16'(wait_count[bundle] != 16'hFFFF);
    assign wait_due[bundle] = wait_limit[bundle] != '0 && wait_count_plus_one[bundle] >= wait_limit[bundle];
    assign start_ready[bundle] = bundle_enable[bundle] && !bundle_flushing[bundle]
                                 && bundle_state[bundle] == STATE_STARTUP && any_head[bundle]
                                 && start_timer[bundle] >= playout_delay[bundle];
  end

  // SCHEDULER
  logic [BUNDLES-1:0] eligible;
  logic               schedule_found;
  logic [1:0]         schedule_choice;
  logic               schedule_valid;
  logic [1:0]         schedule_bundle;

  assign eligible = playing & ~stalled & tdm_out_ready;

  always_comb begin
    logic [1:0] candidate;
    schedule_found = 1'b0;
    schedule_choice = '0;
    for (int step = 1; step <= BUNDLES; step++) begin
      candidate = schedule_bundle + 2'(step);
      if (!schedule_found && eligible[candidate]) begin
        schedule_found = 1'b1;
        schedule_choice = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
      schedule_bundle <= 2'(BUNDLES - 1);
    end else begin
      schedule_valid <= schedule_found;
      if (schedule_found) begin
        schedule_bundle <= schedule_choice;
      end
    end
  end

  // PICK OPERANDS
  // A bundle that restarted or resynchronized since it was scheduled is not picked.
  logic        pick_enable;
  logic [15:0] pick_expected;
  logic [15:0] pick_bound;
  logic        pick_lead_rule;
  logic        pick_wait_expired;

  assign pick_enable = schedule_valid && playing[schedule_bundle] && !bundle_flushing[schedule_bundle];
  assign pick_expected = expected[schedule_bundle];
  assign pick_bound = far_bound[schedule_bundle];
  assign pick_lead_rule = lead_rule[schedule_bundle];
  assign pick_wait_expired = wait_expired[schedule_bundle];

  // MEMBER COMPARES
  logic [MEMBERS-1:0] in_pick;
  logic [MEMBERS-1:0] holding;
  logic [MEMBERS-1:0] same;
  logic [MEMBERS-1:0] earlier;
  logic [MEMBERS-1:0] later;
  logic [MEMBERS-1:0] far;
  logic [MEMBERS-1:0] hit;
  logic [MEMBERS-1:0] stale;
  logic [MEMBERS-1:0] next_fragment;  // the head may be the fragment after E's
  logic [MEMBERS-1:0] second_fragment; // or the one after that
  logic [3:0]         pick_next;
  logic [3:0]         pick_second;

  // Four bits of the fragments after E's are compared, so a head 16 fragments
  // further on counts as one of them as well, which can only end a flag early.
  assign pick_next = pick_expected[7:4] + 4'd1;
  assign pick_second = pick_expected[7:4] + 4'd2;

  for (genvar member = 0; member < MEMBERS; member++) begin : g_compare
    logic        behind_sign;
    logic [10:0] unused_behind;
    logic        margin_sign;
    logic [14:0] unused_margin;

    assign {behind_sign, unused_behind} = pick_expected[15:4] - head_fragment[member];
    assign {margin_sign, unused_margin} = {head_fragment[member], 4'b0000} - pick_bound;

    // A head half the fragment space away counts as later, as in the loss rule.
    // Far compares against E + MAX_LEAD + 1, so it needs one subtraction.
    assign in_pick[member] = pick_enable && active[member] && member_bundle[member] == schedule_bundle;
    assign holding[member] = in_pick[member] && head_valid[member];
    assign same[member] = head_fragment[member] == pick_expected[15:4];
    assign earlier[member] = !same[member] && !behind_sign;
    assign later[member] = !same[member] && !earlier[member];
    assign far[member] = later[member] && !margin_sign;
    assign hit[member] = holding[member] && same[member];
    assign stale[member] = holding[member] && earlier[member];
    assign next_fragment[member] = head_fragment[member][3:0] == pick_next;
    assign second_fragment[member] = head_fragment[member][3:0] == pick_second;
  end

  // HEAD AHEAD OF A RESYNCHRONIZATION
  // The head of the lowest-numbered holding member. A resynchronization finds
  // every holding head ahead of E by more than MAX_LEAD, and start-up then takes
  // as stale only what lies behind both E and this head, so that new fragments
  // half the fragment space from E stay in. It comes from registers alone, which
  // keeps it off the loop.
  logic [11:0] pick_head;

  always_comb begin
    logic seen;
    seen = 1'b0;
    pick_head = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (holding[member] && !seen) begin
        pick_head = head_fragment[member];
      end
      seen = seen || holding[member];
    end
  end

  // WINNER AND OUTCOME
  logic [MEMBERS-1:0] winner;
  logic               any_hit;
  logic               all_later;
  logic               all_far;
  logic               resync;
  logic               loss;
  logic               advance;
  logic               stall_case;
  logic               stall_set;
  logic               last_word;
  logic [MEMBERS-1:0] consume;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      winner[member] = hit[member] && !seen;
      seen = seen || hit[member];
    end
  end

  logic               pick_wait_loss;
  logic [MEMBERS-1:0] rest_later;
  logic [MEMBERS-1:0] stale_kept;
  logic               any_stale_kept;

  // A stale head holds the wait's loss back only while its member may store
  // the awaited word besides it, so not if the head is all that it stores, or
  // if what it stores besides is a head that it gave back later than E.
  assign rest_later = alone | later_kept;
  assign stale_kept = stale & ~rest_later;

  assign any_hit = |hit;
  assign any_stale_kept = |stale_kept;
  assign all_later = &(~in_pick | (head_valid & later));
  assign all_far = &(~holding | far);

  // A member whose head is stale or still loading may hold the word, so the
  // wait declares no loss until every head has settled. A member whose copy
  // shows the only slot that it stores, and not E's fragment, cannot supply
  // the word and has settled. The settling part comes from registers alone,
  // which keeps it off the loop.
  assign pick_wait_loss = pick_wait_expired && !(|(in_pick & settling & ~copy_other));
  assign resync = pick_lead_rule && !any_hit && |holding && all_far;
  assign loss = pick_enable && !any_hit && !resync
                && ((|in_pick && all_later) || (pick_wait_loss && !any_stale_kept));
  assign advance = any_hit || loss;
  assign stall_case = pick_enable && !advance && !resync;
  assign stall_set = stall_case && !any_stale_kept;

  assign last_word = &pick_expected[3:0];
  assign consume = stale | (winner & {MEMBERS{last_word}});

  // Taken and consumed bits leave unregistered, because the two return stages in
  // the top are the two stages that the flush window and the protocol model count
  assign taken = take;
  assign consumed = consume | purge;

  // HEAD UPDATE
  // A consumed or empty head loads the offer at once. An unstarted head is
  // swapped for an earlier offer unless it matches in this pick, which keeps the
  // swap off the winner chain. Heads load only from the pick's own copy of the
  // offer, which trails the tracker by a cycle, so after a take the copy is
  // ignored for three cycles until it shows the tracker's answer to the take.
  for (genvar member = 0; member < MEMBERS; member++) begin : g_head
    logic        copy_valid;
    logic        copy_held;
    logic        copy_alone;
    logic [3:0]  copy_slot;
    logic [11:0] copy_fragment;
    logic [2:0]  take_wait;
    logic        offer_usable;
    logic        swap_ready;
    logic        member_playing;
    logic        head_later;        // the head lies after E, as of the last pick
    logic        head_near;         // and may be the fragment after E's
    logic        later_next;
    logic        near_next;
    logic        kept_near;         // the head given back may be the fragment after E's

    // Offer copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        copy_held <= 1'b0;
        copy_alone <= 1'b0;
        renewed[member] <= 1'b0;
      end else begin
        copy_valid <= offer_valid[member] && !flushing[member];
        copy_held <= offer_held[member] && !flushing[member];
        copy_alone <= offer_alone[member] && !flushing[member];
        renewed[member] <= offer_new[member] && !flushing[member];
      end
    end

    always_ff @(posedge clk) begin
      copy_slot <= offer_slot[member];
      copy_fragment <= offer_fragment[member];
    end

    assign offer_usable = copy_valid && take_wait == '0 && !flushing[member] && !purge[member];
    assign swap_ready = head_valid[member] && !head_started[member]
                        && fragment_earlier(copy_fragment, head_fragment[member]);
    assign loadable[member] = offer_usable && (!head_valid[member] || swap_ready);
    assign take[member] = offer_usable && (consume[member] || !head_valid[member] || (swap_ready && !hit[member]));

    // Between a take and the tracker's next offer, an empty head says nothing,
    // unless the head taken was alone. The tracker holds its offer back after a
    // take only while it stores a slot that the pick does not hold, so a member
    // that stores no other fragment holds no loss back, and neither does one that
    // stores only a later head that it gave back.
    assign settling[member] = !head_valid[member] && !later_kept[member]
                              && (take_wait != '0 ? !alone[member] : (copy_valid || copy_held));
    assign copy_shown[member] = copy_valid && take_wait == '0;
    assign copy_other[member] = copy_shown[member] && copy_alone && copy_fragment != pick_expected[15:4];

    // A head taken from an offer that stood alone, into an empty head or in place
    // of a consumed one, is all that the member stores until the copy shows another
    // offer, or a fresh sweep with a slot stored, once the take's return is in.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alone[member] <= 1'b0;
      end else if (flushing[member] || purge[member]) begin
        alone[member] <= 1'b0;
      end else if (take[member]) begin
        alone[member] <= copy_alone && (!head_valid[member] || consume[member]);
      end else if (take_wait == '0 && (copy_valid || copy_held)) begin
        alone[member] <= 1'b0;
      end
    end

    // A head is later than E after a pick if it was later before it, unless the
    // pick ended a fragment and the head is the next one. It is near if it is
    // the fragment after E's once the pick is done.
    assign member_playing = playing[member_bundle[member]];
    assign later_next = holding[member] && later[member] && !(last_word && next_fragment[member]);
    assign near_next = later_next && (last_word ? second_fragment[member] : next_fragment[member]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_later <= 1'b0;
        head_near <= 1'b0;
      end else if (!active[member] || !member_playing || purge[member] || take[member] || consume[member]) begin
        head_later <= 1'b0;
        head_near <= 1'b0;
      end else if (in_pick[member]) begin
        head_later <= later_next;
        head_near <= near_next;
      end
    end

    // A head that a stale or earlier offer takes the place of goes back to the
    // tracker, which finds it again in a fresh sweep. If the offer stood alone,
    // the member then stores that head and nothing else besides its new one, so
    // while the head given back is later than E the member cannot supply the
    // awaited word. That holds until the copy shows another slot, or until E
    // may have reached the head given back.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        later_kept[member] <= 1'b0;
        kept_near <= 1'b0;
      end else if (!active[member] || !member_playing || purge[member]) begin
        later_kept[member] <= 1'b0;
        kept_near <= 1'b0;
      end else if (take[member]) begin
        later_kept[member] <= head_valid[member] && !consume[member] && copy_alone
                              && (in_pick[member] ? later_next : head_later);
        kept_near <= in_pick[member] ? near_next : head_near;
      end else if (copy_shown[member] && !copy_alone) begin
        later_kept[member] <= 1'b0;
      end else if (in_pick[member] && last_word && advance) begin
        later_kept[member] <= later_kept[member] && !kept_near;
        kept_near <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[member] <= 1'b0;
        head_started[member] <= 1'b0;
        take_wait <= '0;
      end else begin
        take_wait <= {take_wait[1:0], take[member]};
        if (flushing[member] || purge[member]) begin
          head_valid[member] <= 1'b0;
          head_started[member] <= 1'b0;
        end else begin
          head_valid[member] <= take[member] || (head_valid[member] && !consume[member]);
          head_started[member] <= !take[member] && !consume[member] && (head_started[member] || winner[member]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take[member]) begin
        head_fragment[member] <= copy_fragment;
        head_slot[member] <= copy_slot;
      end
    end
  end

  // READ REQUEST
  logic [3:0] winner_bank;
  logic       winner_half;
  logic [3:0] winner_slot;

  always_comb begin
    winner_bank = '0;
    winner_half = 1'b0;
    winner_slot = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      winner_bank = winner_bank | (4'(member % BANKS) & {4{winner[member]}});
      winner_half = winner_half | (member >= BANKS && winner[member]);
      winner_slot = winner_slot | (head_slot[member] & {4{winner[member]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      read_addr <= '0;
      read_bundle <= '0;
      read_lost <= 1'b0;
    end else begin
      read_valid <= advance;
      read_bank <= winner_bank;
      read_addr <= {winner_half, winner_slot, pick_expected[3:0]};
      read_bundle <= schedule_bundle;
      read_lost <= loss;
    end
  end

  // OUTCOME
  // The counters take the outcome one cycle late, which keeps them off the loop.
  // A resynchronization in the cycle that disables its bundle is not counted.
  logic       outcome_step;
  logic       outcome_lost;
  logic       outcome_resync;
  logic [1:0] outcome_bundle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_step <= 1'b0;
      outcome_lost <= 1'b0;
      outcome_resync <= 1'b0;
      outcome_bundle <= '0;
    end else begin
      outcome_step <= pick_enable && advance;
      outcome_lost <= loss;
      outcome_resync <= resync && bundle_enable[schedule_bundle];
      outcome_bundle <= schedule_bundle;
    end
  end

  // START-UP SCAN
  // One bundle at a time walks the members that held a head when its timer
  // ran out, one a cycle, and keeps the earliest against a running candidate.
  logic                 scan_busy;
  logic [1:0]           scan_bundle;
  logic [SCAN_BITS-1:0] scan_index;
  logic [MEMBERS-1:0]   scan_mask;
  logic                 candidate_valid;
  logic [11:0]          candidate_fragment;
  logic [4:0]           candidate_member;

  logic                 scan_request_found;
  logic [1:0]           scan_request;
  logic [MEMBERS-1:0]   scan_members;
  logic                 scan_done;
  logic                 candidate_held;
  logic                 scan_take;
  logic [11:0]          scan_fragment;
  logic [11:0]          scan_distance;
  logic                 scan_stale;
  logic                 scan_purge;
  logic                 scan_purged;
  logic                 scan_better;
  logic                 start_play;
  logic                 start_keep;

  always_comb begin
    logic [1:0] candidate;
    scan_request_found = 1'b0;
    scan_request = '0;
    for (int step = 1; step <= BUNDLES; step++) begin
      candidate = scan_bundle + 2'(step);
      if (!scan_request_found && start_ready[candidate] && !bundle_settling[candidate]) begin
        scan_request_found = 1'b1;
        scan_request = candidate;
      end
    end
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : g_scan_members
    assign scan_members[member] = active[member] && head_valid[member] && member_bundle[member] == scan_request;
  end

  assign scan_done = scan_index == SCAN_BITS'(MEMBERS);

  always_comb begin
    scan_take = 1'b0;
    scan_fragment = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (scan_index == SCAN_BITS'(member)) begin
        scan_take = scan_mask[member] && active[member] && head_valid[member];
        scan_fragment = head_fragment[member];
      end
    end
  end

  // After a resynchronization, a head behind both the kept E and the head kept
  // with it is stale. It is dropped, and the walk is repeated once its member
  // has loaded again, so that E never moves back.
  assign scan_distance = candidate_fragment - scan_fragment;
  assign scan_stale = floor_valid[scan_bundle] && fragment_earlier(scan_fragment, expected[scan_bundle][15:4])
                      && fragment_earlier(scan_fragment, resync_head[scan_bundle]);
  assign scan_purge = scan_busy && !scan_done && scan_take && scan_stale;
  assign scan_better = scan_busy && !scan_done && scan_take && !scan_stale
                       && (!candidate_valid || (scan_distance != '0 && !scan_distance[11]));

  // The drop is registered, which keeps the walk's compare off the head loads.
  // A swap in between can only bring in an earlier fragment, so the head that
  // is dropped is stale too.
  for (genvar member = 0; member < MEMBERS; member++) begin : g_purge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        purge[member] <= 1'b0;
      end else begin
        purge[member] <= scan_purge && scan_index == SCAN_BITS'(member);
      end
    end
  end

  // The candidate's head must still be there, because a flush may have taken it during the walk
  always_comb begin
    candidate_held = 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (candidate_member == 5'(member)) begin
        candidate_held = active[member] && head_valid[member];
      end
    end
  end

  assign start_play = scan_busy && scan_done && candidate_valid && candidate_held && !scan_purged
                      && start_ready[scan_bundle];
  assign start_keep = floor_valid[scan_bundle] && candidate_fragment == expected[scan_bundle][15:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      scan_bundle <= 2'(BUNDLES - 1);
      scan_index <= '0;
      scan_mask <= '0;
      scan_purged <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (!scan_busy) begin
      if (scan_request_found) begin
        scan_busy <= 1'b1;
        scan_bundle <= scan_request;
        scan_index <= '0;
        scan_mask <= scan_members;
        scan_purged <= 1'b0;
        candidate_valid <= 1'b0;
      end
    end else if (scan_done) begin
      scan_busy <= 1'b0;
    end else begin
      scan_index <= scan_index + 1'b1;
      if (scan_purge) begin
        scan_purged <= 1'b1;
      end
      if (scan_better) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_better) begin
      candidate_fragment <= scan_fragment;
      candidate_member <= 5'(scan_index);
    end
  end

  // BUNDLE STATE
  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle
    logic picked;
    logic step;
    logic start;
    logic leave;

    assign picked = pick_enable && schedule_bundle == 2'(bundle);
    assign step = picked && advance;
    assign start = start_play && scan_bundle == 2'(bundle);
    assign leave = !bundle_enable[bundle] || bundle_flushing[bundle] || !playing[bundle] || (picked && resync);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bundle_state[bundle] <= STATE_IDLE;
      end else if (!bundle_enable[bundle]) begin
        bundle_state[bundle] <= STATE_IDLE;
      end else if (bundle_flushing[bundle]) begin
        bundle_state[bundle] <= STATE_STARTUP;
      end else if (bundle_state[bundle] == STATE_IDLE) begin
        bundle_state[bundle] <= STATE_STARTUP;
      end else if (start) begin
        bundle_state[bundle] <= STATE_PLAYING;
      end else if (picked && resync) begin
        bundle_state[bundle] <= STATE_STARTUP;
      end
    end

    // Start timer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_timer[bundle] <= '0;
      end else if (!bundle_enable[bundle] || bundle_flushing[bundle] || bundle_state[bundle] != STATE_STARTUP) begin
        start_timer[bundle] <= '0;
      end else if (any_head[bundle] && start_timer[bundle] < playout_delay[bundle]) begin
        start_timer[bundle] <= start_timer[bundle] + 20'd1;
      end
    end

    // Expected number
    // The far bound is kept against both E and E + 1, so the loop only selects it.
    logic [15:0] bound_hold;
    logic [15:0] bound_step;

    assign bound_hold = expected[bundle] + max_lead[bundle] + 16'd1;
    assign bound_step = expected_plus_one[bundle] + max_lead[bundle] + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected[bundle] <= '0;
        expected_plus_one[bundle] <= 16'd1;
        lead_rule[bundle] <= 1'b0;
      end else begin
        if (start && !start_keep) begin
          expected[bundle] <= {candidate_fragment, 4'h0};
          expected_plus_one[bundle] <= {candidate_fragment, 4'h1};
        end else if (step) begin
          expected[bundle] <= expected_plus_one[bundle];
          expected_plus_one[bundle] <= expected_plus_one[bundle] + 16'd1;
        end
        lead_rule[bundle] <= max_lead[bundle] != '0 && !max_lead[bundle][15];
      end
    end

    // Floor
    // A resynchronization keeps E, and start-up then starts from no fragment
    // behind it. A restart with a flush takes E from the new arrivals.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        floor_valid[bundle] <= 1'b0;
      end else if (!bundle_enable[bundle] || bundle_flushing[bundle] || start) begin
        floor_valid[bundle] <= 1'b0;
      end else if (picked && resync) begin
        floor_valid[bundle] <= 1'b1;
      end
    end

    // The head is taken at every pick, so after a resynchronization it holds the
    // head of that pick until the bundle plays again.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resync_head[bundle] <= '0;
      end else if (picked) begin
        resync_head[bundle] <= pick_head;
      end
    end

    // The far bound is taken again every cycle and read only while the bundle
    // plays, so it has no reset. A flop with reset needs 0.3 ns more setup at
    // the end of the pick loop (r84).
    always_ff @(posedge clk) begin
      far_bound[bundle] <= step ? bound_step : bound_hold;
    end

    // Wait and stall
    // The limit compare is registered, so WAIT_LIMIT does not enter the pick loop.
    // The count is zero whenever the bundle is not waiting, so only the counting
    // branch needs the compare.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[bundle] <= 1'b0;
        wait_count[bundle] <= '0;
        wait_expired[bundle] <= 1'b0;
        stalled[bundle] <= 1'b0;
      end else if (leave || step) begin
        waiting[bundle] <= 1'b0;
        wait_count[bundle] <= '0;
        wait_expired[bundle] <= 1'b0;
        stalled[bundle] <= 1'b0;
      end else begin
        if (waiting[bundle] || (picked && stall_set)) begin
          waiting[bundle] <= 1'b1;
          wait_count[bundle] <= wait_count_plus_one[bundle];
          wait_expired[bundle] <= wait_due[bundle];
        end
        // A clear in the same cycle as a set wins
        stalled[bundle] <= (stalled[bundle] || (picked && stall_set)) && !bundle_wake[bundle]
                           && !(wait_due[bundle] && !bundle_settling[bundle]);
      end
    end

    // Counters
    // A resynchronization leaves the playing state, so it never meets a flush
    // restart of the same bundle in one cycle.
    logic counted;
    logic flush_restart;

    assign counted = outcome_bundle == 2'(bundle);
    assign flush_restart = bundle_enable[bundle] && bundle_flushing[bundle] && playing[bundle];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        played_words[bundle] <= '0;
        lost_words[bundle] <= '0;
        restarts[bundle] <= '0;
      end else begin
        if (counted && outcome_step) begin
          played_words[bundle] <= played_words[bundle] + 32'd1;
          lost_words[bundle] <= lost_words[bundle] + 32'(outcome_lost);
        end
        if (flush_restart || (counted && outcome_resync)) begin
          restarts[bundle] <= restarts[bundle] + 16'd1;
        end
      end
    end
  end

  // STATUS READ-BACK
  logic [1:0] status_bundle;

  assign status_bundle = status_address[5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= '0;
      if (status_read && status_address[9:6] == 4'b0001) begin
        case (status_address[3:0])
          WORD_RX_STATE: status_data <= {expected[status_bundle], 14'd0, bundle_state[status_bundle]};
          WORD_PLAYED: status_data <= played_words[status_bundle];
          WORD_LOST: status_data <= lost_words[status_bundle];
          WORD_RESTARTS: status_data <= {16'd0, restarts[status_bundle]};
          default: ;
        endcase
      end
    end
  end

endmodule
