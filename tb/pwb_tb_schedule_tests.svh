  // SCHEDULER SKIPS A STALLED BUNDLE
  // Bundle 2 plays one fragment on member 2 and then waits, with WAIT_LIMIT 0, for a word that no
  // member holds. All other members join bundle 0 and store three fragments each, dealt round them
  // in sequence order. Bundle 0 then plays them with its ready bit high, which takes one word a
  // cycle when the stalled bundle gets no turns. Every member of bundle 0 ends its first fragment
  // within the checked stretch (at most 23 x 16 words) and then offers its third. An offer that
  // also woke bundle 2, from whichever member, therefore leaves a gap.
  localparam int SKIP_STRETCH = 480;   // cycles of bundle 0 output checked without a gap
  localparam int SKIP_DEPTH = 3;       // fragments stored on each member of bundle 0

  task automatic test_schedule_skip();
    logic [15:0] first_seq [BUNDLES];
    logic [15:0] next;
    int          playing_members [$];
    int          fragments;
    bit          shown;
    longint      first;
    int          words;
    int          stalled_words;
    bench_start(20000);
    for (int m = 0; m < members; m++)
      if (m != 2) begin
        setup_member(m, 0, 1, 0);
        playing_members.push_back(m);
      end
    setup_member(2, 2, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    setup_bundle(2, 100, 0, 0, 0);
    after_write_settle();
    for (int b = 0; b < BUNDLES; b++)
      first_seq[b] = 16'(random32()) & 16'hFFF0;

    // both bundles play one fragment
    send_fragment(K_GOOD, 0, 0, first_seq[0], ST_SENT);
    send_fragment(K_GOOD, 2, 2, first_seq[2], ST_SENT);
    prx_drain();
    for (int b = 0; b < BUNDLES; b += 2) begin
      wait_shown(b, first_seq[b] + 16'd15, 1200, shown);
      check(shown, $sformatf("bundle %0d did not play 0x%04h, next word due 0x%04h (Receive, Start-up)", b, first_seq[b], rx_next[b]));
    end
    fe_seq[2] = first_seq[2] + 16'd16;
    cycles(40);
    expect_read(bundle_reg(2, B_RX_STATE), 32'hFFFF_0003, {fe_seq[2], 16'd2},
                $sformatf("RX_STATE of bundle 2 waiting at 0x%04h, which no member holds (Receive, Playing)", fe_seq[2]));

    // fill the rings of bundle 0 with the framer holding it
    out_ready_mode[0] = 1;
    cycles(8);
    next = first_seq[0] + 16'd16;
    fragments = SKIP_DEPTH * playing_members.size();
    for (int k = 0; k < fragments; k++) begin
      send_fragment(K_GOOD, playing_members[k % playing_members.size()], 0, next, ST_SENT);
      next += 16'd16;
    end
    fe_seq[0] = next;
    prx_drain();
    cycles(40);
    foreach (playing_members[i])
      expect_read(member_reg(playing_members[i], M_STATUS), 32'h1F, 32'(SKIP_DEPTH),
                  $sformatf("MEMBER_STATUS of member %0d with %0d fragments stored", playing_members[i], SKIP_DEPTH));

    // No APB access from here on, since metal revision 1 gives a stalled bundle a turn after a write.
    stalled_words = rx_words[2];
    out_ready_mode[0] = 0;
    wait_word(0, 40, first);
    check(first >= 0, "bundle 0 showed no word within 40 cycles of its ready bit rising (Playout timing)");
    words = rx_words[0];
    cycles(SKIP_STRETCH);
    words = rx_words[0] - words;
    $display("NOTE schedule skip: bundle 0 showed %0d words in %0d cycles beside stalled bundle 2", words, SKIP_STRETCH);
    check(words == SKIP_STRETCH,
          $sformatf("bundle 0 showed %0d words in %0d cycles from stored fragments beside stalled bundle 2; a stalled bundle is not scheduled (Receive, Playing)",
                    words, SKIP_STRETCH));
    wait_shown(0, fe_seq[0] - 16'd1, 16 * fragments - SKIP_STRETCH + 200, shown);
    check(shown, $sformatf("bundle 0 did not play its %0d stored fragments, next word due 0x%04h (Receive, Playing)", fragments, rx_next[0]));
    check(rx_words[2] == stalled_words, $sformatf("stalled bundle 2 showed %0d words with WAIT_LIMIT 0 and no offer (Receive, Playing)",
                                                  rx_words[2] - stalled_words));

    cycles(20);
    check_all_played(0, 16 * (fragments + 1));
    check_all_played(2, 16);
    for (int b = 0; b < BUNDLES; b += 2) begin
      check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words", b, rx_lost[b]));
      check_play_counters(b);
    end
    bench_finish();
  endtask
