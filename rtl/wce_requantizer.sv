// ============================================================================
// wce_requantizer.sv
// Shift, round half to even, saturate and ReLU
// ============================================================================

module wce_requantizer (
  input  logic [31:0] sum,
  input  logic [4:0]  shift,
  input  logic        relu,
  output logic [7:0]  result
);

  logic signed [31:0] quotient;
  logic        [31:0] below_mask;
  logic        [31:0] guard_mask;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic               above_max;
  logic               below_min;
  logic        [7:0]  rounded;
  logic        [7:0]  saturated;

  // ---- Shift and rounding bits ---------------------------------------------
  assign quotient   = signed'(sum) >>> shift;
  assign below_mask = (32'd1 << shift) - 32'd1;
  assign guard_mask = below_mask & ~(below_mask >> 1);
  assign guard      = |(sum & guard_mask);
  assign sticky     = |(sum & (below_mask >> 1));
  assign round_up   = guard & (sticky | quotient[0]);

  // ---- Saturation ----------------------------------------------------------
  // The range test is made on the quotient before rounding. Only 127 can
  // round out of range, and that case is caught on the low byte.
  assign above_max = ~quotient[31] & (|quotient[30:7]);
  assign below_min = quotient[31] & ~(&quotient[30:7]);
  assign rounded   = quotient[7:0] + {7'd0, round_up};

  always_comb begin
    if (above_max) begin
      saturated = 8'h7f;
    end else if (below_min) begin
      saturated = 8'h80;
    end else if (quotient[7:0] == 8'h7f && round_up) begin
      saturated = 8'h7f;
    end else begin
      saturated = rounded;
    end
  end

  assign result = (relu && saturated[7]) ? 8'h00 : saturated;

endmodule
