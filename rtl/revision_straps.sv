// ----------------------------------------------------------------------------
// revision_straps.sv : metal-programmable revision field of the ID register
// ----------------------------------------------------------------------------
// Each bit of the metal revision has its own pair of tie cells, one high and
// one low, and its net is connected to one cell of the pair. A metal-only
// change flips a bit by moving the bit's net to the other cell of its pair,
// so that no base layer changes. The module is kept whole through synthesis
// and its cells and nets are dont_touch in the flow, so that no constant is
// folded into the read multiplexer and the tie repair leaves the pairs alone.
// The flow places the pairs side by side next to the SPI registers.

module revision_straps (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  (* keep *) sg13g2_tiehi u_bit0_high (.L_HI(high[0]));
  (* keep *) sg13g2_tielo u_bit0_low  (.L_LO(low[0]));
  (* keep *) sg13g2_tiehi u_bit1_high (.L_HI(high[1]));
  (* keep *) sg13g2_tielo u_bit1_low  (.L_LO(low[1]));
  (* keep *) sg13g2_tiehi u_bit2_high (.L_HI(high[2]));
  (* keep *) sg13g2_tielo u_bit2_low  (.L_LO(low[2]));
  (* keep *) sg13g2_tiehi u_bit3_high (.L_HI(high[3]));
  (* keep *) sg13g2_tielo u_bit3_low  (.L_LO(low[3]));
  (* keep *) sg13g2_tiehi u_bit4_high (.L_HI(high[4]));
  (* keep *) sg13g2_tielo u_bit4_low  (.L_LO(low[4]));
  (* keep *) sg13g2_tiehi u_bit5_high (.L_HI(high[5]));
  (* keep *) sg13g2_tielo u_bit5_low  (.L_LO(low[5]));
  (* keep *) sg13g2_tiehi u_bit6_high (.L_HI(high[6]));
  (* keep *) sg13g2_tielo u_bit6_low  (.L_LO(low[6]));
  (* keep *) sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
  (* keep *) sg13g2_tielo u_bit7_low  (.L_LO(low[7]));

  // The straps of metal revision 0x00: each bit's net is joined to the cell
  // that gives its value. These lines are the ones that a metal revision
  // changes; the unused cell of each pair stays in place.
  assign revision[0] = low[0];
  assign revision[1] = low[1];
  assign revision[2] = low[2];
  assign revision[3] = low[3];
  assign revision[4] = low[4];
  assign revision[5] = low[5];
  assign revision[6] = low[6];
  assign revision[7] = low[7];

  // The high cells' outputs are read by nothing until a revision uses them.
  logic unused_high;
  assign unused_high = ^high;

endmodule
