// ============================================================================
// wce_weight_transform.sv
// Raw 3x3 kernel to transform-domain slot weights
// ============================================================================

module wce_weight_transform (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         advance,
  input  logic         stride2,
  input  logic         kernel_valid,
  input  logic [71:0]  kernel,
  output logic [191:0] load_pass_a,
  output logic [39:0]  load_pass_b
);

  import wce_pkg::*;

  logic               row_clk;
  logic signed [7:0]  tap       [3][3];
  logic signed [9:0]  row_next  [12];
  logic signed [9:0]  row_step  [12];
  logic signed [11:0] stride1_a [SLOTS];
  logic signed [11:0] stride2_a [SLOTS];

  wce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((advance & kernel_valid) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ---- Kernel taps ---------------------------------------------------------
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      for (int v = 0; v < 3; v++) begin
        tap[u][v] = kernel[24*u + 8*v +: 8];
      end
    end
  end

  // ---- Row step ------------------------------------------------------------
  // At stride 2 the twelve registers hold the phase kernels after their row
  // step: EE in 0 to 5 (row-major, two columns), EO in 6 to 8, the two OE
  // taps in 9 and 10 and the OO tap in 11.
  always_comb begin
    if (stride2) begin
      row_next[0]  = 10'(tap[0][0]);
      row_next[1]  = 10'(tap[0][2]);
      row_next[2]  = 10'(tap[0][0]) + 10'(tap[2][0]);
      row_next[3]  = 10'(tap[0][2]) + 10'(tap[2][2]);
      row_next[4]  = 10'(tap[2][0]);
      row_next[5]  = 10'(tap[2][2]);
      row_next[6]  = 10'(tap[0][1]);
      row_next[7]  = 10'(tap[0][1]) + 10'(tap[2][1]);
      row_next[8]  = 10'(tap[2][1]);
      row_next[9]  = 10'(tap[1][0]);
      row_next[10] = 10'(tap[1][2]);
      row_next[11] = 10'(tap[1][1]);
    end else begin
      for (int v = 0; v < 3; v++) begin
        row_next[v]     = 10'(tap[0][v]) <<< 1;
        row_next[3 + v] = 10'(tap[0][v]) + 10'(tap[1][v]) + 10'(tap[2][v]);
        row_next[6 + v] = 10'(tap[0][v]) - 10'(tap[1][v]) + 10'(tap[2][v]);
        row_next[9 + v] = 10'(tap[2][v]) <<< 1;
      end
    end
  end

  always_ff @(posedge row_clk) begin
    for (int n = 0; n < 12; n++) begin
      row_step[n] <= row_next[n];
    end
  end

  // ---- Column step, stride 1 -----------------------------------------------
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stride1_a[slot_stride1(i, 0)] = 12'(row_step[3*i]) <<< 1;
      stride1_a[slot_stride1(i, 1)] = 12'(row_step[3*i]) + 12'(row_step[3*i + 1]) + 12'(row_step[3*i + 2]);
      stride1_a[slot_stride1(i, 2)] = 12'(row_step[3*i]) - 12'(row_step[3*i + 1]) + 12'(row_step[3*i + 2]);
      stride1_a[slot_stride1(i, 3)] = 12'(row_step[3*i + 2]) <<< 1;
    end
  end

  // ---- Column step, stride 2 -----------------------------------------------
  // The phase kernels carry a factor of 4 so that both strides divide by 4 at
  // the same point. A one-tap direction repeats its value in index 1. Pass B
  // leaves the factor to the slots and sends its four distinct values: the
  // OE columns and the OO tap.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      stride2_a[slot_pass_a_ee(i, 0)] = 12'(row_step[2*i]) <<< 2;
      stride2_a[slot_pass_a_ee(i, 1)] = (12'(row_step[2*i]) + 12'(row_step[2*i + 1])) <<< 2;
      stride2_a[slot_pass_a_ee(i, 2)] = 12'(row_step[2*i + 1]) <<< 2;
      stride2_a[slot_pass_a_eo(i, 0)] = 12'(row_step[6 + i]) <<< 2;
      stride2_a[slot_pass_a_eo(i, 1)] = 12'(row_step[6 + i]) <<< 2;
    end
    stride2_a[SLOT_PASS_A_OO] = 12'(row_step[11]) <<< 2;
  end

  // ---- Load bus ------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      load_pass_a[12*k +: 12] = stride2 ? stride2_a[k] : stride1_a[k];
    end
    load_pass_b[9:0]   = row_step[9];
    load_pass_b[19:10] = row_step[9] + row_step[10];
    load_pass_b[29:20] = row_step[10];
    load_pass_b[39:30] = row_step[11];
  end

endmodule
