// APB completer that passes each access to the core clock by request and acknowledge.
module pwb_apb (
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_async,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // the bridge acts on apb_psel in either phase
  input  logic [11:0] apb_paddr,        // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        acknowledge;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_hold;

  // CORE RESET FLAG
  // The synchronizer is cleared from the rst_n pin, so a core reset pulse shorter than a pclk
  // period is still seen. Its output falls at the pin's edge, so one more register hands the
  // flag to the bridge at a pclk edge, and every register below sees it change at the same edge.
  // The request alone also reads the synchronizer's output, so that no request rises after the
  // pin has fallen: the core may already be out of reset, and would take the rise as a new
  // access that the flag then refuses. Either value at an edge near the pin's fall is safe: a
  // request held back leaves the bridge idle, so the access is taken again at the next edge, and
  // a request raised before the pin fell is still high when the core leaves its reset, which
  // its edge detector does not take as a new access.
  logic core_ready_sync;
  logic core_ready;

  pwb_reset_sync u_core_ready (
    .clk         (apb_clk),
    .async_rst_n (core_rst_n_async),
    .test_mode   (test_mode),
    .rst_n       (core_ready_sync)
  );

  // Set by an APB reset, so that the first access after it is not refused for a core reset
  // that the flag has not yet seen. Such an access is refused one cycle later.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_ready <= 1'b1;
    end else begin
      core_ready <= core_ready_sync;
    end
  end

  // ACKNOWLEDGE TO PCLK
  // Resets high, so after an APB reset the acknowledge counts as low only once a live sample has
  // passed both stages. An acknowledge left from a request cut by the reset is then never taken
  // as the answer to the next one.
  logic acknowledge_sync;

  pwb_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS CAPTURE
  logic pending;
  logic accept;

  assign accept = apb_psel && !apb_pready && !request && !pending;

  // Held without reset: an APB reset must not change them while the core may be sampling them.
  always_ff @(posedge apb_clk) begin
    if (accept) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  // APB CONTROL
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      if (request) begin
        if (!core_ready) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= held_write ? '0 : read_hold;
        end
      end else if (pending) begin
        if (!core_ready) begin
          pending <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!acknowledge_sync) begin
          pending <= 1'b0;
          request <= core_ready_sync;
        end
      end else if (accept) begin
        if (!core_ready) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!acknowledge_sync) begin
          request <= core_ready_sync;
        end else begin
          pending <= 1'b1;
        end
      end
    end
  end

  // REQUEST TO CORE
  // The synchronizer and the edge detector reset high, so a request still held from before a
  // core reset is not taken until it has been seen low.
  logic request_sync;
  logic request_seen;
  logic request_rise;
  logic busy;

  pwb_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign request_rise = request_sync && !request_seen && !busy && !acknowledge;

  // CORE CONTROL
  // The acknowledge is raised only while the request is still high. After an APB reset a stale
  // acknowledge then falls well before the APB side samples it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
    end else begin
      request_seen <= request_sync;
      reg_valid <= request_rise;

      if (request_rise) begin
        busy <= 1'b1;
        reg_write <= held_write;
        reg_addr <= held_addr;
      end else if (busy && reg_done) begin
        busy <= 1'b0;
        acknowledge <= request_sync;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CORE DATA
  always_ff @(posedge clk) begin
    if (request_rise) begin
      reg_wdata <= held_wdata;
    end
    if (busy && reg_done) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
