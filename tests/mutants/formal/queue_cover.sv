// =============================================================================
// queue_cover.sv
// Entry 2 of the EO write queue holds a word of a popped band
// =============================================================================

// The state in which mutant 2's change is read: the word that its
// band-complete scan leaves out is valid while its band is fully popped, so
// the scan decides whether the band is marked complete.
module wce_queue_cover
  import wce_pkg::*;
#(
  parameter int ENTRY_BITS  = BANK_ADDR_BITS + BANK_WORD_BITS,
  parameter int QUEUE_DEPTH = 4
) (
  input logic                                              clk,
  input logic [BANKS-1:0][QUEUE_DEPTH-1:0]                 entry_valid,
  input logic [BANKS-1:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue,
  input logic [1:0]                                        popped
);

  logic half;

  assign half = queue[BANK_EO][2][ENTRY_BITS-1];

  always_ff @(posedge clk) begin
    cover (entry_valid[BANK_EO][2] && popped[half]);
  end

endmodule

bind wce_formal_top.u_design.u_scatter wce_queue_cover u_queue_cover (
  .clk         (clk),
  .entry_valid (entry_valid),
  .queue       (queue_q),
  .popped      (popped_q)
);
