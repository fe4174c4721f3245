// ----------------------------------------------------------------------------
// pad_models.v : output pads and bond pads for the scan simulation
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

// The kit models drive the pad through an inout port; a plain buffer keeps
// the output port of the netlist a driven output.
module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  buf (pad, c2p);
endmodule

module sg13g2_IOPadOut30mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  buf (pad, c2p);
endmodule

// Bond pads only join the port to its pad cell in the layout.
module bondpad_70x70 (pad);
  inout pad;
endmodule
