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

