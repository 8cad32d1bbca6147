// Metal-programmable constant bit, a tie-high and a tie-low cell side by side.
module vmu_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // The cell that VALUE leaves unused stays in the layout, so that a metal
  // change can move the output to it.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
