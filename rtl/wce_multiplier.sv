// ============================================================================
// wce_multiplier.sv
// Signed 10x12 multiplier with its product register
// ============================================================================

module wce_multiplier (
  input  logic               clk,
  input  logic signed [9:0]  tile_value,
  input  logic signed [11:0] weight,
  output logic signed [21:0] product
);

  // Both operands come straight from registers, and the multiplier fills the
  // cycle on its own.
  always_ff @(posedge clk) begin
    product <= tile_value * weight;
  end

endmodule
