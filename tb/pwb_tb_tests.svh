  // RUN CONTROL
  int     tests_left = 0;        // tests still to come in this run
  int     checks_at_start;
  int     errors_at_start;
  longint cycle_at_start;

  task automatic bench_start(input longint limit);
    int unsigned seed;
    logic [31:0] caps;

    // A test that follows another drops the resets away from both clock edges, since the
    // monitors sample on those edges.
    if (cycle > 0) begin
      test_mode = 1'b0;
      pclk_on = 1;
      cycles(4);
      @(posedge pclk);
      #7.0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    rng_state = seed * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (rng_state == 0)
      rng_state = 1;
    watchdog_cycles = cycle + limit;
    checks_at_start = checks;
    errors_at_start = errors;
    cycle_at_start = cycle;
    members = 24;
    shadow_reset();
    models_init();

    // A test that follows another in the same run starts from a fresh model, so the reset below
    // must not be taken as a core reset in traffic.
    core_out_of_reset = 0;
    apb_on_clk = 0;
    apb_limit = 10;

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    prx_valid = 1'b0;
    prx_last = 1'b0;
    prx_data = '0;
    ptx_ready = 1'b1;
    fkey_valid = 1'b0;
    fkey_data = '0;
    fres_ready = 1'b1;
    tdm_in_valid = 1'b0;
    tdm_in_data = '0;
    tdm_in_bundle = '0;
    tdm_in_last = 1'b0;
    tdm_out_ready = 4'hF;

    #97.1;
    presetn = 1'b1;
    #31.3;
    rst_n = 1'b1;
    cycles(8);

    apb_read(12'(R_CAPS), caps);
    members = int'(caps[7:0]);
    $display("NOTE CAPS 0x%08h: %0d members", caps, members);
    check(members >= 12 && members <= 24, $sformatf("CAPS gives %0d members, outside 12 to 24 (Registers, CAPS)", members));
    if (members < 12 || members > 24)
      members = 24;
    read_tx_seq();
  endtask

  task automatic bench_finish();
    $display("SUMMARY %s: %0d checks, %0d errors, %0d cycles, longest APB access %0d pclk cycles",
             test_name, checks - checks_at_start, errors - errors_at_start, cycle - cycle_at_start, apb_cycles_max);
    if (tests_left > 0)
      return;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // CONFIGURATION
  task automatic read_tx_seq();
    logic [31:0] data;
    for (int b = 0; b < BUNDLES; b++) begin
      apb_read(bundle_reg(b, B_TX_SEQ), data);
      check(data[3:0] == 4'd0, $sformatf("TX_SEQ of bundle %0d is 0x%04h, not a multiple of 16 (Fragments)", b, data[15:0]));
      tx_seq[b] = data[15:0];
      tx_seq_known[b] = 1;
    end
  endtask

  task automatic setup_member(input int m, input int b, input bit rx, input bit tx);
    apb_write(member_reg(m, M_CTRL), {26'd0, 2'(b), 1'b0, tx, rx, 1'b1});
  endtask

  task automatic setup_bundle(input int b, input int playout, input int wait_limit, input int max_lead, input int late_limit);
    apb_write(bundle_reg(b, B_PATTERN), bundle_pattern(b, 0));
    apb_write(bundle_reg(b, B_PLAYOUT_DELAY), 32'(playout));
    apb_write(bundle_reg(b, B_WAIT_LIMIT), 32'(wait_limit));
    apb_write(bundle_reg(b, B_MAX_LEAD), 32'(max_lead));
    apb_write(bundle_reg(b, B_LATE_LIMIT), 32'(late_limit));
    apb_write(bundle_reg(b, B_CTRL), 32'd1);
  endtask

  task automatic setup_hasher(input logic [351:0] seed, input logic [31:0] mask);
    for (int k = 0; k < 11; k++)
      apb_write(12'(R_HASH_SEED + 4 * k), seed[32 * k +: 32]);
    apb_write(12'(R_ECMP_MASK), mask);
  endtask

  function automatic logic [351:0] random_seed();
    logic [351:0] seed;
    for (int k = 0; k < 11; k++)
      seed[32 * k +: 32] = random32();
    return seed;
  endfunction

  // Start the far end of a bundle now, with the given members.
  function automatic void far_end_start(int b, int period);
    fe_period[b] = period;
    fe_next_time[b] = cycle + 4 + b * 5;
    fe_on[b] = 1;
  endfunction

  // Stop transmit bursts at a burst boundary and wait until ptx has sent all.
  task automatic transmit_pause();
    longint deadline;
    tx_on = 0;
    deadline = cycle + 3000;
    while ((tdm_in_words.size() > 0 || tx_expect.size() > 0) && cycle < deadline)
      @(posedge clk);
    check(tdm_in_words.size() == 0 && tx_expect.size() == 0,
          $sformatf("transmit did not drain: %0d words waiting on tdm_in, %0d expected on ptx (Transmit)", tdm_in_words.size(), tx_expect.size()));
  endtask

  task automatic keys_pause();
    longint deadline;
    key_on = 0;
    deadline = cycle + 2000;
    while (key_queue.size() > 0 && cycle < deadline)
      @(posedge clk);
    check(key_queue.size() == 0, "fkey_ready stays low with fres_ready high (Flow hasher)");
  endtask

  task automatic prx_hold();
    longint deadline;
    prx_pause = 1;
    deadline = cycle + 2000;
    while (prx_words.size() > 0 && cycle < deadline)
      @(posedge clk);
  endtask

  // Stop every source and wait until all that was sent has come out.
  task automatic quiesce();
    longint deadline;
    for (int b = 0; b < BUNDLES; b++)
      fe_on[b] = 0;
    tx_on = 0;
    key_on = 0;
    prx_pause = 0;
    deadline = cycle + 20000;
    while ((fe_pending.size() > 0 || prx_words.size() > 0 || inject_meta.size() > 0 || tdm_in_words.size() > 0
            || key_queue.size() > 0) && cycle < deadline)
      @(posedge clk);
    check(fe_pending.size() == 0 && prx_words.size() == 0 && tdm_in_words.size() == 0 && key_queue.size() == 0,
          "sources did not drain: a port stayed not ready");
    ptx_mode = 0;
    fres_mode = 0;
    deadline = cycle + 3000;
    while ((tx_expect.size() > 0 || fres_expect.size() > 0) && cycle < deadline)
      @(posedge clk);
    check(tx_expect.size() == 0, $sformatf("%0d expected ptx words never sent (Transmit)", tx_expect.size()));
    check(fres_expect.size() == 0, $sformatf("%0d keys without a result on fres (Flow hasher)", fres_expect.size()));
    deadline = cycle + 6000;
    while (cycle < last_tdm_out_cycle + 400 && cycle < deadline)
      @(posedge clk);
  endtask

  // CHECKS AFTER A RUN
  function automatic void check_all_played(int b, int minimum);
    logic [11:0] number;
    logic [11:0] stop;
    int          missing;
    check(rx_payload[b] >= minimum, $sformatf("bundle %0d played only %0d payload words, expected at least %0d", b, rx_payload[b], minimum));
    if (!rx_known[b])
      return;
    missing = 0;
    number = rx_base[b][15:4];
    stop = fe_seq[b][15:4];
    while (number != stop) begin
      if (fe_state[b][number] == ST_SENT)
        for (int i = 0; i < 16; i++)
          if (!played[b][{number, 4'(i)}]) begin
            missing++;
            if (missing <= 3)
              fail($sformatf("bundle %0d never played word 0x%04h, delivered on member %0d (Receive, Playing)",
                             b, {number, 4'(i)}, fe_member_of[b][number]));
          end
      number++;
    end
    check(missing == 0, $sformatf("bundle %0d: %0d delivered words never played", b, missing));
  endfunction

  task automatic check_transmit_counters();
    logic [31:0] data;
    expect_read(12'(R_TX_BURSTS), '1, 32'(exp_tx_bursts), "TX_BURSTS");
    expect_read(12'(R_TX_DROPPED), '1, 32'(exp_tx_dropped), "TX_DROPPED");
    if (tx_odd_drops == 0) begin
      expect_read(12'(R_TX_PADDED), '1, 32'(exp_tx_padded), "TX_PADDED");
      expect_read(12'(R_TX_CUT), '1, 32'(exp_tx_cut), "TX_CUT");
    end
    else begin
      apb_read(12'(R_TX_PADDED), data);
      check(data >= 32'(exp_tx_padded) && data <= 32'(exp_tx_padded + tx_odd_drops), $sformatf("TX_PADDED %0d, expected %0d to %0d", data, exp_tx_padded, exp_tx_padded + tx_odd_drops));
      apb_read(12'(R_TX_CUT), data);
      check(data >= 32'(exp_tx_cut) && data <= 32'(exp_tx_cut + tx_odd_drops), $sformatf("TX_CUT %0d, expected %0d to %0d", data, exp_tx_cut, exp_tx_cut + tx_odd_drops));
    end
    for (int b = 0; b < BUNDLES; b++)
      if (tx_seq_known[b])
        expect_read(bundle_reg(b, B_TX_SEQ), 32'h0000_FFFF, 32'(tx_seq[b]), $sformatf("TX_SEQ of bundle %0d", b));
  endtask

  task automatic check_play_counters(input int b);
    expect_read(bundle_reg(b, B_PLAYED), '1, 32'(rx_words[b]), $sformatf("PLAYED of bundle %0d", b));
    expect_read(bundle_reg(b, B_LOST), '1, 32'(rx_lost[b]), $sformatf("LOST of bundle %0d", b));
  endtask

  // Exact receive counters of a member, for runs without flushed fragments.
  task automatic check_member_counters(input int m, input int late = 0, input int full = 0);
    logic [31:0] data;
    expect_read(member_reg(m, M_COUNTS), '1, {16'(exp_headers[m]), 16'(exp_commits[m])}, $sformatf("COUNTS of member %0d", m));
    expect_read(member_reg(m, M_DROPS), 32'h00FF_FFFF, {8'd0, 8'(exp_length[m]), 8'(full), 8'(late)},
                $sformatf("DROPS of member %0d (late %0d, full %0d expected)", m, late, full));
    apb_read(member_reg(m, M_STATUS), data);
    check(data[4:0] == 5'd0 && data[9] == 1'b0, $sformatf("MEMBER_STATUS of member %0d is 0x%08h after the traffic drained, expected no slot in use (Registers)", m, data));
    if (exp_far_rx_known[m])
      check(data[8] == exp_far_rx[m], $sformatf("MEMBER_STATUS.far_rx of member %0d is %0b, last accepted header had %0b (Registers)", m, data[8], exp_far_rx[m]));
  endtask

  task automatic check_delay_last(input int m);
    logic [31:0] data;
    int          lead;
    if (!lead_known[m])
      return;
    apb_read(member_reg(m, M_DELAY_LAST), data);
    lead = int'($signed(data[15:0]));
    check(data[16] == 1'b1, $sformatf("DELAY_LAST of member %0d has no measurement (Receive, step 2)", m));
    check(lead >= lead_low[m] && lead <= lead_high[m],
          $sformatf("DELAY_LAST of member %0d is %0d, expected %0d to %0d (Receive, step 2)", m, lead, lead_low[m], lead_high[m]));
  endtask

  task automatic check_delay_range(input int m);
    logic [31:0] data;
    int          least;
    int          greatest;
    if (range_unbounded[m] || range_certain[m] == 0)
      return;
    apb_read(member_reg(m, M_DELAY_RANGE), data);
    least = int'($signed(data[15:0]));
    greatest = int'($signed(data[31:16]));
    check(least >= range_min_low[m] && least <= range_min_high[m],
          $sformatf("DELAY_RANGE least lead of member %0d is %0d, expected %0d to %0d (Registers, DELAY_RANGE)", m, least, range_min_low[m], range_min_high[m]));
    check(greatest >= range_max_low[m] && greatest <= range_max_high[m],
          $sformatf("DELAY_RANGE greatest lead of member %0d is %0d, expected %0d to %0d (Registers, DELAY_RANGE)", m, greatest, range_max_low[m], range_max_high[m]));
  endtask

  task automatic clear_delay_ranges(input int first, input int count);
    range_on = 1;
    for (int m = first; m < first + count; m++) begin
      range_unbounded[m] = 0;
      range_certain[m] = 0;
      range_min_low[m] = 32767;
      range_min_high[m] = 32767;
      range_max_low[m] = -32768;
      range_max_high[m] = -32768;
    end
    range_maybe_until = cycle + 1000000;
    for (int m = first; m < first + count; m++)
      apb_write(member_reg(m, M_DELAY_RANGE), random32());
    range_maybe_until = cycle + 10;
  endtask

  // The expected number read over APB lies between the words shown before and after the access.
  task automatic check_rx_state(input int b);
    logic [31:0] data;
    logic [15:0] low;
    longint      start;
    start = cycle;
    low = rx_next[b];
    apb_read(bundle_reg(b, B_RX_STATE), data);
    check(data[1:0] == 2'd2, $sformatf("RX_STATE of bundle %0d shows state %0d in traffic, expected playing (Registers)", b, data[1:0]));
    check(serial_diff(data[31:16], low) >= -2 && serial_diff(data[31:16], rx_next[b]) <= 8,
          $sformatf("RX_STATE of bundle %0d shows expected number 0x%04h, the words shown during the read ran from 0x%04h to 0x%04h (Registers, RX_STATE)",
                    b, data[31:16], low, rx_next[b]));
  endtask

  // STANDARD TRAFFIC
  // Bundle b takes members b, b + bundles, ... below MEMBERS, and the framer sends bursts round the bundles.
  task automatic standard_setup(input int bundles, input int per_bundle, input int playout);
    int count;
    for (int b = 0; b < bundles; b++) begin
      count = 0;
      for (int i = 0; i < per_bundle; i++)
        if (b + i * bundles < members) begin
          setup_member(b + i * bundles, b, 1, 1);
          count++;
        end
      fe_set_members(b, b, count, bundles);
      setup_bundle(b, playout, 0, 0, 0);
      tx_bundle_list[b] = b;
    end
    tx_bundle_count = bundles;
    for (int b = bundles; b < BUNDLES; b++)
      apb_write(bundle_reg(b, B_PATTERN), bundle_pattern(b, 0));
  endtask

  // TESTS
  task automatic test_workload();
    int  per_bundle;
    real rx_rate;
    real tx_rate;
    bench_start(60000);
    per_bundle = (members + BUNDLES - 1) / BUNDLES;
    for (int m = 0; m < members; m++)
      fe_delay[m] = random_range(0, 96);
    standard_setup(BUNDLES, per_bundle, 300);
    setup_hasher(random_seed(), random32());
    after_write_settle();

    // bundle 0 crosses the wrap of the sequence numbers
    fe_seq[0] = 16'hFE00;
    for (int b = 0; b < BUNDLES; b++)
      far_end_start(b, 60);
    tx_on = 1;
    key_on = 1;
    cycles(1500);
    clear_delay_ranges(0, members);

    // throughput window
    measure_cycles = 0;
    measure_prx = 0;
    measure_ptx = 0;
    measure_fkey = 0;
    measure_prx_idle = 0;
    measure_on = 1;
    cycles(3000);
    measure_on = 0;
    for (int b = 0; b < BUNDLES; b++)
      check_rx_state(b);
    rx_rate = real'(measure_prx) / real'(measure_cycles);
    tx_rate = real'(measure_ptx) / real'(measure_cycles);
    $display("FIGURE rx_words_per_cycle %0.4f", rx_rate);
    $display("FIGURE tx_words_per_cycle %0.4f", tx_rate);
    $display("NOTE window %0d cycles: prx %0d, ptx %0d, fkey %0d transfers", measure_cycles, measure_prx, measure_ptx, measure_fkey);
    check(measure_prx_idle == 0, $sformatf("bench: prx_valid was low in %0d cycles of the window", measure_prx_idle));
    check(measure_prx == measure_cycles, $sformatf("prx took %0d words in %0d cycles with prx_valid held high (Throughput)", measure_prx, measure_cycles));
    check(measure_ptx == measure_cycles, $sformatf("ptx sent %0d words in %0d cycles with bursts back to back and ptx_ready high (Throughput)", measure_ptx, measure_cycles));
    check(measure_fkey == measure_cycles, $sformatf("fkey took %0d keys in %0d cycles with fres_ready high (Flow hasher)", measure_fkey, measure_cycles));

    quiesce();
    for (int b = 0; b < BUNDLES; b++) begin
      check_all_played(b, 1000);
      check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words with no loss on any member", b, rx_lost[b]));
      check(rx_jumps[b] == 0, "no restart expected");
      check_play_counters(b);
      expect_read(bundle_reg(b, B_RX_STATE), 32'h0000_0003, 32'd2, $sformatf("RX_STATE of bundle %0d", b));
      expect_read(bundle_reg(b, B_RESTARTS), 32'h0000_FFFF, 32'd0, $sformatf("RESTARTS of bundle %0d", b));
    end
    check_transmit_counters();
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS");
    check(counts_exact, "bench: receive counts became inexact");
    for (int m = 0; m < members; m++)
      check_member_counters(m);
    for (int m = 0; m < members; m++) begin
      check_delay_last(m);
      check_delay_range(m);
    end
    check(results_taken > 2000, $sformatf("only %0d flow results", results_taken));
    bench_finish();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] written;
    int          address;
    int          b;
    int          m;
    int          offset;
    bench_start(80000);

    // reset values over the whole map
    for (address = 0; address < 'h1000; address += 4) begin
      value = '0;
      mask = '1;
      if (address == R_CAPS)
        value = {8'h00, 8'd12, 4'h0, 4'd4, 8'(members)};
      else if (address >= 'h100 && address < 'h200) begin
        offset = address % 'h40;
        if (offset == B_PATTERN)
          value = 32'hFFFF_FFFF;
        else if (offset == B_RX_STATE)
          mask = 32'h0000_0003;
        else if (offset == B_TX_SEQ)
          mask = 32'h0000_000F;
      end
      else if (address >= 'h400 && address < 'h800) begin
        m = (address - 'h400) / 'h20;
        offset = address % 'h20;
        if (m < members) begin
          if (offset == M_DELAY_LAST)
            mask = 32'h0001_0000;
          else if (offset == M_DELAY_RANGE)
            mask = '0;
          else if (offset == M_STATUS)
            mask = 32'h0000_021F;
        end
      end
      expect_read(12'(address), mask, value, "reset value");
    end

    // RW fields, the second pass with accesses back to back
    for (int pass = 0; pass < 2; pass++) begin
      apb_back_to_back = pass == 1;
      for (int k = 0; k < 11; k++) begin
        written = random32();
        apb_write(12'(R_HASH_SEED + 4 * k), written);
        expect_read(12'(R_HASH_SEED + 4 * k), '1, written, $sformatf("HASH_SEED%0d", k));
      end
      written = pass == 0 ? 32'hFFFF_FFFF : random32();
      apb_write(12'(R_ECMP_MASK), written);
      expect_read(12'(R_ECMP_MASK), member_mask(members), written, "ECMP_MASK");
      for (b = 0; b < BUNDLES; b++) begin
        written = random32();
        apb_write(bundle_reg(b, B_PLAYOUT_DELAY), written);
        expect_read(bundle_reg(b, B_PLAYOUT_DELAY), 32'h000F_FFFF, written, "PLAYOUT_DELAY");
        written = random32();
        apb_write(bundle_reg(b, B_WAIT_LIMIT), written);
        expect_read(bundle_reg(b, B_WAIT_LIMIT), 32'h0000_FFFF, written, "WAIT_LIMIT");
        written = random32();
        apb_write(bundle_reg(b, B_MAX_LEAD), written);
        expect_read(bundle_reg(b, B_MAX_LEAD), 32'h0000_FFFF, written, "MAX_LEAD");
        written = random32();
        apb_write(bundle_reg(b, B_PATTERN), written);
        expect_read(bundle_reg(b, B_PATTERN), '1, written, "PATTERN");
        written = random32();
        apb_write(bundle_reg(b, B_LATE_LIMIT), written);
        expect_read(bundle_reg(b, B_LATE_LIMIT), 32'h0000_00FF, written, "LATE_LIMIT");
        written = 32'(pass == 0);
        apb_write(bundle_reg(b, B_CTRL), written);
        expect_read(bundle_reg(b, B_CTRL), 32'h1, written, "BUNDLE_CTRL");
      end
      for (m = 0; m < members; m++) begin
        written = random32();
        apb_write(member_reg(m, M_CTRL), written);
        expect_read(member_reg(m, M_CTRL), 32'h37, written, $sformatf("MEMBER_CTRL of member %0d", m));
      end
      // an enabled bundle with no traffic waits in start-up
      cycles(20);
      for (b = 0; b < BUNDLES; b++)
        expect_read(bundle_reg(b, B_RX_STATE), 32'h3, pass == 0 ? 32'd1 : 32'd0, $sformatf("RX_STATE of bundle %0d", b));
    end

    apb_back_to_back = 0;

    // address bits 1:0 are ignored
    apb_write(bundle_reg(2, B_PATTERN) | 12'h3, 32'hA5C3_0F96);
    expect_read(bundle_reg(2, B_PATTERN) | 12'h1, '1, 32'hA5C3_0F96, "PATTERN through paddr[1:0] = 1");
    check(cfg_pattern[2] == 32'hA5C3_0F96, "bench: shadow");

    // read-only and reserved words ignore writes
    for (address = 0; address < 'h1000; address += 4) begin
      offset = address % 'h40;
      if (address == R_ECMP_MASK || (address >= R_HASH_SEED && address <= R_HASH_SEED + 40))
        continue;
      if (address >= 'h100 && address < 'h200 && (offset <= B_LATE_LIMIT))
        continue;
      if (address >= 'h400 && address < 'h800 && (address - 'h400) / 'h20 < members
          && (address % 'h20 == M_CTRL || address % 'h20 == M_DELAY_RANGE))
        continue;
      if (address >= 'h200 && address < 'h400 && address % 'h80 != 0)
        continue;
      if (address >= 'h800 && address % 'h100 != 'h40)
        continue;
      apb_read(12'(address), data);
      apb_write(12'(address), ~data);
      expect_read(12'(address), '1, data, "read-only or reserved word after a write");
    end

    // no flush left over
    cycles(100);
    expect_read(12'(R_FLUSH_STATUS), '1, 32'd0, "FLUSH_STATUS");
    for (m = 0; m < members; m++)
      expect_read(member_reg(m, M_STATUS), 32'h0000_021F, 32'd0, $sformatf("MEMBER_STATUS of member %0d", m));
    bench_finish();
  endtask

  task automatic test_hasher();
    logic [351:0] seed;
    logic [319:0] key;
    logic [31:0]  mask;
    int           start;
    bench_start(40000);

    // reset configuration: empty mask, zero seed
    key_on = 1;
    fres_mode = 1;
    cycles(120);
    keys_pause();
    key_queue.push_back('0);
    cycles(20);
    check(results_none >= 60, $sformatf("only %0d results with fres_none under an empty mask", results_none));

    // crafted seed: low label values are remapped
    seed = random_seed();
    seed[20:0] = 21'(7 << 1);
    seed[52:32] = 21'(15 << 1);
    seed[84:64] = 21'(16 << 1);
    setup_hasher(seed, member_mask(members));
    after_write_settle();
    key = '0;
    key[0] = 1'b1;
    key_queue.push_back(key);
    key = '0;
    key[32] = 1'b1;
    key_queue.push_back(key);
    key = '0;
    key[64] = 1'b1;
    key_queue.push_back(key);
    key = '0;
    key[319] = 1'b1;
    key_queue.push_back(key);
    key_queue.push_back('1);
    key_on = 1;
    cycles(200);

    // random seeds and masks, single members and the top member
    for (int trial = 0; trial < 8; trial++) begin
      keys_pause();
      case (trial)
        0: mask = 32'h1;
        1: mask = 32'h1 << (members - 1);
        2: mask = 32'hFFFF_FFFF;
        3: mask = '0;
        default: mask = random32();
      endcase
      setup_hasher(random_seed(), mask);
      after_write_settle();
      key_on = 1;
      fres_mode = trial % 2;
      cycles(120);
    end

    // one key a cycle
    fres_mode = 0;
    key_gap_per_mille = 0;
    cycles(30);
    measure_fkey = 0;
    measure_cycles = 0;
    measure_on = 1;
    cycles(300);
    measure_on = 0;
    check(measure_fkey == measure_cycles, $sformatf("fkey took %0d keys in %0d cycles with fres_ready high (Flow hasher)", measure_fkey, measure_cycles));

    // long back-pressure
    fres_mode = 2;
    cycles(200);
    start = keys_taken;
    cycles(50);
    check(keys_taken == start, "fkey keeps taking keys while fres_ready is held low (Flow hasher)");
    fres_mode = 0;
    quiesce();
    check(results_taken > 1000, $sformatf("only %0d flow results", results_taken));
    bench_finish();
  endtask

  task automatic test_delay();
    int per_bundle;
    bench_start(80000);
    per_bundle = 6;
    for (int m = 0; m < 2 * per_bundle; m++) begin
      fe_delay[m] = random_range(0, 1500);
      fe_loss[m] = 60;
    end
    standard_setup(2, per_bundle, 1800);
    fe_seq[1] = 16'hFD00;
    for (int b = 0; b < 2; b++)
      far_end_start(b, 40);
    tx_on = 1;
    tx_gap_per_mille = 300;
    if ($test$plusargs("chaos")) begin
      out_ready_mode[0] = 2;
      out_ready_mode[1] = 2;
      ptx_mode = 1;
      tx_length_mode = 1;
      for (int m = 0; m < 2 * per_bundle; m++)
        fe_loss[m] = 150;
    end
    cycles(2400);

    // lead ranges from here on
    clear_delay_ranges(0, 2 * per_bundle);
    cycles(1500);
    check_rx_state(0);
    check_rx_state(1);

    // pattern changed in traffic
    apb_write(bundle_reg(0, B_PATTERN), bundle_pattern(0, 7));
    apb_write(bundle_reg(1, B_WAIT_LIMIT), 32'd3000);
    cycles(2500);

    // end without loss so that every member holds a later fragment
    for (int m = 0; m < 2 * per_bundle; m++)
      fe_loss[m] = 0;
    cycles(2000);
    apb_write(bundle_reg(1, B_WAIT_LIMIT), 32'd0);
    quiesce();
    for (int b = 0; b < 2; b++) begin
      check_all_played(b, 1500);
      check(rx_lost[b] >= 16, $sformatf("bundle %0d lost only %0d words with %0d fragments dropped", b, rx_lost[b], fe_dropped[b]));
      check_play_counters(b);
    end
    check(counts_exact, "bench: receive counts became inexact");
    for (int m = 0; m < 2 * per_bundle; m++) begin
      check_member_counters(m);
      check_delay_last(m);
      check_delay_range(m);
    end
    check_transmit_counters();

    // a range write clears the measurement flag
    apb_write(member_reg(2, M_DELAY_RANGE), 32'hFFFF_FFFF);
    expect_read(member_reg(2, M_DELAY_LAST), 32'h0001_0000, 32'd0, "DELAY_LAST bit 16 after a DELAY_RANGE write");
    bench_finish();
  endtask

  task automatic test_packets();
    logic [15:0] seq;
    int          refused;
    int          lengths;
    bench_start(60000);
    fe_junk = 1;
    fe_far_rx_random = 1;

    // bundle 0 has one member, so its fragments meet back to back
    fe_set_members(0, 3, 1, 1);
    setup_member(3, 0, 1, 1);
    setup_bundle(0, 100, 0, 0, 0);
    fe_set_members(1, 8, 2, 1);
    setup_member(8, 1, 1, 1);
    setup_member(9, 1, 1, 0);
    setup_member(10, 1, 0, 1);
    setup_bundle(1, 300, 0, 0, 0);

    // bundle 2 has no transmit member, bundle 3 has one that is not enabled
    apb_write(member_reg(11, M_CTRL), {26'd0, 2'd3, 4'b0100});
    setup_member(5, 3, 0, 1);
    setup_member(6, 3, 1, 1);
    for (int b = 0; b < BUNDLES; b++)
      apb_write(bundle_reg(b, B_PATTERN), bundle_pattern(b, 1));
    for (int b = 0; b < BUNDLES; b++)
      tx_bundle_list[b] = b;
    tx_bundle_count = 4;
    tx_length_mode = 1;
    tx_junk_bundle = 1;
    ptx_mode = 1;

    far_end_start(0, 19);
    far_end_start(1, 60);
    tx_on = 1;
    cycles(800);

    // bad packets between good ones
    refused = 0;
    lengths = 0;
    for (int round = 0; round < 20; round++) begin
      seq = fe_seq[1];
      case (round % 5)
        0: inject_packet(K_LENGTH, 8, 1, seq, 9, 1);
        1: inject_joined(8, 1, seq, 9);
        2: inject_packet(K_LENGTH, 8, 1, seq, 21, 1);
        3: inject_packet(K_LENGTH, 8, 1, seq, 1, 1);
        default: inject_packet(K_LENGTH, 8, 1, seq, 16, 1);
      endcase
      fe_state[1][seq[15:4]] = ST_DROPPED;
      fe_member_of[1][seq[15:4]] = 8;
      fe_seq[1] += 16'd16;
      if (round % 5 == 1) begin
        fe_state[1][seq[15:4] + 12'd1] = ST_DROPPED;
        fe_seq[1] += 16'd16;
      end
      lengths++;
      inject_packet(K_REFUSED, 31, 1, 16'h1230, 17, 1);
      inject_packet(K_REFUSED, members + (round % (32 - members)), 1, 16'h1240, 3 + round, 1);
      inject_packet(K_REFUSED, 12, 0, 16'h0100, 17, 1);
      refused += 3;
      if (round == 10) begin
        ptx_mode = 2;
        cycles(400);
        ptx_mode = 1;
      end
      cycles(random_range(60, 200));
    end
    cycles(1500);
    quiesce();
    check_all_played(0, 3000);
    check_all_played(1, 300);
    check(rx_lost[0] == 0, $sformatf("bundle 0 lost %0d words with no fragment dropped", rx_lost[0]));
    check(rx_lost[1] >= 16 * lengths, $sformatf("bundle 1 lost %0d words, expected at least %0d for the bad packets", rx_lost[1], 16 * lengths));
    for (int b = 0; b < 2; b++)
      check_play_counters(b);
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS");
    check(exp_bad_headers >= refused, "bench: refused headers not all sent");
    check(counts_exact, "bench: receive counts became inexact");
    check_member_counters(3);
    check_member_counters(8);
    check_member_counters(9);
    check(exp_length[8] == lengths, "bench: length errors not all sent");
    check_transmit_counters();
    check(exp_tx_padded >= 2 && exp_tx_cut >= 2 && exp_tx_dropped >= 2, $sformatf("bench: only %0d padded, %0d cut, %0d dropped bursts", exp_tx_padded, exp_tx_cut, exp_tx_dropped));
    bench_finish();
  endtask

  task automatic test_bundle_change();
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    logic [31:0] data;
    int          stored;
    int          words;
    bench_start(60000);
    fe_set_members(0, 0, 4, 1);
    fe_member_list[0][3] = 7;
    fe_set_members(1, 4, 3, 1);
    for (int m = 0; m < 3; m++) begin
      setup_member(m, 0, 1, 1);
      setup_member(4 + m, 1, 1, 1);
      fe_delay[m] = 400;
    end
    setup_member(7, 0, 1, 1);
    fe_delay[7] = 0;
    setup_bundle(0, 600, 0, 0, 0);
    setup_bundle(1, 600, 0, 0, 0);
    tx_bundle_list[0] = 0;
    tx_bundle_list[1] = 1;
    tx_bundle_count = 2;
    fe_seq[1] = fe_seq[0] - 16'd640;
    far_end_start(0, 40);
    far_end_start(1, 40);
    tx_on = 1;
    tx_gap_per_mille = 100;
    if ($test$plusargs("chaos")) begin
      out_ready_mode[0] = 2;
      out_ready_mode[1] = 2;
      ptx_mode = 1;
    end
    cycles(1500);

    // member 7 moves to bundle 1 with bundle 0 fragments stored
    fe_hold[7] = 1;
    cycles(60);
    fe_member_maylose(7);
    transmit_pause();
    setup_member(7, 1, 1, 1);
    tx_on = 1;
    cycles(50);
    fe_member_count[0] = 3;
    fe_member_list[1][3] = 7;
    fe_member_count[1] = 4;
    fe_hold[7] = 0;
    cycles(800);

    // member 1 receive turned off and on again in traffic
    fe_disturbed[1] = 1;
    fe_member_maylose(1);
    transmit_pause();
    setup_member(1, 0, 0, 1);
    tx_on = 1;
    cycles(100);
    apb_read(member_reg(1, M_COUNTS), counts_before);
    cycles(700);
    apb_read(member_reg(1, M_COUNTS), counts_after);
    check(counts_after[15:0] == counts_before[15:0], $sformatf("member 1 committed %0d fragments without rx_active (Fragments)", counts_after[15:0] - counts_before[15:0]));
    check(counts_after[31:16] > counts_before[31:16], "member 1 headers are not counted without rx_active (Receive, step 2)");
    transmit_pause();
    setup_member(1, 0, 1, 1);
    tx_on = 1;
    cycles(600);
    fe_disturbed[1] = 0;

    // repeated flushes of member 0 with fragments stored and words in flight
    if ($test$plusargs("chaos")) begin
      fe_disturbed[0] = 1;
      fe_member_maylose(0);
      for (int k = 0; k < 8; k++) begin
        transmit_pause();
        setup_member(0, 0, k % 2, 1);
        tx_on = 1;
        cycles(random_range(20, 200));
      end
      cycles(600);
      fe_disturbed[0] = 0;
    end

    // a change of tx_active alone flushes nothing
    transmit_pause();
    setup_member(2, 0, 1, 0);
    tx_on = 1;
    cycles(600);
    transmit_pause();
    setup_member(2, 0, 1, 1);
    tx_on = 1;
    cycles(600);

    // A write that changes nothing flushes nothing. The framer holds bundle 1 back so that
    // its members keep fragments through the writes.
    out_ready_mode[1] = 1;
    cycles(500);
    transmit_pause();
    for (int m = 0; m < 8; m++) begin
      apb_read(member_reg(m, M_STATUS), data);
      if (m >= 4)
        check(data[4:0] != 5'd0, $sformatf("bench: member %0d of the held bundle 1 stores no fragment", m));
      apb_write(member_reg(m, M_CTRL), cfg_member_ctrl[m]);
    end
    out_ready_mode[1] = 0;
    tx_on = 1;
    cycles(600);

    // enable alone cleared and set again empties the ring
    out_ready_mode[1] = 1;
    cycles(400);
    fe_hold[5] = 1;
    cycles(60);
    fe_member_maylose(5);
    apb_read(member_reg(5, M_STATUS), data);
    check(data[4:0] != 5'd0, "bench: member 5 holds no fragment before it is disabled");
    transmit_pause();
    apb_write(member_reg(5, M_CTRL), {26'd0, 2'd1, 4'b0110});
    cycles(40);
    expect_read(member_reg(5, M_STATUS), 32'h21F, 32'd0, "MEMBER_STATUS of member 5 after a write that cleared only enable");
    apb_write(member_reg(5, M_CTRL), {26'd0, 2'd1, 4'b0111});
    out_ready_mode[1] = 0;
    tx_on = 1;
    cycles(50);
    fe_hold[5] = 0;
    cycles(2400);
    quiesce();
    check_all_played(0, 1500);
    check_all_played(1, 1500);
    for (int b = 0; b < 2; b++)
      check_play_counters(b);
    check_transmit_counters();
    expect_read(12'(R_FLUSH_STATUS), '1, 32'd0, "FLUSH_STATUS");
    for (int b = 0; b < 2; b++)
      expect_read(bundle_reg(b, B_RESTARTS), 32'hFFFF, 32'd0, $sformatf("RESTARTS of bundle %0d, whose rings never fill", b));
    for (int m = 0; m < 8; m++)
      expect_read(member_reg(m, M_DROPS), 32'h0000_FF00, 32'd0, $sformatf("DROPS.full of member %0d, whose ring never fills", m));

    // a disabled bundle goes idle and flushes its members
    fe_on[0] = 1;
    fe_on[1] = 1;
    fe_next_time[0] = cycle;
    fe_next_time[1] = cycle;
    out_ready_mode[1] = 1;
    cycles(400);
    stored = 0;
    for (int m = 4; m < 8; m++) begin
      apb_read(member_reg(m, M_STATUS), data);
      stored += int'(data[4:0]);
    end
    check(stored > 0, "bench: no fragment stored in bundle 1 before it is disabled");
    apb_write(bundle_reg(1, B_CTRL), 32'd0);
    fe_on[1] = 0;
    words = rx_words[1];
    out_ready_mode[1] = 0;
    cycles(200);
    check(rx_words[1] == words, $sformatf("disabled bundle 1 played %0d more words (Receive, Idle)", rx_words[1] - words));
    expect_read(bundle_reg(1, B_RX_STATE), 32'h3, 32'd0, "RX_STATE of a disabled bundle");
    for (int m = 4; m < 8; m++)
      expect_read(member_reg(m, M_STATUS), 32'h21F, 32'd0, $sformatf("MEMBER_STATUS of member %0d after its bundle was disabled", m));
    quiesce();
    check_all_played(0, 1500);
    bench_finish();
  endtask

  task automatic test_stall_resync();
    logic [31:0] data;
    int          full;
    bench_start(60000);
    fe_set_members(0, 0, 4, 1);
    fe_set_members(1, 4, 4, 1);
    for (int m = 0; m < 4; m++) begin
      setup_member(m, 0, 1, 0);
      setup_member(4 + m, 1, 1, 0);
    end
    setup_bundle(0, 150, 0, 256, 0);
    setup_bundle(1, 150, 0, 0, 0);
    far_end_start(0, 40);
    far_end_start(1, 34);
    cycles(800);

    // framer stall on bundle 1 fills its rings
    rx_jump_allowed[1] = 1;
    out_ready_mode[1] = 1;
    cycles(200);

    // every member of bundle 0 fails for a while
    rx_jump_allowed[0] = 1;
    for (int m = 0; m < 4; m++)
      fe_loss[m] = 1000;
    cycles(1500);
    for (int m = 0; m < 4; m++)
      fe_loss[m] = 0;
    apb_read(bundle_reg(1, B_RX_STATE), data);
    check(data[1:0] != 2'd0, "bundle 1 is idle during the framer stall");
    cycles(1300);
    out_ready_mode[1] = 0;
    cycles(1200);
    rx_jump_allowed[0] = 0;
    rx_jump_allowed[1] = 0;
    cycles(1200);
    quiesce();
    check_all_played(0, 1000);
    check_all_played(1, 1000);
    check(rx_jumps[0] >= 1, "bundle 0 did not re-synchronize after the outage of every member (Receive, MAX_LEAD)");
    check(rx_lost[0] == 0, $sformatf("bundle 0 declared %0d words lost instead of re-synchronizing (Receive, MAX_LEAD checked ahead of loss)", rx_lost[0]));
    check(rx_jumps[1] >= 1, "bundle 1 did not restart after its rings filled (Receive, step 5)");
    full = 0;
    for (int m = 4; m < 8; m++) begin
      apb_read(member_reg(m, M_DROPS), data);
      full += int'(data[15:8]);
    end
    check(full >= 1, "no ring-full drop counted on bundle 1 during the framer stall (Registers, DROPS)");
    apb_read(bundle_reg(1, B_RESTARTS), data);
    check(data[15:0] >= 1, "RESTARTS of bundle 1 did not count the ring-full restart");
    apb_read(bundle_reg(0, B_RESTARTS), data);
    $display("NOTE RESTARTS of bundle 0 after the MAX_LEAD return: %0d", data[15:0]);
    check(data[15:0] <= 16'(rx_jumps[0]), "RESTARTS of bundle 0 counts more returns than were played");
    for (int b = 0; b < 2; b++)
      check_play_counters(b);
    bench_finish();
  endtask

  task automatic test_stalled_bundle();
    longint in_start;
    int     out_start;
    int     in_words;
    int     out_words;
    int     bundle1_words;
    bench_start(60000);
    fe_set_members(0, 0, 8, 1);
    for (int m = 0; m < 8; m++)
      setup_member(m, 0, 1, 0);
    fe_set_members(1, 8, 2, 1);
    setup_member(8, 1, 1, 0);
    setup_member(9, 1, 1, 0);
    fe_set_members(2, 10, 2, 1);
    setup_member(10, 2, 1, 0);
    setup_member(11, 2, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    setup_bundle(1, 100, 0, 0, 0);
    setup_bundle(2, 100, 0, 0, 0);
    far_end_start(0, 22);
    far_end_start(1, 200);
    far_end_start(2, 170);
    out_ready_mode[2] = 2;
    cycles(800);

    // member 9 becomes slow and bundle 1 waits for it
    fe_delay[9] = 2600;
    cycles(400);
    in_start = fe_generated[0];
    out_start = rx_payload[0];
    bundle1_words = rx_words[1];
    cycles(2000);
    in_words = 16 * int'(fe_generated[0] - in_start);
    out_words = rx_payload[0] - out_start;
    $display("NOTE bundle 0 in %0d words, out %0d words while bundle 1 waits", in_words, out_words);
    check(out_words >= in_words - 64, $sformatf("bundle 0 played %0d words while %0d arrived beside a stalled bundle (Receive, Playing: stalled bundles are skipped)", out_words, in_words));
    check(rx_words[1] - bundle1_words < 200, "bundle 1 kept playing while its member was slow");
    cycles(3000);
    quiesce();
    for (int b = 0; b < 3; b++) begin
      check_all_played(b, 200);
      check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words", b, rx_lost[b]));
      check_play_counters(b);
    end
    for (int m = 0; m < 12; m++)
      check_member_counters(m);
    check(words_after_fall >= 5, $sformatf("only %0d words seen after a ready bit fell", words_after_fall));
    bench_finish();
  endtask

  task automatic test_late();
    int          jumps;
    logic [31:0] data;
    int          late;
    bit          negative;
    longint      deadline;
    int          due;
    int          free;
    bench_start(60000);
    fe_set_members(0, 0, 4, 1);
    for (int m = 0; m < 4; m++)
      setup_member(m, 0, 1, 0);
    setup_bundle(0, 200, 32, 0, 3);

    // bundle 1 gets late fragments with LATE_LIMIT 0
    fe_set_members(1, 4, 2, 1);
    setup_member(4, 1, 1, 0);
    setup_member(5, 1, 1, 0);
    setup_bundle(1, 200, 0, 0, 0);
    far_end_start(0, 22);
    far_end_start(1, 100);
    cycles(1000);

    // held-back fragments of bundle 1 delay bundle 0 on prx beyond its WAIT_LIMIT
    rx_loss_allowed[0] = 1;
    rx_jump_allowed[0] = 1;
    for (int k = 0; k < 4; k++) begin
      fe_swap[4] = 1;
      cycles(500);
    end

    // A fragment behind a later one of its member, stored while the framer holds the bundle
    // back. The hold lasts until the fragment has been judged, so it is stored in time.
    out_ready_mode[1] = 1;
    due = reorder_due;
    free = reorder_free;
    fe_swap[5] = 1;
    deadline = cycle + 1500;
    while (reorder_due == due && reorder_free == free && cycle < deadline)
      @(posedge clk);
    check(reorder_due > due, "bench: the fragment held back on member 5 was not stored before bundle 1 reached it");
    out_ready_mode[1] = 0;
    cycles(300);

    // every path of bundle 0 becomes slower
    jumps = rx_jumps[0];
    lost_spacing_on = 1;
    for (int m = 0; m < 4; m++)
      fe_delay[m] = 2000;
    deadline = cycle + 6000;
    while (rx_jumps[0] == jumps && cycle < deadline)
      @(posedge clk);
    lost_spacing_on = 0;
    check(rx_jumps[0] > jumps, "bundle 0 did not restart after late fragments (Receive, step 4: LATE_LIMIT)");
    $display("NOTE lost words of bundle 0 during the outage came %0d to %0d cycles apart (%0d words), WAIT_LIMIT 32",
             lost_spacing_low, lost_spacing_high, lost_spacing_count);
    check(lost_spacing_count >= 20, "bench: too few lost words during the outage");
    check(lost_spacing_low >= 30 && lost_spacing_high <= 32 + 12,
          $sformatf("lost words of a waiting bundle came %0d to %0d cycles apart with WAIT_LIMIT 32 (Receive, Playing: WAIT_LIMIT)", lost_spacing_low, lost_spacing_high));
    cycles(400);
    rx_loss_allowed[0] = 0;
    rx_jump_allowed[0] = 0;
    cycles(1500);

    // with a WAIT_LIMIT the bundle declares words lost for ever once traffic stops
    rx_loss_allowed[0] = 1;
    fe_on[0] = 0;
    fe_on[1] = 0;
    apb_write(bundle_reg(0, B_WAIT_LIMIT), 32'd0);
    cycles(100);
    quiesce();
    check_all_played(0, 1000);
    check_all_played(1, 300);
    check(rx_jumps[1] == 0, "bundle 1 restarted with LATE_LIMIT 0 (Registers, LATE_LIMIT: 0 turns the rule off)");
    late = 0;
    for (int m = 4; m < 6; m++) begin
      apb_read(member_reg(m, M_DROPS), data);
      late += int'(data[7:0]);
    end
    $display("NOTE bundle 1: %0d held-back fragments late at their header, %0d stored in time, %0d near the expected number; DROPS.late %0d",
             reorder_late, reorder_due, reorder_free, late);
    check(late >= 3, $sformatf("%0d late fragments counted on bundle 1 for 4 held back (Registers, DROPS)", late));
    check(late >= reorder_late && late <= reorder_late + reorder_free,
          $sformatf("%0d late fragments counted on bundle 1, expected %0d to %0d from the words shown when the held-back fragments arrived (Receive, rule 4)",
                    late, reorder_late, reorder_late + reorder_free));
    expect_read(bundle_reg(1, B_RESTARTS), 32'hFFFF, 32'd0, "RESTARTS of bundle 1 with LATE_LIMIT 0");
    check_play_counters(1);
    late = 0;
    negative = 0;
    for (int m = 0; m < 4; m++) begin
      apb_read(member_reg(m, M_DROPS), data);
      late += int'(data[7:0]);
      apb_read(member_reg(m, M_DELAY_RANGE), data);
      negative |= data[15];
    end
    check(late >= 3, $sformatf("only %0d late fragments counted (Registers, DROPS)", late));
    check(negative, "no negative lead measured for a late fragment (Registers, DELAY_RANGE)");
    apb_read(bundle_reg(0, B_RESTARTS), data);
    check(data[15:0] >= 1, "RESTARTS did not count the late restart");
    check_play_counters(0);
    late_limit_two();
    bench_finish();
  endtask

  // With LATE_LIMIT 2 on the waiting bundle 1, the second late fragment in a row restarts it and a
  // committed fragment between two late ones ends the run.
  task automatic late_limit_two();
    logic [31:0] data;
    logic [31:0] restarts;
    logic [31:0] drops_before [2];
    logic [31:0] drops_after [2];
    logic [15:0] expected;
    longint      deadline;

    apb_write(bundle_reg(1, B_LATE_LIMIT), 32'd2);
    after_write_settle();
    apb_read(bundle_reg(1, B_RX_STATE), data);
    check(data[1:0] == 2'd2, $sformatf("RX_STATE of bundle 1 shows state %0d while it waits for words, expected playing (Registers)", data[1:0]));
    check(rx_known[1] && data[31:16] == rx_next[1],
          $sformatf("RX_STATE of bundle 1 shows expected number 0x%04h while it waits, the next word due is 0x%04h (Registers, RX_STATE)", data[31:16], rx_next[1]));
    expected = data[31:16];
    apb_read(bundle_reg(1, B_RESTARTS), restarts);
    for (int k = 0; k < 2; k++)
      apb_read(member_reg(4 + k, M_DROPS), drops_before[k]);

    for (int step = 0; step < 5; step++) begin
      case (step)
        // good fragments at the expected number end any run
        0, 2: begin
          fe_state[1][expected[15:4]] = ST_SENT;
          fe_member_of[1][expected[15:4]] = 8'd5;
          inject_packet(K_GOOD, 5, 1, expected, 17, 1);
          deadline = cycle + 400;
          while (rx_next[1] != expected + 16'd16 && cycle < deadline)
            @(posedge clk);
          check(rx_next[1] == expected + 16'd16, $sformatf("bundle 1 did not play fragment 0x%04h offered while it waited (Receive, Playing)", expected));
          expected += 16'd16;
        end
        // late fragments two and three fragment numbers behind, on either member
        default: begin
          inject_packet(K_LATE, step == 4 ? 5 : 4, 1, expected - 16'd32 - 16'(16 * (step % 2)), 17, 1);
          cycles(60);
        end
      endcase
      apb_read(bundle_reg(1, B_RX_STATE), data);
      if (step < 4)
        check(data[1:0] == 2'd2, $sformatf("bundle 1 left playing (state %0d) after step %0d, with fewer than LATE_LIMIT 2 late fragments in a row (Receive, step 4)", data[1:0], step));
      else
        check(data[1:0] == 2'd1, $sformatf("bundle 1 is in state %0d after the second late fragment in a row with LATE_LIMIT 2, expected start-up (Receive, step 4)", data[1:0]));
    end

    apb_read(bundle_reg(1, B_RESTARTS), data);
    check(data[15:0] == restarts[15:0] + 16'd1, $sformatf("RESTARTS of bundle 1 went from %0d to %0d over one late restart (Registers, RESTARTS)", restarts[15:0], data[15:0]));
    for (int k = 0; k < 2; k++) begin
      apb_read(member_reg(4 + k, M_DROPS), drops_after[k]);
      check(drops_after[k][7:0] == drops_before[k][7:0] + 8'(k == 0 ? 2 : 1),
            $sformatf("DROPS.late of member %0d went from %0d to %0d, expected %0d more (Registers, DROPS)", 4 + k, drops_before[k][7:0], drops_after[k][7:0], k == 0 ? 2 : 1));
    end
    check_play_counters(1);
  endtask

  // REORDERING WITHIN A MEMBER
  // Bundle 0 takes members 0 and 1, bundle 1 members 2 and 3, bundle 2 member 4 alone and bundle 3
  // members 6 and 7. Each part injects its fragments itself and waits for them to play out.
  int scramble [16];
  int part_errors;

  function automatic void scramble_fragments();
    int other;
    int held;
    for (int k = 0; k < 16; k++)
      scramble[k] = k;
    for (int k = 15; k > 0; k--) begin
      other = random_range(0, k);
      held = scramble[k];
      scramble[k] = scramble[other];
      scramble[other] = held;
    end

    // the earliest must not come first, so that arrival order and sequence order differ at once
    if (scramble[0] == 0) begin
      scramble[0] = scramble[15];
      scramble[15] = 0;
    end
  endfunction

  function automatic void send_fragment(logic [2:0] kind, int m, int b, logic [15:0] seq, byte state);
    fe_state[b][seq[15:4]] = state;
    fe_member_of[b][seq[15:4]] = byte'(m);
    inject_packet(kind, m, b, seq, 17, 1);
  endfunction

  task automatic prx_drain();
    longint deadline;
    deadline = cycle + 2000;
    while ((inject_meta.size() > 0 || prx_words.size() > 0) && cycle < deadline)
      @(posedge clk);
    check(inject_meta.size() == 0 && prx_words.size() == 0, "prx did not take the injected packets (Receive)");
  endtask

  // Wait until bundle b has shown word seq, played or lost.
  task automatic wait_shown(input int b, input logic [15:0] seq, input int limit, output bit shown);
    longint deadline;
    deadline = cycle + limit;
    while (!(rx_known[b] && serial_diff(rx_next[b], seq) > 0) && cycle < deadline)
      @(posedge clk);
    shown = rx_known[b] && serial_diff(rx_next[b], seq) > 0;
  endtask

  function automatic int words_played(int b, logic [15:0] seq);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(played[b][seq + 16'(i)]);
    return count;
  endfunction

  function automatic void part_start(string name);
    test_name = name;
    errors_shown_from = errors;
    part_errors = errors;
  endfunction

  function automatic void part_end();
    $display("NOTE %s: %0d errors", test_name, errors - part_errors);
  endfunction

  // Member 0 carries 0x0000, 0x0020 and 0x0040, with 0x0040 ahead of 0x0020, and member 1 carries
  // 0x0010 and 0x0030. All are stored before playout starts.
  task automatic reorder_review_case();
    bit shown;
    part_start("reorder a");
    send_fragment(K_GOOD, 0, 0, 16'h0000, ST_SENT);
    send_fragment(K_GOOD, 1, 0, 16'h0010, ST_SENT);
    send_fragment(K_GOOD, 0, 0, 16'h0040, ST_SENT);
    send_fragment(K_GOOD, 1, 0, 16'h0030, ST_SENT);
    send_fragment(K_GOOD, 0, 0, 16'h0020, ST_SENT);
    fe_seq[0] = 16'h0050;
    prx_drain();
    check(!rx_known[0], "bench: bundle 0 started before its five fragments were stored");
    wait_shown(0, 16'h004F, 1200, shown);
    check(shown, $sformatf("bundle 0 did not reach 0x004F, next word due 0x%04h (Receive, Playing)", rx_next[0]));
    check(words_played(0, 16'h0020) == 16,
          $sformatf("bundle 0 played %0d of the 16 words of 0x0020, which reached member 0 behind 0x0040 and before playout started (Receive, fragments offered by sequence number)",
                    words_played(0, 16'h0020)));
    cycles(20);
    check_all_played(0, 80);
    check(rx_lost[0] == 0, $sformatf("bundle 0 lost %0d words with every fragment stored", rx_lost[0]));
    check_member_counters(0);
    check_member_counters(1);
    part_end();
  endtask

  // The earlier fragment meets a later head of its member that has started. Member 2 carries
  // 0x0100, 0x0160 and 0x0140 in that order, member 3 carries 0x0110, 0x0130 and 0x0150, and
  // 0x0120 is lost before it arrives. It then comes on member 2 while 0x0140 plays: first with its
  // header after the expected number passed it (late), then, for the next fragments, with its
  // header ahead of the expected number and its last word after (stored, then stale).
  task automatic reorder_behind_started();
    logic [15:0] base;
    bit          shown;
    int          lost;
    longint      deadline;
    part_start("reorder b");
    base = 16'h0100;
    lost = rx_lost[1];
    send_fragment(K_GOOD, 2, 1, base, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h10, ST_SENT);
    send_fragment(K_GOOD, 2, 1, base + 16'h60, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h30, ST_SENT);
    send_fragment(K_GOOD, 2, 1, base + 16'h40, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h50, ST_SENT);
    fe_state[1][base[15:4] + 12'd2] = ST_DROPPED;
    fe_member_of[1][base[15:4] + 12'd2] = 8'd2;
    fe_seq[1] = base + 16'h70;
    prx_drain();
    check(!rx_known[1], "bench: bundle 1 started before its six fragments were stored");

    // late at the writer
    wait_shown(1, base + 16'h40, 1200, shown);
    out_ready_mode[1] = 1;
    check(shown, $sformatf("bundle 1 did not reach 0x0140, next word due 0x%04h (Receive, Playing)", rx_next[1]));
    cycles(10);
    check(serial_diff(rx_next[1], base + 16'h50) < 0, "bench: 0x0140 played to its end before 0x0120 was sent");
    send_fragment(K_LATE, 2, 1, base + 16'h20, ST_DROPPED);
    prx_drain();
    cycles(60);
    out_ready_mode[1] = 0;
    wait_shown(1, base + 16'h6F, 600, shown);
    check(shown, $sformatf("bundle 1 did not reach 0x016F, next word due 0x%04h (Receive, Playing)", rx_next[1]));
    check(rx_lost[1] - lost == 16,
          $sformatf("bundle 1 lost %0d words, expected the 16 of 0x0120 alone, which arrived late on member 2 (Receive, rule 4)", rx_lost[1] - lost));
    cycles(20);
    check_member_counters(2, 1, 0);
    check_member_counters(3);

    // stored, then stale
    base += 16'h70;
    lost = rx_lost[1];
    out_ready_mode[1] = 1;
    cycles(8);
    send_fragment(K_GOOD, 2, 1, base, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h10, ST_SENT);
    send_fragment(K_GOOD, 2, 1, base + 16'h60, ST_SENT);
    send_fragment(K_GOOD, 2, 1, base + 16'h40, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h30, ST_SENT);
    send_fragment(K_GOOD, 3, 1, base + 16'h50, ST_SENT);
    fe_seq[1] = base + 16'h70;
    prx_drain();

    // The header and ten payload words of the third fragment go in while the framer holds the
    // bundle at its first fragment, and the last six words follow once the fifth fragment plays.
    prx_gap_left = 6;
    prx_gap_on = 1;
    send_fragment(K_GOOD, 2, 1, base + 16'h20, ST_DROPPED);
    deadline = cycle + 200;
    while (!(inject_meta.size() == 0 && prx_words.size() == 6 && !prx_header_next) && cycle < deadline)
      @(posedge clk);
    check(prx_words.size() == 6, "bench: the split packet did not start");
    cycles(4);
    out_ready_mode[1] = 0;
    wait_shown(1, base + 16'h40, 600, shown);
    out_ready_mode[1] = 1;
    check(shown, $sformatf("bundle 1 did not reach 0x%04h, next word due 0x%04h (Receive, Playing)", base + 16'h40, rx_next[1]));
    cycles(10);
    check(serial_diff(rx_next[1], base + 16'h50) < 0, $sformatf("bench: 0x%04h played to its end before 0x%04h committed", base + 16'h40, base + 16'h20));
    prx_gap_on = 0;
    prx_drain();
    cycles(60);
    out_ready_mode[1] = 0;
    wait_shown(1, base + 16'h6F, 600, shown);
    check(shown, $sformatf("bundle 1 did not reach 0x%04h, next word due 0x%04h (Receive, Playing)", base + 16'h6F, rx_next[1]));
    check(rx_lost[1] - lost == 16,
          $sformatf("bundle 1 lost %0d words, expected the 16 of 0x%04h alone, stored on member 2 after 0x%04h started (Receive, a started fragment is never replaced)",
                    rx_lost[1] - lost, base + 16'h20, base + 16'h40));
    cycles(20);
    check_member_counters(2, 1, 0);
    check_member_counters(3);
    part_end();
  endtask

  // Member 4 alone fills its ring twice with 16 fragments in a scrambled order. The first set is
  // stored across the sequence wrap before playout and must play in full. The second is stored
  // while the framer holds the bundle, and a 17th fragment must then be refused and restart it.
  task automatic reorder_full_ring();
    logic [15:0] base;
    bit          shown;
    int          jumps;
    int          order [4];
    part_start("reorder c");
    base = 16'hFF80;
    scramble_fragments();
    for (int k = 0; k < 16; k++)
      send_fragment(K_GOOD, 4, 2, base + 16'(16 * scramble[k]), ST_SENT);
    fe_seq[2] = base + 16'd256;
    prx_drain();
    check(!rx_known[2], "bench: bundle 2 started before its 16 fragments were stored");
    wait_shown(2, base + 16'd255, 1500, shown);
    check(shown, $sformatf("bundle 2 did not reach 0x%04h, next word due 0x%04h (Receive, Playing)", base + 16'd255, rx_next[2]));
    check(rx_lost[2] == 0, $sformatf("bundle 2 lost %0d words of 16 fragments stored out of order on member 4 (Receive, fragments offered by sequence number)", rx_lost[2]));
    cycles(20);
    check_all_played(2, 256);

    // a full ring restarts nothing until a fragment is refused
    base += 16'd256;
    out_ready_mode[2] = 1;
    rx_jump_allowed[2] = 1;
    cycles(8);
    scramble_fragments();
    for (int k = 0; k < 16; k++)
      send_fragment(K_GOOD, 4, 2, base + 16'(16 * scramble[k]), ST_DROPPED);
    prx_drain();
    cycles(40);
    expect_read(member_reg(4, M_STATUS), 32'h1F, 32'd16, "MEMBER_STATUS slots of member 4 with 16 fragments stored out of order (Receive, slots taken one by one)");
    expect_read(bundle_reg(2, B_RX_STATE), 32'h3, 32'd2, "RX_STATE of bundle 2 with a full ring and no fragment refused (Receive, rule 5)");
    send_fragment(K_FULL, 4, 2, base + 16'd256, ST_DROPPED);
    prx_drain();
    cycles(60);
    expect_read(member_reg(4, M_DROPS), 32'h0000_FF00, 32'h0000_0100, "DROPS.full of member 4 after a fragment refused for a full ring (Receive, rule 5)");
    expect_read(bundle_reg(2, B_RESTARTS), 32'hFFFF, 32'd1, "RESTARTS of bundle 2 after a fragment refused for a full ring (Receive, rule 5)");
    expect_read(bundle_reg(2, B_RX_STATE), 32'h3, 32'd1, "RX_STATE of bundle 2 after a fragment refused for a full ring (Receive, rule 5: restart)");
    expect_read(member_reg(4, M_STATUS), 32'h21F, 32'd0, "MEMBER_STATUS of member 4 after its bundle restarted (flushed ring)");

    // the restart takes the earliest of the next fragments
    base += 16'd640;
    out_ready_mode[2] = 0;
    jumps = rx_jumps[2];
    order = '{2, 0, 3, 1};
    for (int k = 0; k < 4; k++)
      send_fragment(K_GOOD, 4, 2, base + 16'(16 * order[k]), ST_SENT);
    fe_seq[2] = base + 16'd64;
    prx_drain();
    wait_shown(2, base + 16'd63, 1200, shown);
    check(shown, $sformatf("bundle 2 did not reach 0x%04h after its restart, next word due 0x%04h (Receive, Start-up)", base + 16'd63, rx_next[2]));
    check(rx_jumps[2] == jumps + 1 && rx_base[2] == base,
          $sformatf("bundle 2 resumed at 0x%04h after its restart, expected the earliest fragment stored, 0x%04h (Receive, Start-up)", rx_base[2], base));
    rx_jump_allowed[2] = 0;
    cycles(20);
    check_all_played(2, 320);
    check_member_counters(4, 0, 1);
    part_end();
  endtask

  // An earlier fragment replaces the unstarted current fragment of its member. Member 6 carries
  // 0x4000 and then 0x4080, member 7 0x4010 to 0x4060 and 0x4090, and 0x4070 reaches member 6 as
  // soon as 0x4010 plays, about 90 words before its turn. Then member 6 gets 0x40A0 and 0x40C0,
  // and 0x40B0 comes while the bundle waits for it.
  task automatic reorder_replaced_head();
    logic [15:0] base;
    bit          shown;
    longint      committed;
    part_start("reorder d");
    base = 16'h4000;
    send_fragment(K_GOOD, 6, 3, base, ST_SENT);
    for (int k = 1; k <= 6; k++)
      send_fragment(K_GOOD, 7, 3, base + 16'(16 * k), ST_SENT);
    send_fragment(K_GOOD, 6, 3, base + 16'h80, ST_SENT);
    send_fragment(K_GOOD, 7, 3, base + 16'h90, ST_SENT);
    fe_seq[3] = base + 16'hA0;
    prx_drain();
    check(!rx_known[3], "bench: bundle 3 started before its fragments were stored");
    wait_shown(3, base + 16'h10, 1200, shown);
    check(shown, $sformatf("bundle 3 did not reach 0x4010, next word due 0x%04h (Receive, Playing)", rx_next[3]));
    send_fragment(K_GOOD, 6, 3, base + 16'h70, ST_SENT);
    prx_drain();
    committed = cycle;
    wait_shown(3, base + 16'h70, 600, shown);
    $display("NOTE 0x4070 was due %0d cycles after its last word reached the writer", cycle - committed);
    check(shown && cycle - committed >= 40, $sformatf("bench: 0x4070 was due only %0d cycles after it committed", cycle - committed));
    wait_shown(3, base + 16'h9F, 600, shown);
    check(shown, $sformatf("bundle 3 did not reach 0x409F, next word due 0x%04h (Receive, Playing)", rx_next[3]));
    check(words_played(3, base + 16'h70) == 16,
          $sformatf("bundle 3 played %0d of the 16 words of 0x4070, which reached member 6 behind the unstarted 0x4080 well before its turn (Receive, an earlier fragment replaces an unstarted current fragment)",
                    words_played(3, base + 16'h70)));

    // the bundle waits for the earlier fragment
    base += 16'hA0;
    send_fragment(K_GOOD, 6, 3, base, ST_SENT);
    send_fragment(K_GOOD, 6, 3, base + 16'h20, ST_SENT);
    fe_state[3][base[15:4] + 12'd1] = ST_SENT;
    fe_member_of[3][base[15:4] + 12'd1] = 8'd6;
    fe_seq[3] = base + 16'h30;
    prx_drain();
    wait_shown(3, base + 16'h0F, 600, shown);
    check(shown, $sformatf("bundle 3 did not reach 0x40AF, next word due 0x%04h (Receive, Playing)", rx_next[3]));
    cycles(300);
    check(rx_next[3] == base + 16'h10, $sformatf("bench: bundle 3 did not wait at 0x40B0, next word due 0x%04h", rx_next[3]));
    send_fragment(K_GOOD, 6, 3, base + 16'h10, ST_SENT);
    prx_drain();
    wait_shown(3, base + 16'h2F, 400, shown);
    check(shown, $sformatf("bundle 3 did not play 0x40B0 and 0x40C0 after 0x40B0 reached member 6 behind the unstarted 0x40C0 while the bundle waited; next word due 0x%04h (Receive, an earlier fragment replaces an unstarted current fragment)",
                           rx_next[3]));
    cycles(20);
    check(rx_lost[3] == 0, $sformatf("bundle 3 lost %0d words with every fragment stored in time", rx_lost[3]));
    check_all_played(3, 208);
    check_member_counters(6);
    check_member_counters(7);
    part_end();
  endtask

  task automatic test_reorder();
    bench_start(40000);
    setup_member(0, 0, 1, 0);
    setup_member(1, 0, 1, 0);
    setup_member(2, 1, 1, 0);
    setup_member(3, 1, 1, 0);
    setup_member(4, 2, 1, 0);
    setup_member(6, 3, 1, 0);
    setup_member(7, 3, 1, 0);
    for (int b = 0; b < BUNDLES; b++)
      setup_bundle(b, 400, 0, 0, 0);
    after_write_settle();

    reorder_review_case();
    reorder_behind_started();
    reorder_full_ring();
    reorder_replaced_head();

    test_name = "reorder";
    for (int b = 0; b < BUNDLES; b++) begin
      check_play_counters(b);
      expect_read(bundle_reg(b, B_RESTARTS), 32'hFFFF, b == 2 ? 32'd1 : 32'd0, $sformatf("RESTARTS of bundle %0d", b));
    end
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'd0, "RX_BAD_HEADERS");
    expect_read(12'(R_FLUSH_STATUS), '1, 32'd0, "FLUSH_STATUS");
    bench_finish();
  endtask

  // Traffic for the reset runs: two bundles with four members each.
  task automatic reset_traffic_setup();
    for (int m = 0; m < 8; m++)
      fe_delay[m] = random_range(0, 100);
    standard_setup(2, 4, 200);
    setup_hasher(random_seed(), random32());
    after_write_settle();
    far_end_start(0, 40);
    far_end_start(1, 40);
    tx_on = 1;
    key_on = 1;
    ptx_mode = 1;
    fres_mode = 1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    int          taken;
    int          prx_first;
    int          tdm_first;
    int          key_first;
    bench_start(60000);
    reset_traffic_setup();
    cycles(1500);

    // core reset in traffic
    #3.1;
    rst_n = 1'b0;
    cycles(12);
    #4.4;
    rst_n = 1'b1;
    fork
      apb_raw(1'b1, bundle_reg(2, B_PATTERN), 32'h0BAD_CAFE, rdata, error, taken);
      begin
        prx_first = 0;
        tdm_first = 0;
        key_first = 0;
        for (int edge_count = 1; edge_count <= 12; edge_count++) begin
          @(posedge clk);
          if (prx_first == 0 && prx_valid && prx_ready)
            prx_first = edge_count;
          if (tdm_first == 0 && tdm_in_valid && tdm_in_ready)
            tdm_first = edge_count;
          if (key_first == 0 && fkey_valid && fkey_ready)
            key_first = edge_count;
        end
      end
    join
    $display("NOTE first transfers after the core reset: prx edge %0d, tdm_in edge %0d, fkey edge %0d; prx_ready rose at edge %0d",
             prx_first, tdm_first, key_first, prx_ready_rise_edge);
    check(prx_first >= 3 && prx_first <= 4, $sformatf("first prx transfer at edge %0d after rst_n rose (Clocks and resets, first transfer)", prx_first));
    check(tdm_first >= 3 && tdm_first <= 6, $sformatf("first tdm_in transfer at edge %0d after rst_n rose", tdm_first));
    check(key_first >= 3 && key_first <= 6, $sformatf("first fkey transfer at edge %0d after rst_n rose", key_first));
    cycles(20);
    apb_read(bundle_reg(2, B_PATTERN), data);
    if (error)
      check(data == 32'hFFFF_FFFF && rdata == 32'd0, $sformatf("APB write cut by the core reset had an effect: PATTERN 0x%08h (Clocks and resets)", data));
    else
      check(data == 32'h0BAD_CAFE, $sformatf("APB write in the first cycle after the core reset completed without error but PATTERN is 0x%08h", data));
    $display("NOTE APB write in the first pclk cycle after the core reset: pslverr %0b", error);

    // configuration is back at its reset values
    expect_read(bundle_reg(0, B_PATTERN), '1, 32'hFFFF_FFFF, "PATTERN after core reset");
    expect_read(bundle_reg(0, B_CTRL), '1, 32'd0, "BUNDLE_CTRL after core reset");
    expect_read(bundle_reg(0, B_PLAYOUT_DELAY), '1, 32'd0, "PLAYOUT_DELAY after core reset");
    expect_read(member_reg(0, M_CTRL), '1, 32'd0, "MEMBER_CTRL after core reset");
    expect_read(12'(R_ECMP_MASK), '1, 32'd0, "ECMP_MASK after core reset");
    expect_read(12'(R_HASH_SEED), '1, 32'd0, "HASH_SEED0 after core reset");
    expect_read(bundle_reg(0, B_PLAYED), '1, 32'd0, "PLAYED after core reset");
    expect_read(member_reg(0, M_COUNTS), '1, 32'd0, "COUNTS after core reset");
    expect_read(12'(R_TX_BURSTS), '1, 32'd0, "TX_BURSTS after core reset");
    cfg_pattern[2] = data;

    // reconfigure with the far end held, then resume
    prx_hold();
    transmit_pause();
    keys_pause();
    counts_exact = 1;
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS after core reset");
    expect_read(12'(R_TX_DROPPED), '1, 32'(exp_tx_dropped), "TX_DROPPED after core reset");
    read_tx_seq();
    standard_setup(2, 4, 200);
    setup_hasher(random_seed(), random32());
    after_write_settle();
    fe_all_maylose();
    prx_pause = 0;
    tx_on = 1;
    key_on = 1;
    cycles(2500);
    quiesce();
    for (int b = 0; b < 2; b++) begin
      check_all_played(b, 800);
      check_play_counters(b);
    end
    check_transmit_counters();
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS");
    bench_finish();
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] data;
    bit          error;
    int          taken;
    bench_start(60000);
    reset_traffic_setup();
    cycles(1000);

    // APB reset in the middle of an access
    fork
      apb_raw(1'b1, bundle_reg(1, B_PATTERN), bundle_pattern(1, 3), rdata, error, taken, 30);
      begin
        @(posedge pclk);
        #57.0;
        presetn = 1'b0;
        #203.0;
        presetn = 1'b1;
      end
    join
    check(!error, "access cut by an APB reset ended with apb_pslverr");
    apb_read(bundle_reg(1, B_PATTERN), data);
    check(data == bundle_pattern(1, 0) || data == bundle_pattern(1, 3),
          $sformatf("PATTERN after an access cut by the APB reset is 0x%08h, neither old nor new (Clocks and resets, APB reset)", data));
    $display("NOTE access cut by the APB reset took %s effect", data == bundle_pattern(1, 3) ? "full" : "no");
    if (data == bundle_pattern(1, 3)) begin
      cfg_pattern_old[1] = cfg_pattern[1];
      cfg_pattern[1] = data;
      cfg_pattern_until[1] = cycle;
    end

    // accesses whose setup phase falls at the end of the APB reset
    for (int variant = 0; variant < 4; variant++) begin
      cycles(200);
      @(posedge pclk);
      #7.0;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      fork
        begin
          repeat (variant) @(posedge pclk);
          apb_raw(1'b1, bundle_reg(2, B_WAIT_LIMIT), 32'(100 + variant), rdata, error, taken, 14);
        end
        begin
          @(posedge pclk);
          #7.0;
          presetn = 1'b1;
        end
      join
      check(!error, $sformatf("access with setup %0d edges around the end of the APB reset ended with apb_pslverr", variant));
      expect_read(bundle_reg(2, B_WAIT_LIMIT), 32'hFFFF, 32'(100 + variant), "WAIT_LIMIT written at the end of the APB reset");
    end

    // the core kept its configuration and traffic
    for (int m = 0; m < 8; m++)
      expect_read(member_reg(m, M_CTRL), '1, cfg_member_ctrl[m], $sformatf("MEMBER_CTRL of member %0d after APB resets", m));
    expect_read(bundle_reg(0, B_PLAYOUT_DELAY), '1, 32'd200, "PLAYOUT_DELAY after APB resets");
    cycles(800);
    quiesce();
    for (int b = 0; b < 2; b++) begin
      check_all_played(b, 1000);
      check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words across APB resets", b, rx_lost[b]));
      check(rx_jumps[b] == 0, "a bundle restarted across an APB reset");
      check_play_counters(b);
    end
    check_transmit_counters();
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS");
    for (int m = 0; m < 8; m++)
      check_member_counters(m);
    bench_finish();
  endtask

  task automatic test_apb_core_reset();
    logic [31:0] rdata;
    logic [31:0] data;
    bit          error;
    bit          write;
    int          taken;
    real         offset;
    real         width;
    real         fall;
    bit          must_fail;
    bench_start(60000);
    fe_set_members(0, 0, 2, 1);

    for (int trial = 0; trial < 12; trial++) begin
      setup_member(0, 0, 1, 1);
      apb_write(bundle_reg(2, B_PATTERN), 32'h1234_5678 + trial);
      cycles(10);
      write = trial % 3 != 2;
      offset = 5.0 + 18.3 * trial;
      width = (trial % 2 == 0) ? 13.9 : 31.7;
      fork
        apb_raw(write, write ? bundle_reg(2, B_PATTERN) : member_reg(0, M_CTRL), 32'hCAFE_0000 + trial, rdata, error, taken, 14);
        begin
          @(posedge pclk);
          #(offset);
          rst_n = 1'b0;
          #(width);
          rst_n = 1'b1;
        end
      join
      // The bridge takes the fall at the next pclk edge and acts on it from the edge after. An
      // access whose apb_pready had not risen by then ends there with apb_pslverr, and the
      // requester sees it one pclk period later.
      fall = core_reset_fall_time;
      must_fail = fall < apb_done_time - 80.0;
      $display("NOTE trial %0d: %s, core reset %0.1f ns after setup for %0.1f ns, completion %0.1f ns after setup, pslverr %0b",
               trial, write ? "write" : "read", fall - apb_setup_time, width, apb_done_time - apb_setup_time, error);
      check(error === must_fail,
            $sformatf("trial %0d: rst_n fell %0.1f ns before the completion seen at %0.1f ns, apb_pslverr %0b, expected %0b (Clocks and resets, core reset)",
                      trial, apb_done_time - fall, apb_done_time - apb_setup_time, error, must_fail));
      if (error)
        check(apb_done_time - fall < 120.0,
              $sformatf("trial %0d: access cut by the core reset completed %0.1f ns after rst_n fell, later than the second pclk edge after it (Clocks and resets, core reset)",
                        trial, apb_done_time - fall));
      if (error && !write)
        check(rdata === 32'd0, $sformatf("trial %0d: read with apb_pslverr returned 0x%08h, expected zero", trial, rdata));
      repeat (3) @(posedge pclk);
      cycles(4);
      expect_read(bundle_reg(2, B_PATTERN), '1, 32'hFFFF_FFFF, $sformatf("PATTERN after trial %0d (no effect, core reset)", trial));
      expect_read(member_reg(0, M_CTRL), '1, 32'd0, $sformatf("MEMBER_CTRL after trial %0d", trial));
      shadow_reset();
    end

    // an access made during a long core reset
    rst_n = 1'b0;
    cycles(5);
    apb_raw(1'b1, bundle_reg(1, B_PATTERN), 32'h7777_0000, rdata, error, taken, 10);
    check(error === 1'b1, "write during a core reset completed without apb_pslverr (APB)");
    apb_raw(1'b0, bundle_reg(1, B_PATTERN), '0, rdata, error, taken, 10);
    check(error === 1'b1 && rdata === 32'd0, $sformatf("read during a core reset: pslverr %0b prdata 0x%08h, expected 1 and zero (APB)", error, rdata));
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    expect_read(bundle_reg(1, B_PATTERN), '1, 32'hFFFF_FFFF, "PATTERN after a write during core reset");
    setup_member(0, 0, 1, 1);
    expect_read(member_reg(0, M_CTRL), '1, cfg_member_ctrl[0], "MEMBER_CTRL written after the core reset");

    // TEST MODE
    // pclk stops low, the bridge runs on clk and both resets act straight from their pins
    @(negedge pclk);
    pclk_on = 0;
    @(negedge clk);
    test_mode = 1'b1;
    apb_on_clk = 1;
    apb_limit = 20;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    cycles(4);
    for (int b = 0; b < BUNDLES; b++) begin
      apb_write(bundle_reg(b, B_PATTERN), 32'h7E57_0000 + 32'(b));
      apb_write(bundle_reg(b, B_MAX_LEAD), 32'h0000_0400 + 32'(b));
    end
    setup_member(3, 2, 1, 1);
    for (int b = 0; b < BUNDLES; b++) begin
      expect_read(bundle_reg(b, B_PATTERN), '1, 32'h7E57_0000 + 32'(b), "PATTERN written in test mode");
      expect_read(bundle_reg(b, B_MAX_LEAD), '1, 32'h0000_0400 + 32'(b), "MAX_LEAD written in test mode");
    end
    expect_read(member_reg(3, M_CTRL), '1, cfg_member_ctrl[3], "MEMBER_CTRL written in test mode");

    // Each pulse falls between two clk edges right after a write, so only the pin reset can
    // act. Every register must return to its reset value and the write must not come back.
    for (int pulse = 0; pulse < 3; pulse++) begin
      apb_write(bundle_reg(pulse, B_WAIT_LIMIT), 32'(200 + pulse));
      cycles(10);
      @(posedge clk);
      #(period_ns * (0.15 + 0.2 * pulse));
      rst_n = 1'b0;
      #(period_ns * 0.25);
      rst_n = 1'b1;
      shadow_reset();
      if (pulse == 2) begin
        // an access set up on the first clk edge after the pulse
        apb_write(bundle_reg(3, B_LATE_LIMIT), 32'h0000_0021);
        expect_read(bundle_reg(3, B_LATE_LIMIT), '1, 32'h0000_0021, "LATE_LIMIT written in the first clk cycle after a core reset in test mode");
      end
      else
        cycles(8);
      for (int b = 0; b < BUNDLES; b++) begin
        expect_read(bundle_reg(b, B_PATTERN), '1, 32'hFFFF_FFFF, $sformatf("PATTERN after core reset pulse %0d in test mode", pulse));
        expect_read(bundle_reg(b, B_WAIT_LIMIT), '1, 32'd0, $sformatf("WAIT_LIMIT after core reset pulse %0d in test mode", pulse));
        expect_read(bundle_reg(b, B_MAX_LEAD), '1, 32'd0, $sformatf("MAX_LEAD after core reset pulse %0d in test mode", pulse));
      end
      expect_read(member_reg(3, M_CTRL), '1, 32'd0, $sformatf("MEMBER_CTRL after core reset pulse %0d in test mode", pulse));
      for (int b = 0; b < BUNDLES; b++) begin
        apb_write(bundle_reg(b, B_PATTERN), 32'h7E57_0010 * 32'(pulse + 1) + 32'(b));
        apb_write(bundle_reg(b, B_MAX_LEAD), 32'h0000_0400 + 32'(b));
      end
      setup_member(3, 2, 1, 1);
    end
    $display("NOTE test mode: %0d completions on clk, longest access %0d clk cycles", apb_test_mode_completions, apb_clk_cycles_max);
    check(apb_test_mode_completions >= 40, $sformatf("bench: only %0d APB completions in test mode", apb_test_mode_completions));
    bench_finish();
  endtask

  // APB CORE RESET EDGE
  // The bridge takes a fall of rst_n at the first pclk edge after it and acts on it from the
  // second. An access is timed once without a reset, and then repeated at the same phase of both
  // clocks with rst_n falling in the middle of a pclk cycle, so that the edge at which apb_pready
  // rose is known in every trial.
  localparam int RELEASE_EDGES = 3;   // pclk edges from the rise of rst_n to the fall of the flag

  real clocks_aligned_ns;   // the edges of clk and pclk line up again after this time
  real aligned_origin;

  function automatic bit same_time(real a, real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // true for a whole number, where value is not negative
  function automatic bit whole(real value);
    real rest;
    rest = value - $rtoi(value + 0.5);
    return rest < 1.0e-6 && rest > -1.0e-6;
  endfunction

  // Wait for a pclk edge at the phase of both clocks that the first call found.
  task automatic aligned_pclk_edge();
    real since;
    @(posedge pclk);
    if (aligned_origin < 0.0) begin
      aligned_origin = $realtime;
      return;
    end
    forever begin
      since = ($realtime - aligned_origin) / clocks_aligned_ns;
      if (whole(since))
        break;
      @(posedge pclk);
    end
  endtask

  // An access started at an aligned edge, with rst_n low from fall_after to rise_after ns after
  // that edge (no reset for a negative fall_after). The times come back against the same edge.
  task automatic edge_trial(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input real fall_after, input real rise_after,
                            output real ready_after, output bit error, output logic [31:0] rdata);
    real start;
    int  taken;
    int  rises;
    aligned_pclk_edge();
    start = $realtime;
    rises = apb_ready_rises;
    fork
      apb_raw(write, address, wdata, rdata, error, taken, 14);
      if (fall_after >= 0.0) begin
        #(fall_after);
        rst_n = 1'b0;
        #(rise_after - fall_after);
        rst_n = 1'b1;
      end
    join
    ready_after = apb_ready_rise_time - start;
    check(apb_ready_rises == rises + 1, $sformatf("%0d rises of apb_pready for one access (APB)", apb_ready_rises - rises));

    // no completion without an access
    rises = apb_ready_rises;
    repeat (6) @(posedge pclk);
    check(apb_ready_rises == rises, $sformatf("apb_pready rose %0d times with no access open (APB)", apb_ready_rises - rises));
    cycles(8);
  endtask

  task automatic test_apb_core_reset_edge();
    logic [31:0] rdata;
    bit          error;
    bit          write;
    real         ready;
    real         served [2];
    real         fall;
    int          periods;
    int          first_served;
    int          taken;
    string       kind;
    bench_start(40000);

    // the smallest number of pclk periods that holds a whole number of clk periods
    periods = 1;
    while (periods < 1000 && !whole(periods * 40.0 / period_ns))
      periods++;
    check(periods < 1000, $sformatf("bench: no common period of pclk and clk at %0.3f ns", period_ns));
    clocks_aligned_ns = periods * 40.0;
    aligned_origin = -1.0;

    // completion edges without a reset, a read and a write
    for (int k = 0; k < 2; k++) begin
      apb_write(bundle_reg(2, B_PATTERN), 32'h1357_9BDF);
      kind = k == 1 ? "write" : "read";
      edge_trial(k == 1, bundle_reg(2, B_PATTERN), 32'h2468_ACE0, -1.0, 0.0, served[k], error, rdata);
      check(!error && (k == 1 || rdata == 32'h1357_9BDF), $sformatf("bench: the timing %s failed, pslverr %0b data 0x%08h", kind, error, rdata));
      check(whole(served[k] / 40.0),
            $sformatf("apb_pready rose %0.2f ns after a pclk edge, not on one (APB)", served[k]));
      $display("NOTE %s served without a reset: apb_pready rose %0.1f ns after the edge before the setup phase", kind, served[k]);
    end

    // rst_n falls half a pclk period, one and a half and two and a half before apb_pready rose
    for (int trial = 0; trial < 6; trial++) begin
      write = trial % 2 == 1;
      kind = write ? "write" : "read";
      apb_write(bundle_reg(2, B_PATTERN), 32'h1357_9BDF);
      fall = served[write] - 20.0 - 40.0 * (trial / 2);
      edge_trial(write, bundle_reg(2, B_PATTERN), 32'h2468_ACE0, fall, fall + 240.0, ready, error, rdata);
      $display("NOTE %s with rst_n falling %0.1f ns before apb_pready would rise: pslverr %0b, data 0x%08h, apb_pready rose %0.1f ns earlier",
               kind, served[write] - fall, error, rdata, served[write] - ready);
      if (trial < 2) begin
        check(error === 1'b0, $sformatf("%s whose apb_pready rose at the first pclk edge after rst_n fell ended with apb_pslverr (Clocks and resets, core reset)",
                                        kind));
        check(write || rdata === 32'h1357_9BDF, $sformatf("read served before the core reset returned 0x%08h, expected the register's 0x13579BDF (Clocks and resets, core reset)", rdata));
        check(same_time(ready, served[write]), $sformatf("apb_pready rose %0.1f ns from its edge without a reset", ready - served[write]));
      end
      else begin
        check(error === 1'b1 && (write || rdata === 32'd0),
              $sformatf("%s still in progress at the second pclk edge after rst_n fell: pslverr %0b, data 0x%08h, expected pslverr and zero (Clocks and resets, core reset)",
                        kind, error, rdata));
        check(same_time(ready, fall + 60.0),
              $sformatf("%s cut by the core reset: apb_pready rose %0.1f ns after rst_n fell, expected at the second pclk edge, 60.0 ns after (Clocks and resets, core reset)",
                        kind, ready - fall));
      end
      repeat (4) @(posedge pclk);
      cycles(4);
      expect_read(bundle_reg(2, B_PATTERN), '1, 32'hFFFF_FFFF, $sformatf("PATTERN after the %s around a core reset", kind));
      shadow_reset();
    end

    // The release: rst_n rises half a pclk period before edge 1, and each access is driven so
    // that the bridge first samples it at edge k.
    first_served = 0;
    for (int k = 1; k <= 5; k++) begin
      @(posedge pclk);
      #20.0;
      rst_n = 1'b0;
      #120.0;
      fork
        begin
          #40.0;
          rst_n = 1'b1;
        end
        begin
          #(40.0 * (k - 1));
          apb_raw(1'b0, bundle_reg(2, B_PATTERN), '0, rdata, error, taken, 14);
        end
      join
      $display("NOTE read first sampled at pclk edge %0d after rst_n rose: pslverr %0b, data 0x%08h", k, error, rdata);
      if (error)
        check(rdata === 32'd0 && first_served == 0,
              $sformatf("read sampled at edge %0d after rst_n rose: pslverr with data 0x%08h, served from edge %0d on (Clocks and resets, core reset)", k, rdata, first_served));
      else begin
        check(rdata === 32'hFFFF_FFFF, $sformatf("read sampled at edge %0d after rst_n rose returned 0x%08h, expected the reset value (Registers)", k, rdata));
        if (first_served == 0)
          first_served = k;
      end
      repeat (4) @(posedge pclk);
    end
    $display("NOTE first access served when sampled at pclk edge %0d after rst_n rose", first_served);
    check(first_served == RELEASE_EDGES + 1,
          $sformatf("first access served at pclk edge %0d after rst_n rose, expected %0d: the flag clears at edge %0d (Clocks and resets, core reset)",
                    first_served, RELEASE_EDGES + 1, RELEASE_EDGES));
    bench_finish();
  endtask

  // APB WRITE CUT BY A CORE RESET PULSE
  // Short core reset pulses from 1 ns after the setup edge of a write of PATTERN of bundle 1 to
  // just after the next pclk edge. The flag rises at the first pclk edge after the fall, before
  // the write can complete, so each write must end with apb_pslverr and leave no trace once the
  // flag has been lowered again. A trial takes whole pclk periods, which are not whole clk
  // periods, so the phase of clk at the setup edge moves from one trial to the next.
  task automatic pulse_write_trial(input int trial, input real fall_after, input real width);
    logic [31:0] rdata;
    logic [31:0] written;
    bit          error;
    int          taken;
    int          rises;
    real         flag_edge;
    real         ready_edge;
    written = 32'hC0DE_0000 + 32'(trial);
    rises = apb_ready_rises;
    fork
      apb_raw(1'b1, bundle_reg(1, B_PATTERN), written, rdata, error, taken, 14);
      begin
        @(posedge pclk);
        #(fall_after);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
    join
    check(apb_ready_rises == rises + 1, $sformatf("trial %0d: %0d rises of apb_pready for one access (APB)", trial, apb_ready_rises - rises));
    check(same_time(core_reset_fall_time - apb_setup_time, fall_after),
          $sformatf("bench: trial %0d: rst_n fell %0.1f ns after the setup edge, not %0.1f ns", trial, core_reset_fall_time - apb_setup_time, fall_after));

    // A fall up to 1 ns before an edge may be taken one edge later.
    flag_edge = 40.0 * $ceil(fall_after / 40.0);
    ready_edge = apb_ready_rise_time - apb_setup_time;
    check(error === 1'b1,
          $sformatf("trial %0d: write whose setup edge came %0.1f ns before a %0.1f ns core reset pulse completed without apb_pslverr; the flag rose before it could complete (Clocks and resets, core reset)",
                    trial, fall_after, width));
    check(same_time(ready_edge, flag_edge + 40.0) || (flag_edge - fall_after <= 1.0 && same_time(ready_edge, flag_edge + 80.0)),
          $sformatf("trial %0d: apb_pready rose %0.1f ns after the setup edge, expected at the edge after the flag rose, %0.1f ns (Clocks and resets, core reset)",
                    trial, ready_edge, flag_edge + 40.0));

    // With apb_pslverr the write has no effect, and a write served before the reset is cleared
    // by it, so every register reads its reset value either way.
    repeat (4) @(posedge pclk);
    cycles(4);
    shadow_reset();
    expect_read(bundle_reg(1, B_PATTERN), '1, 32'hFFFF_FFFF,
                $sformatf("PATTERN of bundle 1 after trial %0d, a write of 0x%08h with a %0.1f ns core reset %0.1f ns after its setup edge (Clocks and resets, core reset: no effect)",
                          trial, written, width, fall_after));
    expect_read(bundle_reg(1, B_MAX_LEAD), '1, 32'd0, $sformatf("MAX_LEAD of bundle 1 after trial %0d", trial));
    expect_read(bundle_reg(1, B_LATE_LIMIT), '1, 32'd0, $sformatf("LATE_LIMIT of bundle 1 after trial %0d", trial));
    expect_read(bundle_reg(0, B_PATTERN), '1, 32'hFFFF_FFFF, $sformatf("PATTERN of bundle 0 after trial %0d", trial));
    expect_read(bundle_reg(2, B_PATTERN), '1, 32'hFFFF_FFFF, $sformatf("PATTERN of bundle 2 after trial %0d", trial));

    // a write long after the flag fell takes effect
    apb_write(bundle_reg(1, B_PATTERN), 32'h0B0E_0000 + 32'(trial));
    expect_read(bundle_reg(1, B_PATTERN), '1, 32'h0B0E_0000 + 32'(trial), $sformatf("PATTERN of bundle 1 written after trial %0d", trial));
  endtask

  task automatic test_apb_pulse_write();
    real falls [9];
    real widths [15];
    int  trial;
    bench_start(40000);
    falls = '{1.0, 2.0, 3.0, 4.0, 20.0, 38.5, 39.5, 40.5, 42.0};
    widths = '{0.5, 1.5, 3.0, 5.0, 7.0, 9.0, 11.0, 12.5, 14.0, 14.9, 17.0, 20.0, 25.0, 30.0, 35.0};
    trial = 0;
    for (int f = 0; f < 9; f++)
      for (int w = 0; w < 15; w++)
        if (f < 4 || w % 7 == 0) begin
          pulse_write_trial(trial, falls[f], widths[w]);
          trial++;
        end
    $display("NOTE apb_pulse_write: %0d writes cut by a core reset pulse", trial);
    bench_finish();
  endtask

  `include "pwb_tb_ring_tests.svh"

  `include "pwb_tb_realign_tests.svh"

  // RUN SELECTION
  // +test= takes one test or several separated by commas, run one after the other.
  initial begin : run
    string list;
    string names [$];
    int    first;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    for (int k = 0; k < names.size(); k++) begin
      test_name = names[k];
      tests_left = names.size() - 1 - k;
      run_test();
    end
  end

  task automatic run_test();
    case (test_name)
      "workload":            test_workload();
      "registers":           test_registers();
      "hasher":              test_hasher();
      "delay":               test_delay();
      "packets":             test_packets();
      "bundle_change":       test_bundle_change();
      "stall_resync":        test_stall_resync();
      "stalled_bundle":      test_stalled_bundle();
      "offer_wake":          test_offer_wake();
      "resync_floor":        test_resync_floor();
      "wait_after_take":     test_wait_after_take();
      "wait_after_stale":    test_wait_after_stale();
      "wait_after_stale_busy": test_wait_after_stale_busy();
      "wait_after_stale_turn": test_wait_after_stale_turn();
      "wait_after_stale_later": test_wait_after_stale_later();
      "wait_after_take_slots": test_wait_after_take_slots();
      "wait_after_take_members": test_wait_after_take_members();
      "late":                test_late();
      "core_reset":          test_core_reset();
      "apb_reset":           test_apb_reset();
      "apb_core_reset":      test_apb_core_reset();
      "apb_core_reset_edge": test_apb_core_reset_edge();
      "apb_pulse_write":     test_apb_pulse_write();
      "reorder":             test_reorder();
      "ring_slots":          test_ring_slots();
      "ring_reset":          test_ring_reset();
      "schedule_skip":       test_schedule_skip();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        tests_left = 0;
        bench_finish();
      end
    endcase
  endtask
