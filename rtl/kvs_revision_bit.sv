// Metal-programmable revision bit

module kvs_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stay in the layout, so a change of metal and vias alone moves the bit to the other one
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
