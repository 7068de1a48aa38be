// =============================================================================
// wce_formal_top.sv
// electra_wce in functional mode for the formal runs
// =============================================================================

// ctl_clk is clk gated on every second edge by the cell library's clock gate,
// so that the clock-gate pass of the formal flow turns the whole design into
// one clock domain. Every rising edge of ctl_clk then falls on a rising edge
// of clk, as the Interface Specification requires. The outputs stay inside,
// and the flow compares the signals that it exposes.
module wce_formal_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic [127:0] act_data,
  input  logic         act_valid,
  input  logic [63:0]  wgt_data,
  input  logic         wgt_valid,
  input  logic         res_ready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_awvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_araddr,
  input  logic         axi_arvalid,
  input  logic         axi_rready
);

  logic        act_ready;
  logic        wgt_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [7:0]  scan_out;

  // ---- Control clock -------------------------------------------------------
  logic phase_q = 1'b0;
  logic ctl_clk;

  always_ff @(posedge clk) begin
    phase_q <= ~phase_q;
  end

  ICGx1_ASAP7_75t_L u_ctl_gate (
    .CLK  (clk),
    .ENA  (phase_q),
    .SE   (1'b0),
    .GCLK (ctl_clk)
  );

  // ---- Design --------------------------------------------------------------
  electra_wce u_design (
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
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

endmodule
