// ============================================================================
// wce_inverse_transform.sv
// Pass merge and output transform, divided by 4
// ============================================================================

module wce_inverse_transform (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,
  input  logic         stride2,
  input  logic         product_valid,
  input  logic         product_pass,
  input  logic [351:0] products,
  output logic [95:0]  result
);

  import wce_pkg::*;

  logic               merge_clk;
  logic               result_clk;
  logic signed [23:0] product    [SLOTS];
  logic signed [23:0] operand_a  [9];
  logic signed [23:0] operand_b  [9];
  logic signed [23:0] operand_c  [9];
  logic signed [23:0] operand_d  [9];
  logic signed [23:0] merge      [9];
  logic signed [25:0] wide       [9];
  logic signed [25:0] column_a   [4];
  logic signed [25:0] column_b   [4];
  logic signed [25:0] column_c   [4];
  logic signed [25:0] column_d   [4];
  logic signed [25:0] output_sum [4];

  // ---- Clock gates ---------------------------------------------------------
  // The merge registers load only with a tile, so that the pass A sums of a
  // stride-2 tile wait through bubbles for its pass B.
  wce_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((advance & product_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  wce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance | core_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---- Products ------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      product[k] = 24'(signed'(products[22*k +: 22]));
    end
  end

  // ---- Row step and pass merge ---------------------------------------------
  // Stride 1: register 4i+j holds row i of A^T P, and row 1 subtracts through
  // inverted operands and a constant 2.
  // Stride 2: register 3i+j holds the merged M[i][j]. Pass A writes EE, EO and
  // OO[0][0]. Pass B adds OE and the other three OO products to it.
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      operand_a[n] = '0;
      operand_b[n] = '0;
      operand_c[n] = '0;
      operand_d[n] = '0;
    end

    if (stride2) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (product_pass) begin
            operand_a[3*i + j] = merge[3*i + j];
          end else begin
            operand_a[3*i + j] = product[slot_pass_a_ee(i, j)];
          end
          if (product_pass && i < 2) begin
            operand_b[3*i + j] = product[slot_pass_b_oe(i, j)];
          end
          if (!product_pass && j < 2) begin
            operand_b[3*i + j] = product[slot_pass_a_eo(i, j)];
          end
          if (product_pass && i < 2 && j < 2 && i + j > 0) begin
            operand_c[3*i + j] = product[slot_pass_b_oo(i, j)];
          end
        end
      end
      if (!product_pass) begin
        operand_c[0] = product[SLOT_PASS_A_OO];
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        operand_a[j]     = product[slot_stride1(0, j)];
        operand_b[j]     = product[slot_stride1(1, j)];
        operand_c[j]     = product[slot_stride1(2, j)];
        operand_a[4 + j] = product[slot_stride1(1, j)];
        operand_b[4 + j] = ~product[slot_stride1(2, j)];
        operand_c[4 + j] = ~product[slot_stride1(3, j)];
        operand_d[4 + j] = 24'sd2;
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int n = 0; n < 9; n++) begin
      merge[n] <= operand_a[n] + operand_b[n] + operand_c[n] + operand_d[n];
    end
  end

  // ---- Column step ---------------------------------------------------------
  // Stride 1 sums A^T P A from the rows above. Stride 2 sums each 2x2 block of
  // M, which is A2^T M A2.
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      wide[n] = 26'(merge[n]);
    end

    column_a[0] = wide[0];
    column_b[0] = wide[1];
    column_c[0] = stride2 ? wide[3] : wide[2];
    column_d[0] = stride2 ? wide[4] : 26'sd0;

    column_a[1] = wide[1];
    column_b[1] = stride2 ? wide[2] : ~wide[2];
    column_c[1] = stride2 ? wide[4] : ~wide[3];
    column_d[1] = stride2 ? wide[5] : 26'sd2;

    column_a[2] = wide[4];
    column_b[2] = wide[6];
    column_c[2] = stride2 ? wide[3] : wide[5];
    column_d[2] = stride2 ? wide[7] : 26'sd0;

    column_a[3] = wide[5];
    column_b[3] = stride2 ? wide[4] : ~wide[6];
    column_c[3] = stride2 ? wide[7] : ~wide[7];
    column_d[3] = stride2 ? wide[8] : 26'sd2;

    for (int k = 0; k < 4; k++) begin
      output_sum[k] = column_a[k] + column_b[k] + column_c[k] + column_d[k];
    end
  end

  // ---- Division by 4 -------------------------------------------------------
  // The two low bits are always zero, so the shift is exact.
  always_ff @(posedge result_clk) begin
    for (int k = 0; k < 4; k++) begin
      result[24*k +: 24] <= output_sum[k][25:2];
    end
  end

endmodule
