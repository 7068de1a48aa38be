// ============================================================================
// wce_sram_1p_256x64.sv
// Phase bank wrapper with its read hold register
// ============================================================================

module wce_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        advance,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        read_active,
  output logic [63:0] read_data
);

  logic        hold_clk;
  logic        returned_q;
  logic        holding_q;
  logic [63:0] macro_data;
  logic [63:0] hold_q;

  // The scatter writes only in cycles where read_active is low.
  assign read_active = read_request & advance;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read_active | write_enable),
    .we_in   (write_enable),
    .addr_in (read_active ? read_address : write_address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // ---- Hold register -------------------------------------------------------
  // A word that returns in a stalled cycle is captured here, because a
  // scatter write in a later stalled cycle replaces the macro output.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      returned_q <= 1'b0;
      holding_q  <= 1'b0;
    end else begin
      returned_q <= read_active;
      holding_q  <= ~advance & (holding_q | returned_q);
    end
  end

  wce_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (returned_q & ~advance),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= macro_data;
  end

  assign read_data = holding_q ? hold_q : macro_data;

endmodule
