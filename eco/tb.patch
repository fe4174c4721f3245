diff -ruN a/tb/sitiawan_rip_runs.svh b/tb/sitiawan_rip_runs.svh
--- a/tb/sitiawan_rip_runs.svh
+++ b/tb/sitiawan_rip_runs.svh
@@ -37,6 +37,7 @@
     if (host_ptr != host_end) fail("workload: host did not finish the frame");
 
     expect_status(4'h0, "workload");
+    expect_register(REG_STATUS, 32'h0000_0310, 32'h1 << STATUS_FRAME_DONE, "workload drained");
     spi_read(REG_LINE_CYCLES, data);
     $display("FIGURE line_cycles %0d", data[15:0]);
     spi_read(REG_ACTIVE_PEAK, peak);
@@ -438,7 +439,7 @@
         spi_window();
         expect_register(REG_POLARITY, 32'hFFFF_FFFF, 32'hF, what);
         expect_register(REG_LINES_SENT, 32'hFFFF, 32'h0, what);
-        expect_register(REG_STATUS, 32'h0000_010F, 32'h0, what);
+        expect_register(REG_STATUS, 32'h0000_011F, 32'h0, what);
       end
       begin
         host_fast = 1'b1;
@@ -552,12 +553,12 @@
       fork
         begin
           spi_window();
-          expect_register(REG_STATUS, 32'hF, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
+          expect_register(REG_STATUS, 32'h1F, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
         end
         cycles(600);
       join
       if (lines_started != started) fail($sformatf("line after rst_n %0d cycles after its start", k));
-      expect_register(REG_STATUS, 32'hF, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
+      expect_register(REG_STATUS, 32'h1F, 32'h0, $sformatf("rst_n %0d cycles after a line start", k));
     end
     check_recovery(post, frame_lines(post), "after the transfer resets");
     expect_status(4'h0, "reset_cross");
@@ -583,7 +584,7 @@
     // Read-write registers
     for (int address = 2; address <= 9; address++) begin
       logic [31:0] mask;
-      mask = address == 2 || address == 3 ? 32'hF : address <= 7 ? 32'h3FFFF : 32'hFFFFFF;
+      mask = address == 2 ? 32'h1F : address == 3 ? 32'hF : address <= 7 ? 32'h3FFFF : 32'hFFFFFF;
       spi_write(7'(address), 32'hA5C3_96E1 ^ (32'h1 << address));
       expect_register(7'(address), 32'hFFFF_FFFF, (32'hA5C3_96E1 ^ (32'h1 << address)) & mask, "read-write");
     end
@@ -644,7 +645,7 @@
     cycles(600);
     cycles(HEAD_WORDS);
     expect_register(REG_LINES_SENT, 32'hFFFF, lines, "all lines");
-    expect_register(REG_STATUS, 32'h0000_030F, 32'h0, "frame done");
+    expect_register(REG_STATUS, 32'h0000_031F, 32'h1 << STATUS_FRAME_DONE, "frame done");
     expect_register(REG_ACTIVE_PEAK, 32'h3FF, info(frame, 11), "active peak");
     spi_write(REG_ACTIVE_PEAK, 32'h0);
     expect_register(REG_ACTIVE_PEAK, 32'h3FF, 32'h0, "active peak cleared");
@@ -836,3 +837,342 @@
     discard_expected();
     expect_status(4'h0, "after scan");
   endtask
+
+  // --------------------------------------------------------------------------
+  // FRAME_DONE: frame end, abort, frames back to back, requests in one cycle
+  // --------------------------------------------------------------------------
+  localparam logic [31:0] FRAME_DONE = 32'h0000_0010;
+  localparam logic [31:0] ENABLE_ALL = 32'h0000_001F;
+  localparam logic [31:0] ENABLE_OLD = 32'h0000_000F;
+  localparam int          DRAIN_MAX  = 16;
+
+  longint frame_done_delay = -1;
+  longint write_delay      = -1;
+
+  // Line start in the first core cycle after a rising head_clk edge
+  task automatic aligned_line_start(output longint start, output int target);
+    target = lines_done + 1;
+    @(posedge head_clk);
+    start = core_cycles + 1;
+    at_cycle(start, 0.0, "line start");
+    pulse_line_start(1'b1);
+  endtask
+
+  task automatic wait_line(input int target, input string what);
+    int count = 0;
+    while (lines_done < target && count < HEAD_WORDS + 64) begin
+      @(posedge core_clk);
+      count++;
+    end
+    if (lines_done < target) fail($sformatf("%s: line %0d not complete", what, target));
+  endtask
+
+  // Frame sent and sent out up to the start of its last line
+  task automatic frame_to_last_line(input int frame, input string what,
+                                    output longint start, output int target);
+    play_frame(frame, what);
+    settle();
+    request_lines(frame_lines(frame) - 1, what);
+    aligned_line_start(start, target);
+  endtask
+
+  // irq must rise in cycle rise_cycle, once since rises was taken
+  task automatic expect_rise(input int rises, input longint rise_cycle, input string what);
+    if (irq_rises != rises + 1 || irq_rise_cycle != rise_cycle)
+      fail($sformatf("%s: irq rose %0d times, last in cycle %0d, expected once in cycle %0d",
+                     what, irq_rises - rises, irq_rise_cycle, rise_cycle));
+  endtask
+
+  task automatic expect_fall(input int falls, input longint fall_cycle, input string what);
+    if (irq_falls != falls + 1 || irq_fall_cycle != fall_cycle)
+      fail($sformatf("%s: irq fell %0d times, last in cycle %0d, expected once in cycle %0d",
+                     what, irq_falls - falls, irq_fall_cycle, fall_cycle));
+  endtask
+
+  task automatic expect_no_edge(input int rises, input int falls, input string what);
+    if (irq_rises != rises || irq_falls != falls)
+      fail($sformatf("%s: irq rose %0d and fell %0d times, expected steady at %b",
+                     what, irq_rises - rises, irq_falls - falls, irq));
+  endtask
+
+  task automatic expect_frame_done(input logic value, input string what);
+    expect_register(REG_STATUS, 32'h0000_031F, {27'h0, value, 4'h0}, what);
+  endtask
+
+  task automatic clear_frame_done(input string what);
+    spi_write(REG_STATUS, FRAME_DONE);
+    cycles(8);
+    if (irq !== 1'b0) fail({what, ": irq high after FRAME_DONE was cleared"});
+  endtask
+
+  // rst_n for the minimum length; irq must be low from the assertion
+  task automatic reset_with_irq(input bit with_abort, input string what);
+    @(posedge core_clk);
+    #(1.7);
+    rst_n = 1'b0;
+    abort = with_abort;
+    host_end = host_ptr;
+    #(1.0);
+    if (irq !== 1'b0) fail({what, ": irq high during rst_n"});
+    #(48.0);
+    if (irq !== 1'b0) fail({what, ": irq high during rst_n"});
+    release_reset();
+    abort = 1'b0;
+    discard_expected();
+  endtask
+
+  // First access after rst_n: nothing set, release 1.1 reset values
+  task automatic after_reset(input string what);
+    int rises = irq_rises;
+    spi_window();
+    expect_frame_done(1'b0, what);
+    reset_values(what);
+    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
+    cycles(100);
+    expect_frame_done(1'b0, what);
+    if (irq_rises != rises || irq !== 1'b0) fail({what, ": irq after rst_n"});
+  endtask
+
+  task automatic run_frame_done();
+    int single;
+    int follow;
+    int rises;
+    int falls;
+    int target;
+    longint start;
+    longint edge_cycle;
+    longint expected;
+    logic [31:0] unused;
+
+    load_frame("abort_post", single);
+    load_frame("lines_next", follow);
+
+    // Enable bit 4; nothing is set before a frame
+    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, ENABLE_ALL, "enable written");
+    expect_frame_done(1'b0, "before any frame");
+    if (irq !== 1'b0) fail("irq high before any frame");
+
+    // First frame: irq after the last word, the cycle taken as reference
+    rises = irq_rises;
+    play_frame(single, "first frame");
+    settle();
+    expect_register(REG_STATUS, 32'h0000_031F, 32'h1 << STATUS_BUSY, "frame waiting at the head");
+    request_lines(frame_lines(single) - 1, "first frame");
+    aligned_line_start(start, target);
+    wait_line(target, "first frame");
+    cycles(40);
+    if (irq_rises != rises + 1) fail($sformatf("first frame: irq rose %0d times", irq_rises - rises));
+    frame_done_delay = irq_rise_cycle - start;
+    if (irq_rise_time < line_end_time || irq_rise_time > line_end_time + DRAIN_MAX * period)
+      fail($sformatf("first frame: irq at %0.1f ns, last word over at %0.1f ns", irq_rise_time, line_end_time));
+    $display("frame_done: irq rises %0d cycles after the last line start", frame_done_delay);
+    expect_frame_done(1'b1, "first frame");
+
+    // Write latency from edge 39 to irq: disable and enable the set bit
+    cycles(600);
+    falls = irq_falls;
+    edge_cycle = core_cycles + 200;
+    spi_write_at(edge_cycle, REG_IRQ_ENABLE, ENABLE_OLD, "disable");
+    cycles(8);
+    if (irq_falls != falls + 1) fail("irq stays high with bit 4 disabled");
+    write_delay = irq_fall_cycle - edge_cycle;
+    if (write_delay < 1 || write_delay > 6)
+      fail($sformatf("write takes effect %0d cycles after edge 39", write_delay - 1));
+    $display("frame_done: irq follows a write %0d cycles after edge 39", write_delay);
+    expect_frame_done(1'b1, "bit 4 disabled");
+    if (irq !== 1'b0) fail("irq high with bit 4 disabled");
+    rises = irq_rises;
+    edge_cycle = core_cycles + 200;
+    spi_write_at(edge_cycle, REG_IRQ_ENABLE, ENABLE_ALL, "enable");
+    cycles(8);
+    expect_rise(rises, edge_cycle + write_delay, "set bit enabled");
+
+    // Other sticky bits and a write cut by chip select leave it set
+    rises = irq_rises;
+    falls = irq_falls;
+    spi_write(REG_STATUS, 32'hFFFF_FFEF);
+    spi_transfer(1'b0, REG_STATUS, FRAME_DONE, 39, unused);
+    #(2.0 * spi_half);
+    cycles(8);
+    expect_no_edge(rises, falls, "write of other bits");
+    expect_frame_done(1'b1, "write of other bits");
+
+    // Clear with the output stage idle since the frame
+    cycles(600);
+    falls = irq_falls;
+    edge_cycle = core_cycles + 200;
+    spi_write_at(edge_cycle, REG_STATUS, FRAME_DONE, "clear while idle");
+    cycles(8);
+    expect_fall(falls, edge_cycle + write_delay, "clear while idle");
+    expect_frame_done(1'b0, "clear while idle");
+
+    // W1C a cycle before, in and a cycle after the cycle that sets FRAME_DONE
+    for (int offset = -1; offset <= 1; offset++) begin
+      string what = $sformatf("clear %0d cycles from the event", offset);
+      rises = irq_rises;
+      falls = irq_falls;
+      frame_to_last_line(single, what, start, target);
+      expected = start + frame_done_delay;
+      spi_write_at(expected - write_delay + offset, REG_STATUS, FRAME_DONE, what);
+      wait_line(target, what);
+      cycles(40);
+      expect_rise(rises, expected, what);
+      if (offset <= 0) begin
+        expect_no_edge(rises + 1, falls, what);
+        expect_frame_done(1'b1, what);
+        clear_frame_done(what);
+      end else begin
+        expect_fall(falls, expected + 1, what);
+        expect_frame_done(1'b0, what);
+      end
+    end
+
+    // IRQ_ENABLE written in the cycle that sets FRAME_DONE
+    spi_write(REG_IRQ_ENABLE, ENABLE_OLD);
+    rises = irq_rises;
+    frame_to_last_line(single, "enable with the event", start, target);
+    expected = start + frame_done_delay;
+    spi_write_at(expected - write_delay, REG_IRQ_ENABLE, ENABLE_ALL, "enable with the event");
+    wait_line(target, "enable with the event");
+    cycles(40);
+    expect_rise(rises, expected, "enable with the event");
+    clear_frame_done("enable with the event");
+
+    rises = irq_rises;
+    falls = irq_falls;
+    frame_to_last_line(single, "disable with the event", start, target);
+    expected = start + frame_done_delay;
+    spi_write_at(expected - write_delay, REG_IRQ_ENABLE, ENABLE_OLD, "disable with the event");
+    wait_line(target, "disable with the event");
+    cycles(40);
+    expect_no_edge(rises, falls, "disable with the event");
+    expect_frame_done(1'b1, "disable with the event");
+    spi_write(REG_IRQ_ENABLE, ENABLE_ALL);
+    cycles(8);
+    if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
+    clear_frame_done("disable with the event");
+
+    // Two frames in the chip before the first line: one FRAME_DONE, at the end
+    rises = irq_rises;
+    host_send(frame_host[single], frame_end(follow));
+    host_wait(4000);
+    expect_frame(single, 0, frame_lines(single));
+    expect_frame(follow, 0, frame_lines(follow));
+    settle();
+    request_lines(frame_lines(single) + frame_lines(follow) - 1, "back to back");
+    if (irq_rises != rises) fail("back to back: FRAME_DONE before the last frame drained");
+    aligned_line_start(start, target);
+    wait_line(target, "back to back");
+    cycles(40);
+    expect_rise(rises, start + frame_done_delay, "back to back");
+    expect_frame_done(1'b1, "back to back");
+    clear_frame_done("back to back");
+
+    // Next FRAME sent while the last line of a frame goes out
+    rises = irq_rises;
+    frame_to_last_line(single, "next frame in the last line", start, target);
+    at_cycle(start + 100, 2.0, "next frame in the last line");
+    host_send(frame_host[follow], frame_end(follow));
+    expect_frame(follow, 0, frame_lines(follow));
+    wait_line(target, "next frame in the last line");
+    host_wait(4000);
+    cycles(40);
+    if (irq_rises != rises) fail("next frame in the last line: FRAME_DONE between the frames");
+    settle();
+    request_lines(frame_lines(follow) - 1, "next frame in the last line");
+    aligned_line_start(start, target);
+    wait_line(target, "next frame in the last line");
+    cycles(40);
+    expect_rise(rises, start + frame_done_delay, "next frame in the last line");
+    clear_frame_done("next frame in the last line");
+
+    // Abort in the last line: BUSY falls in the flush and sets nothing
+    rises = irq_rises;
+    frame_to_last_line(single, "abort in the last line", start, target);
+    allow_cut = 1'b1;
+    at_cycle(start + 200, 2.3, "abort in the last line");
+    abort = 1'b1;
+    #(3.0 * period);
+    abort = 1'b0;
+    wait_ready(400, "abort in the last line");
+    allow_cut = 1'b0;
+    discard_expected();
+
+    // Next frame from the first cycle of host_ready
+    host_fast = 1'b1;
+    frame_to_last_line(single, "frame after the abort", start, target);
+    host_fast = 1'b0;
+    if (irq_rises != rises) fail("abort in the last line: FRAME_DONE set");
+    wait_line(target, "frame after the abort");
+    cycles(40);
+    expect_rise(rises, start + frame_done_delay, "frame after the abort");
+
+    // Abort in mid-frame with FRAME_DONE set: it stays set
+    rises = irq_rises;
+    falls = irq_falls;
+    play_frame(single, "abort with FRAME_DONE set");
+    settle();
+    request_lines(2, "abort with FRAME_DONE set");
+    allow_cut = 1'b1;
+    @(posedge core_clk);
+    fork
+      pulse_line_start(1'b0);
+    join_none
+    cycles(200);
+    if (!in_line) fail("abort with FRAME_DONE set: no line at the head");
+    #(2.3);
+    abort = 1'b1;
+    #(3.0 * period);
+    abort = 1'b0;
+    wait_ready(400, "abort with FRAME_DONE set");
+    cycles(100);
+    allow_cut = 1'b0;
+    discard_expected();
+    expect_no_edge(rises, falls, "abort with FRAME_DONE set");
+    expect_frame_done(1'b1, "abort with FRAME_DONE set");
+
+    // rst_n with FRAME_DONE set and enabled
+    if (irq !== 1'b1) fail("irq low before rst_n with FRAME_DONE set");
+    reset_with_irq(1'b0, "rst_n with FRAME_DONE set");
+    after_reset("rst_n with FRAME_DONE set");
+
+    // rst_n alone in mid-frame: BUSY falls in reset and sets nothing
+    play_frame(single, "rst_n in mid-frame");
+    settle();
+    request_lines(3, "rst_n in mid-frame");
+    allow_cut = 1'b1;
+    @(posedge core_clk);
+    fork
+      pulse_line_start(1'b0);
+    join_none
+    cycles(200);
+    if (!in_line) fail("rst_n in mid-frame: no line at the head");
+    reset_with_irq(1'b0, "rst_n in mid-frame");
+    after_reset("rst_n in mid-frame");
+    allow_cut = 1'b0;
+
+    // FRAME_DONE stays 0 until BUSY falls again
+    rises = irq_rises;
+    host_fast = 1'b1;
+    frame_to_last_line(single, "frame after rst_n", start, target);
+    host_fast = 1'b0;
+    wait_line(target, "frame after rst_n");
+    cycles(40);
+    expect_rise(rises, start + frame_done_delay, "frame after rst_n");
+
+    // rst_n and abort together with FRAME_DONE set
+    if (irq !== 1'b1) fail("irq low before rst_n and abort with FRAME_DONE set");
+    reset_with_irq(1'b1, "rst_n and abort with FRAME_DONE set");
+    after_reset("rst_n and abort with FRAME_DONE set");
+    host_fast = 1'b1;
+    play_frame(single, "after rst_n and abort");
+    host_fast = 1'b0;
+    settle();
+    request_lines(frame_lines(single), "after rst_n and abort");
+    cycles(40);
+    expect_frame_done(1'b1, "after rst_n and abort");
+    if (irq !== 1'b1) fail("after rst_n and abort: irq low with FRAME_DONE set and enabled");
+    clear_frame_done("frame_done");
+    expect_status(4'h0, "frame_done");
+  endtask
diff -ruN a/tb/sitiawan_rip_tb.sv b/tb/sitiawan_rip_tb.sv
--- a/tb/sitiawan_rip_tb.sv
+++ b/tb/sitiawan_rip_tb.sv
@@ -26,15 +26,16 @@
   localparam logic [6:0] REG_LINE_CYCLES = 7'h0B;
   localparam logic [6:0] REG_ACTIVE_PEAK = 7'h0C;
 
-  localparam logic [31:0] ID_VALUE       = 32'h51A7_0001;
+  localparam logic [31:0] ID_VALUE       = 32'h51A7_0002;
 
   localparam logic [3:0] ORDER           = 4'h1;
   localparam logic [3:0] BANK_FULL       = 4'h2;
   localparam logic [3:0] UNDERRUN        = 4'h4;
   localparam logic [3:0] LINE_START_ERR  = 4'h8;
 
-  localparam int STATUS_PENDING = 8;
-  localparam int STATUS_BUSY    = 9;
+  localparam int STATUS_FRAME_DONE = 4;
+  localparam int STATUS_PENDING    = 8;
+  localparam int STATUS_BUSY       = 9;
 
   // --------------------------------------------------------------------------
   // Chip
@@ -339,6 +340,50 @@
     spi_write(REG_STATUS, {28'h0, flags});
   endtask
 
+  // irq edges by core cycle. Cycle k begins at the rising core_clk edge that
+  // makes core_cycles k, and irq is read at the falling edge inside it.
+  int      irq_rises      = 0;
+  int      irq_falls      = 0;
+  longint  irq_rise_cycle = -1;
+  longint  irq_fall_cycle = -1;
+  realtime irq_rise_time  = 0;
+  logic    irq_last       = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rises++;
+      irq_rise_cycle = core_cycles;
+      irq_rise_time  = $realtime;
+    end
+    if (irq !== 1'b1 && irq_last === 1'b1) begin
+      irq_falls++;
+      irq_fall_cycle = core_cycles;
+    end
+    irq_last = irq;
+  end
+
+  // Return just after the rising core_clk edge that begins cycle target
+  task automatic at_cycle(input longint target, input real phase, input string what);
+    if (core_cycles >= target) fail($sformatf("bench: %s: cycle %0d already passed", what, target));
+    while (core_cycles < target - 1) @(negedge core_clk);
+    @(posedge core_clk);
+    #(phase);
+  endtask
+
+  // SPI write whose edge 39 falls SPI_EDGE_PHASE ns into cycle edge_cycle.
+  // Edge 39 comes 79 half periods of spi_sck after chip select falls.
+  localparam real SPI_EDGE_PHASE = 3.0;
+
+  task automatic spi_write_at(input longint edge_cycle, input logic [6:0] address,
+                              input logic [31:0] data, input string what);
+    logic [31:0] unused;
+    longint lead;
+    lead = longint'(79.0 * spi_half / period);
+    at_cycle(edge_cycle - lead, SPI_EDGE_PHASE, what);
+    spi_transfer(1'b0, address, data, 48, unused);
+    #(2.0 * spi_half);
+  endtask
+
   task automatic wait_settings_taken(input string what);
     logic [31:0] data;
     int tries = 0;
@@ -512,7 +557,7 @@
 
   task automatic reset_values(input string what);
     expect_register(REG_ID,          32'hFFFF_FFFF, ID_VALUE,      what);
-    expect_register(REG_STATUS,      32'h0000_030F, 32'h0,         what);
+    expect_register(REG_STATUS,      32'h0000_031F, 32'h0,         what);
     expect_register(REG_IRQ_ENABLE,  32'hFFFF_FFFF, 32'hF,         what);
     expect_register(REG_POLARITY,    32'hFFFF_FFFF, 32'hF,         what);
     expect_register(REG_MATRIX_A,    32'hFFFF_FFFF, 32'h1_0000,    what);
@@ -581,6 +626,7 @@
       "spi":         run_spi();
       "head":        run_head();
       "scan":        run_scan();
+      "frame_done":  run_frame_done();
       default:       fail({"unknown test ", test_name});
     endcase
 
