// One member-buffer bank and its read-data capture register.
module pwb_bank #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [3:0]  write_bank,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [3:0]  read_bank,
  input  logic [8:0]  read_addr,
  input  logic        read_lost,
  output logic [31:0] read_data
);

  logic        write_enable;
  logic        read_enable;
  logic        read_pending;
  logic [31:0] macro_data;

  // BANK DECODE
  assign write_enable = write_valid && write_bank == 4'(INDEX);
  assign read_enable = read_valid && !read_lost && read_bank == 4'(INDEX);

  // MACRO
  pwb_sram u_sram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data)
  );

  // CAPTURE
  // The macro's output is valid only until the next rising edge, so it is
  // captured beside the bank in the cycle after the read and held otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
