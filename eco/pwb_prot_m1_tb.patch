diff -ruN a/tb/pwb_directed_tb.sv b/tb/pwb_directed_tb.sv
--- a/tb/pwb_directed_tb.sv
+++ b/tb/pwb_directed_tb.sv
@@ -160,8 +160,10 @@
 
   // APB REQUESTER
   // In test mode the bridge runs on clk, so the requester follows clk there.
-  bit  apb_on_clk = 0;
-  bit  apb_busy = 0;
+  bit     apb_on_clk = 0;
+  bit     apb_busy = 0;
+  longint apb_setup_cycle;
+  longint apb_done_cycle;     // clk edges counted at the completion edge
 
   task automatic apb_edge();
     if (apb_on_clk)
@@ -180,6 +182,7 @@
     apb_pwrite <= write;
     apb_paddr <= address;
     apb_pwdata <= wdata;
+    apb_setup_cycle = cycle;
     apb_edge();
     apb_penable <= 1'b1;
     taken = 1;
@@ -195,6 +198,7 @@
     end
     rdata = apb_prdata;
     error = apb_pslverr;
+    apb_done_cycle = cycle;
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
     // The ten-cycle bound is given in pclk cycles. On clk in test mode the crossing takes longer.
@@ -294,6 +298,7 @@
   int          lost [BUNDLES];
   bit          may_lose [BUNDLES][int];    // fragment numbers that may be declared lost
   bit          frozen [BUNDLES];           // no word of this bundle may appear
+  longint      first_lost_cycle [BUNDLES];  // -1 until a lost word is shown
 
   function automatic void scoreboard_reset();
     for (int b = 0; b < BUNDLES; b++) begin
@@ -304,6 +309,7 @@
       lost[b] = 0;
       may_lose[b].delete();
       frozen[b] = 0;
+      first_lost_cycle[b] = -1;
     end
   endfunction
 
@@ -336,6 +342,8 @@
         fail($sformatf("bundle %0d played 0x%08h before the bench expected a start", b, tdm_out_data));
       end else if (tdm_out_lost) begin
         lost[b]++;
+        if (first_lost_cycle[b] < 0)
+          first_lost_cycle[b] = cycle;
         check(tdm_out_data === pattern[b],
               $sformatf("bundle %0d lost word %04h shows 0x%08h, not PATTERN 0x%08h", b, next_seq[b],
                         tdm_out_data, pattern[b]));
@@ -1190,6 +1198,307 @@
     require("restart_after_flush", 1);
   endtask
 
+  // STALLS ENDED BY REGISTER WRITES
+  // The stall ends before the write completes. The scheduler then takes the bundle within four
+  // edges, since at most three others come first, and its word is shown four edges later.
+  localparam int WAKE_BOUND = 8;
+
+  // A run whose bundle stays stalled cannot go on, so it ends at once.
+  task automatic give_up();
+    cycles(20);
+    $display("RESULT %s: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
+    $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  task automatic open_bundle(int b, int playout, int first, int count, bit protect);
+    set_bundle(b, playout, 0, 0, 0);
+    if (protect)
+      apb_write(bundle_reg(b, B_PROT_CTRL), (32'(b) << 4) | 32'd1);
+    for (int m = first; m < first + count; m++)
+      apb_write(member_reg(m, M_CTRL), member_ctrl(1, 1, 0, b));
+    apb_write(bundle_reg(b, B_CTRL), 32'd1);
+  endtask
+
+  function automatic void send_round(int b, int first, int count, logic [15:0] seq, int fragments);
+    for (int k = 0; k < fragments; k++)
+      push_fragment(first + k % count, b, seq + 16'(16 * k));
+  endfunction
+
+  // Bundle b waits at next, whose fragment the awaited member lacks, while each holder keeps a
+  // later fragment. A write that changes nothing must leave it stalled.
+  task automatic stall_on(int b, int awaited, int holders [$], logic [15:0] next);
+    logic [31:0] data;
+    may_lose[b][int'(next[15:4])] = 1;
+    foreach (holders[i])
+      push_fragment(holders[i], b, next + 16'(16 * (i + 1)));
+    prx_drain();
+    frozen[b] = 1;
+    cycles(40);
+    apb_read(member_reg(awaited, M_CTRL), data);
+    apb_write(member_reg(awaited, M_CTRL), data);
+    cycles(60);
+    expect_read(bundle_reg(b, B_RX_STATE), 32'hFFFF_0003, {next, 16'd2},
+                $sformatf("RX_STATE of bundle %0d waiting for member %0d", b, awaited));
+    frozen[b] = 0;
+    note("stalled");
+  endtask
+
+  // A write that takes the awaited member out of the bundle ends the stall. The missing fragment's
+  // words are declared lost, and the holders' fragments play after them.
+  task automatic wake_by_write(int b, int member, logic [31:0] value, int holders, logic [15:0] next, string what);
+    int lost_before;
+    int waited;
+    logic [15:0] after;
+    lost_before = lost[b];
+    first_lost_cycle[b] = -1;
+    apb_write(member_reg(member, M_CTRL), value);
+    waited = 0;
+    while (first_lost_cycle[b] < 0 && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (first_lost_cycle[b] < 0) begin
+      fail($sformatf("bundle %0d still stalled at %04h 200 cycles after the write that took its awaited member out (%s) (Metal revisions)",
+                     b, next, what));
+      give_up();
+      return;
+    end
+    $display("NOTE bundle %0d, %s: first lost word %0d cycles after the write completed", b, what,
+             first_lost_cycle[b] - apb_done_cycle);
+    check(first_lost_cycle[b] > apb_setup_cycle && first_lost_cycle[b] <= apb_done_cycle + WAKE_BOUND,
+          $sformatf("bundle %0d, %s: first lost word %0d cycles after the write completed, bound %0d (Metal revisions)",
+                    b, what, first_lost_cycle[b] - apb_done_cycle, WAKE_BOUND));
+    after = next + 16'(16 * (holders + 1));
+    wait_played(b, after, 400);
+    check(lost[b] - lost_before == 16, $sformatf("bundle %0d, %s: %0d words lost, expected the 16 of fragment %04h",
+                                                 b, what, lost[b] - lost_before, next));
+    cycles(10);
+    expect_read(bundle_reg(b, B_LOST), 32'hFFFF_FFFF, 32'(lost[b]), $sformatf("LOST of bundle %0d, %s", b, what));
+    expect_read(bundle_reg(b, B_RX_STATE), 32'hFFFF_0003, {after, 16'd2}, $sformatf("RX_STATE of bundle %0d, %s", b, what));
+    note("woken");
+  endtask
+
+  task automatic run_wake_rx_active();
+    logic [15:0] seq;
+    int          holders [$];
+    bring_up();
+    open_bundle(0, 30, 2, 2, 0);
+    cycles(40);
+    seq = 16'h2400;
+    expect_start(0, seq);
+    send_round(0, 2, 2, seq, 4);
+    seq += 16'd64;
+    wait_played(0, seq, 800);
+    holders = '{3};
+
+    // rx_active cleared
+    stall_on(0, 2, holders, seq);
+    wake_by_write(0, 2, member_ctrl(1, 0, 0, 0), 1, seq, "rx_active of member 2 cleared");
+    seq += 16'd32;
+
+    // enable cleared
+    apb_write(member_reg(2, M_CTRL), member_ctrl(1, 1, 0, 0));
+    cycles(40);
+    stall_on(0, 2, holders, seq);
+    wake_by_write(0, 2, member_ctrl(0, 1, 0, 0), 1, seq, "enable of member 2 cleared");
+    seq += 16'd32;
+
+    // member 2 back, no more loss
+    apb_write(member_reg(2, M_CTRL), member_ctrl(1, 1, 0, 0));
+    cycles(40);
+    send_round(0, 2, 2, seq, 4);
+    seq += 16'd64;
+    wait_played(0, seq, 800);
+    cycles(10);
+    expect_read(bundle_reg(0, B_LOST), 32'hFFFF_FFFF, 32'd32, "LOST of bundle 0 at the end");
+    expect_read(bundle_reg(0, B_PLAYED), 32'hFFFF_FFFF, 32'(played[0]), "PLAYED of bundle 0 at the end");
+    require("stalled", 2);
+    require("woken", 2);
+  endtask
+
+  task automatic run_wake_member_move();
+    logic [15:0] seq;
+    logic [15:0] other;
+    int          holders [$];
+    bring_up();
+    open_bundle(0, 30, 2, 2, 0);
+    open_bundle(1, 30, 6, 2, 0);
+    cycles(40);
+    seq = 16'h5100;
+    other = 16'hA300;
+    expect_start(0, seq);
+    expect_start(1, other);
+    send_round(0, 2, 2, seq, 4);
+    send_round(1, 6, 2, other, 4);
+    seq += 16'd64;
+    other += 16'd64;
+    wait_played(0, seq, 800);
+    wait_played(1, other, 800);
+
+    // The member names bundle 1 once the write is taken, so only the bundle that it named
+    // before can be the one waiting for it. Bundle 1 has nothing to play and must stay still.
+    frozen[1] = 1;
+    holders = '{3};
+    stall_on(0, 2, holders, seq);
+    wake_by_write(0, 2, member_ctrl(1, 1, 0, 1), 1, seq, "member 2 moved from bundle 0 to bundle 1");
+    seq += 16'd32;
+    cycles(100);
+    expect_read(bundle_reg(1, B_RX_STATE), 32'hFFFF_0003, {other, 16'd2}, "RX_STATE of bundle 1, which member 2 joined");
+    expect_read(bundle_reg(1, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 1, which member 2 joined");
+    expect_read(member_reg(2, M_STATUS), 32'h21F, 32'd0, "MEMBER_STATUS of member 2 after the move");
+    frozen[1] = 0;
+    note("still");
+
+    // member 2 plays in bundle 1, and bundle 0 goes on with member 3
+    push_fragment(2, 1, other);
+    push_fragment(7, 1, other + 16'd16);
+    push_fragment(6, 1, other + 16'd32);
+    push_fragment(3, 0, seq);
+    push_fragment(3, 0, seq + 16'd16);
+    wait_played(1, other + 16'd48, 800);
+    wait_played(0, seq + 16'd32, 800);
+    cycles(10);
+    expect_read(bundle_reg(0, B_LOST), 32'hFFFF_FFFF, 32'd16, "LOST of bundle 0 at the end");
+    expect_read(bundle_reg(1, B_LOST), 32'hFFFF_FFFF, 32'd0, "LOST of bundle 1 at the end");
+    require("woken", 1);
+    require("still", 1);
+  endtask
+
+  task automatic run_wake_last_member();
+    logic [15:0] seq;
+    logic [31:0] lost_count;
+    int          holders [$];
+    bring_up();
+    open_bundle(2, 30, 8, 2, 0);
+    cycles(40);
+    seq = 16'hE700;
+    expect_start(2, seq);
+    send_round(2, 8, 2, seq, 4);
+    seq += 16'd64;
+    wait_played(2, seq, 800);
+    holders = '{9};
+    stall_on(2, 8, holders, seq);
+    wake_by_write(2, 8, member_ctrl(1, 0, 0, 2), 1, seq, "rx_active of member 8 cleared");
+    seq += 16'd32;
+
+    // Member 9, the last active member, holds nothing. Once it is removed the loss rule has no
+    // member to go by, so every write ends a stall that comes back at the next pick.
+    frozen[2] = 1;
+    cycles(40);
+    apb_read(bundle_reg(2, B_LOST), lost_count);
+    apb_write(member_reg(9, M_CTRL), member_ctrl(1, 0, 0, 2));
+    for (int k = 0; k < 4; k++) begin
+      cycles(100);
+      apb_write(bundle_reg(2, B_PATTERN), pattern[2]);
+    end
+    cycles(200);
+    expect_read(bundle_reg(2, B_RX_STATE), 32'hFFFF_0003, {seq, 16'd2}, "RX_STATE of bundle 2 with no active member");
+    expect_read(bundle_reg(2, B_LOST), 32'hFFFF_FFFF, lost_count, "LOST of bundle 2 with no active member");
+    frozen[2] = 0;
+    note("no_active_member");
+
+    // an offer ends the wait
+    apb_write(member_reg(9, M_CTRL), member_ctrl(1, 1, 0, 2));
+    cycles(40);
+    push_fragment(9, 2, seq);
+    wait_played(2, seq + 16'd16, 400);
+    seq += 16'd16;
+
+    // so does WAIT_LIMIT, which declares words lost with no active member
+    apb_write(member_reg(9, M_CTRL), member_ctrl(1, 0, 0, 2));
+    cycles(100);
+    may_lose[2][int'(seq[15:4])] = 1;
+    may_lose[2][int'(seq[15:4]) + 1] = 1;
+    apb_write(bundle_reg(2, B_WAIT_LIMIT), 32'd50);
+    wait_played(2, seq + 16'd16, 16 * 70 + 100);
+    apb_write(bundle_reg(2, B_WAIT_LIMIT), 32'd0);
+    cycles(100);
+    check(lost[2] >= 32, $sformatf("bundle 2 declared %0d words lost in all, expected at least 32", lost[2]));
+    expect_read(bundle_reg(2, B_LOST), 32'hFFFF_FFFF, 32'(lost[2]), "LOST of bundle 2 after WAIT_LIMIT");
+    note("wait_limit_loss");
+    require("woken", 1);
+    require("no_active_member", 1);
+    require("wait_limit_loss", 1);
+  endtask
+
+  task automatic run_wake_protected();
+    logic [15:0] seq;
+    logic [15:0] other;
+    logic [31:0] data;
+    int          holders [$];
+    int          in_service [$];
+    bring_up();
+
+    // Every member takes a header in start-up, which puts it in service. LOP_TIME stays 0, so no
+    // timer removes it.
+    open_bundle(0, 200, 2, 3, 1);
+    open_bundle(1, 200, 6, 2, 1);
+    cycles(40);
+    seq = 16'h6600;
+    other = 16'h1100;
+    expect_start(0, seq);
+    expect_start(1, other);
+    send_round(0, 2, 3, seq, 6);
+    send_round(1, 6, 2, other, 4);
+    seq += 16'd96;
+    other += 16'd64;
+    wait_played(0, seq, 1500);
+    wait_played(1, other, 1500);
+    in_service = '{2, 3, 4, 6, 7};
+    foreach (in_service[i])
+      expect_read(member_reg(in_service[i], M_PROT_STATUS), 32'h3, 32'h1,
+                  $sformatf("PROT_STATUS of member %0d: in service, not in standby", in_service[i]));
+
+    // moved: the old bundle ends its stall, and the new one takes the member in standby
+    frozen[1] = 1;
+    holders = '{3, 4};
+    stall_on(0, 2, holders, seq);
+    wake_by_write(0, 2, member_ctrl(1, 1, 0, 1), 2, seq, "member 2 moved from bundle 0 to bundle 1, protection on");
+    seq += 16'd48;
+    cycles(100);
+    expect_read(member_reg(2, M_PROT_STATUS), 32'h3, 32'h2, "PROT_STATUS of member 2 after the move: out of service, in standby");
+    expect_read(bundle_reg(1, B_RX_STATE), 32'hFFFF_0003, {other, 16'd2}, "RX_STATE of bundle 1, which member 2 joined");
+    frozen[1] = 0;
+    note("still");
+
+    // rx_active cleared
+    holders = '{4};
+    stall_on(0, 3, holders, seq);
+    wake_by_write(0, 3, member_ctrl(1, 0, 0, 0), 1, seq, "rx_active of member 3 cleared, protection on");
+    seq += 16'd32;
+
+    // The last active member removed: start-up without a flush of member 3, which still names
+    // the bundle. FLUSH_STATUS is read first, inside member 4's flush.
+    frozen[0] = 1;
+    cycles(40);
+    apb_write(member_reg(4, M_CTRL), member_ctrl(1, 0, 0, 0));
+    apb_read(12'(R_FLUSH_STATUS), data);
+    check(data == 32'h10, $sformatf("FLUSH_STATUS 0x%08h after member 4, the last active member of bundle 0, was removed; expected member 4 alone", data));
+    expect_state(0, ST_STARTUP, "no active member with protection on");
+    expect_read(bundle_reg(0, B_RESTARTS), 32'hFFFF, 32'd1, "RESTARTS of bundle 0 after its return to start-up");
+    expect_read(bundle_reg(0, B_LOST), 32'hFFFF_FFFF, 32'd32, "LOST of bundle 0 after its return to start-up");
+    cycles(200);
+    frozen[0] = 0;
+    synced[0] = 0;
+    note("startup_return");
+
+    // members 3 and 4 back: they return to service in start-up, and the bundle starts again
+    apb_write(member_reg(3, M_CTRL), member_ctrl(1, 1, 0, 0));
+    apb_write(member_reg(4, M_CTRL), member_ctrl(1, 1, 0, 0));
+    cycles(40);
+    seq += 16'h0200;
+    expect_start(0, seq);
+    send_round(0, 3, 2, seq, 4);
+    wait_played(0, seq + 16'd64, 1500);
+    expect_read(member_reg(3, M_PROT_STATUS), 32'h3, 32'h1, "PROT_STATUS of member 3 after the new start");
+    expect_read(member_reg(4, M_PROT_STATUS), 32'h3, 32'h1, "PROT_STATUS of member 4 after the new start");
+    require("stalled", 2);
+    require("woken", 2);
+    require("still", 1);
+    require("startup_return", 1);
+  endtask
+
   // RUN SELECTION
   initial begin : watchdog
     cycles(40000);
@@ -1210,6 +1519,10 @@
       "lead":         run_lead();
       "test_mode":    run_test_mode();
       "model_cases":  run_model_cases();
+      "wake_rx_active": run_wake_rx_active();
+      "wake_member_move": run_wake_member_move();
+      "wake_last_member": run_wake_last_member();
+      "wake_protected": run_wake_protected();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
     cycles(20);
diff -ruN a/tb/pwb_tb_pkg.sv b/tb/pwb_tb_pkg.sv
--- a/tb/pwb_tb_pkg.sv
+++ b/tb/pwb_tb_pkg.sv
@@ -48,6 +48,7 @@
 
   // PROTECTION REVISION
   localparam int PROT_REVISION = 1;
+  localparam int METAL_REVISION = 1;     // CAPS bits 15:12
   localparam int TICK_CYCLES = 1024;
 
   // FRAGMENT STATES AT THE FAR END
@@ -57,7 +58,7 @@
   localparam byte ST_MAYLOSE = 3;
 
   // STALL RULE
-  localparam bit WRITE_ENDS_STALL = 0;   // register writes end every stall (metal revision 1)
+  localparam bit WRITE_ENDS_STALL = 1;   // register writes end every stall (metal revision 1)
 
   function automatic logic [11:0] bundle_reg(int b, int offset);
     return 12'('h100 + 'h40 * b + offset);
diff -ruN a/tb/pwb_tb_tests.svh b/tb/pwb_tb_tests.svh
--- a/tb/pwb_tb_tests.svh
+++ b/tb/pwb_tb_tests.svh
@@ -413,7 +413,7 @@
       value = '0;
       mask = '1;
       if (address == R_CAPS)
-        value = {8'(revision), 8'd12, 4'h0, 4'd4, 8'(members)};
+        value = {8'(revision), 8'd12, 4'(revision == PROT_REVISION ? METAL_REVISION : 0), 4'd4, 8'(members)};
       else if (address >= 'h100 && address < 'h200) begin
         offset = address % 'h40;
         b = (address - 'h100) / 'h40;
