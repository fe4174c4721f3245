// ----------------------------------------------------------------------------
// clock_delay.sv : fixed delay chain for a forwarded clock
// ----------------------------------------------------------------------------

module clock_delay #(
  parameter int STAGES = 1
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[stage]),
      .X (chain[stage+1])
    );
  end

  assign clk_out = chain[STAGES];

endmodule
