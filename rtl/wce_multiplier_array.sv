// ============================================================================
// wce_multiplier_array.sv
// Sixteen multiplier slots of one output channel
// ============================================================================

module wce_multiplier_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,
  input  logic [159:0] tile_data,
  input  logic         tile_pass,
  input  logic         tile_swap,
  input  logic         load_valid,
  input  logic [191:0] load_pass_a,
  input  logic [39:0]  load_pass_b,
  output logic [351:0] products
);

  import wce_pkg::*;

  localparam int PASS_B_VALUES = 4;

  logic       pipe_clk;
  logic       active_clk;
  logic       shadow_clk;
  logic [9:0] shadow_b [PASS_B_VALUES];
  logic [9:0] active_b [PASS_B_VALUES];

  // Pass B holds a one-tap direction of every phase, so its nine slots carry
  // only four values: the three OE columns and the OO tap.
  function automatic int pass_b_value(input int slot);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_pass_b_oe(i, j) == slot) begin
          return j;
        end
      end
    end
    return 3;
  endfunction

  // ---- Clock gates ---------------------------------------------------------
  wce_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  wce_clock_gate u_active_gate (
    .clk         (clk),
    .enable      ((advance & tile_swap) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  wce_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      ((advance & load_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // ---- Pass B weights ------------------------------------------------------
  // They are stored without the factor of 4 of the phase kernels.
  always_ff @(posedge shadow_clk) begin
    for (int k = 0; k < PASS_B_VALUES; k++) begin
      shadow_b[k] <= load_pass_b[10*k +: 10];
    end
  end

  always_ff @(posedge active_clk) begin
    for (int k = 0; k < PASS_B_VALUES; k++) begin
      active_b[k] <= shadow_b[k];
    end
  end

  // ---- Slots ---------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        [11:0] shadow_a;
    logic        [11:0] active_a;
    logic        [11:0] next_a;
    logic        [11:0] next_b;
    logic signed [9:0]  tile_value;
    logic signed [11:0] weight;

    always_ff @(posedge shadow_clk) begin
      shadow_a <= load_pass_a[12*slot +: 12];
    end

    always_ff @(posedge active_clk) begin
      active_a <= shadow_a;
    end

    // The first tile of a band takes its weight from the shadow, because the
    // active register only receives the shadow at this same edge.
    assign next_a = tile_swap ? shadow_a : active_a;

    // A band starts on pass A, so pass B always finds its weights active.
    if (slot < SLOTS_PASS_B) begin : g_pass_b
      localparam int VALUE = pass_b_value(slot);

      assign next_b = {active_b[VALUE], 2'b00};
    end else begin : g_no_pass_b
      assign next_b = '0;
    end

    // operands
    always_ff @(posedge pipe_clk) begin
      tile_value <= tile_data[10*slot +: 10];
      weight     <= tile_pass ? next_b : next_a;
    end

    wce_multiplier u_multiplier (
      .clk        (pipe_clk),
      .tile_value (tile_value),
      .weight     (weight),
      .product    (products[22*slot +: 22])
    );
  end

endmodule
