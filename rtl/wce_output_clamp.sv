// ============================================================================
// wce_output_clamp.sv
// Upper clamp select on the requantized lanes
// ============================================================================

module wce_output_clamp #(
  parameter int LANES = 8
) (
  input  logic [32*LANES-1:0] sum,
  input  logic [32:0]         threshold,
  input  logic [7:0]          bound,
  input  logic [8*LANES-1:0]  value,
  output logic [8*LANES-1:0]  result
);

  // The compare sees the raw sum, so it runs beside the requantizer and only
  // the select follows saturation.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lane_sum;
    logic        hit;

    assign lane_sum = sum[32*lane +: 32];
    assign hit      = signed'({lane_sum[31], lane_sum}) >= signed'(threshold);

    assign result[8*lane +: 8] = hit ? bound : value[8*lane +: 8];
  end

endmodule
