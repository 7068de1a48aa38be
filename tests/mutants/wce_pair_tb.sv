// =============================================================================
// wce_pair_tb.sv
// Original and mutant copy of a block compared cycle by cycle
// =============================================================================

// Block, its mutant copy and the scatter's path, those of electra_wce unless
// defined on the command line
`ifndef WCE_DUT
`define WCE_DUT electra_wce
`endif
`ifndef WCE_MUTANT_DUT
`define WCE_MUTANT_DUT mutant_electra_wce
`endif
`ifndef WCE_SCATTER
`define WCE_SCATTER u_scatter
`endif

module wce_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int DEFAULT_CYCLES = 40000;
  localparam int AXI_TIMEOUT    = 64;
  localparam int STATUS_POLLS   = 2000;
  localparam int REPORT_LIMIT   = 10;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS  = 8'h04;
  localparam logic [7:0] LAYER   = 8'h08;
  localparam logic [7:0] SIZE    = 8'h0C;
  localparam logic [7:0] BANDS   = 8'h10;
  localparam logic [7:0] BIAS0   = 8'h14;
  localparam logic [7:0] BIAS1   = 8'h18;
  localparam logic [7:0] ID      = 8'h1C;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] LOAD  = 32'h2;

  localparam logic [1:0] OKAY = 2'b00;

  // ===========================================================================
  // Shared inputs
  // ===========================================================================

  logic         clk         = 1'b0;
  logic         ctl_clk     = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ctl_rst_n   = 1'b0;
  logic [127:0] act_data    = '0;
  logic         act_valid   = 1'b0;
  logic [63:0]  wgt_data    = '0;
  logic         wgt_valid   = 1'b0;
  logic         res_ready   = 1'b0;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_bready  = 1'b0;
  logic [7:0]   axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready  = 1'b0;

  // ===========================================================================
  // Designs
  // ===========================================================================

  // Each design drives one element of these arrays: 0 is the original and 1
  // the mutant, whose modules carry the prefix mutant_.
  wire          act_ready   [2];
  wire          wgt_ready   [2];
  wire  [63:0]  res_data    [2];
  wire          res_valid   [2];
  wire          axi_awready [2];
  wire          axi_wready  [2];
  wire  [1:0]   axi_bresp   [2];
  wire          axi_bvalid  [2];
  wire          axi_arready [2];
  wire  [31:0]  axi_rdata   [2];
  wire  [1:0]   axi_rresp   [2];
  wire          axi_rvalid  [2];
  wire  [7:0]   scan_out    [2];

  `WCE_DUT u_original (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .act_data    (act_data),
    .act_valid   (act_valid),
    .act_ready   (act_ready[0]),
    .wgt_data    (wgt_data),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready[0]),
    .res_data    (res_data[0]),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready[0]),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready[0]),
    .axi_bresp   (axi_bresp[0]),
    .axi_bvalid  (axi_bvalid[0]),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready[0]),
    .axi_rdata   (axi_rdata[0]),
    .axi_rresp   (axi_rresp[0]),
    .axi_rvalid  (axi_rvalid[0]),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out[0])
  );

  `WCE_MUTANT_DUT u_mutant (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .act_data    (act_data),
    .act_valid   (act_valid),
    .act_ready   (act_ready[1]),
    .wgt_data    (wgt_data),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready[1]),
    .res_data    (res_data[1]),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready[1]),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready[1]),
    .axi_bresp   (axi_bresp[1]),
    .axi_bvalid  (axi_bvalid[1]),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready[1]),
    .axi_rdata   (axi_rdata[1]),
    .axi_rresp   (axi_rresp[1]),
    .axi_rvalid  (axi_rvalid[1]),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out[1])
  );

  // ===========================================================================
  // Clocks and random numbers
  // ===========================================================================

  // Every rising edge of ctl_clk falls on a rising edge of clk.
  int cycle = 0;

  initial begin
    forever begin
      #0.5;
      cycle++;
      {clk, ctl_clk} = {1'b1, ~ctl_clk};
      #0.5;
      clk = 1'b0;
    end
  end

  // The bench keeps its own generator, so a seed gives the same run in any
  // simulator.
  int unsigned seed = 1;
  int unsigned state;

  function automatic int unsigned draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(draw() % 100) < percent;
  endfunction

  // ===========================================================================
  // Run length and summary
  // ===========================================================================

  int cycles        = DEFAULT_CYCLES;
  int differences   = 0;
  int beat_errors   = 0;
  int flag_cycles   = 0;
  int free_cycles   = 0;
  int compared      = 0;
  int act_beats     = 0;
  int wgt_beats     = 0;
  int res_beats     = 0;
  int core_resets   = 0;
  int ctl_resets    = 0;
  int layers        = 0;
  int layers_done   = 0;
  int loads         = 0;
  int loads_done    = 0;
  int refused       = 0;
  int lost_accesses = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (state == 0)
      state = 1;
    void'(draw());
  end

  // ===========================================================================
  // Streams and resets
  // ===========================================================================

  // Random beats are offered on both streams in every cycle, and the
  // designs take only those of a layer or a load. Every input changes at a
  // falling edge of clk.
  int reset_gap      = 0;
  int reset_left     = 0;
  int ctl_reset_gap  = 0;
  int ctl_reset_left = 0;
  int ready_mode     = 0;

  // The command sequence can ask for a core reset after its action has
  // ended, because a reset then finds the pipeline idle.
  int reset_delay  = -1;
  int reset_length = 1;

  initial begin : stream_driver
    reset_gap     = pick(2000, 6000);
    ctl_reset_gap = pick(10000, 30000);
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    forever begin
      @(negedge clk);
      act_valid = chance(80);
      act_data  = {draw(), draw(), draw(), draw()};
      wgt_valid = chance(80);
      wgt_data  = {draw(), draw()};

      // result backpressure in stretches of one pattern
      if (chance(1))
        ready_mode = pick(0, 3);
      case (ready_mode)
        0:       res_ready = 1'b1;
        1:       res_ready = chance(70);
        2:       res_ready = ~res_ready;
        default: res_ready = chance(20);
      endcase

      // core resets of 1 to 12 cycles, at random or on request
      if (reset_delay >= 0)
        reset_delay--;
      if (reset_left > 0) begin
        reset_left--;
        rst_n = reset_left == 0;
      end else if (--reset_gap <= 0 || reset_delay == 0) begin
        reset_left = reset_delay == 0 ? reset_length : pick(1, 12);
        reset_gap  = pick(500, 6000);
        rst_n      = 1'b0;
        core_resets++;
      end

      // control resets of 1 to 3 control cycles
      if (ctl_reset_left > 0) begin
        ctl_reset_left--;
        ctl_rst_n = ctl_reset_left == 0;
      end else if (--ctl_reset_gap <= 0) begin
        ctl_reset_left = 2 * pick(1, 3);
        ctl_reset_gap  = pick(8000, 30000);
        ctl_rst_n      = 1'b0;
        ctl_resets++;
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // One access at a time, driven from this process at falling edges of clk.
  // Handshakes are judged at the falling edge before a rising edge of
  // ctl_clk, where the levels are those that the edge samples. Only the
  // original's outputs steer the master, and the mutant's are only compared.
  bit          job_posted = 1'b0;
  bit          job_write;
  logic [7:0]  job_address;
  logic [31:0] job_data;
  logic [3:0]  job_strobe;
  logic [1:0]  job_response;
  logic [31:0] job_read_data;
  bit          job_answered;

  initial begin : axi_agent
    bit address_done;
    bit data_done;
    int waited;

    forever begin
      wait (job_posted);
      address_done = 1'b0;
      data_done    = !job_write;
      job_answered = 1'b0;
      waited       = 0;
      while (!job_answered && waited < AXI_TIMEOUT) begin
        @(negedge clk iff ctl_clk == 1'b1);
        axi_awaddr  = job_address;
        axi_araddr  = job_address;
        axi_wdata   = job_data;
        axi_wstrb   = job_strobe;
        axi_awvalid = job_write && !address_done;
        axi_wvalid  = job_write && !data_done;
        axi_arvalid = !job_write && !address_done;
        axi_bready  = job_write && address_done && data_done;
        axi_rready  = !job_write && address_done;
        @(negedge clk iff ctl_clk == 1'b0);
        waited++;
        if (!ctl_rst_n)
          break;
        if (axi_bready && axi_bvalid[0] === 1'b1) begin
          job_answered = 1'b1;
          job_response = axi_bresp[0];
        end
        if (axi_rready && axi_rvalid[0] === 1'b1) begin
          job_answered  = 1'b1;
          job_response  = axi_rresp[0];
          job_read_data = axi_rdata[0];
        end
        if ((axi_awvalid && axi_awready[0] === 1'b1) || (axi_arvalid && axi_arready[0] === 1'b1))
          address_done = 1'b1;
        if (axi_wvalid && axi_wready[0] === 1'b1)
          data_done = 1'b1;
      end
      @(negedge clk iff ctl_clk == 1'b1);
      {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
      if (!job_answered)
        lost_accesses++;
      job_posted = 1'b0;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobe);
    job_write   = write;
    job_address = address;
    job_data    = data;
    job_strobe  = strobe;
    job_posted  = 1'b1;
    wait (!job_posted);
  endtask

  // ===========================================================================
  // Command sequence
  // ===========================================================================

  // Weight loads and layers of random legal shapes at both strides, each
  // followed by STATUS reads until it has ended or was aborted by a reset.
  // Some loads run without a layer after them.
  initial begin : commands
    bit          stride2;
    int          channels;
    int          beats;
    int          tiles;
    int          bands;
    int          polls;
    bit          load_only;
    logic [31:0] layer_word;

    repeat (8) @(negedge clk);
    forever begin
      // Wide layers keep a band in reading while the next one fills, which
      // is where the scatter's write queues wait behind bank reads.
      stride2  = chance(50);
      channels = pick(1, 6);
      beats    = stride2 ? pick(1, 3) : pick(1, 4);
      tiles    = chance(30) ? (stride2 ? 4 * beats - 1 : 8 * beats - 1)
                            : pick(1, stride2 ? 4 * beats - 1 : 8 * beats - 1);
      bands    = pick(1, 4);

      // Small biases and shifts keep most results off saturation, so that a
      // difference in a sum shows in the result byte.
      layer_word        = '0;
      layer_word[0]     = stride2;
      layer_word[1]     = chance(50);
      layer_word[2]     = chance(20);
      layer_word[12:8]  = 5'(pick(0, 10));
      layer_word[23:16] = 8'(draw());
      access(1'b1, LAYER, layer_word, 4'hF);
      access(1'b1, SIZE, {10'd0, 6'(beats - 1), 1'b0, 7'(tiles - 1), 8'(channels - 1)}, 4'hF);
      access(1'b1, BANDS, 32'(bands - 1), 4'hF);
      access(1'b1, chance(50) ? BIAS0 : BIAS1, 32'(pick(-4096, 4095)), 4'hF);

      // a weight load before most layers
      load_only = chance(15);
      if (load_only || chance(70)) begin
        access(1'b1, CONTROL, LOAD, 4'h1);
        if (job_answered && job_response == OKAY)
          loads++;
        else
          refused++;
        polls = 0;
        do begin
          access(1'b0, STATUS, 32'h0, 4'h0);
          polls++;
        end while (job_answered && job_read_data[1] && polls < STATUS_POLLS);
        if (job_answered && job_read_data[3]) begin
          loads_done++;
          access(1'b1, STATUS, 32'h8, 4'h1);
        end
      end

      if (!load_only) begin
        access(1'b1, CONTROL, START, 4'h1);
        if (job_answered && job_response == OKAY)
          layers++;
        else
          refused++;
        polls = 0;
        do begin
          access(1'b0, STATUS, 32'h0, 4'h0);
          polls++;
        end while (job_answered && job_read_data[0] && polls < STATUS_POLLS);
        if (job_answered && job_read_data[2]) begin
          layers_done++;
          access(1'b1, STATUS, 32'h4, 4'h1);
        end
      end

      if (chance(30)) begin
        reset_length = pick(1, 12);
        reset_delay  = pick(1, 30);
      end

      if (chance(20))
        access(1'b0, ID, 32'h0, 4'h0);
      repeat (pick(0, 40)) @(negedge clk);
    end
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // Outputs are compared at every falling edge of clk from the end of the
  // first reset. res_data alone may differ, and only while res_valid is low
  // in a window that opens at a core reset and closes with the next result
  // beat: the Interface Specification fixes res_data there only at 0 until
  // the pipeline next advances (section 11.2).
  bit comparing   = 1'b0;
  bit reset_after = 1'b0;

  function automatic void differ(input string name, input logic [63:0] original,
                                 input logic [63:0] mutant);
    differences++;
    if (differences <= REPORT_LIMIT)
      $display("[cycle %0d] DIFFERENCE %s original 0x%0h mutant 0x%0h res_valid %b", cycle, name,
               original, mutant, res_valid[0]);
  endfunction

  always @(negedge clk) begin : compare
    if (comparing) begin
      compared++;
      if (res_valid[0] === 1'b1)
        reset_after = 1'b0;
      if (act_ready[0] !== act_ready[1])
        differ("act_ready", act_ready[0], act_ready[1]);
      if (wgt_ready[0] !== wgt_ready[1])
        differ("wgt_ready", wgt_ready[0], wgt_ready[1]);
      if (res_valid[0] !== res_valid[1])
        differ("res_valid", res_valid[0], res_valid[1]);
      if (res_data[0] !== res_data[1]) begin
        if (reset_after && res_valid[0] === 1'b0 && res_valid[1] === 1'b0)
          free_cycles++;
        else
          differ("res_data", res_data[0], res_data[1]);
        if (res_valid[0] === 1'b1)
          beat_errors++;
      end
      if (axi_awready[0] !== axi_awready[1])
        differ("axi_awready", axi_awready[0], axi_awready[1]);
      if (axi_wready[0] !== axi_wready[1])
        differ("axi_wready", axi_wready[0], axi_wready[1]);
      if ({axi_bvalid[0], axi_bresp[0]} !== {axi_bvalid[1], axi_bresp[1]})
        differ("axi_bvalid and axi_bresp", {axi_bvalid[0], axi_bresp[0]}, {axi_bvalid[1], axi_bresp[1]});
      if (axi_arready[0] !== axi_arready[1])
        differ("axi_arready", axi_arready[0], axi_arready[1]);
      if ({axi_rvalid[0], axi_rresp[0], axi_rdata[0]} !== {axi_rvalid[1], axi_rresp[1], axi_rdata[1]})
        differ("axi_rvalid, axi_rresp and axi_rdata", {axi_rvalid[0], axi_rresp[0], axi_rdata[0]},
               {axi_rvalid[1], axi_rresp[1], axi_rdata[1]});
      if (scan_out[0] !== scan_out[1])
        differ("scan_out", scan_out[0], scan_out[1]);
      if (act_valid && act_ready[0] === 1'b1)
        act_beats++;
      if (wgt_valid && wgt_ready[0] === 1'b1)
        wgt_beats++;
      if (res_valid[0] === 1'b1)
        res_beats++;

      // band flags of the scatter, where mutant 2 acts
      if (u_original.`WCE_SCATTER.band_full !== u_mutant.`WCE_SCATTER.band_full)
        flag_cycles++;
    end
    if (!rst_n)
      reset_after = 1'b1;
    if (cycle >= 8)
      comparing = 1'b1;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // A run that moved too little data proves nothing, so it fails as well.
  initial begin : verdict
    string shortfall;

    @(negedge clk iff cycle >= cycles);
    $display("PAIR seed=%0d cycles=%0d compared=%0d layers=%0d/%0d loads=%0d/%0d refused=%0d lost=%0d",
             seed, cycle, compared, layers_done, layers, loads_done, loads, refused, lost_accesses);
    $display("PAIR core_resets=%0d control_resets=%0d act=%0d wgt=%0d res=%0d", core_resets, ctl_resets,
             act_beats, wgt_beats, res_beats);
    $display("PAIR differences=%0d result_beats_differing=%0d res_data_free_cycles=%0d band_flag_cycles=%0d",
             differences, beat_errors, free_cycles, flag_cycles);
    shortfall = "";
    if (layers_done < 5)
      shortfall = "fewer than 5 layers ended";
    else if (loads_done < 2)
      shortfall = "fewer than 2 weight loads ended";
    else if (core_resets < 3)
      shortfall = "fewer than 3 core resets";
    else if (res_beats < 100)
      shortfall = "fewer than 100 result beats";
    if (differences > 0) begin
      $display("BENCH FAIL: %0d cycles with outputs that differ outside the free res_data window",
               differences);
      $error("BENCH FAIL");
    end else if (shortfall != "") begin
      $display("BENCH FAIL: %s", shortfall);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
