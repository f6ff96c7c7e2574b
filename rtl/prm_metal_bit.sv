module prm_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells stay in every layout, so that a metal change can move the bit
  // from one to the other.
  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
