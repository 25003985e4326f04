module pwb_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 20.0;
  localparam int CHAINS = 8;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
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

  // Shift mode: test_mode puts the APB flops on clk and takes both resets
  // from their pins, which stay high.
  assign test_mode = 1'b1;
  assign scan_en = 1'b1;

  pwb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (1'b0),
    .presetn        (1'b1),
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

  // FUNCTIONAL INPUTS
  initial begin
    prx_data = '0;
    prx_last = 1'b0;
    prx_valid = 1'b0;
    ptx_ready = 1'b0;
    fkey_data = '0;
    fkey_valid = 1'b0;
    fres_ready = 1'b0;
    tdm_in_data = '0;
    tdm_in_bundle = '0;
    tdm_in_last = 1'b0;
    tdm_in_valid = 1'b0;
    tdm_out_ready = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // PATTERN
  // Each chain gets its own 16-bit maximal-length sequence, so a bit can
  // only be matched at the chain's true length and on its own scan_out.
  logic [CHAINS-1:0][15:0] lfsr;

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // scan_in changes on the falling edge, and scan_out is sampled just before
  // that change, half a period after the rising edge that moved it.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'h1 + 16'(chain) * 16'h2f35;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][15];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][15];
      end
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
