// =============================================================================
// shadow_cover.sv
// Slot 0 of output channel 0 takes its shadow weight
// =============================================================================

// The states in which mutant 5 acts: the first tile of a band takes the slot
// 0 shadow of output channel 0, with a weight other than 0, at each stride.
module wce_shadow_cover (
  input logic        clk,
  input logic        advance,
  input logic        tile_swap,
  input logic        tile_pass,
  input logic        stride2,
  input logic [11:0] shadow
);

  always_ff @(posedge clk) begin
    cover (advance && tile_swap && !tile_pass && !stride2 && shadow != 12'd0);
    cover (advance && tile_swap && !tile_pass && stride2 && shadow != 12'd0);
  end

endmodule

bind wce_formal_top.u_design.g_slice[0].u_slice wce_shadow_cover u_shadow_cover (
  .clk       (clk),
  .advance   (advance),
  .tile_swap (tile_swap),
  .tile_pass (tile_pass),
  .stride2   (cfg_stride2),
  .shadow    (u_multiplier_array.g_slot[0].shadow_a)
);
