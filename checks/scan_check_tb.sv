// =============================================================================
// scan_check_tb.sv
// Flush test of the eight scan chains on the netlist
// =============================================================================

`timescale 1ns/10ps

// Block under test
`ifndef WCE_DUT
`define WCE_DUT electra_wce
`endif

module scan_check_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int    CHAINS       = 8;
  localparam real   PERIOD       = 10.0;
  localparam int    STRIPES      = 64;
  localparam int    WALK_START   = STRIPES;
  localparam int    WALK_WINDOW  = 48;
  localparam int    OBSERVED     = WALK_START + WALK_WINDOW + 16;
  localparam int    ERROR_LIMIT  = 20;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                clk = 1'b0;
  logic                ctl_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                act_ready;
  logic                wgt_ready;
  logic [63:0]         res_data;
  logic                res_valid;
  logic                axi_awready;
  logic                axi_wready;
  logic [1:0]          axi_bresp;
  logic                axi_bvalid;
  logic                axi_arready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                axi_rvalid;

  // Every functional input is held at 0 and both resets are released, so
  // only the scan enable decides what the flops load.
  `WCE_DUT dut (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (1'b1),
    .ctl_rst_n   (1'b1),
    .act_data    (128'd0),
    .act_valid   (1'b0),
    .act_ready   (act_ready),
    .wgt_data    (64'd0),
    .wgt_valid   (1'b0),
    .wgt_ready   (wgt_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .axi_awaddr  (8'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (8'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // Both clocks run at 100 MHz in phase, as in the shift mode.
  always #(PERIOD / 2) begin
    clk     = ~clk;
    ctl_clk = ~ctl_clk;
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Each chain gets 0011 stripes, then one 1 among zeros, then stripes again.
  // The stripes start at another phase and the 1 comes at another cycle on
  // every chain, so a chain that ends at the wrong port is seen too.
  function automatic logic stream(input int chain, input int index);
    if (index >= WALK_START && index < WALK_START + WALK_WINDOW) begin
      return index == WALK_START + 4 * chain;
    end
    return ((index + chain) >> 1) & 1;
  endfunction

  // ===========================================================================
  // Flush
  // ===========================================================================

  // The value shifted in at edge k leaves the last flop after edge k + L - 1.
  // Every SDFH flop drives QN only, so a chain of odd length inverts it.
  int lengths  [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  int longest = 0;
  int edges;

  task automatic compare(input int edge_index);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_index < lengths[chain] - 1) continue;
      expected = stream(chain, edge_index - lengths[chain] + 1) ^ lengths[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("chain %0d after edge %0d: scan_out is %b, expected %b", chain, edge_index,
                   scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "CHECK FAILED: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
    end
    edges = longest + OBSERVED;
    $display("Longest chain %0d flops, %0d shift cycles", longest, edges);

    // The inputs change at the falling edge, and the outputs are read there
    // before they do.
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge clk);
      if (edge_index > 0) compare(edge_index - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, edge_index);
      end
    end
    @(negedge clk);
    compare(edges - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], compared[chain]);
      if (compared[chain] < OBSERVED) begin
        errors++;
      end
    end
    if (errors) begin
      $display("CHECK FAILED: %0d scan_out bits differ from the shifted pattern", errors);
      $fatal(1, "scan chains broken");
    end
    $display("CHECK PASSED: all %0d chains shift their pattern", CHAINS);
    $finish;
  end

endmodule
