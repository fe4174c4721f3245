// ----------------------------------------------------------------------------
// crossing_engine.sv : active edge tables, merge and ordered crossings
// ----------------------------------------------------------------------------

module crossing_engine #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort_clear,

  // Band handover
  input  logic        band_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        band_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  band_polarity,
  input  logic        band_first,
  input  logic        band_last,
  output logic        band_done,

  // Bucket bank read port
  output logic        bkt_rd_en,
  output logic [8:0]  bkt_rd_addr,
  input  logic [63:0] bkt_rd_data,

  // Crossing stream
  output logic        cr_valid,
  input  logic        cr_ready,
  output logic        cr_eol,
  output logic [13:0] cr_key,
  output logic        cr_dir,
  output logic [1:0]  cr_layer,
  output logic [3:0]  cr_polarity,
  output logic        cr_band_last,

  // Status
  output logic        order_event,
  output logic        line_done,
  output logic [15:0] line_cycles,
  output logic [9:0]  active_count,
  output logic        clock_request
);

  localparam logic [13:0] SENTINEL_KEY = 14'd16383;
  localparam int          DRAIN_BITS   = $clog2(WINDOW_DEPTH + 1);
  localparam int          QUEUE_DEPTH  = 3;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SETUP,
    ENGINE_LINE,
    ENGINE_GAP
  } engine_state_t;

  typedef enum logic [1:0] {
    WALK_NEXT_BIN,
    WALK_FOLLOW,
    WALK_SAVED
  } walk_state_t;

  typedef enum logic [1:0] {
    FEED_RECORDS,
    FEED_SENTINELS,
    FEED_DONE
  } feed_state_t;

  typedef enum logic [1:0] {
    ITEM_RECORD,
    ITEM_SENTINEL,
    ITEM_EOL
  } item_kind_t;

  // ==========================================================================
  // Record arithmetic
  // ==========================================================================
  function automatic logic [13:0] crossing_key(input logic [26:0] x);
    logic [15:0] pixel;
    pixel = 16'(({x[26], x} + 28'd2047) >> 12);
    if (pixel[15]) begin
      return 14'd0;
    end
    if (pixel[14:0] > 15'd8192) begin
      return 14'd8192;
    end
    return pixel[13:0];
  endfunction

  function automatic logic [63:0] table_record(input logic [54:0] bucket);
    return {bucket[54:53], bucket[52], bucket[51:43], bucket[42:18], bucket[17], bucket[17:0], 8'd0};
  endfunction

  function automatic logic [63:0] advanced_record(input logic [63:0] record);
    logic [26:0] slope;
    slope = {{2{record[51]}}, record[51:27]};
    return {record[63:61], record[60:52] - 9'd1, record[51:27], record[26:0] + slope};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  engine_state_t          state_q;
  logic [2:0]             line_q;
  logic [3:0]             polarity_q;
  logic                   band_last_q;
  logic                   gap_q;

  logic                   advance;
  logic                   hold;
  logic                   activity_q;

  // Active tables
  logic                   table_sel_q;
  logic [9:0]             table_count_q;
  logic [9:0]             read_addr_q;
  logic                   read_inflight_q;
  logic                   table_read;
  logic [9:0]             write_addr_q;
  logic                   write_valid_q;
  logic [63:0]            write_record_q;
  logic                   table_write;
  logic [63:0]            table_rdata0;
  logic [63:0]            table_rdata1;

  // Bucket headers
  logic [7:0]             bin_nonempty_q;
  logic [8:0]             bin_head_q [8];
  logic [8:0]             bin_tail_q [8];
  logic                   header_want_q;
  logic                   header_ready_q;
  logic                   header_started_q;
  logic [1:0]             header_word_q;
  logic [2:0]             header_line_q;
  logic                   header_inflight_q;
  logic [1:0]             header_return_q;
  logic                   header_issue;

  // List walk
  walk_state_t            walk_q;
  logic [7:0]             bins_left_q;
  logic [8:0]             walk_tail_q;
  logic [8:0]             walk_saved_q;
  logic                   walk_inflight_q;
  logic [2:0]             next_bin;
  logic                   walk_done;
  logic                   walk_running;
  logic                   walk_issue;
  logic [8:0]             walk_addr;
  logic [8:0]             walk_addr_tail;

  // Stream queues
  logic                   active_valid;
  logic [63:0]            active_head;
  logic [1:0]             active_queued;
  logic                   active_pop;
  logic                   new_valid;
  logic [63:0]            new_head;
  logic [1:0]             new_queued;
  logic                   new_pop;
  logic [13:0]            active_key;
  logic [13:0]            new_key;
  logic                   active_done;
  logic                   new_done;
  logic                   take_active;
  logic                   take_new;

  // Merge output
  feed_state_t            feed_q;
  logic [DRAIN_BITS-1:0]  drain_count_q;
  logic                   item_valid_q;
  item_kind_t             item_kind_q;
  logic [13:0]            item_key_q;
  logic [63:0]            item_record_q;
  logic [9:0]             merged_q;
  logic [15:0]            cycle_count_q;

  // Window and emission
  logic                   window_insert;
  logic                   window_emit_valid;
  logic [13:0]            window_emit_key;
  logic [63:0]            window_emit_record;
  logic [13:0]            last_key_q;
  logic                   emit_valid_q;
  logic                   emit_eol_q;
  logic [13:0]            emit_key_q;
  logic [63:0]            emit_record_q;
  logic                   emit_band_last_q;
  logic                   emit_fire;
  logic                   eol_fire;

  // Status pulses
  logic                   order_event_q;
  logic                   line_done_q;
  logic                   band_done_q;
  logic [15:0]            line_cycles_q;
  logic [9:0]             active_count_q;

  // ==========================================================================
  // Stall
  // ==========================================================================
  // Only a full span filler input stops the pipeline. Prefetch, header reads
  // and table writes carry on underneath it.
  assign hold    = emit_valid_q && !cr_ready;
  assign advance = !hold;

  // ==========================================================================
  // Band and line sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= ENGINE_IDLE;
      line_q      <= '0;
      polarity_q  <= '0;
      band_last_q <= 1'b0;
      gap_q       <= 1'b0;
    end else if (abort_clear) begin
      state_q     <= ENGINE_IDLE;
      line_q      <= '0;
      gap_q       <= 1'b0;
    end else begin
      case (state_q)
        ENGINE_IDLE: begin
          if (band_valid) begin
            polarity_q  <= band_polarity;
            band_last_q <= band_last;
            line_q      <= '0;
            state_q     <= ENGINE_SETUP;
          end
        end
        ENGINE_SETUP: begin
          if (header_ready_q) begin
            state_q <= ENGINE_LINE;
          end
        end
        ENGINE_LINE: begin
          if (eol_fire) begin
            if (line_q == 3'd7) begin
              state_q <= ENGINE_GAP;
              gap_q   <= 1'b0;
            end else begin
              line_q  <= line_q + 3'd1;
              state_q <= ENGINE_SETUP;
            end
          end
        end
        default: begin
          // Two idle cycles after band_done let the bucket manager drop band_valid.
          gap_q <= 1'b1;
          if (gap_q) begin
            state_q <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Bucket headers
  // ==========================================================================
  // The headers of the next line are read once the current line's lists are
  // walked, so a line starts with all eight bins known.
  assign header_issue = header_want_q && !walk_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_want_q     <= 1'b0;
      header_ready_q    <= 1'b0;
      header_started_q  <= 1'b0;
      header_word_q     <= '0;
      header_line_q     <= '0;
      header_inflight_q <= 1'b0;
      header_return_q   <= '0;
    end else if (abort_clear) begin
      header_want_q     <= 1'b0;
      header_ready_q    <= 1'b0;
      header_started_q  <= 1'b0;
      header_inflight_q <= 1'b0;
    end else begin
      header_inflight_q <= header_issue;
      header_return_q   <= header_word_q;

      // Start of a fetch
      if (state_q == ENGINE_IDLE && band_valid) begin
        header_want_q <= 1'b1;
        header_word_q <= '0;
        header_line_q <= '0;
      end else if (state_q == ENGINE_LINE && walk_done && !header_started_q && line_q != 3'd7) begin
        header_want_q    <= 1'b1;
        header_started_q <= 1'b1;
        header_word_q    <= '0;
        header_line_q    <= line_q + 3'd1;
      end else if (header_issue) begin
        header_word_q <= header_word_q + 2'd1;
        if (header_word_q == 2'd3) begin
          header_want_q <= 1'b0;
        end
      end

      // Completion and use
      if (header_inflight_q && header_return_q == 2'd3) begin
        header_ready_q <= 1'b1;
      end else if (state_q == ENGINE_SETUP && header_ready_q) begin
        header_ready_q   <= 1'b0;
        header_started_q <= 1'b0;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_header
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_nonempty_q[2*w]   <= 1'b0;
        bin_head_q[2*w]       <= '0;
        bin_tail_q[2*w]       <= '0;
        bin_nonempty_q[2*w+1] <= 1'b0;
        bin_head_q[2*w+1]     <= '0;
        bin_tail_q[2*w+1]     <= '0;
      end else if (header_inflight_q && header_return_q == 2'(w)) begin
        bin_nonempty_q[2*w]   <= bkt_rd_data[18];
        bin_head_q[2*w]       <= bkt_rd_data[17:9];
        bin_tail_q[2*w]       <= bkt_rd_data[8:0];
        bin_nonempty_q[2*w+1] <= bkt_rd_data[50];
        bin_head_q[2*w+1]     <= bkt_rd_data[49:41];
        bin_tail_q[2*w+1]     <= bkt_rd_data[40:32];
      end
    end
  end

  // ==========================================================================
  // List walk
  // ==========================================================================
  always_comb begin
    next_bin = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bins_left_q[b]) begin
        next_bin = 3'(b);
      end
    end
  end

  assign walk_done    = walk_q == WALK_NEXT_BIN && bins_left_q == '0;
  assign walk_running = state_q == ENGINE_LINE && !walk_done;
  assign walk_issue   = walk_running && ({1'b0, new_queued} + {2'b0, walk_inflight_q} < 3'(QUEUE_DEPTH));

  // The next pointer of the record read last cycle goes straight back to the
  // bank address, which keeps the walk at one record a cycle.
  always_comb begin
    case (walk_q)
      WALK_FOLLOW: begin
        walk_addr      = bkt_rd_data[63:55];
        walk_addr_tail = walk_tail_q;
      end
      WALK_SAVED: begin
        walk_addr      = walk_saved_q;
        walk_addr_tail = walk_tail_q;
      end
      default: begin
        walk_addr      = bin_head_q[next_bin];
        walk_addr_tail = bin_tail_q[next_bin];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q          <= WALK_NEXT_BIN;
      bins_left_q     <= '0;
      walk_tail_q     <= '0;
      walk_saved_q    <= '0;
      walk_inflight_q <= 1'b0;
    end else if (abort_clear) begin
      walk_q          <= WALK_NEXT_BIN;
      bins_left_q     <= '0;
      walk_inflight_q <= 1'b0;
    end else begin
      walk_inflight_q <= walk_issue;
      if (state_q == ENGINE_SETUP && header_ready_q) begin
        walk_q      <= WALK_NEXT_BIN;
        bins_left_q <= bin_nonempty_q;
      end else if (walk_issue) begin
        if (walk_q == WALK_NEXT_BIN) begin
          bins_left_q[next_bin] <= 1'b0;
          walk_tail_q           <= bin_tail_q[next_bin];
        end
        if (walk_addr == walk_addr_tail) begin
          walk_q <= WALK_NEXT_BIN;
        end else begin
          walk_q <= WALK_FOLLOW;
        end
      end else if (walk_q == WALK_FOLLOW) begin
        walk_saved_q <= bkt_rd_data[63:55];
        walk_q       <= WALK_SAVED;
      end
    end
  end

  assign bkt_rd_en   = walk_issue || header_issue;
  assign bkt_rd_addr = walk_issue ? walk_addr : {4'b1111, header_line_q, header_word_q};

  // ==========================================================================
  // Active table reads
  // ==========================================================================
  assign table_read = state_q == ENGINE_LINE
                   && read_addr_q != table_count_q
                   && ({1'b0, active_queued} + {2'b0, read_inflight_q} < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q     <= '0;
      read_inflight_q <= 1'b0;
    end else if (abort_clear) begin
      read_addr_q     <= '0;
      read_inflight_q <= 1'b0;
    end else begin
      read_inflight_q <= table_read;
      if (state_q == ENGINE_SETUP) begin
        read_addr_q <= '0;
      end else if (table_read) begin
        read_addr_q <= read_addr_q + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Stream queues
  // ==========================================================================
  record_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (64)
  ) u_active_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (abort_clear),
    .push       (read_inflight_q),
    .push_data  (table_sel_q ? table_rdata1 : table_rdata0),
    .pop        (active_pop),
    .head_valid (active_valid),
    .head_data  (active_head),
    .count      (active_queued)
  );

  record_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (64)
  ) u_new_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (abort_clear),
    .push       (walk_inflight_q),
    .push_data  (table_record(bkt_rd_data[54:0])),
    .pop        (new_pop),
    .head_valid (new_valid),
    .head_data  (new_head),
    .count      (new_queued)
  );

  // ==========================================================================
  // Merge
  // ==========================================================================
  assign active_key  = crossing_key(active_head[26:0]);
  assign new_key     = crossing_key(new_head[26:0]);
  assign active_done = read_addr_q == table_count_q && !read_inflight_q && !active_valid;
  assign new_done    = walk_done && !walk_inflight_q && !new_valid;

  // A stream waits on an empty queue until it is known to be finished.
  assign take_active = active_valid && (new_done || (new_valid && active_key <= new_key));
  assign take_new    = new_valid && (active_done || (active_valid && !(active_key <= new_key)));

  assign active_pop = state_q == ENGINE_LINE && feed_q == FEED_RECORDS && advance && take_active;
  assign new_pop    = state_q == ENGINE_LINE && feed_q == FEED_RECORDS && advance && take_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_q        <= FEED_DONE;
      drain_count_q <= '0;
      item_valid_q  <= 1'b0;
      item_kind_q   <= ITEM_RECORD;
      item_key_q    <= '0;
      item_record_q <= '0;
      merged_q      <= '0;
    end else if (abort_clear) begin
      feed_q        <= FEED_DONE;
      item_valid_q  <= 1'b0;
    end else if (state_q == ENGINE_SETUP) begin
      feed_q        <= FEED_RECORDS;
      drain_count_q <= '0;
      item_valid_q  <= 1'b0;
      merged_q      <= '0;
    end else if (state_q == ENGINE_LINE && advance) begin
      case (feed_q)
        FEED_RECORDS: begin
          if (take_active || take_new) begin
            item_valid_q  <= 1'b1;
            item_kind_q   <= ITEM_RECORD;
            item_key_q    <= take_active ? active_key : new_key;
            item_record_q <= take_active ? active_head : new_head;
            merged_q      <= merged_q + 10'd1;
          end else if (active_done && new_done) begin
            item_valid_q  <= 1'b1;
            item_kind_q   <= ITEM_SENTINEL;
            item_key_q    <= SENTINEL_KEY;
            feed_q        <= FEED_SENTINELS;
            drain_count_q <= DRAIN_BITS'(1);
          end else begin
            item_valid_q  <= 1'b0;
          end
        end
        FEED_SENTINELS: begin
          item_valid_q <= 1'b1;
          if (drain_count_q == DRAIN_BITS'(WINDOW_DEPTH)) begin
            item_kind_q <= ITEM_EOL;
            feed_q      <= FEED_DONE;
          end else begin
            item_kind_q   <= ITEM_SENTINEL;
            item_key_q    <= SENTINEL_KEY;
            drain_count_q <= drain_count_q + DRAIN_BITS'(1);
          end
        end
        default: begin
          item_valid_q <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Insertion window
  // ==========================================================================
  assign window_insert = item_valid_q && advance && item_kind_q != ITEM_EOL;

  sort_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_sort_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort_clear   (abort_clear),
    .insert        (window_insert),
    .insert_real   (item_kind_q == ITEM_RECORD),
    .insert_key    (item_key_q),
    .insert_record (item_record_q),
    .emit_valid    (window_emit_valid),
    .emit_key      (window_emit_key),
    .emit_record   (window_emit_record)
  );

  // ==========================================================================
  // Emission and clamp
  // ==========================================================================
  // A crossing below the last emitted key of the line goes out at that key.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid_q     <= 1'b0;
      emit_eol_q       <= 1'b0;
      emit_key_q       <= '0;
      emit_record_q    <= '0;
      emit_band_last_q <= 1'b0;
      last_key_q       <= '0;
      order_event_q    <= 1'b0;
    end else if (abort_clear) begin
      emit_valid_q     <= 1'b0;
      emit_eol_q       <= 1'b0;
      order_event_q    <= 1'b0;
    end else begin
      order_event_q <= 1'b0;
      if (state_q == ENGINE_SETUP) begin
        last_key_q <= '0;
      end
      if (advance) begin
        if (item_valid_q && item_kind_q == ITEM_EOL) begin
          emit_valid_q     <= 1'b1;
          emit_eol_q       <= 1'b1;
          emit_key_q       <= '0;
          emit_band_last_q <= band_last_q && line_q == 3'd7;
        end else if (window_emit_valid) begin
          emit_valid_q     <= 1'b1;
          emit_eol_q       <= 1'b0;
          emit_record_q    <= window_emit_record;
          emit_band_last_q <= 1'b0;
          if (window_emit_key < last_key_q) begin
            emit_key_q    <= last_key_q;
            order_event_q <= 1'b1;
          end else begin
            emit_key_q <= window_emit_key;
            last_key_q <= window_emit_key;
          end
        end else begin
          emit_valid_q <= 1'b0;
        end
      end
    end
  end

  assign emit_fire = emit_valid_q && cr_ready;
  assign eol_fire  = emit_fire && emit_eol_q;

  assign cr_valid     = emit_valid_q;
  assign cr_eol       = emit_eol_q;
  assign cr_key       = emit_key_q;
  assign cr_dir       = emit_record_q[61];
  assign cr_layer     = emit_record_q[63:62];
  assign cr_polarity  = polarity_q;
  assign cr_band_last = emit_band_last_q;

  // ==========================================================================
  // Record advance and table write
  // ==========================================================================
  // Records beyond the table's 512 entries are dropped.
  assign table_write = write_valid_q && !write_addr_q[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= 1'b0;
      write_record_q <= '0;
      write_addr_q   <= '0;
      table_sel_q    <= 1'b0;
      table_count_q  <= '0;
    end else if (abort_clear) begin
      write_valid_q  <= 1'b0;
      write_addr_q   <= '0;
      table_sel_q    <= 1'b0;
      table_count_q  <= '0;
    end else begin
      write_valid_q <= emit_fire && !emit_eol_q && emit_record_q[60:52] != 9'd0;
      if (emit_fire) begin
        write_record_q <= advanced_record(emit_record_q);
      end

      // Table swap at the end of each line
      if (eol_fire) begin
        write_addr_q  <= '0;
        table_sel_q   <= !table_sel_q;
        table_count_q <= write_addr_q + {9'd0, table_write};
        if (line_q == 3'd7 && band_last_q) begin
          table_count_q <= '0;
        end
      end else if (table_write) begin
        write_addr_q <= write_addr_q + 10'd1;
      end

      // The first band of a frame starts with an empty table.
      if (state_q == ENGINE_IDLE && band_valid && band_first) begin
        table_count_q <= '0;
      end
    end
  end

  sram_1p_512x64 u_aet_ram0 (
    .clk    (clk),
    .enable (table_sel_q ? table_write : table_read),
    .write  (table_sel_q),
    .addr   (table_sel_q ? write_addr_q[8:0] : read_addr_q[8:0]),
    .wdata  (write_record_q),
    .wmask  ({64{1'b1}}),
    .rdata  (table_rdata0)
  );

  sram_1p_512x64 u_aet_ram1 (
    .clk    (clk),
    .enable (table_sel_q ? table_read : table_write),
    .write  (!table_sel_q),
    .addr   (table_sel_q ? read_addr_q[8:0] : write_addr_q[8:0]),
    .wdata  (write_record_q),
    .wmask  ({64{1'b1}}),
    .rdata  (table_rdata1)
  );

  // ==========================================================================
  // Line accounting
  // ==========================================================================
  // Cycles with the pipeline held by the span filler are not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q  <= '0;
      line_done_q    <= 1'b0;
      band_done_q    <= 1'b0;
      line_cycles_q  <= '0;
      active_count_q <= '0;
    end else if (abort_clear) begin
      line_done_q    <= 1'b0;
      band_done_q    <= 1'b0;
    end else begin
      line_done_q <= eol_fire;
      band_done_q <= eol_fire && line_q == 3'd7;
      if (state_q == ENGINE_SETUP) begin
        cycle_count_q <= '0;
      end else if (state_q == ENGINE_LINE && advance) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end
      if (eol_fire) begin
        line_cycles_q  <= cycle_count_q + 16'd1;
        active_count_q <= merged_q;
      end
    end
  end

  assign order_event  = order_event_q;
  assign line_done    = line_done_q;
  assign band_done    = band_done_q;
  assign line_cycles  = line_cycles_q;
  assign active_count = active_count_q;

  // ==========================================================================
  // Clock request
  // ==========================================================================
  // While held by the span filler the unit settles within a few cycles, then
  // asks for no clock until cr_ready returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_q <= 1'b1;
    end else begin
      activity_q <= advance
                 || table_read
                 || read_inflight_q
                 || bkt_rd_en
                 || walk_inflight_q
                 || header_inflight_q
                 || write_valid_q;
    end
  end

  assign clock_request = (state_q == ENGINE_IDLE) ? band_valid : (advance || activity_q);

endmodule
