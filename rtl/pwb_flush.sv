// Flush timers for member rings and bundles.
module pwb_flush
  import pwb_pkg::*;
#(
  parameter int MEMBERS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [MEMBERS-1:0]      member_changed,
  input  logic [MEMBERS-1:0][1:0] member_bundle,
  input  logic [BUNDLES-1:0]      bundle_enable,
  input  logic [BUNDLES-1:0]      restart_request,
  output logic [MEMBERS-1:0]      flushing,
  output logic [BUNDLES-1:0]      bundle_flushing,
  input  logic                    status_read,
  input  logic [9:0]              status_address,
  output logic [31:0]             status_data
);

  localparam logic [9:0] WORD_FLUSH_STATUS = 10'h002;

  localparam int FLUSH_CYCLES = 32;
  localparam int COUNT_BITS = $clog2(FLUSH_CYCLES);
  localparam int TIMERS = MEMBERS + BUNDLES;

  // BUNDLE EVENTS
  logic [BUNDLES-1:0] enable_seen;
  logic [BUNDLES-1:0] bundle_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= bundle_enable;
    end
  end

  assign bundle_start = restart_request | (enable_seen & ~bundle_enable);

  // MEMBER EVENTS
  logic [MEMBERS-1:0] member_start;

  for (genvar member = 0; member < MEMBERS; member++) begin : g_member_start
    assign member_start[member] = member_changed[member] | bundle_start[member_bundle[member]];
  end

  // TIMERS
  logic [TIMERS-1:0]                 timer_start;
  logic [TIMERS-1:0]                 timer_active;
  logic [TIMERS-1:0][COUNT_BITS-1:0] timer_count;

  assign timer_start = {bundle_start, member_start};

  for (genvar timer = 0; timer < TIMERS; timer++) begin : g_timer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_active[timer] <= 1'b0;
        timer_count[timer] <= '0;
      end else if (timer_start[timer]) begin
        timer_active[timer] <= 1'b1;
        timer_count[timer] <= '0;
      end else if (timer_active[timer]) begin
        timer_active[timer] <= timer_count[timer] != COUNT_BITS'(FLUSH_CYCLES - 1);
        timer_count[timer] <= timer_count[timer] + 1'b1;
      end
    end
  end

  assign {bundle_flushing, flushing} = timer_active;

  // STATUS READ-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else if (status_read && status_address == WORD_FLUSH_STATUS) begin
      status_data <= 32'(flushing);
    end else begin
      status_data <= '0;
    end
  end

endmodule
