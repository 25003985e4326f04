// Striper that cuts framer bursts into fragments across each bundle's members.
module pwb_striper
  import pwb_pkg::*;
#(
  parameter int MEMBERS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              tdm_in_data,
  input  logic [1:0]               tdm_in_bundle,
  input  logic                     tdm_in_last,
  input  logic                     tdm_in_valid,
  output logic                     tdm_in_ready,
  input  logic [MEMBERS-1:0]       member_enable,
  input  logic [MEMBERS-1:0]       member_tx_active,
  input  logic [MEMBERS-1:0]       member_rx_active,
  input  logic [MEMBERS-1:0][1:0]  member_bundle,
  input  logic [BUNDLES-1:0][31:0] pattern,
  output logic                     word_valid,
  output logic                     word_last,
  output logic [31:0]              word_data,
  input  logic                     credit_return,
  input  logic                     status_read,
  input  logic [9:0]               status_address,
  output logic [31:0]              status_data
);

  localparam int CREDITS = 32;   // transmit FIFO depth

  // STATUS WORDS
  localparam logic [5:0] WORD_TX_BURSTS = 6'h04;
  localparam logic [5:0] WORD_TX_PADDED = 6'h05;
  localparam logic [5:0] WORD_TX_CUT = 6'h06;
  localparam logic [5:0] WORD_TX_DROPPED = 6'h07;
  localparam logic [3:0] WORD_TX_SEQ = 4'h7;

  typedef enum logic [1:0] {
    MODE_START,
    MODE_SEND,
    MODE_PAD,
    MODE_SKIP
  } mode_t;

  // INPUT BUFFER
  // Two entries let tdm_in_ready come straight from a register. It is high
  // whenever an entry will be free at the next edge, except in the cycle
  // after a burst's first word, which is the header's bubble.
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic [1:0][31:0] buffer_data;
  logic [1:0][1:0]  buffer_bundle;
  logic [1:0]       buffer_last;
  logic             accept;
  logic             burst_first;
  logic             pop;
  logic             head_valid;
  logic [31:0]      head_data;
  logic [1:0]       head_bundle;
  logic             head_last;

  assign accept = tdm_in_valid && tdm_in_ready;
  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer_data[0];
  assign head_bundle = buffer_bundle[0];
  assign head_last = buffer_last[0];

  always_comb begin
    buffer_count_next = buffer_count;
    if (accept && !pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (!accept && pop) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      burst_first <= 1'b1;
      tdm_in_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (accept) begin
        burst_first <= tdm_in_last;
      end
      tdm_in_ready <= buffer_count_next != 2'd2 && !(accept && burst_first);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (buffer_count == 2'd0 || pop)) begin
      buffer_data[0] <= tdm_in_data;
      buffer_bundle[0] <= tdm_in_bundle;
      buffer_last[0] <= tdm_in_last;
    end else if (pop && buffer_count == 2'd2) begin
      buffer_data[0] <= buffer_data[1];
      buffer_bundle[0] <= buffer_bundle[1];
      buffer_last[0] <= buffer_last[1];
    end
    if (accept && buffer_count == 2'd1 && !pop) begin
      buffer_data[1] <= tdm_in_data;
      buffer_bundle[1] <= tdm_in_bundle;
      buffer_last[1] <= tdm_in_last;
    end
  end

  // MEMBER STATE
  // Registered here because the configuration registers sit across the die.
  logic [BUNDLES-1:0][MEMBERS-1:0] eligible;
  logic [MEMBERS-1:0]              receive_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
      receive_state <= '0;
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        for (int member = 0; member < MEMBERS; member++) begin
          eligible[bundle][member] <= member_enable[member] && member_tx_active[member]
                                      && member_bundle[member] == 2'(bundle);
        end
      end
      receive_state <= member_enable & member_rx_active;
    end
  end

  // ROTATION
  // The next member of each bundle is registered one cycle after its search
  // start moves. A bundle's next header comes at least 17 cycles after its
  // last one, so the registered member is always current.
  logic [BUNDLES-1:0][4:0] search_start;
  logic [BUNDLES-1:0]      has_member;
  logic [BUNDLES-1:0][4:0] next_member;
  logic [BUNDLES-1:0]      next_receive_state;
  logic [BUNDLES-1:0][4:0] rotation_member;
  logic [BUNDLES-1:0]      rotation_receive_state;

  always_comb begin
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      logic [MEMBERS-1:0] above;
      logic [MEMBERS-1:0] candidates;
      logic [MEMBERS-1:0] first;

      for (int member = 0; member < MEMBERS; member++) begin
        above[member] = eligible[bundle][member] && 5'(member) >= search_start[bundle];
      end
      candidates = (above != '0) ? above : eligible[bundle];

      for (int member = 0; member < MEMBERS; member++) begin
        first[member] = candidates[member] && (candidates & MEMBERS'((64'd1 << member) - 64'd1)) == '0;
      end

      rotation_member[bundle] = '0;
      for (int member = 0; member < MEMBERS; member++) begin
        rotation_member[bundle] = rotation_member[bundle] | ({5{first[member]}} & 5'(member));
      end
      rotation_receive_state[bundle] = (first & receive_state) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_member <= '0;
      next_member <= '0;
      next_receive_state <= '0;
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        has_member[bundle] <= eligible[bundle] != '0;
      end
      next_member <= rotation_member;
      next_receive_state <= rotation_receive_state;
    end
  end

  // HEADER
  logic [BUNDLES-1:0][15:0] tx_seq;
  logic [31:0]              header;

  always_comb begin
    header = '0;
    header[31:HDR_SEQ_LSB] = tx_seq[head_bundle];
    header[HDR_FAR_RX] = next_receive_state[head_bundle];
    header[HDR_MEMBER_LSB +: 5] = next_member[head_bundle];
  end

  // PACKET SEQUENCE
  mode_t       mode;
  mode_t       mode_next;
  logic [3:0]  word_index;
  logic [1:0]  packet_bundle;
  logic [5:0]  credits;           // words the transmit FIFO can still take
  logic        credit_available;
  logic        emit;
  logic        emit_last;
  logic [31:0] emit_data;
  logic        start_packet;
  logic        finish_packet;
  logic        padded;
  logic        cut;
  logic        dropped;

  assign credit_available = credits != 6'd0;

  always_comb begin
    mode_next = mode;
    pop = 1'b0;
    emit = 1'b0;
    emit_last = 1'b0;
    emit_data = head_data;
    start_packet = 1'b0;
    finish_packet = 1'b0;
    padded = 1'b0;
    cut = 1'b0;
    dropped = 1'b0;

    case (mode)
      MODE_START: begin
        emit_data = header;
        if (head_valid && !has_member[head_bundle]) begin
          pop = 1'b1;
          dropped = 1'b1;
          mode_next = head_last ? MODE_START : MODE_SKIP;
        end else if (head_valid && credit_available) begin
          emit = 1'b1;
          start_packet = 1'b1;
          mode_next = MODE_SEND;
        end
      end

      MODE_SEND: begin
        if (head_valid && credit_available) begin
          pop = 1'b1;
          emit = 1'b1;
          if (word_index == 4'd15) begin
            emit_last = 1'b1;
            finish_packet = 1'b1;
            cut = !head_last;
            mode_next = head_last ? MODE_START : MODE_SKIP;
          end else if (head_last) begin
            padded = 1'b1;
            mode_next = MODE_PAD;
          end
        end
      end

      MODE_PAD: begin
        emit_data = pattern[packet_bundle];
        if (credit_available) begin
          emit = 1'b1;
          if (word_index == 4'd15) begin
            emit_last = 1'b1;
            finish_packet = 1'b1;
            mode_next = MODE_START;
          end
        end
      end

      MODE_SKIP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            mode_next = MODE_START;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_START;
      word_index <= '0;
      packet_bundle <= '0;
      search_start <= '0;
      credits <= 6'(CREDITS);
    end else begin
      mode <= mode_next;
      if (start_packet) begin
        word_index <= '0;
        packet_bundle <= head_bundle;
        search_start[head_bundle] <= next_member[head_bundle] + 5'd1;
      end else if (emit) begin
        word_index <= word_index + 4'd1;
      end
      credits <= credits - 6'(emit) + 6'(credit_return);
    end
  end

  // WORD OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= emit;
      word_last <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= emit_data;
    end
  end

  // COUNTERS
  logic [31:0] tx_bursts;
  logic [31:0] tx_padded;
  logic [31:0] tx_cut;
  logic [31:0] tx_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_seq <= '0;
      tx_bursts <= '0;
      tx_padded <= '0;
      tx_cut <= '0;
      tx_dropped <= '0;
    end else begin
      if (finish_packet) begin
        tx_seq[packet_bundle] <= tx_seq[packet_bundle] + 16'(FRAGMENT_WORDS);
        tx_bursts <= tx_bursts + 32'd1;
      end
      if (padded) begin
        tx_padded <= tx_padded + 32'd1;
      end
      if (cut) begin
        tx_cut <= tx_cut + 32'd1;
      end
      if (dropped) begin
        tx_dropped <= tx_dropped + 32'd1;
      end
    end
  end

  // STATUS READ-BACK
  logic global_hit;
  logic bundle_hit;

  assign global_hit = status_read && status_address[9:6] == 4'b0000;
  assign bundle_hit = status_read && status_address[9:6] == 4'b0001
                      && status_address[3:0] == WORD_TX_SEQ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= '0;
      if (global_hit) begin
        case (status_address[5:0])
          WORD_TX_BURSTS: status_data <= tx_bursts;
          WORD_TX_PADDED: status_data <= tx_padded;
          WORD_TX_CUT: status_data <= tx_cut;
          WORD_TX_DROPPED: status_data <= tx_dropped;
          default: ;
        endcase
      end
      if (bundle_hit) begin
        status_data <= {16'd0, tx_seq[status_address[5:4]]};
      end
    end
  end

endmodule
