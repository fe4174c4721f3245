// ----------------------------------------------------------------------------
// clock_stall_top.sv : gated clock edges in the workload's stall window
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module clock_stall_top;

  sitiawan_rip_tb bench ();

  // A gated clock passes if it rises at most EDGES_MAX times in the window.
  // The window opens and closes on a core_clk rising edge, and a gated edge
  // of that same time step may fall on either side of the bench's flag, so
  // one edge at each end is allowed.
  localparam int EDGES_MAX = 2;

  // --------------------------------------------------------------------------
  // Rising edges while the bench holds the window open
  // --------------------------------------------------------------------------
  longint core_edges   = 0;
  longint front_edges  = 0;
  longint bucket_edges = 0;
  longint engine_edges = 0;
  longint filler_edges = 0;
  longint output_edges = 0;

  always @(posedge bench.core_clk)              if (bench.stall_window) core_edges++;
  always @(posedge bench.dut.u_core.clk_front)  if (bench.stall_window) front_edges++;
  always @(posedge bench.dut.u_core.clk_bucket) if (bench.stall_window) bucket_edges++;
  always @(posedge bench.dut.u_core.clk_engine) if (bench.stall_window) engine_edges++;
  always @(posedge bench.dut.u_core.clk_filler) if (bench.stall_window) filler_edges++;
  always @(posedge bench.dut.u_core.clk_output) if (bench.stall_window) output_edges++;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  function automatic bit judge(input string name, input longint edges);
    $display("clock_stall: %-10s %6d rising edges in %0d core cycles (at most %0d)",
             name, edges, core_edges, EDGES_MAX);
    return edges <= EDGES_MAX;
  endfunction

  final begin
    bit pass;
    pass = core_edges >= bench.STALL_CYCLES && core_edges <= bench.STALL_CYCLES + 1;
    if (!pass) $display("clock_stall: the stall window held %0d core cycles, not %0d", core_edges, bench.STALL_CYCLES);
    pass &= judge("clk_front",  front_edges);
    pass &= judge("clk_bucket", bucket_edges);
    pass &= judge("clk_engine", engine_edges);
    pass &= judge("clk_filler", filler_edges);
    pass &= judge("clk_output", output_edges);
    $display("clock_stall: %s", pass ? "PASS" : "FAIL");
  end

endmodule
