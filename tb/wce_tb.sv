// =============================================================================
// wce_tb.sv
// Self-checking top-level testbench of electra_wce and electra_wce_1ch
// =============================================================================

// Block, vector folder and output channels, set by the bench defines of each
// design file
`ifndef WCE_DUT
`define WCE_DUT electra_wce
`endif
`ifndef WCE_CASES
`define WCE_CASES "tests/cases/"
`endif
`ifndef WCE_OUT_CHANNELS
`define WCE_OUT_CHANNELS 2
`endif

module wce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int ACT_DEPTH       = 4096;
  localparam int WGT_DEPTH       = 1024;
  localparam int RES_DEPTH       = 1024;
  localparam int SIZE_DEPTH      = 64;
  localparam int WATCHDOG_CYCLES = 800000;
  localparam int AXI_TIMEOUT     = 64;
  localparam int ERROR_LIMIT     = 20;
  localparam int NO_EDGE         = -1000000;
  localparam int FIELD_DEPTH     = 16;

  // vectors, as seen from the repository root
  localparam string CASES_DIR = `WCE_CASES;

  // result bytes 4*c to 4*c+3 carry output channel c, and the rest are 0
  localparam int OUT_CHANNELS = `WCE_OUT_CHANNELS;

  // register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS  = 8'h04;
  localparam logic [7:0] LAYER   = 8'h08;
  localparam logic [7:0] SIZE    = 8'h0C;
  localparam logic [7:0] BANDS   = 8'h10;
  localparam logic [7:0] BIAS0   = 8'h14;
  localparam logic [7:0] BIAS1   = 8'h18;
  localparam logic [7:0] ID      = 8'h1C;

  localparam int BUSY       = 0;
  localparam int LOADING    = 1;
  localparam int LAYER_DONE = 2;
  localparam int LOAD_DONE  = 3;
  localparam int CORE_RESET = 4;

  // LAYER fields
  localparam int RELU_BIT      = 1;
  localparam int CLAMP_BIT     = 2;
  localparam int CLAMP_MAX_LOW = 16;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] LOAD  = 32'h2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // words of a case file beyond the register words
  localparam int ACT_BEATS = 8;
  localparam int ACT_LINES = 9;
  localparam int WGT_BEATS = 10;
  localparam int RES_BEATS = 11;
  localparam int STRIDE    = 12;
  localparam int CHANNELS  = 13;
  localparam int TILES     = 14;
  localparam int BAND_ROWS = 15;

  // throughput bars of the specification, cycles per tile per input channel
  localparam real S1_BAR = 1.05;
  localparam real S2_BAR = 2.10;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_TOGGLE,
    READY_DROP,
    READY_PERIODIC
  } ready_mode_t;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         clk         = 1'b0;
  logic         ctl_clk     = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ctl_rst_n   = 1'b0;
  logic         rst_n_request     = 1'b0;
  logic         ctl_rst_n_request = 1'b0;

  logic [127:0] act_data    = '0;
  logic         act_valid   = 1'b0;
  wire          act_ready;
  logic [63:0]  wgt_data    = '0;
  logic         wgt_valid   = 1'b0;
  wire          wgt_ready;
  wire  [63:0]  res_data;
  wire          res_valid;
  logic         res_ready   = 1'b0;

  logic [7:0]   axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [7:0]   axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b0;

  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // edge_count is the number of the latest rising edge of clk. It changes
  // before the edge, so every process woken by the edge reads the same value.
  real period_ns  = 1.0;
  int  edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      {clk, ctl_clk} = {1'b1, ~ctl_clk};
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Errors, watchdog and random numbers
  // ===========================================================================

  int    errors = 0;
  string test_name = "workload";

  // beats taken by the design and result beats compared, over the whole run
  int act_taken   = 0;
  int wgt_taken   = 0;
  int res_checked = 0;

  function automatic void report_beats();
    $display("BEATS act=%0d wgt=%0d res=%0d", act_taken, wgt_taken, res_checked);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[cycle %0d] ERROR %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      report_beats();
      $display("BENCH FAIL: test=%s stopped after %0d errors", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    report_beats();
    $display("BENCH FAIL: watchdog");
    $fatal(1, "BENCH FAIL");
  end

  int unsigned seed        = 1;
  int unsigned act_random  = 2;
  int unsigned wgt_random  = 3;
  int unsigned res_random  = 4;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0]  case_words [16];
  logic [127:0] act_mem    [ACT_DEPTH];
  logic [63:0]  wgt_mem    [WGT_DEPTH];
  logic [63:0]  res_mem    [RES_DEPTH];
  logic [31:0]  size_mem   [4 * SIZE_DEPTH];
  logic [31:0]  regmap_mem [8];
  logic [31:0]  field_mem  [FIELD_DEPTH];
  logic [63:0]  loaded_wgt [WGT_DEPTH];
  int           loaded_count = 0;
  logic [31:0]  first_words [16];
  logic [31:0]  next_layer [3];
  string        case_name = "";

  function automatic int word(input logic [7:0] address);
    return int'(address) / 4;
  endfunction

  function automatic int tile_count();
    return case_words[TILES] * case_words[CHANNELS] * case_words[BAND_ROWS];
  endfunction

  // ===========================================================================
  // Reset protocol checker
  // ===========================================================================

  // A domain is in reset in every cycle after an edge at which its reset
  // input is sampled low. At an edge the checker sees the cycle just ended,
  // so it looks at the reset input as it was one cycle before that. Nothing
  // is judged before the first such edge, because the registers power up
  // in any state.
  bit core_low_before = 1'b0;
  bit ctl_low_before  = 1'b0;
  bit core_reset_seen = 1'b0;
  bit outputs_known   = 1'b0;

  // Reset inputs change at falling edges of clk from this module-level block.
  // Written from a waiting task, the simulator did not always pass the new
  // level through the design's combinational logic before the next edge.
  always @(negedge clk) begin
    rst_n     = rst_n_request;
    ctl_rst_n = ctl_rst_n_request;
  end

  always @(posedge clk) begin : core_reset_checker
    if (core_low_before) begin
      if (act_ready === 1'b1)
        fail("act_ready high while the core is in reset");
      if (wgt_ready === 1'b1)
        fail("wgt_ready high while the core is in reset");
      if (res_valid === 1'b1)
        fail("res_valid high while the core is in reset");
    end
    if (core_low_before)
      core_reset_seen = 1'b1;
    core_low_before = !rst_n;
    if (outputs_known && $isunknown({act_ready, wgt_ready, res_valid}))
      fail("core stream control output unknown");
  end

  always @(posedge ctl_clk) begin : control_reset_checker
    if (ctl_low_before) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
        fail("AXI ready high while the control domain is in reset");
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
        fail("AXI response offered while the control domain is in reset");
    end
    ctl_low_before = !ctl_rst_n;
    if (outputs_known && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI control output unknown");
  end

  // ===========================================================================
  // AXI4-Lite protocol monitor
  // ===========================================================================

  int          aw_taken = 0;
  int          w_taken  = 0;
  int          b_taken  = 0;
  int          ar_taken = 0;
  int          r_taken  = 0;
  bit          b_pending = 1'b0;
  bit          r_pending = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge ctl_clk) begin : axi_monitor
    if (!ctl_rst_n) begin
      aw_taken = 0;
      w_taken  = 0;
      b_taken  = 0;
      ar_taken = 0;
      r_taken  = 0;
    end

    // responses hold until taken
    if (b_pending && !(axi_bvalid === 1'b1 && axi_bresp === b_held))
      fail("write response changed or withdrawn before it was taken");
    if (r_pending && !(axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} === r_held))
      fail("read response changed or withdrawn before it was taken");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      fail("write response unknown");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
      fail("read response unknown");

    // a response follows its request
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (b_taken >= aw_taken || b_taken >= w_taken)
        fail("write response without an accepted write");
      b_taken++;
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (r_taken >= ar_taken)
        fail("read response without an accepted read");
      r_taken++;
    end
    if (axi_awvalid && axi_awready === 1'b1)
      aw_taken++;
    if (axi_wvalid && axi_wready === 1'b1)
      w_taken++;
    if (axi_arvalid && axi_arready === 1'b1)
      ar_taken++;

    b_pending = ctl_rst_n && axi_bvalid === 1'b1 && !axi_bready;
    b_held    = axi_bresp;
    r_pending = ctl_rst_n && axi_rvalid === 1'b1 && !axi_rready;
    r_held    = {axi_rresp, axi_rdata};
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // One process drives the master. A task posts a request and waits until
  // the agent has served it. The agent samples at rising edges of ctl_clk
  // and drives at falling edges of clk, because the simulator may commit a
  // suspended process's nonblocking writes before other clocked blocks read
  // them.
  int          last_write_edge = NO_EDGE;
  int          last_read_edge  = NO_EDGE;
  int          start_edge      = NO_EDGE;

  int          axi_posted = 0;
  int          axi_served = 0;
  bit          want_write;
  bit          want_read;
  bit          want_start;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [7:0]  read_address;
  int          aw_delay;
  int          w_delay;
  int          b_delay;
  int          r_delay;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  int          write_edge;
  int          read_edge;

  initial begin : axi_agent
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;

    forever begin
      wait (axi_posted != axi_served);
      aw_done    = !want_write;
      w_done     = !want_write;
      b_done     = !want_write;
      ar_done    = !want_read;
      r_done     = !want_read;
      waited     = 0;
      write_edge = NO_EDGE;
      read_edge  = NO_EDGE;
      write_response = 2'bxx;
      read_response  = 2'bxx;
      read_data      = 'x;

      while (!(b_done && r_done)) begin
        @(negedge clk);
        axi_awaddr  = write_address;
        axi_wdata   = write_data;
        axi_wstrb   = write_strobe;
        axi_araddr  = read_address;
        axi_awvalid = !aw_done && waited >= aw_delay;
        axi_wvalid  = !w_done && waited >= w_delay;
        axi_arvalid = !ar_done;
        axi_bready  = aw_done && w_done && !b_done && waited >= b_delay;
        axi_rready  = ar_done && !r_done && waited >= r_delay;
        @(posedge ctl_clk);

        // responses first, so that one cannot count for a request of this edge
        if (axi_bready && axi_bvalid === 1'b1) begin
          b_done = 1'b1;
          write_response = axi_bresp;
        end
        if (axi_rready && axi_rvalid === 1'b1) begin
          r_done = 1'b1;
          read_data     = axi_rdata;
          read_response = axi_rresp;
        end
        if (axi_awvalid && axi_awready === 1'b1)
          aw_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1)
          w_done = 1'b1;
        if (axi_arvalid && axi_arready === 1'b1) begin
          ar_done = 1'b1;
          read_edge = edge_count;
          last_read_edge = edge_count;
        end
        if (want_write && aw_done && w_done && write_edge == NO_EDGE) begin
          write_edge = edge_count;
          last_write_edge = edge_count;
          if (want_start)
            start_edge = edge_count;
        end

        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI access not completed: write 0x%02h %0d%0d%0d, read 0x%02h %0d%0d",
                         write_address, aw_done, w_done, b_done, read_address, ar_done, r_done));
          b_done = 1'b1;
          r_done = 1'b1;
        end
      end
      @(negedge clk);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready  = 1'b0;
      axi_rready  = 1'b0;
      axi_served = axi_posted;
    end
  end

  // ===========================================================================
  // Activation stream driver
  // ===========================================================================

  // The main process changes a driver's settings at a falling edge and bumps
  // its generation, which the driver picks up at the next rising edge. Junk
  // beats are offered whenever no stream is due, and taking one is an error.
  int act_count      = 0;
  int act_lines      = 1;
  bit act_armed      = 1'b0;
  bit act_starve     = 1'b0;
  bit act_junk       = 1'b1;
  int act_generation = 0;
  int act_seen       = 0;
  int act_index      = 0;
  int act_first_edge = NO_EDGE;
  int act_last_edge  = NO_EDGE;
  int act_gap        = 0;
  int act_hole       = 0;

  always @(posedge clk) begin : activation_driver
    if (act_valid && act_ready === 1'b1) begin
      if (!act_armed || act_index >= act_count)
        fail($sformatf("activation beat accepted outside the layer's stream (beat %0d of %0d)",
                       act_index, act_count));
      if (act_index == 0)
        act_first_edge = edge_count;
      act_last_edge = edge_count;
      act_index++;
      act_taken++;
    end

    if (act_generation != act_seen) begin
      act_seen = act_generation;
      act_index = 0;
      act_first_edge = NO_EDGE;
      act_last_edge = NO_EDGE;
      act_gap = 0;
    end

    if (act_armed && act_index < act_count) begin
      if (act_starve && act_gap == 0 && next_random(act_random) % 100 < 10)
        act_gap = 1 + next_random(act_random) % 8;
      if (act_gap > 0) begin
        act_gap--;
        act_valid <= 1'b0;
      end else if (act_hole > 0 && start_edge != NO_EDGE && edge_count == start_edge + act_hole) begin
        act_valid <= 1'b0;
      end else begin
        act_valid <= 1'b1;
        act_data  <= act_mem[act_index % act_lines];
      end
    end else if (act_junk) begin
      act_valid <= 1'b1;
      act_data  <= {next_random(act_random), next_random(act_random),
                    next_random(act_random), next_random(act_random)};
    end else begin
      act_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Weight stream driver
  // ===========================================================================

  int wgt_count      = 0;
  bit wgt_armed      = 1'b0;
  bit wgt_starve     = 1'b0;
  bit wgt_junk       = 1'b1;
  int wgt_generation = 0;
  int wgt_seen       = 0;
  int wgt_index      = 0;
  int wgt_first_edge = NO_EDGE;
  int wgt_gap        = 0;

  always @(posedge clk) begin : weight_driver
    if (wgt_valid && wgt_ready === 1'b1) begin
      if (!wgt_armed || wgt_index >= wgt_count)
        fail($sformatf("weight beat accepted outside a load (beat %0d of %0d)",
                       wgt_index, wgt_count));
      if (wgt_index == 0)
        wgt_first_edge = edge_count;
      wgt_index++;
      wgt_taken++;
    end

    if (wgt_generation != wgt_seen) begin
      wgt_seen = wgt_generation;
      wgt_index = 0;
      wgt_first_edge = NO_EDGE;
      wgt_gap = 0;
    end

    if (wgt_armed && wgt_index < wgt_count) begin
      if (wgt_starve && wgt_gap == 0 && next_random(wgt_random) % 100 < 10)
        wgt_gap = 1 + next_random(wgt_random) % 8;
      if (wgt_gap > 0) begin
        wgt_gap--;
        wgt_valid <= 1'b0;
      end else begin
        wgt_valid <= 1'b1;
        wgt_data  <= wgt_mem[wgt_index];
      end
    end else if (wgt_junk) begin
      wgt_valid <= 1'b1;
      wgt_data  <= {next_random(wgt_random), next_random(wgt_random)};
    end else begin
      wgt_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Result monitor and scoreboard
  // ===========================================================================

  int          exp_count      = 0;
  int          res_generation = 0;
  int          res_seen       = 0;
  int          exp_index      = 0;
  int          beat_edge [RES_DEPTH];
  ready_mode_t ready_mode     = READY_HIGH;
  int          ready_offset   = 0;
  int          ready_length   = 1;
  int          ready_period   = 1;
  bit          ready_before   = 1'b0;
  bit          burst_high     = 1'b1;
  int          burst_left     = 0;
  bit          bound_only     = 1'b0;
  logic [7:0]  bound_byte     = '0;

  // A beat whose every present channel holds the bound
  function automatic logic [63:0] bound_beat(input logic [7:0] bound);
    logic [63:0] beat;
    beat = '0;
    for (int channel = 0; channel < OUT_CHANNELS; channel++)
      beat[32 * channel +: 32] = {4{bound}};
    return beat;
  endfunction

  // The consumer must take every beat it allowed, so a beat is taken whenever
  // res_valid is high, whatever res_ready does in that cycle.
  always @(posedge clk) begin : result_monitor
    bit ready_next;

    if (res_generation != res_seen) begin
      res_seen = res_generation;
      exp_index = 0;
    end

    if (res_valid === 1'b1 && core_reset_seen) begin
      if (!ready_before)
        fail("res_valid high in a cycle after res_ready was low");
      if (exp_index >= exp_count)
        fail($sformatf("%s: extra result beat 0x%016h after %0d expected", case_name,
                       res_data, exp_count));
      else begin
        res_checked++;
        if (res_data !== res_mem[exp_index])
          fail($sformatf("%s: result beat %0d (band row %0d, tile %0d) is 0x%016h, expected 0x%016h",
                         case_name, exp_index, exp_index / case_words[TILES],
                         exp_index % case_words[TILES], res_data, res_mem[exp_index]));
      end
      if (bound_only && res_data !== bound_beat(bound_byte))
        fail($sformatf("%s: result beat %0d is 0x%016h, but the bound in each channel gives 0x%016h",
                       case_name, exp_index, res_data, bound_beat(bound_byte)));
      if (exp_index < RES_DEPTH)
        beat_edge[exp_index] = edge_count;
      exp_index++;
    end
    ready_before = res_ready;

    case (ready_mode)
      READY_HIGH:
        ready_next = 1'b1;
      READY_LOW:
        ready_next = 1'b0;
      READY_TOGGLE:
        ready_next = !res_ready;
      READY_DROP:
        ready_next = start_edge == NO_EDGE || edge_count < start_edge + ready_offset
                     || edge_count >= start_edge + ready_offset + ready_length;
      READY_PERIODIC:
        ready_next = start_edge == NO_EDGE || edge_count <= start_edge
                     || (edge_count - start_edge) % ready_period != ready_period - 1;
      default: begin
        // 30% low, in bursts of 1 to 7 low and 1 to 17 high cycles
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 1 + next_random(res_random) % 17
                                  : 1 + next_random(res_random) % 7;
        end
        burst_left--;
        ready_next = burst_high;
      end
    endcase
    res_ready <= ready_next;
  end

  // ===========================================================================
  // Result register after a core reset
  // ===========================================================================

  // res_data must read 0 at every edge from zero_from to zero_until.
  int zero_from    = NO_EDGE;
  int zero_until   = NO_EDGE;
  int zero_checked = 0;
  int zero_wrong   = 0;
  int zero_edge    = NO_EDGE;

  always @(posedge clk) begin : result_zero_monitor
    if (edge_count >= zero_from && edge_count <= zero_until) begin
      zero_checked++;
      if (res_data !== 64'h0) begin
        zero_wrong++;
        if (zero_edge == NO_EDGE)
          zero_edge = edge_count;
      end
    end
  end

  // ===========================================================================
  // Case lists
  // ===========================================================================

  localparam int SHAPE_CASES = 18;
  localparam int WIDTHS      = 7;

  string shape_cases [SHAPE_CASES] = '{
    "chan1_s1", "chan1_s2", "chan3_s1", "chan3_s2",
    "shift0_s1", "shift0_s2", "shift31_s1", "shift31_s2",
    "wrap_s1", "wrap_s2", "halfeven_s1", "halfeven_s2",
    "extreme_s1", "extreme_s2", "surplus_s1", "surplus_s2",
    "max_s1", "max_s2"
  };

  int width_tiles [WIDTHS] = '{1, 2, 4, 8, 16, 32, 64};

  localparam int CLAMP_BOUNDS = 7;

  int clamp_bounds [CLAMP_BOUNDS] = '{-128, -1, 0, 1, 6, 126, 127};

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Sequences live in a class so that each task is compiled once rather than
  // expanded at every call.
  class bench;

    // =========================================================================
    // AXI4-Lite requests
    // =========================================================================

    static task axi_access();
      axi_posted++;
      wait (axi_served == axi_posted);
    endtask

    static task axi_write(input logic [7:0] address, input logic [31:0] data,
                          input logic [3:0] strobe = 4'hF, input int aw_wait = 0,
                          input int w_wait = 0, input int b_wait = 0, input bit mark_start = 1'b0);
      want_write    = 1'b1;
      want_read     = 1'b0;
      want_start    = mark_start;
      write_address = address;
      write_data    = data;
      write_strobe  = strobe;
      aw_delay      = aw_wait;
      w_delay       = w_wait;
      b_delay       = b_wait;
      r_delay       = 0;
      axi_access();
    endtask

    static task axi_read(input logic [7:0] address, input int r_wait = 0);
      want_write   = 1'b0;
      want_read    = 1'b1;
      want_start   = 1'b0;
      read_address = address;
      aw_delay     = 0;
      w_delay      = 0;
      b_delay      = 0;
      r_delay      = r_wait;
      axi_access();
    endtask

    // Write and read offered in the same cycle; the edges of acceptance are
    // left in write_edge and read_edge so that the caller can judge the order.
    static task axi_write_read(input logic [7:0] address, input logic [31:0] data,
                               input logic [7:0] other_address, input bit mark_start = 1'b0);
      want_write    = 1'b1;
      want_read     = 1'b1;
      want_start    = mark_start;
      write_address = address;
      write_data    = data;
      write_strobe  = 4'hF;
      read_address  = other_address;
      aw_delay      = 0;
      w_delay       = 0;
      b_delay       = 0;
      r_delay       = 0;
      axi_access();
    endtask

    // checked accesses
    static function void check_write(input string what, input logic [1:0] expected);
      if (write_response !== expected)
        fail($sformatf("%s: write of 0x%08h to 0x%02h got response %b, expected %b",
                       what, write_data, write_address, write_response, expected));
    endfunction

    static function void check_read(input string what, input logic [31:0] expected,
                                    input logic [1:0] expected_response);
      if (read_response !== expected_response || read_data !== expected)
        fail($sformatf("%s: read of 0x%02h gave 0x%08h with response %b, expected 0x%08h with %b",
                       what, read_address, read_data, read_response, expected, expected_response));
    endfunction

    static task write_expect(input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] expected, input string what,
                             input logic [3:0] strobe = 4'hF);
      axi_write(address, data, strobe);
      check_write(what, expected);
    endtask

    static task read_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_response, input string what);
      axi_read(address);
      check_read(what, expected, expected_response);
    endtask

    static task read_status(output logic [31:0] status);
      axi_read(STATUS);
      if (read_response !== OKAY)
        fail($sformatf("STATUS read got response %b", read_response));
      status = read_data;
    endtask

    static task wait_status(input int bit_index, input bit value, input int reads,
                            input string what);
      logic [31:0] status;
      int          count;
      count = 0;
      status = ~{32{value}};
      while (count < reads && status[bit_index] !== value) begin
        read_status(status);
        count++;
      end
      if (status[bit_index] !== value)
        fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS 0x%08h)",
                       what, bit_index, value, status));
    endtask

    // A refused START leaves the edge of the last accepted one in start_edge.
    static task command(input logic [31:0] code, input logic [1:0] expected, input string what);
      int accepted_start;
      accepted_start = start_edge;
      axi_write(CONTROL, code, 4'hF, 0, 0, 0, code == START);
      if (write_response !== OKAY)
        start_edge = accepted_start;
      check_write(what, expected);
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // A reset input changes at the falling edge of clk after a rising edge of
    // ctl_clk, whose number is returned.
    static task drive_core_reset(input bit level, output int edge_number);
      @(posedge ctl_clk);
      edge_number = edge_count;
      rst_n_request = level;
      @(negedge clk);
    endtask

    static task drive_control_reset(input bit level);
      @(posedge ctl_clk);
      ctl_rst_n_request = level;
      @(negedge clk);
    endtask

    // =========================================================================
    // Vectors
    // =========================================================================

    static task load_case(input string name);
      string base;
      base = {CASES_DIR, name};
      for (int index = 0; index < 16; index++)
        case_words[index] = '0;
      $readmemh({base, "_cfg.hex"}, case_words);
      $readmemh({base, "_act.hex"}, act_mem);
      $readmemh({base, "_wgt.hex"}, wgt_mem);
      $readmemh({base, "_res.hex"}, res_mem);
      case_name = name;
      if (case_words[ACT_BEATS] == 0 || case_words[ACT_LINES] == 0 || case_words[WGT_BEATS] == 0
          || case_words[RES_BEATS] == 0)
        fail($sformatf("case %s has no vectors", name));
      if (case_words[ACT_LINES] > ACT_DEPTH || case_words[WGT_BEATS] > WGT_DEPTH
          || case_words[RES_BEATS] > RES_DEPTH)
        fail($sformatf("case %s is larger than the testbench memories", name));
    endtask

    // =========================================================================
    // Layer steps
    // =========================================================================

    static task configure();
      write_expect(LAYER, case_words[word(LAYER)], OKAY, "LAYER");
      write_expect(SIZE,  case_words[word(SIZE)],  OKAY, "SIZE");
      write_expect(BANDS, case_words[word(BANDS)], OKAY, "BANDS");
      write_expect(BIAS0, case_words[word(BIAS0)], OKAY, "BIAS0");
      write_expect(BIAS1, case_words[word(BIAS1)], OKAY, "BIAS1");
    endtask

    static task arm_weights(input bit starve);
      @(negedge clk);
      wgt_count  = case_words[WGT_BEATS];
      wgt_starve = starve;
      wgt_armed  = 1'b1;
      wgt_generation++;
      @(negedge clk);
    endtask

    // LOADING clears at the edge that sets LOAD_DONE.
    static task load_done_check();
      logic [31:0] status;
      int          count;
      count  = 0;
      status = 32'h1 << LOADING;
      while (count < 16 && status[LOADING] !== 1'b0) begin
        read_status(status);
        count++;
      end
      if (status[LOADING] !== 1'b0 || status[LOAD_DONE] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%08h after the last weight beat", case_name, status));
    endtask

    static task wait_weights(input int load_edge, input bit clear = 1'b1);
      int waited;
      waited = 0;
      while (wgt_index < wgt_count && waited <= 8 * wgt_count + 2000) begin
        @(posedge clk);
        waited++;
      end
      if (wgt_index < wgt_count)
        fail($sformatf("%s: %0d of %0d weight beats taken", case_name, wgt_index, wgt_count));
      load_done_check();
      if (wgt_first_edge <= load_edge)
        fail($sformatf("%s: weight beat taken before the LOAD command", case_name));
      @(negedge clk);
      wgt_armed = 1'b0;
      if (clear)
        write_expect(STATUS, 32'h1 << LOAD_DONE, OKAY, "clear LOAD_DONE");
    endtask

    static task load_weights(input bit starve);
      arm_weights(starve);
      command(LOAD, OKAY, {case_name, " LOAD"});
      wait_weights(last_write_edge);
    endtask

    static task arm_activations(input bit starve);
      @(negedge clk);
      act_count  = case_words[ACT_BEATS];
      act_lines  = case_words[ACT_LINES];
      act_starve = starve;
      act_armed  = 1'b1;
      act_generation++;
      @(negedge clk);
    endtask

    static task arm_results(input ready_mode_t mode);
      @(negedge clk);
      exp_count  = case_words[RES_BEATS];
      res_generation++;
      ready_mode = mode;
      start_edge = NO_EDGE;
      @(negedge clk);
    endtask

    static task arm_layer(input ready_mode_t mode, input bit starve);
      arm_results(mode);
      arm_activations(starve);
    endtask

    // Leaves the caller at the falling edge of clk just before a rising edge
    // of ctl_clk.
    static task before_control_edge();
      @(posedge ctl_clk);
      @(negedge clk);
      @(negedge clk);
    endtask

    static task wait_results();
      int limit;
      int waited;
      limit  = 12 * tile_count() * case_words[STRIDE] + 20 * case_words[ACT_BEATS] + 4000;
      waited = 0;
      while (exp_index < exp_count && waited <= limit) begin
        @(posedge clk);
        waited++;
      end
      if (exp_index < exp_count)
        fail($sformatf("%s: %0d of %0d result beats after %0d cycles, %0d of %0d activation beats",
                       case_name, exp_index, exp_count, waited, act_index, act_count));
    endtask

    // BUSY clears at the edge that sets LAYER_DONE.
    static task layer_done_check();
      logic [31:0] status;
      int          count;
      count  = 0;
      status = 32'h1 << BUSY;
      while (count < 8 && status[BUSY] !== 1'b0) begin
        read_status(status);
        count++;
      end
      if (status[BUSY] !== 1'b0 || status[LAYER_DONE] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%08h after the last beat", case_name, status));
    endtask

    // Checks the end of a layer and returns its cycles from the START write's
    // acceptance to the last result beat.
    static task finish_layer(output int cycles, input int grace = 32);
      wait_results();
      cycles = beat_edge[exp_count - 1] - start_edge;
      repeat (grace) @(posedge clk);
      if (act_index != act_count)
        fail($sformatf("%s: %0d activation beats taken, expected %0d", case_name, act_index,
                       act_count));
      if (act_first_edge <= start_edge)
        fail($sformatf("%s: activation beat taken before the START command", case_name));
      if (beat_edge[0] <= start_edge)
        fail($sformatf("%s: result beat before the START command", case_name));
      layer_done_check();
      write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
      @(negedge clk);
      act_armed  = 1'b0;
      ready_mode = READY_HIGH;
    endtask

    static task run_case(input string name, input ready_mode_t mode, input bit starve,
                         output int cycles);
      load_case(name);
      configure();
      load_weights(starve);
      arm_layer(mode, starve);
      command(START, OKAY, {name, " START"});
      finish_layer(cycles);
    endtask

    // Pads a case name to a column, because a left-justified field upsets the
    // simulator's formatting of the fields after it.
    static function string padded(input string name);
      string text;
      text = name;
      while (text.len() < 14)
        text = {text, " "};
      return text;
    endfunction

    static function real per_tile(input int cycles);
      return real'(cycles) / real'(tile_count());
    endfunction

    // Rate between the first beats of the first and last band rows, which
    // leaves out the fill at the start of the layer.
    static function real steady_per_tile();
      int rows;
      int tiles;
      rows  = case_words[BAND_ROWS];
      tiles = case_words[TILES];
      if (rows < 2)
        return 0.0;
      return real'(beat_edge[(rows - 1) * tiles] - beat_edge[0])
             / real'((rows - 1) * tiles * case_words[CHANNELS]);
    endfunction

    static task note(input string text);
      $display("  %s %s", padded(case_name), text);
    endtask

    static task report_case(input int cycles);
      $display("  %s %4d beats bit-exact  %6d cycles  %6.3f cycles per tile", padded(case_name),
               exp_count, cycles, per_tile(cycles));
    endtask

    // =========================================================================
    // Test workload
    // =========================================================================

    static task test_workload();
      int  cycles;
      real figure;

      run_case("work_s1", READY_HIGH, 1'b0, cycles);
      report_case(cycles);
      figure = per_tile(cycles);
      $display("FIGURE s1_cycles_per_tile %.3f", figure);
      $display("  stride 1: %0d cycles for %0d tiles, the specification's bar is %.3f",
               cycles, tile_count(), S1_BAR);
      if (figure > S1_BAR)
        fail($sformatf("stride-1 rate %.3f is above %.3f", figure, S1_BAR));

      run_case("work_s2", READY_HIGH, 1'b0, cycles);
      report_case(cycles);
      figure = per_tile(cycles);
      $display("FIGURE s2_cycles_per_tile %.3f", figure);
      $display("  stride 2: %0d cycles for %0d tiles, the specification's bar is %.3f",
               cycles, tile_count(), S2_BAR);
      if (figure > S2_BAR)
        fail($sformatf("stride-2 rate %.3f is above %.3f", figure, S2_BAR));
    endtask

    // =========================================================================
    // Test stalls
    // =========================================================================

    // One layer per offset, with res_ready low in exactly one cycle, from the
    // cycle after the START write to the cycle after the unstalled last beat.
    static task drop_sweep(input string name);
      int length;
      int cycles;

      load_case(name);
      configure();
      load_weights(1'b0);
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, {name, " START"});
      finish_layer(length, 8);
      for (int offset = 1; offset <= length + 1; offset++) begin
        arm_layer(READY_DROP, 1'b0);
        ready_offset = offset;
        command(START, OKAY, {name, " START"});
        finish_layer(cycles, 8);
        if (cycles < length)
          fail($sformatf("%s: a stall made the layer shorter (%0d cycles, %0d unstalled)",
                         name, cycles, length));
      end
      note($sformatf("res_ready dropped for one cycle at offsets 1 to %0d, all bit-exact",
                     length + 1));
    endtask

    // One drop per band window, its offset within the band moving on by about
    // one cycle from band to band.
    static task periodic_drops(input string name);
      int cycles;
      load_case(name);
      configure();
      load_weights(1'b0);
      arm_layer(READY_PERIODIC, 1'b0);
      ready_period = case_words[TILES] * case_words[STRIDE] + 2;
      command(START, OKAY, {name, " START"});
      finish_layer(cycles);
      note($sformatf("%4d beats bit-exact with res_ready low one cycle in every %0d", exp_count,
                     ready_period));
    endtask

    static task test_stalls();
      int cycles;
      run_case("work_s1", READY_RANDOM, 1'b1, cycles);
      note($sformatf("%4d beats bit-exact under random starvation and backpressure", exp_count));
      run_case("work_s2", READY_RANDOM, 1'b1, cycles);
      note($sformatf("%4d beats bit-exact under random starvation and backpressure", exp_count));
      periodic_drops("work_s1");
      periodic_drops("work_s2");
      drop_sweep("sweep_s1");
      drop_sweep("sweep_s2");
    endtask

    // =========================================================================
    // Test toggle
    // =========================================================================

    static task test_toggle();
      int cycles;
      run_case("work_s1", READY_TOGGLE, 1'b0, cycles);
      note($sformatf("%4d beats bit-exact with res_ready toggling every cycle", exp_count));
      run_case("work_s2", READY_TOGGLE, 1'b0, cycles);
      note($sformatf("%4d beats bit-exact with res_ready toggling every cycle", exp_count));
    endtask

    // =========================================================================
    // Test forward
    // =========================================================================

    // One layer with res_ready low for drop_cycles cycles from offset, or with
    // act_valid low for one cycle at offset when drop_cycles is 0
    static task stalled_layer(input string name, input int offset, input int drop_cycles,
                              output int cycles);
      arm_layer(drop_cycles > 0 ? READY_DROP : READY_HIGH, 1'b0);
      ready_offset = offset;
      ready_length = drop_cycles;
      act_hole     = drop_cycles > 0 ? 0 : offset;
      command(START, OKAY, {name, " START"});
      finish_layer(cycles, 2);
      act_hole     = 0;
      ready_length = 1;
    endtask

    // The specification sets no length for a stalled layer, and a stall in
    // the preamble was seen to end this one up to two cycles sooner, so the
    // lengths are only counted.
    static task stall_sweep(input string name, input int drop_cycles, input int last_offset,
                            input int length, input string what);
      int cycles;
      int later;
      int sooner;
      int errors_before;
      int errors_offset;
      later  = 0;
      sooner = 0;
      errors_before = errors;
      for (int offset = 1; offset <= last_offset; offset++) begin
        errors_offset = errors;
        stalled_layer(name, offset, drop_cycles, cycles);
        later  += cycles > length;
        sooner += cycles < length;
        if (errors != errors_offset)
          note($sformatf("%s at offset %0d failed", what, offset));
      end
      note($sformatf("%s at offsets 1 to %0d: %0d later, %0d sooner, %0d errors", what,
                     last_offset, later, sooner, errors - errors_before));
    endtask

    // The offsets run to one past the length of the unstalled layer, which is
    // measured first, and to its last activation beat for the holes.
    static task forward_sweeps(input string name);
      int length;
      int stream;

      load_case(name);
      configure();
      load_weights(1'b0);
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, {name, " START"});
      finish_layer(length, 2);
      stream = act_last_edge - start_edge;
      note($sformatf("unstalled: %0d cycles, last activation beat at offset %0d", length, stream));

      stall_sweep(name, 1, length + 1, length, "res_ready low 1 cycle");
      stall_sweep(name, 2, length + 1, length, "res_ready low 2 cycles");
      stall_sweep(name, 0, stream, length, "act_valid low 1 cycle");
    endtask

    static task test_forward();
      forward_sweeps("forward_s1");
      forward_sweeps("forward_s2");
    endtask

    // =========================================================================
    // Test shapes
    // =========================================================================

    static task test_shapes();
      int    cycles;
      string name;
      real   steady [2][WIDTHS];
      real   whole  [2][WIDTHS];
      real   largest [2];

      for (int index = 0; index < SHAPE_CASES; index++) begin
        name = shape_cases[index];
        run_case(name, READY_HIGH, 1'b0, cycles);
        report_case(cycles);
        if (name == "max_s1")
          largest[0] = per_tile(cycles);
        if (name == "max_s2")
          largest[1] = per_tile(cycles);
      end

      for (int stride = 1; stride <= 2; stride++) begin
        for (int index = 0; index < WIDTHS; index++) begin
          name = $sformatf("width_s%0d_t%0d", stride, width_tiles[index]);
          run_case(name, READY_HIGH, 1'b0, cycles);
          report_case(cycles);
          whole[stride - 1][index]  = per_tile(cycles);
          steady[stride - 1][index] = steady_per_tile();
        end
      end

      $display("");
      $display("  Cycles per tile per input channel against output width, unstalled");
      $display("  (steady: between the first beats of the first and last band rows)");
      $display("  %6s  %10s  %10s  %10s  %10s", "width", "s1 steady", "s1 layer", "s2 steady",
               "s2 layer");
      for (int index = 0; index < WIDTHS; index++)
        $display("  %6d  %10.3f  %10.3f  %10.3f  %10.3f", 2 * width_tiles[index],
                 steady[0][index], whole[0][index], steady[1][index], whole[1][index]);
      $display("  %6d  %10s  %10.3f  %10s  %10.3f", 256, "-", largest[0], "-", largest[1]);
      $display("");
    endtask

    // =========================================================================
    // Test resets
    // =========================================================================

    // CORE_RESET passes through one ctl_clk register after the registered core
    // reset, so a STATUS read accepted two control cycles after the edge that
    // drove rst_n must show the new level. The read is offered to be accepted
    // at exactly that edge.
    static task core_reset_flag(input bit value, input int change_edge, input string what);
      logic [31:0] status;
      @(posedge ctl_clk);
      read_status(status);
      if (status[CORE_RESET] !== value)
        fail($sformatf("%s: STATUS 0x%08h read %0d cycles after rst_n changed", what, status,
                       last_read_edge - change_edge));
    endtask

    // A command offered with a STATUS read in the same cycle, repeated while it
    // is refused. A refusal must match CORE_RESET in that read, and the flag
    // must clear within a few control cycles of the reset's end.
    static task command_after_reset(input logic [31:0] code, input string what,
                                    input int release_edge);
      logic [31:0] status;
      int          attempt;

      attempt = 0;
      write_response = SLVERR;
      while (attempt < 4 && write_response !== OKAY) begin
        attempt++;
        axi_write_read(CONTROL, code, STATUS, code == START);
        status = read_data;
        if (write_edge != read_edge)
          fail($sformatf("%s: command and STATUS read accepted at different edges", what));
        if (write_edge == read_edge) begin
          if (write_response === SLVERR && status[CORE_RESET] !== 1'b1)
            fail($sformatf("%s: refused while STATUS 0x%08h shows the core out of reset", what,
                           status));
          if (write_response === OKAY && status[CORE_RESET] !== 1'b0)
            fail($sformatf("%s: accepted while STATUS 0x%08h shows the core in reset", what,
                           status));
        end
        if (write_response !== OKAY && write_response !== SLVERR)
          fail($sformatf("%s: response %b", what, write_response));
      end
      if (write_response !== OKAY)
        fail($sformatf("%s: still refused %0d cycles after rst_n rose", what,
                       edge_count - release_edge));
      else
        $display("  %s accepted at attempt %0d, %0d cycles after rst_n rose", what, attempt,
                 write_edge - release_edge);
    endtask

    static task check_kept_registers(input string what);
      read_expect(LAYER, case_words[word(LAYER)], OKAY, what);
      read_expect(SIZE,  case_words[word(SIZE)],  OKAY, what);
      read_expect(BANDS, case_words[word(BANDS)], OKAY, what);
      read_expect(BIAS0, case_words[word(BIAS0)], OKAY, what);
      read_expect(BIAS1, case_words[word(BIAS1)], OKAY, what);
    endtask

    static task wait_beats(input int count);
      int waited;
      waited = 0;
      while (exp_index < count && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      if (exp_index < count)
        fail($sformatf("%s: %0d of %0d result beats", case_name, exp_index, count));
    endtask

    static task core_reset_mid_layer();
      int          cycles;
      int          reset_edge;
      int          release_edge;
      logic [31:0] status;

      load_case("reset_s1");
      configure();
      load_weights(1'b0);
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "reset_s1 START");
      wait_beats(case_words[TILES] * 3 / 2);

      // hold results back, then reset with beats waiting in the pipeline
      @(negedge clk);
      ready_mode = READY_LOW;
      repeat (6) @(posedge clk);
      @(negedge clk);
      exp_count = exp_index;
      drive_core_reset(1'b0, reset_edge);
      $display("  core reset at beat %0d of %0d with res_ready low, %0d of %0d activation beats",
               exp_index, case_words[RES_BEATS], act_index, act_count);

      core_reset_flag(1'b1, reset_edge, "CORE_RESET after rst_n fell");
      command(START, SLVERR, "START during the core reset");
      command(LOAD, SLVERR, "LOAD during the core reset");
      check_kept_registers("registers during the core reset");
      read_status(status);
      if (status !== 32'h1 << CORE_RESET)
        fail($sformatf("STATUS 0x%08h during the core reset", status));

      // new streams offered from the first cycle after the reset
      before_control_edge();
      wgt_count  = case_words[WGT_BEATS];
      wgt_armed  = 1'b1;
      wgt_generation++;
      act_generation++;
      ready_mode = READY_HIGH;
      drive_core_reset(1'b1, release_edge);

      command_after_reset(LOAD, "LOAD after the core reset", release_edge);
      wait_weights(last_write_edge);
      read_status(status);
      if (status !== 32'h0)
        fail($sformatf("STATUS 0x%08h after the reset and a new load", status));

      @(negedge clk);
      exp_count = case_words[RES_BEATS];
      res_generation++;
      command(START, OKAY, "reset_s1 START after the core reset");
      finish_layer(cycles);
      report_case(cycles);
    endtask

    // Resets while activation or weight beats are being taken, so that the
    // ready outputs are high when rst_n falls.
    static task core_reset_in_stream(input bit during_load);
      int cycles;
      int reset_edge;
      int release_edge;

      if (during_load) begin
        arm_weights(1'b0);
        command(LOAD, OKAY, "reset_s1 LOAD");
        while (wgt_index < 4)
          @(posedge clk);
      end else begin
        arm_layer(READY_HIGH, 1'b0);
        command(START, OKAY, "reset_s1 START");
        while (act_index < 10)
          @(posedge clk);
      end
      @(negedge clk);
      exp_count = exp_index;
      drive_core_reset(1'b0, reset_edge);
      if (during_load)
        $display("  core reset during a load, %0d of %0d weight beats taken", wgt_index, wgt_count);
      else
        $display("  core reset during a layer, %0d of %0d activation beats taken", act_index,
                 act_count);
      repeat (4) @(posedge ctl_clk);
      before_control_edge();
      wgt_count = case_words[WGT_BEATS];
      wgt_armed = 1'b1;
      wgt_generation++;
      act_armed = 1'b0;
      drive_core_reset(1'b1, release_edge);
      command_after_reset(LOAD, "LOAD after a core reset in a stream", release_edge);
      wait_weights(last_write_edge);

      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "reset_s1 START after a core reset in a stream");
      finish_layer(cycles);
      report_case(cycles);
    endtask

    static task core_reset_idle();
      int cycles;
      int reset_edge;
      int release_edge;

      arm_layer(READY_HIGH, 1'b0);
      drive_core_reset(1'b0, reset_edge);
      core_reset_flag(1'b1, reset_edge, "CORE_RESET after rst_n fell");
      command(START, SLVERR, "START during the idle core reset");
      repeat (4) @(posedge ctl_clk);
      drive_core_reset(1'b1, release_edge);
      command_after_reset(START, "START after the idle core reset", release_edge);
      finish_layer(cycles);
      report_case(cycles);
    endtask

    static task core_reset_release_flag();
      int reset_edge;
      int release_edge;

      drive_core_reset(1'b0, reset_edge);
      repeat (6) @(posedge ctl_clk);
      drive_core_reset(1'b1, release_edge);
      core_reset_flag(1'b0, release_edge, "CORE_RESET after rst_n rose");
    endtask

    static task control_reset_mid_layer();
      int          cycles;
      logic [31:0] status;

      // LOAD_DONE is left set for the reset to clear
      load_case("reset_s2");
      configure();
      arm_weights(1'b0);
      command(LOAD, OKAY, "reset_s2 LOAD");
      wait_weights(last_write_edge, 1'b0);
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "reset_s2 START");
      wait_beats(case_words[TILES] * 3 / 2);

      drive_control_reset(1'b0);
      repeat (6) @(posedge ctl_clk);
      drive_control_reset(1'b1);
      @(posedge ctl_clk);
      $display("  control reset ended at beat %0d of %0d", exp_index, exp_count);

      // first access in the first cycle after the reset
      read_expect(LAYER, 32'h0, OKAY, "LAYER after the control reset");
      read_expect(SIZE,  32'h0, OKAY, "SIZE after the control reset");
      read_expect(BANDS, 32'h0, OKAY, "BANDS after the control reset");
      read_expect(BIAS0, 32'h0, OKAY, "BIAS0 after the control reset");
      read_expect(BIAS1, 32'h0, OKAY, "BIAS1 after the control reset");
      read_expect(ID, regmap_mem[word(ID)], OKAY, "ID after the control reset");
      read_status(status);
      if (status[LAYER_DONE] !== 1'b0 || status[LOAD_DONE] !== 1'b0 || status[CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS 0x%08h after the control reset", status));
      if (exp_index < exp_count && status[BUSY] !== 1'b1)
        fail($sformatf("STATUS 0x%08h shows no layer running with beats still to come", status));
      command(START, SLVERR, "START after the control reset while the layer runs");

      // the running layer keeps the configuration captured at its start
      write_expect(LAYER, regmap_mem[word(LAYER)], OKAY, "LAYER during the layer");
      write_expect(SIZE,  32'h0000_0000, OKAY, "SIZE during the layer");
      write_expect(BIAS0, 32'h7FFF_FFFF, OKAY, "BIAS0 during the layer");
      finish_layer(cycles);
      report_case(cycles);
    endtask

    static task control_reset_mid_load();
      int          cycles;
      logic [31:0] status;

      load_case("width_s1_t8");
      configure();
      arm_weights(1'b1);
      command(LOAD, OKAY, "width_s1_t8 LOAD");
      while (wgt_index < 4)
        @(posedge clk);
      drive_control_reset(1'b0);
      repeat (3) @(posedge ctl_clk);
      drive_control_reset(1'b1);
      @(posedge ctl_clk);
      read_status(status);
      $display("  control reset during the load ended at weight beat %0d of %0d", wgt_index,
               wgt_count);
      if (wgt_index < wgt_count && status !== 32'h1 << LOADING)
        fail($sformatf("STATUS 0x%08h after a control reset during a load", status));
      wait_weights(NO_EDGE);

      configure();
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "width_s1_t8 START after a load with a control reset");
      finish_layer(cycles);
      report_case(cycles);
    endtask

    // A control reset clears the command toggle at its second control edge,
    // which for a reset of one control cycle is the edge where it ends. The
    // core must ignore that change, so each pulse below follows an even or an
    // odd count of accepted commands, and nothing may start after it.
    static task control_reset_pulse(input int commands);
      logic [31:0] status;

      drive_control_reset(1'b0);
      drive_control_reset(1'b1);
      @(negedge clk);
      exp_count = exp_index;
      repeat (64) @(posedge clk);
      read_status(status);
      if (status !== 32'h0)
        fail($sformatf("STATUS 0x%08h after a control reset of one cycle, %0d commands before it",
                       status, commands));
    endtask

    static task control_reset_pulses();
      int cycles;

      load_case("axi_s1");
      control_reset_pulse(1);
      configure();
      load_weights(1'b0);
      control_reset_pulse(1);
      configure();
      load_weights(1'b0);
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "axi_s1 START");
      finish_layer(cycles);
      control_reset_pulse(2);

      configure();
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "axi_s1 START after control resets of one cycle");
      finish_layer(cycles);
      report_case(cycles);
    endtask

    static task test_resets();
      core_reset_mid_layer();
      core_reset_in_stream(1'b0);
      core_reset_in_stream(1'b1);
      core_reset_idle();
      core_reset_release_flag();
      control_reset_mid_layer();
      control_reset_mid_load();
      control_reset_pulses();
    endtask

    // =========================================================================
    // Test axi
    // =========================================================================

    static function logic [31:0] merged(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          old_value[8 * lane +: 8] = data[8 * lane +: 8];
      return old_value;
    endfunction

    static task register_checks();
      logic [31:0] mask;
      logic [31:0] bias;
      logic [31:0] data;
      logic [7:0]  address;

      // values after reset
      read_expect(CONTROL, 32'h0, OKAY, "CONTROL after reset");
      read_expect(STATUS,  32'h0, OKAY, "STATUS after reset");
      for (int index = 2; index <= 6; index++)
        read_expect(8'(4 * index), 32'h0, OKAY, "register after reset");
      read_expect(ID, regmap_mem[word(ID)], OKAY, "ID");

      // writable bits
      for (int index = 2; index <= 6; index++) begin
        address = 8'(4 * index);
        mask = regmap_mem[index];
        write_expect(address, 32'hFFFF_FFFF, OKAY, "all ones");
        read_expect(address, mask, OKAY, "writable bits");
        write_expect(address, 32'h5A5A_A5A5, OKAY, "pattern");
        read_expect(address, 32'h5A5A_A5A5 & mask, OKAY, "pattern");
        write_expect(address, 32'h0, OKAY, "zero");
        read_expect(address, 32'h0, OKAY, "zero");
      end

      // byte lanes
      bias = 32'h1122_3344;
      write_expect(BIAS0, bias, OKAY, "BIAS0");
      for (int strobe = 0; strobe < 16; strobe++) begin
        data = 32'h9E37_79B9 * (strobe + 1);
        write_expect(BIAS0, data, OKAY, "BIAS0 lanes", 4'(strobe));
        bias = merged(bias, data, 4'(strobe));
        read_expect(BIAS0, bias, OKAY, "BIAS0 after a write of some lanes");
      end
      write_expect(LAYER, 32'hFFFF_FFFF, OKAY, "LAYER lane 1", 4'b0010);
      read_expect(LAYER, merged(32'h0, 32'hFFFF_FFFF, 4'b0010) & regmap_mem[word(LAYER)], OKAY,
                  "LAYER after lane 1");

      // unmapped and misaligned addresses
      for (int index = 0; index < 8; index++) begin
        case (index)
          0: address = 8'h20;
          1: address = 8'h24;
          2: address = 8'h80;
          3: address = 8'hFC;
          4: address = 8'h01;
          5: address = 8'h06;
          6: address = 8'h0B;
          default: address = 8'h15;
        endcase
        read_expect(address, 32'h0, SLVERR, "unmapped or misaligned read");
        write_expect(address, 32'hFFFF_FFFF, SLVERR, "unmapped or misaligned write");
      end
      read_expect(LAYER, merged(32'h0, 32'hFFFF_FFFF, 4'b0010) & regmap_mem[word(LAYER)], OKAY,
                  "LAYER after refused writes");
      read_expect(SIZE,  32'h0, OKAY, "SIZE after refused writes");
      read_expect(BANDS, 32'h0, OKAY, "BANDS after refused writes");
      read_expect(BIAS0, bias, OKAY, "BIAS0 after refused writes");
      read_expect(BIAS1, 32'h0, OKAY, "BIAS1 after refused writes");

      // read-only registers and bits
      write_expect(ID, 32'hFFFF_FFFF, OKAY, "ID write");
      read_expect(ID, regmap_mem[word(ID)], OKAY, "ID after a write");
      write_expect(STATUS, 32'hFFFF_FFFF, OKAY, "STATUS write while clear");
      read_expect(STATUS, 32'h0, OKAY, "STATUS after writing ones");
      write_expect(LAYER, 32'h0, OKAY, "LAYER cleared");

      // AW before W, W before AW, slow responses
      axi_write(BIAS1, 32'h1357_9BDF, 4'hF, 0, 3, 0);
      check_write("write with AW first", OKAY);
      read_expect(BIAS1, 32'h1357_9BDF, OKAY, "BIAS1 after AW first");
      axi_write(BIAS1, 32'h2468_ACE0, 4'hF, 3, 0, 0);
      check_write("write with W first", OKAY);
      read_expect(BIAS1, 32'h2468_ACE0, OKAY, "BIAS1 after W first");
      axi_write(BIAS1, 32'h0F0F_0F0F, 4'hF, 2, 2, 3);
      check_write("write with a slow response", OKAY);
      axi_read(BIAS1, 3);
      check_read("slow read of BIAS1", 32'h0F0F_0F0F, OKAY);
      write_expect(BIAS0, 32'h0, OKAY, "BIAS0 cleared");
      write_expect(BIAS1, 32'h0, OKAY, "BIAS1 cleared");
    endtask

    static task same_cycle_checks();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [7:0]  address;

      for (int index = 2; index <= 6; index++) begin
        address   = 8'(4 * index);
        old_value = 32'h0101_0101 * index & regmap_mem[index];
        new_value = 32'hFEDC_BA98 & regmap_mem[index];
        write_expect(address, old_value, OKAY, "value before");
        axi_write_read(address, new_value, address);
        check_write("write beside a read", OKAY);
        if (write_edge == read_edge)
          check_read("read accepted with the write", old_value, OKAY);
        else
          fail($sformatf("write and read of 0x%02h offered together were taken at different edges",
                         address));
        read_expect(address, new_value, OKAY, "value after");
        write_expect(address, 32'h0, OKAY, "register cleared");
      end
      $display("  register map, lanes, refused addresses and read-before-write order checked");
    endtask

    // A half of a write held in the slave must not act alone or with a half
    // of another write.
    static task split_write_checks();
      logic [31:0] contents [7];
      logic [31:0] data;
      logic [7:0]  address;
      logic [7:0]  other;
      int          neighbour;

      for (int index = 2; index <= 6; index++) begin
        contents[index] = 32'h0;
      end

      // W ahead of AW
      for (int index = 2; index <= 6; index++) begin
        address   = 8'(4 * index);
        neighbour = index == 6 ? 2 : index + 1;
        other     = 8'(4 * neighbour);
        contents[index] = 32'h0101_0101 * index & regmap_mem[index];
        write_expect(address, contents[index], OKAY, "value before a write with W first");
        data = ~contents[index];
        axi_write(other, data, 4'hF, 3, 0, 0);
        check_write("write with W first", OKAY);
        contents[neighbour] = data & regmap_mem[neighbour];
        read_expect(address, contents[index], OKAY, "register beside a write with W first");
        read_expect(other, contents[neighbour], OKAY, "register after a write with W first");
      end

      // AW ahead of a one-lane W
      for (int index = 2; index <= 6; index++) begin
        address   = 8'(4 * index);
        neighbour = index == 6 ? 2 : index + 1;
        other     = 8'(4 * neighbour);
        data      = ~contents[index];
        write_expect(other, data, OKAY, "complement before a write with AW first");
        contents[neighbour] = data & regmap_mem[neighbour];
        axi_write(address, 32'h0, 4'b0001, 0, 3, 0);
        check_write("write of lane 0 with AW first", OKAY);
        contents[index] = contents[index] & 32'hFFFF_FF00;
        read_expect(address, contents[index], OKAY, "register after a write of lane 0 with AW first");
      end

      for (int index = 2; index <= 6; index++) begin
        write_expect(8'(4 * index), 32'h0, OKAY, "register cleared");
      end
      $display("  writes with the address or the data held back checked");
    endtask

    // The agent has one access in flight, so this sequence drives the pins
    // itself. A second read is offered while the first response is held, and
    // a write of the second read's register follows it. The second read was
    // accepted before the write took effect, so it returns the old value.
    static task queued_read_checks();
      logic [31:0] expected [2];
      logic [31:0] new_value;
      logic [33:0] response [2];
      logic [1:0]  b_response;
      int          responses;
      int          waited;
      bit          accepted;
      bit          behind;
      bit          ar_done;
      bit          aw_done;
      bit          w_done;
      bit          b_done;

      expected[0] = 32'h3C5A_96E1;
      expected[1] = 32'hC3A5_691E;
      new_value   = 32'h0F1E_2D3C;
      write_expect(BIAS0, expected[0], OKAY, "BIAS0 before queued reads");
      write_expect(BIAS1, expected[1], OKAY, "BIAS1 before queued reads");

      // first read, its response held
      @(negedge clk);
      axi_araddr  = BIAS0;
      axi_arvalid = 1'b1;
      axi_rready  = 1'b0;
      accepted    = 1'b0;
      waited      = 0;
      while (!accepted && waited < AXI_TIMEOUT) begin
        @(posedge ctl_clk);
        accepted = axi_arready === 1'b1;
        waited++;
      end
      @(negedge clk);
      axi_arvalid = 1'b0;
      waited = 0;
      while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
        @(posedge ctl_clk);
        waited++;
      end
      if (!accepted || axi_rvalid !== 1'b1)
        fail("queued reads: the first read got no response");

      // second read while the first response waits
      @(negedge clk);
      axi_araddr  = BIAS1;
      axi_arvalid = 1'b1;
      behind      = 1'b0;
      waited      = 0;
      while (!behind && waited < 8) begin
        @(posedge ctl_clk);
        behind = axi_arready === 1'b1;
        waited++;
      end

      // write of the queued register
      @(negedge clk);
      ar_done = behind;
      aw_done = !behind;
      w_done  = !behind;
      b_done  = !behind;
      axi_arvalid = !ar_done;
      if (behind) begin
        axi_awaddr  = BIAS1;
        axi_wdata   = new_value;
        axi_wstrb   = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
        axi_bready  = 1'b1;
      end

      // responses, the first held four more cycles
      responses = 0;
      waited    = 0;
      while ((responses < 2 || !b_done) && waited < AXI_TIMEOUT) begin
        @(posedge ctl_clk);
        waited++;
        if (axi_rready && axi_rvalid === 1'b1) begin
          if (responses < 2)
            response[responses] = {axi_rresp, axi_rdata};
          responses++;
        end
        if (axi_bready && axi_bvalid === 1'b1 && aw_done && w_done) begin
          b_response = axi_bresp;
          b_done     = 1'b1;
        end
        if (axi_awvalid && axi_awready === 1'b1)
          aw_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1)
          w_done = 1'b1;
        if (axi_arvalid && axi_arready === 1'b1)
          ar_done = 1'b1;
        @(negedge clk);
        axi_arvalid = !ar_done;
        axi_awvalid = !aw_done;
        axi_wvalid  = !w_done;
        axi_rready  = waited >= 4;
      end
      @(negedge clk);
      axi_arvalid = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b0;
      axi_rready  = 1'b0;

      if (responses != 2)
        fail($sformatf("queued reads: %0d read responses, expected 2", responses));
      for (int index = 0; index < responses && index < 2; index++) begin
        if (response[index] !== {OKAY, expected[index]})
          fail($sformatf("queued reads: response %0d is 0x%08h with %b, expected 0x%08h with OKAY",
                         index, response[index][31:0], response[index][33:32], expected[index]));
      end
      if (behind) begin
        if (!b_done || b_response !== OKAY)
          fail("queued reads: the write behind the second read got no OKAY response");
        read_expect(BIAS1, new_value, OKAY, "BIAS1 after the write behind a queued read");
        $display("  read accepted behind a held response, then a write of its register, checked");
      end else begin
        $display("  second read held back until the first response was taken, checked");
      end
      write_expect(BIAS0, 32'h0, OKAY, "BIAS0 cleared");
      write_expect(BIAS1, 32'h0, OKAY, "BIAS1 cleared");
    endtask

    static task size_checks();
      int count;
      int reset_edge;

      for (int index = 0; index < 4 * SIZE_DEPTH; index++)
        size_mem[index] = '0;
      $readmemh({CASES_DIR, "sizes.hex"}, size_mem);
      count = 0;
      while (count < SIZE_DEPTH && size_mem[4 * count + 1] !== 32'h0
             && !$isunknown(size_mem[4 * count + 1])) begin
        write_expect(LAYER, size_mem[4 * count], OKAY, "LAYER for a size check");
        write_expect(SIZE,  size_mem[4 * count + 1], OKAY, "SIZE for a size check");
        write_expect(BANDS, size_mem[4 * count + 2], OKAY, "BANDS for a size check");
        if (size_mem[4 * count + 3] == 0) begin
          command(START, SLVERR, $sformatf("START with illegal SIZE 0x%08h",
                                           size_mem[4 * count + 1]));
          wait_status(BUSY, 1'b0, 1, "BUSY after a refused START");
        end else begin
          // a legal START waits for activations until a core reset aborts it
          @(negedge clk);
          act_junk = 1'b0;
          command(START, OKAY, $sformatf("START with legal SIZE 0x%08h", size_mem[4 * count + 1]));
          wait_status(BUSY, 1'b1, 1, "BUSY after an accepted START");
          drive_core_reset(1'b0, reset_edge);
          repeat (3) @(posedge ctl_clk);
          drive_core_reset(1'b1, reset_edge);
          wait_status(CORE_RESET, 1'b0, 8, "CORE_RESET after aborting a layer");
          read_expect(STATUS, 32'h0, OKAY, "STATUS after aborting a layer");
          @(negedge clk);
          act_junk = 1'b1;
        end
        count++;
      end
      if (count == 0)
        fail("no size checks read");
      $display("  %0d START size checks on both sides of each bound", count);
    endtask

    static task command_checks();
      int          cycles;
      logic [31:0] status;

      load_case("axi_s1");
      configure();

      // refused command codes start nothing, with junk offered on both streams
      command(32'h0, SLVERR, "no command bit");
      command(32'h3, SLVERR, "both command bits");
      command(32'hFFFF_FFFC, SLVERR, "command bits clear in byte 0");
      write_expect(CONTROL, START, SLVERR, "START without lane 0", 4'b1110);
      write_expect(CONTROL, LOAD, SLVERR, "LOAD without lane 0", 4'b1110);
      repeat (40) @(posedge clk);
      read_expect(STATUS, 32'h0, OKAY, "STATUS after refused commands");

      // LOAD with no weights offered yet, then commands while it runs
      @(negedge clk);
      wgt_junk = 1'b0;
      command(LOAD, OKAY, "axi_s1 LOAD");
      command(LOAD, SLVERR, "LOAD while loading");
      command(START, SLVERR, "START while loading");
      read_expect(STATUS, 32'h1 << LOADING, OKAY, "STATUS while loading");
      arm_weights(1'b0);
      wgt_junk = 1'b1;
      wait_weights(NO_EDGE);
      repeat (40) @(posedge clk);
      read_expect(STATUS, 32'h0, OKAY, "STATUS after the load");

      // a layer held at its start by the activation stream, with commands and
      // weight beats offered while it runs
      @(negedge clk);
      act_junk = 1'b0;
      arm_results(READY_HIGH);
      command(START, OKAY, "axi_s1 START");
      command(START, SLVERR, "START while busy");
      command(LOAD, SLVERR, "LOAD while busy");
      read_expect(STATUS, 32'h1 << BUSY, OKAY, "STATUS while busy");
      arm_activations(1'b0);
      act_junk = 1'b1;
      finish_layer(cycles);
      report_case(cycles);
      repeat (40) @(posedge clk);
      read_expect(STATUS, 32'h0, OKAY, "STATUS after the layer");

      // sticky bits
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, "axi_s1 START");
      wait_results();
      wait_status(LAYER_DONE, 1'b1, 8, "LAYER_DONE");
      arm_weights(1'b0);
      command(LOAD, OKAY, "axi_s1 LOAD for the sticky bits");
      wait_status(LOAD_DONE, 1'b1, 64, "LOAD_DONE");
      read_expect(STATUS, 32'h1 << LAYER_DONE | 32'h1 << LOAD_DONE, OKAY, "both sticky bits");
      write_expect(STATUS, 32'h0, OKAY, "STATUS write of zero");
      read_expect(STATUS, 32'h1 << LAYER_DONE | 32'h1 << LOAD_DONE, OKAY, "sticky bits after zero");
      write_expect(STATUS, 32'hFFFF_FFFF, OKAY, "STATUS without lane 0", 4'b1110);
      read_expect(STATUS, 32'h1 << LAYER_DONE | 32'h1 << LOAD_DONE, OKAY,
                  "sticky bits after lanes 3 to 1");
      write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
      read_expect(STATUS, 32'h1 << LOAD_DONE, OKAY, "LOAD_DONE alone");
      write_expect(STATUS, 32'h1 << LOAD_DONE, OKAY, "clear LOAD_DONE");
      read_expect(STATUS, 32'h0, OKAY, "sticky bits cleared");
      @(negedge clk);
      wgt_armed = 1'b0;
      act_armed = 1'b0;

      // back-to-back layers, the second START in the cycle after BUSY clears
      load_case("axi_s2");
      configure();
      load_weights(1'b0);
      for (int layer = 0; layer < 2; layer++) begin
        arm_layer(READY_HIGH, 1'b0);
        if (layer == 1) begin
          do
            read_status(status);
          while (status[BUSY] === 1'b1);
        end
        command(START, OKAY, "axi_s2 START");
        wait_results();
        repeat (16) @(posedge clk);
        if (act_index != act_count || exp_index != exp_count)
          fail("back-to-back layer did not run exactly once");
        if (beat_edge[0] <= start_edge)
          fail("back-to-back layer: result beat before its START command");
        report_case(beat_edge[exp_count - 1] - start_edge);
      end
      layer_done_check();
      write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
      @(negedge clk);
      act_armed = 1'b0;
      $display("  command codes, busy refusals, sticky bits and back-to-back commands checked");
    endtask

    // A W1C write and a STATUS read accepted at one edge, swept across the
    // edge at which the event sets the bit. The read shows the bit before the
    // write, and the bit must end set unless it was already set then. The
    // reads also catch BUSY or LOADING clearing apart from its sticky bit,
    // which sits two places above it.
    static task sticky_race(input int bit_index);
      logic [31:0] status;
      logic [31:0] final_status;
      bit          same_edge;
      int          kept;
      int          cleared;

      kept    = 0;
      cleared = 0;
      for (int delay = 0; delay < 24; delay++) begin
        if (bit_index == LAYER_DONE) begin
          arm_layer(READY_HIGH, 1'b0);
          command(START, OKAY, "axi_s2 START");
          wait_beats(exp_count - 4);
        end else begin
          arm_weights(1'b0);
          command(LOAD, OKAY, "axi_s2 LOAD");
          while (wgt_index < wgt_count - 4)
            @(posedge clk);
        end
        repeat (delay) @(posedge clk);
        axi_write_read(STATUS, 32'h1 << bit_index, STATUS);
        status = read_data;
        same_edge = write_edge == read_edge;
        if (status[bit_index - 2] === 1'b0 && status[bit_index] !== 1'b1)
          fail($sformatf("STATUS 0x%08h shows the action ended without its sticky bit", status));
        check_write("W1C beside a STATUS read", OKAY);
        wait_status(bit_index == LAYER_DONE ? BUSY : LOADING, 1'b0, 16, "end of the action");
        read_status(final_status);
        if (same_edge) begin
          if (final_status[bit_index] !== !status[bit_index])
            fail($sformatf("W1C of STATUS bit %0d: read 0x%08h at the write, 0x%08h after",
                           bit_index, status, final_status));
          if (status[bit_index])
            cleared++;
          else
            kept++;
        end
        write_expect(STATUS, 32'h1 << bit_index, OKAY, "clear the sticky bit");
        @(negedge clk);
        act_armed = 1'b0;
        wgt_armed = 1'b0;
      end
      if (kept == 0 || cleared == 0)
        fail($sformatf("W1C sweep of STATUS bit %0d did not straddle its event", bit_index));
      $display("  W1C of STATUS bit %0d swept across its event: %0d kept, %0d cleared", bit_index,
               kept, cleared);
    endtask

    static task test_axi();
      register_checks();
      same_cycle_checks();
      split_write_checks();
      queued_read_checks();
      size_checks();
      command_checks();
      sticky_race(LAYER_DONE);
      sticky_race(LOAD_DONE);
    endtask

    // =========================================================================
    // Test clamp
    // =========================================================================

    static task layer_field_checks();
      logic [31:0] mask;
      logic [31:0] fields;
      logic [31:0] lane_bits;
      int          count;

      for (int index = 0; index < FIELD_DEPTH; index++)
        field_mem[index] = '0;
      $readmemh({CASES_DIR, "layer_fields.hex"}, field_mem);
      mask = regmap_mem[word(LAYER)];
      read_expect(LAYER, 32'h0, OKAY, "LAYER after reset");

      // each field alone
      fields = 32'h0;
      count  = 0;
      while (count < FIELD_DEPTH && field_mem[count] !== 32'h0
             && !$isunknown(field_mem[count])) begin
        write_expect(LAYER, field_mem[count], OKAY, "LAYER field");
        read_expect(LAYER, field_mem[count], OKAY, "LAYER field read back");
        fields |= field_mem[count];
        count++;
      end
      if (count == 0 || fields !== mask)
        fail($sformatf("%0d LAYER field words cover 0x%08h, the writable bits are 0x%08h", count,
                       fields, mask));

      // byte lanes, each written alone from 0 and from all ones
      for (int lane = 0; lane < 4; lane++) begin
        lane_bits = 32'hFF << (8 * lane);
        write_expect(LAYER, 32'h0, OKAY, "LAYER cleared");
        write_expect(LAYER, 32'hFFFF_FFFF, OKAY, "LAYER ones in one lane", 4'(1 << lane));
        read_expect(LAYER, mask & lane_bits, OKAY, "LAYER after ones in one lane");
        write_expect(LAYER, 32'hFFFF_FFFF, OKAY, "LAYER all ones");
        write_expect(LAYER, 32'h0, OKAY, "LAYER zeros in one lane", 4'(1 << lane));
        read_expect(LAYER, mask & ~lane_bits, OKAY, "LAYER after zeros in one lane");
      end

      // unused bits
      write_expect(LAYER, ~mask, OKAY, "LAYER unused bits");
      read_expect(LAYER, 32'h0, OKAY, "LAYER after a write of its unused bits");
      write_expect(LAYER, 32'hFFFF_FFFF, OKAY, "LAYER all ones");
      read_expect(LAYER, mask, OKAY, "LAYER after a write of all ones");
      write_expect(LAYER, 32'h0, OKAY, "LAYER cleared");

      read_expect(ID, regmap_mem[word(ID)], OKAY, "ID");
      write_expect(ID, 32'h0, OKAY, "ID write");
      read_expect(ID, regmap_mem[word(ID)], OKAY, "ID after a write");
      $display("  LAYER: %0d field values, lanes and unused bits checked, writable bits 0x%08h",
               count, mask);
    endtask

    // Clamp cases of one stride share their weights, which are loaded again
    // only when a case's weight beats differ from the last ones loaded.
    static task load_new_weights();
      bit same;
      same = loaded_count == case_words[WGT_BEATS];
      for (int index = 0; same && index < loaded_count; index++)
        same = loaded_wgt[index] === wgt_mem[index];
      if (!same) begin
        load_weights(1'b0);
        loaded_count = case_words[WGT_BEATS];
        for (int index = 0; index < loaded_count; index++)
          loaded_wgt[index] = wgt_mem[index];
      end
    endtask

    static task clamp_start(input string what);
      int cycles;
      arm_layer(READY_HIGH, 1'b0);
      command(START, OKAY, what);
      finish_layer(cycles, 4);
    endtask

    // Where the LAYER word alone fixes the outcome, the results are also held
    // to it: every byte is the bound for a negative bound with ReLU or for
    // -128 without, and a bound of 127 changes nothing, so the layer is run
    // again with CLAMP cleared against the same vectors.
    static task clamp_layer(input string name);
      logic [31:0] layer;
      logic [7:0]  bound;

      load_case(name);
      configure();
      layer = case_words[word(LAYER)];
      bound = layer[CLAMP_MAX_LOW +: 8];
      read_expect(LAYER, layer, OKAY, {name, " LAYER"});
      load_new_weights();

      @(negedge clk);
      bound_only = layer[CLAMP_BIT] && (layer[RELU_BIT] ? bound[7] : bound == 8'h80);
      bound_byte = bound;
      clamp_start({name, " START"});
      bound_only = 1'b0;

      if (layer[CLAMP_BIT] && bound == 8'h7F) begin
        write_expect(LAYER, layer & ~(32'h1 << CLAMP_BIT), OKAY, {name, " LAYER without CLAMP"});
        clamp_start({name, " START without CLAMP"});
      end
    endtask

    static task clamp_sweep();
      int    layers;
      string name;

      layers = 0;
      for (int stride = 1; stride <= 2; stride++) begin
        for (int index = 0; index < CLAMP_BOUNDS; index++) begin
          for (int relu = 0; relu <= 1; relu++) begin
            name = $sformatf("clamp_s%0d_%s%0d_r%0d", stride, clamp_bounds[index] < 0 ? "n" : "p",
                             clamp_bounds[index] < 0 ? -clamp_bounds[index] : clamp_bounds[index],
                             relu);
            clamp_layer(name);
            layers++;
          end
        end
        clamp_layer($sformatf("clamp_s%0d_far", stride));
        layers++;
      end
      $display("  %0d clamped layers bit-exact, %0d result beats so far", layers, res_checked);
    endtask

    static function string next_name(input int index);
      return $sformatf("clamp_next_%s", index == 0 ? "a" : index == 1 ? "b" : "c");
    endfunction

    // Each layer waits for its first activation beat while LAYER is written
    // with the next case's word. The layer must keep the clamp captured by its
    // START, and the next START, with no other write, must take the new one.
    static task layer_write_checks();
      int cycles;

      for (int index = 0; index < 3; index++) begin
        load_case(next_name(index));
        if (index == 0)
          first_words = case_words;
        next_layer[index] = case_words[word(LAYER)];
        for (int position = 0; position < 16; position++) begin
          if (position != word(LAYER) && case_words[position] !== first_words[position])
            fail($sformatf("%s differs from %s outside LAYER", case_name, next_name(0)));
        end
      end

      load_case(next_name(0));
      configure();
      load_new_weights();
      for (int index = 0; index < 3; index++) begin
        load_case(next_name(index));
        @(negedge clk);
        act_junk = 1'b0;
        arm_results(READY_HIGH);
        command(START, OKAY, {case_name, " START"});
        if (index < 2) begin
          write_expect(LAYER, next_layer[index + 1], OKAY, "LAYER during the layer");
          read_expect(LAYER, next_layer[index + 1], OKAY, "LAYER written during the layer");
        end
        read_expect(STATUS, 32'h1 << BUSY, OKAY, "STATUS with the layer waiting for activations");
        arm_activations(1'b0);
        act_junk = 1'b1;
        finish_layer(cycles, 4);
        if (index < 2)
          note($sformatf("%4d beats bit-exact with LAYER set to 0x%08h during the layer",
                         exp_count, next_layer[index + 1]));
        else
          note($sformatf("%4d beats bit-exact", exp_count));
      end
    endtask

    // The captured clamp of this case selects the bound in every lane,
    // whatever the sum, and the captured fields have no reset. rst_n is
    // sampled low at reset_edge + 1, and the result register loads 0 at the
    // next edge, so res_data must read 0 from there until the first cycle
    // after the reset ends. The idle pipeline may load it after that.
    static task clamp_reset_checks();
      int reset_edge;
      int release_edge;

      clamp_layer("clamp_s2_n1_r1");
      @(negedge clk);
      zero_checked = 0;
      zero_wrong   = 0;
      zero_edge    = NO_EDGE;
      drive_core_reset(1'b0, reset_edge);
      zero_from  = reset_edge + 3;
      zero_until = WATCHDOG_CYCLES;
      repeat (4) @(posedge ctl_clk);
      drive_core_reset(1'b1, release_edge);
      zero_until = release_edge + 2;
      repeat (4) @(posedge clk);
      if (zero_checked == 0 || zero_wrong != 0)
        fail($sformatf("res_data not 0 at %0d of %0d edges from %0d to %0d, first at %0d",
                       zero_wrong, zero_checked, zero_from, zero_until, zero_edge));
      else
        $display("  res_data 0 at all %0d edges of the core reset and the first after it",
                 zero_checked);
      zero_from  = NO_EDGE;
      zero_until = NO_EDGE;

      wait_status(CORE_RESET, 1'b0, 8, "CORE_RESET after the reset");
      @(negedge clk);
      bound_only = 1'b1;
      clamp_start("clamp_s2_n1_r1 START after the core reset");
      bound_only = 1'b0;
      note($sformatf("%4d beats bit-exact after the core reset", exp_count));
    endtask

    static task test_clamp();
      layer_field_checks();
      clamp_sweep();
      layer_write_checks();
      clamp_reset_checks();
    endtask

    // =========================================================================
    // Power-up
    // =========================================================================

    static task power_up_reset();
      repeat (8) @(posedge ctl_clk);
      rst_n_request     = 1'b1;
      ctl_rst_n_request = 1'b1;
      @(negedge clk);
      repeat (4) @(posedge ctl_clk);
      outputs_known = 1'b1;
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    act_random  = 32'h85EB_CA6B ^ (seed * 3);
    wgt_random  = 32'hC2B2_AE35 ^ (seed * 5);
    res_random  = 32'h27D4_EB2F ^ (seed * 7);
    $readmemh({CASES_DIR, "regmap.hex"}, regmap_mem);
    if (regmap_mem[word(ID)] === 32'h0 || $isunknown(regmap_mem[word(ID)]))
      fail("register map vectors missing");

    // The ID's low byte is the block's output channel count, so vectors and
    // define must agree.
    if (regmap_mem[word(ID)][7:0] !== 8'(OUT_CHANNELS))
      fail($sformatf("ID 0x%08h of the vectors in %s is not that of %0d output channels",
                     regmap_mem[word(ID)], CASES_DIR, OUT_CHANNELS));
    $display("test=%s seed=%0d period %.3f ns", test_name, seed, period_ns);

    bench::power_up_reset();
    case (test_name)
      "workload": bench::test_workload();
      "stalls":   bench::test_stalls();
      "shapes":   bench::test_shapes();
      "resets":   bench::test_resets();
      "axi":      bench::test_axi();
      "toggle":   bench::test_toggle();
      "forward":  bench::test_forward();
      "clamp":    bench::test_clamp();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (16) @(posedge clk);

    $display("test=%s finished after %0d cycles", test_name, edge_count);
    report_beats();
    if (errors != 0) begin
      $display("BENCH FAIL: test=%s, %0d errors", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
