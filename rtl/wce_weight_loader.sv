// ============================================================================
// wce_weight_loader.sv
// Weight stream to weight SRAM words
// ============================================================================

module wce_weight_loader #(
  parameter int OUT_CHANNELS = 2
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    reset_request,
  input  logic                    load_start,
  input  logic [7:0]              load_channels_m1,
  input  logic [63:0]             wgt_data,
  input  logic                    wgt_valid,
  output logic                    wgt_ready,
  output logic [OUT_CHANNELS-1:0] wload_we,
  output logic [7:0]              wload_addr,
  output logic [127:0]            wload_data,
  output logic                    load_busy,
  output logic                    load_done
);

  localparam logic LAST_OUTPUT = 1'(OUT_CHANNELS - 1);

  logic        accept;
  logic [7:0]  channels_m1;
  logic        take_high;
  logic        take_output;
  logic [7:0]  take_channel;
  logic        take_final;
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_high;
  logic        beat_output;
  logic [7:0]  beat_channel;
  logic        beat_final;
  logic [63:0] low_half;
  logic        word_write;

  // ---- Stream acceptance ---------------------------------------------------
  // Beats arrive per input channel, then per output channel, low half first.
  assign accept     = wgt_valid & wgt_ready;
  assign take_final = take_high & (take_output == LAST_OUTPUT) & (take_channel == channels_m1);

  // Ready drops one cycle after the last beat is taken, which is in time
  // because at most one beat is taken per cycle. It also drops at the edge
  // that samples the reset pin, so no beat is taken in the first reset cycle.
  always_ff @(posedge clk) begin
    if (core_rst || reset_request) begin
      wgt_ready <= 1'b0;
    end else if (load_start) begin
      wgt_ready <= 1'b1;
    end else if (accept && take_final) begin
      wgt_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      channels_m1  <= load_channels_m1;
      take_high    <= 1'b0;
      take_output  <= 1'b0;
      take_channel <= 8'd0;
    end else if (accept) begin
      take_high <= ~take_high;
      if (take_high) begin
        take_output <= (take_output == LAST_OUTPUT) ? 1'b0 : 1'b1;
        if (take_output == LAST_OUTPUT) begin
          take_channel <= take_channel + 8'd1;
        end
      end
    end
  end

  // ---- Port register -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
    beat_data    <= wgt_data;
    beat_high    <= take_high;
    beat_output  <= take_output;
    beat_channel <= take_channel;
    beat_final   <= take_final;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_high) begin
      low_half <= beat_data;
    end
  end

  // ---- SRAM write ----------------------------------------------------------
  assign word_write = beat_valid & beat_high;
  assign wload_addr = beat_channel;
  assign wload_data = {beat_data, low_half};
  assign load_done  = word_write & beat_final;

  for (genvar output_channel = 0; output_channel < OUT_CHANNELS; output_channel++) begin : g_write
    assign wload_we[output_channel] = word_write & (beat_output == 1'(output_channel));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_busy <= 1'b0;
    end else if (load_start) begin
      load_busy <= 1'b1;
    end else if (load_done) begin
      load_busy <= 1'b0;
    end
  end

endmodule
