// Member tracker: slot ring, prefetch offers to the realigner, counters and measured delay.
module pwb_tracker #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flushing,

  // WRITER EVENTS
  input  logic        header_event,
  input  logic [4:0]  header_member,
  input  logic [15:0] header_lead,
  input  logic        header_measured,
  input  logic        header_far_rx,
  input  logic        reserve_event,
  input  logic [4:0]  reserve_member,
  input  logic [11:0] reserve_seq,
  input  logic        rewind_event,
  input  logic [4:0]  rewind_member,
  input  logic        commit_event,
  input  logic [4:0]  commit_member,
  input  logic [3:0]  commit_slot,
  input  logic        drop_event,
  input  logic [4:0]  drop_member,
  input  logic [1:0]  drop_cause,

  // RING STATE TO THE WRITER
  output logic [3:0]  next_slot,
  output logic        ring_full,

  // REALIGNER
  input  logic        consumed,
  output logic        prefetch_request,
  output logic [3:0]  prefetch_slot,
  output logic [11:0] prefetch_seq,
  input  logic        prefetch_grant,

  // REGISTERS
  input  logic        delay_clear,
  input  logic        status_read,
  input  logic [9:0]  status_address,
  output logic [31:0] status_data
);

  import pwb_pkg::*;

  localparam logic [4:0] SELF = 5'(INDEX);
  localparam logic [1:0] CREDITS = 2'd2;   // head and next descriptor in the pick

  // STATUS WORDS
  localparam logic [2:0] WORD_DELAY_LAST = 3'h1;
  localparam logic [2:0] WORD_DELAY_RANGE = 3'h2;
  localparam logic [2:0] WORD_COUNTS = 3'h3;
  localparam logic [2:0] WORD_DROPS = 3'h4;
  localparam logic [2:0] WORD_STATUS = 3'h5;

  // EVENT DECODE
  logic header_hit;
  logic drop_hit;
  logic reserve_hit;
  logic rewind_hit;
  logic commit_hit;
  logic consume_hit;
  logic grant_hit;

  logic [1:0] credits;

  assign header_hit = header_event && header_member == SELF;
  assign drop_hit = drop_event && drop_member == SELF;
  assign reserve_hit = reserve_event && reserve_member == SELF && !flushing;
  assign rewind_hit = rewind_event && rewind_member == SELF && !flushing;
  assign commit_hit = commit_event && commit_member == SELF && !flushing;
  assign grant_hit = prefetch_grant && prefetch_request;

  // A release with no slot outstanding is ignored, so a stray pulse cannot
  // underflow the ring
  assign consume_hit = consumed && credits != CREDITS && !flushing;

  // SLOT TABLE
  logic             table_clk;
  logic [15:0][11:0] slot_seq;
  logic [3:0]       write_pointer;

  pwb_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (reserve_hit),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_pointer == 4'(slot)) begin
        slot_seq[slot] <= reserve_seq;
      end
    end
  end

  // RING POINTERS AND ARRIVAL BITS
  logic [3:0]  offer_pointer;
  logic [3:0]  free_pointer;
  logic [4:0]  occupancy;
  logic [15:0] arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      offer_pointer <= '0;
      free_pointer <= '0;
      occupancy <= '0;
      arrived <= '0;
      credits <= CREDITS;
    end else if (flushing) begin
      write_pointer <= '0;
      offer_pointer <= '0;
      free_pointer <= '0;
      occupancy <= '0;
      arrived <= '0;
      credits <= CREDITS;
    end else begin
      write_pointer <= write_pointer + 4'(reserve_hit) - 4'(rewind_hit);
      occupancy <= occupancy + 5'(reserve_hit) - 5'(rewind_hit) - 5'(consume_hit);
      offer_pointer <= offer_pointer + 4'(grant_hit);
      free_pointer <= free_pointer + 4'(consume_hit);
      credits <= credits - 2'(grant_hit) + 2'(consume_hit);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (commit_hit && commit_slot == 4'(slot)) begin
          arrived[slot] <= 1'b1;
        end else if (consume_hit && free_pointer == 4'(slot)) begin
          arrived[slot] <= 1'b0;
        end
      end
    end
  end

  assign next_slot = write_pointer;
  assign ring_full = occupancy[4];

  // PREFETCH OFFER
  assign prefetch_request = arrived[offer_pointer] && credits != '0 && !flushing;
  assign prefetch_slot = offer_pointer;
  assign prefetch_seq = slot_seq[offer_pointer];

  // COUNTERS
  logic [15:0] fragment_count;
  logic [15:0] header_count;
  logic [7:0]  late_count;
  logic [7:0]  full_count;
  logic [7:0]  length_error_count;
  logic        far_rx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_count <= '0;
      header_count <= '0;
      late_count <= '0;
      full_count <= '0;
      length_error_count <= '0;
      far_rx <= 1'b0;
    end else begin
      if (commit_hit) begin
        fragment_count <= fragment_count + 16'd1;
      end
      if (header_hit) begin
        header_count <= header_count + 16'd1;
        far_rx <= header_far_rx;
      end
      if (drop_hit) begin
        case (drop_cause)
          2'd0: late_count <= late_count + 8'd1;
          2'd1: full_count <= full_count + 8'd1;
          2'd2: length_error_count <= length_error_count + 8'd1;
          default: ;
        endcase
      end
    end
  end

  // MEASURED DELAY
  logic [15:0] delay_last;
  logic        delay_valid;
  logic [15:0] delay_min;
  logic [15:0] delay_max;
  logic        measure;
  logic        lead_below;
  logic        lead_above;

  assign measure = header_hit && header_measured;
  assign lead_below = $signed(header_lead) < $signed(delay_min);
  assign lead_above = $signed(header_lead) > $signed(delay_max);

  // A clear in the same cycle as a measurement is applied first, so that
  // measurement opens the new range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_last <= '0;
      delay_valid <= 1'b0;
      delay_min <= '0;
      delay_max <= '0;
    end else if (measure) begin
      delay_last <= header_lead;
      delay_valid <= 1'b1;
      if (delay_clear || !delay_valid || lead_below) begin
        delay_min <= header_lead;
      end
      if (delay_clear || !delay_valid || lead_above) begin
        delay_max <= header_lead;
      end
    end else if (delay_clear) begin
      delay_valid <= 1'b0;
      delay_min <= '0;
      delay_max <= '0;
    end
  end

  // STATUS READ-BACK
  logic status_hit;

  assign status_hit = status_read && status_address[9:3] == {2'b01, SELF};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= '0;
      if (status_hit) begin
        case (status_address[2:0])
          WORD_DELAY_LAST: status_data <= {15'd0, delay_valid, delay_last};
          WORD_DELAY_RANGE: status_data <= {delay_max, delay_min};
          WORD_COUNTS: status_data <= {header_count, fragment_count};
          WORD_DROPS: status_data <= {8'd0, length_error_count, full_count, late_count};
          WORD_STATUS: status_data <= {22'd0, flushing, far_rx, 3'd0, occupancy};
          default: ;
        endcase
      end
    end
  end

endmodule
