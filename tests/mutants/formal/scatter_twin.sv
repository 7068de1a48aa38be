// =============================================================================
// scatter_twin.sv
// Mutant scatter beside the original, on the same inputs
// =============================================================================

// The scatter reaches the rest of the design only through its outputs, and
// band_full only through the sequencer's band-valid logic, which is repeated
// here for the twin. While these agree, the two designs step through the
// same states outside the scatter, so the twin can share every input with
// the original. The twin is the mutant's wce_scatter, renamed. Write data
// is not compared, because no register on its path reads the band flags.
module wce_scatter_twin
  import wce_pkg::*;
(
  input logic                            clk,
  input logic                            core_rst,
  input logic                            rst_n,
  input logic                            layer_start,
  input logic                            cfg_stride2,
  input logic [5:0]                      cfg_beats_m1,
  input logic [7:0]                      cfg_channels_m1,
  input logic [15:0]                     cfg_bands_m1,
  input logic [BEAT_BITS-1:0]            act_data,
  input logic                            act_valid,
  input logic [BANKS-1:0]                bank_read_active,
  input logic                            band_release,
  input logic                            band_release_half,
  input logic                            act_ready,
  input logic [BANKS-1:0]                bank_write_enable,
  input logic [BANKS*BANK_ADDR_BITS-1:0] bank_write_address,
  input logic                            band_valid_d,
  input logic                            reset,
  input logic                            step,
  input logic                            head_start,
  input logic                            needs,
  input logic                            next_needs,
  input logic                            half,
  input logic                            next_half
);

  logic                            twin_act_ready;
  logic [BANKS-1:0]                twin_write_enable;
  logic [BANKS*BANK_ADDR_BITS-1:0] twin_write_address;
  logic [1:0]                      twin_full;
  logic [1:0]                      twin_full_now;
  logic                            twin_band_valid_d;

  mutant_wce_scatter u_twin (
    .clk                (clk),
    .scan_en            (1'b0),
    .core_rst           (core_rst),
    .rst_n              (rst_n),
    .layer_start        (layer_start),
    .cfg_stride2        (cfg_stride2),
    .cfg_beats_m1       (cfg_beats_m1),
    .cfg_channels_m1    (cfg_channels_m1),
    .cfg_bands_m1       (cfg_bands_m1),
    .act_data           (act_data),
    .act_valid          (act_valid),
    .act_ready          (twin_act_ready),
    .bank_read_active   (bank_read_active),
    .bank_write_enable  (twin_write_enable),
    .bank_write_address (twin_write_address),
    .bank_write_data    (),
    .band_release       (band_release),
    .band_release_half  (band_release_half),
    .band_full          (twin_full)
  );

  // band-valid logic of the sequencer, on the twin's flags
  assign twin_full_now     = twin_full & ~(band_release ? (half ? 2'b10 : 2'b01) : 2'b00);
  assign twin_band_valid_d = ~reset & ((step | head_start) ? (~next_needs | twin_full_now[~next_half])
                                                           : (~needs | twin_full_now[~half]));

  always_ff @(posedge clk) begin
    assert (twin_band_valid_d == band_valid_d);
    assert (twin_act_ready == act_ready);
    assert (twin_write_enable == bank_write_enable);
    assert (twin_write_address == bank_write_address);
  end

endmodule

bind wce_formal_top.u_design wce_scatter_twin u_scatter_twin (
  .clk                (clk),
  .core_rst           (core_rst[COPY_FRONT]),
  .rst_n              (rst_n),
  .layer_start        (layer_start),
  .cfg_stride2        (layer_stride2),
  .cfg_beats_m1       (layer_beats_m1),
  .cfg_channels_m1    (layer_channels_m1),
  .cfg_bands_m1       (layer_bands_m1),
  .act_data           (act_data),
  .act_valid          (act_valid),
  .bank_read_active   (bank_read_active),
  .band_release       (band_release),
  .band_release_half  (band_release_half),
  .act_ready          (act_ready),
  .bank_write_enable  (bank_write_enable),
  .bank_write_address (bank_write_address),
  .band_valid_d       (u_sequencer.band_valid_d),
  .reset              (u_sequencer.reset),
  .step               (u_sequencer.step),
  .head_start         (u_sequencer.head_start_q),
  .needs              (u_sequencer.needs_q),
  .next_needs         (u_sequencer.next_needs),
  .half               (u_sequencer.half_q),
  .next_half          (u_sequencer.next_half)
);
