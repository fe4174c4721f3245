// ----------------------------------------------------------------------------
// pad_out30.sv : 30 mA output pad wrapper
// ----------------------------------------------------------------------------

module pad_out30 (
  input  logic c2p,
  output logic pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p (c2p),
    .pad (pad)
  );

endmodule
