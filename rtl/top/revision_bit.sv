// One bit of the revision number in the ID register. Both a TIEHI and a
// TIELO cell are present and one of them is connected, so that a later
// metal-only release sets the bit by moving the connection on M1 and M2
// from one cell to the other. Both cells carry keep, and the flow places
// each pair fixed and adjacent before global placement and leaves it out
// of tie repair.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
