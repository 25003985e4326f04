package pwb_tb_pkg;

  // SIZES
  localparam int BUNDLES = 4;
  localparam int FRAGMENT_WORDS = 16;
  localparam int SLOTS = 16;

  // GLOBAL REGISTERS
  localparam int R_CAPS           = 'h000;
  localparam int R_ECMP_MASK      = 'h004;
  localparam int R_FLUSH_STATUS   = 'h008;
  localparam int R_TX_BURSTS      = 'h010;
  localparam int R_TX_PADDED      = 'h014;
  localparam int R_TX_CUT         = 'h018;
  localparam int R_TX_DROPPED     = 'h01C;
  localparam int R_RX_BAD_HEADERS = 'h020;
  localparam int R_HASH_SEED      = 'h040;

  // BUNDLE REGISTERS
  localparam int B_CTRL          = 'h00;
  localparam int B_PLAYOUT_DELAY = 'h04;
  localparam int B_WAIT_LIMIT    = 'h08;
  localparam int B_MAX_LEAD      = 'h0C;
  localparam int B_PATTERN       = 'h10;
  localparam int B_LATE_LIMIT    = 'h14;
  localparam int B_RX_STATE      = 'h18;
  localparam int B_TX_SEQ        = 'h1C;
  localparam int B_PLAYED        = 'h20;
  localparam int B_LOST          = 'h24;
  localparam int B_RESTARTS      = 'h28;

  // MEMBER REGISTERS
  localparam int M_CTRL        = 'h00;
  localparam int M_DELAY_LAST  = 'h04;
  localparam int M_DELAY_RANGE = 'h08;
  localparam int M_COUNTS      = 'h0C;
  localparam int M_DROPS       = 'h10;
  localparam int M_STATUS      = 'h14;

  // FRAGMENT STATES AT THE FAR END
  localparam byte ST_UNSENT  = 0;
  localparam byte ST_SENT    = 1;
  localparam byte ST_DROPPED = 2;
  localparam byte ST_MAYLOSE = 3;

  // STALL RULE
  localparam bit WRITE_ENDS_STALL = 0;   // register writes end every stall (metal revision 1)

  function automatic logic [11:0] bundle_reg(int b, int offset);
    return 12'('h100 + 'h40 * b + offset);
  endfunction

  function automatic logic [11:0] member_reg(int m, int offset);
    return 12'('h400 + 'h20 * m + offset);
  endfunction

  function automatic logic [31:0] member_mask(int count);
    return count >= 32 ? 32'hFFFF_FFFF : (32'h1 << count) - 32'h1;
  endfunction

  // Payload words carry their bundle and sequence number. Bits 12:8 are all
  // ones, so a payload word taken as a header names member 31 and is refused.
  function automatic logic [5:0] payload_check(int b, logic [15:0] seq);
    return seq[5:0] ^ seq[11:6] ^ {seq[15:12], 2'(b)} ^ 6'h15;
  endfunction

  function automatic logic [31:0] payload_word(int b, logic [15:0] seq);
    return {seq, 3'b101, 5'h1F, 2'(b), payload_check(b, seq)};
  endfunction

  function automatic logic [31:0] bundle_pattern(int b, int variant);
    return {8'hC3, 8'(8'h5A + variant), 8'h00, 8'(8'hE0 + b)};
  endfunction

  function automatic logic [31:0] header_word(logic [15:0] seq, bit far_rx, int member, logic [9:0] junk);
    return {seq, far_rx, junk[9:8], 5'(member), junk[7:0]};
  endfunction

  // Circuit words carry bundle, burst and position.
  function automatic logic [31:0] tdm_word(int b, int burst, int index);
    return {4'h6, 2'(b), 10'(burst), 8'h1E, 8'(index)};
  endfunction

  function automatic logic signed [15:0] serial_diff(logic [15:0] later, logic [15:0] earlier);
    return $signed(later - earlier);
  endfunction

  // FLOW HASH MODEL
  function automatic logic [31:0] toeplitz(logic [319:0] key, logic [351:0] seed);
    logic [31:0] hash;
    hash = '0;
    for (int j = 0; j < 320; j++)
      if (key[j])
        hash ^= seed[j + 1 +: 32];
    return hash;
  endfunction

  function automatic void flow_result(input logic [319:0] key, input logic [351:0] seed, input logic [31:0] mask,
                                      output logic [19:0] label, output logic [4:0] member, output bit none);
    logic [31:0] hash;
    int          count;
    int          rank;
    int          seen;
    hash = toeplitz(key, seed);
    label = hash[19:0] < 20'd16 ? hash[19:0] + 20'd16 : hash[19:0];
    count = $countones(mask);
    member = '0;
    none = count == 0;
    if (count != 0) begin
      rank = int'((longint'(hash[31:16]) * count) >> 16);
      seen = 0;
      for (int m = 0; m < 32; m++)
        if (mask[m]) begin
          if (seen == rank)
            member = 5'(m);
          seen++;
        end
    end
  endfunction

endpackage
