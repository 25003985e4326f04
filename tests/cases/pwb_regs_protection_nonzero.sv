// Bad input for the protection space check: the base register file with PROT_SERVICE reading one.
module pwb_regs
  import pwb_pkg::*;
#(
  parameter int MEMBERS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ACCESS
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [9:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic [31:0]              reg_rdata,

  // CONFIGURATION
  output logic [MEMBERS-1:0]       ecmp_mask,
  output logic [SEED_BITS-1:0]     hash_seed,
  output logic [BUNDLES-1:0]       bundle_enable,
  output logic [BUNDLES-1:0][19:0] playout_delay,
  output logic [BUNDLES-1:0][15:0] wait_limit,
  output logic [BUNDLES-1:0][15:0] max_lead,
  output logic [BUNDLES-1:0][7:0]  late_limit,
  output logic [BUNDLES-1:0][31:0] pattern,
  output logic [MEMBERS-1:0]       member_enable,
  output logic [MEMBERS-1:0]       member_rx_active,
  output logic [MEMBERS-1:0]       member_tx_active,
  output logic [MEMBERS-1:0][1:0]  member_bundle,
  output logic [MEMBERS-1:0]       member_changed,
  output logic [MEMBERS-1:0]       delay_clear,

  // STATUS READ-BACK
  output logic                     status_read,
  output logic [9:0]               status_address,
  input  logic [31:0]              status_data
);

  localparam int SEED_WORDS = SEED_BITS / 32;

  // WORD OFFSETS
  localparam int GLOBAL_CAPS = 'h00;
  localparam int GLOBAL_ECMP_MASK = 'h01;
  localparam int GLOBAL_HASH_SEED = 'h10;

  localparam int BUNDLE_CTRL = 'h0;
  localparam int BUNDLE_PLAYOUT_DELAY = 'h1;
  localparam int BUNDLE_WAIT_LIMIT = 'h2;
  localparam int BUNDLE_MAX_LEAD = 'h3;
  localparam int BUNDLE_PATTERN = 'h4;
  localparam int BUNDLE_LATE_LIMIT = 'h5;
  localparam int BUNDLE_RW_WORDS = 6;

  localparam int MEMBER_CTRL = 'h0;
  localparam int MEMBER_DELAY_RANGE = 'h2;

  // ADDRESS DECODE
  // Global words at 0x000, bundles at 0x100 + 0x40 * b, members at 0x400 + 0x20 * m.
  logic                          write_access;
  logic                          read_access;
  logic                          global_region;
  logic [BUNDLES-1:0]            bundle_hit;
  logic [MEMBERS-1:0]            member_hit;
  logic [MEMBERS-1:0]            member_ctrl_write;
  logic [MEMBERS-1:0]            member_ctrl_differs;

  assign write_access = reg_valid && reg_write;
  assign read_access = reg_valid && !reg_write;
  assign global_region = reg_addr[9:6] == 4'b0000;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle_hit
    assign bundle_hit[bundle] = reg_addr[9:4] == {4'b0001, 2'(bundle)};
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : g_member_hit
    assign member_hit[member] = reg_addr[9:3] == {2'b01, 5'(member)};
    assign member_ctrl_write[member] = write_access && member_hit[member] && reg_addr[2:0] == 3'(MEMBER_CTRL);
    assign member_ctrl_differs[member] = reg_wdata[0] != member_enable[member]
                                      || reg_wdata[1] != member_rx_active[member]
                                      || reg_wdata[5:4] != member_bundle[member];
  end

  // WRITE STROBES
  logic                                    ecmp_strobe;
  logic [SEED_WORDS-1:0]                   seed_strobe;
  logic [BUNDLES-1:0][BUNDLE_RW_WORDS-1:0] bundle_strobe;
  logic [MEMBERS-1:0]                      member_strobe;
  logic [31:0]                             write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecmp_strobe <= 1'b0;
      seed_strobe <= '0;
      bundle_strobe <= '0;
      member_strobe <= '0;
      member_changed <= '0;
      delay_clear <= '0;
    end else begin
      ecmp_strobe <= write_access && global_region && reg_addr[5:0] == 6'(GLOBAL_ECMP_MASK);

      for (int word = 0; word < SEED_WORDS; word++) begin
        seed_strobe[word] <= write_access && global_region && reg_addr[5:0] == 6'(GLOBAL_HASH_SEED + word);
      end

      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        for (int word = 0; word < BUNDLE_RW_WORDS; word++) begin
          bundle_strobe[bundle][word] <= write_access && bundle_hit[bundle] && reg_addr[3:0] == 4'(word);
        end
      end

      // The change pulse leads the new value by one cycle, so the flush is already
      // raised when the pick and the writer first see the new bundle or active bit.
      member_strobe <= member_ctrl_write;
      member_changed <= member_ctrl_write & member_ctrl_differs;

      for (int member = 0; member < MEMBERS; member++) begin
        delay_clear[member] <= write_access && member_hit[member] && reg_addr[2:0] == 3'(MEMBER_DELAY_RANGE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      write_data <= reg_wdata;
    end
  end

  // ECMP MASK
  logic ecmp_clk;

  pwb_clock_gate u_ecmp_gate (
    .clk       (clk),
    .enable    (ecmp_strobe),
    .scan_en   (scan_en),
    .gated_clk (ecmp_clk)
  );

  always_ff @(posedge ecmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecmp_mask <= '0;
    end else begin
      ecmp_mask <= write_data[MEMBERS-1:0];
    end
  end

  // HASH SEED
  for (genvar word = 0; word < SEED_WORDS; word++) begin : g_seed
    logic        seed_clk;
    logic [31:0] seed_word;

    pwb_clock_gate u_gate (
      .clk       (clk),
      .enable    (seed_strobe[word]),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_word <= '0;
      end else begin
        seed_word <= write_data;
      end
    end

    assign hash_seed[32*word +: 32] = seed_word;
  end

  // BUNDLE ENABLES
  // The four one-bit words share a gate.
  logic [BUNDLES-1:0] enable_strobe;
  logic               enable_clk;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_enable_strobe
    assign enable_strobe[bundle] = bundle_strobe[bundle][BUNDLE_CTRL];
  end

  pwb_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (|enable_strobe),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_enable <= '0;
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (enable_strobe[bundle]) begin
          bundle_enable[bundle] <= write_data[0];
        end
      end
    end
  end

  // BUNDLE CONFIGURATION
  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle
    logic        playout_clk;
    logic        wait_clk;
    logic        lead_clk;
    logic        pattern_clk;
    logic        late_clk;
    logic [19:0] playout_word;
    logic [15:0] wait_word;
    logic [15:0] lead_word;
    logic [31:0] pattern_inverse;
    logic [7:0]  late_word;

    pwb_clock_gate u_playout_gate (
      .clk       (clk),
      .enable    (bundle_strobe[bundle][BUNDLE_PLAYOUT_DELAY]),
      .scan_en   (scan_en),
      .gated_clk (playout_clk)
    );

    pwb_clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (bundle_strobe[bundle][BUNDLE_WAIT_LIMIT]),
      .scan_en   (scan_en),
      .gated_clk (wait_clk)
    );

    pwb_clock_gate u_lead_gate (
      .clk       (clk),
      .enable    (bundle_strobe[bundle][BUNDLE_MAX_LEAD]),
      .scan_en   (scan_en),
      .gated_clk (lead_clk)
    );

    pwb_clock_gate u_pattern_gate (
      .clk       (clk),
      .enable    (bundle_strobe[bundle][BUNDLE_PATTERN]),
      .scan_en   (scan_en),
      .gated_clk (pattern_clk)
    );

    pwb_clock_gate u_late_gate (
      .clk       (clk),
      .enable    (bundle_strobe[bundle][BUNDLE_LATE_LIMIT]),
      .scan_en   (scan_en),
      .gated_clk (late_clk)
    );

    always_ff @(posedge playout_clk or negedge rst_n) begin
      if (!rst_n) begin
        playout_word <= '0;
      end else begin
        playout_word <= write_data[19:0];
      end
    end

    always_ff @(posedge wait_clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_word <= '0;
      end else begin
        wait_word <= write_data[15:0];
      end
    end

    always_ff @(posedge lead_clk or negedge rst_n) begin
      if (!rst_n) begin
        lead_word <= '0;
      end else begin
        lead_word <= write_data[15:0];
      end
    end

    // PATTERN is held inverted so that its flops reset to zero. Its gated clock is stopped
    // during reset, so a two-state simulator that starts at zero and sees no falling reset
    // edge would otherwise never load 0xFFFFFFFF.
    always_ff @(posedge pattern_clk or negedge rst_n) begin
      if (!rst_n) begin
        pattern_inverse <= '0;
      end else begin
        pattern_inverse <= ~write_data;
      end
    end

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_word <= '0;
      end else begin
        late_word <= write_data[7:0];
      end
    end

    assign playout_delay[bundle] = playout_word;
    assign wait_limit[bundle] = wait_word;
    assign max_lead[bundle] = lead_word;
    assign pattern[bundle] = ~pattern_inverse;
    assign late_limit[bundle] = late_word;
  end

  // MEMBER CONTROL
  for (genvar member = 0; member < MEMBERS; member++) begin : g_member
    logic       member_clk;
    logic [4:0] control;   // bundle, tx_active, rx_active, enable

    pwb_clock_gate u_gate (
      .clk       (clk),
      .enable    (member_strobe[member]),
      .scan_en   (scan_en),
      .gated_clk (member_clk)
    );

    always_ff @(posedge member_clk or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= {write_data[5:4], write_data[2:0]};
      end
    end

    assign member_enable[member] = control[0];
    assign member_rx_active[member] = control[1];
    assign member_tx_active[member] = control[2];
    assign member_bundle[member] = control[4:3];
  end

  // STATUS BROADCAST
  // Status words live in their units, which answer two edges after this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_read <= 1'b0;
      status_address <= '0;
    end else begin
      status_read <= read_access;
      if (read_access) begin
        status_address <= reg_addr;
      end
    end
  end

  // READ STAGE 1: REGION SELECTS
  logic               stage1_valid;
  logic               global_select;
  logic [BUNDLES-1:0] bundle_select;
  logic [MEMBERS-1:0] member_select;
  logic [5:0]         read_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      global_select <= 1'b0;
      bundle_select <= '0;
      member_select <= '0;
      read_offset <= '0;
    end else begin
      stage1_valid <= reg_valid;
      global_select <= read_access && global_region;
      bundle_select <= {BUNDLES{read_access}} & bundle_hit;
      member_select <= {MEMBERS{read_access}} & member_hit;
      read_offset <= reg_addr[5:0];
    end
  end

  // WORD TABLES
  // Status and unmapped words stay zero here
  logic [63:0][31:0]                global_words;
  logic [BUNDLES-1:0][15:0][31:0]   bundle_words;
  logic [MEMBERS-1:0][7:0][31:0]    member_words;

  always_comb begin
    global_words = '0;
    global_words[GLOBAL_CAPS] = {8'd0, 8'(BANKS), 4'd0, 4'(BUNDLES), 8'(MEMBERS)};
    global_words[GLOBAL_ECMP_MASK][MEMBERS-1:0] = ecmp_mask;
    global_words['h21] = 32'h0000_0001;
    for (int word = 0; word < SEED_WORDS; word++) begin
      global_words[GLOBAL_HASH_SEED + word] = hash_seed[32*word +: 32];
    end
  end

  always_comb begin
    bundle_words = '0;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      bundle_words[bundle][BUNDLE_CTRL][0] = bundle_enable[bundle];
      bundle_words[bundle][BUNDLE_PLAYOUT_DELAY][19:0] = playout_delay[bundle];
      bundle_words[bundle][BUNDLE_WAIT_LIMIT][15:0] = wait_limit[bundle];
      bundle_words[bundle][BUNDLE_MAX_LEAD][15:0] = max_lead[bundle];
      bundle_words[bundle][BUNDLE_PATTERN] = pattern[bundle];
      bundle_words[bundle][BUNDLE_LATE_LIMIT][7:0] = late_limit[bundle];
    end
  end

  always_comb begin
    member_words = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      member_words[member][MEMBER_CTRL][0] = member_enable[member];
      member_words[member][MEMBER_CTRL][1] = member_rx_active[member];
      member_words[member][MEMBER_CTRL][2] = member_tx_active[member];
      member_words[member][MEMBER_CTRL][5:4] = member_bundle[member];
    end
  end

  // READ STAGE 2: SELECT WITHIN EACH REGION
  // Bundles and members are selected by their one-hot bit first and by word offset second,
  // which keeps the offset's fan-out to one word table per region.
  logic [15:0][31:0] bundle_table;
  logic [7:0][31:0]  member_table;
  logic              stage2_valid;
  logic [31:0]       global_read;
  logic [31:0]       bundle_read;
  logic [31:0]       member_read;

  always_comb begin
    bundle_table = '0;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      if (bundle_select[bundle]) begin
        bundle_table = bundle_table | bundle_words[bundle];
      end
    end
  end

  always_comb begin
    member_table = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (member_select[member]) begin
        member_table = member_table | member_words[member];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    global_read <= global_select ? global_words[read_offset] : '0;
    bundle_read <= bundle_table[read_offset[3:0]];
    member_read <= member_table[read_offset[2:0]];
  end

  // READ STAGE 3: CONFIGURATION MERGE
  logic        stage3_valid;
  logic [31:0] config_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    config_read <= global_read | bundle_read | member_read;
  end

  // READ STAGE 4: STATUS MERGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= config_read | status_data;
  end

endmodule
