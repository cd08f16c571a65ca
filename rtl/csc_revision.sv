// Revision field of ID
//
// Synthesis defines CSC_KIT_TIES and takes each bit from a kit tie cell of its own, which synthesis and layout
// keep. A metal change then steps the revision by moving a bit's load from its tie cell to a spare tie of the
// other value. Simulation and the equivalence checks read the same value as a constant. This design reads 0x04.
module csc_revision (
  output logic [7:0] revision
);

`ifdef CSC_KIT_TIES
  TIELOx1_ASAP7_75t_R u_bit0 (.L (revision[0]));
  TIELOx1_ASAP7_75t_R u_bit1 (.L (revision[1]));
  TIEHIx1_ASAP7_75t_R u_bit2 (.H (revision[2]));
  TIELOx1_ASAP7_75t_R u_bit3 (.L (revision[3]));
  TIELOx1_ASAP7_75t_R u_bit4 (.L (revision[4]));
  TIELOx1_ASAP7_75t_R u_bit5 (.L (revision[5]));
  TIELOx1_ASAP7_75t_R u_bit6 (.L (revision[6]));
  TIELOx1_ASAP7_75t_R u_bit7 (.L (revision[7]));
`else
  assign revision = 8'h04;
`endif

endmodule
