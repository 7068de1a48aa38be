// ============================================================================
// TIELOx1_ASAP7_75t_L.v
// Behavioural model of the low tie cell
// ============================================================================

module TIELOx1_ASAP7_75t_L (
  output wire L
);

  assign L = 1'b0;

endmodule
