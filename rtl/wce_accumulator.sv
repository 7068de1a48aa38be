// ============================================================================
// wce_accumulator.sv
// Partial-sum read-modify-write with forwarding
// ============================================================================

module wce_accumulator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,
  input  logic [31:0]  bias,
  input  logic         token_valid,
  input  logic [6:0]   token_index,
  input  logic         token_first,
  input  logic         token_last,
  input  logic         token_layer_last,
  input  logic [95:0]  result,
  output logic         sum_valid,
  output logic [6:0]   sum_index,
  output logic         sum_layer_last,
  output logic [127:0] sum_data
);

  logic         pipe_clk;
  logic         sum_clk;
  logic         read_enable;
  logic         fetch_valid;
  logic [6:0]   fetch_index;
  logic         fetch_first;
  logic         fetch_last;
  logic         fetch_layer_last;
  logic         fetch_forward;
  logic [127:0] read_data;
  logic [127:0] read_word;
  logic         add_valid;
  logic [6:0]   add_index;
  logic         add_first;
  logic         add_last;
  logic         add_layer_last;
  logic [31:0]  base      [4];
  logic [127:0] total;
  logic         write_enable;
  logic         stored_valid;
  logic [6:0]   stored_index;
  logic         stored_last;
  logic         stored_layer_last;

  // ---- Clock gates ---------------------------------------------------------
  wce_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  wce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((advance & add_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // ---- Partial-sum SRAMs ---------------------------------------------------
  // The read is made two cycles ahead of the add and its data is registered,
  // so the adder starts from a flop and not from the SRAM's clock-to-output.
  // The first input channel starts from the bias and reads nothing, and the
  // last one writes nothing.
  assign read_enable  = advance & token_valid & ~token_first;
  assign write_enable = advance & add_valid & ~add_last;

  wce_sram_2p_128x64 u_row0_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (token_index),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (add_index),
    .write_data    (total[63:0])
  );

  wce_sram_2p_128x64 u_row1_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (token_index),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (add_index),
    .write_data    (total[127:64])
  );

  // ---- Fetch and forwarding ------------------------------------------------
  // The tile at the adder writes at the edge of this read, and the SRAM then
  // returns the old word, so the fetch stage takes that tile's sum from the
  // sum register instead. The head never issues two accumulating tiles of one
  // address in adjacent slots, so the tile in the fetch stage needs no
  // forwarding.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      fetch_valid   <= 1'b0;
      fetch_forward <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      fetch_valid   <= token_valid;
      fetch_forward <= add_valid & (add_index == token_index);
      add_valid     <= fetch_valid;
    end
    fetch_index      <= token_index;
    fetch_first      <= token_first;
    fetch_last       <= token_last;
    fetch_layer_last <= token_layer_last;
    add_index        <= fetch_index;
    add_first        <= fetch_first;
    add_last         <= fetch_last;
    add_layer_last   <= fetch_layer_last;
  end

  always_ff @(posedge pipe_clk) begin
    read_word <= fetch_forward ? sum_data : read_data;
  end

  // ---- Add -----------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (add_first) begin
        base[k] = bias;
      end else begin
        base[k] = read_word[32*k +: 32];
      end
      total[32*k +: 32] = base[k] + 32'(signed'(result[24*k +: 24]));
    end
  end

  // ---- Sum register --------------------------------------------------------
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= add_valid;
    end
    stored_index      <= add_index;
    stored_last       <= add_last;
    stored_layer_last <= add_layer_last;
  end

  always_ff @(posedge sum_clk) begin
    sum_data <= total;
  end

  assign sum_valid      = stored_valid & stored_last;
  assign sum_index      = stored_index;
  assign sum_layer_last = sum_valid & stored_layer_last;

endmodule
