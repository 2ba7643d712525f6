// Revision field that a change of metal alone can set, one tie cell of each value per bit.
module metal_revision (
  output logic [3:0] revision
);

  // Each bit is wired to its low tie cell. The high tie cell beside it stays
  // unconnected and is kept by synthesis and layout, so that a metal revision
  // can move the bit's net from one output to the other.
  TIELOx1_ASAP7_75t_R u_low_0 (.L (revision[0]));
  TIEHIx1_ASAP7_75t_R u_high_0 (.H ());

  TIELOx1_ASAP7_75t_R u_low_1 (.L (revision[1]));
  TIEHIx1_ASAP7_75t_R u_high_1 (.H ());

  TIELOx1_ASAP7_75t_R u_low_2 (.L (revision[2]));
  TIEHIx1_ASAP7_75t_R u_high_2 (.H ());

  TIELOx1_ASAP7_75t_R u_low_3 (.L (revision[3]));
  TIEHIx1_ASAP7_75t_R u_high_3 (.H ());

endmodule
