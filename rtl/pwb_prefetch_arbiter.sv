// Round-robin arbiter that shares one registered prefetch bus among a group of trackers.
module pwb_prefetch_arbiter #(
  parameter int FIRST = 0,
  parameter int COUNT = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // TRACKERS
  input  logic [COUNT-1:0]       request,
  input  logic [COUNT-1:0][3:0]  slot,
  input  logic [COUNT-1:0][11:0] seq,
  output logic [COUNT-1:0]       grant,

  // PREFETCH BUS
  output logic                   bus_valid,
  output logic [4:0]             bus_member,
  output logic [3:0]             bus_slot,
  output logic [11:0]            bus_seq
);

  localparam int POSITION_BITS = (COUNT > 1) ? $clog2(COUNT) : 1;

  // ROUND-ROBIN CHOICE
  // The positions above the last grant are kept as a mask, so the choice is a
  // priority pick on the requests alone.
  logic [COUNT-1:0] above_last;
  logic [COUNT-1:0] upper_request;
  logic [COUNT-1:0] upper_first;
  logic [COUNT-1:0] lowest_first;
  logic             any_request;
  logic             any_upper;

  assign upper_request = request & above_last;
  assign any_request = |request;
  assign any_upper = |upper_request;

  always_comb begin
    logic upper_seen;
    logic lowest_seen;
    upper_seen = 1'b0;
    lowest_seen = 1'b0;
    for (int position = 0; position < COUNT; position++) begin
      upper_first[position] = upper_request[position] && !upper_seen;
      lowest_first[position] = request[position] && !lowest_seen;
      upper_seen = upper_seen || upper_request[position];
      lowest_seen = lowest_seen || request[position];
    end
  end

  assign grant = any_upper ? upper_first : lowest_first;

  // Grant position and the mask for the next choice
  logic [POSITION_BITS-1:0] winner;
  logic [COUNT-1:0]         above_winner;

  always_comb begin
    logic below;
    winner = '0;
    below = 1'b0;
    for (int position = 0; position < COUNT; position++) begin
      if (grant[position]) begin
        winner = winner | POSITION_BITS'(position);
      end
      above_winner[position] = below;
      below = below || grant[position];
    end
  end

  // BUS SELECT
  logic [3:0]  granted_slot;
  logic [11:0] granted_seq;

  always_comb begin
    granted_slot = '0;
    granted_seq = '0;
    for (int position = 0; position < COUNT; position++) begin
      granted_slot = granted_slot | (slot[position] & {4{grant[position]}});
      granted_seq = granted_seq | (seq[position] & {12{grant[position]}});
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
      bus_valid <= 1'b0;
      bus_member <= '0;
      bus_slot <= '0;
      bus_seq <= '0;
    end else begin
      bus_valid <= any_request;
      if (any_request) begin
        above_last <= above_winner;
        bus_member <= 5'(FIRST) + 5'(winner);
        bus_slot <= granted_slot;
        bus_seq <= granted_seq;
      end
    end
  end

endmodule
