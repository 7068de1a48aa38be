// ============================================================================
// wce_pkg.sv
// Shared widths, slot order and register map
// ============================================================================

package wce_pkg;

  // ---- Pipeline ------------------------------------------------------------
  // Advance cycles from the head issuing a tile to the tile interface. The
  // front end is built to it stage by stage, so no RTL reads the value.
  /* verilator lint_off UNUSEDPARAM */
  localparam int FRONT_LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */

  // ---- Tile interface ------------------------------------------------------
  localparam int SLOTS          = 16;
  localparam int TILE_BITS      = 10;
  localparam int TILE_DATA_BITS = SLOTS * TILE_BITS;

  // ---- Phase banks ---------------------------------------------------------
  // Bank index is {row parity, column parity}.
  localparam int BANKS          = 4;
  localparam int BANK_EE        = 0;
  localparam int BANK_EO        = 1;
  localparam int BANK_OE        = 2;
  localparam int BANK_OO        = 3;
  localparam int BANK_ADDR_BITS = 8;
  localparam int BANK_WORD_BITS = 64;
  localparam int WORD_BYTES     = 8;
  localparam int BEAT_BITS      = 128;

  // Destination of a bank read in the input window.
  localparam logic [1:0] READ_NEXT    = 2'd0;
  localparam logic [1:0] READ_FIRST   = 2'd1;
  localparam logic [1:0] READ_CURRENT = 2'd2;

  // ---- Input window --------------------------------------------------------
  // The window holds the four phase windows of a stride-2 tile. A stride-1
  // tile uses the top-left 2x2 of each.
  localparam int WINDOW_EE    = 0;
  localparam int WINDOW_EO    = 9;
  localparam int WINDOW_OE    = 15;
  localparam int WINDOW_OO    = 21;
  localparam int WINDOW_BYTES = 25;
  localparam int WINDOW_BITS  = 8 * WINDOW_BYTES;

  function automatic int window_columns(input int bank);
    return (bank % 2 == 0) ? 3 : 2;
  endfunction

  function automatic int window_rows(input int bank);
    return (bank < 2) ? 3 : 2;
  endfunction

  function automatic int window_byte(input int bank, input int row, input int column);
    int base;
    case (bank)
      BANK_EE: base = WINDOW_EE;
      BANK_EO: base = WINDOW_EO;
      BANK_OE: base = WINDOW_OE;
      default: base = WINDOW_OO;
    endcase
    return base + row * window_columns(bank) + column;
  endfunction

  // ---- Slot order ----------------------------------------------------------
  function automatic int slot_stride1(input int row, input int column);
    return 4 * row + column;
  endfunction

  function automatic int slot_pass_a_ee(input int row, input int column);
    return 3 * row + column;
  endfunction

  function automatic int slot_pass_a_eo(input int row, input int column);
    return 9 + 2 * row + column;
  endfunction

  localparam int SLOT_PASS_A_OO = 15;

  function automatic int slot_pass_b_oe(input int row, input int column);
    return 3 * row + column;
  endfunction

  // OO[0][0] is in pass A, so only the other three products map here.
  function automatic int slot_pass_b_oo(input int row, input int column);
    return 5 + 2 * row + column;
  endfunction

  localparam int SLOTS_PASS_B = 9;

  // ---- Copies of advance and core reset ------------------------------------
  localparam int COPY_FRONT     = 0;
  localparam int COPY_WINDOW    = 1;
  localparam int COPY_TRANSFORM = 2;
  localparam int COPY_RESULT    = 3;
  localparam int COPY_SLICE     = 4;

  // ---- Register map --------------------------------------------------------
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LAYER   = 8'h08;
  localparam logic [7:0] ADDR_SIZE    = 8'h0C;
  localparam logic [7:0] ADDR_BANDS   = 8'h10;
  localparam logic [7:0] ADDR_BIAS0   = 8'h14;
  localparam logic [7:0] ADDR_BIAS1   = 8'h18;
  localparam logic [7:0] ADDR_ID      = 8'h1C;

  localparam logic [15:0] ID_UPPER    = 16'h5743;
  localparam logic [7:0]  REVISION    = 8'h03;

  localparam logic [1:0] RESP_OKAY    = 2'b00;
  localparam logic [1:0] RESP_SLVERR  = 2'b10;

  // ---- Layer sizes ---------------------------------------------------------
  // Stride 1 needs 16*beats >= 2*tiles + 2, stride 2 needs
  // 16*beats >= 4*tiles + 1 and 3*beats <= 128. Both are written here on the
  // stored values, which are one less than the counts.
  function automatic logic sizes_legal(
    input logic       stride2,
    input logic [6:0] tiles_m1,
    input logic [5:0] beats_m1
  );
    logic [9:0] width_stride1;
    logic [9:0] width_stride2;
    width_stride1 = {1'b0, beats_m1, 3'b000} + 10'd6;
    width_stride2 = {2'b00, beats_m1, 2'b00} + 10'd2;
    if (stride2) begin
      return ({3'b000, tiles_m1} <= width_stride2) && (beats_m1 <= 6'd41);
    end
    return {3'b000, tiles_m1} <= width_stride1;
  endfunction

  // ==========================================================================
  // Back end
  // ==========================================================================

endpackage
