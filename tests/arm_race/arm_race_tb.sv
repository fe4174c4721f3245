// ----------------------------------------------------------------------------
// arm_race_tb.sv : SPI write racing the arming after reset, gate level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module arm_race_tb;

  localparam real         CORE_PERIOD     = 10.0;
  localparam real         SCK_HALF        = 20.0;
  localparam real         CS_TO_EDGE      = 22.0;
  localparam real         CS_HIGH         = 60.0;
  localparam real         RESET_LOW       = 60.0;
  localparam real         EVENT_TIME      = 300.0;
  localparam logic [6:0]  WRITE_ADDRESS   = 7'h08;
  localparam logic [31:0] WRITE_VALUE     = 32'h96A5C35A;
  localparam int          REGISTERS       = 11;

  // --------------------------------------------------------------------------
  // Unit ports
  // --------------------------------------------------------------------------
  logic        core_clk             = 1'b0;
  logic        rst_n                = 1'b1;
  logic        spi_rst_n            = 1'b1;
  logic        spi_sck              = 1'b0;
  logic        spi_cs_n             = 1'b1;
  logic        spi_mosi             = 1'b0;
  logic        test_mode            = 1'b0;
  logic        abort_clear          = 1'b0;
  logic        settings_taken       = 1'b0;
  logic        order_event          = 1'b0;
  logic        bank_full_event      = 1'b0;
  logic        underrun_event       = 1'b0;
  logic        line_start_err_event = 1'b0;
  logic        line_sent            = 1'b0;
  logic        line_done            = 1'b0;
  logic [15:0] line_cycles          = 16'd0;
  logic [9:0]  active_count         = 10'd0;
  logic        busy                 = 1'b0;
  wire         spi_miso;
  wire  [17:0] set_a;
  wire  [17:0] set_b;
  wire  [17:0] set_c;
  wire  [17:0] set_d;
  wire  [23:0] set_tx;
  wire  [23:0] set_ty;
  wire  [3:0]  set_polarity;
  wire         irq;

  spi_regs dut (
    .spi_sck              (spi_sck),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .spi_rst_n            (spi_rst_n),
    .test_mode            (test_mode),
    .abort_clear          (abort_clear),
    .set_a                (set_a),
    .set_b                (set_b),
    .set_c                (set_c),
    .set_d                (set_d),
    .set_tx               (set_tx),
    .set_ty               (set_ty),
    .set_polarity         (set_polarity),
    .settings_taken       (settings_taken),
    .order_event          (order_event),
    .bank_full_event      (bank_full_event),
    .underrun_event       (underrun_event),
    .line_start_err_event (line_start_err_event),
    .line_sent            (line_sent),
    .line_done            (line_done),
    .line_cycles          (line_cycles),
    .active_count         (active_count),
    .busy                 (busy),
    .irq                  (irq)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // --------------------------------------------------------------------------
  // Register snapshot
  // --------------------------------------------------------------------------
  // Every register that a write can change, read by SPI where the unit has
  // no port for it. The expected values are the reset values of the
  // Interface Specification, section 10.2, after the status events below.
  string       register_name [REGISTERS] = '{
    "STATUS", "IRQ_ENABLE", "POLARITY", "MATRIX_A", "MATRIX_B", "MATRIX_C",
    "MATRIX_D", "OFFSET_X", "OFFSET_Y", "LINE_CYCLES_MAX", "ACTIVE_PEAK"
  };
  logic [31:0] ignored_value [REGISTERS] = '{
    32'h0000001F, 32'h0000000F, 32'h0000000F, 32'h00010000, 32'h00000000,
    32'h00000000, 32'h00010000, 32'h00000000, 32'h00000000, 32'h00001234,
    32'h00000155
  };
  logic [31:0] applied_value [REGISTERS];
  logic [31:0] read_value    [REGISTERS];

  initial begin
    for (int i = 0; i < REGISTERS; i++) applied_value[i] = ignored_value[i];
    applied_value[0] = 32'h0000011F;
    applied_value[7] = {8'd0, WRITE_VALUE[23:0]};
  end

  // --------------------------------------------------------------------------
  // SPI master
  // --------------------------------------------------------------------------
  // Mode 0. The caller starts the transfer at the time spi_cs_n is to fall.
  // spi_miso is sampled just ahead of each rising edge, before the unit
  // can launch the next bit.
  task automatic transfer(
    input  logic [7:0]  command,
    input  logic [31:0] data,
    input  int          edges,
    output logic [31:0] captured
  );
    logic [39:0] bits;

    bits     = {command, data};
    captured = 32'd0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[39];
    #(CS_TO_EDGE);

    for (int k = 0; k < edges; k++) begin
      if (k >= 16) captured = {captured[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck  = 1'b0;
      spi_mosi = (k < 39) ? bits[38 - k] : 1'b0;
      #(SCK_HALF);
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    transfer({1'b1, address}, 32'd0, 48, value);
  endtask

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------
  // Every sticky bit is set and both maxima are loaded, so that a write
  // landing on STATUS, LINE_CYCLES_MAX or ACTIVE_PEAK shows as a cleared value.
  task automatic raise_events();
    @(negedge core_clk);
    order_event          = 1'b1;
    bank_full_event      = 1'b1;
    underrun_event       = 1'b1;
    line_start_err_event = 1'b1;
    line_done            = 1'b1;
    line_cycles          = 16'h1234;
    active_count         = 10'h155;
    busy                 = 1'b1;
    @(negedge core_clk);
    order_event          = 1'b0;
    bank_full_event      = 1'b0;
    underrun_event       = 1'b0;
    line_start_err_event = 1'b0;
    line_done            = 1'b0;
    line_cycles          = 16'd0;
    active_count         = 10'd0;
    @(negedge core_clk);
    @(negedge core_clk);
    busy                 = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One point of the sweep
  // --------------------------------------------------------------------------
  // rst_n rises 2 ns after a core_clk edge. The core side leaves reset at
  // the second core_clk edge after that, as the chip's reset synchroniser
  // makes it, and the SPI side at once.
  task automatic run_point(input int seed, input int edge_ps, output string outcome);
    logic [31:0] unused;
    logic        ignored;
    logic        applied;
    string       changes;
    realtime     release_time;

    @(posedge core_clk);
    #2.0;
    rst_n     = 1'b0;
    spi_rst_n = 1'b0;
    #(RESET_LOW);
    spi_rst_n    = 1'b1;
    release_time = $realtime;

    fork
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        #(EVENT_TIME);
        raise_events();
      end
      begin
        #(edge_ps / 1000.0 - CS_TO_EDGE);
        transfer({1'b0, WRITE_ADDRESS}, WRITE_VALUE, 40, unused);
      end
    join

    read_register(7'h01, read_value[0]);
    read_register(7'h02, read_value[1]);
    read_register(7'h0B, read_value[9]);
    read_register(7'h0C, read_value[10]);
    read_value[2] = {28'd0, set_polarity};
    read_value[3] = {14'd0, set_a};
    read_value[4] = {14'd0, set_b};
    read_value[5] = {14'd0, set_c};
    read_value[6] = {14'd0, set_d};
    read_value[7] = {8'd0, set_tx};
    read_value[8] = {8'd0, set_ty};

    ignored = 1'b1;
    applied = 1'b1;
    changes = "";
    for (int i = 0; i < REGISTERS; i++) begin
      if (read_value[i] !== ignored_value[i]) begin
        ignored = 1'b0;
        changes = {changes, $sformatf(" %s 0x%08h->0x%08h", register_name[i], ignored_value[i], read_value[i])};
      end
      if (read_value[i] !== applied_value[i]) applied = 1'b0;
    end

    if (ignored)      outcome = "ignored";
    else if (applied) outcome = "applied";
    else              outcome = "partial";

    if (outcome == "partial") begin
      $display("arm_race: seed %0d edge0 %0d.%03d ns partial,%s", seed, edge_ps / 1000, edge_ps % 1000, changes);
    end else begin
      $display("arm_race: seed %0d edge0 %0d.%03d ns %s", seed, edge_ps / 1000, edge_ps % 1000, outcome);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  // Edge 0 of spi_sck is placed from first_ps to last_ps after rst_n rises,
  // with spi_cs_n falling 22 ns before it.
  initial begin
    int    seed;
    int    first_ps;
    int    last_ps;
    int    step_ps;
    int    points;
    int    count_ignored;
    int    count_applied;
    int    count_partial;
    string outcome;

    if (!$value$plusargs("delay_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("first_ps=%d", first_ps) ||
        !$value$plusargs("last_ps=%d", last_ps) ||
        !$value$plusargs("step_ps=%d", step_ps)) begin
      $display("arm_race: ERROR, +first_ps, +last_ps and +step_ps are needed");
      $finish;
    end
    if (first_ps < CS_TO_EDGE * 1000 || step_ps <= 0 || last_ps < first_ps) begin
      $display("arm_race: ERROR, sweep %0d to %0d ps in steps of %0d ps is not legal", first_ps, last_ps, step_ps);
      $finish;
    end

    points        = 0;
    count_ignored = 0;
    count_applied = 0;
    count_partial = 0;
    for (int edge_ps = first_ps; edge_ps <= last_ps; edge_ps += step_ps) begin
      run_point(seed, edge_ps, outcome);
      points++;
      if (outcome == "ignored") count_ignored++;
      if (outcome == "applied") count_applied++;
      if (outcome == "partial") count_partial++;
    end

    $display("arm_race: seed %0d points %0d ignored %0d applied %0d partial %0d",
             seed, points, count_ignored, count_applied, count_partial);
    $finish;
  end

endmodule
