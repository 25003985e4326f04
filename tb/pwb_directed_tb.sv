module pwb_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pwb_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic pclk;
  logic pclk_run;
  logic rst_n;
  logic presetn;
  real  clk_rise_time;

  initial begin
    period_ns = 9.3;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  // pclk is held low in test mode, where the bridge runs on clk
  initial begin
    pclk = 1'b0;
    #7.9;
    forever begin
      #20.0;
      pclk = pclk_run ? ~pclk : 1'b0;
    end
  end

  // PORTS
  logic [31:0]  prx_data;
  logic         prx_last;
  logic         prx_valid;
  logic         prx_ready;
  logic [31:0]  ptx_data;
  logic         ptx_last;
  logic         ptx_valid;
  logic         ptx_ready;
  logic [319:0] fkey_data;
  logic         fkey_valid;
  logic         fkey_ready;
  logic [19:0]  fres_label;
  logic [4:0]   fres_member;
  logic         fres_none;
  logic         fres_valid;
  logic         fres_ready;
  logic [31:0]  tdm_in_data;
  logic [1:0]   tdm_in_bundle;
  logic         tdm_in_last;
  logic         tdm_in_valid;
  logic         tdm_in_ready;
  logic [31:0]  tdm_out_data;
  logic [1:0]   tdm_out_bundle;
  logic         tdm_out_lost;
  logic         tdm_out_valid;
  logic [3:0]   tdm_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pwb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .prx_data       (prx_data),
    .prx_last       (prx_last),
    .prx_valid      (prx_valid),
    .prx_ready      (prx_ready),
    .ptx_data       (ptx_data),
    .ptx_last       (ptx_last),
    .ptx_valid      (ptx_valid),
    .ptx_ready      (ptx_ready),
    .fkey_data      (fkey_data),
    .fkey_valid     (fkey_valid),
    .fkey_ready     (fkey_ready),
    .fres_label     (fres_label),
    .fres_member    (fres_member),
    .fres_none      (fres_none),
    .fres_valid     (fres_valid),
    .fres_ready     (fres_ready),
    .tdm_in_data    (tdm_in_data),
    .tdm_in_bundle  (tdm_in_bundle),
    .tdm_in_last    (tdm_in_last),
    .tdm_in_valid   (tdm_in_valid),
    .tdm_in_ready   (tdm_in_ready),
    .tdm_out_data   (tdm_out_data),
    .tdm_out_bundle (tdm_out_bundle),
    .tdm_out_lost   (tdm_out_lost),
    .tdm_out_valid  (tdm_out_valid),
    .tdm_out_ready  (tdm_out_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESULTS
  string  test_name;
  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;
  int     events [string];

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d [%s] %s", $realtime, cycle, test_name, what);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok)
      checks++;
    else
      fail(what);
  endfunction

  function automatic void note(string name);
    if (events.exists(name))
      events[name]++;
    else
      events[name] = 1;
  endfunction

  function automatic void require(string name, int least);
    int seen;
    seen = events.exists(name) ? events[name] : 0;
    check(seen >= least, $sformatf("expected at least %0d events '%s', saw %0d", least, name, seen));
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  int members;

  // APB REQUESTER
  // In test mode the bridge runs on clk, so the requester follows clk there.
  bit  apb_on_clk = 0;
  bit  apb_busy = 0;

  task automatic apb_edge();
    if (apb_on_clk)
      @(posedge clk);
    else
      @(posedge pclk);
  endtask

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error);
    int taken;
    apb_busy = 1;
    apb_edge();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_edge();
    apb_penable <= 1'b1;
    taken = 1;
    forever begin
      apb_edge();
      taken++;
      if (apb_pready === 1'b1)
        break;
      if (taken > 60) begin
        fail($sformatf("APB access to 0x%03h hangs", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    // The ten-cycle bound is given in pclk cycles. On clk in test mode the crossing takes longer.
    check(taken <= (apb_on_clk ? 24 : 10), $sformatf("APB access to 0x%03h took %0d cycles (APB)", address, taken));
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_raw(1'b1, address, data, rdata, error);
    check(error === 1'b0, $sformatf("write 0x%03h <= 0x%08h ended with apb_pslverr", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_raw(1'b0, address, '0, data, error);
    check(error === 1'b0, $sformatf("read 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data,
                    expected, mask));
  endtask

  // No completion outside an access
  bit pready_stray_seen = 0;

  always @(posedge apb_pready) begin
    if (presetn && !apb_busy) begin
      pready_stray_seen = 1;
      fail("apb_pready rose with no access in progress (APB)");
    end
    if (apb_on_clk) begin
      check($realtime == clk_rise_time,
            $sformatf("apb_pready rose at %0.2f ns, not on the clk rising edge at %0.2f ns (test mode)",
                      $realtime, clk_rise_time));
      note("test_mode_completion");
    end
  end

  // PRX DRIVER
  logic [32:0] prx_queue [$];   // {last, data}, or PRX_IDLE for one cycle without valid

  localparam logic [32:0] PRX_IDLE = 33'h1_0000_0000;

  initial begin
    prx_valid = 1'b0;
    prx_data = '0;
    prx_last = 1'b0;
  end

  always @(posedge clk) begin
    if (prx_valid && prx_ready)
      void'(prx_queue.pop_front());
    else if (!prx_valid && prx_queue.size() != 0 && prx_queue[0] == PRX_IDLE)
      void'(prx_queue.pop_front());
    if (prx_queue.size() != 0 && prx_queue[0] != PRX_IDLE) begin
      prx_valid <= 1'b1;
      prx_data <= prx_queue[0][31:0];
      prx_last <= prx_queue[0][32];
    end else begin
      prx_valid <= 1'b0;
      prx_last <= 1'b0;
    end
  end

  function automatic void push_word(logic [31:0] data, bit last);
    prx_queue.push_back({last, data});
  endfunction

  function automatic void push_idle(int count);
    repeat (count) prx_queue.push_back(PRX_IDLE);
  endfunction

  function automatic void push_fragment(int member, int bundle, logic [15:0] seq);
    push_word(header_word(seq, 1'b1, member, '0), 1'b0);
    for (int word = 0; word < FRAGMENT_WORDS; word++)
      push_word(payload_word(bundle, seq + 16'(word)), word == FRAGMENT_WORDS - 1);
  endfunction

  task automatic prx_drain();
    while (prx_queue.size() != 0)
      @(posedge clk);
    cycles(4);
  endtask

  // PLAYOUT SCOREBOARD
  logic [31:0] pattern [BUNDLES];
  bit          synced [BUNDLES];
  logic [15:0] next_seq [BUNDLES];
  int          played [BUNDLES];
  int          lost [BUNDLES];
  bit          may_lose [BUNDLES][int];    // fragment numbers that may be declared lost
  bit          frozen [BUNDLES];           // no word of this bundle may appear

  function automatic void scoreboard_reset();
    for (int b = 0; b < BUNDLES; b++) begin
      pattern[b] = 32'hFFFF_FFFF;
      synced[b] = 0;
      next_seq[b] = '0;
      played[b] = 0;
      lost[b] = 0;
      may_lose[b].delete();
      frozen[b] = 0;
    end
  endfunction

  function automatic void expect_start(int b, logic [15:0] seq);
    synced[b] = 1;
    next_seq[b] = seq;
  endfunction

  // One process counts cycles, checks tdm_out and notes header arrivals, so that a header's cycle
  // and the played words compare without races between processes.
  bit          history_on = 0;
  logic [15:0] expected_history [longint];   // bundle 2 words played up to each cycle
  bit          prx_at_header = 1;
  longint      header_cycle [32];
  logic [15:0] header_seq [32];
  logic [20:0] packet_name;                    // {member, sequence number}
  bit          reordered [logic [20:0]];       // bundle 1 fragments sent behind a later one
  int          lead_at_last [logic [20:0]];    // their first word ahead of the shown word

  always @(posedge clk) begin
    cycle++;
    if (rst_n && !test_mode)
      check(scan_out === 8'h00, $sformatf("scan_out is 0x%02h in functional operation (Ports)", scan_out));
    if (rst_n && tdm_out_valid === 1'b1) begin
      int b;
      b = int'(tdm_out_bundle);
      played[b]++;
      check(!frozen[b], $sformatf("bundle %0d played a word while it must stay still", b));
      if (!synced[b]) begin
        fail($sformatf("bundle %0d played 0x%08h before the bench expected a start", b, tdm_out_data));
      end else if (tdm_out_lost) begin
        lost[b]++;
        check(tdm_out_data === pattern[b],
              $sformatf("bundle %0d lost word %04h shows 0x%08h, not PATTERN 0x%08h", b, next_seq[b],
                        tdm_out_data, pattern[b]));
        check(may_lose[b].exists(int'(next_seq[b][15:4])),
              $sformatf("bundle %0d declared word %04h lost, whose fragment was delivered", b, next_seq[b]));
        next_seq[b]++;
      end else begin
        check(tdm_out_data === payload_word(b, next_seq[b]),
              $sformatf("bundle %0d played 0x%08h where word %04h (0x%08h) was due", b, tdm_out_data,
                        next_seq[b], payload_word(b, next_seq[b])));
        next_seq[b]++;
      end
    end
    if (history_on)
      expected_history[cycle] = next_seq[2];
    if (!rst_n) begin
      prx_at_header = 1;
    end else if (prx_valid && prx_ready) begin
      if (prx_at_header) begin
        header_cycle[prx_data[12:8]] = cycle;
        header_seq[prx_data[12:8]] = prx_data[31:16];
        packet_name = {prx_data[12:8], prx_data[31:16]};
      end else if (prx_last && reordered.exists(packet_name)) begin
        lead_at_last[packet_name] = int'($signed(packet_name[15:0] - next_seq[1]));
      end
      prx_at_header = prx_last;
    end
  end

  // Wait until a bundle has played up to a sequence number.
  task automatic wait_played(int b, logic [15:0] until_seq, int limit);
    int waited = 0;
    while (next_seq[b] != until_seq && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(next_seq[b] == until_seq,
          $sformatf("bundle %0d stopped at word %04h, short of %04h after %0d cycles", b, next_seq[b],
                    until_seq, limit));
  endtask

  // CONFIGURATION HELPERS
  function automatic logic [31:0] member_ctrl(bit enable, bit rx_active, bit tx_active, int bundle);
    return {26'd0, 2'(bundle), 1'b0, tx_active, rx_active, enable};
  endfunction

  task automatic set_bundle(int b, int playout, int wait_limit, int max_lead, int late_limit);
    apb_write(bundle_reg(b, B_PLAYOUT_DELAY), 32'(playout));
    apb_write(bundle_reg(b, B_WAIT_LIMIT), 32'(wait_limit));
    apb_write(bundle_reg(b, B_MAX_LEAD), 32'(max_lead));
    apb_write(bundle_reg(b, B_LATE_LIMIT), 32'(late_limit));
    pattern[b] = bundle_pattern(b, 1);
    apb_write(bundle_reg(b, B_PATTERN), pattern[b]);
  endtask

  task automatic read_state(int b, output int state, output logic [15:0] expected);
    logic [31:0] data;
    apb_read(bundle_reg(b, B_RX_STATE), data);
    state = int'(data[1:0]);
    expected = data[31:16];
  endtask

  task automatic expect_state(int b, int state, string why);
    logic [31:0] data;
    apb_read(bundle_reg(b, B_RX_STATE), data);
    check(int'(data[1:0]) == state, $sformatf("bundle %0d RX_STATE %0d, expected %0d (%s)", b, data[1:0], state, why));
  endtask

  // PORT DEFAULTS
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_run = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ptx_ready = 1'b1;
    fkey_valid = 1'b0;
    fkey_data = '0;
    fres_ready = 1'b1;
    tdm_in_valid = 1'b0;
    tdm_in_data = '0;
    tdm_in_bundle = '0;
    tdm_in_last = 1'b0;
    tdm_out_ready = 4'hF;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scoreboard_reset();
  end

  // RUNS
  localparam int ST_STARTUP = 1;
  localparam int ST_PLAYING = 2;

  // framer ready per bundle: 0 always high, 1 every other cycle, 2 three on and five off
  int ready_mode [BUNDLES];

  always @(posedge clk) begin
    for (int b = 0; b < BUNDLES; b++)
      case (ready_mode[b])
        1:       tdm_out_ready[b] <= cycle[0];
        2:       tdm_out_ready[b] <= cycle % 8 < 3;
        default: tdm_out_ready[b] <= 1'b1;
      endcase
  end

  task automatic bring_up();
    logic [31:0] caps;
    presetn = 1'b0;
    rst_n = 1'b0;
    cycles(3);
    @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    cycles(6);
    apb_read(12'(R_CAPS), caps);
    members = int'(caps[7:0]);
    check(members >= 12 && members <= 24, $sformatf("CAPS names %0d members", members));
  endtask

  task automatic member_status(int m, output int slots, output bit flushing);
    logic [31:0] data;
    apb_read(member_reg(m, M_STATUS), data);
    slots = int'(data[4:0]);
    flushing = data[9];
  endtask

  // A MEMBER_CTRL write, then FLUSH_STATUS and MEMBER_STATUS read at once, inside the flush window.
  task automatic control_write(int m, logic [31:0] value, bit flush, int slots_after, string what);
    logic [31:0] data;
    int          slots;
    bit          flushing;
    apb_write(member_reg(m, M_CTRL), value);
    apb_read(12'(R_FLUSH_STATUS), data);
    check(data == (flush ? 32'(1) << m : 32'd0),
          $sformatf("member %0d, %s: FLUSH_STATUS 0x%08h just after the write, expected 0x%08h", m, what,
                    data, flush ? 32'(1) << m : 32'd0));
    member_status(m, slots, flushing);
    check(slots == slots_after, $sformatf("member %0d, %s: %0d slots in use, expected %0d", m, what,
                                          slots, slots_after));
    if (!flush)
      check(!flushing, $sformatf("member %0d, %s: MEMBER_STATUS shows a flush", m, what));
    if (flush)
      note("flush");
    else
      note("no_flush");
  endtask

  // MEMBER_STATUS is read first here, so that bit 9 is seen inside the flush window.
  task automatic control_write_status_first(int m, logic [31:0] value, string what);
    int          slots;
    bit          flushing;
    apb_write(member_reg(m, M_CTRL), value);
    member_status(m, slots, flushing);
    check(flushing, $sformatf("member %0d, %s: MEMBER_STATUS bit 9 low just after the write", m, what));
    check(slots == 0, $sformatf("member %0d, %s: %0d slots in use during the flush", m, what, slots));
    note("flush");
  endtask

  task automatic store(int m, int b, int count, logic [15:0] seq);
    for (int k = 0; k < count; k++)
      push_fragment(m, b, seq + 16'(16 * k));
    prx_drain();
    cycles(12);
  endtask

  // MEMBER_CTRL FLUSH RULES
  task automatic run_member_flush();
    int home;
    int other;
    bring_up();
    for (int m = 0; m < members; m++) begin
      home = m % BUNDLES;
      other = (m + 1) % BUNDLES;
      control_write(m, member_ctrl(1, 1, 0, home), 1, 0, "enable set");
      store(m, home, 2, 16'(m * 256));
      control_write(m, member_ctrl(1, 1, 0, home), 0, 2, "same value");
      control_write(m, member_ctrl(1, 1, 1, home), 0, 2, "tx_active set");
      control_write(m, member_ctrl(1, 1, 0, home), 0, 2, "tx_active cleared");
      control_write(m, member_ctrl(1, 0, 0, home), 1, 0, "rx_active cleared");
      control_write_status_first(m, member_ctrl(1, 1, 0, home), "rx_active set");
      store(m, home, 2, 16'(m * 256 + 64));
      control_write(m, member_ctrl(1, 1, 0, other), 1, 0, "bundle changed");
      store(m, other, 1, 16'(m * 256 + 128));
      control_write(m, member_ctrl(1, 1, 0, other), 0, 1, "same value after bundle change");
      control_write(m, member_ctrl(0, 1, 0, other), 1, 0, "enable cleared");
    end
    require("flush", 5 * members);
    require("no_flush", 4 * members);
  endtask

  // LATE_LIMIT
  task automatic send_late(int m, logic [15:0] seq);
    push_fragment(m, 3, seq);
    prx_drain();
    cycles(10);
    note("late");
  endtask

  task automatic expect_restarts(int count, string why);
    expect_read(bundle_reg(3, B_RESTARTS), 32'hFFFF, 32'(count), $sformatf("RESTARTS %s", why));
  endtask

  task automatic run_late_limit();
    logic [15:0] base;
    int          restarts;
    int          late_count;
    int          limits [3] = '{2, 1, 3};
    logic [31:0] drops [2];
    bring_up();
    set_bundle(3, 40, 0, 0, 0);
    apb_write(member_reg(2, M_CTRL), member_ctrl(1, 1, 0, 3));
    apb_write(member_reg(3, M_CTRL), member_ctrl(1, 1, 0, 3));
    apb_write(bundle_reg(3, B_CTRL), 32'd1);
    base = 16'h7F00;
    restarts = 0;
    late_count = 0;

    // limit off: late fragments are dropped and restart nothing
    expect_start(3, base);
    for (int k = 0; k < 4; k++)
      push_fragment(2 + k % 2, 3, base + 16'(16 * k));
    wait_played(3, base + 16'd64, 800);
    for (int k = 0; k < 3; k++)
      send_late(2, base + 16'(16 * k));
    late_count += 3;
    expect_restarts(0, "with LATE_LIMIT 0");
    expect_state(3, ST_PLAYING, "late fragments with LATE_LIMIT 0");
    expect_read(member_reg(2, M_DROPS), 32'hFF, 32'(late_count), "DROPS.late of member 2");
    base += 16'd64;

    // the run counts on with the rule off, so a committed fragment ends it before a limit is set
    push_fragment(3, 3, base);
    wait_played(3, base + 16'd16, 400);
    base += 16'd16;

    foreach (limits[i]) begin
      apb_write(bundle_reg(3, B_LATE_LIMIT), 32'(limits[i]));
      cycles(10);

      // a committed fragment ends the run
      for (int k = 0; k < limits[i] - 1; k++)
        send_late(3, base - 16'(48 - 16 * k));
      push_fragment(2, 3, base);
      wait_played(3, base + 16'd16, 400);
      base += 16'd16;
      for (int k = 0; k < limits[i] - 1; k++)
        send_late(3, base - 16'(48 - 16 * k));
      late_count += 2 * (limits[i] - 1);
      expect_restarts(restarts, $sformatf("after %0d late fragments with LATE_LIMIT %0d", limits[i] - 1, limits[i]));
      expect_state(3, ST_PLAYING, "one late fragment short of the limit");

      // the limit-th late fragment in a row restarts the bundle
      send_late(2, base - 16'd32);
      late_count++;
      restarts++;
      expect_restarts(restarts, $sformatf("after %0d late fragments with LATE_LIMIT %0d", limits[i], limits[i]));
      expect_state(3, ST_STARTUP, "restart by late fragments");
      expect_read(bundle_reg(3, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 3");
      note("late_restart");

      // start again from fresh fragments once the flush is over
      synced[3] = 0;
      cycles(40);
      base += 16'd256;
      expect_start(3, base);
      for (int k = 0; k < 4; k++)
        push_fragment(2 + k % 2, 3, base + 16'(16 * k));
      wait_played(3, base + 16'd64, 800);
      base += 16'd64;
    end

    expect_read(member_reg(2, M_DROPS), 32'hFFFF_FF00, 32'd0, "DROPS ring full and length of member 2");
    apb_read(member_reg(2, M_DROPS), drops[0]);
    apb_read(member_reg(3, M_DROPS), drops[1]);
    check(int'(drops[0][7:0]) + int'(drops[1][7:0]) == late_count,
          $sformatf("DROPS.late of members 2 and 3 add up to %0d, expected %0d", drops[0][7:0] + drops[1][7:0], late_count));
    require("late_restart", 3);
    require("late", 12);
  endtask


  // EVERY SLOT OF EVERY MEMBER
  // Bundle 0 takes members 0 to 8 and bundle 1 the rest. Each member gets 20 fragments, so its
  // ring wraps once, and a long PLAYOUT_DELAY with the framer taking every other cycle keeps about
  // five fragments in every ring. Four fragments of the top member arrive behind the next one of
  // the same member and must play without loss.
  localparam int FRAGMENTS_EACH = 20;

  // A fragment is offered within 32 cycles of its last word, and the realigner picks at most one
  // word a cycle with four more picked than shown, so a lead above 36 words is in time.
  localparam int IN_TIME_LEAD = 40;

  task automatic expect_slots(int m, int slots, string why);
    expect_read(member_reg(m, M_STATUS), 32'h21F, 32'(slots), $sformatf("MEMBER_STATUS of member %0d (%s)", m, why));
  endtask

  task automatic run_slots();
    int          first [2];
    int          count [2];
    logic [15:0] base [2];
    int          order [2][$];
    int          top;
    int          fragment;
    logic [15:0] next;
    logic [15:0] again;
    int          headers;
    int          commits;
    int          arrival [4] = '{3, 1, 0, 2};
    bring_up();
    top = members - 1;
    first[0] = 0;
    count[0] = 9;
    first[1] = 9;
    count[1] = members - 9;
    base[0] = 16'h0100;
    base[1] = 16'hFF00;
    for (int b = 0; b < 2; b++) begin
      set_bundle(b, 1500, 0, 0, 0);
      for (int m = first[b]; m < first[b] + count[b]; m++)
        apb_write(member_reg(m, M_CTRL), member_ctrl(1, 1, 0, b));
    end
    cycles(40);
    for (int b = 0; b < 2; b++)
      apb_write(bundle_reg(b, B_CTRL), 32'd1);
    cycles(10);
    ready_mode[0] = 1;
    ready_mode[1] = 1;

    // fragment order on each bundle, with the top member's swaps
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < FRAGMENTS_EACH * count[b]; k++)
        order[b].push_back(k);
    for (int j = 3; j <= 18; j += 5) begin
      fragment = j * count[1] + count[1] - 1;
      reordered[{5'(top), base[1] + 16'(16 * fragment)}] = 1;

      // move fragment behind the top member's next one
      for (int i = 0; i < order[1].size(); i++)
        if (order[1][i] == fragment) begin
          order[1].delete(i);
          break;
        end
      for (int i = 0; i < order[1].size(); i++)
        if (order[1][i] == fragment + count[1]) begin
          order[1].insert(i + 1, fragment);
          break;
        end
    end

    expect_start(0, base[0]);
    expect_start(1, base[1]);
    for (int i = 0; i < FRAGMENTS_EACH * count[0] || i < FRAGMENTS_EACH * count[1]; i++)
      for (int b = 0; b < 2; b++)
        if (i < order[b].size()) begin
          fragment = order[b][i];
          push_fragment(first[b] + fragment % count[b], b, base[b] + 16'(16 * fragment));
        end
    prx_drain();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    for (int b = 0; b < 2; b++)
      wait_played(b, base[b] + 16'(16 * FRAGMENTS_EACH * count[b]), 6000);
    cycles(20);

    // reordered fragments were stored in time
    foreach (reordered[name]) begin
      check(lead_at_last.exists(name) && lead_at_last[name] > IN_TIME_LEAD,
            $sformatf("fragment %04h of member %0d led the shown word by %0d words at its last word, %0d needed",
                      name[15:0], name[20:16], lead_at_last.exists(name) ? lead_at_last[name] : 0, IN_TIME_LEAD));
      note("reordered_in_time");
    end

    // counters of every member
    for (int m = 0; m < members; m++) begin
      expect_read(member_reg(m, M_COUNTS), 32'hFFFF_FFFF, {16'(FRAGMENTS_EACH), 16'(FRAGMENTS_EACH)}, $sformatf("COUNTS of member %0d", m));
      expect_read(member_reg(m, M_DROPS), 32'hFF_FFFF, 32'd0, $sformatf("DROPS of member %0d", m));
      expect_slots(m, 0, "after the traffic");
    end
    expect_read(bundle_reg(0, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 0");
    expect_read(bundle_reg(1, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 1");
    expect_read(bundle_reg(0, B_PLAYED), 32'hFFFF_FFFF, 32'(16 * FRAGMENTS_EACH * count[0]), "PLAYED of bundle 0");
    expect_read(bundle_reg(1, B_PLAYED), 32'hFFFF_FFFF, 32'(16 * FRAGMENTS_EACH * count[1]), "PLAYED of bundle 1");
    expect_read(bundle_reg(1, B_RESTARTS), 32'hFFFF, 32'd0, "RESTARTS of bundle 1");
    expect_read(12'(R_RX_BAD_HEADERS), 32'hFFFF_FFFF, 32'd0, "RX_BAD_HEADERS");
    check(lost[1] == 0, $sformatf("bundle 1 showed %0d lost words, expected none", lost[1]));
    check(played[0] == 16 * FRAGMENTS_EACH * count[0] && played[1] == 16 * FRAGMENTS_EACH * count[1], "words played differ from words sent");

    // TOP MEMBER RING OUT OF ORDER
    // Bundle 1 now waits at next with every other member empty, so a missing fragment stalls it
    // and nothing is declared lost. Fragments 0 and 6 are held back and the other 14 arrive
    // scrambled, so the six that play first sit in scattered slots.
    next = base[1] + 16'(16 * FRAGMENTS_EACH * count[1]);
    headers = FRAGMENTS_EACH;
    commits = FRAGMENTS_EACH;
    for (int i = 0; i < 16; i++) begin
      fragment = (7 * i + 3) % 16;
      if (fragment != 0 && fragment != 6) begin
        push_fragment(top, 1, next + 16'(16 * fragment));
        headers++;
        commits++;
      end
    end
    prx_drain();
    cycles(40);
    expect_slots(top, 14, "14 fragments held");
    check(next_seq[1] == next, $sformatf("bundle 1 played on to %04h without its fragment %04h", next_seq[1], next));
    push_fragment(top, 1, next);
    headers++;
    commits++;
    wait_played(1, next + 16'd96, 600);
    cycles(40);
    expect_slots(top, 9, "six fragments played from scattered slots");
    note("freed_apart");

    // the freed slots take new fragments until the ring is full
    for (int k = 22; k >= 16; k--) begin
      push_fragment(top, 1, next + 16'(16 * k));
      headers++;
      commits++;
    end
    prx_drain();
    cycles(40);
    expect_slots(top, 16, "ring filled again");
    expect_read(member_reg(top, M_DROPS), 32'hFF_FFFF, 32'd0, $sformatf("DROPS of member %0d with a full ring", top));
    expect_read(bundle_reg(1, B_RESTARTS), 32'hFFFF, 32'd0, "RESTARTS of bundle 1 with a full ring");
    expect_state(1, ST_PLAYING, "ring full without a refusal");
    check(next_seq[1] == next + 16'd96, $sformatf("bundle 1 played on to %04h past its missing fragment", next_seq[1]));
    note("full_ring");

    // one more is refused and restarts the bundle
    synced[1] = 0;
    push_fragment(top, 1, next + 16'(16 * 23));
    headers++;
    prx_drain();
    cycles(40);
    expect_read(member_reg(top, M_DROPS), 32'hFF_FFFF, 32'h00_0100, $sformatf("DROPS of member %0d after the refusal", top));
    expect_read(bundle_reg(1, B_RESTARTS), 32'hFFFF, 32'd1, "RESTARTS of bundle 1 after the refusal");
    expect_state(1, ST_STARTUP, "refused fragment");
    expect_slots(top, 0, "ring flushed by the restart");
    note("refused");

    // start-up takes the earliest of fragments sent out of order
    again = next + 16'h0200;
    expect_start(1, again);
    foreach (arrival[i]) begin
      fragment = arrival[i];
      push_fragment(top, 1, again + 16'(16 * fragment));
      headers++;
      commits++;
    end
    wait_played(1, again + 16'd64, 3000);
    cycles(20);
    expect_read(member_reg(top, M_COUNTS), 32'hFFFF_FFFF, {16'(headers), 16'(commits)}, $sformatf("COUNTS of member %0d at the end", top));
    expect_read(bundle_reg(1, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 1 at the end");
    expect_read(bundle_reg(1, B_PLAYED), 32'hFFFF_FFFF, 32'(16 * (FRAGMENTS_EACH * count[1] + 10)), "PLAYED of bundle 1 at the end");
    check(lost[1] == 0, $sformatf("bundle 1 showed %0d lost words at the end", lost[1]));
    require("reordered_in_time", 4);
    require("freed_apart", 1);
    require("full_ring", 1);
    require("refused", 1);
  endtask

  // MEASURED LEAD
  // Member 16 brings bundle 2 to playing and then every member is left enabled without
  // rx_active. Headers are still accepted and measured, and the expected number stands still.
  logic signed [15:0] lead_steps [4] = '{16'sh0155, -16'sh0156, 16'sh0AAA, -16'sh0AAB};

  task automatic send_headers(logic [15:0] expected, logic signed [15:0] lead, int offset);
    for (int m = 0; m < members; m++)
      push_fragment(m, 2, expected + lead + 16'(offset * m));
    prx_drain();
    cycles(10);
  endtask

  function automatic logic signed [15:0] member_lead(int m);
    return 16'sh0100 + 16'(m * 16'sh00F1);
  endfunction

  task automatic run_lead();
    int          top;
    logic [15:0] base;
    logic [15:0] expected;
    int          state;
    logic [15:0] last;
    int          headers [32];
    bring_up();
    top = members - 1;
    base = 16'hA5C0;
    set_bundle(2, 30, 0, 0, 0);
    for (int m = 0; m < members; m++) begin
      apb_write(member_reg(m, M_CTRL), member_ctrl(1, m == top, 0, 2));
      headers[m] = 0;
    end
    apb_write(bundle_reg(2, B_CTRL), 32'd1);
    cycles(40);
    expect_start(2, base);
    for (int k = 0; k < 3; k++)
      push_fragment(top, 2, base + 16'(16 * k));
    headers[top] = 3;
    wait_played(2, base + 16'd48, 600);
    apb_write(member_reg(top, M_CTRL), member_ctrl(1, 0, 0, 2));
    cycles(40);
    read_state(2, state, expected);
    check(state == ST_PLAYING && expected == base + 16'd48,
          $sformatf("RX_STATE of bundle 2 is %0d with expected %04h, expected playing at %04h", state, expected, base + 16'd48));
    frozen[2] = 1;
    for (int m = 0; m < members; m++)
      apb_write(member_reg(m, M_DELAY_RANGE), 32'd0);

    // complementary leads set and clear every bit of DELAY_LAST
    for (int step = 0; step < 4; step++) begin
      send_headers(expected, lead_steps[step], 0);
      for (int m = 0; m < members; m++) begin
        headers[m]++;
        if (step < 2)
          expect_read(member_reg(m, M_DELAY_LAST), 32'h1_FFFF, {15'd0, 1'b1, lead_steps[step]},
                      $sformatf("DELAY_LAST of member %0d", m));
      end
    end
    for (int m = 0; m < members; m++)
      expect_read(member_reg(m, M_DELAY_RANGE), 32'hFFFF_FFFF, {lead_steps[2], lead_steps[3]},
                  $sformatf("DELAY_RANGE of member %0d", m));

    // a write clears the range, and the next measurement opens a new one
    for (int m = 0; m < members; m++) begin
      apb_write(member_reg(m, M_DELAY_RANGE), 32'hFFFF_FFFF);
      expect_read(member_reg(m, M_DELAY_RANGE), 32'hFFFF_FFFF, 32'd0, $sformatf("DELAY_RANGE of member %0d after the clear", m));
      expect_read(member_reg(m, M_DELAY_LAST), 32'h1_0000, 32'd0, $sformatf("DELAY_LAST bit 16 of member %0d after the clear", m));
    end
    for (int m = 0; m < members; m++)
      push_fragment(m, 2, expected + member_lead(m));
    prx_drain();
    cycles(10);
    for (int m = 0; m < members; m++) begin
      headers[m]++;
      expect_read(member_reg(m, M_DELAY_LAST), 32'h1_FFFF, {15'd0, 1'b1, member_lead(m)},
                  $sformatf("DELAY_LAST of member %0d in a new range", m));
      expect_read(member_reg(m, M_DELAY_RANGE), 32'hFFFF_FFFF, {member_lead(m), member_lead(m)},
                  $sformatf("DELAY_RANGE of member %0d in a new range", m));
      expect_read(member_reg(m, M_COUNTS), 32'hFFFF_FFFF, {16'(headers[m]), 16'(m == top ? 3 : 0)},
                  $sformatf("COUNTS of member %0d", m));
      expect_read(member_reg(m, M_DROPS), 32'hFF_FFFF, 32'd0, $sformatf("DROPS of member %0d", m));
      note("lead_member");
    end
    expect_state(2, ST_PLAYING, "leads measured without active members");
    expect_read(bundle_reg(2, B_RX_STATE), 32'hFFFF_0000, {expected, 16'd0}, "expected number of bundle 2");

    // leads measured while the expected number moves
    frozen[2] = 0;
    apb_write(member_reg(top, M_CTRL), member_ctrl(1, 1, 0, 2));
    cycles(40);
    history_on = 1;
    base = expected;
    for (int k = 0; k <= top; k++) begin
      push_fragment(top, 2, base + 16'(16 * k));
      push_idle(k + 4);
      if (k >= 1)
        push_fragment(k % top, 2, base + 16'(16 * k) + 16'sh0155);
    end
    prx_drain();
    wait_played(2, base + 16'(16 * (top + 1)), 600);

    // The word shown at cycle c was picked four edges earlier, so history[h + k] is the realigner's
    // expected number k - 4 edges after the header's edge h. Ages 0 to 4 are allowed.
    for (int m = 0; m < top; m++) begin
      logic [31:0] data;
      bit          match;
      bit          moving;
      apb_read(member_reg(m, M_DELAY_LAST), data);
      match = 0;
      moving = 0;
      for (int k = 0; k <= 4; k++) begin
        if (data[15:0] == header_seq[m] - expected_history[header_cycle[m] + k])
          match = 1;
        if (expected_history[header_cycle[m] + k] != expected_history[header_cycle[m]])
          moving = 1;
      end
      check(data[16] && match,
            $sformatf("DELAY_LAST of member %0d reads 0x%05h, header %04h met expected numbers %04h to %04h", m,
                      data[16:0], header_seq[m], expected_history[header_cycle[m]], expected_history[header_cycle[m] + 4]));
      if (moving)
        note("moving_lead");
    end
    require("moving_lead", 5);
    require("lead_member", members);
  endtask
  // TEST MODE AND CORE RESET AGAINST A HELD ACCESS
  logic [31:0] held_rdata;
  bit          held_error;
  bit          held_done;

  task automatic held_access(bit write, logic [11:0] address, logic [31:0] data);
    held_done = 0;
    apb_raw(write, address, data, held_rdata, held_error);
    held_done = 1;
  endtask

  // Pull rst_n low once the access is in its access phase and hold it for the given time.
  task automatic reset_during_access(bit write, logic [11:0] address, logic [31:0] data, real low_ns);
    fork
      held_access(write, address, data);
    join_none
    wait (apb_busy);
    apb_edge();
    apb_edge();
    #1.3;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    wait (held_done);
    check(held_error === 1'b1, $sformatf("access to 0x%03h cut by a core reset ended without apb_pslverr", address));
    check(held_rdata === 32'd0, $sformatf("access to 0x%03h cut by a core reset returned 0x%08h", address, held_rdata));
    note("cut_access");
  endtask

  task automatic run_test_mode();
    logic [31:0] data;
    bring_up();

    // functional mode: a core reset while an access waits for the core
    apb_write(bundle_reg(0, B_PATTERN), 32'h1234_5678);
    expect_read(bundle_reg(0, B_PATTERN), 32'hFFFF_FFFF, 32'h1234_5678, "PATTERN of bundle 0");
    reset_during_access(1'b1, bundle_reg(1, B_PATTERN), 32'h0BAD_0001, 120.0);
    cycles(20);
    expect_read(bundle_reg(1, B_PATTERN), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PATTERN of bundle 1 after the cut write");
    expect_read(bundle_reg(0, B_PATTERN), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PATTERN of bundle 0 after the core reset");
    reset_during_access(1'b0, bundle_reg(0, B_PATTERN), 32'd0, 35.0);
    cycles(20);
    apb_write(bundle_reg(2, B_WAIT_LIMIT), 32'h0000_0ABC);
    expect_read(bundle_reg(2, B_WAIT_LIMIT), 32'hFFFF_FFFF, 32'h0000_0ABC, "WAIT_LIMIT of bundle 2");

    // test mode: pclk stops, the bridge runs on clk and both resets come from the pins
    @(negedge pclk);
    pclk_run = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    apb_on_clk = 1;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge clk);
    #0.5;
    check(prx_ready === 1'b1, "prx_ready low one edge after rst_n rose in test mode");
    cycles(2);
    for (int b = 0; b < BUNDLES; b++) begin
      apb_write(bundle_reg(b, B_PATTERN), 32'hC0DE_0000 + 32'(b));
      apb_write(bundle_reg(b, B_MAX_LEAD), 32'h0000_1000 + 32'(b));
    end
    for (int b = 0; b < BUNDLES; b++) begin
      expect_read(bundle_reg(b, B_PATTERN), 32'hFFFF_FFFF, 32'hC0DE_0000 + 32'(b), $sformatf("PATTERN of bundle %0d in test mode", b));
      expect_read(bundle_reg(b, B_MAX_LEAD), 32'hFFFF_FFFF, 32'h0000_1000 + 32'(b), $sformatf("MAX_LEAD of bundle %0d in test mode", b));
    end
    apb_write(member_reg(9, M_CTRL), member_ctrl(1, 1, 1, 2));
    expect_read(member_reg(9, M_CTRL), 32'hFFFF_FFFF, member_ctrl(1, 1, 1, 2), "MEMBER_CTRL of member 9 in test mode");

    // a core reset pulse between two clk edges, with no access open, must not repeat the last one
    for (int pulse = 0; pulse < 3; pulse++) begin
      apb_write(bundle_reg(pulse, B_PATTERN), 32'h5EED_0000 + 32'(pulse));
      cycles(12);
      @(posedge clk);
      #(1.0 + pulse);
      rst_n = 1'b0;
      #2.5;
      rst_n = 1'b1;
      cycles(12);
      for (int b = 0; b < BUNDLES; b++)
        expect_read(bundle_reg(b, B_PATTERN), 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                    $sformatf("PATTERN of bundle %0d after a short core reset in test mode", b));
      expect_read(member_reg(9, M_CTRL), 32'hFFFF_FFFF, 32'd0, "MEMBER_CTRL of member 9 after a core reset");
      apb_write(member_reg(9, M_CTRL), member_ctrl(1, 0, 1, 3));
      expect_read(member_reg(9, M_CTRL), 32'hFFFF_FFFF, member_ctrl(1, 0, 1, 3), "MEMBER_CTRL of member 9 after a core reset");
      note("short_reset");
    end

    // a core reset over two clk edges cuts an access in test mode too
    reset_during_access(1'b1, bundle_reg(3, B_PATTERN), 32'h0BAD_0003, 2.0 * period_ns);
    cycles(12);
    expect_read(bundle_reg(3, B_PATTERN), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "PATTERN of bundle 3 after the cut write in test mode");
    apb_write(bundle_reg(3, B_LATE_LIMIT), 32'h0000_0007);
    expect_read(bundle_reg(3, B_LATE_LIMIT), 32'hFFFF_FFFF, 32'h0000_0007, "LATE_LIMIT of bundle 3 in test mode");
    check(!pready_stray_seen, "stray apb_pready");
    require("cut_access", 3);
    require("short_reset", 3);
    require("test_mode_completion", 20);
  endtask

  // MODEL COUNTEREXAMPLES
  task automatic deactivate_mid_packet(int m, int partner, logic [15:0] seq, bit reactivate_first);
    logic [31:0] bad_headers;
    logic [31:0] counts;
    apb_read(12'(R_RX_BAD_HEADERS), bad_headers);
    apb_read(member_reg(m, M_COUNTS), counts);

    // open packet carries bundle 3 words, so any stored word fails the playout compare
    push_word(header_word(seq, 1'b1, m, '0), 1'b0);
    for (int word = 0; word < 8; word++)
      push_word(payload_word(3, seq + 16'(word)), 1'b0);
    prx_drain();
    apb_write(member_reg(m, M_CTRL), member_ctrl(1, 0, 0, 2));
    cycles(60);
    if (reactivate_first) begin
      apb_write(member_reg(m, M_CTRL), member_ctrl(1, 1, 0, 2));
      cycles(60);
    end
    for (int word = 8; word < 15; word++)
      push_word(payload_word(3, seq + 16'(word)), word == 14);
    prx_drain();
    if (!reactivate_first) begin
      apb_write(member_reg(m, M_CTRL), member_ctrl(1, 1, 0, 2));
      cycles(60);
    end
    expect_read(member_reg(m, M_STATUS), 32'h21F, 32'd0, $sformatf("MEMBER_STATUS of member %0d after the cut packet", m));
    expect_read(member_reg(m, M_COUNTS), 32'hFFFF, counts, $sformatf("fragments committed on member %0d", m));
    expect_read(12'(R_RX_BAD_HEADERS), 32'hFFFF_FFFF, bad_headers, "RX_BAD_HEADERS after the cut packet");

    // the same fragment sent again is stored and played
    push_fragment(m, 2, seq);
    push_fragment(partner, 2, seq + 16'd16);
    wait_played(2, seq + 16'd32, 800);
    note("cut_packet");
  endtask

  task automatic run_model_cases();
    logic [15:0] seq;
    logic [15:0] frozen_at;
    logic [31:0] lost_before;
    logic [31:0] data;
    int          state;
    logic [15:0] expected;
    bring_up();

    // a member deactivated in mid-packet, prx idle through the flush, then a short end
    set_bundle(2, 30, 0, 0, 0);
    apb_write(member_reg(4, M_CTRL), member_ctrl(1, 1, 0, 2));
    apb_write(member_reg(5, M_CTRL), member_ctrl(1, 1, 0, 2));
    apb_write(bundle_reg(2, B_CTRL), 32'd1);
    cycles(40);
    seq = 16'h3000;
    expect_start(2, seq);
    for (int k = 0; k < 4; k++)
      push_fragment(4 + k % 2, 2, seq + 16'(16 * k));
    seq += 16'd64;
    wait_played(2, seq, 800);
    deactivate_mid_packet(4, 5, seq, 1);
    seq += 16'd32;
    deactivate_mid_packet(5, 4, seq, 0);
    seq += 16'd32;
    expect_read(bundle_reg(2, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 2 after the cut packets");

    // every member of a playing bundle deactivated: no loss for want of heads
    for (int k = 0; k < 6; k++) begin
      push_fragment(4 + k % 2, 2, seq + 16'(16 * k));
      may_lose[2][int'(seq[15:4]) + k] = 1;
    end
    wait (next_seq[2] == seq + 16'd20);
    apb_write(member_reg(4, M_CTRL), member_ctrl(1, 0, 0, 2));
    apb_write(member_reg(5, M_CTRL), member_ctrl(1, 0, 0, 2));
    prx_drain();
    cycles(20);
    frozen_at = next_seq[2];
    frozen[2] = 1;
    apb_read(bundle_reg(2, B_LOST), lost_before);
    read_state(2, state, expected);
    check(state == ST_PLAYING && expected == frozen_at,
          $sformatf("bundle 2 without active members: RX_STATE %0d at %04h, expected playing at %04h", state, expected, frozen_at));
    cycles(600);
    read_state(2, state, expected);
    check(state == ST_PLAYING && expected == frozen_at,
          $sformatf("bundle 2 without active members ran on: RX_STATE %0d at %04h, expected playing at %04h", state, expected, frozen_at));
    expect_read(bundle_reg(2, B_LOST), 32'hFFFF_FFFF, lost_before, "LOST of bundle 2 without active members");
    frozen[2] = 0;
    note("no_members");

    // members back: the stalled word's fragment is sent again and play goes on from it
    apb_write(member_reg(4, M_CTRL), member_ctrl(1, 1, 0, 2));
    apb_write(member_reg(5, M_CTRL), member_ctrl(1, 1, 0, 2));
    cycles(40);
    seq = {frozen_at[15:4], 4'd0};
    push_fragment(4, 2, seq);
    push_fragment(5, 2, seq + 16'd16);
    wait_played(2, seq + 16'd32, 800);

    // a lost fragment while the other member is empty and the framer's ready toggles
    set_bundle(1, 30, 40, 0, 0);
    apb_write(member_reg(6, M_CTRL), member_ctrl(1, 1, 0, 1));
    apb_write(member_reg(7, M_CTRL), member_ctrl(1, 1, 0, 1));
    apb_write(bundle_reg(1, B_CTRL), 32'd1);
    cycles(40);
    seq = 16'hC000;
    expect_start(1, seq);
    for (int k = 0; k < 4; k++)
      push_fragment(6 + k % 2, 1, seq + 16'(16 * k));
    seq += 16'd64;
    wait_played(1, seq, 800);
    ready_mode[1] = 2;
    may_lose[1][int'(seq[15:4])] = 1;
    push_fragment(7, 1, seq + 16'd16);
    wait_played(1, seq + 16'd16, 3000);
    check(lost[1] == 16, $sformatf("bundle 1 declared %0d words lost, expected 16", lost[1]));
    wait_played(1, seq + 16'd32, 400);
    ready_mode[1] = 0;
    seq += 16'd32;
    note("wait_loss");

    // with both members empty the wait limit goes on declaring words lost until it is turned off
    for (int k = 0; k < 8; k++)
      may_lose[1][int'(seq[15:4]) + k] = 1;
    apb_write(bundle_reg(1, B_WAIT_LIMIT), 32'd0);
    cycles(20);
    apb_read(bundle_reg(1, B_LOST), lost_before);
    check(lost_before == 32'(lost[1]), $sformatf("LOST of bundle 1 reads %0d, %0d words were shown lost", lost_before, lost[1]));
    seq = {next_seq[1][15:4], 4'd0};

    // every member flushed during start-up after the losses
    apb_write(bundle_reg(1, B_PLAYOUT_DELAY), 32'd400);
    apb_write(bundle_reg(1, B_LATE_LIMIT), 32'd1);
    cycles(10);
    push_fragment(6, 1, seq - 16'd64);
    prx_drain();
    synced[1] = 0;
    cycles(40);
    expect_state(1, ST_STARTUP, "restart by a late fragment");
    seq += 16'd512;
    push_fragment(6, 1, seq);
    push_fragment(7, 1, seq + 16'd16);
    prx_drain();
    for (int m = 6; m <= 7; m++) begin
      apb_write(member_reg(m, M_CTRL), member_ctrl(1, 0, 0, 1));
      apb_write(member_reg(m, M_CTRL), member_ctrl(1, 1, 0, 1));
    end
    cycles(40);
    expect_state(1, ST_STARTUP, "every member flushed in start-up");
    seq += 16'd32;
    expect_start(1, seq);
    for (int k = 0; k < 4; k++)
      push_fragment(6 + k % 2, 1, seq + 16'(16 * k));
    wait_played(1, seq + 16'd64, 1500);
    expect_state(1, ST_PLAYING, "start after every member was flushed");
    expect_read(bundle_reg(1, B_LOST), 32'hFFFF_FFFF, lost_before, "LOST of bundle 1 after the new start");
    note("restart_after_flush");

    require("cut_packet", 2);
    require("no_members", 1);
    require("wait_loss", 1);
    require("restart_after_flush", 1);
  endtask

  // RUN SELECTION
  initial begin : watchdog
    cycles(40000);
    fail("watchdog: run still going after 40000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "member_flush";
    for (int b = 0; b < BUNDLES; b++)
      ready_mode[b] = 0;
    case (test_name)
      "member_flush": run_member_flush();
      "late_limit":   run_late_limit();
      "slots":        run_slots();
      "lead":         run_lead();
      "test_mode":    run_test_mode();
      "model_cases":  run_model_cases();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    cycles(20);
    $display("RESULT %s: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
