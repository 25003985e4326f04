  // FAR END
  typedef struct packed {
    logic [63:0] key;
    logic [1:0]  bundle;
    logic [4:0]  member;
    logic [15:0] seq;
  } fe_fragment_t;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
  } packet_word_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [4:0]  member;
    logic [1:0]  bundle;
    logic [15:0] seq;
    logic [7:0]  words;
  } packet_meta_t;

  localparam logic [2:0] K_GOOD    = 3'd0;  // fragment for an enabled member
  localparam logic [2:0] K_REFUSED = 3'd1;  // header must be refused
  localparam logic [2:0] K_LENGTH  = 3'd2;  // accepted header, wrong length
  localparam logic [2:0] K_FILLER  = 3'd3;  // idle filler, refused
  localparam logic [2:0] K_CUT     = 3'd4;  // remains of a packet cut by a core reset
  localparam logic [2:0] K_LATE    = 3'd5;  // accepted header, late for a playing bundle
  localparam logic [2:0] K_FULL    = 3'd6;  // accepted header, refused for a full ring

  bit           fe_on [BUNDLES];
  int           fe_period [BUNDLES];
  longint       fe_next_time [BUNDLES];
  logic [15:0]  fe_seq [BUNDLES];
  int           fe_member_list [BUNDLES][32];
  int           fe_member_count [BUNDLES];
  int           fe_rr [BUNDLES];
  int           fe_generated [BUNDLES];
  int           fe_dropped [BUNDLES];
  int           fe_delay [32];
  int           fe_loss [32];
  bit           fe_hold [32];
  int           fe_swap [32];
  bit           fe_reordered [BUNDLES][4096];
  bit           fe_disturbed [32];
  bit           fe_far_rx [32];
  longint       fe_member_key [32];
  bit           fe_junk;
  bit           fe_far_rx_random;
  byte          fe_state [BUNDLES][4096];
  byte          fe_member_of [BUNDLES][4096];
  fe_fragment_t fe_pending [$];

  packet_word_t prx_words [$];
  packet_meta_t prx_meta;
  bit           prx_header_next;
  packet_word_t inject_words [$];
  packet_meta_t inject_meta [$];
  bit           prx_filler;
  bit           prx_pause;
  bit           prx_gap_on;
  int           prx_gap_left;           // words of the open packet held back while prx_gap_on
  int           prx_filler_member;

  // EXPECTED RECEIVE COUNTERS
  bit           counts_exact;
  int           exp_headers [32];
  int           exp_commits [32];
  int           exp_length [32];
  int           exp_bad_headers;
  bit           exp_far_rx [32];
  bit           exp_far_rx_known [32];
  int           headers_seen [32];

  // LEAD MEASUREMENT WINDOWS
  bit           lead_known [32];
  int           lead_low [32];
  int           lead_high [32];
  bit           range_on;
  longint       range_maybe_until;
  bit           range_unbounded [32];
  int           range_certain [32];     // headers measured after the clear for certain
  int           range_min_low [32];
  int           range_min_high [32];
  int           range_max_low [32];
  int           range_max_high [32];

  // FRAGMENTS BEHIND A LATER ONE OF THEIR MEMBER
  typedef struct packed {
    logic [1:0]  bundle;
    logic [15:0] seq;
    logic [63:0] decide_at;
  } reorder_check_t;

  reorder_check_t reorder_checks [$];
  int           reorder_due;            // stored in time, so they must play
  int           reorder_late;           // behind the words shown at their header, so they are late
  int           reorder_free;           // either outcome allowed

  // PLAYOUT SCOREBOARD
  bit           rx_known [BUNDLES];
  logic [15:0]  rx_next [BUNDLES];
  longint       rx_last_cycle [BUNDLES];
  int           rx_words [BUNDLES];
  int           rx_payload [BUNDLES];
  int           rx_lost [BUNDLES];
  int           rx_jumps [BUNDLES];
  bit           rx_jump_allowed [BUNDLES];
  bit           rx_loss_allowed [BUNDLES];
  logic [15:0]  rx_base [BUNDLES];
  longint       arrival [BUNDLES][4096];     // cycle of a good fragment's last word
  longint       first_arrival [BUNDLES];
  bit           startup_checked [BUNDLES];
  int           lost_spacing_low;
  int           lost_spacing_high;
  longint       lost_spacing_count;
  bit           lost_spacing_on;
  bit           played [BUNDLES][65536];
  logic [15:0]  rx_history [BUNDLES][16];
  bit           rx_history_known [BUNDLES][16];
  logic [7:0]   ready_history [BUNDLES];
  int           words_after_fall;
  longint       last_tdm_out_cycle;
  int           rx_window_words [BUNDLES];

  // TRANSMIT MODEL
  typedef struct packed {
    logic [31:0] data;
    logic [31:0] other;        // also accepted, for padding during a PATTERN write
    logic        pad;
    logic        last;
    logic        header;
    logic [1:0]  bundle;
  } tx_expect_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  bundle;
    logic        last;
  } tdm_word_t;

  tx_expect_t   tx_expect [$];
  int           tx_phase;
  int           tx_count;
  int           tx_burst_bundle;
  bit           tx_burst_dropped;
  int           tx_last_member [BUNDLES];
  logic [15:0]  tx_seq [BUNDLES];
  bit           tx_seq_known [BUNDLES];
  int           exp_tx_bursts;
  int           exp_tx_padded;
  int           exp_tx_cut;
  int           exp_tx_dropped;
  int           tx_odd_drops;
  longint       tx_transfer_cycles [$];
  int           tx_packets_out;
  int           ptx_words_in_packet;

  tdm_word_t    tdm_in_words [$];
  bit           tx_on;
  int           tx_length_mode;
  bit           tx_junk_bundle;
  int           tx_gap_per_mille;
  int           tx_bundle_list [8];
  int           tx_bundle_count;
  int           tx_bundle_rr;
  int           tx_burst_id;
  int           tx_bursts_in;

  // FLOW HASHER MODEL
  typedef struct packed {
    logic [19:0] label;
    logic [4:0]  member;
    logic        none;
  } flow_result_t;

  logic [319:0] key_queue [$];
  flow_result_t fres_expect [$];
  bit           key_on;
  int           key_gap_per_mille;
  int           keys_taken;
  int           results_taken;
  int           results_none;

  // PORT CONTROL
  int           ptx_mode;
  int           fres_mode;
  int           out_ready_mode [BUNDLES];

  // MEASUREMENT WINDOW
  bit           measure_on;
  longint       measure_cycles;
  longint       measure_prx;
  longint       measure_ptx;
  longint       measure_fkey;
  longint       measure_prx_idle;

  // Previous-edge samples for stability checks
  bit           ptx_hold;
  logic [32:0]  ptx_held;
  bit           fres_hold;
  logic [25:0]  fres_held;

  function automatic void models_init();
    for (int b = 0; b < BUNDLES; b++) begin
      fe_on[b] = 0;
      fe_period[b] = 68;
      fe_next_time[b] = 0;
      fe_seq[b] = 16'(random32() & 32'hFFF0);
      fe_member_count[b] = 0;
      fe_rr[b] = 0;
      fe_generated[b] = 0;
      fe_dropped[b] = 0;
      rx_known[b] = 0;
      rx_jump_allowed[b] = 0;
      rx_loss_allowed[b] = 0;
      rx_words[b] = 0;
      rx_payload[b] = 0;
      rx_lost[b] = 0;
      rx_jumps[b] = 0;
      rx_window_words[b] = 0;
      ready_history[b] = '0;
      out_ready_mode[b] = 0;
      tx_last_member[b] = -1;
      tx_seq_known[b] = 0;
      for (int f = 0; f < 4096; f++) begin
        fe_state[b][f] = ST_UNSENT;
        fe_member_of[b][f] = 0;
        fe_reordered[b][f] = 0;
        arrival[b][f] = 0;
      end
      first_arrival[b] = 0;
      startup_checked[b] = 0;
      for (int s = 0; s < 65536; s++)
        played[b][s] = 0;
      for (int k = 0; k < 16; k++) begin
        rx_history_known[b][k] = 0;
        rx_history[b][k] = '0;
      end
    end
    for (int m = 0; m < 32; m++) begin
      fe_delay[m] = 0;
      fe_loss[m] = 0;
      fe_hold[m] = 0;
      fe_swap[m] = 0;
      fe_disturbed[m] = 0;
      fe_far_rx[m] = 1;
      fe_member_key[m] = 0;
      exp_headers[m] = 0;
      exp_commits[m] = 0;
      exp_length[m] = 0;
      exp_far_rx_known[m] = 0;
      headers_seen[m] = 0;
      lead_known[m] = 0;
      range_unbounded[m] = 0;
      range_certain[m] = 0;
    end
    fe_junk = 0;
    fe_far_rx_random = 0;
    lost_spacing_on = 0;
    lost_spacing_low = 1 << 30;
    lost_spacing_high = 0;
    lost_spacing_count = 0;
    prx_header_next = 1;
    prx_filler = 0;
    prx_pause = 0;
    prx_gap_on = 0;
    prx_gap_left = 0;
    reorder_checks.delete();
    reorder_due = 0;
    reorder_late = 0;
    reorder_free = 0;
    last_tdm_out_cycle = 0;
    prx_filler_member = 31;
    counts_exact = 1;
    exp_bad_headers = 0;
    range_on = 0;
    words_after_fall = 0;
    tx_phase = 0;
    tx_on = 0;
    tx_length_mode = 0;
    tx_junk_bundle = 0;
    tx_gap_per_mille = 0;
    tx_bundle_count = 0;
    tx_bundle_rr = 0;
    tx_burst_id = 0;
    tx_bursts_in = 0;
    exp_tx_bursts = 0;
    exp_tx_padded = 0;
    exp_tx_cut = 0;
    exp_tx_dropped = 0;
    tx_odd_drops = 0;
    tx_packets_out = 0;
    ptx_words_in_packet = 0;
    key_on = 0;
    key_gap_per_mille = 0;
    keys_taken = 0;
    results_taken = 0;
    results_none = 0;
    ptx_mode = 0;
    fres_mode = 0;
    measure_on = 0;
    ptx_hold = 0;
    fres_hold = 0;
  endfunction

  // FAR END GENERATOR
  function automatic void fe_set_members(int b, int first, int count, int step);
    fe_member_count[b] = count;
    for (int i = 0; i < count; i++)
      fe_member_list[b][i] = first + i * step;
  endfunction

  function automatic void fe_insert(fe_fragment_t fragment);
    int position;
    position = fe_pending.size();
    while (position > 0 && fe_pending[position - 1].key > fragment.key)
      position--;
    fe_pending.insert(position, fragment);
  endfunction

  function automatic void fe_generate();
    fe_fragment_t fragment;
    int           member;
    int           tries;
    longint       key;
    logic [11:0]  number;
    for (int b = 0; b < BUNDLES; b++)
      while (fe_on[b] && fe_member_count[b] > 0 && fe_next_time[b] <= cycle) begin
        member = -1;
        for (tries = 0; tries < fe_member_count[b] && member < 0; tries++) begin
          member = fe_member_list[b][fe_rr[b] % fe_member_count[b]];
          fe_rr[b]++;
          if (fe_hold[member])
            member = -1;
        end
        fe_next_time[b] += fe_period[b];
        if (member < 0)
          continue;
        number = fe_seq[b][15:4];
        fe_member_of[b][number] = byte'(member);
        fe_generated[b]++;
        fragment.bundle = 2'(b);
        fragment.member = 5'(member);
        fragment.seq = fe_seq[b];
        fe_seq[b] += 16'd16;
        if (fe_loss[member] > 0 && chance(fe_loss[member])) begin
          fe_state[b][number] = ST_DROPPED;
          fe_dropped[b]++;
          continue;
        end
        fe_state[b][number] = fe_disturbed[member] ? ST_MAYLOSE : ST_SENT;
        key = fe_next_time[b] - fe_period[b] + fe_delay[member];
        if (key < fe_member_key[member])
          key = fe_member_key[member];

        // a held-back fragment arrives behind two later ones of its member
        if (fe_swap[member] > 0) begin
          fe_swap[member]--;
          fe_state[b][number] = ST_MAYLOSE;
          fe_reordered[b][number] = 1;
          key += 2 * longint'(fe_period[b]) * fe_member_count[b] + 1;
        end
        else
          fe_member_key[member] = key;
        fragment.key = 64'(key);
        fe_insert(fragment);
      end
  endfunction

  // Mark every stored or travelling fragment of a member as possibly lost.
  function automatic void fe_member_maylose(int m);
    for (int b = 0; b < BUNDLES; b++)
      for (int f = 0; f < 4096; f++)
        if (fe_state[b][f] == ST_SENT && fe_member_of[b][f] == byte'(m))
          fe_state[b][f] = ST_MAYLOSE;
  endfunction

  function automatic void fe_all_maylose();
    for (int b = 0; b < BUNDLES; b++)
      for (int f = 0; f < 4096; f++)
        if (fe_state[b][f] == ST_SENT)
          fe_state[b][f] = ST_MAYLOSE;
  endfunction

  // PACKET INJECTION
  function automatic void inject_packet(logic [2:0] kind, int member, int b, logic [15:0] seq, int words, bit with_last);
    packet_meta_t meta;
    packet_word_t word;
    meta.kind = kind;
    meta.member = 5'(member);
    meta.bundle = 2'(b);
    meta.seq = seq;
    meta.words = 8'(words);
    inject_meta.push_back(meta);
    for (int i = 0; i < words; i++) begin
      word.data = i == 0 ? header_word(seq, 1'b1, member, fe_junk ? 10'(random32()) : 10'd0)
                         : payload_word(b, seq + 16'(i - 1));
      word.last = with_last && i == words - 1;
      inject_words.push_back(word);
    end
  endfunction

  // A short first fragment with the whole of the next appended, as a MAC would after a near-end reset.
  function automatic void inject_joined(int member, int b, logic [15:0] seq, int first_words);
    packet_meta_t meta;
    packet_word_t word;
    meta.kind = K_LENGTH;
    meta.member = 5'(member);
    meta.bundle = 2'(b);
    meta.seq = seq;
    meta.words = 8'(first_words + 17);
    inject_meta.push_back(meta);
    for (int i = 0; i < first_words; i++) begin
      word.data = i == 0 ? header_word(seq, 1'b1, member, 10'd0) : payload_word(b, seq + 16'(i - 1));
      word.last = 1'b0;
      inject_words.push_back(word);
    end
    for (int i = 0; i < 17; i++) begin
      word.data = i == 0 ? header_word(seq + 16'd16, 1'b1, member, 10'd0) : payload_word(b, seq + 16'd16 + 16'(i - 1));
      word.last = i == 16;
      inject_words.push_back(word);
    end
  endfunction

  function automatic void prx_next_packet();
    fe_fragment_t fragment;
    packet_word_t word;
    if (prx_pause)
      return;
    if (inject_meta.size() > 0) begin
      prx_meta = inject_meta.pop_front();
      for (int i = 0; i < int'(prx_meta.words); i++)
        prx_words.push_back(inject_words.pop_front());
    end
    else if (fe_pending.size() > 0 && longint'(fe_pending[0].key) <= cycle) begin
      fragment = fe_pending.pop_front();
      prx_meta.kind = K_GOOD;
      prx_meta.member = fragment.member;
      prx_meta.bundle = fragment.bundle;
      prx_meta.seq = fragment.seq;
      prx_meta.words = 8'd17;
      for (int i = 0; i < 17; i++) begin
        if (i == 0 && fe_far_rx_random)
          fe_far_rx[fragment.member] = 1'(random32());
        word.data = i == 0 ? header_word(fragment.seq, fe_far_rx[fragment.member], int'(fragment.member),
                                         fe_junk ? 10'(random32()) : 10'd0)
                           : payload_word(int'(fragment.bundle), fragment.seq + 16'(i - 1));
        word.last = i == 16;
        prx_words.push_back(word);
      end
    end
    else if (prx_filler) begin
      prx_meta.kind = K_FILLER;
      prx_meta.member = 5'(prx_filler_member);
      prx_meta.bundle = 2'd0;
      prx_meta.seq = 16'h0000;
      prx_meta.words = 8'd17;
      for (int i = 0; i < 17; i++) begin
        word.data = i == 0 ? header_word(16'h0000, 1'b1, prx_filler_member, 10'd0) : 32'h5EED_0000 + i;
        word.last = i == 16;
        prx_words.push_back(word);
      end
    end
  endfunction

  // Account for a header that the writer takes.
  function automatic void prx_header_taken(logic [31:0] header);
    int          m;
    int          b;
    logic [15:0] seq;
    int          low;
    int          high;
    bit          bounded;
    m = int'(header[12:8]);
    seq = header[31:16];
    if (debug)
      $display("DEBUG %0d prx header member %0d seq 0x%04h kind %0d", cycle, m, seq, prx_meta.kind);
    if (prx_meta.kind == K_CUT && member_enabled(m))
      counts_exact = 0;
    if (prx_meta.kind == K_CUT || prx_meta.kind == K_FILLER || prx_meta.kind == K_REFUSED || !member_enabled(m)) begin
      if (prx_meta.kind == K_GOOD || prx_meta.kind == K_LENGTH || prx_meta.kind == K_LATE)
        counts_exact = 0;
      exp_bad_headers++;
      return;
    end
    headers_seen[m]++;
    exp_headers[m]++;
    exp_far_rx[m] = header[15];
    exp_far_rx_known[m] = 1;
    if (prx_meta.kind == K_LENGTH)
      exp_length[m]++;
    else if (member_rx(m) && prx_meta.kind != K_LATE && prx_meta.kind != K_FULL
             && !(prx_meta.kind == K_GOOD && reorder_late_at_header(int'(prx_meta.bundle), seq)))
      exp_commits[m]++;

    // lead window against the played sequence
    b = int'(cfg_member_ctrl[m][5:4]);
    bounded = rx_known[b];
    for (int k = 0; k < 9; k++)
      bounded &= rx_history_known[b][k];
    if (bounded) begin
      low = int'(serial_diff(seq, rx_next[b] + 16'd12));
      high = int'(serial_diff(seq, rx_history[b][8]));
      lead_known[m] = 1;
      lead_low[m] = low;
      lead_high[m] = high;
    end
    else
      lead_known[m] = 0;
    if (range_on) begin
      if (!bounded)
        range_unbounded[m] = 1;
      else begin
        if (low < range_min_low[m])
          range_min_low[m] = low;
        if (high > range_max_high[m])
          range_max_high[m] = high;
        if (cycle > range_maybe_until) begin
          range_certain[m]++;
          if (high < range_min_high[m])
            range_min_high[m] = high;
          if (low > range_max_low[m])
            range_max_low[m] = low;
        end
      end
    end
  endfunction

  // REORDERED FRAGMENTS
  // The writer sees the expected number at most four cycles late, and the realigner has picked at
  // least the words shown, so a fragment already passed by the words shown eight cycles before
  // its header is late.
  function automatic bit reorder_late_at_header(int b, logic [15:0] seq);
    if (!fe_reordered[b][seq[15:4]])
      return 0;
    if (rx_known[b] && rx_history_known[b][8] && serial_diff(rx_history[b][8], seq + 16'd16) >= 0) begin
      fe_reordered[b][seq[15:4]] = 0;
      reorder_late++;
      return 1;
    end
    return 0;
  endfunction

  // A fragment is judged 40 cycles after its last word: 32 to its offer and eight more for the
  // words picked by then to be shown.
  function automatic void reorder_stored(int b, logic [15:0] seq);
    reorder_check_t entry;
    if (!fe_reordered[b][seq[15:4]])
      return;
    entry.bundle = 2'(b);
    entry.seq = seq;
    entry.decide_at = 64'(cycle + 40);
    reorder_checks.push_back(entry);
  endfunction

  // Offered before the expected number reached it, the fragment replaced its member's unstarted
  // current fragment and must play.
  function automatic void reorder_decide();
    reorder_check_t entry;
    int             b;
    logic [11:0]    number;
    while (reorder_checks.size() > 0 && longint'(reorder_checks[0].decide_at) <= cycle) begin
      entry = reorder_checks.pop_front();
      b = int'(entry.bundle);
      number = entry.seq[15:4];
      fe_reordered[b][number] = 0;
      if (fe_state[b][number] == ST_MAYLOSE && !rx_jump_allowed[b] && !fe_disturbed[fe_member_of[b][number]]
          && (!rx_known[b] || serial_diff(rx_next[b], entry.seq) < 0)) begin
        fe_state[b][number] = ST_SENT;
        reorder_due++;
        if (debug)
          $display("DEBUG %0d fragment 0x%04h of bundle %0d stored in time behind a later one, must play", cycle, entry.seq, b);
      end
      else begin
        reorder_free++;
        counts_exact = 0;
      end
    end
  endfunction

  // PLAYOUT MONITOR
  function automatic bit pattern_matches(int b, logic [31:0] data);
    if (data === cfg_pattern[b])
      return 1;
    return cycle <= cfg_pattern_until[b] && data === cfg_pattern_old[b];
  endfunction

  function automatic void monitor_tdm_out();
    int          b;
    logic [15:0] seq;
    byte         state;
    if (tdm_out_valid === 1'b1) begin
      b = int'(tdm_out_bundle);
      if (debug)
        $display("DEBUG %0d tdm_out bundle %0d lost %0b data 0x%08h", cycle, b, tdm_out_lost, tdm_out_data);
      last_tdm_out_cycle = cycle;
      rx_words[b]++;
      rx_window_words[b]++;

      // pick to output register
      if (!ready_history[b][4])
        fail($sformatf("bundle %0d word shown although tdm_out_ready[%0d] was low 4 edges before its output edge (Playout timing, edge 0 to edge 4)", b, b));
      if (!ready_history[b][0])
        words_after_fall++;

      if (tdm_out_lost === 1'b1) begin
        rx_lost[b]++;
        if (lost_spacing_on && b == 0 && rx_known[b]) begin
          lost_spacing_count++;
          if (cycle - rx_last_cycle[b] < lost_spacing_low)
            lost_spacing_low = int'(cycle - rx_last_cycle[b]);
          if (cycle - rx_last_cycle[b] > lost_spacing_high)
            lost_spacing_high = int'(cycle - rx_last_cycle[b]);
        end
        check(pattern_matches(b, tdm_out_data),
              $sformatf("bundle %0d lost word shows 0x%08h, expected PATTERN 0x%08h (Receive, Playing)", b, tdm_out_data, cfg_pattern[b]));
        if (!rx_known[b])
          fail($sformatf("bundle %0d plays a lost word before any payload since start-up (Receive, Start-up)", b));
        else begin
          state = fe_state[b][rx_next[b][15:4]];
          if (!rx_loss_allowed[b] && state == ST_SENT)
            fail($sformatf("bundle %0d declared word 0x%04h lost although its fragment was delivered on member %0d (Receive, Playing)",
                           b, rx_next[b], fe_member_of[b][rx_next[b][15:4]]));
          if (!rx_loss_allowed[b] && state == ST_UNSENT && cfg_wait[b] == 0)
            fail($sformatf("bundle %0d declared word 0x%04h lost beyond the last fragment sent, with WAIT_LIMIT 0 (Receive, Playing)", b, rx_next[b]));
          rx_next[b] += 16'd1;
        end
      end
      else begin
        rx_payload[b]++;
        seq = tdm_out_data[31:16];
        if (tdm_out_data !== payload_word(b, seq)) begin
          if (tdm_out_data[12:8] == 5'h1F && tdm_out_data[15:13] == 3'b101 && int'(tdm_out_data[7:6]) != b
              && tdm_out_data === payload_word(int'(tdm_out_data[7:6]), seq))
            fail($sformatf("bundle %0d plays bundle %0d's word 0x%04h (Requests that meet, bundle changed)", b, tdm_out_data[7:6], seq));
          else
            fail($sformatf("bundle %0d plays 0x%08h with tdm_out_lost low, which is no stored payload word (Playout timing, word order)", b, tdm_out_data));
        end
        else begin
          state = fe_state[b][seq[15:4]];
          if (state == ST_UNSENT || state == ST_DROPPED)
            fail($sformatf("bundle %0d plays payload 0x%04h whose fragment was never delivered", b, seq));
          if (played[b][seq])
            fail($sformatf("bundle %0d plays word 0x%04h a second time (Playout timing, no word twice)", b, seq));
          played[b][seq] = 1;
        end
        if (!rx_known[b] && !startup_checked[b] && first_arrival[b] != 0)
          check_startup(b, seq);
        if (!rx_known[b]) begin
          check(seq[3:0] == 4'd0, $sformatf("bundle %0d starts playing at 0x%04h, not at a fragment's first word (Receive, Start-up)", b, seq));
          rx_known[b] = 1;
          rx_base[b] = seq;
        end
        else if (seq != rx_next[b]) begin
          if (rx_jump_allowed[b] && cycle - rx_last_cycle[b] >= longint'(cfg_playout[b]) && seq[3:0] == 4'd0) begin
            rx_jumps[b]++;
            rx_base[b] = seq;
            $display("NOTE %0.1f ns bundle %0d restarts play at 0x%04h after 0x%04h (gap %0d cycles)", $realtime, b, seq, rx_next[b],
                     cycle - rx_last_cycle[b]);
          end
          else
            fail($sformatf("bundle %0d plays 0x%04h where 0x%04h was expected (Playout timing, expected-number order)", b, seq, rx_next[b]));
        end
        rx_next[b] = seq + 16'd1;
      end
      rx_last_cycle[b] = cycle;
    end
    else if (tdm_out_valid !== 1'b0 && core_release_edges > 2)
      fail("tdm_out_valid is unknown");

    for (int k = 0; k < BUNDLES; k++)
      ready_history[k] = {ready_history[k][6:0], tdm_out_ready[k]};
  endfunction

  // The first start after enable waits PLAYOUT_DELAY from the first fragment and takes the earliest one.
  function automatic void check_startup(int b, logic [15:0] seq);
    longint waited;
    int     earlier;
    startup_checked[b] = 1;
    waited = cycle - first_arrival[b];
    $display("NOTE bundle %0d starts at 0x%04h, %0d cycles after its first fragment arrived (PLAYOUT_DELAY %0d)", b, seq, waited, cfg_playout[b]);
    check(waited >= longint'(cfg_playout[b]),
          $sformatf("bundle %0d plays %0d cycles after its first fragment, before PLAYOUT_DELAY %0d (Receive, Start-up)", b, waited, cfg_playout[b]));
    if (out_ready_mode[b] == 0)
      check(waited <= longint'(cfg_playout[b]) + 64,
            $sformatf("bundle %0d plays %0d cycles after its first fragment, far beyond PLAYOUT_DELAY %0d (Receive, Start-up)", b, waited, cfg_playout[b]));

    // fragments in well before the timer expired were offered when the expected number was taken
    earlier = 0;
    for (int f = 0; f < 4096; f++)
      if (arrival[b][f] != 0 && arrival[b][f] + 64 < first_arrival[b] + longint'(cfg_playout[b])
          && serial_diff(seq, {12'(f), 4'd0}) > 0)
        earlier++;
    check(earlier == 0, $sformatf("bundle %0d starts at 0x%04h although %0d earlier fragments were offered (Receive, Start-up: earliest fragment)", b, seq, earlier));
  endfunction

  function automatic void shift_rx_history();
    for (int b = 0; b < BUNDLES; b++) begin
      for (int k = 15; k > 0; k--) begin
        rx_history[b][k] = rx_history[b][k - 1];
        rx_history_known[b][k] = rx_history_known[b][k - 1];
      end
      rx_history[b][0] = rx_next[b];
      rx_history_known[b][0] = rx_known[b];
    end
  endfunction

  // TRANSMIT CHECKS
  function automatic int rotation_next(int b);
    int m;
    for (int step = 1; step <= members; step++) begin
      m = (tx_last_member[b] + step + members) % members;
      if (tx_last_member[b] < 0)
        m = step - 1;
      if (member_tx(m, b))
        return m;
    end
    return -1;
  endfunction

  function automatic void tx_push(logic [31:0] data, bit last, bit header, int b);
    tx_expect_t entry;
    entry.data = data;
    entry.other = data;
    entry.pad = 1'b0;
    entry.last = last;
    entry.header = header;
    entry.bundle = 2'(b);
    tx_expect.push_back(entry);
  endfunction

  function automatic void tx_close(bit was_cut);
    if (!tx_burst_dropped) begin
      tx_expect[tx_expect.size() - 1].last = 1'b1;
      exp_tx_bursts++;
      tx_seq[tx_burst_bundle] += 16'd16;
    end
    tx_phase = was_cut ? 2 : 0;
  endfunction

  // A burst starts when its first word is offered, since the header may leave before that word is taken.
  function automatic void tx_burst_start(int b);
    int m;
    tx_burst_bundle = b;
    tx_count = 0;
    m = rotation_next(b);
    tx_burst_dropped = m < 0;
    if (m < 0)
      exp_tx_dropped++;
    else begin
      if (!tx_seq_known[b])
        fail($sformatf("bench: bundle %0d transmit sequence unknown", b));
      tx_last_member[b] = m;
      tx_push(header_word(tx_seq[b], member_rx(m), m, 10'd0), 1'b0, 1'b1, b);
    end
    tx_phase = 1;
  endfunction

  function automatic void tx_model_word(logic [31:0] data, int b, bit last);
    int m;
    if (tx_phase == 2) begin
      if (last)
        tx_phase = 0;
      return;
    end
    if (tx_phase == 0)
      tx_burst_start(b);
    tx_count++;
    if (tx_burst_dropped)
      tx_transfer_cycles.delete();
    else begin
      tx_push(data, 1'b0, 1'b0, tx_burst_bundle);
      tx_transfer_cycles.push_back(cycle);
      if (tx_transfer_cycles.size() > 16) begin
        if (tx_transfer_cycles[16] - tx_transfer_cycles[0] < 17)
          fail($sformatf("tdm_in took 17 words in %0d cycles; the header bubble is missing (Transmit)",
                         tx_transfer_cycles[16] - tx_transfer_cycles[0] + 1));
        void'(tx_transfer_cycles.pop_front());
      end
    end
    if (last && tx_count < 16) begin
      if (tx_burst_dropped)
        tx_odd_drops++;
      else begin
        for (int i = tx_count; i < 16; i++) begin
          tx_push(cfg_pattern[tx_burst_bundle], 1'b0, 1'b0, tx_burst_bundle);
          tx_expect[tx_expect.size() - 1].pad = 1'b1;
          if (cycle <= cfg_pattern_until[tx_burst_bundle])
            tx_expect[tx_expect.size() - 1].other = cfg_pattern_old[tx_burst_bundle];
        end
        exp_tx_padded++;
      end
      tx_close(0);
    end
    else if (tx_count == 16) begin
      if (!last) begin
        if (tx_burst_dropped)
          tx_odd_drops++;
        else
          exp_tx_cut++;
      end
      tx_close(!last);
    end
  endfunction

  function automatic void monitor_ptx();
    tx_expect_t entry;
    if (ptx_valid === 1'b1 && ptx_ready === 1'b1) begin
      if (measure_on)
        measure_ptx++;
      ptx_words_in_packet++;
      if (tx_expect.size() == 0)
        fail($sformatf("ptx sends 0x%08h last %0b with no packet expected (Transmit)", ptx_data, ptx_last));
      else begin
        entry = tx_expect.pop_front();
        if (entry.header) begin
          check(ptx_data === entry.data,
                $sformatf("ptx header 0x%08h (seq 0x%04h far_rx %0b member %0d), expected 0x%08h (seq 0x%04h far_rx %0b member %0d) for bundle %0d (Transmit, Fragments)",
                          ptx_data, ptx_data[31:16], ptx_data[15], ptx_data[12:8], entry.data, entry.data[31:16], entry.data[15], entry.data[12:8], entry.bundle));
          check(ptx_words_in_packet == 1, "ptx header is not the first word of its packet (Fragments)");
        end
        // padding still in the striper may take a PATTERN written since the burst ended
        else if (entry.pad)
          check(ptx_data === entry.data || ptx_data === entry.other || pattern_matches(int'(entry.bundle), ptx_data),
                $sformatf("ptx padding word %0d of bundle %0d is 0x%08h, expected PATTERN 0x%08h (Transmit)", ptx_words_in_packet - 1, entry.bundle, ptx_data, entry.data));
        else
          check(ptx_data === entry.data,
                $sformatf("ptx payload word %0d of bundle %0d is 0x%08h, expected 0x%08h (Transmit)", ptx_words_in_packet - 1, entry.bundle, ptx_data, entry.data));
        check(ptx_last === entry.last, $sformatf("ptx_last is %0b on word %0d of a packet (Fragments, 17 words)", ptx_last, ptx_words_in_packet));
      end
      if (ptx_last === 1'b1) begin
        check(ptx_words_in_packet == 17, $sformatf("ptx packet of %0d words (Fragments)", ptx_words_in_packet));
        ptx_words_in_packet = 0;
        tx_packets_out++;
      end
    end
    if (ptx_hold)
      check(ptx_valid === 1'b1 && {ptx_last, ptx_data} === ptx_held, "ptx_valid withdrawn or ptx data changed before the transfer (valid/ready)");
    ptx_hold = ptx_valid === 1'b1 && ptx_ready !== 1'b1;
    ptx_held = {ptx_last, ptx_data};
  endfunction

  function automatic void monitor_fres();
    flow_result_t expected;
    if (fres_valid === 1'b1 && fres_ready === 1'b1) begin
      results_taken++;
      if (fres_expect.size() == 0)
        fail("fres gives a result with no key outstanding (Flow hasher)");
      else begin
        expected = fres_expect.pop_front();
        check(fres_label === expected.label && fres_none === expected.none && fres_member === expected.member,
              $sformatf("fres label 0x%05h member %0d none %0b, expected label 0x%05h member %0d none %0b (Flow hasher)",
                        fres_label, fres_member, fres_none, expected.label, expected.member, expected.none));
        if (expected.none)
          results_none++;
      end
    end
    if (fres_hold)
      check(fres_valid === 1'b1 && {fres_label, fres_member, fres_none} === fres_held,
            "fres_valid withdrawn or fres fields changed before the transfer (Flow hasher)");
    fres_hold = fres_valid === 1'b1 && fres_ready !== 1'b1;
    fres_held = {fres_label, fres_member, fres_none};
  endfunction

  // DRIVERS
  function automatic void compose_burst();
    tdm_word_t word;
    int        b;
    int        length;
    int        last_at;
    int        kind;
    if (tx_bundle_count == 0)
      return;
    b = tx_bundle_list[tx_bundle_rr % tx_bundle_count];
    tx_bundle_rr++;
    length = 16;
    last_at = 15;
    if (tx_length_mode == 1 && rotation_next(b) >= 0) begin
      kind = random_range(0, 9);
      if (kind == 7) begin
        length = random_range(1, 15);
        last_at = length - 1;
      end
      else if (kind == 8) begin
        length = random_range(17, 24);
        last_at = length - 1;
      end
      else if (kind == 9) begin
        length = 16;
        last_at = -1;
      end
    end
    for (int i = 0; i < length; i++) begin
      word.data = tdm_word(b, tx_burst_id, i);
      word.bundle = (i > 0 && tx_junk_bundle) ? 2'(random32()) : 2'(b);
      word.last = i == last_at;
      tdm_in_words.push_back(word);
    end
    tx_burst_id++;
    tx_bursts_in++;
  endfunction

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int i = 0; i < 10; i++)
      key[i * 32 +: 32] = random32();
    return key;
  endfunction

  real last_edge_time = -1.0;
  bit  reset_pulse_seen;

  always @(posedge clk) begin : bench_cycle
    logic [19:0]  label;
    logic [4:0]   member;
    bit           none;
    flow_result_t result;

    cycle++;

    // reset tracking, including a pulse that fell between the last edge and this one
    reset_pulse_seen = core_reset_rise_time > last_edge_time;
    last_edge_time = $realtime;
    if (rst_n !== 1'b1 || reset_pulse_seen) begin
      if (core_out_of_reset)
        models_core_reset();
      core_out_of_reset = 0;
      core_release_edges = rst_n === 1'b1 ? 1 : 0;
    end
    else if (core_release_edges < 1000) begin
      core_release_edges++;
      if (core_release_edges > 2)
        core_out_of_reset = 1;
    end

    // In test mode the reset reaches the flops straight from the pin, one edge sooner
    if (rst_n !== 1'b1 || core_release_edges <= (test_mode === 1'b1 ? 1 : 2))
      check(prx_ready === 1'b0 && ptx_valid === 1'b0 && fkey_ready === 1'b0 && fres_valid === 1'b0
            && tdm_in_ready === 1'b0 && tdm_out_valid === 1'b0,
            $sformatf("a port handshake is high while the core is in reset (release edge %0d): prx_ready %b ptx_valid %b fkey_ready %b fres_valid %b tdm_in_ready %b tdm_out_valid %b (Clocks and resets)",
                      core_release_edges, prx_ready, ptx_valid, fkey_ready, fres_valid, tdm_in_ready, tdm_out_valid));
    else if (core_release_edges >= (test_mode === 1'b1 ? 2 : 4))
      check(prx_ready === 1'b1, $sformatf("prx_ready is %b %0d edges after rst_n rose, test_mode %b (Receive: high whenever out of reset)", prx_ready, core_release_edges, test_mode));
    if (rst_n === 1'b1 && prx_ready === 1'b1 && prx_ready_rise_edge == 0)
      prx_ready_rise_edge = core_release_edges;

    // monitors
    monitor_tdm_out();
    monitor_ptx();
    monitor_fres();
    reorder_decide();
    if (scan_out !== 8'h00 && core_release_edges > 2 && test_mode === 1'b0)
      fail($sformatf("scan_out is 0x%02h in functional operation", scan_out));

    if (tdm_in_valid === 1'b1 && tx_phase == 0 && core_out_of_reset)
      tx_burst_start(int'(tdm_in_bundle));
    if (tdm_in_valid === 1'b1 && tdm_in_ready === 1'b1) begin
      tx_model_word(tdm_in_data, int'(tdm_in_bundle), tdm_in_last);
      void'(tdm_in_words.pop_front());
    end

    if (fkey_valid === 1'b1 && fkey_ready === 1'b1) begin
      flow_result(fkey_data, cfg_seed, cfg_ecmp & member_mask(members), label, member, none);
      result.label = label;
      result.member = member;
      result.none = none;
      fres_expect.push_back(result);
      keys_taken++;
      if (measure_on)
        measure_fkey++;
      void'(key_queue.pop_front());
    end

    if (prx_valid === 1'b1 && prx_ready === 1'b1) begin
      if (measure_on)
        measure_prx++;
      if (prx_header_next)
        prx_header_taken(prx_data);
      else if (prx_last === 1'b1 && prx_meta.kind == K_GOOD && prx_words.size() == 1 && int'(prx_meta.words) == 17
               && member_rx(int'(prx_meta.member))) begin
        arrival[prx_meta.bundle][prx_meta.seq[15:4]] = cycle;
        reorder_stored(int'(prx_meta.bundle), prx_meta.seq);
        if (first_arrival[prx_meta.bundle] == 0 && cfg_bundle_enable[prx_meta.bundle])
          first_arrival[prx_meta.bundle] = cycle;
      end
      prx_header_next = prx_last;
      void'(prx_words.pop_front());
    end
    if (measure_on) begin
      measure_cycles++;
      if (prx_valid !== 1'b1)
        measure_prx_idle++;
    end

    // far end and receive driver
    fe_generate();
    if (prx_words.size() == 0)
      prx_next_packet();
    if (prx_words.size() > 0 && !(prx_gap_on && !prx_header_next && prx_words.size() == prx_gap_left)) begin
      prx_valid <= 1'b1;
      prx_data <= prx_words[0].data;
      prx_last <= prx_words[0].last;
    end
    else begin
      prx_valid <= 1'b0;
      prx_last <= 1'b0;
    end

    // framer transmit side
    if (tdm_in_words.size() == 0 && tx_on && !chance(tx_gap_per_mille))
      compose_burst();
    if (tdm_in_words.size() > 0) begin
      tdm_in_valid <= 1'b1;
      tdm_in_data <= tdm_in_words[0].data;
      tdm_in_bundle <= tdm_in_words[0].bundle;
      tdm_in_last <= tdm_in_words[0].last;
    end
    else begin
      tdm_in_valid <= 1'b0;
      tdm_in_last <= 1'b0;
    end

    // header parser
    if (key_queue.size() == 0 && key_on && !chance(key_gap_per_mille))
      key_queue.push_back(random_key());
    if (key_queue.size() > 0) begin
      fkey_valid <= 1'b1;
      fkey_data <= key_queue[0];
    end
    else
      fkey_valid <= 1'b0;

    // sinks
    ptx_ready <= ptx_mode == 0 ? 1'b1 : ptx_mode == 2 ? 1'b0 : 1'(random32() % 2);
    fres_ready <= fres_mode == 0 ? 1'b1 : fres_mode == 2 ? 1'b0 : 1'(random32() % 3 != 0);
    for (int b = 0; b < BUNDLES; b++)
      case (out_ready_mode[b])
        0: tdm_out_ready[b] <= 1'b1;
        1: tdm_out_ready[b] <= 1'b0;
        default: if (tdm_out_ready[b] ? chance(60) : chance(300)) tdm_out_ready[b] <= ~tdm_out_ready[b];
      endcase

    shift_rx_history();
  end

  function automatic void models_core_reset();
    for (int b = 0; b < BUNDLES; b++) begin
      rx_known[b] = 0;
      tx_last_member[b] = -1;
      tx_seq_known[b] = 0;
      rx_words[b] = 0;
      rx_lost[b] = 0;
    end
    tx_expect.delete();
    tx_transfer_cycles.delete();
    reorder_checks.delete();
    tx_phase = 0;
    ptx_words_in_packet = 0;
    ptx_hold = 0;
    fres_hold = 0;
    fres_expect.delete();
    exp_tx_bursts = 0;
    exp_tx_padded = 0;
    exp_tx_cut = 0;
    exp_tx_dropped = 0;
    tx_odd_drops = 0;
    exp_bad_headers = 0;
    for (int m = 0; m < 32; m++) begin
      exp_headers[m] = 0;
      exp_commits[m] = 0;
      exp_length[m] = 0;
      exp_far_rx_known[m] = 0;
      lead_known[m] = 0;
    end
    prx_ready_rise_edge = 0;
    for (int b = 0; b < BUNDLES; b++) begin
      first_arrival[b] = 0;
      startup_checked[b] = 0;
      for (int f = 0; f < 4096; f++)
        arrival[b][f] = 0;
    end
    if (!prx_header_next)
      prx_meta.kind = K_CUT;
    prx_header_next = 1;
    counts_exact = 0;
    shadow_reset();
  endfunction

  // APB SIDE MONITOR
  bit apb_pready_before = 0;

  always @(posedge pclk) begin : apb_monitor
    if (presetn !== 1'b1)
      apb_release_edges = 0;
    else if (apb_release_edges < 1000)
      apb_release_edges++;
    if (presetn !== 1'b1 || apb_release_edges <= 2)
      check(apb_pready !== 1'b1, $sformatf("apb_pready is high during the APB reset (release edge %0d) (Clocks and resets, APB reset)", apb_release_edges));
    if (apb_pready === 1'b1 && apb_pready_before)
      fail("apb_pready is high for two pclk cycles in a row (APB)");
    apb_pready_before = apb_pready === 1'b1;
  end

  // TEST MODE APB MONITOR
  // With test_mode high the bridge runs on clk, so its completion follows a rising edge of clk.
  real clk_rise_time = -1.0;
  bit  apb_pready_before_clk = 0;
  int  apb_test_mode_completions = 0;

  always @(posedge clk) begin : apb_monitor_test_mode
    clk_rise_time = $realtime;
    if (apb_on_clk && apb_pready === 1'b1 && apb_pready_before_clk)
      fail("apb_pready is high for two clk cycles in a row in test mode (APB)");
    apb_pready_before_clk = apb_pready === 1'b1;
  end

  always @(posedge apb_pready) begin
    if (apb_on_clk) begin
      apb_test_mode_completions++;
      check(clk === 1'b1 && $realtime == clk_rise_time,
            $sformatf("apb_pready rose at %0.2f ns in test mode, not on the rising edge of clk at %0.2f ns (Clocks and resets, test mode)",
                      $realtime, clk_rise_time));
      check(apb_busy, "apb_pready rose in test mode with no access open (APB)");
    end
  end
