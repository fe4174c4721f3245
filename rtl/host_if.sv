// ----------------------------------------------------------------------------
// host_if.sv : host word capture, packing and asynchronous entry FIFO
// ----------------------------------------------------------------------------

module host_if (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [15:0] host_data,
  input  logic        host_valid,
  output logic        host_ready,

  input  logic        flush_req,
  output logic        flush_done,
  input  logic        core_ready,

  output logic        entry_valid,
  output logic [31:0] entry_data,
  input  logic        entry_ready
);

  localparam logic [8:0] READY_LEVEL  = 9'd192;
  localparam logic [4:0] DISCARD_LAST = 5'd31;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [8:0]  rd_bin_q;
  logic [8:0]  rd_gray_q;
  logic        read_issue;
  logic [31:0] ram_data;

  // ==========================================================================
  // Host clock side
  // ==========================================================================
  logic       flush_req_host;
  logic       core_ready_host;
  logic [8:0] rd_gray_host;

  sync_2ff u_flush_req_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (flush_req),
    .q     (flush_req_host)
  );

  sync_2ff u_core_ready_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_ready),
    .q     (core_ready_host)
  );

  sync_2ff #(.WIDTH(9)) u_rd_gray_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_host)
  );

  // Flush handshake
  // Words are discarded from the first cycle the request is seen until the
  // acknowledge has dropped again.
  logic       flush_ack_q;
  logic [4:0] discard_count_q;
  logic       flushing;
  logic       accepting;

  assign flushing  = flush_req_host || flush_ack_q;
  assign accepting = core_ready_host && !flushing;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      flush_ack_q     <= 1'b0;
      discard_count_q <= 5'd0;
    end else if (flush_req_host && !flush_ack_q) begin
      discard_count_q <= discard_count_q + 5'd1;
      if (discard_count_q == DISCARD_LAST) begin
        flush_ack_q <= 1'b1;
      end
    end else if (!flush_req_host) begin
      flush_ack_q     <= 1'b0;
      discard_count_q <= 5'd0;
    end
  end

  // Capture
  logic [15:0] capture_data_q;
  logic        capture_valid_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      capture_data_q  <= 16'd0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_data_q  <= host_data;
      capture_valid_q <= host_valid && accepting;
    end
  end

  // Pack word pairs
  // The low half stays in low_half_q until the next pair starts, which is
  // after the SRAM has taken the entry.
  logic [8:0]  wr_bin_q;
  logic [8:0]  wr_gray_q;
  logic [8:0]  rd_bin_host_q;
  logic [15:0] low_half_q;
  logic [15:0] high_half_q;
  logic        low_held_q;
  logic        write_q;
  logic        fifo_full;

  assign fifo_full = (wr_bin_q[8] != rd_bin_host_q[8])
                  && (wr_bin_q[7:0] == rd_bin_host_q[7:0]);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      low_half_q  <= 16'd0;
      high_half_q <= 16'd0;
      low_held_q  <= 1'b0;
      write_q     <= 1'b0;
    end else begin
      write_q <= 1'b0;
      if (!accepting) begin
        low_held_q <= 1'b0;
      end else if (capture_valid_q) begin
        if (!low_held_q) begin
          low_half_q <= capture_data_q;
          low_held_q <= 1'b1;
        end else begin
          high_half_q <= capture_data_q;
          low_held_q  <= 1'b0;
          write_q     <= !fifo_full;
        end
      end
    end
  end

  // Write pointer
  // The pointer moves on the edge that writes the SRAM, so the core never
  // sees an entry before it is stored.
  logic [8:0] wr_bin_next;

  assign wr_bin_next = wr_bin_q + {8'd0, write_q};

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      wr_bin_q  <= 9'd0;
      wr_gray_q <= 9'd0;
    end else if (flushing) begin
      wr_bin_q  <= 9'd0;
      wr_gray_q <= 9'd0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  // Fill level and ready
  logic [8:0] fill_level;
  logic       ready_host_q;

  assign fill_level = wr_bin_q - rd_bin_host_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rd_bin_host_q <= 9'd0;
      ready_host_q  <= 1'b0;
    end else begin
      rd_bin_host_q <= from_gray(rd_gray_host);
      ready_host_q  <= accepting && (fill_level <= READY_LEVEL);
    end
  end

  // The core term drops host_ready at once on abort or core reset, even
  // while host_clk is stopped.
  assign host_ready = ready_host_q && core_ready;

  // ==========================================================================
  // Entry SRAM
  // ==========================================================================
  sram_2p_256x32 u_fifo_ram (
    .write_clk    (host_clk),
    .write_enable (write_q),
    .write_addr   (wr_bin_q[7:0]),
    .write_data   ({high_half_q, low_half_q}),
    .read_clk     (core_clk),
    .read_enable  (read_issue),
    .read_addr    (rd_bin_q[7:0]),
    .read_data    (ram_data)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================
  logic [8:0] wr_gray_core;

  sync_2ff u_flush_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (flush_ack_q),
    .q     (flush_done)
  );

  sync_2ff #(.WIDTH(9)) u_wr_gray_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_core)
  );

  // Read pointer
  logic [8:0] rd_bin_next;
  logic       read_q;
  logic [1:0] slot_count_q;
  logic       slot_room;

  // Three output slots let a read start every cycle from registered terms
  // alone: one slot being popped, one read in flight and one spare.
  assign slot_room   = (slot_count_q != 2'd3) && !(slot_count_q == 2'd2 && read_q);
  assign read_issue  = core_ready && (rd_gray_q != wr_gray_core) && slot_room;
  assign rd_bin_next = rd_bin_q + 9'd1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q  <= 9'd0;
      rd_gray_q <= 9'd0;
    end else if (!core_ready) begin
      rd_bin_q  <= 9'd0;
      rd_gray_q <= 9'd0;
    end else if (read_issue) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  // Output slots
  logic [31:0] slot_q [3];
  logic [1:0]  slot_write_q;
  logic [1:0]  slot_read_q;
  logic        pop;

  assign entry_valid = (slot_count_q != 2'd0);
  assign entry_data  = slot_q[slot_read_q];
  assign pop         = entry_valid && entry_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      slot_count_q <= 2'd0;
      slot_write_q <= 2'd0;
      slot_read_q  <= 2'd0;
    end else if (!core_ready) begin
      read_q       <= 1'b0;
      slot_count_q <= 2'd0;
      slot_write_q <= 2'd0;
      slot_read_q  <= 2'd0;
    end else begin
      read_q       <= read_issue;
      slot_count_q <= slot_count_q + {1'b0, read_q} - {1'b0, pop};
      if (read_q) begin
        slot_write_q <= (slot_write_q == 2'd2) ? 2'd0 : slot_write_q + 2'd1;
      end
      if (pop) begin
        slot_read_q <= (slot_read_q == 2'd2) ? 2'd0 : slot_read_q + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q[slot] <= 32'd0;
      end else if (read_q && slot_write_q == 2'(slot)) begin
        slot_q[slot] <= ram_data;
      end
    end
  end

endmodule
