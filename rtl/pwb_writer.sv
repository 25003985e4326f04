// Member writer: checks each received header, stores payload and reports slot events.
module pwb_writer #(
  parameter int MEMBERS = 24
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // PACKET RECEIVE
  input  logic [31:0]                       prx_data,
  input  logic                              prx_last,
  input  logic                              prx_valid,
  output logic                              prx_ready,

  // CONFIGURATION AND BUNDLE STATE
  input  logic [MEMBERS-1:0]                member_enable,
  input  logic [MEMBERS-1:0]                member_rx_active,
  input  logic [MEMBERS-1:0][1:0]           member_bundle,
  input  logic [MEMBERS-1:0]                flushing,
  input  logic [pwb_pkg::BUNDLES-1:0][15:0] expected,
  input  logic [pwb_pkg::BUNDLES-1:0]       playing,
  input  logic [pwb_pkg::BUNDLES-1:0]       expected_kept,
  input  logic [pwb_pkg::BUNDLES-1:0][11:0] kept_head,
  input  logic [pwb_pkg::BUNDLES-1:0][7:0]  late_limit,

  // RING STATE FROM THE TRACKERS
  input  logic [MEMBERS-1:0][3:0]           next_slot,
  input  logic [MEMBERS-1:0]                ring_full,

  // WRITE BUS
  output logic                              write_valid,
  output logic [3:0]                        write_bank,
  output logic [8:0]                        write_addr,
  output logic [31:0]                       write_data,

  // TRACKER EVENTS
  output logic                              header_event,
  output logic [4:0]                        header_member,
  output logic [15:0]                       header_lead,
  output logic                              header_measured,
  output logic                              header_far_rx,
  output logic                              reserve_event,
  output logic [4:0]                        reserve_member,
  output logic [11:0]                       reserve_seq,
  output logic                              rewind_event,
  output logic [4:0]                        rewind_member,
  output logic                              commit_event,
  output logic [4:0]                        commit_member,
  output logic [3:0]                        commit_slot,
  output logic                              drop_event,
  output logic [4:0]                        drop_member,
  output logic [1:0]                        drop_cause,

  // BUNDLE RESTARTS
  output logic [pwb_pkg::BUNDLES-1:0]       restart_request,

  // STATUS READ-BACK
  input  logic                              status_read,
  input  logic [9:0]                        status_address,
  output logic [31:0]                       status_data
);

  import pwb_pkg::*;

  localparam logic [1:0] CAUSE_LATE = 2'd0;
  localparam logic [1:0] CAUSE_FULL = 2'd1;
  localparam logic [1:0] CAUSE_LENGTH = 2'd2;

  localparam logic [9:0] WORD_RX_BAD_HEADERS = 10'h008;

  // Edges from the last word's check to commit_event, so that the commit leaves
  // after the falling edge on which the macro writes that word
  localparam int COMMIT_STAGES = 3;

  // PORT REGISTER
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prx_ready <= 1'b0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      prx_ready <= 1'b1;
      in_valid <= prx_valid && prx_ready;
      if (prx_valid && prx_ready) begin
        in_last <= prx_last;
        in_data <= prx_data;
      end
    end
  end

  // PACKET STATE
  logic        header_next;     // the next word starts a packet
  logic        packet_store;    // payload goes to a reserved slot
  logic [4:0]  packet_member;
  logic [1:0]  packet_bundle;
  logic [3:0]  packet_bank;
  logic        packet_half;     // member / 12
  logic [3:0]  packet_slot;
  logic [3:0]  packet_word;     // payload word index, 0 to 15

  logic is_header;
  logic is_payload;

  assign is_header = in_valid && header_next;
  assign is_payload = in_valid && !header_next;

  // HEADER FIELDS
  logic [15:0] seq;
  logic [4:0]  member;
  logic        far_rx;

  assign seq = in_data[HDR_SEQ_LSB +: 16];
  assign member = in_data[HDR_MEMBER_LSB +: 5];
  assign far_rx = in_data[HDR_FAR_RX];

  // MEMBER LOOKUP
  logic       member_known;
  logic       sel_enable;
  logic       sel_active;
  logic       sel_flushing;
  logic       sel_full;
  logic [1:0] sel_bundle;
  logic [3:0] sel_slot;

  always_comb begin
    member_known = 1'b0;
    sel_enable = 1'b0;
    sel_active = 1'b0;
    sel_flushing = 1'b0;
    sel_full = 1'b0;
    sel_bundle = '0;
    sel_slot = '0;
    for (int index = 0; index < MEMBERS; index++) begin
      if (member == 5'(index)) begin
        member_known = 1'b1;
        sel_enable = member_enable[index];
        sel_active = member_rx_active[index];
        sel_flushing = flushing[index];
        sel_full = ring_full[index];
        sel_bundle = member_bundle[index];
        sel_slot = next_slot[index];
      end
    end
  end

  // A length error on the previous packet sends its rewind in this cycle, one
  // edge before the tracker shows it, so the ring check corrects for it here.
  // The tracker hands the released slot out next, and packet_slot still names it.
  logic       rewind_pending;
  logic       check_full;
  logic [3:0] check_slot;

  assign rewind_pending = rewind_event && rewind_member == member;
  assign check_full = sel_full && !rewind_pending;
  assign check_slot = rewind_pending ? packet_slot : sel_slot;

  // LEAD AND LATE CHECK PER BUNDLE
  // E stays in force through the start-up that follows a resynchronization. A
  // fragment is late there only if it lies behind the head kept with E as well,
  // so that new fragments half the fragment space from E are not taken as late.
  logic [BUNDLES-1:0][15:0] bundle_lead;
  logic [BUNDLES-1:0][11:0] fragment_gap;
  logic [BUNDLES-1:0][11:0] head_gap;
  logic [BUNDLES-1:0]       late_check;
  logic [BUNDLES-1:0]       behind_head;
  logic [BUNDLES-1:0]       bundle_late;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle_check
    assign bundle_lead[bundle] = seq - expected[bundle];
    assign fragment_gap[bundle] = expected[bundle][15:4] - seq[15:4];
    assign head_gap[bundle] = kept_head[bundle] - seq[15:4];
    assign late_check[bundle] = playing[bundle] || expected_kept[bundle];
    assign behind_head[bundle] = playing[bundle] || (head_gap[bundle] != '0 && !head_gap[bundle][11]);
    assign bundle_late[bundle] = late_check[bundle] && behind_head[bundle]
                                 && fragment_gap[bundle] != '0 && !fragment_gap[bundle][11];
  end

  // LATE RUNS
  logic [BUNDLES-1:0][7:0] late_run;
  logic [8:0]              run_after;
  logic                    run_limit_hit;

  assign run_after = {1'b0, late_run[sel_bundle]} + 9'd1;
  assign run_limit_hit = late_limit[sel_bundle] != '0 && run_after >= {1'b0, late_limit[sel_bundle]};

  // HEADER DECISION
  logic header_accept;
  logic header_late;
  logic header_full;
  logic header_short;
  logic header_reserve;

  assign header_accept = is_header && member_known && sel_enable && !sel_flushing;
  assign header_late = header_accept && sel_active && bundle_late[sel_bundle];
  assign header_full = header_accept && sel_active && !header_late && check_full;
  assign header_short = header_accept && sel_active && !header_late && !check_full && in_last;
  assign header_reserve = header_accept && sel_active && !header_late && !check_full && !in_last;

  // PAYLOAD DECISION
  logic packet_flushed;
  logic payload_write;
  logic payload_commit;
  logic payload_error;

  always_comb begin
    packet_flushed = 1'b0;
    for (int index = 0; index < MEMBERS; index++) begin
      if (packet_member == 5'(index)) begin
        packet_flushed = flushing[index];
      end
    end
  end

  assign payload_write = is_payload && packet_store && !packet_flushed;
  assign payload_commit = payload_write && packet_word == 4'd15 && in_last;
  assign payload_error = payload_write && (packet_word == 4'd15) != in_last;

  // Bank and address half of the header's member
  logic [3:0] member_bank;
  logic       member_half;

  assign member_half = member >= 5'(BANKS);
  assign member_bank = member_half ? 4'(member - 5'(BANKS)) : member[3:0];

  // PACKET STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      packet_store <= 1'b0;
      packet_member <= '0;
      packet_bundle <= '0;
      packet_bank <= '0;
      packet_half <= 1'b0;
      packet_slot <= '0;
      packet_word <= '0;
    end else begin
      if (in_valid) begin
        header_next <= in_last;
      end

      if (is_header) begin
        packet_store <= header_reserve;
        packet_member <= member;
        packet_bundle <= sel_bundle;
        packet_bank <= member_bank;
        packet_half <= member_half;
        packet_slot <= check_slot;
        packet_word <= '0;
      end else if (is_payload) begin
        packet_word <= packet_word + 4'd1;
        // A flush aborts the packet and an error ends it: the rest is discarded
        if (packet_flushed || payload_error || in_last) begin
          packet_store <= 1'b0;
        end
      end else if (packet_flushed) begin
        // The abort must not wait for the next word, since prx may idle for the whole flush
        packet_store <= 1'b0;
      end
    end
  end

  // LATE RUN UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_run <= '0;
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (!late_check[bundle]) begin
          late_run[bundle] <= '0;
        end else if (header_late && sel_bundle == 2'(bundle)) begin
          if (run_limit_hit) begin
            late_run[bundle] <= '0;
          end else if (late_run[bundle] != 8'hff) begin
            late_run[bundle] <= late_run[bundle] + 8'd1;
          end
        end else if (payload_commit && packet_bundle == 2'(bundle)) begin
          late_run[bundle] <= '0;
        end
      end
    end
  end

  // WRITE BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= payload_write;
      // Hold the bus while idle to keep the channel registers quiet
      if (payload_write) begin
        write_bank <= packet_bank;
        write_addr <= {packet_half, packet_slot, packet_word};
        write_data <= in_data;
      end
    end
  end

  // HEADER, RESERVE, REWIND AND DROP EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_event <= 1'b0;
      header_member <= '0;
      header_lead <= '0;
      header_measured <= 1'b0;
      header_far_rx <= 1'b0;
      reserve_event <= 1'b0;
      reserve_member <= '0;
      reserve_seq <= '0;
      rewind_event <= 1'b0;
      rewind_member <= '0;
      drop_event <= 1'b0;
      drop_member <= '0;
      drop_cause <= '0;
      restart_request <= '0;
    end else begin
      header_event <= header_accept;
      reserve_event <= header_reserve;
      rewind_event <= payload_error;
      drop_event <= header_late || header_full || header_short || payload_error;
      restart_request <= '0;

      if (header_accept) begin
        header_member <= member;
        header_lead <= bundle_lead[sel_bundle];
        header_measured <= playing[sel_bundle];
        header_far_rx <= far_rx;
      end

      if (header_reserve) begin
        reserve_member <= member;
        reserve_seq <= seq[15:4];
      end

      if (payload_error) begin
        rewind_member <= packet_member;
      end

      if (header_late) begin
        drop_member <= member;
        drop_cause <= CAUSE_LATE;
        restart_request[sel_bundle] <= run_limit_hit;
      end else if (header_full) begin
        drop_member <= member;
        drop_cause <= CAUSE_FULL;
        restart_request[sel_bundle] <= 1'b1;
      end else if (header_short) begin
        drop_member <= member;
        drop_cause <= CAUSE_LENGTH;
      end else if (payload_error) begin
        drop_member <= packet_member;
        drop_cause <= CAUSE_LENGTH;
      end
    end
  end

  // COMMIT
  logic [COMMIT_STAGES-1:0]      commit_delay_valid;
  logic [COMMIT_STAGES-1:0][4:0] commit_delay_member;
  logic [COMMIT_STAGES-1:0][3:0] commit_delay_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_delay_valid <= '0;
      commit_delay_member <= '0;
      commit_delay_slot <= '0;
      commit_event <= 1'b0;
      commit_member <= '0;
      commit_slot <= '0;
    end else begin
      commit_delay_valid <= {commit_delay_valid[COMMIT_STAGES-2:0], payload_commit};
      commit_delay_member <= {commit_delay_member[COMMIT_STAGES-2:0], packet_member};
      commit_delay_slot <= {commit_delay_slot[COMMIT_STAGES-2:0], packet_slot};
      commit_event <= commit_delay_valid[COMMIT_STAGES-1];
      commit_member <= commit_delay_member[COMMIT_STAGES-1];
      commit_slot <= commit_delay_slot[COMMIT_STAGES-1];
    end
  end

  // BAD HEADER COUNT
  logic [31:0] rx_bad_headers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bad_headers <= '0;
    end else if (is_header && !header_accept) begin
      rx_bad_headers <= rx_bad_headers + 32'd1;
    end
  end

  // STATUS READ-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else if (status_read && status_address == WORD_RX_BAD_HEADERS) begin
      status_data <= rx_bad_headers;
    end else begin
      status_data <= '0;
    end
  end

endmodule
