module pwb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pwb_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    period_ns = 9.3;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  bit pclk_on = 1;   // cleared in test mode, where pclk stops low

  // pclk starts at an odd phase so that its edges wander against clk
  initial begin
    pclk = 1'b0;
    #13.7;
    forever begin
      #20.0;
      if (pclk_on)
        pclk = ~pclk;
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
  bit     debug = 0;
  string  test_name;
  int     errors = 0;
  int     checks = 0;
  int     errors_shown_from = 0;   // a run of several parts prints the first errors of each
  longint cycle = 0;
  longint watchdog_cycles = 0;

  function automatic void fail(string what);
    errors++;
    if (errors - errors_shown_from <= 60)
      $display("ERROR %0.1f ns cycle %0d [%s] %s", $realtime, cycle, test_name, what);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok)
      checks++;
    else
      fail(what);
  endfunction

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  // CONFIGURATION SHADOW
  int          members;
  logic [31:0] cfg_member_ctrl [32];
  logic [31:0] cfg_pattern [BUNDLES];
  logic [31:0] cfg_pattern_old [BUNDLES];
  longint      cfg_pattern_until [BUNDLES];
  int          cfg_playout [BUNDLES];
  int          cfg_wait [BUNDLES];
  int          cfg_max_lead [BUNDLES];
  int          cfg_late [BUNDLES];
  bit          cfg_bundle_enable [BUNDLES];
  logic [31:0] cfg_ecmp;
  logic [351:0] cfg_seed;

  function automatic bit member_enabled(int m);
    return m < members && cfg_member_ctrl[m][0];
  endfunction

  function automatic bit member_rx(int m);
    return m < members && cfg_member_ctrl[m][0] && cfg_member_ctrl[m][1];
  endfunction

  function automatic bit member_tx(int m, int b);
    return m < members && cfg_member_ctrl[m][0] && cfg_member_ctrl[m][2] && cfg_member_ctrl[m][5:4] == 2'(b);
  endfunction

  function automatic void shadow_reset();
    for (int m = 0; m < 32; m++)
      cfg_member_ctrl[m] = '0;
    for (int b = 0; b < BUNDLES; b++) begin
      cfg_pattern[b] = 32'hFFFF_FFFF;
      cfg_pattern_old[b] = 32'hFFFF_FFFF;
      cfg_pattern_until[b] = 0;
      cfg_playout[b] = 0;
      cfg_wait[b] = 0;
      cfg_max_lead[b] = 0;
      cfg_late[b] = 0;
      cfg_bundle_enable[b] = 0;
    end
    cfg_ecmp = '0;
    cfg_seed = '0;
  endfunction

  // Keep the shadow in step with every write that the bridge accepted.
  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int word;
    int b;
    int m;
    word = int'(address[11:2]) * 4;
    if (word == R_ECMP_MASK)
      cfg_ecmp = data & member_mask(members);
    else if (word >= R_HASH_SEED && word <= R_HASH_SEED + 40)
      cfg_seed[(word - R_HASH_SEED) * 8 +: 32] = data;
    else if (word >= 'h100 && word < 'h200) begin
      b = (word - 'h100) / 'h40;
      case (word % 'h40)
        B_CTRL:          cfg_bundle_enable[b] = data[0];
        B_PLAYOUT_DELAY: cfg_playout[b] = int'(data[19:0]);
        B_WAIT_LIMIT:    cfg_wait[b] = int'(data[15:0]);
        B_MAX_LEAD:      cfg_max_lead[b] = int'(data[15:0]);
        B_PATTERN: begin
          if (cfg_pattern_until[b] != 64'h7FFF_FFFF_FFFF)
            cfg_pattern_old[b] = cfg_pattern[b];
          cfg_pattern[b] = data;
          cfg_pattern_until[b] = cycle + 13;
        end
        B_LATE_LIMIT:    cfg_late[b] = int'(data[7:0]);
        default: ;
      endcase
    end
    else if (word >= 'h400 && word < 'h800) begin
      m = (word - 'h400) / 'h20;
      if (word % 'h20 == M_CTRL && m < members)
        cfg_member_ctrl[m] = data & 32'h37;
    end
  endfunction

  // APB REQUESTER
  real    apb_setup_time;
  real    apb_done_time;
  longint apb_done_cycle;
  int     apb_cycles_max = 0;
  real    core_reset_fall_time;
  real    core_reset_rise_time;
  bit     apb_busy;
  bit     apb_back_to_back;
  bit     apb_on_clk;       // test mode: the bridge runs on clk
  int     apb_limit = 10;   // longest access, in cycles of the bridge's clock
  int     apb_clk_cycles_max = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_busy = 0;
    apb_back_to_back = 0;
    apb_on_clk = 0;
    apb_done_time = -1.0;
    core_reset_fall_time = -1.0;
    core_reset_rise_time = -1.0;
  end

  task automatic apb_edge();
    if (apb_on_clk)
      @(posedge clk);
    else
      @(posedge pclk);
  endtask

  task automatic apb_raw(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output int cycles_taken,
                         input int timeout = 10);
    apb_busy = 1;

    // back to back: the next setup phase follows the completion edge at once
    if (!(apb_back_to_back && $realtime == apb_done_time))
      apb_edge();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_setup_time = $realtime;
    apb_edge();
    apb_penable <= 1'b1;
    cycles_taken = 1;
    forever begin
      apb_edge();
      cycles_taken++;
      if (apb_pready === 1'b1)
        break;
      if (cycles_taken > timeout + 40) begin
        fail($sformatf("APB access to 0x%03h hangs: no apb_pready after %0d cycles (APB)", address, cycles_taken));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
    apb_done_cycle = cycle;
    if (apb_on_clk && cycles_taken > apb_clk_cycles_max)
      apb_clk_cycles_max = cycles_taken;
    else if (!apb_on_clk && cycles_taken > apb_cycles_max)
      apb_cycles_max = cycles_taken;
    if (cycles_taken > timeout)
      fail($sformatf("APB access to 0x%03h took %0d %s cycles, more than %0d (APB)", address, cycles_taken, apb_on_clk ? "clk" : "pclk", timeout));
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          taken;
    int          word;
    int          b;
    logic [31:0] previous;

    // the core may take a new pattern before the access completes
    word = int'(address[11:2]) * 4;
    b = (word - 'h100) / 'h40;
    if (word >= 'h100 && word < 'h200 && word % 'h40 == B_PATTERN) begin
      previous = cfg_pattern[b];
      cfg_pattern_old[b] = previous;
      cfg_pattern[b] = data;
      cfg_pattern_until[b] = 64'h7FFF_FFFF_FFFF;
    end

    apb_raw(1'b1, address, data, rdata, error, taken, apb_limit);
    if (debug)
      $display("DEBUG %0d APB write 0x%03h <= 0x%08h, set up at %0.1f ns", cycle, address, data, apb_setup_time);
    check(error === 1'b0, $sformatf("APB write 0x%03h <= 0x%08h completed with apb_pslverr (APB)", address, data));
    if (error === 1'b0)
      shadow_write(address, data);
    else if (word >= 'h100 && word < 'h200 && word % 'h40 == B_PATTERN) begin
      cfg_pattern[b] = previous;
      cfg_pattern_until[b] = 0;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int taken;
    apb_raw(1'b0, address, '0, data, error, taken, apb_limit);
    check(error === 1'b0, $sformatf("APB read 0x%03h completed with apb_pslverr (APB)", address));
    check(!$isunknown(data), $sformatf("APB read 0x%03h returned unknown bits %h", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h (Registers)", name, address, data, expected, mask));
  endtask

  // Wait for a number of core cycles.
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Resume core traffic exactly eight cycles after the last APB write completed.
  task automatic after_write_settle();
    while (cycle < apb_done_cycle + 8)
      @(posedge clk);
  endtask

  // RESET TRACKING
  int  core_release_edges = 0;
  int  core_resets = 0;
  int  apb_release_edges = 0;
  bit  core_out_of_reset = 0;
  int  prx_ready_rise_edge = 0;

  always @(negedge rst_n) begin
    core_reset_fall_time = $realtime;
    core_resets++;
    #0.2;
    check(prx_ready === 1'b0 && ptx_valid === 1'b0 && fkey_ready === 1'b0 && fres_valid === 1'b0
          && tdm_in_ready === 1'b0 && tdm_out_valid === 1'b0,
          "a port handshake is still high just after rst_n fell (Clocks and resets, core reset)");
  end

  always @(posedge rst_n)
    core_reset_rise_time = $realtime;

  // completions as the pins show them
  int  apb_ready_rises = 0;
  real apb_ready_rise_time = -1.0;

  always @(posedge apb_pready) begin
    apb_ready_rises++;
    apb_ready_rise_time = $realtime;
  end

  `include "pwb_tb_models.svh"

  `include "pwb_tb_tests.svh"

  `include "pwb_tb_schedule_tests.svh"

endmodule
