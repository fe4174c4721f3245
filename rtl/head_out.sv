// ----------------------------------------------------------------------------
// head_out.sv : scanline output to the exposure head lanes
// ----------------------------------------------------------------------------

module head_out (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort_clear,

  input  logic        line_start_sync,

  // Bitmap read port
  output logic        bm_rd_en,
  output logic        bm_rd_sel,
  output logic [9:0]  bm_rd_addr,
  input  logic [63:0] bm_rd_data,

  // Band handshake with the span filler
  input  logic        band_ready,
  input  logic        band_ready_sel,
  output logic        band_release,
  output logic        band_release_sel,

  // Lanes
  output logic [15:0] lane_data,
  output logic        lane_valid,
  output logic        head_clk_div,

  // Status
  output logic        underrun_event,
  output logic        line_start_err_event,
  output logic        line_sent,
  output logic        clock_request
);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic        divider_q;

  logic [2:0]  start_armed_q;
  logic        start_seen_q;
  logic        start_edge;
  logic        start_ready;
  logic        start_pending_q;
  logic        late_start;
  logic        follow_ready;
  logic        launch;

  logic [1:0]  ready_q;
  logic        next_sel_q;
  logic [2:0]  next_line_q;

  logic        fetch_sel_q;
  logic [2:0]  fetch_line_q;
  logic [6:0]  fetch_word_q;
  logic        fetch_issue;
  logic        rd_en_q;
  logic        rd_sel_q;
  logic [9:0]  rd_addr_q;
  logic        rd_return_q;
  logic [63:0] fetch_data_q;
  logic        fetch_full_q;
  logic        fetch_take;

  logic        sending_q;
  logic [8:0]  cycle_q;
  logic [47:0] word_rest_q;
  logic        line_end;
  logic [15:0] lane_data_q;
  logic        lane_valid_q;

  logic        underrun_q;
  logic        line_start_err_q;
  logic        line_sent_q;
  logic        band_release_q;
  logic        band_release_sel_q;

  // ==========================================================================
  // Forwarded clock divider
  // ==========================================================================
  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  assign head_clk_div = divider_q;

  // ==========================================================================
  // Line start
  // ==========================================================================
  // Word 0 is launched only at a rising edge that is followed by a rising
  // head_clk edge. The divider output is read half a cycle after it toggles.
  // A start seen in the last four cycles of a line is held and starts the
  // next line straight after it, so starts 512 cycles apart keep up.
  localparam logic [8:0] LATE_FIRST = 9'd508;

  // A line is ready for a start only once its word 0 has been read ahead.
  // During a line, word 0 of the next one is read from cycle 508, and it is
  // in time for word 511 only if each step of that read is where a read
  // issued at 508 would be.
  assign start_ready  = ready_q[next_sel_q] && fetch_full_q;
  assign follow_ready = (cycle_q == 9'd508 && fetch_issue)
                     || (cycle_q == 9'd509 && rd_en_q)
                     || (cycle_q == 9'd510 && rd_return_q)
                     || (cycle_q == 9'd511 && fetch_full_q);

  // The line start synchroniser leaves reset at 0, so edges count only once
  // it shows the level at the pad.
  assign start_edge   = line_start_sync && !start_seen_q && start_armed_q[2];
  assign late_start   = start_edge && sending_q && !start_pending_q && cycle_q >= LATE_FIRST;
  assign launch       = (start_pending_q
                         || (start_edge && !sending_q && start_ready)
                         || (late_start && follow_ready && line_end))
                     && (!sending_q || line_end)
                     && fetch_full_q
                     && !divider_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed_q    <= 3'b000;
      start_seen_q     <= 1'b0;
      start_pending_q  <= 1'b0;
      underrun_q       <= 1'b0;
      line_start_err_q <= 1'b0;
    end else if (abort_clear) begin
      start_armed_q    <= {start_armed_q[1:0], 1'b1};
      start_seen_q     <= line_start_sync;
      start_pending_q  <= 1'b0;
      underrun_q       <= 1'b0;
      line_start_err_q <= 1'b0;
    end else begin
      start_armed_q    <= {start_armed_q[1:0], 1'b1};
      start_seen_q     <= line_start_sync;
      underrun_q       <= (start_edge && !sending_q && !start_pending_q && !start_ready)
                       || (late_start && !follow_ready);
      line_start_err_q <= start_edge && (sending_q || start_pending_q) && !late_start;
      if (launch) begin
        start_pending_q <= 1'b0;
      end else if ((start_edge && !sending_q && start_ready) || (late_start && follow_ready)) begin
        start_pending_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bitmap fetch
  // ==========================================================================
  // One word is fetched ahead of the lanes. Between lines it holds word 0 of
  // the next line, so a line starts without an access.
  assign fetch_issue = !fetch_full_q && !rd_en_q && !rd_return_q && ready_q[fetch_sel_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q      <= 1'b0;
      rd_sel_q     <= 1'b0;
      rd_addr_q    <= '0;
      rd_return_q  <= 1'b0;
      fetch_sel_q  <= 1'b0;
      fetch_line_q <= '0;
      fetch_word_q <= '0;
    end else if (abort_clear) begin
      rd_en_q      <= 1'b0;
      rd_return_q  <= 1'b0;
      fetch_sel_q  <= 1'b0;
      fetch_line_q <= '0;
      fetch_word_q <= '0;
    end else begin
      rd_en_q     <= fetch_issue;
      rd_return_q <= rd_en_q;
      if (fetch_issue) begin
        rd_sel_q     <= fetch_sel_q;
        rd_addr_q    <= {fetch_line_q, fetch_word_q};
        fetch_word_q <= fetch_word_q + 7'd1;
        if (fetch_word_q == 7'd127) begin
          fetch_line_q <= fetch_line_q + 3'd1;
          if (fetch_line_q == 3'd7) begin
            fetch_sel_q <= !fetch_sel_q;
          end
        end
      end
    end
  end

  assign bm_rd_en   = rd_en_q;
  assign bm_rd_sel  = rd_sel_q;
  assign bm_rd_addr = rd_addr_q;

  assign fetch_take = launch || (sending_q && !line_end && cycle_q[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data_q <= '0;
      fetch_full_q <= 1'b0;
    end else if (abort_clear) begin
      fetch_full_q <= 1'b0;
    end else if (rd_return_q) begin
      fetch_data_q <= bm_rd_data;
      fetch_full_q <= 1'b1;
    end else if (fetch_take) begin
      fetch_full_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  assign line_end = sending_q && cycle_q == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q    <= 1'b0;
      cycle_q      <= '0;
      word_rest_q  <= '0;
      lane_data_q  <= '0;
      lane_valid_q <= 1'b0;
    end else if (abort_clear) begin
      sending_q    <= 1'b0;
      cycle_q      <= '0;
      lane_data_q  <= '0;
      lane_valid_q <= 1'b0;
    end else if (launch) begin
      sending_q    <= 1'b1;
      cycle_q      <= '0;
      lane_data_q  <= fetch_data_q[15:0];
      word_rest_q  <= fetch_data_q[63:16];
      lane_valid_q <= 1'b1;
    end else if (line_end) begin
      sending_q    <= 1'b0;
      lane_data_q  <= '0;
      lane_valid_q <= 1'b0;
    end else if (sending_q) begin
      cycle_q <= cycle_q + 9'd1;
      if (cycle_q[1:0] == 2'd3) begin
        lane_data_q <= fetch_data_q[15:0];
        word_rest_q <= fetch_data_q[63:16];
      end else begin
        lane_data_q <= word_rest_q[15:0];
        word_rest_q <= {16'd0, word_rest_q[47:16]};
      end
    end
  end

  assign lane_data  = lane_data_q;
  assign lane_valid = lane_valid_q;

  // ==========================================================================
  // Line and band sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q            <= '0;
      next_sel_q         <= 1'b0;
      next_line_q        <= '0;
      line_sent_q        <= 1'b0;
      band_release_q     <= 1'b0;
      band_release_sel_q <= 1'b0;
    end else if (abort_clear) begin
      ready_q            <= '0;
      next_sel_q         <= 1'b0;
      next_line_q        <= '0;
      line_sent_q        <= 1'b0;
      band_release_q     <= 1'b0;
    end else begin
      line_sent_q        <= line_end;
      band_release_q     <= line_end && next_line_q == 3'd7;
      band_release_sel_q <= next_sel_q;
      if (band_ready) begin
        ready_q[band_ready_sel] <= 1'b1;
      end
      if (line_end) begin
        next_line_q <= next_line_q + 3'd1;
        if (next_line_q == 3'd7) begin
          ready_q[next_sel_q] <= 1'b0;
          next_sel_q          <= !next_sel_q;
        end
      end
    end
  end

  assign band_release         = band_release_q;
  assign band_release_sel     = band_release_sel_q;
  assign underrun_event       = underrun_q;
  assign line_start_err_event = line_start_err_q;
  assign line_sent            = line_sent_q;

  // ==========================================================================
  // Clock request
  // ==========================================================================
  assign clock_request = sending_q
                      || !start_armed_q[2]
                      || start_pending_q
                      || (line_start_sync != start_seen_q)
                      || band_ready
                      || fetch_issue
                      || rd_en_q
                      || rd_return_q
                      || underrun_q
                      || line_start_err_q
                      || line_sent_q
                      || band_release_q;

endmodule
