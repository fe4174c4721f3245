// ----------------------------------------------------------------------------
// power_windows_top.sv : chip testbench with its activity dumped
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module power_windows_top;

  sitiawan_rip_tb bench ();

  // --------------------------------------------------------------------------
  // Scan inputs
  // --------------------------------------------------------------------------
  initial begin
    force bench.test_mode = 1'b0;
    force bench.scan_en   = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Activity dump
  // --------------------------------------------------------------------------
  real   stop_ns;
  string file;

  // Counts run from time 0 and the run stops at +dump_stop_ns, so a window
  // is the difference of two runs. A dump that starts late would count the
  // initial value of every net as one transition.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_stop_ns=%f", stop_ns) || stop_ns <= 0.0) begin
        $display("ERROR power_windows: +dump_file needs +dump_stop_ns");
        $finish;
      end
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $display("power_windows: dump stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
