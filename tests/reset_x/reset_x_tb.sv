// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of the chip outputs around reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real HOST_PERIOD = 10.0;
  localparam real SPI_PERIOD  = 40.0;
  localparam real POWER_UP    = 1.0;
  localparam real RESET_LOW   = 50.0;
  localparam int  RUN_CYCLES  = 2000;
  localparam int  OUTPUTS     = 6;

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------
  logic        core_clk        = 1'b0;
  logic        host_clk        = 1'b0;
  logic        spi_sck         = 1'b0;
  logic        rst_n           = 1'bx;
  logic        abort           = 1'b0;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [15:0] host_data       = 16'd0;
  logic        host_valid      = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi        = 1'b0;
  logic        head_line_start = 1'b0;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(HOST_PERIOD / 2.0) host_clk = !host_clk;
  always #(SPI_PERIOD / 2.0)  spi_sck  = !spi_sck;

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------
  // Every output is sampled each nanosecond, half way between the clock
  // edges, from the moment rst_n is driven low to the end of the run.
  string names [0:OUTPUTS-1] = '{"host_ready", "irq", "head_valid", "head_clk", "spi_miso", "head_data"};
  int    widths[0:OUTPUTS-1] = '{1, 1, 1, 1, 1, 16};

  int    reset_samples;
  int    run_samples;
  int    reset_unknown [0:OUTPUTS-1];
  int    run_unknown   [0:OUTPUTS-1];
  real   first_unknown [0:OUTPUTS-1];
  logic  in_reset = 1'b0;
  logic  running  = 1'b0;

  function automatic logic unknown(int index);
    case (index)
      0:       return $isunknown(host_ready);
      1:       return $isunknown(irq);
      2:       return $isunknown(head_valid);
      3:       return $isunknown(head_clk);
      4:       return $isunknown(spi_miso);
      default: return $isunknown(head_data);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      reset_unknown[index] = 0;
      run_unknown[index]   = 0;
      first_unknown[index] = -1.0;
    end
    reset_samples = 0;
    run_samples   = 0;

    #0.5;
    forever begin
      if (in_reset || running) begin
        if (in_reset) reset_samples++;
        else          run_samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (unknown(index)) begin
            if (in_reset) reset_unknown[index]++;
            else          run_unknown[index]++;
            if (first_unknown[index] < 0.0) first_unknown[index] = $realtime;
          end
        end
      end
      #1.0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // rst_n and spi_cs_n start unknown, as at power-up, so that their first
  // levels are edges that every asynchronous reset sees. spi_cs_n high also
  // resets the SPI transaction state.
  real reset_fall;
  real reset_rise;
  real run_end;
  int  failures;

  initial begin
    #(POWER_UP);
    rst_n      = 1'b0;
    spi_cs_n   = 1'b1;
    reset_fall = $realtime;
    in_reset   = 1'b1;

    #(RESET_LOW);
    rst_n      = 1'b1;
    reset_rise = $realtime;
    in_reset   = 1'b0;
    running    = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    running = 1'b0;
    run_end = $realtime;

    // Summary
    $display("reset_x: clocks core_clk %0.1f ns, host_clk %0.1f ns, spi_sck %0.1f ns; spi_cs_n 1, test_mode 0, scan_en 0",
             CORE_PERIOD, HOST_PERIOD, SPI_PERIOD);
    $display("reset_x: rst_n low from %0.1f to %0.1f ns, then %0d core_clk cycles to %0.1f ns",
             reset_fall, reset_rise, RUN_CYCLES, run_end);
    $display("reset_x: %0d samples in reset, %0d after release", reset_samples, run_samples);
    $display("reset_x: %-12s %5s %14s %14s %14s", "output", "width", "X/Z in reset", "X/Z after", "first X/Z ns");
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] < 0.0)
        $display("reset_x: %-12s %5d %14d %14d %14s", names[index], widths[index],
                 reset_unknown[index], run_unknown[index], "-");
      else
        $display("reset_x: %-12s %5d %14d %14d %14.1f", names[index], widths[index],
                 reset_unknown[index], run_unknown[index], first_unknown[index]);
      failures += reset_unknown[index] + run_unknown[index];
    end

    if (reset_samples == 0 || run_samples == 0) begin
      $fatal(1, "reset_x: FAIL, a window held no samples");
    end else if (failures != 0) begin
      $fatal(1, "reset_x: FAIL, %0d unknown samples", failures);
    end else begin
      $display("reset_x: PASS");
      $finish;
    end
  end

endmodule
