// ============================================================================
// wce_revision.sv
// Revision field from metal-selectable tie cells
// ============================================================================

// Each bit has a high and a low tie cell side by side, and only the wiring
// picks one, so a metal-only change can raise the revision. The cells are
// instantiated because synthesis would fold a constant into the read path.
module wce_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (.H(high));
    TIELOx1_ASAP7_75t_L u_low  (.L(low));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
