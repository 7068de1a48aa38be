// =============================================================================
// wce_extra_tb.sv
// AXI, reset and activation cadence runs of both blocks
// =============================================================================

// Block and vector folder, those of electra_wce unless defined on the command line
`ifndef WCE_DUT
`define WCE_DUT electra_wce
`endif
`ifndef WCE_CASES
`define WCE_CASES "tests/cases/"
`endif

module wce_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int ACT_DEPTH       = 1024;
  localparam int WGT_DEPTH       = 256;
  localparam int RES_DEPTH       = 256;
  localparam int WRITE_DEPTH     = 16;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int STALL_CYCLES    = 4000;
  localparam int AXI_TIMEOUT     = 96;
  localparam int ERROR_LIMIT     = 20;
  localparam int NO_EDGE         = -1000000;

  localparam string CASES_DIR = `WCE_CASES;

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

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] LOAD  = 32'h2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // words of a case file beyond the register words
  localparam int ACT_BEATS = 8;
  localparam int ACT_LINES = 9;
  localparam int WGT_BEATS = 10;
  localparam int RES_BEATS = 11;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         clk         = 1'b0;
  logic         ctl_clk     = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ctl_rst_n   = 1'b0;
  logic         rst_n_next  = 1'b0;
  logic         ctl_rst_n_next = 1'b0;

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

  // edge_count numbers the latest rising edge of clk and is updated before
  // the edge, so every process woken by the edge reads the same number.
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
  // Errors and watchdog
  // ===========================================================================

  int    errors    = 0;
  string test_name = "overlap";

  int act_taken   = 0;
  int wgt_taken   = 0;
  int res_checked = 0;

  // outputs are judged once the first reset has acted
  bit outputs_known = 1'b0;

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

  int unsigned junk_state = 32'h9E37_79B9;

  function automatic logic [31:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  // ===========================================================================
  // AXI4-Lite monitor
  // ===========================================================================

  int          aw_taken  = 0;
  int          w_taken   = 0;
  int          b_taken   = 0;
  int          ar_taken  = 0;
  int          r_taken   = 0;
  bit          b_pending = 1'b0;
  bit          r_pending = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge ctl_clk) begin : axi_monitor
    if (b_pending && !(axi_bvalid === 1'b1 && axi_bresp === b_held))
      fail("write response changed or withdrawn before it was taken");
    if (r_pending && !(axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} === r_held))
      fail("read response changed or withdrawn before it was taken");

    // one response per completed request
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (b_taken >= aw_taken || b_taken >= w_taken)
        fail("write response without a write whose address and data were both taken");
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
  // Activation and weight streams
  // ===========================================================================

  // A stream offers random junk whenever none is due, so taking a beat
  // outside a layer or a load is an error.
  logic [127:0] act_mem [ACT_DEPTH];
  logic [63:0]  wgt_mem [WGT_DEPTH];
  int           act_count = 0;
  int           act_lines = 1;
  int           act_index = 0;
  bit           act_armed = 1'b0;
  int           wgt_count = 0;
  int           wgt_index = 0;
  bit           wgt_armed = 1'b0;

  // Source cadence of a layer. A periodic source raises act_valid in one
  // cycle of every source_period, source_phase cycles after source_origin. A
  // registered source raises it in the cycle after each cycle with act_ready
  // high, from source_phase cycles after act_ready first rises in the layer.
  // Both offer the next beat whenever act_valid is high and junk otherwise.
  localparam int SOURCE_STEADY     = 0;
  localparam int SOURCE_PERIODIC   = 1;
  localparam int SOURCE_REGISTERED = 2;

  int source_kind   = SOURCE_STEADY;
  int source_period = 1;
  int source_phase  = 0;
  int source_origin = 0;
  int ready_rise    = NO_EDGE;

  // stream history for the report of a layer that stops
  int          last_take_edge = 0;
  int          idle_cycles    = 0;
  int          idle_valid     = 0;
  int          idle_ready     = 0;
  int          source_gaps    = 0;
  logic [15:0] valid_trace    = '0;
  logic [15:0] ready_trace    = '0;

  // act_ready falls without a transfer
  // ready_idle marks a cycle with act_ready high, no transfer, a beat of the
  // layer still due and rst_n sampled high at its closing edge. act_ready must
  // then stay high in the next cycle, because only a transfer or a core reset
  // may close the port while a layer runs.
  bit ready_watch      = 1'b0;
  bit ready_idle       = 1'b0;
  int ready_idle_count = 0;
  int ready_falls      = 0;
  int ready_fall_edge  = NO_EDGE;

  function automatic bit source_offers();
    case (source_kind)
      SOURCE_PERIODIC:
        return edge_count >= source_origin
               && (edge_count - source_origin) % source_period == source_phase;
      SOURCE_REGISTERED:
        return ready_rise != NO_EDGE && edge_count >= ready_rise + source_phase
               && act_ready === 1'b1;
      default:
        return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : activation_driver
    if (ready_idle && act_ready !== 1'b1) begin
      ready_falls++;
      if (ready_fall_edge == NO_EDGE)
        ready_fall_edge = edge_count - 1;
    end
    ready_idle = ready_watch && act_armed && act_index < act_count && act_ready === 1'b1
                 && act_valid !== 1'b1 && rst_n === 1'b1;
    ready_idle_count += ready_idle;

    valid_trace = {valid_trace[14:0], act_valid};
    ready_trace = {ready_trace[14:0], act_ready === 1'b1};
    if (act_armed && act_ready === 1'b1 && ready_rise == NO_EDGE)
      ready_rise = edge_count;

    if (act_valid && act_ready === 1'b1) begin
      if (!act_armed || act_index >= act_count)
        fail($sformatf("activation beat taken outside a layer (beat %0d of %0d)", act_index,
                       act_count));
      act_index++;
      act_taken++;
      last_take_edge = edge_count;
      idle_cycles    = 0;
      idle_valid     = 0;
      idle_ready     = 0;
    end else begin
      idle_cycles++;
      idle_valid += act_valid;
      idle_ready += act_ready === 1'b1;
    end

    if (act_armed && act_index < act_count && source_kind != SOURCE_STEADY && !source_offers()) begin
      source_gaps += act_index > 0;
      act_valid <= 1'b0;
      act_data  <= {junk(), junk(), junk(), junk()};
    end else if (act_armed && act_index < act_count) begin
      act_valid <= 1'b1;
      act_data  <= act_mem[act_index % act_lines];
    end else begin
      act_valid <= 1'b1;
      act_data  <= {junk(), junk(), junk(), junk()};
    end
  end

  always @(posedge clk) begin : weight_driver
    if (wgt_valid && wgt_ready === 1'b1) begin
      if (!wgt_armed || wgt_index >= wgt_count)
        fail($sformatf("weight beat taken outside a load (beat %0d of %0d)", wgt_index, wgt_count));
      wgt_index++;
      wgt_taken++;
    end
    if (wgt_armed && wgt_index < wgt_count) begin
      wgt_valid <= 1'b1;
      wgt_data  <= wgt_mem[wgt_index];
    end else begin
      wgt_valid <= 1'b1;
      wgt_data  <= {junk(), junk()};
    end
  end

  // ===========================================================================
  // Result monitor
  // ===========================================================================

  // A beat is taken whenever res_valid is high, because the consumer must
  // take every beat that it allowed.
  logic [63:0] res_mem [RES_DEPTH];
  string       case_name = "";
  int          exp_count = 0;
  int          exp_index = 0;
  bit          ready_high = 1'b1;
  bit          ready_before = 1'b0;

  always @(posedge clk) begin : result_monitor
    if (res_valid === 1'b1 && outputs_known) begin
      if (!ready_before)
        fail("res_valid high in a cycle after res_ready was low");
      if (exp_index >= exp_count)
        fail($sformatf("%s: result beat 0x%016h beyond the %0d expected", case_name, res_data,
                       exp_count));
      else if (res_data !== res_mem[exp_index])
        fail($sformatf("%s: result beat %0d is 0x%016h, expected 0x%016h", case_name, exp_index,
                       res_data, res_mem[exp_index]));
      else
        res_checked++;
      exp_index++;
    end
    ready_before = res_ready;
    res_ready <= ready_high;
  end

  // res_data must read 0 at every edge from zero_from to zero_until.
  int zero_from    = NO_EDGE;
  int zero_until   = NO_EDGE;
  int zero_checked = 0;
  int zero_wrong   = 0;

  always @(posedge clk) begin : result_zero_monitor
    if (edge_count >= zero_from && edge_count <= zero_until) begin
      zero_checked++;
      if (res_data !== 64'h0)
        zero_wrong++;
    end
  end

  // ===========================================================================
  // Resets and reset checker
  // ===========================================================================

  // The reset inputs follow their requests at falling edges of clk, from this
  // block, so the design's logic settles before the next rising edge.
  // With drop_on_last armed, rst_n falls in the cycle that carries the last
  // result beat of the layer, so the core is reset at the beat's own edge.
  bit drop_on_last = 1'b0;

  // With end_delay at 0 or more, rst_n is first sampled low end_delay edges
  // after the edge that takes the last result beat, and stays low for
  // end_length edges. end_on_ctl records whether that edge of the last beat
  // is also a rising edge of ctl_clk, which then reads 0 in the beat's cycle.
  int end_delay    = -1;
  int end_length   = 1;
  int end_wait     = -1;
  int end_low_left = 0;
  bit end_on_ctl   = 1'b0;

  always @(negedge clk) begin
    if (drop_on_last && res_valid === 1'b1 && exp_index == exp_count - 1) begin
      rst_n_next   = 1'b0;
      drop_on_last = 1'b0;
    end

    if (end_low_left > 0) begin
      end_low_left--;
      if (end_low_left == 0)
        rst_n_next = 1'b1;
    end
    if (end_delay >= 0 && res_valid === 1'b1 && exp_index == exp_count - 1) begin
      end_wait   = end_delay;
      end_on_ctl = ctl_clk === 1'b0;
      end_delay  = -1;
    end
    if (end_wait == 0) begin
      rst_n_next   = 1'b0;
      end_low_left = end_length;
    end
    if (end_wait >= 0)
      end_wait--;

    rst_n     = rst_n_next;
    ctl_rst_n = ctl_rst_n_next;
  end

  // At an edge the checker judges the cycle just ended, in which the domain
  // was in reset if its reset input was low at the edge before.
  bit core_low_before = 1'b0;
  bit ctl_low_before  = 1'b0;

  always @(posedge clk) begin : core_reset_checker
    if (core_low_before && (act_ready === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1))
      fail("stream ready or result valid high while the core is in reset");
    core_low_before = !rst_n;
    if (outputs_known && $isunknown({act_ready, wgt_ready, res_valid}))
      fail("core stream control output unknown");
  end

  always @(posedge ctl_clk) begin : control_reset_checker
    if (ctl_low_before && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1
                           || axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
      fail("AXI ready or response valid high while the control domain is in reset");
    ctl_low_before = !ctl_rst_n;
    if (outputs_known && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI control output unknown");
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] case_words [16];
  logic [31:0] regmap_mem [8];

  function automatic int word(input logic [7:0] address);
    return int'(address) / 4;
  endfunction

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Writes are posted in a list and run as one job, AW and W each walking
  // the list on their own. The next AW or W is offered as soon as the one
  // before it was taken, whether or not its B response has been taken, so
  // the slave sees overlapped writes. Delays count control cycles from the
  // transfer before on the same channel.
  //
  // The agent drives the pins from this module-level process at falling
  // edges of clk. Driven from a waiting class task, the simulator did not
  // pass the new levels through the design before the next edge.
  logic [7:0]  post_address  [WRITE_DEPTH];
  logic [31:0] post_data     [WRITE_DEPTH];
  logic [3:0]  post_strobe   [WRITE_DEPTH];
  int          post_aw_delay [WRITE_DEPTH];
  int          post_w_delay  [WRITE_DEPTH];
  int          post_b_delay  [WRITE_DEPTH];
  logic [1:0]  post_response [WRITE_DEPTH];
  int          posted = 0;
  int          answered = 0;

  int          jobs_posted = 0;
  int          jobs_served = 0;
  bit          job_read = 1'b0;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_answered;

  int          overlap_lists = 0;
  int          done_set      = 0;
  int          done_none     = 0;

  initial begin : axi_agent
    int aw_index;
    int w_index;
    int aw_wait;
    int w_wait;
    int b_wait;
    int waited;
    bit ar_done;

    forever begin
      wait (jobs_posted != jobs_served);
      waited = 0;
      if (job_read) begin
        ar_done       = 1'b0;
        read_answered = 1'b0;
        read_data     = 'x;
        read_response = 2'bxx;
        while (!read_answered && waited < AXI_TIMEOUT) begin
          @(negedge clk);
          axi_araddr  = read_address;
          axi_arvalid = !ar_done;
          axi_rready  = ar_done;
          @(posedge ctl_clk);
          waited++;
          if (axi_rready && axi_rvalid === 1'b1) begin
            read_answered = 1'b1;
            read_data     = axi_rdata;
            read_response = axi_rresp;
          end
          if (axi_arvalid && axi_arready === 1'b1)
            ar_done = 1'b1;
        end
      end else begin
        aw_index = 0;
        w_index  = 0;
        answered = 0;
        aw_wait  = post_aw_delay[0];
        w_wait   = post_w_delay[0];
        b_wait   = post_b_delay[0];
        while (answered < posted && waited < AXI_TIMEOUT * posted) begin
          @(negedge clk);
          axi_awvalid = aw_index < posted && aw_wait == 0;
          axi_awaddr  = post_address[aw_index < posted ? aw_index : 0];
          axi_wvalid  = w_index < posted && w_wait == 0;
          axi_wdata   = post_data[w_index < posted ? w_index : 0];
          axi_wstrb   = post_strobe[w_index < posted ? w_index : 0];
          axi_bready  = b_wait == 0;
          @(posedge ctl_clk);
          waited++;
          if (axi_bready && axi_bvalid === 1'b1) begin
            post_response[answered] = axi_bresp;
            answered++;
            b_wait = answered < posted ? post_b_delay[answered] : 0;
          end else if (b_wait > 0 && aw_index > answered && w_index > answered) begin
            b_wait--;
          end
          if (axi_awvalid && axi_awready === 1'b1) begin
            aw_index++;
            aw_wait = aw_index < posted ? post_aw_delay[aw_index] : 0;
          end else if (aw_wait > 0) begin
            aw_wait--;
          end
          if (axi_wvalid && axi_wready === 1'b1) begin
            w_index++;
            w_wait = w_index < posted ? post_w_delay[w_index] : 0;
          end else if (w_wait > 0) begin
            w_wait--;
          end
        end
      end
      @(negedge clk);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_bready  = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready  = 1'b0;
      jobs_served = jobs_posted;
    end
  end

  // ===========================================================================
  // Scripted core reset and AXI4-Lite requests
  // ===========================================================================

  // test=core_pulse places a core reset, one command and its STATUS reads at
  // chosen edges of clk. The AXI4-Lite pins change at falling edges of clk, as
  // in the agent, which is idle while a script runs. A read is offered every
  // four edges at most, because the slave takes one read per two control
  // cycles.
  localparam int SCRIPT_READS = 8;

  localparam int REFUSED = 0;
  localparam int ABORTED = 1;
  localparam int RAN     = 2;
  localparam int UNCLEAR = 3;

  bit          script_on          = 1'b0;
  bit          script_closing     = 1'b0;
  int          script_reset_first = NO_EDGE;
  int          script_reset_last  = NO_EDGE;
  int          script_write_edge  = NO_EDGE;
  logic [31:0] script_command     = '0;
  int          script_read_first  = NO_EDGE;
  int          script_read_last   = NO_EDGE;
  bit          script_aw_wanted   = 1'b0;
  bit          script_w_wanted    = 1'b0;
  bit          script_ar_wanted   = 1'b0;

  int          script_low_first;
  int          script_low_last;
  int          script_act_at_reset;
  int          script_wgt_at_reset;
  int          script_res_at_reset;
  int          script_aw_edge;
  int          script_w_edge;
  int          script_b_edge;
  logic [1:0]  script_response;
  int          script_reads;
  int          script_answers;
  int          script_ar_edge [SCRIPT_READS];
  int          script_r_edge  [SCRIPT_READS];
  logic [31:0] script_r_data  [SCRIPT_READS];
  logic [1:0]  script_r_resp  [SCRIPT_READS];

  always @(negedge clk) begin : script_driver
    if (script_closing) begin
      axi_awvalid    = 1'b0;
      axi_wvalid     = 1'b0;
      axi_arvalid    = 1'b0;
      axi_bready     = 1'b0;
      axi_rready     = 1'b0;
      script_on      = 1'b0;
      script_closing = 1'b0;
    end else if (script_on) begin
      if (edge_count == script_reset_first) begin
        script_act_at_reset = act_index;
        script_wgt_at_reset = wgt_index;
        script_res_at_reset = exp_index;
      end
      if (edge_count + 1 == script_write_edge) begin
        script_aw_wanted = 1'b1;
        script_w_wanted  = 1'b1;
      end
      if (edge_count + 1 >= script_read_first && edge_count + 1 <= script_read_last
          && (edge_count + 1 - script_read_first) % 4 == 0)
        script_ar_wanted = 1'b1;
      axi_awaddr  = CONTROL;
      axi_awvalid = script_aw_wanted;
      axi_wdata   = script_command;
      axi_wstrb   = 4'h1;
      axi_wvalid  = script_w_wanted;
      axi_bready  = 1'b1;
      axi_araddr  = STATUS;
      axi_arvalid = script_ar_wanted;
      axi_rready  = 1'b1;
    end
  end

  // rst_n follows rst_n_next at the next falling edge, so it is sampled low
  // at the edges from script_reset_first to script_reset_last.
  always @(posedge clk) begin : script_reset
    if (script_on) begin
      if (rst_n === 1'b0) begin
        if (script_low_first == NO_EDGE)
          script_low_first = edge_count;
        script_low_last = edge_count;
      end
      if (script_reset_first != NO_EDGE)
        rst_n_next = !(edge_count + 1 >= script_reset_first && edge_count + 1 <= script_reset_last);
    end
  end

  always @(posedge ctl_clk) begin : script_monitor
    if (script_on) begin
      if (axi_bvalid === 1'b1 && axi_bready) begin
        script_b_edge   = edge_count;
        script_response = axi_bresp;
      end
      if (axi_rvalid === 1'b1 && axi_rready && script_answers < SCRIPT_READS) begin
        script_r_edge[script_answers] = edge_count;
        script_r_data[script_answers] = axi_rdata;
        script_r_resp[script_answers] = axi_rresp;
        script_answers++;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        script_aw_edge   = edge_count;
        script_aw_wanted = 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        script_w_edge   = edge_count;
        script_w_wanted = 1'b0;
      end
      if (axi_arvalid && axi_arready === 1'b1 && script_reads < SCRIPT_READS) begin
        script_ar_edge[script_reads] = edge_count;
        script_reads++;
        script_ar_wanted = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // The sequences are static tasks of a class, which the simulator compiles
  // once instead of expanding them at every call.
  class bench;

    // =========================================================================
    // AXI4-Lite accesses
    // =========================================================================

    static function void post(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF, input int aw_delay = 0,
                              input int w_delay = 0, input int b_delay = 0);
      if (posted >= WRITE_DEPTH) begin
        fail("write list full");
        return;
      end
      post_address[posted]  = address;
      post_data[posted]     = data;
      post_strobe[posted]   = strobe;
      post_aw_delay[posted] = aw_delay;
      post_w_delay[posted]  = w_delay;
      post_b_delay[posted]  = b_delay;
      post_response[posted] = 2'bxx;
      posted++;
    endfunction

    static task run_writes();
      job_read = 1'b0;
      jobs_posted++;
      wait (jobs_served == jobs_posted);
      if (answered < posted)
        fail($sformatf("%0d of %0d writes answered", answered, posted));
    endtask

    static task axi_write(input logic [7:0] address, input logic [31:0] data,
                          output logic [1:0] response, input logic [3:0] strobe = 4'hF);
      posted = 0;
      post(address, data, strobe);
      run_writes();
      response = post_response[0];
      posted = 0;
    endtask

    static task axi_read(input logic [7:0] address);
      read_address = address;
      job_read = 1'b1;
      jobs_posted++;
      wait (jobs_served == jobs_posted);
      if (!read_answered)
        fail($sformatf("read of 0x%02h not answered", address));
    endtask

    static task write_expect(input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] expected, input string what);
      logic [1:0] response;
      axi_write(address, data, response);
      if (response !== expected)
        fail($sformatf("%s: write of 0x%08h to 0x%02h got %b, expected %b", what, data, address,
                       response, expected));
    endtask

    static task read_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string what);
      axi_read(address);
      if (read_response !== OKAY || read_data !== expected)
        fail($sformatf("%s: read of 0x%02h gave 0x%08h with %b, expected 0x%08h with OKAY", what,
                       address, read_data, read_response, expected));
    endtask

    static task wait_status(input int bit_index, input bit value, input int reads,
                            input string what);
      int count;
      count = 0;
      read_data = ~{32{value}};
      while (count < reads && read_data[bit_index] !== value) begin
        axi_read(STATUS);
        count++;
      end
      if (read_data[bit_index] !== value)
        fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS 0x%08h)", what, bit_index,
                       value, read_data));
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // A reset input changes at the falling edge of clk after a rising edge
    // of ctl_clk, whose number is returned.
    static task core_reset(input bit level, output int edge_number);
      @(posedge ctl_clk);
      edge_number = edge_count;
      rst_n_next = level;
      @(negedge clk);
    endtask

    // =========================================================================
    // Layers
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
      if (case_words[ACT_BEATS] == 0 || case_words[WGT_BEATS] == 0 || case_words[RES_BEATS] == 0)
        fail($sformatf("case %s has no vectors", name));
      if (case_words[ACT_LINES] > ACT_DEPTH || case_words[WGT_BEATS] > WGT_DEPTH
          || case_words[RES_BEATS] > RES_DEPTH)
        fail($sformatf("case %s is larger than the testbench memories", name));
    endtask

    static task configure();
      write_expect(LAYER, case_words[word(LAYER)], OKAY, {case_name, " LAYER"});
      write_expect(SIZE,  case_words[word(SIZE)],  OKAY, {case_name, " SIZE"});
      write_expect(BANDS, case_words[word(BANDS)], OKAY, {case_name, " BANDS"});
      write_expect(BIAS0, case_words[word(BIAS0)], OKAY, {case_name, " BIAS0"});
      write_expect(BIAS1, case_words[word(BIAS1)], OKAY, {case_name, " BIAS1"});
    endtask

    static task load_weights();
      int waited;
      @(negedge clk);
      wgt_count = case_words[WGT_BEATS];
      wgt_index = 0;
      wgt_armed = 1'b1;
      write_expect(CONTROL, LOAD, OKAY, {case_name, " LOAD"});
      waited = 0;
      while (wgt_index < wgt_count && waited < 100 * wgt_count) begin
        @(posedge clk);
        waited++;
      end
      if (wgt_index < wgt_count)
        fail($sformatf("%s: %0d of %0d weight beats taken", case_name, wgt_index, wgt_count));
      wait_status(LOADING, 1'b0, 8, {case_name, " end of the load"});
      @(negedge clk);
      wgt_armed = 1'b0;
      write_expect(STATUS, 32'h1 << LOAD_DONE, OKAY, "clear LOAD_DONE");
    endtask

    // Arms the streams and the scoreboard, then gives START.
    static task start_layer();
      @(negedge clk);
      act_count  = case_words[ACT_BEATS];
      act_lines  = case_words[ACT_LINES];
      act_index  = 0;
      act_armed  = 1'b1;
      exp_count  = case_words[RES_BEATS];
      exp_index  = 0;
      write_expect(CONTROL, START, OKAY, {case_name, " START"});
    endtask

    static task finish_layer();
      int waited;
      waited = 0;
      while (exp_index < exp_count && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (exp_index < exp_count)
        fail($sformatf("%s: %0d of %0d result beats", case_name, exp_index, exp_count));
      repeat (8) @(posedge clk);
      if (act_index != act_count)
        fail($sformatf("%s: %0d activation beats taken, expected %0d", case_name, act_index,
                       act_count));
      wait_status(BUSY, 1'b0, 8, {case_name, " end of the layer"});
      if (read_data[LAYER_DONE] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%08h after the last beat", case_name, read_data));
      write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
      @(negedge clk);
      act_armed = 1'b0;
    endtask

    static task run_layer();
      start_layer();
      finish_layer();
    endtask

    // =========================================================================
    // Test overlap
    // =========================================================================

    static function logic [31:0] merged(input logic [31:0] value, input logic [31:0] data,
                                        input logic [3:0] strobe);
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          value[8 * lane +: 8] = data[8 * lane +: 8];
      return value;
    endfunction

    static function int delay_step(input int index);
      return index == 0 ? 0 : index == 1 ? 1 : 3;
    endfunction

    // One list of eight writes for every combination of AW, W and B delays.
    // A zero W delay offers the next W in the cycle after the last one was
    // taken, and a nonzero B delay holds a response while the next address
    // and data are offered. Every write must take effect once, with its own
    // data, in order.
    static task test_overlap();
      logic [31:0] contents [8];
      logic [7:0]  address;
      logic [31:0] data;
      logic [3:0]  strobe;
      logic [1:0]  expected;

      for (int index = 0; index < 8; index++)
        contents[index] = 32'h0;
      contents[word(ID)] = regmap_mem[word(ID)];

      for (int aw = 0; aw < 3; aw++) begin
        for (int w = 0; w < 3; w++) begin
          for (int b = 0; b < 3; b++) begin
            posted = 0;
            for (int item = 0; item < 8; item++) begin
              case ((item + aw + w + b) % 8)
                0: address = LAYER;
                1: address = SIZE;
                2: address = BIAS0;
                3: address = 8'h24;
                4: address = BANDS;
                5: address = BIAS1;
                6: address = ID;
                default: address = BIAS0;
              endcase
              data   = junk();
              strobe = (item % 3 == 2) ? 4'(junk()) : 4'hF;
              post(address, data, strobe, item % 2 == 0 ? delay_step(aw) : 0,
                   item % 2 == 1 ? delay_step(w) : 0, delay_step(b));
            end
            run_writes();

            for (int item = 0; item < posted; item++) begin
              address  = post_address[item];
              expected = address == 8'h24 ? SLVERR : OKAY;
              if (post_response[item] !== expected)
                fail($sformatf("overlap list %0d, write %0d to 0x%02h: response %b, expected %b",
                               overlap_lists, item, address, post_response[item], expected));
              if (address >= LAYER && address <= BIAS1)
                contents[word(address)] = merged(contents[word(address)], post_data[item],
                                                 post_strobe[item]) & regmap_mem[word(address)];
            end
            posted = 0;
            for (int index = 2; index < 8; index++)
              read_expect(8'(4 * index), contents[index],
                          $sformatf("overlap list %0d (AW %0d, W %0d, B %0d)", overlap_lists,
                                    delay_step(aw), delay_step(w), delay_step(b)));
            overlap_lists++;
          end
        end
      end
      $display("  %0d lists of 8 overlapped writes, every response and register checked",
               overlap_lists);
    endtask

    // =========================================================================
    // Test restart
    // =========================================================================

    // Core reset with res_ready low from before it until four cycles after
    // it. The result register must read 0 from its reset edge until the
    // pipeline can next advance, which needs res_ready high at an edge.
    // STATUS must then read 0 except for the sticky bits in allowed.
    static task held_reset(input int cycles, input string what, input logic [31:0] allowed = '0,
                           input int lead = 1);
      int reset_edge;
      int raise_edge;

      @(negedge clk);
      ready_high = 1'b0;
      @(posedge clk);
      repeat (lead) @(posedge clk);
      zero_checked = 0;
      zero_wrong   = 0;
      reset_edge   = edge_count;
      rst_n_next   = 1'b0;
      zero_from    = reset_edge + 3;
      zero_until   = WATCHDOG_CYCLES;
      repeat (cycles) @(posedge clk);
      rst_n_next = 1'b1;
      @(negedge clk);
      exp_count = exp_index;
      act_armed = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge clk);
      ready_high = 1'b1;
      raise_edge = edge_count;
      zero_until = raise_edge + 2;
      repeat (4) @(posedge clk);
      if (zero_checked == 0 || zero_wrong != 0)
        fail($sformatf("%s: res_data not 0 at %0d of %0d edges from the reset to res_ready rising",
                       what, zero_wrong, zero_checked));
      zero_from  = NO_EDGE;
      zero_until = NO_EDGE;
      wait_status(CORE_RESET, 1'b0, 8, {what, ": CORE_RESET after the reset"});
      if ((read_data & ~allowed) !== 32'h0)
        fail($sformatf("%s: STATUS 0x%08h after the reset", what, read_data));
    endtask

    // A layer of one stride is started right after a layer of the other
    // stride and reset at each offset from its START, from the weight request
    // of its preamble to its first tiles. It is then started again, with the
    // weights left from the load before the reset, and must be bit-exact.
    static task restart_sweep(input string first, input string second, input int offsets);
      for (int offset = 1; offset <= offsets; offset++) begin
        load_case(offset % 2 == 1 ? first : second);
        configure();
        load_weights();
        start_layer();
        repeat (offset) @(posedge clk);
        held_reset(1 + offset % 3, $sformatf("%s reset %0d cycles after START", case_name, offset));
        run_layer();
      end
      $display("  %s and %s: core reset at offsets 1 to %0d after START, each layer run again bit-exact",
               first, second, offsets);
    endtask

    static task test_restart();
      // a full layer of each stride first
      load_case("sweep_s2");
      configure();
      load_weights();
      run_layer();
      load_case("sweep_s1");
      configure();
      load_weights();
      run_layer();

      restart_sweep("sweep_s2", "sweep_s1", 24);

      // a reset between a completed load and START
      load_case("axi_s2");
      configure();
      load_weights();
      held_reset(2, "axi_s2 reset after the load");
      run_layer();
      $display("  axi_s2: core reset between the load and START, layer bit-exact");

      // A reset right after the last result beat, then the same layer again.
      // Both outcomes of LAYER_DONE are counted here and neither fails.
      // test=last_beat holds each reset edge to the outcome that the
      // Electra-WCE Interface Specification, section 13.1, gives.
      load_case("axi_s1");
      configure();
      load_weights();
      for (int delay = 0; delay < 8; delay++) begin
        start_layer();
        while (exp_index < exp_count)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        held_reset(1 + delay % 3, $sformatf("axi_s1 reset %0d cycles after the last beat", delay),
                   32'h1 << LAYER_DONE, 0);
        if (read_data[LAYER_DONE] === 1'b1) begin
          done_set++;
          write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
        end else begin
          done_none++;
        end
        run_layer();
      end

      // reset sampled at the edge of the last beat itself
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        @(negedge clk);
        drop_on_last = 1'b1;
        start_layer();
        while (rst_n_next)
          @(posedge clk);
        repeat (2) @(posedge clk);
        rst_n_next = 1'b1;
        @(negedge clk);
        act_armed = 1'b0;
        if (exp_index != exp_count)
          fail($sformatf("axi_s1: %0d of %0d beats before the reset at the last beat", exp_index,
                         exp_count));
        wait_status(CORE_RESET, 1'b0, 8, "CORE_RESET after the reset at the last beat");
        if ((read_data & ~(32'h1 << LAYER_DONE)) !== 32'h0)
          fail($sformatf("STATUS 0x%08h after the reset at the last beat", read_data));
        if (read_data[LAYER_DONE] === 1'b1) begin
          done_set++;
          write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
        end else begin
          done_none++;
        end
        run_layer();
      end
      $display("  axi_s1: core reset 0 to 7 cycles after the last beat and at its edge, layer again bit-exact");
      $display("  LAYER_DONE set after %0d of these resets and not after %0d", done_set, done_none);
    endtask

    // =========================================================================
    // Test last_beat
    // =========================================================================

    // From revision 0x02 on, every layer whose last result beat has left
    // sets LAYER_DONE, whatever core reset follows it (Electra-WCE Interface
    // Specification, section 13.1).
    static function bit done_expected(input int delay, input bit on_ctl);
      return delay >= 0;
    endfunction

    // res_ready held low for a few cycles moves the last beat by whole
    // cycles, which brings it onto both phases of ctl_clk.
    static task hold_ready(input int cycles);
      if (cycles == 0)
        return;
      while (exp_index < 1)
        @(posedge clk);
      @(negedge clk);
      ready_high = 1'b0;
      repeat (cycles) @(posedge clk);
      @(negedge clk);
      ready_high = 1'b1;
    endtask

    static task test_last_beat();
      int          seen [4][2];
      int          waited;
      logic [31:0] expected;
      string       what;

      for (int delay = 0; delay < 4; delay++)
        for (int phase = 0; phase < 2; phase++)
          seen[delay][phase] = 0;

      load_case("axi_s1");
      configure();
      load_weights();
      run_layer();

      for (int delay = 0; delay < 4; delay++) begin
        for (int stall = 0; stall < 4; stall++) begin
          for (int length = 1; length <= 3; length += 2) begin
            @(negedge clk);
            end_delay  = delay;
            end_length = length;
            start_layer();
            hold_ready(stall);
            waited = 0;
            while ((end_delay >= 0 || end_wait >= 0 || end_low_left > 0) && waited < 20000) begin
              @(posedge clk);
              waited++;
            end
            what = $sformatf("axi_s1 reset of %0d cycles %0d edges after the last beat%s",
                             length, delay, end_on_ctl ? " on a ctl_clk edge" : "");
            if (end_delay >= 0)
              fail($sformatf("%s: the last beat never came", what));
            @(negedge clk);
            act_armed = 1'b0;
            if (exp_index != exp_count)
              fail($sformatf("%s: %0d of %0d result beats", what, exp_index, exp_count));
            wait_status(CORE_RESET, 1'b0, 8, {what, ": CORE_RESET"});
            expected = done_expected(delay, end_on_ctl) ? 32'h1 << LAYER_DONE : 32'h0;
            if (read_data !== expected)
              fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, read_data, expected));
            seen[delay][end_on_ctl]++;
            if (read_data[LAYER_DONE] === 1'b1)
              write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
            run_layer();
          end
        end
      end

      // both phases at every delay, or the sweep proved nothing
      for (int delay = 0; delay < 4; delay++)
        for (int phase = 0; phase < 2; phase++)
          if (seen[delay][phase] == 0)
            fail($sformatf("no reset %0d edges after a last beat %s a ctl_clk edge", delay,
                           phase != 0 ? "on" : "off"));
      $display("  axi_s1: core reset 0 to 3 edges after the last beat, on and off ctl_clk edges");
      for (int delay = 0; delay < 4; delay++)
        $display("    delay %0d: %0d on, %0d off, LAYER_DONE %s on and %s off", delay, seen[delay][1],
                 seen[delay][0], done_expected(delay, 1'b1) ? "set" : "clear",
                 done_expected(delay, 1'b0) ? "set" : "clear");
    endtask

    // =========================================================================
    // Test ctl_pulse
    // =========================================================================

    // A control reset clears the command toggle at its second control edge,
    // which for a reset of one control cycle is the edge where the reset
    // ends. The core must ignore that change too, so no command may start
    // after the reset, whatever the toggle held before it.
    static task control_reset(input int cycles);
      @(posedge ctl_clk);
      ctl_rst_n_next = 1'b0;
      repeat (cycles) @(posedge ctl_clk);
      ctl_rst_n_next = 1'b1;
      @(negedge clk);
    endtask

    // Both streams offer beats that no layer or load is due to take, and the
    // scoreboard expects no result, so a started command fails here.
    static task expect_quiet(input string what);
      exp_count = exp_index;
      repeat (64) @(posedge clk);
      read_expect(STATUS, 32'h0, {what, ": STATUS"});
    endtask

    static task test_ctl_pulse();
      bit    toggle;
      int    toggled;
      string what;

      toggle  = 1'b0;
      toggled = 0;
      load_case("axi_s1");
      for (int cycles = 1; cycles <= 3; cycles++) begin
        for (int wanted = 0; wanted < 2; wanted++) begin
          configure();
          load_weights();
          toggle = ~toggle;
          if (toggle != wanted) begin
            run_layer();
            toggle = ~toggle;
          end
          what = $sformatf("control reset of %0d cycles with the command toggle at %0d", cycles,
                           toggle);
          toggled += toggle;
          control_reset(cycles);
          toggle = 1'b0;
          expect_quiet(what);
          configure();
          run_layer();
          toggle = ~toggle;
        end
      end
      $display("  axi_s1: control resets of 1 to 3 cycles, %0d with the command toggle at 1, no command started, layer again bit-exact",
               toggled);
    endtask

    // =========================================================================
    // Test act_cadence
    // =========================================================================

    // Frees the engine after a layer that stopped, so that the next source
    // can be tried. The weights stay in their SRAMs through a core reset.
    static task abandon_layer(input string what);
      @(posedge clk);
      rst_n_next = 1'b0;
      repeat (2) @(posedge clk);
      rst_n_next = 1'b1;
      @(negedge clk);
      act_armed = 1'b0;
      exp_count = exp_index;
      wait_status(CORE_RESET, 1'b0, 8, {what, ": CORE_RESET after the reset"});
      if (read_data[LAYER_DONE] === 1'b1)
        write_expect(STATUS, 32'h1 << LAYER_DONE, OKAY, "clear LAYER_DONE");
    endtask

    // One layer of the loaded case from a source of the given cadence. A
    // layer that has not ended STALL_CYCLES after START fails the run, and
    // its stream history is printed before a core reset clears it.
    static task cadence_layer(input int kind, input int period, input int phase,
                              inout int stopped, inout int gaps);
      int    start_edge;
      int    end_edge;
      int    waited;
      int    falls_before;
      string what;

      if (kind == SOURCE_REGISTERED)
        what = $sformatf("%s, act_valid from registered act_ready, start %0d", case_name, phase);
      else
        what = $sformatf("%s, period %0d phase %0d", case_name, period, phase);

      @(posedge ctl_clk);
      source_kind   = kind;
      source_period = period;
      source_phase  = phase;
      source_origin = edge_count + 1;
      source_gaps   = 0;
      ready_rise      = NO_EDGE;
      ready_fall_edge = NO_EDGE;
      falls_before    = ready_falls;
      start_edge      = edge_count;
      start_layer();

      waited = 0;
      while ((exp_index < exp_count || act_index < act_count) && waited < STALL_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      end_edge = edge_count;

      if (ready_falls != falls_before)
        fail($sformatf("%s: act_ready fell with no transfer at %0d edges before the last beat, first at cycle %0d",
                       what, ready_falls - falls_before, ready_fall_edge));

      if (exp_index < exp_count || act_index < act_count) begin
        stopped++;
        fail($sformatf("%s: stopped at %0d of %0d activation beats and %0d of %0d result beats",
                       what, act_index, act_count, exp_index, exp_count));
        $display("    last beat taken at cycle %0d; in the %0d cycles since, act_ready high in %0d and act_valid in %0d",
                 last_take_edge, idle_cycles, idle_ready, idle_valid);
        $display("    last 16 cycles, newest last: act_ready %016b, act_valid %016b", ready_trace,
                 valid_trace);
        source_kind = SOURCE_STEADY;
        abandon_layer(what);
        return;
      end

      gaps += source_gaps;
      if (kind == SOURCE_PERIODIC && source_gaps == 0)
        fail($sformatf("%s: act_valid never low between beats", what));
      finish_layer();
      source_kind = SOURCE_STEADY;
      $display("  %s: %0d of %0d beats, %0d result beats checked, LAYER_DONE, %0d cycles, act_valid low in %0d",
               what, act_index, act_count, exp_count, end_edge - start_edge, source_gaps);
    endtask

    static task test_act_cadence();
      int stopped;
      int layers;
      int gaps;

      stopped     = 0;
      layers      = 0;
      ready_watch = 1'b1;

      // 16 beats at half and quarter rate, every phase
      load_case("cadence_s1");
      configure();
      load_weights();
      gaps = 0;
      for (int period = 2; period <= 4; period += 2) begin
        for (int phase = 0; phase < period; phase++) begin
          cadence_layer(SOURCE_PERIODIC, period, phase, stopped, gaps);
          layers++;
        end
      end

      // 260 beats from a registered copy of act_ready, started late by 0 to 23 cycles
      load_case("cadence_s2");
      configure();
      load_weights();
      gaps = 0;
      for (int start = 0; start < 24; start++) begin
        cadence_layer(SOURCE_REGISTERED, 1, start, stopped, gaps);
        layers++;
      end
      if (gaps == 0)
        fail("cadence_s2: the registered source never lowered act_valid between beats");

      $display("  %0d of %0d layers ended with every beat taken, %0d stopped", layers - stopped,
               layers, stopped);

      // ready watch totals
      ready_watch = 1'b0;
      if (ready_idle_count == 0)
        fail("act_ready was never high without a transfer while a beat was due");
      $display("  act_ready high with no transfer in %0d cycles with beats due, fell after %0d of them",
               ready_idle_count, ready_falls);
    endtask

    // =========================================================================
    // Test core_pulse
    // =========================================================================

    // Edges are named from X, a rising edge of ctl_clk, so even offsets are
    // ctl_clk edges. A core reset is given by the first and last edges that
    // sample rst_n low, and a command by its decision edge, at which its B
    // response is formed, one control cycle after AW and W are accepted.
    static function string at(input int edge_number, input int x);
      if (edge_number == NO_EDGE)
        return "none";
      return $sformatf("X%s%0d", edge_number < x ? "-" : "+",
                       edge_number < x ? x - edge_number : edge_number - x);
    endfunction

    static function string outcome_name(input int outcome);
      case (outcome)
        REFUSED: return "SLVERR, nothing ran";
        ABORTED: return "OKAY, aborted";
        RAN:     return "OKAY, ran once";
        default: return "unclear";
      endcase
    endfunction

    // CORE_RESET as returned by a STATUS read accepted at read_edge
    static function bit core_reset_read(input int read_edge, input int first, input int last);
      return read_edge >= first + 1 && read_edge <= last + 2;
    endfunction

    // Outcome of a START or LOAD decided at an edge near a core reset. An
    // earlier decision also gives ABORTED, as long as the action has not
    // ended before the reset.
    static function int command_outcome(input int decision, input int first, input int last);
      if (decision <= first)
        return ABORTED;
      if (decision <= last + 4)
        return REFUSED;
      return RAN;
    endfunction

    // BUSY after a START, or LOADING after a LOAD, as returned by a read
    // accepted no more than six edges after the decision, so that no action
    // that runs has ended yet
    static function bit action_read(input int read_edge, input int decision, input int first,
                                    input int outcome);
      case (outcome)
        RAN:     return read_edge >= decision;
        ABORTED: return read_edge >= decision && read_edge < first;
        default: return 1'b0;
      endcase
    endfunction

    static function int latest(input int a, input int b, input int c);
      return a > b ? (a > c ? a : c) : (b > c ? b : c);
    endfunction

    // Streams set for the command about to be given. The stream of the other
    // action offers junk, and a LOAD expects no result beat.
    static task arm(input logic [31:0] command);
      @(negedge clk);
      act_count = case_words[ACT_BEATS];
      act_lines = case_words[ACT_LINES];
      act_index = 0;
      act_armed = command == START;
      wgt_count = case_words[WGT_BEATS];
      wgt_index = 0;
      wgt_armed = command == LOAD;
      exp_count = command == START ? case_words[RES_BEATS] : 0;
      exp_index = 0;
    endtask

    // Runs one script, then checks that every request met its edge. The B
    // response and each R must be transferred two control cycles after
    // acceptance with the ready held high, so each was formed one control
    // cycle after it.
    static task run_script(input int first, input int last, input int write_edge,
                           input logic [31:0] command, input int read_first, input int read_last,
                           input string what);
      int finish;
      int planned;

      @(negedge clk);
      script_reset_first = first;
      script_reset_last  = last;
      script_write_edge  = write_edge;
      script_command     = command;
      script_read_first  = read_first;
      script_read_last   = read_last;
      script_low_first   = NO_EDGE;
      script_low_last    = NO_EDGE;
      script_aw_edge     = NO_EDGE;
      script_w_edge      = NO_EDGE;
      script_b_edge      = NO_EDGE;
      script_response    = 2'bxx;
      script_reads       = 0;
      script_answers     = 0;
      script_act_at_reset = -1;
      script_wgt_at_reset = -1;
      script_res_at_reset = -1;
      script_on          = 1'b1;

      finish = latest(last, write_edge, read_last) + 8;
      while (edge_count < finish)
        @(posedge clk);
      script_closing = 1'b1;
      wait (!script_on);
      script_reset_first = NO_EDGE;
      rst_n_next         = 1'b1;

      if (script_low_first != first || script_low_last != last)
        fail($sformatf("%s: rst_n sampled low from %0d to %0d, planned %0d to %0d", what,
                       script_low_first, script_low_last, first, last));
      if (write_edge != NO_EDGE) begin
        if (script_aw_edge != write_edge || script_w_edge != write_edge)
          fail($sformatf("%s: AW taken at %0d and W at %0d, offered for %0d", what, script_aw_edge,
                         script_w_edge, write_edge));
        if (script_b_edge != write_edge + 4)
          fail($sformatf("%s: B taken at %0d, expected %0d", what, script_b_edge, write_edge + 4));
      end
      planned = (read_last - read_first) / 4 + 1;
      if (script_reads != planned || script_answers != planned)
        fail($sformatf("%s: %0d reads taken and %0d answered, %0d planned", what, script_reads,
                       script_answers, planned));
      for (int index = 0; index < script_reads && index < script_answers; index++) begin
        if (script_ar_edge[index] != read_first + 4 * index)
          fail($sformatf("%s: read %0d taken at %0d, offered for %0d", what, index,
                         script_ar_edge[index], read_first + 4 * index));
        if (script_r_edge[index] != script_ar_edge[index] + 4 || script_r_resp[index] !== OKAY)
          fail($sformatf("%s: read taken at %0d answered at %0d with %b", what,
                         script_ar_edge[index], script_r_edge[index], script_r_resp[index]));
      end
    endtask

    // Waits for the action that the command may have started, with the
    // streams left armed, and returns what was seen. Nothing may be taken
    // after the first edge of the reset unless the command ran.
    static task settle(input logic [31:0] command, output int seen, output string detail);
      int waited;
      int action;
      int done;
      bit complete;
      bit started;
      bit late;

      action = command == START ? BUSY : LOADING;
      done   = command == START ? LAYER_DONE : LOAD_DONE;
      axi_read(STATUS);
      if (read_data[action] === 1'b1) begin
        waited = 0;
        while ((command == START ? exp_index < exp_count : wgt_index < wgt_count) && waited < 4000)
        begin
          @(posedge clk);
          waited++;
        end
        wait_status(action, 1'b0, 16, {case_name, " core_pulse action"});
      end
      @(negedge clk);
      act_armed = 1'b0;
      wgt_armed = 1'b0;
      exp_count = exp_index;
      repeat (48) @(posedge clk);
      axi_read(STATUS);

      complete = command == START ? exp_index == case_words[RES_BEATS] && act_index == act_count
                                  : wgt_index == wgt_count;
      started  = act_index != 0 || wgt_index != 0 || exp_index != 0;
      late     = act_index != script_act_at_reset || wgt_index != script_wgt_at_reset
                 || exp_index != script_res_at_reset;
      if (script_response === SLVERR && !started && read_data[done] === 1'b0)
        seen = REFUSED;
      else if (script_response === OKAY && read_data[done] === 1'b1 && complete)
        seen = RAN;
      else if (script_response === OKAY && read_data[done] === 1'b0 && !late
               && (!complete || command == LOAD))
        seen = ABORTED;
      else
        seen = UNCLEAR;
      detail = $sformatf("act %0d, wgt %0d, res %0d, then STATUS 0x%02h", act_index, wgt_index,
                         exp_index, read_data);
      if ((read_data & ~(32'h1 << done)) !== 32'h0)
        fail($sformatf("%s core_pulse: STATUS 0x%08h after the action", case_name, read_data));
      if (read_data[done] === 1'b1)
        write_expect(STATUS, 32'h1 << done, OKAY, "clear the sticky bit");
    endtask

    // A START with AW and W accepted at X-2, so decided at X, and a core
    // reset of one cycle first sampled at X or at X+1, with one STATUS read
    // at a control edge from X-4 to X+8 in each trial.
    static task pulse_single_reads();
      int          x;
      int          first;
      int          seen;
      int          expected_outcome;
      logic [31:0] expected;
      bit          shown;
      string       what;
      string       detail;

      for (int phase = 0; phase < 2; phase++) begin
        shown = 1'b0;
        for (int offset = -4; offset <= 8; offset += 2) begin
          arm(START);
          @(posedge ctl_clk);
          x     = edge_count + 16;
          first = x + phase;
          what  = $sformatf("reset of 1 cycle at %s, START decided at X+0, read at %s", at(first, x),
                            at(x + offset, x));
          run_script(first, first, x - 2, START, x + offset, x + offset, what);
          settle(START, seen, detail);

          expected_outcome = command_outcome(x, first, first);
          expected = 32'(core_reset_read(x + offset, first, first)) << CORE_RESET
                   | 32'(action_read(x + offset, x, first, expected_outcome)) << BUSY;
          if (script_r_data[0] !== expected)
            fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, script_r_data[0], expected));
          if (seen != expected_outcome)
            fail($sformatf("%s: START %s (%s), expected %s", what, outcome_name(seen), detail,
                           outcome_name(expected_outcome)));
          if (script_r_data[0][CORE_RESET] === 1'b1 && x + offset > x)
            shown = 1'b1;
          $display("  %s: STATUS 0x%02h, START %s", what, script_r_data[0], outcome_name(seen));
        end
        if (!shown)
          fail($sformatf("reset of 1 cycle at %s: START answered OKAY, and no STATUS read after its B returned CORE_RESET 1",
                         at(x + phase, x)));
      end
    endtask

    // START and LOAD decided at every control edge from X-4 to X+6 plus the
    // reset length, for resets of 1 to longest cycles first sampled at X and
    // at X+1. Each command is given twice, with reads at every fourth edge
    // from X-6 and from X-4, so that together they read every control edge.
    static task pulse_command_sweep(input int longest);
      int          x;
      int          first;
      int          last;
      int          decision;
      int          seen;
      int          seen_first;
      int          expected_outcome;
      int          action;
      logic [31:0] command;
      logic [31:0] expected;
      string       command_name;
      bit          reset_shown;
      bit          shown_after;
      string       what;
      string       detail;
      string       reads;

      for (int length = 1; length <= longest; length++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int kind = 0; kind < 2; kind++) begin
            command      = kind == 0 ? START : LOAD;
            action       = kind == 0 ? BUSY : LOADING;
            command_name = "START";
            if (kind != 0)
              command_name = "LOAD";
            for (int delta = -4; delta <= length + 6; delta += 2) begin
              reset_shown = 1'b0;
              shown_after = 1'b0;
              seen_first  = UNCLEAR;
              for (int pass = 0; pass < 2; pass++) begin
                arm(command);
                @(posedge ctl_clk);
                x        = edge_count + 16;
                first    = x + phase;
                last     = first + length - 1;
                decision = x + delta;
                what = $sformatf("reset of %0d at %s, %s decided at %s", length, at(first, x),
                                 command_name, at(decision, x));
                run_script(first, last, decision - 2, command, x - 6 + 2 * pass, x + length + 8,
                           what);
                settle(command, seen, detail);

                expected_outcome = command_outcome(decision, first, last);
                if (seen != expected_outcome)
                  fail($sformatf("%s: %s (%s), expected %s", what, outcome_name(seen), detail,
                                 outcome_name(expected_outcome)));
                if (pass == 0)
                  seen_first = seen;
                else if (seen != seen_first)
                  fail($sformatf("%s: %s, and %s the first time", what, outcome_name(seen),
                                 outcome_name(seen_first)));

                reads = "";
                for (int index = 0; index < script_answers; index++) begin
                  expected = 32'(core_reset_read(script_ar_edge[index], first, last)) << CORE_RESET
                           | 32'(action_read(script_ar_edge[index], decision, first,
                                             expected_outcome)) << action;
                  if (script_r_data[index] !== expected)
                    fail($sformatf("%s: read at %s gave STATUS 0x%08h, expected 0x%08h", what,
                                   at(script_ar_edge[index], x), script_r_data[index], expected));
                  if (script_r_data[index][CORE_RESET] === 1'b1) begin
                    reset_shown = 1'b1;
                    if (script_ar_edge[index] > decision)
                      shown_after = 1'b1;
                  end
                  reads = {reads, $sformatf(" %s:%02h", at(script_ar_edge[index], x),
                                            script_r_data[index])};
                end
                $display("  %s: %s; reads%s", what, outcome_name(seen), reads);
              end

              // rules that hold whatever the edges
              if (!reset_shown)
                fail($sformatf("%s: no STATUS read at any control edge returned CORE_RESET 1", what));
              if (seen_first == ABORTED && !shown_after)
                fail($sformatf("%s: answered OKAY, nothing ran, and no STATUS read after its B returned CORE_RESET 1",
                               what));
            end
          end
        end
      end
    endtask

    // A core reset of one cycle in the middle of a layer, first sampled at X
    // or X+1, with one STATUS read at a control edge from X-2 to X+6 in each
    // trial. The layer must be aborted and then run again bit-exact.
    static task pulse_running_layer();
      int          x;
      int          first;
      logic [31:0] expected;
      bit          shown;
      string       what;

      for (int phase = 0; phase < 2; phase++) begin
        shown = 1'b0;
        for (int offset = -2; offset <= 6; offset += 2) begin
          start_layer();
          while (exp_index < 2)
            @(posedge clk);
          @(posedge ctl_clk);
          x     = edge_count + 8;
          first = x + phase;
          what  = $sformatf("reset of 1 cycle at %s during a layer, read at %s", at(first, x),
                            at(x + offset, x));
          run_script(first, first, NO_EDGE, 32'h0, x + offset, x + offset, what);

          expected = 32'(core_reset_read(x + offset, first, first)) << CORE_RESET
                   | 32'(x + offset < first) << BUSY;
          if (script_r_data[0] !== expected)
            fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, script_r_data[0], expected));
          if (script_r_data[0][CORE_RESET] === 1'b1 && x + offset > first)
            shown = 1'b1;
          if (script_res_at_reset >= exp_count)
            fail($sformatf("%s: the layer had ended before the reset", what));

          @(negedge clk);
          act_armed = 1'b0;
          exp_count = exp_index;
          repeat (48) @(posedge clk);
          read_expect(STATUS, 32'h0, {what, ": STATUS after the reset"});
          if (act_index != script_act_at_reset || exp_index != script_res_at_reset)
            fail($sformatf("%s: %0d activation and %0d result beats after the reset", what,
                           act_index - script_act_at_reset, exp_index - script_res_at_reset));
          $display("  %s: STATUS 0x%02h, %0d of %0d result beats, layer aborted", what,
                   script_r_data[0], script_res_at_reset, case_words[RES_BEATS]);
          run_layer();
        end
        if (!shown)
          fail($sformatf("reset of 1 cycle at %s during a layer: no STATUS read after it returned CORE_RESET 1",
                         at(x + phase, x)));
      end
    endtask

    static task test_core_pulse();
      int longest;

      longest = 3;
      void'($value$plusargs("pulse_longest=%d", longest));
      load_case("axi_s1");
      configure();
      load_weights();
      run_layer();

      pulse_single_reads();
      pulse_command_sweep(longest);
      pulse_running_layer();
      run_layer();
      $display("  axi_s1: core resets of 1 to %0d cycles on and off ctl_clk edges, every read, command outcome and abort as expected",
               longest);
    endtask

    // =========================================================================
    // Power-up
    // =========================================================================

    static task power_up_reset();
      repeat (8) @(posedge ctl_clk);
      rst_n_next     = 1'b1;
      ctl_rst_n_next = 1'b1;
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
    $readmemh({CASES_DIR, "regmap.hex"}, regmap_mem);
    if (regmap_mem[word(ID)] === 32'h0 || $isunknown(regmap_mem[word(ID)]))
      fail("register map vectors missing");
    $display("test=%s period %.3f ns", test_name, period_ns);

    bench::power_up_reset();
    case (test_name)
      "overlap":     bench::test_overlap();
      "restart":     bench::test_restart();
      "last_beat":   bench::test_last_beat();
      "ctl_pulse":   bench::test_ctl_pulse();
      "act_cadence": bench::test_act_cadence();
      "core_pulse":  bench::test_core_pulse();
      default:       fail($sformatf("unknown test %s", test_name));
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
