// ============================================================================
// fakeram_256x64.v
// Behavioural model of the 256x64 single-port macro
// ============================================================================

// Read data is registered and holds while the port is idle. A write shows
// the written word on rd_out.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
