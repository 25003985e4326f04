// Channel select, replacement pattern and east-edge output register of the playout.
module pwb_playout
  import pwb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     read_valid,
  input  logic [1:0]               read_bundle,
  input  logic                     read_lost,
  input  logic [1:0][31:0]         channel_data,   // ends of the chains along channels B and D
  input  logic [BUNDLES-1:0][31:0] pattern,
  output logic [31:0]              tdm_out_data,
  output logic [1:0]               tdm_out_bundle,
  output logic                     tdm_out_lost,
  output logic                     tdm_out_valid
);

  // TAG AT THE MACRO ADDRESS EDGE
  logic       address_valid;
  logic [1:0] address_bundle;
  logic       address_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_bundle <= '0;
      address_lost <= 1'b0;
    end else begin
      address_valid <= read_valid;
      address_bundle <= read_bundle;
      address_lost <= read_lost;
    end
  end

  // TAG AT THE CAPTURE EDGE
  // Each bank flags its own read, so only the pattern select is decoded here.
  logic               capture_valid;
  logic [BUNDLES-1:0] pattern_select;
  logic [1:0]         capture_bundle;
  logic               capture_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      pattern_select <= '0;
      capture_bundle <= '0;
      capture_lost <= 1'b0;
    end else begin
      capture_valid <= address_valid;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        pattern_select[bundle] <= address_valid && address_lost && address_bundle == 2'(bundle);
      end
      capture_bundle <= address_bundle;
      capture_lost <= address_lost;
    end
  end

  // WORD SELECT
  logic [31:0] selected_data;

  always_comb begin
    selected_data = channel_data[0] | channel_data[1];
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      selected_data = selected_data | ({32{pattern_select[bundle]}} & pattern[bundle]);
    end
  end

  // EAST-EDGE OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdm_out_valid <= 1'b0;
      tdm_out_data <= '0;
      tdm_out_bundle <= '0;
      tdm_out_lost <= 1'b0;
    end else begin
      tdm_out_valid <= capture_valid;
      if (capture_valid) begin
        tdm_out_data <= selected_data;
        tdm_out_bundle <= capture_bundle;
        tdm_out_lost <= capture_lost;
      end
    end
  end

endmodule
