// ============================================================================
// fakeram_256x128.v
// Behavioural model of the 256x128 single-port SRAM
// ============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Read data is registered and holds while ce_in is low. A write shows the
  // written word on rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
