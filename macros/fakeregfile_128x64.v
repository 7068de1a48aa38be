// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // ---- Write port ----------------------------------------------------------
  // A set mask bit writes that bit. The other bits keep their old value.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ---- Read port -----------------------------------------------------------
  // Read data holds while ren_in is low. A read of the address written at the
  // same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
