  // EVERY SLOT OF EVERY MEMBER
  // Member m belongs to bundle m % 4, and the members are taken four at a time, one in each
  // bundle. With every framer holding its bundle, each member gets a short and a long packet and
  // then 16 fragments in a scrambled order, so that its ring fills with the rewound slots reused.
  // The bundles then play all of them.
  task automatic test_ring_slots();
    logic [15:0] next [BUNDLES];
    bit          shown;
    int          m;
    bench_start(40000);
    for (m = 0; m < members; m++)
      setup_member(m, m % BUNDLES, 1, 0);
    for (int b = 0; b < BUNDLES; b++)
      setup_bundle(b, 100, 0, 0, 0);
    after_write_settle();

    // bring every bundle to playing on one fragment
    next = '{16'hFF40, 16'h2A40, 16'h5C00, 16'hA310};
    for (int b = 0; b < BUNDLES; b++) begin
      send_fragment(K_GOOD, b, b, next[b], ST_SENT);
      next[b] += 16'd16;
      fe_seq[b] = next[b];
    end
    prx_drain();
    for (int b = 0; b < BUNDLES; b++) begin
      wait_shown(b, next[b] - 16'd1, 1200, shown);
      check(shown, $sformatf("bundle %0d did not play its first fragment, next word due 0x%04h (Receive, Start-up)", b, rx_next[b]));
    end

    for (int first = 0; first < members; first += BUNDLES) begin
      // fill the rings with the framers holding every bundle
      for (int b = 0; b < BUNDLES; b++)
        out_ready_mode[b] = 1;
      cycles(8);
      for (int b = 0; b < BUNDLES && first + b < members; b++) begin
        m = first + b;
        scramble_fragments();
        inject_packet(K_LENGTH, m, b, next[b] + 16'(16 * scramble[0]), 9, 1);
        inject_packet(K_LENGTH, m, b, next[b] + 16'(16 * scramble[1]), 21, 1);
        for (int k = 0; k < 16; k++)
          send_fragment(K_GOOD, m, b, next[b] + 16'(16 * scramble[k]), ST_SENT);
      end
      prx_drain();
      cycles(40);
      for (int b = 0; b < BUNDLES && first + b < members; b++) begin
        m = first + b;
        expect_read(member_reg(m, M_STATUS), 32'h21F, 32'd16,
                    $sformatf("MEMBER_STATUS of member %0d with 16 fragments stored after two rewound packets (Receive, slots taken one by one)", m));
        expect_read(bundle_reg(b, B_RX_STATE), 32'h3, 32'd2,
                    $sformatf("RX_STATE of bundle %0d with the ring of member %0d full (Receive, rule 5)", b, m));
      end

      // play the stored fragments
      for (int b = 0; b < BUNDLES; b++)
        out_ready_mode[b] = 0;
      for (int b = 0; b < BUNDLES && first + b < members; b++) begin
        m = first + b;
        fe_seq[b] = next[b] + 16'd256;
        wait_shown(b, next[b] + 16'd255, 2000, shown);
        check(shown, $sformatf("bundle %0d did not play the 16 fragments of member %0d, next word due 0x%04h (Receive, fragments offered by sequence number)",
                               b, m, rx_next[b]));
        check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words of the 16 fragments stored on member %0d (Receive, Playing)", b, rx_lost[b], m));
        next[b] += 16'd256;
      end
    end

    cycles(20);
    for (int b = 0; b < BUNDLES; b++) begin
      check_all_played(b, 16 + 256 * ((members - b + BUNDLES - 1) / BUNDLES));
      check_play_counters(b);
      expect_read(bundle_reg(b, B_RESTARTS), 32'hFFFF, 32'd0, $sformatf("RESTARTS of bundle %0d", b));
    end
    check(counts_exact, "bench: receive counts became inexact");
    for (m = 0; m < members; m++) begin
      check(exp_length[m] == 2, $sformatf("bench: member %0d got %0d packets of wrong length", m, exp_length[m]));
      check_member_counters(m);
    end
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'd0, "RX_BAD_HEADERS");
    bench_finish();
  endtask

  // CORE RESET WITH EVERY RING IN USE
  // Every member carries traffic, so writes, commits and slot sweeps are in flight when rst_n
  // falls. The pulse is shorter than a clock period and falls between two edges. The first run is
  // in functional operation, where the reset synchronizer stretches it, and the second in test
  // mode, where it reaches the flops straight from the pin and no edge falls inside it.
  task automatic ring_reset_traffic();
    for (int m = 0; m < members; m++)
      fe_delay[m] = random_range(0, 150);
    standard_setup(BUNDLES, (members + BUNDLES - 1) / BUNDLES, 600);
    setup_hasher(random_seed(), random32());
    after_write_settle();
    for (int b = 0; b < BUNDLES; b++)
      far_end_start(b, 80);
    tx_on = 1;
    key_on = 1;
    ptx_mode = 1;
    fres_mode = 1;
  endtask

  task automatic ring_reset_pulse(input string what);
    int          prx_first;
    int          resets;
    resets = core_resets;

    // a packet is half way through prx, so that its words are still offered after the pulse
    while (prx_words.size() < 8 || prx_valid !== 1'b1)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.4);
    rst_n = 1'b1;
    prx_first = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      if (prx_first == 0 && prx_valid && prx_ready)
        prx_first = edge_count;
    end
    check(core_resets == resets + 1, "bench: the reset pulse was not seen");
    check(prx_first >= (test_mode ? 2 : 3) && prx_first <= (test_mode ? 3 : 4),
          $sformatf("first prx transfer at edge %0d after a core reset pulse %s (Clocks and resets, first transfer after a reset)", prx_first, what));
    cycles(20);

    // every ring is empty and every register back at its reset value
    for (int m = 0; m < members; m++) begin
      expect_read(member_reg(m, M_CTRL), '1, 32'd0, $sformatf("MEMBER_CTRL of member %0d after a core reset %s", m, what));
      expect_read(member_reg(m, M_STATUS), 32'h3FF, 32'd0, $sformatf("MEMBER_STATUS of member %0d after a core reset %s", m, what));
      expect_read(member_reg(m, M_COUNTS), '1, 32'd0, $sformatf("COUNTS of member %0d after a core reset %s", m, what));
    end
    for (int b = 0; b < BUNDLES; b++) begin
      expect_read(bundle_reg(b, B_RX_STATE), 32'h3, 32'd0, $sformatf("RX_STATE of bundle %0d after a core reset %s", b, what));
      expect_read(bundle_reg(b, B_PLAYED), '1, 32'd0, $sformatf("PLAYED of bundle %0d after a core reset %s", b, what));
    end
    expect_read(12'(R_FLUSH_STATUS), '1, 32'd0, $sformatf("FLUSH_STATUS after a core reset %s", what));
    expect_read(12'(R_TX_BURSTS), '1, 32'd0, $sformatf("TX_BURSTS after a core reset %s", what));

    // the same traffic again on the emptied rings
    prx_hold();
    transmit_pause();
    keys_pause();
    counts_exact = 1;
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), $sformatf("RX_BAD_HEADERS after a core reset %s", what));
    read_tx_seq();
    standard_setup(BUNDLES, (members + BUNDLES - 1) / BUNDLES, 600);
    setup_hasher(random_seed(), random32());
    after_write_settle();
    fe_all_maylose();
    prx_pause = 0;
    tx_on = 1;
    key_on = 1;
    cycles(2000);
    quiesce();
    for (int b = 0; b < BUNDLES; b++) begin
      check_all_played(b, 500);
      check_play_counters(b);
    end
    for (int m = 0; m < members; m++)
      expect_read(member_reg(m, M_STATUS), exp_far_rx_known[m] ? 32'h3FF : 32'h2FF, {22'd0, 1'b0, exp_far_rx[m], 8'd0},
                  $sformatf("MEMBER_STATUS of member %0d after the traffic that followed a core reset %s", m, what));
    check_transmit_counters();
    expect_read(12'(R_RX_BAD_HEADERS), '1, 32'(exp_bad_headers), "RX_BAD_HEADERS");
  endtask

  task automatic test_ring_reset();
    bench_start(60000);
    ring_reset_traffic();
    cycles(1000);
    ring_reset_pulse("in functional operation");

    // TEST MODE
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
    cycles(8);
    read_tx_seq();
    ring_reset_traffic();
    cycles(1000);
    ring_reset_pulse("in test mode");
    bench_finish();
  endtask
