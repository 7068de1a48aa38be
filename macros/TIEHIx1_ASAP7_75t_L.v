// ============================================================================
// TIEHIx1_ASAP7_75t_L.v
// Behavioural model of the high tie cell
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule
