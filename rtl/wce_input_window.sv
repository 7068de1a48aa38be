// ============================================================================
// wce_input_window.sv
// Phase-bank word buffers and the tile window
// ============================================================================

module wce_input_window
  import wce_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             core_rst,
  input  logic                             advance,
  input  logic [BANKS*BANK_WORD_BITS-1:0]  bank_read_data,
  input  logic [BANKS-1:0]                 head_read,
  input  logic [2*BANKS-1:0]               head_read_kind,
  input  logic [2*BANKS-1:0]               head_read_stream,
  input  logic                             head_switch,
  input  logic                             head_shift,
  input  logic [2:0]                       head_pointer,
  input  logic                             head_window_load,
  input  logic                             head_tile_valid,
  input  logic                             head_tile_pass,
  input  logic                             head_band_first,
  input  logic [6:0]                       head_tile_index,
  input  logic                             head_ch_first,
  input  logic                             head_ch_last,
  input  logic                             head_layer_last,
  output logic [WINDOW_BITS-1:0]           window,
  output logic                             token_valid,
  output logic                             token_pass,
  output logic                             token_band_first,
  output logic [6:0]                       token_index,
  output logic                             token_ch_first,
  output logic                             token_ch_last,
  output logic                             token_layer_last
);

  logic                    stage_clk;
  logic                    window_clk;
  logic [BANKS-1:0]        read_q;
  logic [2*BANKS-1:0]      read_kind_q;
  logic [2*BANKS-1:0]      read_stream_q;
  logic                    switch_q;
  logic                    shift_q;
  logic [2:0]              pointer_q;
  logic                    window_load_q;
  logic                    tile_valid_q;
  logic                    tile_pass_q;
  logic                    band_first_q;
  logic [6:0]              tile_index_q;
  logic                    ch_first_q;
  logic                    ch_last_q;
  logic                    layer_last_q;
  logic [WINDOW_BITS-1:0]  window_d;

  // ---- Word stage ----------------------------------------------------------
  // Holds the head slot while its bank reads return.
  wce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      read_q        <= '0;
      switch_q      <= 1'b0;
      shift_q       <= 1'b0;
      window_load_q <= 1'b0;
      tile_valid_q  <= 1'b0;
    end else begin
      read_q        <= head_read;
      switch_q      <= head_switch;
      shift_q       <= head_shift;
      window_load_q <= head_window_load;
      tile_valid_q  <= head_tile_valid;
    end
    read_kind_q   <= head_read_kind;
    read_stream_q <= head_read_stream;
    pointer_q     <= head_pointer;
    tile_pass_q   <= head_tile_pass;
    band_first_q  <= head_band_first;
    tile_index_q  <= head_tile_index;
    ch_first_q    <= head_ch_first;
    ch_last_q     <= head_ch_last;
    layer_last_q  <= head_layer_last;
  end

  // ---- Word buffers --------------------------------------------------------
  // Each phase row of a bank keeps its current word and the next one. The
  // first word of the following band arrives before the band switch, so all
  // streams but the last one of a bank park it in a first-word register. The
  // last stream is read in the switch slot and loads its current word
  // straight from the bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int ROWS    = window_rows(bank);
    localparam int COLUMNS = window_columns(bank);

    logic [BANK_WORD_BITS-1:0] read_word;
    logic [1:0]                kind;
    logic [1:0]                stream;

    assign read_word = bank_read_data[BANK_WORD_BITS*bank +: BANK_WORD_BITS];
    assign kind      = read_kind_q[2*bank +: 2];
    assign stream    = read_stream_q[2*bank +: 2];

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic                      hit;
      logic                      next_clk;
      logic                      current_clk;
      logic [BANK_WORD_BITS-1:0] next_q;
      logic [BANK_WORD_BITS-1:0] current_q;
      logic [BANK_WORD_BITS-1:0] current_d;
      logic [71:0]               span;
      logic [8*COLUMNS-1:0]      shifted;

      assign hit = read_q[bank] & (stream == 2'(row));

      wce_clock_gate u_next_gate (
        .clk         (clk),
        .enable      ((advance & hit & (kind == READ_NEXT)) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
      );

      always_ff @(posedge next_clk) begin
        next_q <= read_word;
      end

      if (row < ROWS - 1) begin : g_first
        logic                      first_clk;
        logic [BANK_WORD_BITS-1:0] first_q;

        wce_clock_gate u_first_gate (
          .clk         (clk),
          .enable      ((advance & hit & (kind == READ_FIRST)) | core_rst),
          .test_enable (scan_en),
          .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
          first_q <= read_word;
        end

        // Row 1 of the even-row banks is the last stream at stride 1 only.
        if (row == 0) begin : g_parked
          assign current_d = switch_q ? first_q : next_q;
        end else begin : g_either
          assign current_d = switch_q ? ((hit & (kind == READ_CURRENT)) ? read_word : first_q) : next_q;
        end
      end else begin : g_direct
        assign current_d = switch_q ? read_word : next_q;
      end

      wce_clock_gate u_current_gate (
        .clk         (clk),
        .enable      ((advance & (switch_q | shift_q)) | core_rst),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
      );

      always_ff @(posedge current_clk) begin
        current_q <= current_d;
      end

      // ---- Column select ---------------------------------------------------
      assign span    = {next_q[7:0], current_q};
      assign shifted = (8*COLUMNS)'(span >> {pointer_q, 3'b000});

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        assign window_d[8*window_byte(bank, row, column) +: 8] = shifted[8*column +: 8];
      end
    end
  end

  // ---- Window register -----------------------------------------------------
  // At stride 2 the window is loaded on pass A and held for pass B.
  wce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((advance & window_load_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_d;
  end

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= tile_valid_q;
    end
    token_pass       <= tile_pass_q;
    token_band_first <= band_first_q;
    token_index      <= tile_index_q;
    token_ch_first   <= ch_first_q;
    token_ch_last    <= ch_last_q;
    token_layer_last <= layer_last_q;
  end

endmodule
