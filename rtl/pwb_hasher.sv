// Flow hasher giving an MPLS flow label and an ECMP member for each flow key.
module pwb_hasher
  import pwb_pkg::*;
#(
  parameter int MEMBERS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [SEED_BITS-1:0] hash_seed,
  input  logic [MEMBERS-1:0]   ecmp_mask,
  input  logic [KEY_BITS-1:0]  fkey_data,
  input  logic                 fkey_valid,
  output logic                 fkey_ready,
  output logic [19:0]          fres_label,
  output logic [4:0]           fres_member,
  output logic                 fres_none,
  output logic                 fres_valid,
  input  logic                 fres_ready
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = KEY_BITS / GROUPS;
  localparam int BLOCK = 8;              // mask bits counted together
  localparam int BLOCKS = (MEMBERS + BLOCK - 1) / BLOCK;
  localparam int DEPTH = 6;              // with the port register, covers the 7-cycle credit loop
  localparam int CREDITS = DEPTH + 1;
  localparam int MEMBER_BITS = $clog2(MEMBERS);
  localparam int RESULT_BITS = 21 + MEMBER_BITS;

  logic accept;

  assign accept = fkey_valid && fkey_ready;

  // STAGE 1: KEY REGISTER
  logic                key_valid;
  logic                key_clk;
  logic [KEY_BITS-1:0] key;

  pwb_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= fkey_data;
  end

  // STAGE 2: PARTIAL XOR TREES
  logic                    partial_valid;
  logic                    partial_clk;
  logic [GROUPS-1:0][31:0] partial;
  logic [GROUPS-1:0][31:0] partial_next;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        partial_next[group][bit_index] = ^(key[group*GROUP_BITS +: GROUP_BITS]
                                           & hash_seed[group*GROUP_BITS + bit_index + 1 +: GROUP_BITS]);
      end
    end
  end

  pwb_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // STAGE 3: HASH AND LABEL
  logic        hash_valid;
  logic        hash_clk;
  logic [31:0] hash;
  logic [19:0] hash_label;
  logic [15:0] hash_high;

  always_comb begin
    hash = '0;
    for (int group = 0; group < GROUPS; group++) begin
      hash = hash ^ partial[group];
    end
  end

  pwb_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  // Labels 0 to 15 are reserved, and adding 16 to them only sets bit 4
  always_ff @(posedge hash_clk) begin
    hash_label <= {hash[19:5], hash[4] | (hash[19:5] == '0), hash[3:0]};
    hash_high <= hash[31:16];
  end

  // MASK PIPELINE
  // The mask is derived over three registers. The member count is used one
  // cycle before the ranks, so its copy is one register younger and every key
  // sees a single mask value.
  localparam int COUNT_BITS = $clog2(MEMBERS + 1);

  logic [MEMBERS-1:0]     mask_first;
  logic [MEMBERS-1:0]     mask_second;
  logic [MEMBERS-1:0]     mask_third;
  logic [BLOCKS-1:0][4:0] block_total;
  logic [BLOCKS-1:1][4:0] block_base_third;
  logic [COUNT_BITS-1:0]  member_count;
  logic [COUNT_BITS-1:0]  member_count_next;

  always_ff @(posedge clk) begin
    mask_first <= ecmp_mask;
    mask_second <= mask_first;
    mask_third <= mask_second;
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int FIRST = block * BLOCK;
    localparam int SIZE = (MEMBERS - FIRST < BLOCK) ? MEMBERS - FIRST : BLOCK;
    localparam int TOTAL_BITS = $clog2(SIZE + 1);

    logic [TOTAL_BITS-1:0] total;
    logic [TOTAL_BITS-1:0] total_next;

    always_comb begin
      total_next = '0;
      for (int member = FIRST; member < FIRST + SIZE; member++) begin
        total_next = total_next + TOTAL_BITS'(ecmp_mask[member]);
      end
    end

    always_ff @(posedge clk) begin
      total <= total_next;
    end

    assign block_total[block] = 5'(total);

    if (block > 0) begin : g_base
      localparam int BASE_BITS = $clog2(FIRST + 1);

      logic [BASE_BITS-1:0] base;
      logic [BASE_BITS-1:0] base_next;
      logic [BASE_BITS-1:0] base_third;

      always_comb begin
        base_next = '0;
        for (int lower = 0; lower < block; lower++) begin
          base_next = base_next + BASE_BITS'(block_total[lower]);
        end
      end

      always_ff @(posedge clk) begin
        base <= base_next;
        base_third <= base;
      end

      assign block_base_third[block] = 5'(base_third);
    end
  end

  always_comb begin
    member_count_next = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      member_count_next = member_count_next + COUNT_BITS'(block_total[block]);
    end
  end

  always_ff @(posedge clk) begin
    member_count <= member_count_next;
  end

  // STAGE 4: MEMBER RANK
  logic                  rank_valid;
  logic                  rank_clk;
  logic [COUNT_BITS-1:0] rank_next;
  logic [15:0]           unused_fraction;
  logic [COUNT_BITS-1:0] rank;
  logic [4:0]            rank_value;
  logic [19:0]           rank_label;
  logic                  rank_none;

  assign {rank_next, unused_fraction} = hash_high * member_count;
  assign rank_value = 5'(rank);

  pwb_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (hash_valid),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank <= rank_next;
    rank_label <= hash_label;
    rank_none <= member_count == '0;
  end

  // STAGE 5: RANK SELECT
  // A member matches when its rank within its block plus the block's base
  // equals the rank. The sum is compared without a carry chain: a + b == k
  // exactly when a ^ b ^ k equals the carries (a & b) | ((a | b) & ~k)
  // shifted up by one.
  logic [MEMBERS-1:0]     match;
  logic [MEMBER_BITS-1:0] member_index;

  for (genvar member = 0; member < MEMBERS; member++) begin : g_match
    localparam int FIRST = (member / BLOCK) * BLOCK;

    logic [4:0] local_value;
    logic [4:0] base_value;
    logic [3:0] carries;

    if (member == FIRST) begin : g_first
      assign local_value = '0;
    end else begin : g_local
      localparam int LOCAL_BITS = $clog2(member - FIRST + 1);

      logic [LOCAL_BITS-1:0] local_rank;
      logic [LOCAL_BITS-1:0] local_rank_next;

      always_comb begin
        local_rank_next = '0;
        for (int lower = FIRST; lower < member; lower++) begin
          local_rank_next = local_rank_next + LOCAL_BITS'(mask_second[lower]);
        end
      end

      always_ff @(posedge clk) begin
        local_rank <= local_rank_next;
      end

      assign local_value = 5'(local_rank);
    end

    if (member < BLOCK) begin : g_base_zero
      assign base_value = '0;
    end else begin : g_base
      assign base_value = block_base_third[member / BLOCK];
    end

    assign carries = (local_value[3:0] & base_value[3:0]) | ((local_value[3:0] | base_value[3:0]) & ~rank_value[3:0]);
    assign match[member] = mask_third[member] && (local_value ^ base_value ^ rank_value) == {carries, 1'b0};
  end

  always_comb begin
    member_index = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      member_index = member_index | ({MEMBER_BITS{match[member]}} & MEMBER_BITS'(member));
    end
  end

  // RESULT FIFO
  // Pointers are one-hot, so they drive the entry clock gates and the read
  // select without a decoder.
  logic [DEPTH-1:0][RESULT_BITS-1:0] result;
  logic [DEPTH-1:0]                  result_clk;
  logic [DEPTH-1:0]                  write_select;
  logic [DEPTH-1:0]                  read_select;
  logic [2:0]                        result_count;
  logic [RESULT_BITS-1:0]            head_result;
  logic                              load;
  logic                              taken;

  assign taken = fres_valid && fres_ready;
  assign load = result_count != '0 && (!fres_valid || fres_ready);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_result
    logic [RESULT_BITS-1:0] entry_result;

    pwb_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (rank_valid && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (result_clk[entry])
    );

    always_ff @(posedge result_clk[entry]) begin
      entry_result <= {rank_label, member_index, rank_none};
    end

    assign result[entry] = entry_result;
  end

  always_comb begin
    head_result = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_result = head_result | ({RESULT_BITS{read_select[entry]}} & result[entry]);
    end
  end

  // VALIDS AND POINTERS
  logic [2:0] credits;
  logic [2:0] credits_next;

  assign credits_next = credits - 3'(accept) + 3'(taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      partial_valid <= 1'b0;
      hash_valid <= 1'b0;
      rank_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      result_count <= '0;
      credits <= 3'(CREDITS);
      fkey_ready <= 1'b0;
    end else begin
      key_valid <= accept;
      partial_valid <= key_valid;
      hash_valid <= partial_valid;
      rank_valid <= hash_valid;
      if (rank_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      result_count <= result_count + 3'(rank_valid) - 3'(load);
      credits <= credits_next;
      fkey_ready <= credits_next != '0;
    end
  end

  // RESULT PORT REGISTER
  logic [MEMBER_BITS-1:0] result_member;

  assign fres_member = 5'(result_member);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fres_valid <= 1'b0;
      fres_label <= '0;
      result_member <= '0;
      fres_none <= 1'b0;
    end else begin
      if (load) begin
        fres_valid <= 1'b1;
        {fres_label, result_member, fres_none} <= head_result;
      end else if (taken) begin
        fres_valid <= 1'b0;
      end
    end
  end

endmodule
