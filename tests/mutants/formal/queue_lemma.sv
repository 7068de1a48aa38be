// =============================================================================
// queue_lemma.sv
// The EO write queue never holds a half that EE does not
// =============================================================================

// EE and EO take the same pushes, into the same entries with the same
// addresses, and a read of bank EO always comes with a read of bank EE, so EO
// drains at least as fast. Its pending words are then the newest of those
// pending in EE, and every half that an EO word keeps busy is kept busy by EE
// as well. Asserted with
// the twin of mutant 2, they give the proof engine the invariant that makes
// the twin's flags follow the original's.
module wce_queue_lemma
  import wce_pkg::*;
#(
  parameter int ENTRY_BITS  = BANK_ADDR_BITS + BANK_WORD_BITS,
  parameter int QUEUE_DEPTH = 4,
  parameter int COUNT_BITS  = 3,
  parameter int POINTER_BITS = 2
) (
  input logic                                              clk,
  input logic [BANKS-1:0]                                  bank_read_active,
  input logic [BANKS-1:0][QUEUE_DEPTH-1:0]                 entry_valid,
  input logic [BANKS-1:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue,
  input logic [BANKS-1:0][COUNT_BITS-1:0]                  count,
  input logic [BANKS-1:0][POINTER_BITS-1:0]                read_pointer,
  input logic [BANKS-1:0][POINTER_BITS-1:0]                write_pointer
);

  logic [1:0] busy_ee;
  logic [1:0] busy_eo;

  always_comb begin
    busy_ee = 2'b00;
    busy_eo = 2'b00;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry_valid[BANK_EE][entry]) begin
        busy_ee[queue[BANK_EE][entry][ENTRY_BITS-1]] = 1'b1;
      end
      if (entry_valid[BANK_EO][entry]) begin
        busy_eo[queue[BANK_EO][entry][ENTRY_BITS-1]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!bank_read_active[BANK_EO] || bank_read_active[BANK_EE]);
    assert (write_pointer[BANK_EO] == write_pointer[BANK_EE]);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      assert (queue[BANK_EO][entry][ENTRY_BITS-1 -: BANK_ADDR_BITS]
              == queue[BANK_EE][entry][ENTRY_BITS-1 -: BANK_ADDR_BITS]);
    end
    for (int bank = BANK_EE; bank <= BANK_EO; bank++) begin
      assert (count[bank] <= COUNT_BITS'(QUEUE_DEPTH));
      assert (POINTER_BITS'(count[bank]) == POINTER_BITS'(write_pointer[bank] - read_pointer[bank]));
    end
    assert (count[BANK_EO] <= count[BANK_EE]);
    assert ((busy_eo & ~busy_ee) == 2'b00);
  end

endmodule

bind wce_formal_top.u_design.u_scatter wce_queue_lemma u_queue_lemma (
  .clk              (clk),
  .bank_read_active (bank_read_active),
  .entry_valid      (entry_valid),
  .queue            (queue_q),
  .count            (queue_count_q),
  .read_pointer     (queue_read_q),
  .write_pointer    (queue_write_q)
);
