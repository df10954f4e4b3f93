// =============================================================================
// sf_station.sv : register stage placed along a bus
// =============================================================================

module sf_station #(
  parameter int LANES = 1,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic [LANES-1:0] out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data follows the bus every cycle and is qualified by the valids
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
