  // REALIGNER WAITS AND RE-SYNCHRONIZATION
  localparam int OFFER_CYCLES = 32;   // last word on prx to its offer
  localparam int PICK_CYCLES = 8;     // scheduler turns, then pick to the output register

  // Wait until bundle b shows its next word, played or lost. at is -1 when none came.
  task automatic wait_word(input int b, input int limit, output longint at);
    int     words;
    longint deadline;
    words = rx_words[b];
    deadline = cycle + limit;
    while (rx_words[b] == words && cycle < deadline)
      @(posedge clk);
    at = rx_words[b] == words ? -1 : cycle;
  endtask

  // Cycles from the end of PLAYOUT_DELAY to the first word, with four bundles ending start-up together.
  function automatic int startup_cycles(int b);
    return cfg_playout[b] + 4 * (members + 2) + PICK_CYCLES;
  endfunction

  // Bundle b starts afresh in start-up, and the scoreboard with it.
  task automatic bundle_restart(input int b);
    apb_write(bundle_reg(b, B_CTRL), 32'd0);
    cycles(40);
    apb_write(bundle_reg(b, B_CTRL), 32'd1);
    after_write_settle();
    rx_known[b] = 0;
    startup_checked[b] = 0;
    first_arrival[b] = 0;
    for (int f = 0; f < 4096; f++)
      arrival[b][f] = 0;
  endtask

  // OFFER WAKE
  // Bundle 0 waits at s + 32 for member 0, which holds nothing, while member 1 holds s + 48. A
  // write then takes member 0 out, and later fragments commit behind member 1's head, so their
  // offers change no head. In the base stall rule the first of those offers ends the stall, and in
  // metal revision 1 the write already does.
  task automatic test_offer_wake();
    logic [15:0] s;
    bit          shown;
    longint      written;
    longint      committed;
    longint      first;
    int          words;
    bench_start(40000);
    setup_member(0, 0, 1, 0);
    setup_member(1, 0, 1, 0);
    setup_bundle(0, 120, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;

    // both members play, then the bundle waits for member 0
    send_fragment(K_GOOD, 0, 0, s, ST_SENT);
    send_fragment(K_GOOD, 1, 0, s + 16'd16, ST_SENT);
    prx_drain();
    wait_shown(0, s + 16'd31, 800, shown);
    check(shown, $sformatf("bundle 0 did not play 0x%04h and 0x%04h, next word due 0x%04h (Receive, Start-up)", s, s + 16'd16, rx_next[0]));
    fe_state[0][12'((s + 16'd32) >> 4)] = ST_DROPPED;
    send_fragment(K_GOOD, 1, 0, s + 16'd48, ST_SENT);
    prx_drain();
    cycles(100);
    expect_read(bundle_reg(0, B_RX_STATE), 32'hFFFF_0003, {s + 16'd32, 16'd2},
                $sformatf("RX_STATE of bundle 0 waiting at 0x%04h for member 0, which holds nothing (Receive, Playing)", s + 16'd32));

    // rx_active of member 0 cleared
    words = rx_words[0];
    setup_member(0, 0, 0, 0);
    written = apb_done_cycle;
    if (WRITE_ENDS_STALL) begin
      wait_word(0, 200, first);
      $display("NOTE offer wake: first lost word %0d cycles after the write completed", first - written);
      check(first >= 0 && first <= written + 8,
            $sformatf("bundle 0 showed its first word %0d cycles after the write that cleared rx_active of the awaited member 0, bound 8 (Metal revisions)", first - written));
      wait_shown(0, s + 16'd63, 200, shown);
      check(shown && rx_lost[0] == 16, $sformatf("bundle 0 lost %0d words and reached 0x%04h after the write, expected 0x%04h lost and 0x%04h played (Metal revisions)",
                                                 rx_lost[0], rx_next[0], s + 16'd32, s + 16'd48));
    end
    while (cycle < written + 200)
      @(posedge clk);
    if (!WRITE_ENDS_STALL)
      check(rx_words[0] == words, $sformatf("bundle 0 showed %0d words after the write that cleared rx_active of the awaited member; the stall lasts until an offer (Receive, Playing)",
                                            rx_words[0] - words));

    // three fragments commit behind member 1's head
    first = -1;
    fork
      for (int k = 0; k < 3; k++) begin
        send_fragment(K_GOOD, 1, 0, s + 16'd64 + 16'(16 * k), ST_SENT);
        prx_drain();
        cycles(20);
      end
      if (!WRITE_ENDS_STALL)
        wait_word(0, 600, first);
    join
    committed = arrival[0][12'((s + 16'd64) >> 4)];
    if (!WRITE_ENDS_STALL) begin
      $display("NOTE offer wake: first lost word %0d cycles after the last word of 0x%04h", first - committed, s + 16'd64);
      check(first > committed && first <= committed + OFFER_CYCLES + PICK_CYCLES,
            first < 0 ? $sformatf("bundle 0 still waits at 0x%04h after 0x%04h committed on member 1, the only active member; every offer ends a stall (Receive, Playing)",
                                  rx_next[0], s + 16'd64)
                      : $sformatf("bundle 0 showed its first word %0d cycles after 0x%04h committed, bound %0d (Receive, Playing: offer)",
                                  first - committed, s + 16'd64, OFFER_CYCLES + PICK_CYCLES));
    end
    wait_shown(0, s + 16'd111, 800, shown);
    check(shown, $sformatf("bundle 0 did not reach 0x%04h, next word due 0x%04h (Receive, Playing)", s + 16'd111, rx_next[0]));
    check(rx_lost[0] == 16, $sformatf("bundle 0 lost %0d words, expected the 16 of 0x%04h alone (Receive, Playing)", rx_lost[0], s + 16'd32));
    for (int k = 3; k < 7; k++)
      check(words_played(0, s + 16'(16 * k)) == 16, $sformatf("bundle 0 played %0d words of 0x%04h (Receive, Playing)", words_played(0, s + 16'(16 * k)), s + 16'(16 * k)));
    fe_seq[0] = s + 16'd112;
    check_all_played(0, 80);

    // Member 0 returns empty, so the bundle waits at s + 112 although member 1 holds s + 128.
    // MAX_LEAD is then lowered below that lead, and s + 144 commits behind member 1's head.
    setup_member(0, 0, 1, 0);
    cycles(40);
    send_fragment(K_GOOD, 1, 0, s + 16'd128, ST_SENT);
    prx_drain();
    cycles(100);
    check(rx_next[0] == s + 16'd112 && rx_lost[0] == 16,
          $sformatf("bench: bundle 0 did not wait at 0x%04h with member 0 empty, next word due 0x%04h", s + 16'd112, rx_next[0]));
    rx_jump_allowed[0] = 1;
    words = rx_words[0];
    apb_write(bundle_reg(0, B_MAX_LEAD), 32'd8);
    written = apb_done_cycle;
    if (WRITE_ENDS_STALL) begin
      wait_word(0, startup_cycles(0) + 8, first);
      $display("NOTE offer wake, MAX_LEAD: first word %0d cycles after the write completed", first - written);
      check(first >= 0 && first <= written + 8 + startup_cycles(0),
            $sformatf("bundle 0 showed its first word %0d cycles after the MAX_LEAD write, bound %0d (Metal revisions)", first - written, 8 + startup_cycles(0)));
    end
    while (cycle < written + 200)
      @(posedge clk);
    if (!WRITE_ENDS_STALL)
      check(rx_words[0] == words, $sformatf("bundle 0 showed %0d words after a MAX_LEAD write; the stall lasts until an offer (Receive, Playing)", rx_words[0] - words));
    first = -1;
    fork
      begin
        send_fragment(K_GOOD, 1, 0, s + 16'd144, ST_SENT);
        prx_drain();
      end
      if (!WRITE_ENDS_STALL)
        wait_word(0, 800, first);
    join
    committed = arrival[0][12'((s + 16'd144) >> 4)];
    if (!WRITE_ENDS_STALL) begin
      $display("NOTE offer wake, MAX_LEAD: first word %0d cycles after the last word of 0x%04h", first - committed, s + 16'd144);
      check(first > committed + cfg_playout[0] && first <= committed + OFFER_CYCLES + PICK_CYCLES + startup_cycles(0),
            first < 0 ? $sformatf("bundle 0 still waits at 0x%04h after 0x%04h committed behind member 1's head with MAX_LEAD 8; every offer ends a stall (Receive, Playing)",
                                  rx_next[0], s + 16'd144)
                      : $sformatf("bundle 0 showed its first word %0d cycles after 0x%04h committed, expected %0d to %0d (Receive, Playing: MAX_LEAD)",
                                  first - committed, s + 16'd144, cfg_playout[0] + 1, OFFER_CYCLES + PICK_CYCLES + startup_cycles(0)));
    end
    wait_shown(0, s + 16'd159, 800, shown);
    check(shown && rx_jumps[0] == 1 && rx_base[0] == s + 16'd128,
          $sformatf("bundle 0 resumed at 0x%04h with %0d jumps, next word due 0x%04h; expected a re-synchronization to 0x%04h by MAX_LEAD 8 (Receive, Playing)",
                    rx_base[0], rx_jumps[0], rx_next[0], s + 16'd128));
    check(rx_lost[0] == 16, $sformatf("bundle 0 lost %0d words in all, expected 16 (Receive, Playing)", rx_lost[0]));
    rx_jump_allowed[0] = 0;

    cycles(20);
    check_play_counters(0);
    expect_read(bundle_reg(0, B_RESTARTS), 32'hFFFF, 32'd1, "RESTARTS of bundle 0 after one re-synchronization");
    check_member_counters(0);
    check_member_counters(1);
    bench_finish();
  endtask

  // RESYNC FLOOR
  // Bundle b plays s from member early, s + 16 from member second and s + 32 from member main,
  // and the framer holds it inside s + 32. Member second then gets s + 352, 20 fragments ahead,
  // and a copy of s + 32 comes on member copy with its last 8 words held back on prx. Once the
  // framer lets the bundle go, it re-synchronizes at s + 48 by MAX_LEAD, and the copy commits in
  // the start-up that follows. The copy is behind the expected number, so the bundle must resume
  // at s + 352.
  task automatic resync_floor_case(input int b, input int early, input int second, input int main, input int copy,
                                   input logic [15:0] s, input int held_after);
    bit     shown;
    longint deadline;
    send_fragment(K_GOOD, early, b, s, ST_SENT);
    send_fragment(K_GOOD, second, b, s + 16'd16, ST_SENT);
    send_fragment(K_GOOD, main, b, s + 16'd32, ST_SENT);
    prx_drain();
    wait_shown(b, s + 16'd32 + 16'(held_after - 1), 800, shown);
    out_ready_mode[b] = 1;
    cycles(12);
    check(shown && serial_diff(rx_next[b], s + 16'd44) < 0,
          $sformatf("bench: bundle %0d not held inside 0x%04h, next word due 0x%04h", b, s + 16'd32, rx_next[b]));

    send_fragment(K_GOOD, second, b, s + 16'd352, ST_SENT);
    prx_drain();
    prx_gap_left = 8;
    prx_gap_on = 1;
    inject_packet(K_GOOD, copy, b, s + 16'd32, 17, 1);
    deadline = cycle + 200;
    while (!(inject_meta.size() == 0 && prx_words.size() == 8 && !prx_header_next) && cycle < deadline)
      @(posedge clk);
    check(prx_words.size() == 8, "bench: the copy did not start on prx");

    // the re-synchronization comes at s + 48, so the copy's last words follow it
    rx_jump_allowed[b] = 1;
    out_ready_mode[b] = 0;
    wait_shown(b, s + 16'd47, 200, shown);
    check(shown, $sformatf("bundle %0d did not finish 0x%04h, next word due 0x%04h (Receive, Playing)", b, s + 16'd32, rx_next[b]));
    prx_gap_on = 0;
    prx_drain();
    wait_shown(b, s + 16'd367, 100 + startup_cycles(b) + 200, shown);
    check(shown && rx_jumps[b] == 1 && rx_base[b] == s + 16'd352,
          $sformatf("bundle %0d resumed at 0x%04h after its re-synchronization at 0x%04h, next word due 0x%04h; expected 0x%04h, since a copy of 0x%04h that commits in start-up is behind the expected number (Receive, Playing: MAX_LEAD)",
                    b, rx_base[b], s + 16'd48, rx_next[b], s + 16'd352, s + 16'd32));
    check(words_played(b, s + 16'd32) == 16, $sformatf("bundle %0d played %0d words of 0x%04h", b, words_played(b, s + 16'd32), s + 16'd32));
    check(rx_lost[b] == 0, $sformatf("bundle %0d lost %0d words with every fragment before the jump stored (Receive, Playing)", b, rx_lost[b]));
    rx_jump_allowed[b] = 0;
    cycles(20);
    expect_read(member_reg(copy, M_STATUS), 32'h21F, 32'd0,
                $sformatf("MEMBER_STATUS of member %0d after its copy of 0x%04h was discarded as stale (Receive)", copy, s + 16'd32));
    expect_read(bundle_reg(b, B_RESTARTS), 32'hFFFF, 32'd1, $sformatf("RESTARTS of bundle %0d after one re-synchronization", b));
    check_play_counters(b);
  endtask

  // Members first and first + 1 of bundle b carry six fragments from s and fall silent, so the
  // words after them are lost one by one. The far end then restarts 2048 fragments from the
  // expected number and keeps sending. The bundle re-synchronizes at the first new fragment, and
  // those that come in the start-up lie 2047 fragments beyond the kept expected number but just
  // ahead of the kept head, so they must be stored and played.
  task automatic resync_half_space_case(input int b, input int first, input logic [15:0] s);
    bit          shown;
    bit          pacing;
    int          period;
    int          sent;
    int          lost;
    logic [15:0] old_end;
    logic [15:0] target;
    logic [15:0] start;
    longint      deadline;
    period = random_range(20, 30);
    fe_set_members(b, first, 2, 1);
    fe_seq[b] = s;

    // The framer takes the bundle every other cycle, slower than the far end sends, so the
    // bundle never runs dry after the jump and WAIT_LIMIT has no word to declare lost there.
    pacing = 1;
    fork
      while (pacing) begin
        out_ready_mode[b] = out_ready_mode[b] == 0 ? 1 : 0;
        @(posedge clk);
      end
      begin
        // six fragments, then silence
        far_end_start(b, period);
        while (fe_generated[b] < 6)
          @(posedge clk);
        fe_on[b] = 0;
        old_end = fe_seq[b];
        wait_shown(b, old_end - 16'd1, 1500, shown);
        check(shown && rx_lost[b] == 0,
              $sformatf("bench: bundle %0d did not play 0x%04h to 0x%04h in full, next word due 0x%04h", b, s, old_end - 16'd1, rx_next[b]));

        // new numbers 2048 fragments from the expected number
        rx_jump_allowed[b] = 1;
        target = {old_end[15:4] + 12'd2048, 4'd0};
        send_fragment(K_GOOD, first, b, target, ST_SENT);
        prx_drain();

        // The rest follow at least 40 cycles after the first one's last word, which covers its
        // offer and the return of the kept head to the writer. A header that comes while the
        // bundle still plays at the old expected number is late by rule 4.
        while (cycle < arrival[b][target[15:4]] + 40)
          @(posedge clk);
        fe_seq[b] = target + 16'd16;
        sent = fe_generated[b];
        far_end_start(b, period);
        deadline = cycle + 1500;
        while (rx_jumps[b] == 0 && cycle < deadline)
          @(posedge clk);
        lost = rx_lost[b];
        start = rx_base[b];
        $display("NOTE resync_floor half space: %0d words lost before the jump to 0x%04h, a fragment every %0d cycles", lost, start, period);
        check(rx_jumps[b] == 1 && start == target,
              $sformatf("bundle %0d resumed at 0x%04h with %0d jumps after waiting at 0x%04h; expected one jump to the first new fragment 0x%04h (Receive, Start-up)",
                        b, start, rx_jumps[b], old_end, target));
        check(lost <= 16, $sformatf("bundle %0d lost %0d words before its re-synchronization to 0x%04h, expected at most 16 (Receive, Playing)", b, lost, target));
        while (fe_generated[b] < sent + 15 && cycle < deadline + 1000)
          @(posedge clk);
        fe_on[b] = 0;
        wait_shown(b, fe_seq[b] - 16'd1, 1500, shown);
        check(shown, $sformatf("bundle %0d did not reach 0x%04h, next word due 0x%04h (Receive, Playing)", b, fe_seq[b] - 16'd1, rx_next[b]));
        check(rx_jumps[b] == 1 && rx_lost[b] == lost,
              $sformatf("bundle %0d made %0d jumps and lost %0d words after it resumed at 0x%04h; new fragments up to 2047 fragments beyond the kept head are kept in start-up (Receive, Start-up)",
                        b, rx_jumps[b], rx_lost[b] - lost, start));
        for (logic [15:0] seq = start; seq != fe_seq[b]; seq += 16'd16)
          check(words_played(b, seq) == 16,
                $sformatf("bundle %0d played %0d words of 0x%04h, which came after the far end restarted at 0x%04h (Receive, Start-up)", b, words_played(b, seq), seq, target));
        pacing = 0;
      end
    join
    out_ready_mode[b] = 0;
    rx_jump_allowed[b] = 0;
    for (int m = first; m < first + 2; m++)
      expect_read(member_reg(m, M_DROPS), 32'hFF, 32'd0,
                  $sformatf("DROPS.late of member %0d after new fragments 2048 fragments from the kept expected number (Receive, Start-up)", m));
    expect_read(bundle_reg(b, B_RESTARTS), 32'hFFFF, 32'd1, $sformatf("RESTARTS of bundle %0d after one re-synchronization", b));

    // the words after the last fragment are lost one by one until the bundle is disabled
    rx_loss_allowed[b] = 1;
    apb_write(bundle_reg(b, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[b] = 0;
    check_play_counters(b);
  endtask

  // Bundle 0 gets the copy on member 2, and bundle 1 a network duplicate on member 3, which holds
  // s + 32 itself. Bundle 2 takes members 6 and 7 for the far end's restart.
  task automatic test_resync_floor();
    logic [15:0] s;
    bench_start(40000);
    for (int m = 0; m < 8; m++)
      setup_member(m, m / 3, 1, 0);
    setup_bundle(0, 100, 0, 63, 0);
    setup_bundle(1, 100, 0, 63, 0);
    setup_bundle(2, 150, 3, 63, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    part_start("resync_floor copy");
    resync_floor_case(0, 0, 1, 0, 2, s, 1);
    part_end();
    part_start("resync_floor duplicate");
    resync_floor_case(1, 3, 4, 3, 3, s + 16'h5000, 5);
    part_end();
    part_start("resync_floor half space");
    resync_half_space_case(2, 6, s + 16'hA000);
    part_end();
    for (int m = 0; m < 8; m++)
      check_member_counters(m);
    bench_finish();
  endtask

  // WAIT AFTER A TAKE
  // Member m alone holds s, a network duplicate of s and s + 16 while the framer holds bundle b
  // in play. When the framer lets it go, s plays and the next pick discards the duplicate as
  // stale. s + 16 must then play in full, whatever WAIT_LIMIT is, since no stall came.
  task automatic wait_take_case(input int b, input int m, input int wait_limit, input int gap, input logic [15:0] s);
    bit shown;
    int lost;
    apb_write(bundle_reg(b, B_WAIT_LIMIT), 32'(wait_limit));
    out_ready_mode[b] = 1;
    bundle_restart(b);
    startup_checked[b] = 1;   // the framer holds the bundle past PLAYOUT_DELAY
    lost = rx_lost[b];
    send_fragment(K_GOOD, m, b, s, ST_SENT);
    if (gap > 0) begin
      prx_drain();
      cycles(gap);
    end
    inject_packet(K_GOOD, m, b, s, 17, 1);
    send_fragment(K_GOOD, m, b, s + 16'd16, ST_SENT);
    fe_state[b][12'((s + 16'd32) >> 4)] = ST_DROPPED;
    prx_drain();
    cycles(150);
    out_ready_mode[b] = 0;
    wait_shown(b, s + 16'd31, 400, shown);
    check(shown, $sformatf("bundle %0d did not reach 0x%04h with WAIT_LIMIT %0d, next word due 0x%04h (Receive, Playing)", b, s + 16'd31, wait_limit, rx_next[b]));
    check(words_played(b, s) == 16 && words_played(b, s + 16'd16) == 16 && rx_lost[b] == lost,
          $sformatf("bundle %0d with WAIT_LIMIT %0d played %0d words of 0x%04h and %0d of 0x%04h and lost %0d, after its duplicate of 0x%04h was discarded as stale; no stall came, so no word may be lost (Receive, Playing)",
                    b, wait_limit, words_played(b, s), s, words_played(b, s + 16'd16), s + 16'd16, rx_lost[b] - lost, s));
    // the words after s + 31 are lost one by one until the bundle is disabled
    rx_loss_allowed[b] = 1;
    apb_write(bundle_reg(b, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[b] = 0;
  endtask

  // In start-up member 8 of bundle 2 holds y + 32 and member 9 holds y + 48, and y comes on member
  // 8 near the end of PLAYOUT_DELAY, one cycle later in each round. Whichever fragment sets the
  // expected number, no word of y + 32 or y + 48 may be lost.
  task automatic wait_take_startup(input logic [15:0] y, input int rounds);
    bit          shown;
    logic [15:0] base;
    for (int round = 0; round < rounds; round++) begin
      base = y + 16'(256 * round);
      apb_write(bundle_reg(2, B_WAIT_LIMIT), 32'd2);
      bundle_restart(2);
      send_fragment(K_GOOD, 8, 2, base + 16'd32, ST_SENT);
      send_fragment(K_GOOD, 9, 2, base + 16'd48, ST_SENT);
      fe_state[2][12'((base + 16'd16) >> 4)] = ST_DROPPED;
      fe_state[2][12'((base + 16'd64) >> 4)] = ST_DROPPED;
      prx_drain();
      cycles(74 + round);
      send_fragment(K_GOOD, 8, 2, base, ST_SENT);
      prx_drain();
      wait_shown(2, base + 16'd63, 600, shown);
      check(shown, $sformatf("bundle 2 did not reach 0x%04h in round %0d, next word due 0x%04h (Receive, Start-up)", base + 16'd63, round, rx_next[2]));
      check(words_played(2, base + 16'd32) == 16 && words_played(2, base + 16'd48) == 16,
            $sformatf("bundle 2 played %0d words of 0x%04h and %0d of 0x%04h in round %0d, with 0x%04h arriving %0d cycles after them and WAIT_LIMIT 2 (Receive, Playing)",
                      words_played(2, base + 16'd32), base + 16'd32, words_played(2, base + 16'd48), base + 16'd48, round, base, 74 + round));
      rx_loss_allowed[2] = 1;
      apb_write(bundle_reg(2, B_CTRL), 32'd0);
      cycles(20);
      rx_loss_allowed[2] = 0;
    end
  endtask

  task automatic test_wait_after_take();
    logic [15:0] s;
    int          limits [6];
    bench_start(60000);
    setup_member(0, 0, 1, 0);
    setup_member(8, 2, 1, 0);
    setup_member(9, 2, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    setup_bundle(2, 100, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    limits = '{1, 2, 3, 5, 10, 16};
    part_start("wait_after_take stale discard");
    for (int k = 0; k < 6; k++)
      wait_take_case(0, 0, limits[k], k % 4, s + 16'(256 * k));
    part_end();
    part_start("wait_after_take start-up");
    wait_take_startup(s + 16'h8000, 12);
    part_end();
    check_play_counters(0);
    check_play_counters(2);
    bench_finish();
  endtask

  // WAIT AFTER A TAKE IN EVERY RING SLOT
  // The stale discard of wait_after_take, with s + 16 placed in ring slot k of member m. After a
  // restart the ring is empty and its write slot is 0. The k fragments before s are stored
  // together while the framer holds the bundle, so they fill slots 0 to k - 1 and s + 16 then
  // takes slot k. For k of 14 and 15 the ring has no room for s and its duplicate, so the framer
  // lets the first two fragments play and holds the bundle again before they are sent. WAIT_LIMIT
  // is 1 because with 2 a slot left out of the alone offer can go unseen.
  task automatic wait_slot_case(input int b, input int m, input int k, input int wait_limit, input logic [15:0] s);
    bit          shown;
    int          lost;
    int          stored;
    logic [15:0] first;
    logic [31:0] status;
    apb_write(bundle_reg(b, B_WAIT_LIMIT), 32'(wait_limit));
    out_ready_mode[b] = 1;
    bundle_restart(b);
    startup_checked[b] = 1;   // the framer holds the bundle past PLAYOUT_DELAY
    lost = rx_lost[b];
    first = s - 16'(16 * k);

    // slots 0 to k - 1, then s + 16 in slot k
    for (int j = 0; j < k; j++)
      send_fragment(K_GOOD, m, b, first + 16'(16 * j), ST_SENT);
    send_fragment(K_GOOD, m, b, s + 16'd16, ST_SENT);
    fe_state[b][12'((s + 16'd32) >> 4)] = ST_DROPPED;
    stored = k + 1;
    if (k < 14) begin
      send_fragment(K_GOOD, m, b, s, ST_SENT);
      inject_packet(K_GOOD, m, b, s, 17, 1);
      stored += 2;
    end
    prx_drain();
    while (cycle < first_arrival[b] + longint'(cfg_playout[b]) + 60)
      @(posedge clk);
    apb_read(member_reg(m, M_STATUS), status);
    check(int'(status[4:0]) == stored,
          $sformatf("member %0d holds %0d slots with the framer holding bundle %0d, not %0d, so 0x%04h is not in slot %0d (Receive)",
                    m, status[4:0], b, stored, s + 16'd16, k));

    // room for s and its duplicate
    if (k >= 14) begin
      out_ready_mode[b] = 0;
      wait_shown(b, first + 16'd31, 200, shown);
      out_ready_mode[b] = 1;
      check(shown, $sformatf("bundle %0d did not play 0x%04h, next word due 0x%04h (Receive, Playing)", b, first + 16'd16, rx_next[b]));
      send_fragment(K_GOOD, m, b, s, ST_SENT);
      inject_packet(K_GOOD, m, b, s, 17, 1);
      prx_drain();
      cycles(20);
    end

    out_ready_mode[b] = 0;
    wait_shown(b, s + 16'd31, 300 + 20 * k, shown);
    check(shown, $sformatf("bundle %0d did not reach 0x%04h with 0x%04h in slot %0d of member %0d and WAIT_LIMIT %0d, next word due 0x%04h (Receive, Playing)",
                           b, s + 16'd31, s + 16'd16, k, m, wait_limit, rx_next[b]));
    check(words_played(b, s) == 16 && words_played(b, s + 16'd16) == 16 && rx_lost[b] == lost,
          $sformatf("bundle %0d with WAIT_LIMIT %0d played %0d words of 0x%04h and %0d of 0x%04h in slot %0d of member %0d and lost %0d, after its duplicate of 0x%04h was discarded as stale (Receive, Playing)",
                    b, wait_limit, words_played(b, s), s, words_played(b, s + 16'd16), s + 16'd16, k, m, rx_lost[b] - lost, s));

    // the words after s + 31 are lost one by one until the bundle is disabled
    rx_loss_allowed[b] = 1;
    apb_write(bundle_reg(b, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[b] = 0;
  endtask

  task automatic test_wait_after_take_slots();
    logic [15:0] s;
    int          slot_members [2];
    bench_start(40000);
    setup_member(0, 0, 1, 0);
    setup_member(4, 1, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    setup_bundle(1, 100, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    slot_members = '{0, 4};
    for (int b = 0; b < 2; b++) begin
      part_start($sformatf("wait_after_take_slots member %0d", slot_members[b]));
      for (int k = 0; k < 16; k++)
        wait_slot_case(b, slot_members[b], k, 1, s + 16'(512 * (16 * b + k)));
      part_end();
    end
    check_play_counters(0);
    check_play_counters(1);
    bench_finish();
  endtask

  // WAIT AFTER A TAKE ON EVERY MEMBER
  // The case of wait_after_take_slots with s + 16 in slot 0, run on each member in turn as the only
  // active member of bundle 0, because every member keeps its own copy of the alone bit. Then one
  // case of wait_after_stale_later runs with member 15 in the place of member 0, so that the flag
  // for a later head given back is also seen on a member other than 0.
  task automatic test_wait_after_take_members();
    logic [15:0] s;
    bit          stored;
    bench_start(30000);
    setup_bundle(0, 100, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    part_start("wait_after_take_members");
    for (int m = 0; m < members; m++) begin
      setup_member(m, 0, 1, 0);
      after_write_settle();
      wait_slot_case(0, m, 0, 1, s + 16'(512 * m));
      setup_member(m, 0, 0, 0);
    end
    part_end();

    // later head given back on member 15
    if (members > 15) begin
      part_start("wait_after_take_members later copy on member 15");
      setup_member(1, 0, 1, 0);
      setup_member(15, 0, 1, 0);
      after_write_settle();
      later_copy_case(15, 3, 4, s + 16'(512 * members), stored);
      check(stored, "bench: the copy of the awaited fragment on member 15 was not stored");
      part_end();
      check_member_counters(15, int'(!stored));
    end
    check_play_counters(0);
    bench_finish();
  endtask

  // WAIT AFTER A STALE DISCARD
  // Member 0 of bundle 0 carries s and member 1 carries s + 16 and s + 64, so the bundle loses
  // s + 32 to s + 63 by WAIT_LIMIT. A copy of s + 32 comes on member 0 offset cycles after s + 44
  // is shown. Stored near the end of s + 32, it commits behind the expected number and is
  // discarded as stale. Stored or late, it holds no word that is still to come, so every word up
  // to s + 63 must be lost and follow the one before within WAIT_LIMIT + 10 cycles. The copy
  // is injected 2 to 16 cycles before s + 47 is picked, 4 cycles before it is shown, since an
  // earlier copy commits in time to play the last words of s + 32.
  localparam int STALE_PACE_MARGIN = 10;   // cycles beyond WAIT_LIMIT between two words

  task automatic stale_wait_case(input int wait_limit, input int offset, input logic [15:0] s, output bit stored);
    bit          shown;
    int          words;
    int          lost;
    int          spacing;
    int          widest;
    logic [31:0] drops;
    logic [31:0] late_before;
    longint      previous;
    longint      anchor;
    longint      injected;
    logic [15:0] seq;
    apb_read(member_reg(0, M_DROPS), late_before);
    apb_write(bundle_reg(0, B_WAIT_LIMIT), 32'(wait_limit));
    bundle_restart(0);
    send_fragment(K_GOOD, 0, 0, s, ST_SENT);
    send_fragment(K_GOOD, 1, 0, s + 16'd16, ST_SENT);
    send_fragment(K_GOOD, 1, 0, s + 16'd64, ST_SENT);
    fe_state[0][12'((s + 16'd32) >> 4)] = ST_DROPPED;
    fe_state[0][12'((s + 16'd48) >> 4)] = ST_DROPPED;
    lost = rx_lost[0];
    prx_drain();
    wait_shown(0, s + 16'd31, startup_cycles(0) + 400, shown);
    check(shown && rx_lost[0] == lost && rx_next[0] == s + 16'd32,
          $sformatf("bundle 0 did not play 0x%04h and 0x%04h in full, next word due 0x%04h (Receive, Start-up)", s, s + 16'd16, rx_next[0]));
    previous = rx_last_cycle[0];
    widest = 0;
    injected = 0;

    // the copy, while every word from s + 32 to s + 64 is timed
    fork
      begin
        wait_shown(0, s + 16'd44, 40 * (wait_limit + STALE_PACE_MARGIN), shown);
        anchor = rx_last_cycle[0];
        cycles(offset);
        inject_packet(K_GOOD, 0, 0, s + 16'd32, 17, 1);
        injected = cycle;
      end
      for (int k = 32; k <= 64; k++) begin
        seq = s + 16'(k);
        words = rx_words[0];
        while (rx_words[0] == words && cycle < previous + 4 * (wait_limit + STALE_PACE_MARGIN))
          @(posedge clk);
        if (rx_words[0] == words) begin
          fail($sformatf("bundle 0 showed no word for %0d cycles after 0x%04h with WAIT_LIMIT %0d, copy of 0x%04h injected %0d cycles after 0x%04h was shown (Receive, Playing)",
                         cycle - previous, seq - 16'd1, wait_limit, s + 16'd32, offset, s + 16'd44));
          break;
        end
        spacing = int'(rx_last_cycle[0] - previous);
        previous = rx_last_cycle[0];
        if (spacing > widest)
          widest = spacing;
        check(spacing <= wait_limit + STALE_PACE_MARGIN,
              $sformatf("bundle 0 showed 0x%04h %0d cycles after the word before, with WAIT_LIMIT %0d, bound %0d, and a copy of 0x%04h injected %0d cycles after 0x%04h was shown (Receive, Playing)",
                        seq, spacing, wait_limit, wait_limit + STALE_PACE_MARGIN, s + 16'd32, offset, s + 16'd44));
        if (k < 64)
          check(rx_lost[0] == lost + k - 31, $sformatf("bundle 0 did not show 0x%04h as a lost word, which no member holds (Receive, Playing)", seq));
        else
          check(played[0][seq] && rx_next[0] == seq + 16'd1,
                $sformatf("bundle 0 did not play 0x%04h from member 1 after its lost words, next word due 0x%04h (Receive, Playing)", seq, rx_next[0]));
      end
    join
    wait_shown(0, s + 16'd79, 200, shown);
    check(shown && words_played(0, s + 16'd64) == 16,
          $sformatf("bundle 0 played %0d words of 0x%04h, next word due 0x%04h (Receive, Playing)", words_played(0, s + 16'd64), s + 16'd64, rx_next[0]));

    // a late copy is neither committed nor stored
    cycles(20);
    apb_read(member_reg(0, M_DROPS), drops);
    stored = drops[7:0] == late_before[7:0];
    if (!stored)
      exp_commits[0]--;
    $display("NOTE wait_after_stale WAIT_LIMIT %0d: copy of 0x%04h injected %0d cycles after 0x%04h was shown, %s, widest spacing %0d cycles",
             wait_limit, s + 16'd32, injected - anchor, s + 16'd44, stored ? "stored" : "late", widest);

    // the words after s + 79 are lost one by one until the bundle is disabled
    rx_loss_allowed[0] = 1;
    apb_write(bundle_reg(0, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[0] = 0;
  endtask

  task automatic test_wait_after_stale();
    logic [15:0] s;
    int          limits [3];
    int          ahead [6];
    int          late;
    bit          stored;
    int          stored_cases;
    bench_start(60000);
    setup_member(0, 0, 1, 0);
    setup_member(1, 0, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    limits = '{8, 16, 24};
    ahead = '{16, 12, 8, 6, 4, 2};
    late = 0;
    for (int w = 0; w < 3; w++) begin
      part_start($sformatf("wait_after_stale WAIT_LIMIT %0d", limits[w]));
      stored_cases = 0;
      for (int k = 0; k < 6; k++) begin
        stale_wait_case(limits[w], 3 * (limits[w] + 2) - 4 - ahead[k], s + 16'(256 * (6 * w + k)), stored);
        stored_cases += int'(stored);
        late += int'(!stored);
      end
      check(stored_cases > 0, $sformatf("bench: no copy of the awaited fragment was stored with WAIT_LIMIT %0d", limits[w]));
      part_end();
    end
    check_play_counters(0);
    check_member_counters(0, late);
    check_member_counters(1);
    bench_finish();
  endtask

  // WAIT AFTER A STALE DISCARD, BUSY AND WITH A LATER FRAGMENT
  // Both tests lose s + 32 to s + 63 of bundle 0 by WAIT_LIMIT as wait_after_stale does, and time
  // every word from s + 32 to s + 64 against the word before. In wait_after_stale_busy three more
  // bundles take their scheduler turns, and in wait_after_stale_later member 0 also stores s + 96,
  // which lies after the expected number, when a copy of s + 32 comes.
  localparam int HEADER_LAG = 2;      // injection to its header taken on an idle prx
  localparam int BUSY_BACKLOG = 14;   // fragments each busy bundle holds at the start of a case
  localparam int COPY_AHEAD = 27;     // a copy taken 30 cycles before s + 47 is due can still play it

  longint pace_at [65];   // cycle at which bundle 0 showed s + k
  bit     pace_lost [65];

  function automatic void pace_start();
    pace_at[31] = rx_last_cycle[0];
    for (int k = 32; k <= 64; k++) begin
      pace_at[k] = 0;
      pace_lost[k] = 0;
    end
  endfunction

  // Record the words of bundle 0 from s + 32 to s + 64. A word that takes four times the bound
  // ends the record.
  task automatic pace_record(input int bound, output bit complete);
    int words;
    int lost;
    complete = 1;
    for (int k = 32; k <= 64; k++) begin
      words = rx_words[0];
      lost = rx_lost[0];
      while (rx_words[0] == words && cycle < pace_at[k - 1] + 4 * bound)
        @(posedge clk);
      if (rx_words[0] == words) begin
        complete = 0;
        return;
      end
      pace_at[k] = rx_last_cycle[0];
      pace_lost[k] = rx_lost[0] != lost;
    end
  endtask

  // Check the record. Every word up to s + 63 is lost and s + 64 plays, each within
  // WAIT_LIMIT + 10 cycles of the word before.
  function automatic int pace_check(input int wait_limit, input logic [15:0] s, input bit complete, input string setting);
    int widest;
    int spacing;
    widest = 0;
    for (int k = 32; k <= 64; k++) begin
      if (!complete && pace_at[k] <= pace_at[k - 1]) begin
        fail($sformatf("bundle 0 showed no word for %0d cycles after 0x%04h with %s (Receive, Playing)",
                       4 * (wait_limit + STALE_PACE_MARGIN), s + 16'(k - 1), setting));
        return 4 * (wait_limit + STALE_PACE_MARGIN);
      end
      spacing = int'(pace_at[k] - pace_at[k - 1]);
      if (spacing > widest)
        widest = spacing;
      check(spacing <= wait_limit + STALE_PACE_MARGIN,
            $sformatf("bundle 0 showed 0x%04h %0d cycles after the word before, bound %0d, with %s (Receive, Playing)",
                      s + 16'(k), spacing, wait_limit + STALE_PACE_MARGIN, setting));
      if (k < 64)
        check(pace_lost[k], $sformatf("bundle 0 did not show 0x%04h as a lost word, which no member holds, with %s (Receive, Playing)", s + 16'(k), setting));
      else
        check(!pace_lost[k] && played[0][s + 16'd64],
              $sformatf("bundle 0 did not play 0x%04h from member 1 after its lost words, with %s (Receive, Playing)", s + 16'd64, setting));
    end
    return widest;
  endfunction

  // Wait for the next header of member m after count, and give the cycle it was taken.
  task automatic wait_header(input int m, input int count, input int limit, output longint taken);
    longint deadline;
    deadline = cycle + limit;
    while (headers_seen[m] <= count && cycle < deadline)
      @(posedge clk);
    taken = headers_seen[m] > count ? cycle : -1;
  endtask

  // Wait until offset cycles after the word s + k is due, as the spacing of the two words before
  // it predicts, less the cycles an injected header takes to reach prx.
  task automatic wait_before_word(input int k, input int offset);
    longint due;
    while (pace_at[k - 1] <= pace_at[k - 2])
      @(posedge clk);
    due = 2 * pace_at[k - 1] - pace_at[k - 2] + longint'(offset - HEADER_LAG);
    while (cycle < due)
      @(posedge clk);
  endtask

  // Bundle 0 restarts with s on member m and s + 16 and s + 64 on member 1.
  task automatic stale_pace_start(input int m, input int wait_limit, input logic [15:0] s, output int lost);
    apb_write(bundle_reg(0, B_WAIT_LIMIT), 32'(wait_limit));
    bundle_restart(0);
    send_fragment(K_GOOD, m, 0, s, ST_SENT);
    send_fragment(K_GOOD, 1, 0, s + 16'd16, ST_SENT);
    send_fragment(K_GOOD, 1, 0, s + 16'd64, ST_SENT);
    fe_state[0][12'((s + 16'd32) >> 4)] = ST_DROPPED;
    fe_state[0][12'((s + 16'd48) >> 4)] = ST_DROPPED;
    lost = rx_lost[0];
  endtask

  // The copy's outcome from DROPS.late of member m. A late copy is not committed.
  task automatic stale_copy_outcome(input int m, input logic [31:0] late_before, output bit stored);
    logic [31:0] drops;
    apb_read(member_reg(m, M_DROPS), drops);
    stored = drops[7:0] == late_before[7:0];
    if (!stored)
      exp_commits[m]--;
  endtask

  // Fragments ahead of the expected number in the busy bundle that has fewest
  function automatic int busy_backlog();
    int least;
    least = 4096;
    for (int b = 1; b < BUNDLES; b++)
      if (serial_diff(fe_seq[b], rx_next[b]) / 16 < least)
        least = serial_diff(fe_seq[b], rx_next[b]) / 16;
    return least;
  endfunction

  // Bundle 0 loses s + 32 to s + 63 while bundles 1 to 3 play from their backlogs. The framer holds
  // bundles 1 to 3 from the restart of bundle 0 to its first word when their backlog is short,
  // since a bundle that waits beside bundle 0 plays faster than its far end sends. A copy of s + 32
  // comes on member 0 at one of five points from s + 46, or COPY_AHEAD cycles before s + 47 is due
  // if that is later, to 3 cycles before s + 47. A copy_at of 0 or more takes the copy's header that
  // many cycles after s + 46 is shown instead. prx carries no other packet from s + 43 on, so that
  // the copy's header is taken on time.
  task automatic busy_case(input int wait_limit, input int point, input logic [15:0] s, output bit stored,
                           input int copy_at = -1);
    int          spacing;
    int          earliest;
    int          offset;
    bit          shown;
    bit          complete;
    int          lost;
    int          headers;
    int          busy_gap;
    int          widest;
    logic [31:0] late_before;
    longint      taken;
    string       setting;
    apb_read(member_reg(0, M_DROPS), late_before);
    if (busy_backlog() < BUSY_BACKLOG)
      for (int b = 1; b < BUNDLES; b++)
        out_ready_mode[b] = 1;
    stale_pace_start(0, wait_limit, s, lost);
    wait_shown(0, s, startup_cycles(0) + 400, shown);
    for (int b = 1; b < BUNDLES; b++)
      out_ready_mode[b] = 0;
    wait_shown(0, s + 16'd31, 400, shown);
    check(shown && rx_lost[0] == lost && rx_next[0] == s + 16'd32,
          $sformatf("bundle 0 did not play 0x%04h and 0x%04h in full, next word due 0x%04h (Receive, Start-up)", s, s + 16'd16, rx_next[0]));
    check(busy_backlog() >= 6, $sformatf("bench: a busy bundle holds only %0d fragments", busy_backlog()));
    pace_start();
    taken = -1;
    busy_gap = 0;
    complete = 0;

    fork
      begin
        wait_shown(0, s + 16'd43, 40 * (wait_limit + STALE_PACE_MARGIN), shown);
        prx_pause = 1;
        while (pace_at[45] <= pace_at[44])
          @(posedge clk);
        spacing = int'(pace_at[45] - pace_at[44]);
        earliest = spacing > COPY_AHEAD ? spacing - COPY_AHEAD : 0;
        offset = copy_at >= 0 ? copy_at : earliest + (spacing - 3 - earliest) * point / 4;
        wait_before_word(46, offset);
        headers = headers_seen[0];
        inject_packet(K_GOOD, 0, 0, s + 16'd32, 17, 1);
        prx_pause = 0;
        wait_header(0, headers, 100, taken);
      end
      pace_record(wait_limit + STALE_PACE_MARGIN, complete);
      // busy bundles show a word at least every fourth cycle
      while (rx_next[0] != s + 16'd65 && cycle < pace_at[31] + 40 * (wait_limit + STALE_PACE_MARGIN)) begin
        @(posedge clk);
        for (int b = 1; b < BUNDLES; b++)
          if (cycle - (rx_last_cycle[b] > pace_at[31] ? rx_last_cycle[b] : pace_at[31]) > busy_gap)
            busy_gap = int'(cycle - (rx_last_cycle[b] > pace_at[31] ? rx_last_cycle[b] : pace_at[31]));
      end
    join
    prx_pause = 0;
    wait_shown(0, s + 16'd79, 400, shown);
    check(shown && words_played(0, s + 16'd64) == 16,
          $sformatf("bundle 0 played %0d words of 0x%04h, next word due 0x%04h (Receive, Playing)", words_played(0, s + 16'd64), s + 16'd64, rx_next[0]));
    cycles(20);
    stale_copy_outcome(0, late_before, stored);
    setting = $sformatf("WAIT_LIMIT %0d, three other bundles playing and a copy of 0x%04h taken %0d cycles after 0x%04h was shown",
                        wait_limit, s + 16'd32, taken - pace_at[46], s + 16'd46);
    check(busy_gap <= 4, $sformatf("bench: a busy bundle showed no word for %0d cycles with %s, and holds %0d fragments now", busy_gap, setting, busy_backlog()));
    widest = pace_check(wait_limit, s, complete, setting);
    $display("NOTE %s: copy of 0x%04h taken %0d cycles after 0x%04h was shown, %s, widest spacing %0d cycles",
             test_name, s + 16'd32, taken - pace_at[46], s + 16'd46, stored ? "stored" : "late", widest);

    // the words after s + 79 are lost one by one until the bundle is disabled
    rx_loss_allowed[0] = 1;
    apb_write(bundle_reg(0, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[0] = 0;
  endtask

  // Bundle 0 takes members 0 and 1, and bundles 1 to 3 take three members each and start playing.
  task automatic busy_start();
    logic [15:0] start [BUNDLES];
    int          first;
    bit          shown;
    setup_member(0, 0, 1, 0);
    setup_member(1, 0, 1, 0);
    for (int b = 1; b < BUNDLES; b++) begin
      first = members - 3 * b;
      for (int m = first; m < first + 3; m++)
        setup_member(m, b, 1, 0);
      fe_set_members(b, first, 3, 1);
      setup_bundle(b, 600, 0, 0, 0);
    end
    setup_bundle(0, 100, 0, 0, 0);
    after_write_settle();
    for (int b = 1; b < BUNDLES; b++) begin
      start[b] = fe_seq[b];
      far_end_start(b, 56);
    end
    for (int b = 1; b < BUNDLES; b++) begin
      wait_shown(b, start[b] + 16'd15, startup_cycles(b) + 400, shown);
      check(shown, $sformatf("bundle %0d did not start, next word due 0x%04h (Receive, Start-up)", b, rx_next[b]));
    end
  endtask

  // The busy bundles play out, and the counters of every member used are compared.
  task automatic busy_finish(input int late);
    bit shown;
    for (int b = 1; b < BUNDLES; b++)
      fe_on[b] = 0;
    prx_drain();
    for (int b = 1; b < BUNDLES; b++) begin
      wait_shown(b, fe_seq[b] - 16'd1, 4000, shown);
      check(shown && rx_lost[b] == 0, $sformatf("bundle %0d did not play to 0x%04h, next word due 0x%04h, %0d lost (Receive, Playing)",
                                                b, fe_seq[b] - 16'd1, rx_next[b], rx_lost[b]));
      check_all_played(b, 16 * 20);
      check_play_counters(b);
    end
    check_play_counters(0);
    check_member_counters(0, late);
    check_member_counters(1);
    for (int m = members - 9; m < members; m++)
      check_member_counters(m);
  endtask

  task automatic test_wait_after_stale_busy();
    logic [15:0] s;
    int          limits [3];
    int          late;
    bit          stored;
    int          stored_cases;
    bench_start(60000);
    busy_start();
    s = 16'(random32()) & 16'hFFF0;
    limits = '{4, 16, 40};
    late = 0;
    for (int w = 0; w < 3; w++) begin
      part_start($sformatf("wait_after_stale_busy WAIT_LIMIT %0d", limits[w]));
      stored_cases = 0;
      for (int k = 0; k < 5; k++) begin
        busy_case(limits[w], k, s + 16'(256 * (5 * w + k)), stored);
        stored_cases += int'(stored);
        late += int'(!stored);
      end
      check(stored_cases > 0, $sformatf("bench: no copy of the awaited fragment was stored with WAIT_LIMIT %0d", limits[w]));
      part_end();
    end
    busy_finish(late);
    bench_finish();
  endtask

  // Bundle 0 alone loses s + 32 to s + 63. Member m receives s + 96 offset cycles after s + 39 is
  // due, and a copy of s + 32 right behind it. Every member then holds a later fragment until the
  // copy commits and takes the place of s + 96 as member m's current fragment. After the stale
  // discard member m stores only s + 96, so it may not hold the loss of s + 48 to s + 63 back.
  // With WAIT_LIMIT 1 the lost words leave about three cycles apart, so s + 96 follows s + 35
  // instead, or the copy's header would come after s + 47 is lost.
  task automatic later_copy_case(input int m, input int wait_limit, input int offset, input logic [15:0] s, output bit stored);
    int          anchor;
    bit          shown;
    bit          complete;
    int          lost;
    int          headers;
    logic [31:0] late_before;
    longint      later_taken;
    longint      copy_taken;
    int          widest;
    string       setting;
    apb_read(member_reg(m, M_DROPS), late_before);
    stale_pace_start(m, wait_limit, s, lost);
    fe_state[0][12'((s + 16'd80) >> 4)] = ST_DROPPED;
    prx_drain();
    wait_shown(0, s + 16'd31, startup_cycles(0) + 400, shown);
    check(shown && rx_lost[0] == lost && rx_next[0] == s + 16'd32,
          $sformatf("bundle 0 did not play 0x%04h and 0x%04h in full, next word due 0x%04h (Receive, Start-up)", s, s + 16'd16, rx_next[0]));
    pace_start();
    anchor = wait_limit > 1 ? 39 : 35;
    later_taken = -1;
    copy_taken = -1;
    complete = 0;

    fork
      begin
        wait_shown(0, s + 16'(anchor - 2), 40 * (wait_limit + STALE_PACE_MARGIN), shown);
        wait_before_word(anchor, offset);
        headers = headers_seen[m];
        send_fragment(K_GOOD, m, 0, s + 16'd96, ST_SENT);
        inject_packet(K_GOOD, m, 0, s + 16'd32, 17, 1);
        wait_header(m, headers, 100, later_taken);
        wait_header(m, headers + 1, 100, copy_taken);
      end
      pace_record(wait_limit + STALE_PACE_MARGIN, complete);
    join

    // s + 80 to s + 95 are lost, then s + 96 plays
    wait_shown(0, s + 16'd111, 32 * (wait_limit + STALE_PACE_MARGIN) + 200, shown);
    check(shown && words_played(0, s + 16'd64) == 16 && words_played(0, s + 16'd96) == 16,
          $sformatf("bundle 0 played %0d words of 0x%04h and %0d of 0x%04h, next word due 0x%04h (Receive, Playing)",
                    words_played(0, s + 16'd64), s + 16'd64, words_played(0, s + 16'd96), s + 16'd96, rx_next[0]));
    cycles(20);
    stale_copy_outcome(m, late_before, stored);
    setting = $sformatf("WAIT_LIMIT %0d, 0x%04h taken %0d cycles after 0x%04h was shown and a copy of 0x%04h %0d cycles after it",
                        wait_limit, s + 16'd96, later_taken - pace_at[anchor], s + 16'(anchor), s + 16'd32, copy_taken - later_taken);
    widest = pace_check(wait_limit, s, complete, setting);
    $display("NOTE wait_after_stale_later WAIT_LIMIT %0d: 0x%04h taken %0d cycles after 0x%04h was shown, copy of 0x%04h %s, widest spacing %0d cycles",
             wait_limit, s + 16'd96, later_taken - pace_at[anchor], s + 16'(anchor), s + 16'd32, stored ? "stored" : "late", widest);

    // the words after s + 111 are lost one by one until the bundle is disabled
    rx_loss_allowed[0] = 1;
    apb_write(bundle_reg(0, B_CTRL), 32'd0);
    cycles(20);
    rx_loss_allowed[0] = 0;
  endtask

  task automatic test_wait_after_stale_later();
    logic [15:0] s;
    int          late;
    bit          stored;
    int          stored_cases;
    bench_start(60000);
    setup_member(0, 0, 1, 0);
    setup_member(1, 0, 1, 0);
    setup_bundle(0, 100, 0, 0, 0);
    after_write_settle();
    s = 16'(random32()) & 16'hFFF0;
    late = 0;
    for (int w = 1; w <= 3; w++) begin
      part_start($sformatf("wait_after_stale_later WAIT_LIMIT %0d", w));
      stored_cases = 0;
      for (int offset = 0; offset <= 8; offset += w > 1 ? 1 : 2) begin
        later_copy_case(0, w, offset, s + 16'(256 * (9 * (w - 1) + offset)), stored);
        stored_cases += int'(stored);
        late += int'(!stored);
      end
      check(stored_cases > 0, $sformatf("bench: no copy of the awaited fragment was stored with WAIT_LIMIT %0d", w));
      part_end();
    end
    check_play_counters(0);
    check_member_counters(0, late);
    check_member_counters(1);
    bench_finish();
  endtask

  // WAIT AFTER A STALE DISCARD AT BUNDLE 0'S TURN
  // The case of wait_after_stale_busy with WAIT_LIMIT 16. The first offer of the copy of s + 32 can
  // reach the realigner in the cycle in which bundle 0's turn comes after the wait for s + 48 has
  // run out. Member 0 stores nothing else, so the copy must not hold the loss of s + 48 back.
  // Only one cycle of the copy's header meets that turn, so the header is moved
  // a cycle at a time from the output of s + 46 to 3 cycles before s + 47 is due, the window in
  // which the copy is stored.
  localparam int TURN_LAST = 20;   // last header time after s + 46 is shown, at a 23-cycle spacing

  task automatic test_wait_after_stale_turn();
    logic [15:0] s;
    int          late;
    bit          stored;
    int          stored_cases;
    bench_start(60000);
    busy_start();
    s = 16'(random32()) & 16'hFFF0;
    late = 0;
    stored_cases = 0;
    part_start("wait_after_stale_turn WAIT_LIMIT 16");
    for (int copy_at = 0; copy_at <= TURN_LAST; copy_at++) begin
      busy_case(16, 0, s + 16'(256 * copy_at), stored, copy_at);
      stored_cases += int'(stored);
      late += int'(!stored);
    end
    check(stored_cases > 0, "bench: no copy of the awaited fragment was stored with WAIT_LIMIT 16");
    part_end();
    busy_finish(late);
    bench_finish();
  endtask
