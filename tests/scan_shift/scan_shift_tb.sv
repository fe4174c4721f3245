// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS     = 4;
  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD     = 40.0;
  localparam real DRIVE      = 10.0;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        abort;
  logic        test_mode;
  logic        scan_en;
  logic        host_clk;
  logic [15:0] host_data;
  logic        host_valid;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        head_line_start;
  wire         host_ready;
  wire         spi_miso;
  wire         irq;
  wire         head_clk;
  wire  [15:0] head_data;
  wire         head_valid;

  sitiawan_rip dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .host_clk        (host_clk),
    .host_data       (host_data),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .head_clk        (head_clk),
    .head_data       (head_data),
    .head_valid      (head_valid),
    .head_line_start (head_line_start)
  );

  always #(PERIOD / 2) core_clk = !core_clk;

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================
  int   length [CHAINS];
  int   length_0;
  int   length_1;
  int   length_2;
  int   length_3;
  int   longest;
  int   pattern_length;
  int   cycles;
  logic pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Per-chain pseudo-random bits from a 16-bit maximal-length LFSR
  task automatic make_pattern(input int chain);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h3579);
    for (int i = 0; i < MAX_CYCLES; i++) begin
      pattern[chain][i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endtask

  // True if the output shows the pattern exactly delay cycles later
  function automatic bit arrives(input int chain, input int delay);
    for (int i = 0; i < pattern_length; i++) begin
      if (observed[chain][i + delay] !== pattern[chain][i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  int failures;
  int measured;

  initial begin
    if (!$value$plusargs("length0=%d", length_0) || !$value$plusargs("length1=%d", length_1) ||
        !$value$plusargs("length2=%d", length_2) || !$value$plusargs("length3=%d", length_3)) begin
      $fatal(1, "scan_shift: chain lengths missing (+length0= .. +length3=)");
    end
    length = '{length_0, length_1, length_2, length_3};
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (length[k] > longest) ? length[k] : longest;
      make_pattern(k);
    end
    pattern_length = longest + 256;
    cycles         = longest + pattern_length + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: chains longer than the bench allows");

    // Shift mode, resets released, the functional clocks still
    rst_n           = 1'b1;
    abort           = 1'b0;
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    host_clk        = 1'b0;
    host_valid      = 1'b0;
    host_data       = '0;
    spi_sck         = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    head_line_start = 1'b0;

    // Cycle c drives pattern bit c after one edge and samples the chain
    // outputs before the next, so bit c shows at the output in cycle c + L.
    for (int c = 0; c < cycles; c++) begin
      #(DRIVE);
      for (int k = 0; k < CHAINS; k++) begin
        host_data[k] = (c < pattern_length) ? pattern[k][c] : 1'b0;
      end
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][c] = head_data[k];
      end
      @(posedge core_clk);
    end

    // ========================================================================
    // Results
    // ========================================================================
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (arrives(k, length[k])) begin
        $display("scan_shift: chain %0d length %0d, pattern of %0d bits arrived after %0d cycles, PASS",
                 k, length[k], pattern_length, length[k]);
      end else begin
        failures++;
        measured = -1;
        for (int delay = 1; delay <= cycles - pattern_length && measured < 0; delay++) begin
          if (arrives(k, delay)) measured = delay;
        end
        if (measured < 0) begin
          $display("scan_shift: chain %0d length %0d, pattern never arrived intact, FAIL", k, length[k]);
        end else begin
          $display("scan_shift: chain %0d length %0d, pattern arrived after %0d cycles, FAIL",
                   k, length[k], measured);
        end
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
