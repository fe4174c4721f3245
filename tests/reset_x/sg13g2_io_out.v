// ----------------------------------------------------------------------------
// sg13g2_io_out.v : output pad models for four-state simulation
// ----------------------------------------------------------------------------
// The kit's models declare the pad pin inout, which Icarus cannot connect to
// the variable output of the pad wrappers. These models keep the function
// (pad follows c2p, X and Z included) with pad as a plain output.

`timescale 1ns/10ps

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
