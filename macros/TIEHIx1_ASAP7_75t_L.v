// ============================================================================
// TIEHIx1_ASAP7_75t_L.v : simulation model of the tie-high cell
// ============================================================================

module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule
