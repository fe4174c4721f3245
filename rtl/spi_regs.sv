// ----------------------------------------------------------------------------
// spi_regs.sv : SPI slave, settings, status and interrupt registers
// ----------------------------------------------------------------------------

module spi_regs (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        abort_clear,

  output logic [17:0] set_a,
  output logic [17:0] set_b,
  output logic [17:0] set_c,
  output logic [17:0] set_d,
  output logic [23:0] set_tx,
  output logic [23:0] set_ty,
  output logic [3:0]  set_polarity,

  input  logic        settings_taken,
  input  logic        order_event,
  input  logic        bank_full_event,
  input  logic        underrun_event,
  input  logic        line_start_err_event,
  input  logic        line_sent,
  input  logic        line_done,
  input  logic [15:0] line_cycles,
  input  logic [9:0]  active_count,
  input  logic        busy,
  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [6:0]  ADDR_ID              = 7'h00;
  localparam logic [6:0]  ADDR_STATUS          = 7'h01;
  localparam logic [6:0]  ADDR_IRQ_ENABLE      = 7'h02;
  localparam logic [6:0]  ADDR_POLARITY        = 7'h03;
  localparam logic [6:0]  ADDR_MATRIX_A        = 7'h04;
  localparam logic [6:0]  ADDR_MATRIX_B        = 7'h05;
  localparam logic [6:0]  ADDR_MATRIX_C        = 7'h06;
  localparam logic [6:0]  ADDR_MATRIX_D        = 7'h07;
  localparam logic [6:0]  ADDR_OFFSET_X        = 7'h08;
  localparam logic [6:0]  ADDR_OFFSET_Y        = 7'h09;
  localparam logic [6:0]  ADDR_LINES_SENT      = 7'h0A;
  localparam logic [6:0]  ADDR_LINE_CYCLES_MAX = 7'h0B;
  localparam logic [6:0]  ADDR_ACTIVE_PEAK     = 7'h0C;

  // Identity: part number, base revision and metal revision. The metal
  // revision comes from the straps, so that a metal-only change can set it.
  localparam logic [15:0] PART_NUMBER          = 16'h51A7;
  localparam logic [7:0]  BASE_REVISION        = 8'h02;
  localparam logic [17:0] UNITY                = 18'h10000;

  // Edge numbers within a transaction
  localparam logic [5:0]  EDGE_ARM_TAKE        = 6'd2;
  localparam logic [5:0]  EDGE_ADDRESS_LAST    = 6'd7;
  localparam logic [5:0]  EDGE_DATA_FIRST      = 6'd8;
  localparam logic [5:0]  EDGE_DATA_LAST       = 6'd39;
  localparam logic [5:0]  EDGE_MISO_FIRST      = 6'd15;
  localparam logic [5:0]  EDGE_MISO_LAST       = 6'd46;
  localparam logic [5:0]  EDGE_END             = 6'd47;

  logic [31:0] read_hold_q;
  logic [7:0]  metal_revision;

  revision_straps u_revision_straps (
    .revision (metal_revision)
  );

  // ==========================================================================
  // SPI clock side
  // ==========================================================================
  logic [6:0]  command_q;
  logic [6:0]  address_q;
  logic [23:0] write_data_q;
  logic        write_toggle_q;
  logic        read_toggle_q;

  // Transaction state is cleared while spi_cs_n is high. The arming level
  // crosses into spi_sck through a synchroniser, and each transaction takes
  // it once, at edge 2, so a transaction that starts while the core side
  // arms is either applied whole or ignored whole. Scan takes this reset
  // from the pad alone.
  logic        transaction_rst_n;
  logic [5:0]  edge_q;
  logic        is_read_q;
  logic        applied_q;
  logic        miso_q;
  logic [4:0]  miso_index;
  logic        miso_window;
  logic [2:0]  arm_q;
  logic        armed;
  logic        armed_sck;

  assign armed             = arm_q[2];
  assign transaction_rst_n = test_mode ? spi_rst_n : (spi_rst_n && !spi_cs_n);
  assign miso_index        = 5'(EDGE_MISO_LAST - edge_q);
  assign miso_window       = applied_q && is_read_q && (edge_q >= EDGE_MISO_FIRST) && (edge_q <= EDGE_MISO_LAST);

  sync_2ff u_arm_sync (
    .clk   (spi_sck),
    .rst_n (transaction_rst_n),
    .d     (armed),
    .q     (armed_sck)
  );

  always_ff @(posedge spi_sck or negedge transaction_rst_n) begin
    if (!transaction_rst_n) begin
      edge_q    <= 6'd0;
      is_read_q <= 1'b0;
      applied_q <= 1'b0;
      miso_q    <= 1'b0;
    end else begin
      if (edge_q != EDGE_END) begin
        edge_q <= edge_q + 6'd1;
      end
      if (edge_q == EDGE_ARM_TAKE) begin
        applied_q <= armed_sck;
      end
      if (edge_q == EDGE_ADDRESS_LAST) begin
        is_read_q <= command_q[6];
      end
      miso_q <= miso_window && read_hold_q[miso_index];
    end
  end

  assign spi_miso = miso_q;

  // Command, address and write data
  // address_q and write_data_q stay unchanged for at least eight SPI clocks
  // after each toggle, far longer than the core needs to take them. Only
  // the low 24 data bits are kept, since no register is wider.
  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      command_q      <= 7'd0;
      address_q      <= 7'd0;
      write_data_q   <= 24'd0;
      write_toggle_q <= 1'b0;
      read_toggle_q  <= 1'b0;
    end else begin
      if (edge_q < EDGE_ADDRESS_LAST) begin
        command_q <= {command_q[5:0], spi_mosi};
      end
      if (edge_q == EDGE_ADDRESS_LAST) begin
        address_q <= {command_q[5:0], spi_mosi};
        if (applied_q && command_q[6]) begin
          read_toggle_q <= !read_toggle_q;
        end
      end
      if (!is_read_q && edge_q >= EDGE_DATA_FIRST && edge_q <= EDGE_DATA_LAST) begin
        write_data_q <= {write_data_q[22:0], spi_mosi};
      end
      if (applied_q && !is_read_q && edge_q == EDGE_DATA_LAST) begin
        write_toggle_q <= !write_toggle_q;
      end
    end
  end

  // ==========================================================================
  // Core clock side
  // ==========================================================================
  logic       write_toggle_sync;
  logic       read_toggle_sync;
  logic       write_toggle_seen_q;
  logic       read_toggle_seen_q;
  logic       write_strobe;
  logic       read_strobe;

  sync_2ff u_write_toggle_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (write_toggle_q),
    .q     (write_toggle_sync)
  );

  sync_2ff u_read_toggle_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (read_toggle_q),
    .q     (read_toggle_sync)
  );

  // Arming waits until the toggle synchronisers show the state after reset,
  // so a toggle that was not reset is never taken for a transfer.
  assign write_strobe = armed && (write_toggle_sync != write_toggle_seen_q);
  assign read_strobe  = armed && (read_toggle_sync != read_toggle_seen_q);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q               <= 3'b000;
      write_toggle_seen_q <= 1'b0;
      read_toggle_seen_q  <= 1'b0;
    end else begin
      arm_q               <= {arm_q[1:0], 1'b1};
      write_toggle_seen_q <= write_toggle_sync;
      read_toggle_seen_q  <= read_toggle_sync;
    end
  end

  // Write decode
  logic write_status;
  logic write_settings;
  logic write_line_cycles;
  logic write_active_peak;

  assign write_status      = write_strobe && (address_q == ADDR_STATUS);
  assign write_line_cycles = write_strobe && (address_q == ADDR_LINE_CYCLES_MAX);
  assign write_active_peak = write_strobe && (address_q == ADDR_ACTIVE_PEAK);
  assign write_settings    = write_strobe && (address_q >= ADDR_POLARITY) && (address_q <= ADDR_OFFSET_Y);

  // Control and settings
  logic [4:0]  irq_enable_q;
  logic [3:0]  polarity_q;
  logic [17:0] matrix_a_q;
  logic [17:0] matrix_b_q;
  logic [17:0] matrix_c_q;
  logic [17:0] matrix_d_q;
  logic [23:0] offset_x_q;
  logic [23:0] offset_y_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 5'h0F;
      polarity_q   <= 4'hF;
      matrix_a_q   <= UNITY;
      matrix_b_q   <= 18'd0;
      matrix_c_q   <= 18'd0;
      matrix_d_q   <= UNITY;
      offset_x_q   <= 24'd0;
      offset_y_q   <= 24'd0;
    end else if (write_strobe) begin
      case (address_q)
        ADDR_IRQ_ENABLE: irq_enable_q <= write_data_q[4:0];
        ADDR_POLARITY:   polarity_q   <= write_data_q[3:0];
        ADDR_MATRIX_A:   matrix_a_q   <= write_data_q[17:0];
        ADDR_MATRIX_B:   matrix_b_q   <= write_data_q[17:0];
        ADDR_MATRIX_C:   matrix_c_q   <= write_data_q[17:0];
        ADDR_MATRIX_D:   matrix_d_q   <= write_data_q[17:0];
        ADDR_OFFSET_X:   offset_x_q   <= write_data_q[23:0];
        ADDR_OFFSET_Y:   offset_y_q   <= write_data_q[23:0];
        default:         ;
      endcase
    end
  end

  assign set_a        = matrix_a_q;
  assign set_b        = matrix_b_q;
  assign set_c        = matrix_c_q;
  assign set_d        = matrix_d_q;
  assign set_tx       = offset_x_q;
  assign set_ty       = offset_y_q;
  assign set_polarity = polarity_q;

  // Frame done
  // BUSY falling while an abort clears the pipeline ends no frame.
  logic busy_q;
  logic frame_done_event;

  assign frame_done_event = busy_q && !busy && !abort_clear;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // Status
  // An event in the cycle of a clearing write keeps its bit set.
  logic [4:0] sticky_q;
  logic [4:0] sticky_clear;
  logic [4:0] sticky_events;
  logic       pending_q;

  assign sticky_clear  = write_status ? write_data_q[4:0] : 5'd0;
  assign sticky_events = {frame_done_event, line_start_err_event, underrun_event, bank_full_event, order_event};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q  <= 5'd0;
      pending_q <= 1'b0;
    end else begin
      sticky_q  <= (sticky_q & ~sticky_clear) | sticky_events;
      pending_q <= write_settings || (pending_q && !settings_taken);
    end
  end

  // Counters
  // A write clears a maximum, and a line reported in the same cycle is
  // counted after the clear.
  logic [15:0] lines_sent_q;
  logic [15:0] line_cycles_max_q;
  logic [9:0]  active_peak_q;
  logic [15:0] line_cycles_base;
  logic [9:0]  active_peak_base;

  assign line_cycles_base = write_line_cycles ? 16'd0 : line_cycles_max_q;
  assign active_peak_base = write_active_peak ? 10'd0 : active_peak_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_sent_q      <= 16'd0;
      line_cycles_max_q <= 16'd0;
      active_peak_q     <= 10'd0;
    end else begin
      if (line_sent) begin
        lines_sent_q <= lines_sent_q + 16'd1;
      end
      if (line_done && line_cycles > line_cycles_base) begin
        line_cycles_max_q <= line_cycles;
      end else begin
        line_cycles_max_q <= line_cycles_base;
      end
      if (line_done && active_count > active_peak_base) begin
        active_peak_q <= active_count;
      end else begin
        active_peak_q <= active_peak_base;
      end
    end
  end

  // Interrupt
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky_q & irq_enable_q);
    end
  end

  // Read holding register
  logic [31:0] read_value;

  always_comb begin
    case (address_q)
      ADDR_ID:              read_value = {PART_NUMBER, BASE_REVISION, metal_revision};
      ADDR_STATUS:          read_value = {22'd0, busy, pending_q, 3'd0, sticky_q};
      ADDR_IRQ_ENABLE:      read_value = {27'd0, irq_enable_q};
      ADDR_POLARITY:        read_value = {28'd0, polarity_q};
      ADDR_MATRIX_A:        read_value = {14'd0, matrix_a_q};
      ADDR_MATRIX_B:        read_value = {14'd0, matrix_b_q};
      ADDR_MATRIX_C:        read_value = {14'd0, matrix_c_q};
      ADDR_MATRIX_D:        read_value = {14'd0, matrix_d_q};
      ADDR_OFFSET_X:        read_value = {8'd0, offset_x_q};
      ADDR_OFFSET_Y:        read_value = {8'd0, offset_y_q};
      ADDR_LINES_SENT:      read_value = {16'd0, lines_sent_q};
      ADDR_LINE_CYCLES_MAX: read_value = {16'd0, line_cycles_max_q};
      ADDR_ACTIVE_PEAK:     read_value = {22'd0, active_peak_q};
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= 32'd0;
    end else if (read_strobe) begin
      read_hold_q <= read_value;
    end
  end

endmodule
