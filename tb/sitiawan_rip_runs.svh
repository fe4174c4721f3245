// ----------------------------------------------------------------------------
// sitiawan_rip_runs.svh : test runs of the chip testbench
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int frame;
    int lines;
    int lines_before_stall = 4;
    realtime stall_start;
    realtime stall_end;
    realtime load_start;
    realtime load_end;
    realtime drained_start;
    logic [31:0] data;
    logic [31:0] peak;

    load_frame("workload", frame);
    lines = frame_lines(frame);
    expect_frame(frame, 0, lines);
    host_send(frame_host[frame], frame_end(frame));

    // Lines start once three bands are in the chip, then every 512 cycles
    while (host_ptr < mark(frame, 3)) cycles(16);
    cycles(3000);
    start_phase = 4.1;
    for (int i = 0; i < lines_before_stall; i++) begin
      fork
        pulse_line_start(1'b1);
      join_none
      cycles(512);
    end
    cycles(64);
    if (lines_done != lines_before_stall)
      fail($sformatf("workload: %0d of %0d lines before the stall", lines_done, lines_before_stall));

    // Head stalled in mid-frame
    head_stall(frame_host[frame], stall_start, stall_end);

    // Sustained load over the rest of the frame
    load_start = $realtime;
    for (int i = lines_before_stall; i < lines; i++) begin
      fork
        pulse_line_start(1'b1);
      join_none
      cycles(512);
    end
    cycles(64);
    load_end = $realtime;
    if (lines_done != lines)
      fail($sformatf("workload: %0d of %0d lines reached the head", lines_done, lines));
    if (host_ptr != host_end) fail("workload: host did not finish the frame");

    expect_status(4'h0, "workload");
    expect_register(REG_STATUS, 32'h0000_0310, 32'h1 << STATUS_FRAME_DONE, "workload drained");
    spi_read(REG_LINE_CYCLES, data);
    $display("FIGURE line_cycles %0d", data[15:0]);
    spi_read(REG_ACTIVE_PEAK, peak);
    $display("FIGURE active_edges %0d", peak[9:0]);
    if (peak[9:0] != 10'(info(frame, 11)))
      fail($sformatf("workload: ACTIVE_PEAK %0d, model %0d", peak[9:0], info(frame, 11)));
    if (data[15:0] < 16'(info(frame, 11)))
      fail($sformatf("workload: LINE_CYCLES_MAX %0d below the active peak", data[15:0]));
    expect_register(REG_LINES_SENT, 32'hFFFF, lines, "workload");

    // Drained: frame done, host stopped, no register traffic
    stop_host_clock();
    cycles(100);
    drained_start = $realtime;
    cycles(4000);
    $display("FIGURE stall_start_ns %0d", longint'(stall_start));
    $display("FIGURE stall_end_ns %0d", longint'(stall_end));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE drained_start_ns %0d", longint'(drained_start));
    $display("FIGURE drained_end_ns %0d", longint'($realtime));
  endtask

  // --------------------------------------------------------------------------
  // Identity alone, for gate-level netlists
  // --------------------------------------------------------------------------
  task automatic run_id();
    logic [31:0] data;
    spi_read(REG_ID, data);
    $display("id: ID reads 0x%08h", data);
    check_id(data, "ID after reset");
  endtask

  // --------------------------------------------------------------------------
  // Lines with one and two edges, band boundary, frame end and tall edges
  // --------------------------------------------------------------------------
  task automatic run_lines();
    int frame;
    int next;
    int stream;
    int tall;

    load_frame("lines", frame);
    load_frame("lines_next", next);
    load_frame("commands", stream);

    // Band 1 stays open with the host mid-band while band 0 goes out
    expect_frame(frame, 0, frame_lines(frame));
    host_send(frame_host[frame], mark(frame, 4));
    host_wait(4000);
    settle();
    request_lines(8, "band 0 while band 1 loads");

    host_send(mark(frame, 4), frame_end(next));
    host_wait(4000);
    expect_frame(next, 0, frame_lines(next));
    settle();
    request_lines(frame_lines(frame) - 8 + frame_lines(next), "frame end and next frame");
    expect_status(4'h0, "lines");
    expect_register(REG_ACTIVE_PEAK, 32'h3FF, info(frame, 11), "lines");

    // Strays outside frames and bands, empty and clipped runs, FRAME closing a band
    play_frame(stream, "commands");
    settle();
    request_lines(frame_lines(stream), "commands");
    expect_status(frame_flags(stream), "commands");
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h0, "commands sent");

    // Edges active for more than 256 lines, one of them filed with 256 lines
    // left, across 34 bands
    load_frame("tall", tall);
    play_frame(tall, "tall");
    settle();
    request_lines(frame_lines(tall), "tall");
    expect_status(frame_flags(tall), "tall");
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h0, "tall sent");
  endtask

  // --------------------------------------------------------------------------
  // Bucket order and the order bound
  // --------------------------------------------------------------------------
  task automatic run_order();
    int frame;
    int beyond;

    load_frame("order", frame);
    load_frame("order_beyond", beyond);

    play_frame(frame, "order");
    settle();
    request_lines(frame_lines(frame), "order");
    expect_status(frame_flags(frame), "inside the order bound");

    play_frame(beyond, "order beyond");
    settle();
    request_lines(frame_lines(beyond), "order beyond");
    expect_status(frame_flags(beyond), "beyond the order bound");
    clear_status(ORDER);
    expect_status(4'h0, "order flag cleared");
  endtask

  // --------------------------------------------------------------------------
  // Transform: offset and skew, aperture scale, settings for the next frame
  // --------------------------------------------------------------------------
  task automatic run_transform();
    int skew;
    int scale;
    int rounding;

    load_frame("skew", skew);
    load_frame("aperture", scale);
    load_frame("rounding", rounding);

    write_settings(skew);
    host_send(frame_host[skew], frame_end(skew));
    wait_settings_taken("skew");
    expect_frame(skew, 0, frame_lines(skew));

    // Next frame's settings while the skewed frame is still in the pipeline;
    // its later bands wait behind full bitmaps until the head takes lines
    host_wait(4000);
    cycles(1000);
    write_settings(scale);
    host_send(frame_host[scale], frame_end(scale));
    expect_frame(scale, 0, frame_lines(scale));
    expect_register(REG_MATRIX_A, 32'h3FFFF, info(scale, 5), "pending matrix read back");

    request_lines(frame_lines(skew) + frame_lines(scale), "transform");
    if (host_ptr != host_end) fail("transform: host did not finish");
    expect_register(REG_STATUS, 32'h1 << STATUS_PENDING, 32'h0, "settings taken");
    expect_status(4'h0, "transform");

    // Flash points held in the transform behind a busy expander, each within
    // 1/512 unit below a rounding step of x'
    play_frame(rounding, "rounding");
    settle();
    request_lines(frame_lines(rounding), "rounding");
    expect_status(4'h0, "rounding");
  endtask

  // --------------------------------------------------------------------------
  // Bucket bank limit and a padded frame end
  // --------------------------------------------------------------------------
  task automatic run_bank();
    int full;
    int over;
    int padded;

    load_frame("bank480", full);
    load_frame("bank481", over);
    load_frame("padded", padded);

    play_frame(full, "480 edges");
    settle();
    request_lines(frame_lines(full), "480 edges");
    expect_status(frame_flags(full), "480 edges");

    play_frame(over, "481 edges");
    settle();
    request_lines(frame_lines(over), "481 edges");
    expect_status(frame_flags(over), "481 edges");
    clear_status(BANK_FULL);
    expect_status(4'h0, "bank flag cleared");

    // The frame must close with host_clk stopped after its last word
    host_send(frame_host[padded], frame_end(padded));
    host_wait(2000);
    stop_host_clock();
    expect_frame(padded, 0, frame_lines(padded));
    settle();
    request_lines(frame_lines(padded), "padded end, host_clk stopped");
    host_on = 1'b1;
    cycles(20);
    expect_status(4'h0, "padded end");
  endtask

  // --------------------------------------------------------------------------
  // Abort at every word of a command
  // --------------------------------------------------------------------------
  task automatic run_abort();
    int pre;
    int copy;
    int post;
    int deep;
    int draw;
    int count;
    logic [31:0] sent_before;
    logic [31:0] sent_after;

    load_frame("abort_pre", pre);
    load_frame("abort_pre", copy);
    load_frame("abort_post", post);
    load_frame("abort_deep", deep);
    draw = mark(pre, 3);

    for (int position = 0; position < 12; position++) begin
      spi_read(REG_LINES_SENT, sent_before);

      // Traffic up to the cut word
      host_fast = 1'b0;
      host_send(frame_host[pre], draw + position);
      host_wait(2000);
      cycles(1500);

      // A line on its way out for some positions
      if (position % 4 == 3) begin
        expected_lines.push_back(frame_line[pre]);
        allow_cut = 1'b1;
        fork
          pulse_line_start(1'b0);
        join_none
        cycles(200);
        if (!in_line) fail($sformatf("abort %0d: no line at the head before the abort", position));
      end

      // host_clk stopped through the abort for some positions
      if (position % 5 == 2) stop_host_clock();

      // Minimum abort; host_ready and head_valid must fall within 6 cycles
      @(posedge core_clk);
      #(2.3);
      abort = 1'b1;
      for (int c = 1; c <= 6; c++) begin
        @(posedge core_clk);
        #(2.3);
        if (c == 3) abort = 1'b0;
      end
      if (host_ready !== 1'b0) fail($sformatf("abort %0d: host_ready still high", position));
      if (head_valid !== 1'b0) fail($sformatf("abort %0d: head still sending after the abort", position));

      if (!host_on) begin
        repeat (100) begin
          @(posedge core_clk);
          if (host_ready !== 1'b0) fail($sformatf("abort %0d: host_ready rose with host_clk stopped", position));
        end
        host_on = 1'b1;
      end else begin
        // The host keeps sending for 32 words after ready falls
        host_force = 32;
        host_end   = host_ptr + 32;
        host_wait(200);
      end

      wait_ready(400, $sformatf("abort %0d", position));
      cycles(2);
      allow_cut = 1'b0;
      discard_expected();

      // New frame from the first cycle that ready is high
      host_fast = 1'b1;
      host_send(frame_host[post], frame_end(post));
      host_wait(2000);
      host_fast = 1'b0;
      expect_frame(post, 0, frame_lines(post));
      cycles(1500);
      // All lines when the next position needs an empty head
      count = position % 3 == 0 || position % 4 == 2 ? frame_lines(post) : 2;
      request_lines(count, $sformatf("after abort %0d", position));
      spi_read(REG_LINES_SENT, sent_after);
      if (sent_after[15:0] != 16'(sent_before[15:0] + count))
        fail($sformatf("abort %0d: LINES_SENT %0d, before %0d", position, sent_after[15:0], sent_before[15:0]));
    end

    // Band 1 of the deep frame stalls on line 8 behind the unsent lines, with
    // the window full; the last abort drops it and falls in an SPI write,
    // which is applied and stays pending
    host_send(frame_host[deep], frame_end(deep));
    host_wait(4000);
    cycles(1500);
    fork
      spi_write(REG_OFFSET_X, 32'h0012_3456);
      begin
        wait (spi_cs_n === 1'b0);
        #(spi_edge_time(30));
        abort = 1'b1;
        #(3.0 * period);
        abort = 1'b0;
      end
    join
    wait_ready(400, "last abort");
    discard_expected();
    expect_register(REG_OFFSET_X, 32'hFFFF_FFFF, 32'h0012_3456, "SPI write through an abort");
    expect_register(REG_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "pending through an abort");
    expect_status(4'h0, "abort");

    // Nothing of the stalled band may reach the next frame, which takes the
    // pending offset once it is back at zero
    spi_write(REG_OFFSET_X, 32'h0);
    host_fast = 1'b1;
    host_send(frame_host[post], frame_end(post));
    host_wait(2000);
    host_fast = 1'b0;
    expect_frame(post, 0, frame_lines(post));
    cycles(1500);
    request_lines(frame_lines(post), "after the deep abort");
    expect_register(REG_STATUS, 32'h1 << STATUS_PENDING, 32'h0, "pending taken after the deep abort");
    expect_status(4'h0, "after the deep abort");
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone: mid-traffic, first access after it, core_clk stopped
  // --------------------------------------------------------------------------
  task automatic run_reset();
    int pre;
    int post;
    int junk;
    int count;
    bit stopped_done;
    logic [31:0] data;

    load_frame("reset_pre", pre);
    load_frame("reset_post", post);
    load_frame("reset_pre", junk);

    // Mid-traffic: a line going out and the host sending
    play_frame(pre, "before reset");
    settle();
    request_lines(3, "before reset");
    allow_cut = 1'b1;
    fork
      pulse_line_start(1'b0);
    join_none
    cycles(180);
    host_send(frame_host[junk], frame_end(junk));
    cycles(20);
    if (!in_line) fail("reset: no line at the head before the reset");
    #(1.7);
    rst_n = 1'b0;
    #(1.0);
    if (host_ready !== 1'b0) fail("reset: host_ready high during rst_n");
    host_end = host_ptr;
    cycles(1);
    if (head_valid !== 1'b0) fail("reset: head_valid high during rst_n");
    #(50.0 - 1.0 - period);
    release_reset();

    // SPI access from the first moment after the release
    spi_window();
    spi_read(REG_ID, data);
    check_id(data, "reset: ID right after the release");
    spi_write(REG_IRQ_ENABLE, 32'h5);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "write after reset");
    spi_write(REG_IRQ_ENABLE, 32'hF);
    allow_cut = 1'b0;
    discard_expected();
    reset_values("after rst_n");

    host_fast = 1'b1;
    play_frame(post, "after reset");
    host_fast = 1'b0;
    settle();
    request_lines(frame_lines(post), "after reset");
    expect_status(4'h0, "after reset");

    // rst_n released with core_clk stopped: the host side must not take words
    @(negedge core_clk);
    core_on = 1'b0;
    #(3.0 * period);
    rst_n = 1'b0;
    #(50.0);
    release_reset();
    host_force = frame_words(junk);
    host_send(frame_host[junk], frame_end(junk));
    stopped_done = 1'b0;
    fork
      begin
        count = 0;
        while (!stopped_done || count < 150) begin
          #(period);
          count++;
          if (count == 150) begin
            host_force = 0;
            host_end = host_ptr;
          end
          if (host_ready !== 1'b0) fail("reset: host_ready high with core_clk stopped");
        end
      end
      // With the core still in reset a write is discarded and a read gives 0
      begin
        spi_window();
        spi_in_reset = 1'b1;
        spi_write(REG_IRQ_ENABLE, 32'h5);
        spi_read(REG_ID, data);
        spi_in_reset = 1'b0;
        stopped_done = 1'b1;
        if (data !== 32'h0) fail($sformatf("reset: ID reads %08h with the core in reset", data));
      end
    join
    #(4.0 * period);
    core_on = 1'b1;

    // The core leaves reset only now, so the window counts from here
    spi_allowed = $realtime + SPI_AFTER_RESET;
    discard_expected();
    fork
      begin
        spi_window();
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "write with the core in reset");
      end
      begin
        host_fast = 1'b1;
        wait_ready(100, "core_clk restarted");
        play_frame(post, "after core_clk restart");
        host_fast = 1'b0;
      end
    join
    settle();
    request_lines(frame_lines(post), "after core_clk restart");
    expect_status(4'h0, "after core_clk restart");
  endtask

  // --------------------------------------------------------------------------
  // Resets together, and in every cycle of a transfer between clocks
  // --------------------------------------------------------------------------
  // First SPI access and first host word at the first moment each is allowed;
  // BUSY is left out because the frame is already on its way in
  task automatic check_recovery(input int post, input int lines, input string what);
    discard_expected();
    allow_cut = 1'b0;
    fork
      begin
        spi_window();
        expect_register(REG_POLARITY, 32'hFFFF_FFFF, 32'hF, what);
        expect_register(REG_LINES_SENT, 32'hFFFF, 32'h0, what);
        expect_register(REG_STATUS, 32'h0000_011F, 32'h0, what);
      end
      begin
        host_fast = 1'b1;
        wait_ready(200, what);
        host_send(frame_host[post], frame_end(post));
        host_wait(2000);
        host_fast = 1'b0;
      end
    join
    expect_frame(post, 0, frame_lines(post));
    cycles(1200);
    request_lines(lines, what);
  endtask

  bit starts_on = 1'b0;

  task automatic traffic_starts(input int delay);
    cycles(delay);
    repeat (3) begin
      if (starts_on) begin
        head_line_start = 1'b1;
        #(4.0 * period);
        head_line_start = 1'b0;
      end
      cycles(520);
    end
  endtask

  // rst_n low for 60 ns, or abort high for 60 ns, with head_line_start
  // rising 25 ns after it and high for 400 ns, or in an abort until hold
  // cycles after host_ready rises. No line, no status bit and no irq may
  // follow.
  task automatic start_across(input bit in_abort, input int hold, input string what);
    int started = lines_started;
    int rises = irq_rises;

    @(posedge core_clk);
    #(1.7);
    if (in_abort) abort = 1'b1;
    else rst_n = 1'b0;
    fork
      begin
        #(25.0);
        head_line_start = 1'b1;
        #(400.0);
        if (hold > 0) begin
          wait_ready(400, what);
          cycles(hold);
        end
        head_line_start = 1'b0;
      end
      begin
        #(60.0);
        if (in_abort) abort = 1'b0;
        else release_reset();
      end
    join
    wait_ready(400, what);
    cycles(600);
    if (lines_started != started) fail({what, ": a line was sent"});
    if (irq_rises != rises || irq !== 1'b0) fail({what, ": irq high"});
    spi_window();
    expect_status(4'h0, what);
    clear_status(4'hF);
  endtask

  task automatic run_reset_cross();
    int pre;
    int post;
    int wait_cycles;
    logic [31:0] data;

    load_frame("reset_pre", pre);
    load_frame("reset_post", post);
    void'($urandom(seed));

    // rst_n and abort together from a random point in the traffic
    for (int trial = 0; trial < 3; trial++) begin
      allow_cut = 1'b1;
      host_send(frame_host[pre], frame_end(pre));
      expect_frame(pre, 0, frame_lines(pre));
      wait_cycles = 200 + int'($urandom_range(1800));
      starts_on = 1'b1;
      fork
        traffic_starts(wait_cycles / 2);
      join_none
      cycles(wait_cycles);
      starts_on = 1'b0;
      wait (head_line_start == 1'b0);
      #(0.1 * real'($urandom_range(99)));
      rst_n = 1'b0;
      abort = 1'b1;
      host_end = host_ptr;
      #(50.0);
      release_reset();
      abort = 1'b0;
      check_recovery(post, 2, $sformatf("together, trial %0d", trial));
      host_send(0, 0);
    end

    // rst_n in each host_clk cycle after a command entry and a half entry;
    // anything left of them would swallow or shift the next frame
    for (int k = 0; k < 6; k++) begin
      discard_expected();
      host_send(mark(pre, 0) + 2, mark(pre, 0) + 5);
      @(posedge host_clk);
      while (host_ptr < host_end) @(posedge host_clk);
      repeat (k) @(posedge host_clk);
      #(1.0);
      chip_reset(50.0);
      check_recovery(post, 1, $sformatf("rst_n %0d host cycles after an entry", k));
    end

    // rst_n in each core_clk cycle after an SPI write and an SPI read request
    for (int k = 0; k < 5; k++) begin
      logic [31:0] unused;
      fork
        spi_transfer(1'b0, REG_POLARITY, 32'h3, 48, unused);
        begin
          wait (spi_cs_n === 1'b0);
          #(spi_edge_time(39) + 0.5 + real'(k) * period);
          chip_reset(50.0);
        end
      join
      spi_window();
      expect_register(REG_POLARITY, 32'hFFFF_FFFF, 32'hF, $sformatf("rst_n %0d cycles after an SPI write", k));
      expect_register(REG_STATUS, 32'h1 << STATUS_PENDING, 32'h0, "pending after reset");
      fork
        spi_transfer(1'b1, REG_ID, 32'h0, 48, unused);
        begin
          wait (spi_cs_n === 1'b0);
          #(spi_edge_time(7) + 0.5 + real'(k) * period);
          chip_reset(50.0);
        end
      join
      spi_window();
      expect_id($sformatf("rst_n %0d cycles after a read request", k));
    end

    // rst_n in each cycle after a line start
    for (int k = 0; k < 5; k++) begin
      int started = lines_started;
      @(posedge core_clk);
      fork
        pulse_line_start(1'b0);
        begin
          #(start_phase + 0.5 + real'(k) * period);
          chip_reset(50.0);
        end
      join
      fork
        begin
          spi_window();
          expect_register(REG_STATUS, 32'h1F, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
        end
        cycles(600);
      join
      if (lines_started != started) fail($sformatf("line after rst_n %0d cycles after its start", k));
      expect_register(REG_STATUS, 32'h1F, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
    end

    // Line start rising in reset or in an abort and still high after it
    start_across(1'b0, 0, "line start across rst_n");
    start_across(1'b1, 0, "line start in an abort");
    start_across(1'b1, 10, "line start across the end of an abort");

    check_recovery(post, frame_lines(post), "after the transfer resets");
    expect_status(4'h0, "reset_cross");
  endtask

  // --------------------------------------------------------------------------
  // SPI registers, chip select as a reset, reads of a changing field
  // --------------------------------------------------------------------------
  task automatic run_spi();
    int frame;
    int lines;
    int low;
    int high;
    int last;
    logic [31:0] data;
    logic [31:0] unused;

    load_frame("status", frame);
    lines = frame_lines(frame);
    spi_window();
    reset_values("spi after reset");

    // Read-write registers
    for (int address = 2; address <= 9; address++) begin
      logic [31:0] mask;
      mask = address == 2 ? 32'h1F : address == 3 ? 32'hF : address <= 7 ? 32'h3FFFF : 32'hFFFFFF;
      spi_write(7'(address), 32'hA5C3_96E1 ^ (32'h1 << address));
      expect_register(7'(address), 32'hFFFF_FFFF, (32'hA5C3_96E1 ^ (32'h1 << address)) & mask, "read-write");
    end

    // Unused addresses read 0; writes to them and to read-only registers are ignored
    for (int address = 13; address < 128; address += 19) begin
      spi_write(7'(address), 32'hFFFF_FFFF);
      expect_register(7'(address), 32'hFFFF_FFFF, 32'h0, "unused address");
    end
    spi_write(REG_ID, 32'h0);
    spi_write(REG_LINES_SENT, 32'hFFFF);
    expect_id("write to ID");
    expect_register(REG_LINES_SENT, 32'hFFFF_FFFF, 32'h0, "write to LINES_SENT");
    chip_reset(50.0);
    spi_window();
    reset_values("spi after second reset");

    // Chip select high cuts a write and a read; each next access follows at
    // the shortest chip select high time
    spi_transfer(1'b0, REG_IRQ_ENABLE, 32'h5, 20, unused);
    spi_transfer(1'b0, REG_IRQ_ENABLE, 32'h5, 39, unused);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "write cut by chip select");
    spi_transfer(1'b1, REG_ID, 32'h0, 30, unused);
    spi_transfer(1'b1, REG_ID, 32'h0, 48, data);
    check_id(data, "read after a cut read");
    spi_transfer(1'b0, REG_IRQ_ENABLE, 32'h6, 48, unused);
    spi_transfer(1'b1, REG_IRQ_ENABLE, 32'h0, 48, data);
    if (data !== 32'h6) fail($sformatf("back-to-back write and read give %08h", data));
    spi_write(REG_IRQ_ENABLE, 32'hF);

    // Frame loaded and waiting at the head
    play_frame(frame, "status");
    settle();
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "frame waiting at the head");

    // LINES_SENT read while lines go out: each value lies between the lines
    // done before the read and the lines started by its end
    fork
      for (int i = 0; i < lines; i++) begin
        @(posedge core_clk);
        pulse_line_start(1'b1);
        cycles(530 + 17 * (i % 4));
      end
    join_none
    last = 0;
    while (lines_done < lines) begin
      low = lines_done;
      spi_transfer(1'b1, REG_LINES_SENT, 32'h0, 48, data);
      high = lines_started;
      if (int'(data[15:0]) < low || int'(data[15:0]) > high || int'(data[15:0]) < last)
        fail($sformatf("LINES_SENT reads %0d with %0d lines done before and %0d started after",
                       data[15:0], low, high));
      last = int'(data[15:0]);
      spi_transfer(1'b1, REG_STATUS, 32'h0, 48, data);
      if (data[3:0] !== 4'h0 || data[STATUS_PENDING] !== 1'b0)
        fail($sformatf("STATUS reads %08h during the lines", data));
      #(SPI_CS_HIGH + 1.0 + 3.0 * real'(lines_done % 5));
    end
    cycles(600);
    cycles(HEAD_WORDS);
    expect_register(REG_LINES_SENT, 32'hFFFF, lines, "all lines");
    expect_register(REG_STATUS, 32'h0000_031F, 32'h1 << STATUS_FRAME_DONE, "frame done");
    expect_register(REG_ACTIVE_PEAK, 32'h3FF, info(frame, 11), "active peak");
    spi_write(REG_ACTIVE_PEAK, 32'h0);
    expect_register(REG_ACTIVE_PEAK, 32'h3FF, 32'h0, "active peak cleared");
    spi_write(REG_LINE_CYCLES, 32'h0);
    expect_register(REG_LINE_CYCLES, 32'hFFFF, 32'h0, "line cycles cleared");
  endtask

  // --------------------------------------------------------------------------
  // Head: underrun, line start during a line, phases of the line start
  // --------------------------------------------------------------------------
  // A second start 200 cycles into the line is ignored and sets LINE_START_ERR alone
  task automatic line_with_early_start(input string what);
    int count;
    @(posedge core_clk);
    pulse_line_start(1'b1);
    cycles(200);
    if (!in_line) fail({what, ": no line before the second line start"});
    pulse_line_start(1'b0);
    count = lines_started;
    cycles(HEAD_WORDS);
    if (lines_started != count) fail({what, ": a line start during a line started a line"});
    expect_status(LINE_START_ERR, what);
    clear_status(LINE_START_ERR);
  endtask

  // A second start 512 cycles after the first falls in the last words of the
  // line; with the following line not ready it is an underrun and sends nothing
  task automatic line_with_late_underrun(input string what);
    int started;
    int target = lines_done + 1;
    @(posedge core_clk);
    fork
      pulse_line_start(1'b1);
    join_none
    cycles(512);
    if (!in_line || word_index >= HEAD_WORDS) fail({what, ": line over before the late start"});
    started = lines_started;
    fork
      pulse_line_start(1'b0);
    join_none
    cycles(HEAD_WORDS + 64);
    if (lines_done != target) fail({what, ": line before the late start not sent in full"});
    if (lines_started != started) fail({what, ": data at the head after a late start"});
    expect_status(UNDERRUN, what);
    clear_status(UNDERRUN);
  endtask

  // The synchroniser takes exactly two cycles in simulation, so a start at
  // the pad in cycle n is seen in cycle n+2, and word 0 is launched at most
  // 4 cycles after the pad edge (one more with a three-cycle synchroniser)
  localparam int  SYNC_CYCLES      = 2;
  localparam real START_LAUNCH_MAX = 4.0;

  task automatic wait_started(input int count, input int limit, input string what);
    int waited = 0;
    while (lines_started < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (lines_started < count) fail($sformatf("%s: no line within %0d cycles of a line start", what, limit));
  endtask

  // Each start after the first is seen while word 508 to 511 of the line
  // before is on the lanes, and its line must follow word 511 directly. With
  // wait_phase 1 the first start waits one cycle for head_clk.
  task automatic late_start_chain(input int wait_phase, input string what);
    int started = lines_started;
    longint start;
    real latency;

    @(posedge head_clk);
    start = core_cycles + 1 + wait_phase;
    at_cycle(start, 0.0, what);
    pulse_line_start(1'b0);
    wait_started(started + 1, 16, what);
    latency = (word_first_edge - start_rise) / period;
    if (latency > START_LAUNCH_MAX)
      fail($sformatf("%s: start at the pad in cycle %0d, word 0 in cycle %0d, launched %0.2f cycles after the pad edge",
                     what, start, word_first_cycle, latency));

    for (int seen = 508; seen < HEAD_WORDS; seen++) begin
      longint first = word_first_cycle;
      int count = lines_started;
      at_cycle(first + seen - SYNC_CYCLES, 0.0, what);
      pulse_line_start(1'b0);
      wait_started(count + 1, HEAD_WORDS, what);
      if (line_gap != 1)
        fail($sformatf("%s: start seen at word %0d (cycle %0d): word 511 in cycle %0d, next word 0 in cycle %0d, expected %0d",
                       what, seen, first + seen, word_first_cycle - line_gap, word_first_cycle,
                       word_first_cycle - line_gap + 1));
    end
    wait_line(lines_done + 1, what);
    expect_status(4'h0, what);
  endtask

  // Frame sent from the first cycle of host_ready after a reset, and one
  // start at the pad delay cycles later. The start either gives its line
  // within the start latency, or is an underrun and a later start gives
  // the same line.
  int ready_underruns = 0;

  task automatic ready_probe(input int frame, input int delay, output bit sent);
    string what = $sformatf("start %0d cycles after the frame", delay);
    longint origin;
    int started;
    int done;
    real latency;

    host_end = host_ptr;
    @(posedge core_clk);
    #(1.7);
    chip_reset(50.0);
    discard_expected();
    wait_ready(100, what);
    origin = core_cycles;
    host_fast = 1'b1;
    host_send(frame_host[frame], frame_end(frame));
    expect_frame(frame, 0, frame_lines(frame));

    started = lines_started;
    done = lines_done;
    at_cycle(origin + delay, 0.0, what);
    pulse_line_start(1'b0);
    for (int c = 0; c < 64 && lines_started == started; c++) @(posedge core_clk);
    sent = lines_started != started;

    if (sent) begin
      latency = (word_first_edge - start_rise) / period;
      if (latency > START_LAUNCH_MAX)
        fail($sformatf("%s: word 0 launched %0.2f cycles after the pad edge, at most %0.1f",
                       what, latency, START_LAUNCH_MAX));
      $display("head: %s: line, word 0 launched %0.2f cycles after the pad edge", what, latency);
      wait_line(done + 1, what);
      spi_window();
      expect_status(4'h0, what);
    end else begin
      $display("head: %s: underrun", what);
      ready_underruns++;
      cycles(HEAD_WORDS);
      if (lines_started != started) fail({what, ": data at the head after an underrun"});
      spi_window();
      expect_status(UNDERRUN, what);
      clear_status(UNDERRUN);
      settle();
      request_line({what, ", next start"});
      expect_status(4'h0, what);
    end
    host_fast = 1'b0;
    discard_expected();
  endtask

  // The first start that gets its line is found by bisection, and the sweep
  // covers 12 cycles on each side of it
  task automatic ready_sweep(input int frame);
    int low = 1;
    int high = 6000;
    bit sent;

    start_phase = 1.0;
    ready_probe(frame, low, sent);
    if (sent) fail("ready: a line before the frame was sent");
    ready_probe(frame, high, sent);
    if (!sent) fail($sformatf("ready: no line %0d cycles after the frame", high));
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      ready_probe(frame, middle, sent);
      if (sent) high = middle;
      else low = middle;
    end

    ready_underruns = 0;
    for (int delay = high - 12; delay <= high + 12; delay++) ready_probe(frame, delay, sent);
    $display("head: first line %0d cycles after the frame, %0d of 25 starts around it underrun",
             high, ready_underruns);
    if (ready_underruns == 0 || ready_underruns == 25)
      fail("ready: the sweep does not cross the completion of the band");
  endtask

  task automatic run_head();
    int frame;
    int ready;

    load_frame("head", frame);
    load_frame("ready", ready);

    // Underrun before any frame
    request_underrun("no frame");
    expect_status(UNDERRUN, "underrun");
    irq_enable = 4'h0;
    spi_write(REG_IRQ_ENABLE, 32'h0);
    expect_status(UNDERRUN, "underrun masked");
    irq_enable = 4'hF;
    spi_write(REG_IRQ_ENABLE, 32'hF);
    clear_status(UNDERRUN);
    expect_status(4'h0, "underrun cleared");

    // Band 0 closed, band 1 still open
    host_send(frame_host[frame], mark(frame, 2));
    host_wait(2000);
    expect_frame(frame, 0, frame_lines(frame));
    settle();

    // Line starts at every phase of core_clk and of head_clk
    for (int i = 0; i < 3; i++) begin
      start_phase = 0.4 + 3.1 * real'(i);
      request_line("phase");
      cycles(i);
    end

    // Line start during a line with the next line ready
    line_with_early_start("line start during a line");

    for (int i = 0; i < 3; i++) begin
      start_phase = 9.6 - 2.9 * real'(i);
      request_line("phase");
      cycles(1 + i);
    end

    // Late start on the last line of band 0 while band 1 is still open
    start_phase = 0.9;
    line_with_late_underrun("late start, band 1 open");

    // Band 1 not closed: underrun, and the line stays next
    start_phase = 5.0;
    request_underrun("band not closed");
    expect_status(UNDERRUN, "underrun in a frame");
    clear_status(UNDERRUN);
    host_send(mark(frame, 2), frame_end(frame));
    host_wait(2000);
    settle();
    for (int i = 0; i < 7; i++) begin
      start_phase = 0.2 + 1.2 * real'(i);
      request_line("band 1");
      cycles(i % 2);
    end

    // Line start during the last line of the frame, with no line after it
    start_phase = 8.6;
    line_with_early_start("line start during the last line");
    expect_status(4'h0, "head");

    // Starts held from the last four words, both head_clk phases
    play_frame(frame, "late starts");
    settle();
    start_phase = 3.3;
    late_start_chain(0, "late starts, no head_clk wait");
    late_start_chain(1, "late starts, head_clk wait");
    request_lines(frame_lines(frame) - 10, "after the late starts");
    expect_status(4'h0, "late starts");

    // Start swept across the completion of the band
    ready_sweep(ready);
  endtask

  // --------------------------------------------------------------------------
  // Scan shift: chain outputs on head_data[3:0]
  // --------------------------------------------------------------------------
  // Zeros shifted in for longer than the longest chain (1,515 flops) leave
  // every chain output low, whatever the chip held before. head_data[3:0] must
  // then read 0 while the head lanes behind the scan-out multiplexers still
  // carry a line.
  localparam int SCAN_FLUSH  = 2048;
  localparam int SCAN_WINDOW = 1100;

  task automatic run_scan();
    int frame;
    int post;
    int pixel_cycles;

    load_frame("reset_pre", frame);
    load_frame("reset_post", post);

    // Lines going out when the mode changes
    play_frame(frame, "before scan");
    settle();
    request_lines(1, "before scan");
    allow_cut = 1'b1;
    @(posedge core_clk);
    pulse_line_start(1'b0);
    cycles(100);
    if (!in_line) fail("scan: no line at the head before the shift");

    // Shift mode at 25 MHz, zeros on the scan inputs
    checking = 1'b0;
    stop_host_clock();
    @(posedge core_clk);
    period = 40.0;
    #(2.0);
    host_data  = 16'h0000;
    host_valid = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;

    // Line starts keep the lanes busy in the functional logic
    pixel_cycles = 0;
    fork
      repeat ((SCAN_FLUSH + SCAN_WINDOW) / 520) begin
        cycles(520);
        pulse_line_start(1'b0);
      end
      for (int c = 0; c < SCAN_FLUSH + SCAN_WINDOW; c++) begin
        @(negedge core_clk);
        if (c >= SCAN_FLUSH) begin
          if (head_data[3:0] !== 4'h0)
            fail($sformatf("scan: head_data[3:0] reads %h in shift cycle %0d after a flush of zeros",
                           head_data[3:0], c));
          if (head_data[15:4] != 12'h000) pixel_cycles++;
        end
      end
    join
    $display("scan: pixels on head_data[15:4] in %0d of %0d checked cycles", pixel_cycles, SCAN_WINDOW);

    // Back to the functional mode through a reset
    @(posedge core_clk);
    #(2.0);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    period    = 10.0;
    chip_reset(50.0);
    host_on = 1'b1;
    if (in_line) end_line();
    allow_cut = 1'b0;
    discard_expected();
    cycles(8);
    checking = 1'b1;

    // A frame after the scan session
    spi_window();
    host_fast = 1'b1;
    play_frame(post, "after scan");
    host_fast = 1'b0;
    settle();
    request_lines(2, "after scan");
    discard_expected();
    expect_status(4'h0, "after scan");
  endtask

  // --------------------------------------------------------------------------
  // FRAME_DONE: frame end, abort, frames back to back, requests in one cycle
  // --------------------------------------------------------------------------
  localparam logic [31:0] FRAME_DONE = 32'h0000_0010;
  localparam logic [31:0] ENABLE_ALL = 32'h0000_001F;
  localparam logic [31:0] ENABLE_OLD = 32'h0000_000F;

  // Cycles after the one with word 511 of a frame's last line at the pads:
  // BUSY reads 0 from the second and irq is high from the fourth. A read
  // copies its register within SPI_COPY_CYCLES after edge 7.
  localparam int BUSY_FALL_CYCLES = 2;
  localparam int IRQ_RISE_CYCLES  = 4;
  localparam int SPI_COPY_CYCLES  = 4;

  longint last_word_delay  = -1;
  longint frame_done_delay = -1;
  longint write_delay      = -1;

  // Line start in the first core cycle after a rising head_clk edge
  task automatic aligned_line_start(output longint start, output int target);
    target = lines_done + 1;
    @(posedge head_clk);
    start = core_cycles + 1;
    at_cycle(start, 0.0, "line start");
    pulse_line_start(1'b1);
  endtask

  task automatic wait_line(input int target, input string what);
    int count = 0;
    while (lines_done < target && count < HEAD_WORDS + 64) begin
      @(posedge core_clk);
      count++;
    end
    if (lines_done < target) fail($sformatf("%s: line %0d not complete", what, target));
  endtask

  // Frame sent and sent out up to the start of its last line
  task automatic frame_to_last_line(input int frame, input string what,
                                    output longint start, output int target);
    play_frame(frame, what);
    settle();
    request_lines(frame_lines(frame) - 1, what);
    aligned_line_start(start, target);
  endtask

  // irq must rise in cycle rise_cycle, once since rises was taken
  task automatic expect_rise(input int rises, input longint rise_cycle, input string what);
    if (irq_rises != rises + 1 || irq_rise_cycle != rise_cycle)
      fail($sformatf("%s: irq rose %0d times, last in cycle %0d, expected once in cycle %0d",
                     what, irq_rises - rises, irq_rise_cycle, rise_cycle));
  endtask

  // Word 511 where the aligned line start puts it, and irq once, after it
  task automatic expect_frame_irq(input int rises, input longint start, input string what);
    if (word_last_cycle != start + last_word_delay)
      fail($sformatf("%s: word 511 of the last line in cycle %0d, expected %0d",
                     what, word_last_cycle, start + last_word_delay));
    expect_rise(rises, word_last_cycle + IRQ_RISE_CYCLES, what);
  endtask

  // STATUS read with edge 7 in cycle edge_cycle; BUSY must hold value in
  // every cycle that may be copied
  task automatic expect_busy_at(input longint edge_cycle, input logic value, input string what);
    logic [31:0] data;
    spi_read_at(edge_cycle, REG_STATUS, data, what);
    if (data[STATUS_BUSY] !== value)
      fail($sformatf("%s: BUSY reads %b with edge 7 in cycle %0d, expected %b",
                     what, data[STATUS_BUSY], edge_cycle, value));
  endtask

  task automatic expect_fall(input int falls, input longint fall_cycle, input string what);
    if (irq_falls != falls + 1 || irq_fall_cycle != fall_cycle)
      fail($sformatf("%s: irq fell %0d times, last in cycle %0d, expected once in cycle %0d",
                     what, irq_falls - falls, irq_fall_cycle, fall_cycle));
  endtask

  task automatic expect_no_edge(input int rises, input int falls, input string what);
    if (irq_rises != rises || irq_falls != falls)
      fail($sformatf("%s: irq rose %0d and fell %0d times, expected steady at %b",
                     what, irq_rises - rises, irq_falls - falls, irq));
  endtask

  task automatic expect_frame_done(input logic value, input string what);
    expect_register(REG_STATUS, 32'h0000_031F, {27'h0, value, 4'h0}, what);
  endtask

  task automatic clear_frame_done(input string what);
    spi_write(REG_STATUS, FRAME_DONE);
    cycles(8);
    if (irq !== 1'b0) fail({what, ": irq high after FRAME_DONE was cleared"});
  endtask

  // rst_n for the minimum length; irq must be low from the assertion
  task automatic reset_with_irq(input bit with_abort, input string what);
    @(posedge core_clk);
    #(1.7);
    rst_n = 1'b0;
    abort = with_abort;
    host_end = host_ptr;
    #(1.0);
    if (irq !== 1'b0) fail({what, ": irq high during rst_n"});
    #(48.0);
    if (irq !== 1'b0) fail({what, ": irq high during rst_n"});
    release_reset();
    abort = 1'b0;
    discard_expected();
  endtask

  // First access after rst_n: nothing set, release 1.1 reset values
  task automatic after_reset(input string what);
    int rises = irq_rises;
    spi_window();
    expect_frame_done(1'b0, what);
    reset_values(what);
    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
    cycles(100);
    expect_frame_done(1'b0, what);
    if (irq_rises != rises || irq !== 1'b0) fail({what, ": irq after rst_n"});
  endtask

  localparam int FRAME_PAUSE = 300;

  // The host pauses after FRAME; BUSY must read 1 and FRAME_DONE 0 until
  // the frame's last line has left
  task automatic busy_from_frame(input int frame, input string what);
    int rises = irq_rises;
    int target;
    longint start;
    longint sent;

    host_send(frame_host[frame], mark(frame, 0));
    while (host_ptr < host_end) @(posedge core_clk);
    sent = core_cycles;
    expect_frame(frame, 0, frame_lines(frame));
    cycles(20);
    expect_register(REG_STATUS, 32'h0000_021F, 32'h1 << STATUS_BUSY, {what, ", pause after FRAME"});
    at_cycle(sent + FRAME_PAUSE, 0.0, what);
    if (irq_rises != rises || irq !== 1'b0) fail({what, ": irq in the pause after FRAME"});
    expect_register(REG_STATUS, 32'h0000_021F, 32'h1 << STATUS_BUSY, {what, ", end of the pause"});

    host_send(mark(frame, 0), frame_end(frame));
    host_wait(2000);
    expect_register(REG_STATUS, 32'h0000_021F, 32'h1 << STATUS_BUSY, {what, ", frame sent"});
    settle();
    request_lines(frame_lines(frame) - 1, what);
    expect_register(REG_STATUS, 32'h0000_021F, 32'h1 << STATUS_BUSY, {what, ", before the last line"});
    if (irq_rises != rises) fail({what, ": irq before the last line"});
    aligned_line_start(start, target);
    expect_busy_at(start + last_word_delay + BUSY_FALL_CYCLES - 1 - SPI_COPY_CYCLES, 1'b1,
                   {what, ", before the fall"});
    wait_line(target, what);
    cycles(40);
    expect_frame_irq(rises, start, what);
    expect_frame_done(1'b1, what);
    clear_frame_done(what);
  endtask

  // One command outside a frame leaves BUSY and FRAME_DONE at 0
  string stray_names [8] = '{"NOP", "reserved opcode", "APERTURE", "BAND", "EOF", "FLASH", "CONTOUR", "DRAW"};

  task automatic stray_command(input int stream, input int k);
    string what = {stray_names[k], " outside a frame"};
    int rises = irq_rises;
    host_send(mark(stream, k), mark(stream, k + 1));
    host_wait(200);
    expect_register(REG_STATUS, 32'h0000_021F, 32'h0, what);
    cycles(100);
    expect_register(REG_STATUS, 32'h0000_021F, 32'h0, what);
    if (irq_rises != rises || irq !== 1'b0) fail({what, ": irq rose"});
    spi_write(REG_STATUS, FRAME_DONE);
  endtask

  // FRAME then EOF: FRAME_DONE once the EOF has been taken
  task automatic empty_frame(input int stream, input int k, input string what);
    int rises = irq_rises;
    int count = 0;
    host_send(mark(stream, k), mark(stream, k + 1));
    host_wait(200);
    while (irq_rises == rises && count < 500) begin
      @(posedge core_clk);
      count++;
    end
    if (irq_rises != rises + 1) fail($sformatf("%s: irq rose %0d times in %0d cycles, expected once", what, irq_rises - rises, count));
    expect_register(REG_STATUS, 32'h0000_021F, FRAME_DONE, what);
    clear_frame_done(what);
  endtask

  task automatic run_frame_done();
    int single;
    int follow;
    int strays;
    int rises;
    int falls;
    int target;
    longint start;
    longint edge_cycle;
    longint expected;
    logic [31:0] unused;

    load_frame("abort_post", single);
    load_frame("lines_next", follow);

    // Enable bit 4; nothing is set before a frame
    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, ENABLE_ALL, "enable written");
    expect_frame_done(1'b0, "before any frame");
    if (irq !== 1'b0) fail("irq high before any frame");

    // First frame: its last word at the pads sets the reference
    rises = irq_rises;
    play_frame(single, "first frame");
    settle();
    expect_register(REG_STATUS, 32'h0000_031F, 32'h1 << STATUS_BUSY, "frame waiting at the head");
    request_lines(frame_lines(single) - 1, "first frame");
    aligned_line_start(start, target);
    wait_line(target, "first frame");
    cycles(40);
    last_word_delay  = word_last_cycle - start;
    frame_done_delay = last_word_delay + IRQ_RISE_CYCLES;
    expect_rise(rises, word_last_cycle + IRQ_RISE_CYCLES, "first frame");
    $display("frame_done: word 511 of the last line %0d cycles after its line start, irq %0d cycles after that word",
             last_word_delay, irq_rise_cycle - word_last_cycle);
    expect_frame_done(1'b1, "first frame");

    // Write latency from edge 39 to irq: disable and enable the set bit
    cycles(600);
    falls = irq_falls;
    edge_cycle = core_cycles + 200;
    spi_write_at(edge_cycle, REG_IRQ_ENABLE, ENABLE_OLD, "disable");
    cycles(8);
    if (irq_falls != falls + 1) fail("irq stays high with bit 4 disabled");
    write_delay = irq_fall_cycle - edge_cycle;
    if (write_delay < 1 || write_delay > 6)
      fail($sformatf("write takes effect %0d cycles after edge 39", write_delay - 1));
    $display("frame_done: irq follows a write %0d cycles after edge 39", write_delay);
    expect_frame_done(1'b1, "bit 4 disabled");
    if (irq !== 1'b0) fail("irq high with bit 4 disabled");
    rises = irq_rises;
    edge_cycle = core_cycles + 200;
    spi_write_at(edge_cycle, REG_IRQ_ENABLE, ENABLE_ALL, "enable");
    cycles(8);
    expect_rise(rises, edge_cycle + write_delay, "set bit enabled");

    // Other sticky bits and a write cut by chip select leave it set
    rises = irq_rises;
    falls = irq_falls;
    spi_write(REG_STATUS, 32'hFFFF_FFEF);
    spi_transfer(1'b0, REG_STATUS, FRAME_DONE, 39, unused);
    cycles(8);
    expect_no_edge(rises, falls, "write of other bits");
    expect_frame_done(1'b1, "write of other bits");

    // Clear with the output stage idle since the frame
    cycles(600);
    falls = irq_falls;
    edge_cycle = core_cycles + 200;
    spi_write_at(edge_cycle, REG_STATUS, FRAME_DONE, "clear while idle");
    cycles(8);
    expect_fall(falls, edge_cycle + write_delay, "clear while idle");
    expect_frame_done(1'b0, "clear while idle");

    // W1C a cycle before, in and a cycle after the cycle that sets FRAME_DONE
    for (int offset = -1; offset <= 1; offset++) begin
      string what = $sformatf("clear %0d cycles from the event", offset);
      rises = irq_rises;
      falls = irq_falls;
      frame_to_last_line(single, what, start, target);
      expected = start + frame_done_delay;
      spi_write_at(expected - write_delay + offset, REG_STATUS, FRAME_DONE, what);
      wait_line(target, what);
      cycles(40);
      expect_frame_irq(rises, start, what);
      if (offset <= 0) begin
        expect_no_edge(rises + 1, falls, what);
        expect_frame_done(1'b1, what);
        clear_frame_done(what);
      end else begin
        expect_fall(falls, expected + 1, what);
        expect_frame_done(1'b0, what);
      end
    end

    // IRQ_ENABLE written in the cycle that sets FRAME_DONE
    spi_write(REG_IRQ_ENABLE, ENABLE_OLD);
    rises = irq_rises;
    frame_to_last_line(single, "enable with the event", start, target);
    expected = start + frame_done_delay;
    spi_write_at(expected - write_delay, REG_IRQ_ENABLE, ENABLE_ALL, "enable with the event");
    wait_line(target, "enable with the event");
    cycles(40);
    expect_frame_irq(rises, start, "enable with the event");
    clear_frame_done("enable with the event");

    rises = irq_rises;
    falls = irq_falls;
    frame_to_last_line(single, "disable with the event", start, target);
    expected = start + frame_done_delay;
    spi_write_at(expected - write_delay, REG_IRQ_ENABLE, ENABLE_OLD, "disable with the event");
    wait_line(target, "disable with the event");
    cycles(40);
    expect_no_edge(rises, falls, "disable with the event");
    expect_frame_done(1'b1, "disable with the event");
    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
    cycles(8);
    if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
    clear_frame_done("disable with the event");

    // Two frames in the chip before the first line: one FRAME_DONE, at the end
    rises = irq_rises;
    host_send(frame_host[single], frame_end(follow));
    host_wait(4000);
    expect_frame(single, 0, frame_lines(single));
    expect_frame(follow, 0, frame_lines(follow));
    settle();
    request_lines(frame_lines(single) + frame_lines(follow) - 1, "back to back");
    if (irq_rises != rises) fail("back to back: FRAME_DONE before the last frame drained");
    aligned_line_start(start, target);
    expect_busy_at(start + last_word_delay + BUSY_FALL_CYCLES - 1 - SPI_COPY_CYCLES, 1'b1,
                   "back to back, before the fall");
    wait_line(target, "back to back");
    cycles(40);
    expect_frame_irq(rises, start, "back to back");
    expect_frame_done(1'b1, "back to back");
    clear_frame_done("back to back");

    // Next FRAME sent while the last line of a frame goes out
    rises = irq_rises;
    frame_to_last_line(single, "next frame in the last line", start, target);
    at_cycle(start + 100, 2.0, "next frame in the last line");
    host_send(frame_host[follow], frame_end(follow));
    expect_frame(follow, 0, frame_lines(follow));
    expect_busy_at(start + last_word_delay + BUSY_FALL_CYCLES, 1'b1, "next frame in the last line");
    wait_line(target, "next frame in the last line");
    host_wait(4000);
    cycles(40);
    if (irq_rises != rises) fail("next frame in the last line: FRAME_DONE between the frames");
    settle();
    request_lines(frame_lines(follow) - 1, "next frame in the last line");
    aligned_line_start(start, target);
    expect_busy_at(start + last_word_delay + BUSY_FALL_CYCLES, 1'b0, "next frame drained");
    wait_line(target, "next frame in the last line");
    cycles(40);
    expect_frame_irq(rises, start, "next frame in the last line");
    clear_frame_done("next frame in the last line");

    // Abort in the last line: BUSY falls in the flush and sets nothing
    rises = irq_rises;
    frame_to_last_line(single, "abort in the last line", start, target);
    allow_cut = 1'b1;
    at_cycle(start + 200, 2.3, "abort in the last line");
    abort = 1'b1;
    #(3.0 * period);
    abort = 1'b0;
    wait_ready(400, "abort in the last line");
    allow_cut = 1'b0;
    discard_expected();

    // Next frame from the first cycle of host_ready
    host_fast = 1'b1;
    frame_to_last_line(single, "frame after the abort", start, target);
    host_fast = 1'b0;
    if (irq_rises != rises) fail("abort in the last line: FRAME_DONE set");
    wait_line(target, "frame after the abort");
    cycles(40);
    expect_frame_irq(rises, start, "frame after the abort");

    // Abort in mid-frame with FRAME_DONE set: it stays set
    rises = irq_rises;
    falls = irq_falls;
    play_frame(single, "abort with FRAME_DONE set");
    settle();
    request_lines(2, "abort with FRAME_DONE set");
    allow_cut = 1'b1;
    @(posedge core_clk);
    fork
      pulse_line_start(1'b0);
    join_none
    cycles(200);
    if (!in_line) fail("abort with FRAME_DONE set: no line at the head");
    #(2.3);
    abort = 1'b1;
    #(3.0 * period);
    abort = 1'b0;
    wait_ready(400, "abort with FRAME_DONE set");
    cycles(100);
    allow_cut = 1'b0;
    discard_expected();
    expect_no_edge(rises, falls, "abort with FRAME_DONE set");
    expect_frame_done(1'b1, "abort with FRAME_DONE set");

    // rst_n with FRAME_DONE set and enabled
    if (irq !== 1'b1) fail("irq low before rst_n with FRAME_DONE set");
    reset_with_irq(1'b0, "rst_n with FRAME_DONE set");
    after_reset("rst_n with FRAME_DONE set");

    // rst_n alone in mid-frame: BUSY falls in reset and sets nothing
    play_frame(single, "rst_n in mid-frame");
    settle();
    request_lines(3, "rst_n in mid-frame");
    allow_cut = 1'b1;
    @(posedge core_clk);
    fork
      pulse_line_start(1'b0);
    join_none
    cycles(200);
    if (!in_line) fail("rst_n in mid-frame: no line at the head");
    reset_with_irq(1'b0, "rst_n in mid-frame");
    after_reset("rst_n in mid-frame");
    allow_cut = 1'b0;

    // FRAME_DONE stays 0 until BUSY falls again
    rises = irq_rises;
    host_fast = 1'b1;
    frame_to_last_line(single, "frame after rst_n", start, target);
    host_fast = 1'b0;
    wait_line(target, "frame after rst_n");
    cycles(40);
    expect_frame_irq(rises, start, "frame after rst_n");

    // rst_n and abort together with FRAME_DONE set
    if (irq !== 1'b1) fail("irq low before rst_n and abort with FRAME_DONE set");
    reset_with_irq(1'b1, "rst_n and abort with FRAME_DONE set");
    after_reset("rst_n and abort with FRAME_DONE set");
    host_fast = 1'b1;
    play_frame(single, "after rst_n and abort");
    host_fast = 1'b0;
    settle();
    request_lines(frame_lines(single), "after rst_n and abort");
    cycles(40);
    expect_frame_done(1'b1, "after rst_n and abort");
    if (irq !== 1'b1) fail("after rst_n and abort: irq low with FRAME_DONE set and enabled");
    clear_frame_done("frame_done");
    expect_status(4'h0, "frame_done");

    // BUSY from FRAME to the last line, with FRAME_DONE alone enabled
    load_frame("strays", strays);
    reset_with_irq(1'b0, "busy from FRAME");
    spi_window();
    spi_write(REG_IRQ_ENABLE, FRAME_DONE);
    irq_enable = 4'h0;
    busy_from_frame(single, "busy from FRAME");

    // Commands outside a frame, then a frame without a band
    for (int k = 0; k < 8; k++) stray_command(strays, k);
    empty_frame(strays, 8, "frame without a band");
    irq_enable = 4'hF;
    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
    expect_status(4'h0, "frame_done strays");
  endtask

  // --------------------------------------------------------------------------
  // Head stall in mid-frame, for the workload
  // --------------------------------------------------------------------------
  localparam int STALL_READY_LOW = 1000;
  localparam int STALL_SETTLE    = 100;
  localparam int STALL_CYCLES    = 4000;

  // High over the stall window, for the clock stall check's wrapper
  bit stall_window = 1'b0;

  // No more line starts until back pressure has stopped the host in
  // mid-frame, then host_clk stops and the pipeline settles
  task automatic head_stall(input int first_word, output realtime start, output realtime stop);
    int low = 0;
    int count = 0;
    int words;
    int started;

    while (low < STALL_READY_LOW && count < 40000) begin
      @(posedge core_clk);
      low = host_ready === 1'b0 ? low + 1 : 0;
      count++;
    end
    if (low < STALL_READY_LOW) fail($sformatf("head stall: host_ready not low for %0d cycles", STALL_READY_LOW));
    if (host_ptr >= host_end) fail("head stall: the host sent the whole frame");
    $display("workload: host stopped at word %0d of %0d", host_ptr - first_word, host_end - first_word);

    stop_host_clock();
    cycles(STALL_SETTLE);
    words = host_ptr;
    started = lines_started;
    stall_window = 1'b1;
    start = $realtime;
    cycles(STALL_CYCLES);
    stop = $realtime;
    stall_window = 1'b0;
    if (host_ptr != words || lines_started != started) fail("head stall: traffic in the stall window");
    if (host_ready !== 1'b0) fail("head stall: host_ready rose in the stall window");
    host_on = 1'b1;
  endtask
