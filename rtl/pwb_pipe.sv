// Register stages that carry a bus along a routing channel.
module pwb_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES:0][WIDTH-1:0] stage;

  assign stage[0] = data_in;

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[index+1] <= '0;
      end else begin
        stage[index+1] <= stage[index];
      end
    end
  end

  assign data_out = stage[STAGES];

endmodule
