// ============================================================================
// electra_wce.sv
// Winograd convolution engine, top level
// ============================================================================

module electra_wce
  import wce_pkg::*;
#(
  parameter int OUT_CHANNELS = 2
) (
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

  localparam int COPIES = COPY_SLICE + OUT_CHANNELS;

  // ---- Control domain ------------------------------------------------------
  logic                       ctl_reset;
  logic                       cmd_toggle;
  logic                       cmd_load;
  logic                       cfg_stride2;
  logic                       cfg_relu;
  logic                       cfg_clamp;
  logic [7:0]                 cfg_clamp_max;
  logic [4:0]                 cfg_shift;
  logic [7:0]                 cfg_channels_m1;
  logic [6:0]                 cfg_tiles_m1;
  logic [5:0]                 cfg_beats_m1;
  logic [15:0]                cfg_bands_m1;
  logic [32*OUT_CHANNELS-1:0] cfg_bias;
  logic                       size_ok;
  logic                       layer_busy;
  logic                       loading;
  logic                       layer_done_toggle;
  logic                       load_done_toggle;
  logic                       core_in_reset;
  logic                       core_reset_window;
  logic                       core_reset_late;

  wce_control_regs #(
    .OUT_CHANNELS (OUT_CHANNELS)
  ) u_control (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .core_in_reset     (core_in_reset),
    .core_reset_window (core_reset_window),
    .core_reset_late   (core_reset_late),
    .layer_busy        (layer_busy),
    .loading           (loading),
    .layer_done_toggle (layer_done_toggle),
    .load_done_toggle  (load_done_toggle),
    .size_ok           (size_ok),
    .ctl_reset         (ctl_reset),
    .cmd_toggle        (cmd_toggle),
    .cmd_load          (cmd_load),
    .cfg_stride2       (cfg_stride2),
    .cfg_relu          (cfg_relu),
    .cfg_clamp         (cfg_clamp),
    .cfg_clamp_max     (cfg_clamp_max),
    .cfg_shift         (cfg_shift),
    .cfg_channels_m1   (cfg_channels_m1),
    .cfg_tiles_m1      (cfg_tiles_m1),
    .cfg_beats_m1      (cfg_beats_m1),
    .cfg_bands_m1      (cfg_bands_m1),
    .cfg_bias          (cfg_bias)
  );

  // ---- Sequencer -----------------------------------------------------------
  logic [COPIES-1:0]               advance;
  logic [COPIES-1:0]               core_rst;
  logic                            result_ready;
  logic                            loader_rst;
  logic                            load_start;
  logic                            load_busy;
  logic                            load_done;
  logic                            layer_last_out;
  logic                            layer_stride2;
  logic                            layer_relu;
  logic [4:0]                      layer_shift;
  logic [7:0]                      layer_clamp_max;
  logic [32:0]                     layer_clamp_threshold;
  logic [7:0]                      layer_channels_m1;
  logic [5:0]                      layer_beats_m1;
  logic [15:0]                     layer_bands_m1;
  logic [32*OUT_CHANNELS-1:0]      layer_bias;
  logic                            layer_start;
  logic                            band_release;
  logic                            band_release_half;
  logic [1:0]                      band_full;
  logic [BANKS-1:0]                bank_read;
  logic [BANKS*BANK_ADDR_BITS-1:0] bank_read_address;
  logic [2*BANKS-1:0]              head_read_kind;
  logic [2*BANKS-1:0]              head_read_stream;
  logic                            head_switch;
  logic                            head_shift;
  logic [2:0]                      head_pointer;
  logic                            head_window_load;
  logic                            head_tile_valid;
  logic                            head_tile_pass;
  logic                            head_band_first;
  logic [6:0]                      head_tile_index;
  logic                            head_ch_first;
  logic                            head_ch_last;
  logic                            head_layer_last;
  logic                            wreq_valid;
  logic [7:0]                      wreq_channel;

  wce_sequencer #(
    .OUT_CHANNELS (OUT_CHANNELS)
  ) u_sequencer (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_n                 (rst_n),
    .res_ready             (res_ready),
    .cmd_toggle            (cmd_toggle),
    .cmd_load              (cmd_load),
    .ctl_reset             (ctl_reset),
    .cfg_stride2           (cfg_stride2),
    .cfg_relu              (cfg_relu),
    .cfg_clamp             (cfg_clamp),
    .cfg_clamp_max         (cfg_clamp_max),
    .cfg_shift             (cfg_shift),
    .cfg_channels_m1       (cfg_channels_m1),
    .cfg_tiles_m1          (cfg_tiles_m1),
    .cfg_beats_m1          (cfg_beats_m1),
    .cfg_bands_m1          (cfg_bands_m1),
    .cfg_bias              (cfg_bias),
    .size_ok               (size_ok),
    .layer_busy            (layer_busy),
    .loading               (loading),
    .layer_done_toggle     (layer_done_toggle),
    .load_done_toggle      (load_done_toggle),
    .core_in_reset         (core_in_reset),
    .core_reset_window     (core_reset_window),
    .core_reset_late       (core_reset_late),
    .load_busy             (load_busy),
    .load_done             (load_done),
    .layer_last_out        (layer_last_out),
    .load_start            (load_start),
    .loader_rst            (loader_rst),
    .advance               (advance),
    .core_rst              (core_rst),
    .result_ready          (result_ready),
    .layer_stride2         (layer_stride2),
    .layer_relu            (layer_relu),
    .layer_shift           (layer_shift),
    .layer_clamp_max       (layer_clamp_max),
    .layer_clamp_threshold (layer_clamp_threshold),
    .layer_channels_m1     (layer_channels_m1),
    .layer_beats_m1        (layer_beats_m1),
    .layer_bands_m1        (layer_bands_m1),
    .layer_bias            (layer_bias),
    .layer_start           (layer_start),
    .band_release          (band_release),
    .band_release_half     (band_release_half),
    .band_full             (band_full),
    .bank_read             (bank_read),
    .bank_read_address     (bank_read_address),
    .head_read_kind        (head_read_kind),
    .head_read_stream      (head_read_stream),
    .head_switch           (head_switch),
    .head_shift            (head_shift),
    .head_pointer          (head_pointer),
    .head_window_load      (head_window_load),
    .head_tile_valid       (head_tile_valid),
    .head_tile_pass        (head_tile_pass),
    .head_band_first       (head_band_first),
    .head_tile_index       (head_tile_index),
    .head_ch_first         (head_ch_first),
    .head_ch_last          (head_ch_last),
    .head_layer_last       (head_layer_last),
    .wreq_valid            (wreq_valid),
    .wreq_channel          (wreq_channel)
  );

  // ---- Scatter and phase banks ---------------------------------------------
  logic [BANKS-1:0]                bank_read_active;
  logic [BANKS-1:0]                bank_write_enable;
  logic [BANKS*BANK_ADDR_BITS-1:0] bank_write_address;
  logic [BANKS*BANK_WORD_BITS-1:0] bank_write_data;
  logic [BANKS*BANK_WORD_BITS-1:0] bank_read_data;

  wce_scatter u_scatter (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_rst           (core_rst[COPY_FRONT]),
    .rst_n              (rst_n),
    .layer_start        (layer_start),
    .cfg_stride2        (layer_stride2),
    .cfg_beats_m1       (layer_beats_m1),
    .cfg_channels_m1    (layer_channels_m1),
    .cfg_bands_m1       (layer_bands_m1),
    .act_data           (act_data),
    .act_valid          (act_valid),
    .act_ready          (act_ready),
    .bank_read_active   (bank_read_active),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .band_release       (band_release),
    .band_release_half  (band_release_half),
    .band_full          (band_full)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wce_sram_1p_256x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .core_rst      (core_rst[COPY_FRONT]),
      .advance       (advance[COPY_FRONT]),
      .read_request  (bank_read[bank]),
      .read_address  (bank_read_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS]),
      .write_data    (bank_write_data[BANK_WORD_BITS*bank +: BANK_WORD_BITS]),
      .read_active   (bank_read_active[bank]),
      .read_data     (bank_read_data[BANK_WORD_BITS*bank +: BANK_WORD_BITS])
    );
  end

  // ---- Input window and transform ------------------------------------------
  logic [WINDOW_BITS-1:0]    window;
  logic                      token_valid;
  logic                      token_pass;
  logic                      token_band_first;
  logic [6:0]                token_index;
  logic                      token_ch_first;
  logic                      token_ch_last;
  logic                      token_layer_last;
  logic                      tile_valid;
  logic                      tile_pass;
  logic                      tile_band_first;
  logic [6:0]                tile_index;
  logic                      tile_ch_first;
  logic                      tile_ch_last;
  logic                      tile_layer_last;
  logic [TILE_DATA_BITS-1:0] tile_data;

  wce_input_window u_window (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst         (core_rst[COPY_WINDOW]),
    .advance          (advance[COPY_WINDOW]),
    .bank_read_data   (bank_read_data),
    .head_read        (bank_read),
    .head_read_kind   (head_read_kind),
    .head_read_stream (head_read_stream),
    .head_switch      (head_switch),
    .head_shift       (head_shift),
    .head_pointer     (head_pointer),
    .head_window_load (head_window_load),
    .head_tile_valid  (head_tile_valid),
    .head_tile_pass   (head_tile_pass),
    .head_band_first  (head_band_first),
    .head_tile_index  (head_tile_index),
    .head_ch_first    (head_ch_first),
    .head_ch_last     (head_ch_last),
    .head_layer_last  (head_layer_last),
    .window           (window),
    .token_valid      (token_valid),
    .token_pass       (token_pass),
    .token_band_first (token_band_first),
    .token_index      (token_index),
    .token_ch_first   (token_ch_first),
    .token_ch_last    (token_ch_last),
    .token_layer_last (token_layer_last)
  );

  wce_input_transform u_transform (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst         (core_rst[COPY_TRANSFORM]),
    .advance          (advance[COPY_TRANSFORM]),
    .cfg_stride2      (layer_stride2),
    .window           (window),
    .token_valid      (token_valid),
    .token_pass       (token_pass),
    .token_band_first (token_band_first),
    .token_index      (token_index),
    .token_ch_first   (token_ch_first),
    .token_ch_last    (token_ch_last),
    .token_layer_last (token_layer_last),
    .tile_valid       (tile_valid),
    .tile_pass        (tile_pass),
    .tile_band_first  (tile_band_first),
    .tile_index       (tile_index),
    .tile_ch_first    (tile_ch_first),
    .tile_ch_last     (tile_ch_last),
    .tile_layer_last  (tile_layer_last),
    .tile_data        (tile_data)
  );

  // ---- Weight loader -------------------------------------------------------
  logic [OUT_CHANNELS-1:0] wload_we;
  logic [7:0]              wload_addr;
  logic [127:0]            wload_data;

  wce_weight_loader #(
    .OUT_CHANNELS (OUT_CHANNELS)
  ) u_loader (
    .clk              (clk),
    .core_rst         (loader_rst),
    .reset_request    (~rst_n),
    .load_start       (load_start),
    .load_channels_m1 (cfg_channels_m1),
    .wgt_data         (wgt_data),
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .wload_we         (wload_we),
    .wload_addr       (wload_addr),
    .wload_data       (wload_data),
    .load_busy        (load_busy),
    .load_done        (load_done)
  );

  // ---- Channel slices ------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  // The slices run in lock step, so only slice 0's valid and index are read.
  logic [OUT_CHANNELS-1:0]     sum_valid;
  logic [OUT_CHANNELS-1:0]     sum_layer_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OUT_CHANNELS*128-1:0] sum_data;

  for (genvar channel = 0; channel < OUT_CHANNELS; channel++) begin : g_slice
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] sum_index;
    /* verilator lint_on UNUSEDSIGNAL */

    wce_channel_slice #(
      .CHANNEL (channel)
    ) u_slice (
      .clk             (clk),
      .scan_en         (scan_en),
      .core_rst        (core_rst[COPY_SLICE+channel]),
      .advance         (advance[COPY_SLICE+channel]),
      .cfg_stride2     (layer_stride2),
      .cfg_bias        (layer_bias[32*channel +: 32]),
      .wreq_valid      (wreq_valid),
      .wreq_channel    (wreq_channel),
      .tile_valid      (tile_valid),
      .tile_pass       (tile_pass),
      .tile_band_first (tile_band_first),
      .tile_index      (tile_index),
      .tile_ch_first   (tile_ch_first),
      .tile_ch_last    (tile_ch_last),
      .tile_layer_last (tile_layer_last),
      .tile_data       (tile_data),
      .wload_we        (wload_we[channel]),
      .wload_addr      (wload_addr),
      .wload_data      (wload_data),
      .sum_valid       (sum_valid[channel]),
      .sum_index       (sum_index),
      .sum_layer_last  (sum_layer_last[channel]),
      .sum_data        (sum_data[128*channel +: 128])
    );
  end

  // ---- Result port ---------------------------------------------------------
  wce_result_port #(
    .OUT_CHANNELS (OUT_CHANNELS)
  ) u_result (
    .clk                 (clk),
    .scan_en             (scan_en),
    .core_rst            (core_rst[COPY_RESULT]),
    .advance             (advance[COPY_RESULT]),
    .res_ready_q         (result_ready),
    .cfg_relu            (layer_relu),
    .cfg_shift           (layer_shift),
    .cfg_clamp_max       (layer_clamp_max),
    .cfg_clamp_threshold (layer_clamp_threshold),
    .sum_valid           (sum_valid[0]),
    .sum_layer_last      (sum_layer_last[0]),
    .sum_data            (sum_data),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .layer_last_out      (layer_last_out)
  );

  assign scan_out = 8'd0;

endmodule
