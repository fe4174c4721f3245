diff -ruN a/rtl/rip_core.sv b/rtl/rip_core.sv
--- a/rtl/rip_core.sv
+++ b/rtl/rip_core.sv
@@ -139,6 +139,7 @@
     .rst_n                (core_rst_n),
     .spi_rst_n            (spi_rst_n),
     .test_mode            (test_mode),
+    .abort_clear          (abort_clear),
     .set_a                (set_a),
     .set_b                (set_b),
     .set_c                (set_c),
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -12,6 +12,7 @@
   input  logic        rst_n,
   input  logic        spi_rst_n,
   input  logic        test_mode,
+  input  logic        abort_clear,
 
   output logic [17:0] set_a,
   output logic [17:0] set_b,
@@ -51,7 +52,7 @@
   localparam logic [6:0]  ADDR_LINE_CYCLES_MAX = 7'h0B;
   localparam logic [6:0]  ADDR_ACTIVE_PEAK     = 7'h0C;
 
-  localparam logic [31:0] CHIP_ID              = 32'h51A7_0001;
+  localparam logic [31:0] CHIP_ID              = 32'h51A7_0002;
   localparam logic [17:0] UNITY                = 18'h10000;
 
   // Edge numbers within a transaction
@@ -196,7 +197,7 @@
   assign write_settings    = write_strobe && (address_q >= ADDR_POLARITY) && (address_q <= ADDR_OFFSET_Y);
 
   // Control and settings
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_enable_q;
   logic [3:0]  polarity_q;
   logic [17:0] matrix_a_q;
   logic [17:0] matrix_b_q;
@@ -207,7 +208,7 @@
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable_q <= 4'hF;
+      irq_enable_q <= 5'h0F;
       polarity_q   <= 4'hF;
       matrix_a_q   <= UNITY;
       matrix_b_q   <= 18'd0;
@@ -217,7 +218,7 @@
       offset_y_q   <= 24'd0;
     end else if (write_strobe) begin
       case (address_q)
-        ADDR_IRQ_ENABLE: irq_enable_q <= write_data_q[3:0];
+        ADDR_IRQ_ENABLE: irq_enable_q <= write_data_q[4:0];
         ADDR_POLARITY:   polarity_q   <= write_data_q[3:0];
         ADDR_MATRIX_A:   matrix_a_q   <= write_data_q[17:0];
         ADDR_MATRIX_B:   matrix_b_q   <= write_data_q[17:0];
@@ -238,19 +239,34 @@
   assign set_ty       = offset_y_q;
   assign set_polarity = polarity_q;
 
+  // Frame done
+  // BUSY falling while an abort clears the pipeline ends no frame.
+  logic busy_q;
+  logic frame_done_event;
+
+  assign frame_done_event = busy_q && !busy && !abort_clear;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_q <= 1'b0;
+    end else begin
+      busy_q <= busy;
+    end
+  end
+
   // Status
   // An event in the cycle of a clearing write keeps its bit set.
-  logic [3:0] sticky_q;
-  logic [3:0] sticky_clear;
-  logic [3:0] sticky_events;
+  logic [4:0] sticky_q;
+  logic [4:0] sticky_clear;
+  logic [4:0] sticky_events;
   logic       pending_q;
 
-  assign sticky_clear  = write_status ? write_data_q[3:0] : 4'd0;
-  assign sticky_events = {line_start_err_event, underrun_event, bank_full_event, order_event};
+  assign sticky_clear  = write_status ? write_data_q[4:0] : 5'd0;
+  assign sticky_events = {frame_done_event, line_start_err_event, underrun_event, bank_full_event, order_event};
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky_q  <= 4'd0;
+      sticky_q  <= 5'd0;
       pending_q <= 1'b0;
     end else begin
       sticky_q  <= (sticky_q & ~sticky_clear) | sticky_events;
@@ -307,8 +323,8 @@
   always_comb begin
     case (address_q)
       ADDR_ID:              read_value = CHIP_ID;
-      ADDR_STATUS:          read_value = {22'd0, busy, pending_q, 4'd0, sticky_q};
-      ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable_q};
+      ADDR_STATUS:          read_value = {22'd0, busy, pending_q, 3'd0, sticky_q};
+      ADDR_IRQ_ENABLE:      read_value = {27'd0, irq_enable_q};
       ADDR_POLARITY:        read_value = {28'd0, polarity_q};
       ADDR_MATRIX_A:        read_value = {14'd0, matrix_a_q};
       ADDR_MATRIX_B:        read_value = {14'd0, matrix_b_q};
