// ----------------------------------------------------------------------------
// pad_models.v : signal pads and bond pads for Verilator
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

// The kit's inout pad pin is refused on a net that is a chip input, so the
// pad pin is an input or an output here.
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

// Bond pads only join the port to its pad cell in the layout.
module bondpad_70x70 (pad);
  input pad;
endmodule
