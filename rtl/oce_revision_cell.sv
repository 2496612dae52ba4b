// One bit of the metal-programmable revision: a kit TIEHI and TIELO side by side,
// with the bit joined to one of them. A metal change moves the join to the other cell.
module oce_revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
