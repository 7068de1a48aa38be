// ============================================================================
// wce_result_port.sv
// Requantizers, output clamp and result register
// ============================================================================

module wce_result_port #(
  parameter int OUT_CHANNELS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_rst,
  input  logic                        advance,
  input  logic                        res_ready_q,
  input  logic                        cfg_relu,
  input  logic [4:0]                  cfg_shift,
  input  logic [7:0]                  cfg_clamp_max,
  input  logic [32:0]                 cfg_clamp_threshold,
  input  logic                        sum_valid,
  input  logic                        sum_layer_last,
  input  logic [OUT_CHANNELS*128-1:0] sum_data,
  output logic [63:0]                 res_data,
  output logic                        res_valid,
  output logic                        layer_last_out
);

  localparam int LANES = 4 * OUT_CHANNELS;

  logic        output_clk;
  logic [63:0] beat;
  logic [63:0] clamped;
  logic        out_valid_q;
  logic        out_last_q;

  wce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ---- Requantization ------------------------------------------------------
  // Byte 4o+2i+j of a beat is output channel o, tile row i, tile column j,
  // which is the order of the 32-bit sums in sum_data.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    if (lane < 4 * OUT_CHANNELS) begin : g_used
      wce_requantizer u_requantizer (
        .sum    (sum_data[32*lane +: 32]),
        .shift  (cfg_shift),
        .relu   (cfg_relu),
        .result (beat[8*lane +: 8])
      );
    end else begin : g_unused
      assign beat[8*lane +: 8] = 8'h00;
    end
  end

  // ---- Output clamp --------------------------------------------------------
  wce_output_clamp #(
    .LANES (LANES)
  ) u_output_clamp (
    .sum       (sum_data),
    .threshold (cfg_clamp_threshold),
    .bound     (cfg_clamp_max),
    .value     (beat[8*LANES-1:0]),
    .result    (clamped[8*LANES-1:0])
  );

  if (LANES < 8) begin : g_clamp_unused
    assign clamped[63:8*LANES] = beat[63:8*LANES];
  end

  // ---- Output register -----------------------------------------------------
  always_ff @(posedge output_clk) begin
    if (core_rst) begin
      res_data   <= '0;
      out_last_q <= 1'b0;
    end else begin
      res_data   <= clamped;
      out_last_q <= sum_layer_last;
    end
  end

  // The valid bit runs on the free clock, because a beat can leave while the
  // pipeline is stalled and must then not be sent again.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= sum_valid;
    end else if (res_ready_q) begin
      out_valid_q <= 1'b0;
    end
  end

  assign res_valid      = out_valid_q & res_ready_q;
  assign layer_last_out = res_valid & out_last_q;

endmodule
