// ----------------------------------------------------------------------------
// gate_models.v : Yosys internal gates with seeded random delays
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package gate_delay;

  // Each instance draws its delay from a hash of the seed and its own
  // hierarchical name, so a seed gives the same delays whatever the order
  // in which the simulator starts the instances.
  function automatic realtime draw(input string name);
    int unsigned seed;
    int unsigned low_ps;
    int unsigned high_ps;
    int unsigned hash;

    if (!$value$plusargs("delay_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("delay_min_ps=%d", low_ps)) low_ps = 20;
    if (!$value$plusargs("delay_max_ps=%d", high_ps)) high_ps = 200;

    hash = 32'h811C9DC5;
    for (int i = 0; i < 4; i++) begin
      hash = (hash ^ ((seed >> (8 * i)) & 8'hFF)) * 32'h01000193;
    end
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h01000193;
    end
    hash = (hash ^ (hash >> 16)) * 32'h85EBCA6B;
    hash = (hash ^ (hash >> 13)) * 32'hC2B2AE35;
    hash = hash ^ (hash >> 16);

    return (low_ps + hash % (high_ps - low_ps + 1)) / 1000.0;
  endfunction

endpackage

// ============================================================================
// Combinational gates
// ============================================================================
module \$_BUF_ (input A, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = !A;
endmodule

module \$_AND_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = !(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = !(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = !(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A & !B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = A | !B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  realtime delay;
  initial delay = gate_delay::draw($sformatf("%m"));
  assign #(delay) Y = S ? B : A;
endmodule

// ============================================================================
// Registers
// ============================================================================
// A register takes D exactly at its clock edge and has no setup or hold
// window. The spread of arrival times over the gates in front of a group
// of registers is what lets the group take a mix of old and new values.
module \$_DFF_P_ (input C, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(posedge C) state <= D;
  assign #(delay) Q = state;
endmodule

module \$_DFF_N_ (input C, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(negedge C) state <= D;
  assign #(delay) Q = state;
endmodule

module \$_DFF_PN0_ (input C, input R, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(posedge C or negedge R) begin
    if (!R) state <= 1'b0;
    else    state <= D;
  end
  assign #(delay) Q = state;
endmodule

module \$_DFF_PN1_ (input C, input R, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(posedge C or negedge R) begin
    if (!R) state <= 1'b1;
    else    state <= D;
  end
  assign #(delay) Q = state;
endmodule

module \$_DFF_NN0_ (input C, input R, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(negedge C or negedge R) begin
    if (!R) state <= 1'b0;
    else    state <= D;
  end
  assign #(delay) Q = state;
endmodule

module \$_DFF_NN1_ (input C, input R, input D, output Q);
  realtime delay;
  logic    state;
  initial delay = gate_delay::draw($sformatf("%m"));
  always @(negedge C or negedge R) begin
    if (!R) state <= 1'b1;
    else    state <= D;
  end
  assign #(delay) Q = state;
endmodule
