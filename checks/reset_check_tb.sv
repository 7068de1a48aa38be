// =============================================================================
// reset_check_tb.sv
// Four-state check of the control outputs around resets
// =============================================================================

// Block under test
`ifndef WCE_DUT
`define WCE_DUT electra_wce
`endif

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int RESET_CYCLES = 4;
  localparam int AXI_TIMEOUT  = 64;
  localparam int ERROR_LIMIT  = 20;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS  = 8'h04;
  localparam logic [7:0] LAYER   = 8'h08;
  localparam logic [7:0] SIZE    = 8'h0C;
  localparam logic [7:0] BANDS   = 8'h10;

  // Four input channels, 16 tiles, 3 beats a row and 4 band rows: a layer of
  // 192 activation beats, long enough to be reset halfway through.
  localparam logic [31:0] SIZE_VALUE  = {10'd0, 6'd2, 1'b0, 7'd15, 8'd3};
  localparam logic [31:0] BANDS_VALUE = 32'd3;
  localparam logic [31:0] LAYER_VALUE = 32'h0000_0302;
  localparam logic [31:0] START       = 32'd1;
  localparam logic [31:0] LOAD        = 32'd2;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic [127:0] act_data = '0;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [63:0]  wgt_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [7:0]   scan_out;

  `WCE_DUT dut (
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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // ctl_clk rises on every other rising edge of clk.
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    ctl_clk <= ~ctl_clk;
  end

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================

  // A domain is watched from its second edge in reset on, and never released
  // again. Its outputs are sampled in the middle of every clk cycle.
  int core_reset_edges    = 0;
  int control_reset_edges = 0;
  int errors              = 0;
  int samples             = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0) begin
      control_reset_edges <= control_reset_edges + 1;
    end
  end

  task automatic problem(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%t: %s", $realtime, text);
    end
  endtask

  always @(negedge clk) begin
    if (core_reset_edges >= 2) begin
      samples++;
      if ($isunknown(act_ready)) problem("act_ready is unknown");
      if ($isunknown(wgt_ready)) problem("wgt_ready is unknown");
      if ($isunknown(res_valid)) problem("res_valid is unknown");
    end
    if (control_reset_edges >= 2) begin
      if ($isunknown(axi_awready)) problem("axi_awready is unknown");
      if ($isunknown(axi_wready))  problem("axi_wready is unknown");
      if ($isunknown(axi_arready)) problem("axi_arready is unknown");
      if ($isunknown(axi_bvalid))  problem("axi_bvalid is unknown");
      if ($isunknown(axi_bresp))   problem("axi_bresp is unknown");
      if ($isunknown(axi_rvalid))  problem("axi_rvalid is unknown");
      if ($isunknown(axi_rresp))   problem("axi_rresp is unknown");
    end
  end

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Every beat offered is known. res_ready follows a fixed pattern so that
  // results leave with and without backpressure.
  int unsigned cycle          = 0;
  int unsigned activation_beats = 0;
  int unsigned weight_beats     = 0;
  int unsigned result_beats     = 0;

  always @(negedge clk) begin
    cycle++;
    activation_beats += (act_valid && act_ready === 1'b1);
    weight_beats     += (wgt_valid && wgt_ready === 1'b1);
    result_beats     += (res_valid === 1'b1);
    act_valid <= 1'b1;
    act_data  <= {$urandom, $urandom, $urandom, $urandom};
    wgt_valid <= 1'b1;
    wgt_data  <= {$urandom, $urandom};
    res_ready <= (cycle % 5) != 0;
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // The master changes its outputs at the falling edge of clk ahead of each
  // ctl_clk rising edge, and decides there whether that edge takes a
  // transfer.
  task automatic before_control_edge();
    do begin
      @(negedge clk);
    end while (ctl_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] expected = 2'b00);
    logic address_taken;
    logic data_taken;
    int   waited;
    before_control_edge();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid & (axi_awready === 1'b1);
      data_taken    = axi_wvalid & (axi_wready === 1'b1);
      before_control_edge();
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken)    axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        problem($sformatf("write to 0x%h was not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      before_control_edge();
      if (++waited > AXI_TIMEOUT) begin
        problem($sformatf("write to 0x%h got no response", address));
        axi_bready = 1'b0;
        return;
      end
    end
    if (axi_bresp !== expected) begin
      problem($sformatf("write of 0x%h to 0x%h got response %b", data, address, axi_bresp));
    end
    before_control_edge();
    axi_bready = 1'b0;
  endtask

  task automatic read_status(input string moment, output logic [31:0] value);
    int waited;
    value = 'x;
    before_control_edge();
    axi_araddr  = STATUS;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1) begin
      before_control_edge();
      if (++waited > AXI_TIMEOUT) begin
        problem($sformatf("STATUS read %s was not accepted", moment));
        axi_arvalid = 1'b0;
        return;
      end
    end
    before_control_edge();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      before_control_edge();
      if (++waited > AXI_TIMEOUT) begin
        problem($sformatf("STATUS read %s got no response", moment));
        axi_rready = 1'b0;
        return;
      end
    end
    value = axi_rdata;
    if ($isunknown({axi_rresp, axi_rdata})) begin
      problem($sformatf("STATUS %s is unknown (%h)", moment, axi_rdata));
    end else begin
      $display("%t: STATUS %s = 0x%h", $realtime, moment, axi_rdata);
    end
    before_control_edge();
    axi_rready = 1'b0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic control_reset(input int cycles);
    before_control_edge();
    ctl_rst_n = 1'b0;
    repeat (cycles) before_control_edge();
    ctl_rst_n = 1'b1;
  endtask

  // BUSY and LOADING both clear within the given number of STATUS reads.
  task automatic wait_idle(input int reads);
    logic [31:0] status;
    repeat (reads) begin
      read_status("while waiting", status);
      if (status[1:0] === 2'b00) return;
      repeat (20) @(negedge clk);
    end
    problem("the engine did not become idle");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string       order;
  logic [31:0] status;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "both";
    $timeformat(-9, 1, " ns", 10);

    // Power-up from the unknown state. Neither domain leaves reset while the
    // other has not yet been through one, because its outputs then depend on
    // the unknown side.
    repeat (2 * RESET_CYCLES) @(negedge clk);
    case (order)
      "both": begin
        before_control_edge();
        rst_n     = 1'b1;
        ctl_rst_n = 1'b1;
      end
      "core": begin
        before_control_edge();
        rst_n = 1'b1;
        repeat (RESET_CYCLES) before_control_edge();
        ctl_rst_n = 1'b1;
      end
      "control": begin
        before_control_edge();
        ctl_rst_n = 1'b1;
        repeat (RESET_CYCLES) before_control_edge();
        rst_n = 1'b1;
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
    read_status("after the power-up reset", status);

    // Weights, then a layer that the core reset cuts off.
    axi_write(SIZE, SIZE_VALUE);
    axi_write(BANDS, BANDS_VALUE);
    axi_write(LAYER, LAYER_VALUE);
    axi_write(CONTROL, LOAD);
    wait_idle(10);
    axi_write(CONTROL, START);
    repeat (60) @(negedge clk);
    fork
      core_reset(RESET_CYCLES);
      read_status("during the core reset", status);
    join
    read_status("after the core reset", status);

    // A new layer, which the control reset alone leaves running.
    axi_write(CONTROL, START);
    repeat (60) @(negedge clk);
    control_reset(RESET_CYCLES);
    read_status("after the control reset", status);
    wait_idle(40);

    // Both together, in mid-layer once more. The control reset cleared the
    // layer registers.
    axi_write(SIZE, SIZE_VALUE);
    axi_write(BANDS, BANDS_VALUE);
    axi_write(CONTROL, START);
    repeat (40) @(negedge clk);
    fork
      core_reset(2 * RESET_CYCLES);
      control_reset(RESET_CYCLES);
    join
    read_status("after both resets", status);
    repeat (100) @(negedge clk);

    $display("Traffic: %0d activation, %0d weight and %0d result beats", activation_beats, weight_beats,
             result_beats);
    if (errors > ERROR_LIMIT) begin
      $display("and %0d more problems", errors - ERROR_LIMIT);
    end
    if (errors || !samples) begin
      $display("CHECK FAILED: %0d problems after reset (+order=%s)", errors, order);
      $fatal(1, "unknown control outputs");
    end
    $display("CHECK PASSED: no unknown control output in %0d cycles after reset (+order=%s)", samples, order);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "CHECK FAILED: the sequence did not finish");
  end

endmodule
