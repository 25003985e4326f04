// Bad input for the reset check: the transmit FIFO with ptx_valid left out of the reset.
module pwb_tx_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [31:0] word_data,
  output logic        credit_return,
  output logic [31:0] ptx_data,
  output logic        ptx_last,
  output logic        ptx_valid,
  input  logic        ptx_ready
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // STORAGE
  // No full check: the striper holds one credit for every word in here.
  logic [DEPTH-1:0][32:0]  storage;
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    empty;
  logic                    load;
  logic                    taken;

  assign empty = write_pointer == read_pointer;
  assign taken = ptx_valid && ptx_ready;
  assign load = !empty && (!ptx_valid || ptx_ready);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      storage[write_pointer[POINTER_BITS-1:0]] <= {word_last, word_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // PTX PORT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      ptx_valid <= 1'b1;
    end else if (taken) begin
      ptx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptx_last <= 1'b0;
      ptx_data <= '0;
    end else begin
      if (load) begin
        {ptx_last, ptx_data} <= storage[read_pointer[POINTER_BITS-1:0]];
      end
    end
  end

  // CREDITS
  assign credit_return = taken;

endmodule
