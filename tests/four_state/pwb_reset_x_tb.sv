module pwb_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam realtime CLK_HALF = 4.65;
  localparam realtime PCLK_HALF = 20.0;
  localparam realtime INPUTS_AT = 25.0;     // inputs and both resets driven
  localparam realtime SAMPLE_FROM = 150.0;  // three pclk edges into the reset
  localparam realtime CORE_RELEASE = 401.3;
  localparam realtime APB_RELEASE = 433.9;
  localparam realtime END_AT = 2100.0;      // 40 pclk and 180 clk cycles after release

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // pclk starts at an odd phase so that its edges wander against clk
  initial begin
    pclk = 1'b0;
    #13.7;
    forever #(PCLK_HALF) pclk = ~pclk;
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

  // OUTPUTS UNDER CHECK
  localparam int CONTROLS = 18;
  localparam int DATA = 7;

  logic [CONTROLS-1:0] control_bits;
  string control_name [CONTROLS] = '{
    "prx_ready", "ptx_valid", "fkey_ready", "fres_valid", "fres_none",
    "tdm_in_ready", "tdm_out_valid", "tdm_out_lost", "apb_pready", "apb_pslverr",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };

  assign control_bits = {scan_out,
                         apb_pslverr, apb_pready, tdm_out_lost, tdm_out_valid, tdm_in_ready,
                         fres_none, fres_valid, fkey_ready, ptx_valid, prx_ready};

  logic [DATA-1:0][31:0] data_bits;
  string data_name [DATA] = '{
    "ptx_data", "ptx_last", "fres_label", "fres_member", "tdm_out_data", "tdm_out_bundle",
    "apb_prdata"
  };
  int data_width [DATA] = '{32, 1, 20, 5, 32, 2, 32};

  assign data_bits[0] = 32'(ptx_data);
  assign data_bits[1] = 32'(ptx_last);
  assign data_bits[2] = 32'(fres_label);
  assign data_bits[3] = 32'(fres_member);
  assign data_bits[4] = 32'(tdm_out_data);
  assign data_bits[5] = 32'(tdm_out_bundle);
  assign data_bits[6] = 32'(apb_prdata);

  // STIMULUS
  // Every input stays X until INPUTS_AT, then takes its functional idle value.
  initial begin
    #(INPUTS_AT);
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    prx_data = '0;
    prx_last = 1'b0;
    prx_valid = 1'b0;
    ptx_ready = 1'b1;
    fkey_data = '0;
    fkey_valid = 1'b0;
    fres_ready = 1'b1;
    tdm_in_data = '0;
    tdm_in_bundle = '0;
    tdm_in_last = 1'b0;
    tdm_in_valid = 1'b0;
    tdm_out_ready = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(APB_RELEASE) presetn = 1'b1;
  end

  // SAMPLING
  // Outputs are sampled on both edges of both clocks, so a value that is
  // unknown for part of a cycle is still seen.
  int samples;
  int unknown_samples;
  int first_unknown_ns [CONTROLS];
  int unknown_count [CONTROLS];
  bit sampling;

  initial begin
    foreach (first_unknown_ns[index]) begin
      first_unknown_ns[index] = -1;
      unknown_count[index] = 0;
    end
    sampling = 1'b0;
    #(SAMPLE_FROM) sampling = 1'b1;
  end

  task automatic sample();
    bit unknown;
    unknown = 1'b0;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control_bits[index])) begin
        unknown = 1'b1;
        unknown_count[index]++;
        if (first_unknown_ns[index] < 0) begin
          first_unknown_ns[index] = int'($realtime);
          $display("UNKNOWN %s = %b at %0.1f ns", control_name[index], control_bits[index], $realtime);
        end
      end
    end
    if (unknown) unknown_samples++;
  endtask

  always @(clk or pclk) begin
    if (sampling) begin
      #1;
      sample();
    end
  end

  // VERDICT
  initial begin
    int failed;
    int unknown_bits;

    #(END_AT);

    $display("data outputs at %0.1f ns:", $realtime);
    for (int index = 0; index < DATA; index++) begin
      unknown_bits = 0;
      for (int bit_index = 0; bit_index < data_width[index]; bit_index++) begin
        if ($isunknown(data_bits[index][bit_index])) unknown_bits++;
      end
      $display("  %s: %0d of %0d bits unknown", data_name[index], unknown_bits, data_width[index]);
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("  %s: unknown in %0d samples from %0d ns", control_name[index],
                 unknown_count[index], first_unknown_ns[index]);
      end
    end

    if (samples == 0) begin
      $error("no samples taken");
      $display("RESET_X FAIL: no samples");
    end else if (failed > 0) begin
      $error("%0d control outputs unknown after reset", failed);
      $display("RESET_X FAIL: %0d of %0d control outputs unknown in %0d of %0d samples",
               failed, CONTROLS, unknown_samples, samples);
    end else begin
      $display("RESET_X PASS: %0d control outputs known in all %0d samples", CONTROLS, samples);
    end
    $finish;
  end

endmodule
