// ----------------------------------------------------------------------------
// sitiawan_rip_tb.sv : self-checking chip testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sitiawan_rip_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int HOST_WORDS  = 65536;
  localparam int LINE_WORDS  = 128;
  localparam int LINES_MAX   = 512;
  localparam int FRAMES_MAX  = 16;
  localparam int INFO_WORDS  = 64;
  localparam int HEAD_WORDS  = 512;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_STATUS      = 7'h01;
  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h02;
  localparam logic [6:0] REG_POLARITY    = 7'h03;
  localparam logic [6:0] REG_MATRIX_A    = 7'h04;
  localparam logic [6:0] REG_OFFSET_X    = 7'h08;
  localparam logic [6:0] REG_OFFSET_Y    = 7'h09;
  localparam logic [6:0] REG_LINES_SENT  = 7'h0A;
  localparam logic [6:0] REG_LINE_CYCLES = 7'h0B;
  localparam logic [6:0] REG_ACTIVE_PEAK = 7'h0C;

  localparam logic [15:0] PART_NUMBER    = 16'h51A7;
  localparam logic [7:0]  BASE_REVISION  = 8'h02;
  localparam logic [7:0]  METAL_REVISION = 8'h00;
  localparam logic [31:0] ID_VALUE       = {PART_NUMBER, BASE_REVISION, METAL_REVISION};

  localparam logic [3:0] ORDER           = 4'h1;
  localparam logic [3:0] BANK_FULL       = 4'h2;
  localparam logic [3:0] UNDERRUN        = 4'h4;
  localparam logic [3:0] LINE_START_ERR  = 4'h8;

  localparam int STATUS_FRAME_DONE = 4;
  localparam int STATUS_PENDING    = 8;
  localparam int STATUS_BUSY       = 9;

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------
  logic        core_clk;
  logic        rst_n;
  logic        abort;
  logic        test_mode;
  logic        scan_en;
  logic        host_clk;
  logic [15:0] host_data;
  logic        host_valid;
  wire         host_ready;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         head_clk;
  wire  [15:0] head_data;
  wire         head_valid;
  logic        head_line_start;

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
  // Run options
  // --------------------------------------------------------------------------
  string test_name = "workload";
  int    seed      = 1;
  real   period    = 10.0;
  real   host_period = 10.0;
  real   host_phase  = 3.7;
  real   spi_half    = 20.0;
  int    errors    = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    host_phase = 1.3 + real'((seed * 37) % 80) / 10.0;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  bit core_on = 1'b1;
  bit host_on = 1'b1;
  longint core_cycles = 0;

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(period / 2.0);
      if (core_on || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    #1;
    #(host_phase);
    forever begin
      #(host_period / 2.0);
      if (host_on || host_clk) host_clk = ~host_clk;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // Time of the rising core_clk edge that began the current cycle
  realtime cycle_edge_time = 0;

  always @(posedge core_clk) cycle_edge_time = $realtime;

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Errors and the end of a run
  // --------------------------------------------------------------------------
  int latency_max = -1;
  int lines_total = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    if (latency_max >= 0) $display("FIGURE start_latency_cycles %0d", latency_max);
    $display("run %s: %0d lines checked, %0d errors", test_name, lines_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(8_000_000.0);
    fail("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [15:0] host_mem [0:HOST_WORDS-1];
  logic [63:0] line_mem [0:LINES_MAX*LINE_WORDS-1];
  logic [31:0] info_mem [0:FRAMES_MAX*INFO_WORDS-1];
  int frame_host [FRAMES_MAX];
  int frame_line [FRAMES_MAX];
  int frames = 0;
  int host_top = 0;
  int line_top = 0;

  function automatic int info(input int frame, input int index);
    return int'(info_mem[frame * INFO_WORDS + index]);
  endfunction

  function automatic int frame_words(input int frame);
    return info(frame, 0);
  endfunction

  function automatic int frame_lines(input int frame);
    return info(frame, 1);
  endfunction

  function automatic logic [3:0] frame_flags(input int frame);
    return info_mem[frame * INFO_WORDS + 2][3:0];
  endfunction

  // Host word index of mark k: band markers first, then the frame's extra marks
  function automatic int mark(input int frame, input int k);
    return frame_host[frame] + info(frame, 15 + k);
  endfunction

  function automatic int frame_end(input int frame);
    return frame_host[frame] + frame_words(frame);
  endfunction

  task automatic load_frame(input string name, output int frame);
    string path;
    frame = frames;
    frames++;
    path = {"tests/cases/", name, ".info.hex"};
    $readmemh(path, info_mem, frame * INFO_WORDS, frame * INFO_WORDS + INFO_WORDS - 1);
    frame_host[frame] = host_top;
    frame_line[frame] = line_top;
    path = {"tests/cases/", name, ".host.hex"};
    $readmemh(path, host_mem, host_top, host_top + frame_words(frame) - 1);
    path = {"tests/cases/", name, ".lines.hex"};
    if (frame_lines(frame) > 0)
      $readmemh(path, line_mem, line_top * LINE_WORDS, (line_top + frame_lines(frame)) * LINE_WORDS - 1);
    host_top += frame_words(frame);
    line_top += frame_lines(frame);
  endtask

  // --------------------------------------------------------------------------
  // Host bus
  // --------------------------------------------------------------------------
  int host_ptr   = 0;
  int host_end   = 0;
  int host_force = 0;
  bit host_fast  = 1'b0;
  logic ready_meta = 1'b0;
  logic ready_sync = 1'b0;

  always @(posedge host_clk) begin
    ready_meta <= host_ready;
    ready_sync <= ready_meta;
  end

  initial begin
    host_valid = 1'b0;
    host_data  = 16'h0000;
    forever begin
      bit go;
      @(posedge host_clk);
      go = host_ptr < host_end && (host_force > 0 || (host_fast ? host_ready === 1'b1 : ready_sync === 1'b1));
      #2.0;
      if (go) begin
        host_data  = host_mem[host_ptr];
        host_valid = 1'b1;
        host_ptr++;
        if (host_force > 0) host_force--;
      end else begin
        host_data  = 16'h0000;
        host_valid = 1'b0;
      end
    end
  end

  task automatic host_send(input int from, input int to);
    host_ptr = from;
    host_end = to;
  endtask

  task automatic host_wait(input int limit);
    int count = 0;
    while (host_ptr < host_end && count < limit) begin
      cycles(1);
      count++;
    end
    if (host_ptr < host_end) fail($sformatf("host stalled at word %0d of %0d", host_ptr, host_end));
    cycles(2);
  endtask

  task automatic stop_host_clock();
    @(posedge host_clk);
    @(posedge host_clk);
    host_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // SPI master, mode 0
  // --------------------------------------------------------------------------
  localparam real SPI_AFTER_RESET = 100.0;
  localparam real SPI_CS_LEAD     = 22.0;
  localparam real SPI_CS_LAG      = 20.0;
  localparam real SPI_CS_HIGH     = 40.0;
  localparam real SPI_CHANGE      = 18.0;

  realtime spi_allowed  = 0;
  realtime spi_cs_rise  = 0;
  bit      spi_in_reset = 1'b0;

  // First moment a transaction may start after a reset release
  task automatic spi_window();
    if ($realtime < spi_allowed) #(spi_allowed - $realtime);
  endtask

  // Rising edge edge_number, in ns after chip select falls
  function automatic real spi_edge_time(input int edge_number);
    return SPI_CS_LEAD + real'(edge_number) * 2.0 * spi_half;
  endfunction

  // Each chip select limit is met at its minimum, so spi_cs_n rises with the
  // falling spi_sck edge after the last edge. The master shares the board
  // reset, so rst_n low ends its transaction and spi_cs_n is high again
  // before rst_n rises.
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                              input int edges_max, output logic [31:0] result);
    logic [47:0] shift;
    int edges;
    realtime last_edge;
    if ($realtime < spi_cs_rise + SPI_CS_HIGH) #(spi_cs_rise + SPI_CS_HIGH - $realtime);
    if (!spi_in_reset && (rst_n !== 1'b1 || !core_on || $realtime < spi_allowed))
      fail("bench: SPI transaction started in reset or less than 100 ns after the release");
    edges  = read ? 48 : 40;
    shift  = {read, address, read ? 40'h0 : {data, 8'h00}};
    result = 32'h0;
    last_edge = -1.0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[47];
    #(SPI_CS_LEAD);
    for (int e = 0; e < edges && e < edges_max; e++) begin
      if (e > 0) #(spi_half);
      if (rst_n !== 1'b1) break;
      if (read && e >= 16) result = {result[30:0], spi_miso};
      spi_sck = 1'b1;
      last_edge = $realtime;
      #(SPI_CHANGE);
      spi_mosi = e < 47 ? shift[46 - e] : 1'b0;
      #(spi_half - SPI_CHANGE);
      spi_sck = 1'b0;
    end
    if (last_edge >= 0 && $realtime < last_edge + SPI_CS_LAG) #(last_edge + SPI_CS_LAG - $realtime);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, 48, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'h0, 48, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, value, mask));
  endtask

  // Identity fields, each checked on its own
  task automatic check_id(input logic [31:0] data, input string what);
    if (data[31:16] !== PART_NUMBER)
      fail($sformatf("%s: ID 0x%08h, part number 0x%04h, expected 0x%04h", what, data, data[31:16], PART_NUMBER));
    if (data[15:8] !== BASE_REVISION)
      fail($sformatf("%s: ID 0x%08h, base revision 0x%02h, expected 0x%02h", what, data, data[15:8], BASE_REVISION));
    if (data[7:0] !== METAL_REVISION)
      fail($sformatf("%s: ID 0x%08h, metal revision 0x%02h, expected 0x%02h", what, data, data[7:0], METAL_REVISION));
  endtask

  task automatic expect_id(input string what);
    logic [31:0] data;
    spi_read(REG_ID, data);
    check_id(data, what);
  endtask

  // Sticky bits, and irq as IRQ_ENABLE masks them
  logic [3:0] irq_enable = 4'hF;

  task automatic expect_status(input logic [3:0] flags, input string what);
    expect_register(REG_STATUS, 32'h0000_000F, {28'h0, flags}, what);
    cycles(8);
    if (irq !== |(flags & irq_enable))
      fail($sformatf("%s: irq is %b with flags %b and enable %b", what, irq, flags, irq_enable));
  endtask

  task automatic clear_status(input logic [3:0] flags);
    spi_write(REG_STATUS, {28'h0, flags});
  endtask

  // irq edges by core cycle. Cycle k begins at the rising core_clk edge that
  // makes core_cycles k, and irq is read at the falling edge inside it.
  int      irq_rises      = 0;
  int      irq_falls      = 0;
  longint  irq_rise_cycle = -1;
  longint  irq_fall_cycle = -1;
  logic    irq_last       = 1'b0;

  always @(negedge core_clk) begin
    if (irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rises++;
      irq_rise_cycle = core_cycles;
    end
    if (irq !== 1'b1 && irq_last === 1'b1) begin
      irq_falls++;
      irq_fall_cycle = core_cycles;
    end
    irq_last = irq;
  end

  // Return just after the rising core_clk edge that begins cycle target
  task automatic at_cycle(input longint target, input real phase, input string what);
    if (core_cycles >= target) fail($sformatf("bench: %s: cycle %0d already passed", what, target));
    while (core_cycles < target - 1) @(negedge core_clk);
    @(posedge core_clk);
    #(phase);
  endtask

  // SPI transaction whose rising edge edge_number falls SPI_EDGE_PHASE ns
  // into cycle edge_cycle
  localparam real SPI_EDGE_PHASE = 3.0;

  task automatic spi_transfer_at(input longint edge_cycle, input int edge_number, input bit read,
                                 input logic [6:0] address, input logic [31:0] data,
                                 output logic [31:0] result, input string what);
    longint lead;
    real phase;
    lead  = longint'($ceil((spi_edge_time(edge_number) - SPI_EDGE_PHASE) / period));
    phase = SPI_EDGE_PHASE + real'(lead) * period - spi_edge_time(edge_number);
    at_cycle(edge_cycle - lead, phase, what);
    if ($realtime < spi_cs_rise + SPI_CS_HIGH)
      fail($sformatf("bench: %s: chip select high for less than %0.1f ns", what, SPI_CS_HIGH));
    spi_transfer(read, address, data, 48, result);
  endtask

  task automatic spi_write_at(input longint edge_cycle, input logic [6:0] address,
                              input logic [31:0] data, input string what);
    logic [31:0] unused;
    spi_transfer_at(edge_cycle, 39, 1'b0, address, data, unused, what);
  endtask

  // Read whose edge 7, which requests the copy, falls in cycle edge_cycle
  task automatic spi_read_at(input longint edge_cycle, input logic [6:0] address,
                             output logic [31:0] data, input string what);
    spi_transfer_at(edge_cycle, 7, 1'b1, address, 32'h0, data, what);
  endtask

  task automatic wait_settings_taken(input string what);
    logic [31:0] data;
    int tries = 0;
    do begin
      spi_read(REG_STATUS, data);
      tries++;
    end while (data[STATUS_PENDING] === 1'b1 && tries < 200);
    if (data[STATUS_PENDING] !== 1'b0) fail({what, ": SETTINGS_PENDING never cleared"});
  endtask

  task automatic write_settings(input int frame);
    for (int i = 0; i < 7; i++)
      spi_write(7'h03 + 7'(i), info_mem[frame * INFO_WORDS + 4 + i]);
    expect_register(REG_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "settings written");
  endtask

  // --------------------------------------------------------------------------
  // Head output: DDR capture and line check
  // --------------------------------------------------------------------------
  int expected_lines[$];
  bit checking   = 1'b0;
  bit in_line    = 1'b0;
  bit allow_cut  = 1'b0;
  int word_index = 0;
  int line_now   = -1;
  int lines_started = 0;
  int lines_done    = 0;
  int lines_cut     = 0;
  int line_errors   = 0;

  // Core cycle of word 511 of the latest line at the pads, counted as the
  // irq edges are
  longint word_last_cycle = -1;

  bit      start_pending = 1'b0;
  int      start_cycles  = 0;

  // Word 0 of the latest line: its cycle, the rising edge that launched it,
  // and the cycles since word 511 of the line before
  longint  word_first_cycle = -1;
  realtime word_first_edge  = 0;
  longint  line_gap         = -1;

  always @(posedge core_clk) if (start_pending) start_cycles <= start_cycles + 1;

  task automatic begin_line(input bit rising);
    if (!rising) fail("word 0 of a line on a falling head_clk edge");
    in_line = 1'b1;
    word_index = 0;
    word_first_cycle = core_cycles;
    word_first_edge  = cycle_edge_time;
    line_gap         = word_last_cycle >= 0 ? core_cycles - word_last_cycle : -1;
    lines_started++;
    line_errors = 0;
    if (start_pending) begin
      if (start_cycles > latency_max) latency_max = start_cycles;
      start_pending = 1'b0;
    end
    if (expected_lines.size() == 0) begin
      fail("line at the head that no model line matches");
      line_now = -1;
    end else begin
      line_now = expected_lines.pop_front();
    end
  endtask

  task automatic end_line();
    in_line = 1'b0;
    if (word_index == HEAD_WORDS) begin
      lines_done++;
      lines_total++;
    end else if (allow_cut) begin
      lines_cut++;
    end else begin
      fail($sformatf("line %0d cut after %0d words", line_now, word_index));
    end
  endtask

  task automatic capture(input bit rising);
    logic [63:0] model_word;
    logic [15:0] expected;
    if (!checking) return;
    if (head_valid === 1'b1) begin
      if (in_line && word_index == HEAD_WORDS) end_line();
      if (!in_line) begin_line(rising);
      if (line_now >= 0) begin
        model_word = line_mem[line_now * LINE_WORDS + word_index / 4];
        expected = model_word[(word_index % 4) * 16 +: 16];
        if (head_data !== expected) begin
          line_errors++;
          if (line_errors <= 4)
            fail($sformatf("model line %0d word %0d (pixels %0d..%0d): expected %04h, seen %04h",
                           line_now, word_index, 16 * word_index, 16 * word_index + 15,
                           expected, head_data));
        end
      end
      if (word_index == HEAD_WORDS - 1) word_last_cycle = core_cycles;
      word_index++;
    end else begin
      if (head_valid !== 1'b0) fail($sformatf("head_valid is %b", head_valid));
      else if (head_data !== 16'h0000) fail($sformatf("head_data %04h while head_valid is low", head_data));
      if (in_line) end_line();
    end
  endtask

  always @(posedge head_clk) capture(1'b1);
  always @(negedge head_clk) capture(1'b0);

  task automatic expect_frame(input int frame, input int first, input int count);
    for (int i = first; i < first + count; i++) expected_lines.push_back(frame_line[frame] + i);
  endtask

  // --------------------------------------------------------------------------
  // Line starts
  // --------------------------------------------------------------------------
  real start_phase = 3.3;
  realtime start_rise = 0;

  task automatic pulse_line_start(input bit measure);
    #(start_phase);
    head_line_start = 1'b1;
    start_rise = $realtime;
    if (measure) begin
      start_pending = 1'b1;
      start_cycles  = 0;
    end
    #(4.0 * period);
    head_line_start = 1'b0;
  endtask

  // One line start; the line must arrive in full
  task automatic request_line(input string what);
    int target = lines_done + 1;
    int count = 0;
    @(posedge core_clk);
    pulse_line_start(1'b1);
    while (lines_done < target && count < HEAD_WORDS + 64) begin
      @(posedge core_clk);
      count++;
    end
    if (lines_done < target) begin
      fail($sformatf("%s: no complete line within %0d cycles of a line start", what, count));
      start_pending = 1'b0;
    end
  endtask

  task automatic request_lines(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      request_line(what);
      cycles(3 + (i % 3));
    end
  endtask

  // A line start that must give no data (underrun)
  task automatic request_underrun(input string what);
    int started = lines_started;
    @(posedge core_clk);
    pulse_line_start(1'b0);
    cycles(HEAD_WORDS + 64);
    if (lines_started != started) fail({what, ": data at the head on an underrun"});
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic release_reset();
    rst_n = 1'b1;
    spi_allowed = $realtime + SPI_AFTER_RESET;
  endtask

  task automatic chip_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    release_reset();
  endtask

  task automatic wait_ready(input int limit, input string what);
    int count = 0;
    while (host_ready !== 1'b1 && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (host_ready !== 1'b1) fail($sformatf("%s: host_ready still low after %0d cycles", what, limit));
  endtask

  task automatic reset_values(input string what);
    expect_id(what);
    expect_register(REG_STATUS,      32'h0000_031F, 32'h0,         what);
    expect_register(REG_IRQ_ENABLE,  32'hFFFF_FFFF, 32'hF,         what);
    expect_register(REG_POLARITY,    32'hFFFF_FFFF, 32'hF,         what);
    expect_register(REG_MATRIX_A,    32'hFFFF_FFFF, 32'h1_0000,    what);
    expect_register(7'h05,           32'hFFFF_FFFF, 32'h0,         what);
    expect_register(7'h06,           32'hFFFF_FFFF, 32'h0,         what);
    expect_register(7'h07,           32'hFFFF_FFFF, 32'h1_0000,    what);
    expect_register(REG_OFFSET_X,    32'hFFFF_FFFF, 32'h0,         what);
    expect_register(REG_OFFSET_Y,    32'hFFFF_FFFF, 32'h0,         what);
    expect_register(REG_LINES_SENT,  32'hFFFF_FFFF, 32'h0,         what);
    expect_register(REG_LINE_CYCLES, 32'hFFFF_FFFF, 32'h0,         what);
    expect_register(REG_ACTIVE_PEAK, 32'hFFFF_FFFF, 32'h0,         what);
  endtask

  // Forget everything the chip has dropped
  task automatic discard_expected();
    expected_lines.delete();
    start_pending = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  task automatic play_frame(input int frame, input string what);
    if (info(frame, 3) != 0) begin
      write_settings(frame);
    end
    host_send(frame_host[frame], frame_end(frame));
    host_wait(40 * frame_words(frame) + 2000);
    expect_frame(frame, 0, frame_lines(frame));
  endtask

  task automatic settle();
    cycles(2500);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  `include "sitiawan_rip_runs.svh"

  initial begin
    rst_n           = 1'b0;
    abort           = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    spi_sck         = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    head_line_start = 1'b0;
    #1;
    #(10.0 * period);
    release_reset();
    cycles(8);
    checking = 1'b1;
    spi_window();

    // An if chain, because Icarus, which runs the netlist ID read, does not
    // match strings in a case statement
    if      (test_name == "workload")    run_workload();
    else if (test_name == "lines")       run_lines();
    else if (test_name == "order")       run_order();
    else if (test_name == "transform")   run_transform();
    else if (test_name == "bank")        run_bank();
    else if (test_name == "abort")       run_abort();
    else if (test_name == "reset")       run_reset();
    else if (test_name == "reset_cross") run_reset_cross();
    else if (test_name == "spi")         run_spi();
    else if (test_name == "head")        run_head();
    else if (test_name == "scan")        run_scan();
    else if (test_name == "frame_done")  run_frame_done();
    else if (test_name == "id")          run_id();
    else                                 fail({"unknown test ", test_name});

    if (in_line) cycles(HEAD_WORDS + 8);
    if (expected_lines.size() != 0) fail($sformatf("%0d model lines never reached the head", expected_lines.size()));
    finish_run();
  end

endmodule
