// ----------------------------------------------------------------------------
// pad_out16.sv : 16 mA output pad wrapper
// ----------------------------------------------------------------------------

module pad_out16 (
  input  logic c2p,
  output logic pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p (c2p),
    .pad (pad)
  );

endmodule
