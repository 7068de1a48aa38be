// ============================================================================
// wce_control_regs.sv
// AXI4-Lite slave and layer registers
// ============================================================================

module wce_control_regs
  import wce_pkg::*;
#(
  parameter int OUT_CHANNELS = 2
) (
  input  logic                       ctl_clk,
  input  logic                       ctl_rst_n,

  input  logic [7:0]                 axi_awaddr,
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  output logic [1:0]                 axi_bresp,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  input  logic [7:0]                 axi_araddr,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,

  input  logic                       core_in_reset,
  input  logic                       core_reset_window,
  input  logic                       core_reset_late,
  input  logic                       layer_busy,
  input  logic                       loading,
  input  logic                       layer_done_toggle,
  input  logic                       load_done_toggle,
  input  logic                       size_ok,
  output logic                       ctl_reset,
  output logic                       cmd_toggle,
  output logic                       cmd_load,
  output logic                       cfg_stride2,
  output logic                       cfg_relu,
  output logic                       cfg_clamp,
  output logic [7:0]                 cfg_clamp_max,
  output logic [4:0]                 cfg_shift,
  output logic [7:0]                 cfg_channels_m1,
  output logic [6:0]                 cfg_tiles_m1,
  output logic [5:0]                 cfg_beats_m1,
  output logic [15:0]                cfg_bands_m1,
  output logic [32*OUT_CHANNELS-1:0] cfg_bias
);

  logic reset;

  always_ff @(posedge ctl_clk) begin
    reset <= ~ctl_rst_n;
  end

  assign ctl_reset = reset;

  // ---- Address and data capture --------------------------------------------
  // Readys and response valids also take the reset pin, so they drop at the
  // edge where the registered reset rises and no transfer is taken then.
  logic        aw_full_q;
  logic [7:0]  aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_full_q;
  logic [7:0]  ar_addr_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take  = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  // A pending read is served no later than a pending write, so a read and a
  // write of one register in the same cycle return the value before the
  // write.
  assign read_go  = ar_full_q & ~axi_rvalid;
  assign write_go = aw_full_q & w_full_q & ~axi_bvalid & (~ar_full_q | read_go);

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      aw_full_q   <= 1'b0;
      w_full_q    <= 1'b0;
      ar_full_q   <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_full_q   <= aw_take | (aw_full_q & ~write_go);
      w_full_q    <= w_take | (w_full_q & ~write_go);
      ar_full_q   <= ar_take | (ar_full_q & ~read_go);
      axi_awready <= ctl_rst_n & ~(aw_take | (aw_full_q & ~write_go));
      axi_wready  <= ctl_rst_n & ~(w_take | (w_full_q & ~write_go));
      axi_arready <= ctl_rst_n & ~(ar_take | (ar_full_q & ~read_go));
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr;
    end
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= axi_araddr;
    end
  end

  // ---- Write decode --------------------------------------------------------
  logic [1:0] command;
  logic       command_ok;
  logic       core_reset_flag_q;
  logic       write_known;
  logic       write_error;
  logic       write_control;
  logic       write_status;
  logic       write_layer;
  logic       write_size;
  logic       write_bands;
  logic       write_bias0;
  logic       write_bias1;
  logic       layer_busy_shown;
  logic       loading_shown;

  always_comb begin
    case (aw_addr_q)
      ADDR_CONTROL, ADDR_STATUS, ADDR_LAYER, ADDR_SIZE,
      ADDR_BANDS, ADDR_BIAS0, ADDR_BIAS1, ADDR_ID: write_known = 1'b1;
      default:                                     write_known = 1'b0;
    endcase
  end

  assign write_control = write_go & (aw_addr_q == ADDR_CONTROL);
  assign write_status  = write_go & (aw_addr_q == ADDR_STATUS);
  assign write_layer   = write_go & (aw_addr_q == ADDR_LAYER);
  assign write_size    = write_go & (aw_addr_q == ADDR_SIZE);
  assign write_bands   = write_go & (aw_addr_q == ADDR_BANDS);
  assign write_bias0   = write_go & (aw_addr_q == ADDR_BIAS0);
  assign write_bias1   = write_go & (aw_addr_q == ADDR_BIAS1);

  // A command is refused while the core is in reset. The live core flag
  // covers the cycle before the registered one catches up.
  assign command    = w_strb_q[0] ? w_data_q[1:0] : 2'b00;
  assign command_ok = ((command == 2'b01) & size_ok) | (command == 2'b10);
  assign write_error = ~write_known
                     | ((aw_addr_q == ADDR_CONTROL)
                        & (~command_ok | layer_busy_shown | loading_shown | core_reset_flag_q | core_in_reset));

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
      cmd_toggle <= 1'b0;
      cmd_load   <= 1'b0;
    end else begin
      if (write_go) begin
        axi_bvalid <= ctl_rst_n;
        axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready | ~ctl_rst_n) begin
        axi_bvalid <= 1'b0;
      end
      if (write_control & ~write_error) begin
        cmd_toggle <= ~cmd_toggle;
        cmd_load   <= command[1];
      end
    end
  end

  // ---- Layer registers -----------------------------------------------------
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      cfg_stride2     <= 1'b0;
      cfg_relu        <= 1'b0;
      cfg_clamp       <= 1'b0;
      cfg_clamp_max   <= 8'd0;
      cfg_shift       <= 5'd0;
      cfg_channels_m1 <= 8'd0;
      cfg_tiles_m1    <= 7'd0;
      cfg_beats_m1    <= 6'd0;
      cfg_bands_m1    <= 16'd0;
    end else begin
      if (write_layer & w_strb_q[0]) begin
        cfg_stride2 <= w_data_q[0];
        cfg_relu    <= w_data_q[1];
        cfg_clamp   <= w_data_q[2];
      end
      if (write_layer & w_strb_q[1]) begin
        cfg_shift <= w_data_q[12:8];
      end
      if (write_layer & w_strb_q[2]) begin
        cfg_clamp_max <= w_data_q[23:16];
      end
      if (write_size & w_strb_q[0]) begin
        cfg_channels_m1 <= w_data_q[7:0];
      end
      if (write_size & w_strb_q[1]) begin
        cfg_tiles_m1 <= w_data_q[14:8];
      end
      if (write_size & w_strb_q[2]) begin
        cfg_beats_m1 <= w_data_q[21:16];
      end
      if (write_bands & w_strb_q[0]) begin
        cfg_bands_m1[7:0] <= w_data_q[7:0];
      end
      if (write_bands & w_strb_q[1]) begin
        cfg_bands_m1[15:8] <= w_data_q[15:8];
      end
    end
  end

  // BIAS1 is a register at every size, and only reaches the core when there
  // is a second output channel.
  logic [31:0] bias0_q;
  logic [31:0] bias1_q;

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      bias0_q <= 32'd0;
      bias1_q <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_bias0 & w_strb_q[lane]) begin
          bias0_q[8*lane +: 8] <= w_data_q[8*lane +: 8];
        end
        if (write_bias1 & w_strb_q[lane]) begin
          bias1_q[8*lane +: 8] <= w_data_q[8*lane +: 8];
        end
      end
    end
  end

  if (OUT_CHANNELS == 1) begin : g_bias_one
    assign cfg_bias = bias0_q;
  end else begin : g_bias_two
    assign cfg_bias = {bias1_q, bias0_q};
  end

  // ---- Status --------------------------------------------------------------
  // Done toggles change when the core is reset. Their seen copies follow
  // them every cycle, and a change inside the reset window is not an event.
  // The layer-done toggle is cleared later in a core reset and is masked
  // only in the late part of the window, so a layer that ends at the edge
  // that samples the reset still sets LAYER_DONE.
  logic layer_done_seen_q;
  logic load_done_seen_q;
  logic layer_done_sticky;
  logic load_done_sticky;
  logic layer_done_event;
  logic load_done_event;

  always_ff @(posedge ctl_clk) begin
    layer_done_seen_q <= layer_done_toggle;
    load_done_seen_q  <= load_done_toggle;
    core_reset_flag_q <= core_in_reset;
  end

  assign layer_done_event = (layer_done_toggle ^ layer_done_seen_q) & ~core_reset_late;
  assign load_done_event  = (load_done_toggle ^ load_done_seen_q) & ~core_reset_window;

  // The core drops its busy flag when it flips the done toggle, one control
  // cycle before the sticky bit sets. A pending event keeps the action shown
  // as running, so BUSY clears at the edge that sets LAYER_DONE.
  assign layer_busy_shown = layer_busy | layer_done_event;
  assign loading_shown    = loading | load_done_event;

  // An event in the cycle of a clearing write wins, so no completion is lost.
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      layer_done_sticky <= 1'b0;
      load_done_sticky  <= 1'b0;
    end else begin
      layer_done_sticky <= layer_done_event | (layer_done_sticky & ~(write_status & w_strb_q[0] & w_data_q[2]));
      load_done_sticky  <= load_done_event | (load_done_sticky & ~(write_status & w_strb_q[0] & w_data_q[3]));
    end
  end

  // ---- Read data -----------------------------------------------------------
  logic [7:0] revision;

  wce_revision #(.VALUE(REVISION)) u_revision (.revision(revision));

  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_known = 1'b1;
    case (ar_addr_q)
      ADDR_CONTROL: read_value = 32'd0;
      ADDR_STATUS:  read_value = {27'd0, core_reset_flag_q, load_done_sticky, layer_done_sticky, loading_shown, layer_busy_shown};
      ADDR_LAYER:   read_value = {8'd0, cfg_clamp_max, 3'd0, cfg_shift, 5'd0, cfg_clamp, cfg_relu, cfg_stride2};
      ADDR_SIZE:    read_value = {10'd0, cfg_beats_m1, 1'b0, cfg_tiles_m1, cfg_channels_m1};
      ADDR_BANDS:   read_value = {16'd0, cfg_bands_m1};
      ADDR_BIAS0:   read_value = bias0_q;
      ADDR_BIAS1:   read_value = bias1_q;
      ADDR_ID:      read_value = {ID_UPPER, revision, 8'(OUT_CHANNELS)};
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rdata  <= 32'd0;
    end else begin
      if (read_go) begin
        axi_rvalid <= ctl_rst_n;
        axi_rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
        axi_rdata  <= read_value;
      end else if (axi_rready | ~ctl_rst_n) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
