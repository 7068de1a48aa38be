// ============================================================================
// wce_clamp_threshold.sv
// Smallest accumulator sum that the output clamp replaces
// ============================================================================

module wce_clamp_threshold (
  input  logic        clamp,
  input  logic        relu,
  input  logic [4:0]  shift,
  input  logic [7:0]  bound,
  output logic [32:0] threshold
);

  localparam logic [32:0] NEVER  = 33'h0_8000_0000;
  localparam logic [32:0] ALWAYS = 33'h1_8000_0000;

  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 of the shifted bound only matter at shifts 0 and 1, which take
  // their own values.
  logic signed [39:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [39:0] lowest;
  logic        [8:0]  bound_plus_one;
  logic               above_range;
  logic               below_range;

  // ---- Lowest clamped sum --------------------------------------------------
  // With m = bound + 1, the lowest sum that rounds to m or more is
  // (2m - 1) * 2^(shift-1), plus one where m is odd because a tie goes to the
  // even neighbour. 2m - 1 is {bound, 1}, and from shift 2 up the added one
  // only sets bit 0, which is zero. Shifts 0 and 1 would carry and are built
  // apart, without an adder wider than the bound.
  assign scaled         = 40'(signed'({bound, 1'b1})) <<< shift;
  assign bound_plus_one = {bound[7], bound} + 9'd1;

  always_comb begin
    case (shift)
      5'd0:    lowest = 40'(signed'(bound_plus_one));
      5'd1:    lowest = 40'(signed'({bound[7], bound[7:1], 1'b1, bound[0]}));
      default: lowest = {scaled[39], scaled[39:2], ~bound[0]};
    endcase
  end

  // ---- Saturation to the sum range -----------------------------------------
  assign above_range = ~lowest[39] & (|lowest[38:31]);
  assign below_range = lowest[39] & ~(&lowest[38:31]);

  // ---- Threshold -----------------------------------------------------------
  // CLAMP_MAX of 127 never clamps, and a negative bound under ReLU always
  // does, whatever the sum.
  always_comb begin
    if (~clamp || bound == 8'h7f) begin
      threshold = NEVER;
    end else if (relu && bound[7]) begin
      threshold = ALWAYS;
    end else if (above_range) begin
      threshold = NEVER;
    end else if (below_range) begin
      threshold = ALWAYS;
    end else begin
      threshold = lowest[32:0];
    end
  end

endmodule
