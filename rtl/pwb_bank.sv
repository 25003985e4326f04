// One member-buffer bank, its read-data capture register and its link of the read select chain.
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
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  logic        write_enable;
  logic        read_enable;
  logic        read_pending;
  logic        read_mine;
  logic [31:0] macro_data;
  logic [31:0] read_data;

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
      read_mine <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_mine <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // READ SELECT CHAIN
  // Kept as a net in every bank, because synthesis would otherwise rebuild the whole chain as
  // one tree at the playout and pull every capture register's wires along the read channel.
  (* keep *) logic [31:0] chain_link;

  assign chain_link = chain_in | ({32{read_mine}} & read_data);
  assign chain_out = chain_link;

endmodule
