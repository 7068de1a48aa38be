// ============================================================================
// wce_channel_slice.sv
// One output channel from weights to final sums
// ============================================================================

module wce_channel_slice #(
  // The slices are identical. CHANNEL only tells the instances apart.
  /* verilator lint_off UNUSEDPARAM */
  parameter int CHANNEL = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,
  input  logic         cfg_stride2,
  input  logic [31:0]  cfg_bias,
  input  logic         wreq_valid,
  input  logic [7:0]   wreq_channel,
  input  logic         tile_valid,
  input  logic         tile_pass,
  input  logic         tile_band_first,
  input  logic [6:0]   tile_index,
  input  logic         tile_ch_first,
  input  logic         tile_ch_last,
  input  logic         tile_layer_last,
  input  logic [159:0] tile_data,
  input  logic         wload_we,
  input  logic [7:0]   wload_addr,
  input  logic [127:0] wload_data,
  output logic         sum_valid,
  output logic [6:0]   sum_index,
  output logic         sum_layer_last,
  output logic [127:0] sum_data
);

  logic         control_clk;
  logic         request_valid;
  logic [7:0]   request_channel;
  logic         kernel_valid;
  logic         load_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only taps 0 to 8 are read back. The rest of the word is stored unused.
  logic [127:0] weight_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [191:0] load_pass_a;
  logic [39:0]  load_pass_b;
  logic         tile_swap;
  logic         tile_accumulate;
  logic         operand_valid;
  logic         operand_pass;
  logic         operand_accumulate;
  logic [6:0]   operand_index;
  logic         operand_first;
  logic         operand_last;
  logic         operand_layer_last;
  logic         product_valid;
  logic         product_pass;
  logic         product_accumulate;
  logic [6:0]   product_index;
  logic         product_first;
  logic         product_last;
  logic         product_layer_last;
  logic [351:0] products;
  logic [95:0]  result;

  wce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ---- Weight read pipeline ------------------------------------------------
  // Request, SRAM read and row step take the three advance cycles of the
  // front end, so the shadows load at the edge that takes the tile issued
  // with the request into the slots.
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      kernel_valid  <= 1'b0;
      load_valid    <= 1'b0;
    end else begin
      request_valid <= wreq_valid;
      kernel_valid  <= request_valid;
      load_valid    <= kernel_valid;
    end
    request_channel <= wreq_channel;
  end

  // The loader writes only outside a layer, when no request is in flight.
  wce_sram_1p_256x128 u_weight_sram (
    .clk        (clk),
    .enable     (wload_we | (advance & request_valid)),
    .write      (wload_we),
    .address    (wload_we ? wload_addr : request_channel),
    .write_data (wload_data),
    .read_data  (weight_word)
  );

  wce_weight_transform u_weight_transform (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst),
    .advance      (advance),
    .stride2      (cfg_stride2),
    .kernel_valid (kernel_valid),
    .kernel       (weight_word[71:0]),
    .load_pass_a  (load_pass_a),
    .load_pass_b  (load_pass_b)
  );

  // ---- Tile pipeline -------------------------------------------------------
  // At stride 2 only pass B reaches the accumulator, after the merge.
  assign tile_swap       = tile_valid & tile_band_first;
  assign tile_accumulate = tile_valid & (~cfg_stride2 | tile_pass);

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      operand_valid      <= 1'b0;
      operand_accumulate <= 1'b0;
      product_valid      <= 1'b0;
      product_accumulate <= 1'b0;
    end else begin
      operand_valid      <= tile_valid;
      operand_accumulate <= tile_accumulate;
      product_valid      <= operand_valid;
      product_accumulate <= operand_accumulate;
    end
    operand_pass       <= tile_pass;
    operand_index      <= tile_index;
    operand_first      <= tile_ch_first;
    operand_last       <= tile_ch_last;
    operand_layer_last <= tile_layer_last;
    product_pass       <= operand_pass;
    product_index      <= operand_index;
    product_first      <= operand_first;
    product_last       <= operand_last;
    product_layer_last <= operand_layer_last;
  end

  wce_multiplier_array u_multiplier_array (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .advance     (advance),
    .tile_data   (tile_data),
    .tile_pass   (tile_pass),
    .tile_swap   (tile_swap),
    .load_valid  (load_valid),
    .load_pass_a (load_pass_a),
    .load_pass_b (load_pass_b),
    .products    (products)
  );

  wce_inverse_transform u_inverse_transform (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .advance       (advance),
    .stride2       (cfg_stride2),
    .product_valid (product_valid),
    .product_pass  (product_pass),
    .products      (products),
    .result        (result)
  );

  wce_accumulator u_accumulator (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .advance          (advance),
    .bias             (cfg_bias),
    .token_valid      (product_accumulate),
    .token_index      (product_index),
    .token_first      (product_first),
    .token_last       (product_last),
    .token_layer_last (product_layer_last),
    .result           (result),
    .sum_valid        (sum_valid),
    .sum_index        (sum_index),
    .sum_layer_last   (sum_layer_last),
    .sum_data         (sum_data)
  );

endmodule
