// ============================================================================
// clamp_delta.sv
// Netlist change of the clamp ECO, at its taps
// ============================================================================

// The ECO adds this logic to the routed database of release 1.0 and removes
// nothing. Its inputs tap the inverted outputs of frozen registers (the scan
// flops have only QN) and the frozen D nets of the registers that change. Its
// outputs drive those D pins. The new registers keep the names that they have
// in the patched RTL.
module wce_clamp_delta
  import wce_pkg::*;
(
  input  logic         ctl_clk,
  input  logic         capture_clk,

  input  logic         reset_n,
  input  logic         aw_full_n,
  input  logic         w_full_n,
  input  logic         ar_full_n,
  input  logic         bvalid_n,
  input  logic         rvalid_n,
  input  logic [7:0]   aw_addr_n,
  input  logic [7:0]   ar_addr_n,
  input  logic [3:0]   w_strb_n,
  input  logic [31:0]  w_data_n,
  input  logic         cfg_relu_n,
  input  logic [4:0]   cfg_shift_n,
  input  logic [31:0]  rdata_old,
  output logic [31:0]  rdata_new,

  input  logic         core_rst_n,
  input  logic [255:0] sum_n,
  input  logic [63:0]  result_old,
  output logic [63:0]  result_new
);

  logic         reset;
  logic         read_go;
  logic         write_go;
  logic         write_layer;
  logic         read_layer;
  logic         read_id;
  logic [7:0]   aw_addr;
  logic [7:0]   ar_addr;
  logic [3:0]   w_strb;
  logic [31:0]  w_data;
  logic         cfg_clamp;
  logic [7:0]   cfg_clamp_max;
  logic [32:0]  threshold;
  logic [7:0]   layer_clamp_max;
  logic [32:0]  layer_clamp_threshold;
  logic [63:0]  clamped;

  assign reset   = ~reset_n;
  assign aw_addr = ~aw_addr_n;
  assign ar_addr = ~ar_addr_n;
  assign w_strb  = ~w_strb_n;
  assign w_data  = ~w_data_n;

  // ---- Frozen control decode -----------------------------------------------
  // These restate the read and write issue terms of the control registers
  // from their register outputs, as in release 1.0.
  assign read_go     = ~ar_full_n & rvalid_n;
  assign write_go    = ~aw_full_n & ~w_full_n & bvalid_n & (ar_full_n | read_go);
  assign write_layer = write_go & (aw_addr == ADDR_LAYER);
  assign read_layer  = ~reset & read_go & (ar_addr == ADDR_LAYER);
  assign read_id     = ~reset & read_go & (ar_addr == ADDR_ID);

  // ---- New LAYER fields ----------------------------------------------------
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      cfg_clamp     <= 1'b0;
      cfg_clamp_max <= 8'd0;
    end else begin
      if (write_layer & w_strb[0]) begin
        cfg_clamp <= w_data[2];
      end
      if (write_layer & w_strb[2]) begin
        cfg_clamp_max <= w_data[23:16];
      end
    end
  end

  // ---- Read data -----------------------------------------------------------
  // The frozen read value has 0 in these bits for LAYER and ID, so the new
  // bits are ORed into the frozen D nets.
  always_comb begin
    rdata_new        = rdata_old;
    rdata_new[2]     = rdata_old[2] | (read_layer & cfg_clamp);
    rdata_new[15:8]  = rdata_old[15:8] | ({8{read_id}} & REVISION);
    rdata_new[23:16] = rdata_old[23:16] | ({8{read_layer}} & cfg_clamp_max);
  end

  // ---- Layer capture -------------------------------------------------------
  wce_clamp_threshold u_clamp_threshold (
    .clamp     (cfg_clamp),
    .relu      (~cfg_relu_n),
    .shift     (~cfg_shift_n),
    .bound     (cfg_clamp_max),
    .threshold (threshold)
  );

  always_ff @(posedge capture_clk) begin
    layer_clamp_max       <= cfg_clamp_max;
    layer_clamp_threshold <= threshold;
  end

  // ---- Result select -------------------------------------------------------
  // The frozen D net already holds the reset to 0. The select is held off in
  // a core reset, so that the reset still loads 0 whatever the clamp holds.
  wce_output_clamp #(
    .LANES (8)
  ) u_output_clamp (
    .sum       (~sum_n),
    .threshold (layer_clamp_threshold),
    .bound     (layer_clamp_max),
    .value     (result_old),
    .result    (clamped)
  );

  assign result_new = core_rst_n ? clamped : result_old;

endmodule
