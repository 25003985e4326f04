// Member tracker: slot bitmaps, the earliest committed fragment for the realigner, counters and measured delay.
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
  input  logic        taken,
  input  logic        consumed,
  output logic        offer_valid,
  output logic [3:0]  offer_slot,
  output logic [11:0] offer_fragment,
  output logic        offer_new,        // a sweep ended with a fragment found
  output logic        offer_held,       // a sweep after a take runs with a slot stored, offer low
  output logic        offer_alone,      // the offered slot is the only one stored and not held

  // REGISTERS
  input  logic        delay_clear,
  input  logic        status_read,
  input  logic [9:0]  status_address,
  output logic [31:0] status_data
);

  import pwb_pkg::*;

  localparam logic [4:0] SELF = 5'(INDEX);
  localparam int SWEEP_STEPS = SLOTS / 2;   // two slots a cycle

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
  logic take_hit;
  logic release_hit;

  logic       held_valid;   // the pick holds a slot as its head
  logic [3:0] held_slot;

  assign header_hit = header_event && header_member == SELF;
  assign drop_hit = drop_event && drop_member == SELF;
  assign reserve_hit = reserve_event && reserve_member == SELF && !flushing;
  assign rewind_hit = rewind_event && rewind_member == SELF && !flushing;
  assign commit_hit = commit_event && commit_member == SELF && !flushing;
  assign take_hit = taken && !flushing;

  // A release with no slot held is ignored, so a stray pulse cannot free a
  // slot that the pick never had
  assign release_hit = consumed && held_valid && !flushing;

  // SLOT TABLE
  // Each slot has its own clock gate, which saves a load select on each of its
  // twelve flops.
  logic [15:0][11:0] slot_seq;
  logic [3:0]        write_slot;      // free slot that the next reserve takes

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [11:0] fragment;

    pwb_clock_gate u_gate (
      .clk       (clk),
      .enable    (reserve_hit && write_slot == 4'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fragment <= reserve_seq;
    end

    assign slot_seq[slot] = fragment;
  end

  // SLOT BITMAPS
  logic [15:0] free;
  logic [15:0] committed;
  logic [3:0]  reserved_slot;     // last reserved, the one a rewind releases
  logic [4:0]  occupancy;
  logic [15:0] free_next;
  logic [3:0]  lowest_free;

  always_comb begin
    free_next = free;
    if (reserve_hit) begin
      free_next[write_slot] = 1'b0;
    end
    if (release_hit) begin
      free_next[held_slot] = 1'b1;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_next[slot]) begin
        lowest_free = 4'(slot);
      end
    end
  end

  // The writer checks a header against next_slot one cycle before its reserve
  // reaches this tracker, so the write slot moves only when a reserve takes it,
  // when a rewind gives back the slot that the writer then reuses, or while the
  // ring is full. A slot given back by a rewind stays clear in free and is
  // known as free only through write_slot, which saves a decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      committed <= '0;
      write_slot <= '0;
      reserved_slot <= '0;
      occupancy <= '0;
    end else if (flushing) begin
      free <= '1;
      committed <= '0;
      write_slot <= '0;
      reserved_slot <= '0;
      occupancy <= '0;
    end else begin
      free <= free_next;
      occupancy <= occupancy + 5'(reserve_hit) - 5'(rewind_hit) - 5'(release_hit);
      if (reserve_hit) begin
        reserved_slot <= write_slot;
      end
      if (rewind_hit) begin
        write_slot <= reserved_slot;
      end else if (reserve_hit || occupancy[4]) begin
        write_slot <= lowest_free;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (commit_hit && commit_slot == 4'(slot)) begin
          committed[slot] <= 1'b1;
        end else if (release_hit && held_slot == 4'(slot)) begin
          committed[slot] <= 1'b0;
        end
      end
    end
  end

  assign next_slot = write_slot;
  assign ring_full = occupancy[4];

  // HEAD HELD BY THE PICK
  // Taken and consumed arrive two cycles after the pick acted, and the pick
  // acts on its own copy of the offer, one cycle old. A take therefore names
  // the slot that was offered three cycles before it arrives.
  logic [2:0][3:0] shown_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_slot <= '0;
      held_valid <= 1'b0;
      held_slot <= '0;
    end else begin
      shown_slot <= {shown_slot[1:0], offer_slot};
      if (flushing) begin
        held_valid <= 1'b0;
      end else if (take_hit) begin
        held_valid <= 1'b1;
        held_slot <= shown_slot[2];
      end else if (release_hit) begin
        held_valid <= 1'b0;
      end
    end
  end

  // EARLIEST COMMITTED SLOT
  // A sweep reads two slots a cycle and keeps the earliest committed slot that
  // the pick does not hold. A take starts a fresh sweep, because the taken slot
  // is now held and a swapped-out head is back among the committed slots, and
  // the offer stays low until it ends. A commit starts a sweep that keeps the
  // offer, or one more after the sweep in progress. The end of every sweep that
  // finds a slot is an offer, which wakes a stalled bundle.
  logic                           sweep_active;
  logic                           sweep_fresh;
  logic                           sweep_again;
  logic [$clog2(SWEEP_STEPS)-1:0] sweep_step;
  logic                           sweep_last;
  logic                           best_valid;
  logic [3:0]                     slot_a;
  logic [3:0]                     slot_b;
  logic [11:0]                    fragment_a;
  logic [11:0]                    fragment_b;
  logic                           consider_a;
  logic                           consider_b;
  logic                           a_before_offer;
  logic                           b_before_offer;
  logic                           b_before_a;
  logic                           better_a;
  logic                           better_b;
  logic                           valid_a;
  logic [3:0]                     best_slot_a;
  logic [11:0]                    best_fragment_a;
  logic                           found_valid;
  logic [3:0]                     found_slot;
  logic [11:0]                    found_fragment;

  assign sweep_last = sweep_step == $bits(sweep_step)'(SWEEP_STEPS - 1);

  assign slot_a = {sweep_step, 1'b0};
  assign slot_b = {sweep_step, 1'b1};
  assign fragment_a = slot_seq[slot_a];
  assign fragment_b = slot_seq[slot_b];
  assign consider_a = sweep_active && committed[slot_a] && !(held_valid && held_slot == slot_a);
  assign consider_b = sweep_active && committed[slot_b] && !(held_valid && held_slot == slot_b);

  // Slot b is compared with both slot a and the offer at once, and the choice
  // of slot a selects the result, which keeps one compare off the sweep path
  assign a_before_offer = fragment_earlier(fragment_a, offer_fragment);
  assign b_before_offer = fragment_earlier(fragment_b, offer_fragment);
  assign b_before_a = fragment_earlier(fragment_b, fragment_a);

  assign better_a = consider_a && (!best_valid || a_before_offer);
  assign valid_a = best_valid || consider_a;
  assign best_slot_a = better_a ? slot_a : offer_slot;
  assign best_fragment_a = better_a ? fragment_a : offer_fragment;

  assign better_b = consider_b && (better_a ? b_before_a : (!best_valid || b_before_offer));
  assign found_valid = valid_a || consider_b;
  assign found_slot = better_b ? slot_b : best_slot_a;
  assign found_fragment = better_b ? fragment_b : best_fragment_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_fresh <= 1'b0;
      sweep_again <= 1'b0;
      sweep_step <= '0;
      best_valid <= 1'b0;
      offer_valid <= 1'b0;
      offer_new <= 1'b0;
    end else if (flushing || take_hit) begin
      sweep_active <= take_hit;
      sweep_fresh <= take_hit;
      sweep_again <= 1'b0;
      sweep_step <= '0;
      best_valid <= 1'b0;
      offer_valid <= 1'b0;
      offer_new <= 1'b0;
    end else begin
      best_valid <= found_valid;
      offer_valid <= found_valid && !(sweep_fresh && !sweep_last);
      offer_new <= sweep_active && sweep_last && found_valid;
      if (sweep_active) begin
        sweep_step <= sweep_step + 1'b1;
      end

      // A commit in the last step is missed by that sweep too
      if (!sweep_active) begin
        sweep_active <= commit_hit;
      end else if (sweep_last) begin
        sweep_active <= sweep_again || commit_hit;
        sweep_fresh <= 1'b0;
        sweep_again <= 1'b0;
      end else if (commit_hit) begin
        sweep_again <= 1'b1;
      end
    end
  end

  // A fresh sweep holds the pick's loss back only while the member stores a
  // committed slot that the pick does not hold. Without one the member cannot hold
  // the awaited word, and the end of the sweep finds nothing.
  // The offer is alone when no other committed slot stands beside it and the
  // held one, so that a head taken from it into an empty head or after a
  // consume leaves the member nothing else that could hold the awaited word.
  logic [15:0] held_mask;
  logic [15:0] offer_mask;

  assign held_mask = held_valid ? 16'(1) << held_slot : 16'(0);
  assign offer_mask = 16'(1) << offer_slot;
  assign offer_held = sweep_fresh && |(committed & ~held_mask);
  assign offer_alone = offer_valid && !(|(committed & ~held_mask & ~offer_mask));

  // Without a found slot the found fields equal the offer, so no enable is needed
  always_ff @(posedge clk) begin
    offer_slot <= found_slot;
    offer_fragment <= found_fragment;
  end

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
