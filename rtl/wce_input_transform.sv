// ============================================================================
// wce_input_transform.sv
// Input transform of both strides and the tile register
// ============================================================================

module wce_input_transform
  import wce_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_rst,
  input  logic                        advance,
  input  logic                        cfg_stride2,
  input  logic [WINDOW_BITS-1:0]      window,
  input  logic                        token_valid,
  input  logic                        token_pass,
  input  logic                        token_band_first,
  input  logic [6:0]                  token_index,
  input  logic                        token_ch_first,
  input  logic                        token_ch_last,
  input  logic                        token_layer_last,
  output logic                        tile_valid,
  output logic                        tile_pass,
  output logic                        tile_band_first,
  output logic [6:0]                  tile_index,
  output logic                        tile_ch_first,
  output logic                        tile_ch_last,
  output logic                        tile_layer_last,
  output logic [TILE_DATA_BITS-1:0]   tile_data
);

  logic                       tile_clk;
  logic [SLOTS*TILE_BITS-1:0] stride1;
  logic [SLOTS*TILE_BITS-1:0] pass_a;
  logic [SLOTS*TILE_BITS-1:0] pass_b;
  logic [SLOTS*TILE_BITS-1:0] tile_data_d;

  // ---- Stride 1 ------------------------------------------------------------
  // Pixel (r, c) of the 4x4 window is in bank {r%2, c%2}, phase row r/2 and
  // phase column c/2.
  logic [3:0][3:0][7:0] pixel;
  logic [3:0][3:0][8:0] row_sum;
  logic [3:0][3:0][9:0] value;

  for (genvar r = 0; r < 4; r++) begin : g_pixel_row
    for (genvar c = 0; c < 4; c++) begin : g_pixel
      assign pixel[r][c] = window[8*window_byte(2*(r%2) + (c%2), r/2, c/2) +: 8];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_rows
    assign row_sum[0][c] = {pixel[0][c][7], pixel[0][c]} - {pixel[2][c][7], pixel[2][c]};
    assign row_sum[1][c] = {pixel[1][c][7], pixel[1][c]} + {pixel[2][c][7], pixel[2][c]};
    assign row_sum[2][c] = {pixel[2][c][7], pixel[2][c]} - {pixel[1][c][7], pixel[1][c]};
    assign row_sum[3][c] = {pixel[1][c][7], pixel[1][c]} - {pixel[3][c][7], pixel[3][c]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_columns
    assign value[i][0] = {row_sum[i][0][8], row_sum[i][0]} - {row_sum[i][2][8], row_sum[i][2]};
    assign value[i][1] = {row_sum[i][1][8], row_sum[i][1]} + {row_sum[i][2][8], row_sum[i][2]};
    assign value[i][2] = {row_sum[i][2][8], row_sum[i][2]} - {row_sum[i][1][8], row_sum[i][1]};
    assign value[i][3] = {row_sum[i][1][8], row_sum[i][1]} - {row_sum[i][3][8], row_sum[i][3]};
    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign stride1[TILE_BITS*slot_stride1(i, j) +: TILE_BITS] = value[i][j];
    end
  end

  // ---- Stride 2 ------------------------------------------------------------
  // Each phase window is transformed by B2^T on both sides. A direction with
  // two taps has only outputs 0 and 1, and output 1 is the second input.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_phase
    localparam int ROWS    = window_rows(bank);
    localparam int COLUMNS = window_columns(bank);

    logic [ROWS-1:0][COLUMNS-1:0][7:0] phase;
    logic [ROWS-1:0][COLUMNS-1:0][8:0] half;
    logic [ROWS-1:0][COLUMNS-1:0][9:0] full;

    for (genvar r = 0; r < ROWS; r++) begin : g_phase_row
      for (genvar c = 0; c < COLUMNS; c++) begin : g_phase_pixel
        assign phase[r][c] = window[8*window_byte(bank, r, c) +: 8];
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_half
      assign half[0][c] = {phase[0][c][7], phase[0][c]} - {phase[1][c][7], phase[1][c]};
      assign half[1][c] = {phase[1][c][7], phase[1][c]};
      if (ROWS == 3) begin : g_third
        assign half[2][c] = {phase[2][c][7], phase[2][c]} - {phase[1][c][7], phase[1][c]};
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_full
      assign full[r][0] = {half[r][0][8], half[r][0]} - {half[r][1][8], half[r][1]};
      assign full[r][1] = {half[r][1][8], half[r][1]};
      if (COLUMNS == 3) begin : g_third
        assign full[r][2] = {half[r][2][8], half[r][2]} - {half[r][1][8], half[r][1]};
      end
    end

    // ---- Pass packing ------------------------------------------------------
    for (genvar r = 0; r < ROWS; r++) begin : g_pack_row
      for (genvar c = 0; c < COLUMNS; c++) begin : g_pack
        if (bank == BANK_EE) begin : g_ee
          assign pass_a[TILE_BITS*slot_pass_a_ee(r, c) +: TILE_BITS] = full[r][c];
        end else if (bank == BANK_EO) begin : g_eo
          assign pass_a[TILE_BITS*slot_pass_a_eo(r, c) +: TILE_BITS] = full[r][c];
        end else if (bank == BANK_OE) begin : g_oe
          assign pass_b[TILE_BITS*slot_pass_b_oe(r, c) +: TILE_BITS] = full[r][c];
        end else if (r + c == 0) begin : g_oo_a
          assign pass_a[TILE_BITS*SLOT_PASS_A_OO +: TILE_BITS] = full[r][c];
        end else begin : g_oo_b
          assign pass_b[TILE_BITS*slot_pass_b_oo(r, c) +: TILE_BITS] = full[r][c];
        end
      end
    end
  end

  assign pass_b[SLOTS*TILE_BITS-1:SLOTS_PASS_B*TILE_BITS] = '0;

  assign tile_data_d = ~cfg_stride2 ? stride1 : (token_pass ? pass_b : pass_a);

  // ---- Tile register -------------------------------------------------------
  wce_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (core_rst) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= token_valid;
    end
    tile_pass       <= token_pass;
    tile_band_first <= token_band_first;
    tile_index      <= token_index;
    tile_ch_first   <= token_ch_first;
    tile_ch_last    <= token_ch_last;
    tile_layer_last <= token_layer_last;
    tile_data       <= tile_data_d;
  end

endmodule
