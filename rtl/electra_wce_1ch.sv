// ============================================================================
// electra_wce_1ch.sv
// Single-output-channel derivative: electra_wce with OUT_CHANNELS = 1
// ============================================================================

// The derivative's own top, so that its netlist, views and benches carry its
// own name. The engine holds one channel slice: BIAS1 is unused, result bytes
// 4 to 7 are constant zero and the ID register's low byte reads 1
// (Interface Specification, sections on the result stream and the register
// map). The ports are those of electra_wce, by name, width and direction.
module electra_wce_1ch (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic [127:0] act_data,
  input  logic         act_valid,
  output logic         act_ready,

  input  logic [63:0]  wgt_data,
  input  logic         wgt_valid,
  output logic         wgt_ready,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  input  logic [7:0]   axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after the floorplan.
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // The instance name carries no u_ prefix, so that the units below it keep
  // their names one level down (core.u_scatter, core.g_slice[0], ...).
  electra_wce #(
    .OUT_CHANNELS (1)
  ) core (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .act_data    (act_data),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .wgt_data    (wgt_data),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
