// ----------------------------------------------------------------------------
// span_filler.sv : nonzero winding, layer compositing and band bitmaps
// ----------------------------------------------------------------------------

module span_filler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort_clear,

  // Crossing stream
  input  logic        cr_valid,
  output logic        cr_ready,
  input  logic        cr_eol,
  input  logic [13:0] cr_key,
  input  logic        cr_dir,
  input  logic [1:0]  cr_layer,
  input  logic [3:0]  cr_polarity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cr_band_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // Bitmap read port
  input  logic        bm_rd_en,
  input  logic        bm_rd_sel,
  input  logic [9:0]  bm_rd_addr,
  output logic [63:0] bm_rd_data,

  // Band handshake with the output stage
  output logic        band_ready,
  output logic        band_ready_sel,
  input  logic        band_release,
  input  logic        band_release_sel,

  output logic        clock_request
);

  localparam int WORD_DEPTH = 2;
  localparam int RUN_DEPTH  = 8;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic [9:0]  winding_q [4];
  logic        value_q;
  logic [7:0]  word_q;
  logic [63:0] partial_q;
  logic [2:0]  line_q;
  logic        band_sel_q;
  logic        band_open_q;
  logic [1:0]  busy_q;

  logic        accept;
  logic [9:0]  layer_winding;
  logic [9:0]  updated_winding;
  logic        updated_nonzero;
  logic [3:0]  nonzero;
  logic        new_value;
  logic [7:0]  token_word;
  logic [5:0]  token_bit;
  logic [63:0] upper;
  logic        crosses_word;
  logic        push;

  // Word FIFO
  logic        word_sel_q   [WORD_DEPTH];
  logic [9:0]  word_addr_q  [WORD_DEPTH];
  logic [63:0] word_data_q  [WORD_DEPTH];
  logic [1:0]  word_count_q;
  logic        word_write_q;
  logic        word_read_q;
  logic        word_pop;

  // Run queue
  logic        run_sel_q    [RUN_DEPTH];
  logic [9:0]  run_addr_q   [RUN_DEPTH];
  logic [6:0]  run_length_q [RUN_DEPTH];
  logic        run_value_q  [RUN_DEPTH];
  logic [3:0]  run_count_q;
  logic [2:0]  run_write_q;
  logic [2:0]  run_read_q;
  logic        run_push;
  logic        run_pop;
  logic [6:0]  run_length;

  // Word writer
  logic        wr_en_q;
  logic        wr_sel_q;
  logic [9:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        fill_sel_q;
  logic [9:0]  fill_addr_q;
  logic [6:0]  fill_left_q;
  logic        fill_value_q;
  logic [10:0] written_q [2];
  logic        band_ready_q;
  logic        band_ready_sel_q;

  // Bitmaps
  logic        write_bitmap0;
  logic        write_bitmap1;
  logic        read_bitmap0;
  logic        read_bitmap1;
  logic        rd_sel_q;
  logic [63:0] bitmap_rdata0;
  logic [63:0] bitmap_rdata1;

  // ==========================================================================
  // Input acceptance
  // ==========================================================================
  // A band may open only in a bitmap that the output stage has released.
  assign cr_ready = word_count_q != 2'(WORD_DEPTH)
                 && run_count_q != 4'(RUN_DEPTH)
                 && (band_open_q || !busy_q[band_sel_q]);
  assign accept   = cr_valid && cr_ready;

  // ==========================================================================
  // Winding and compositing
  // ==========================================================================
  assign layer_winding   = winding_q[cr_layer];
  assign updated_winding = cr_dir ? layer_winding + 10'd1 : layer_winding - 10'd1;
  assign updated_nonzero = cr_dir ? layer_winding != 10'h3FF : layer_winding != 10'h001;

  for (genvar l = 0; l < 4; l++) begin : g_nonzero
    assign nonzero[l] = (cr_layer == 2'(l)) ? updated_nonzero : winding_q[l] != '0;
  end

  // Highest layer with nonzero winding decides
  always_comb begin
    new_value = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (nonzero[l]) begin
        new_value = cr_polarity[l];
      end
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================
  // The partial word always holds the current value from the last crossing to
  // its top bit, so a word is complete as soon as a later word is reached. An
  // end of line behaves as a crossing at pixel 8192.
  assign token_word   = cr_eol ? 8'd128 : cr_key[13:6];
  assign token_bit    = cr_eol ? 6'd0 : cr_key[5:0];
  assign upper        = {64{1'b1}} << token_bit;
  assign crosses_word = token_word != word_q;
  assign push         = accept && crosses_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        winding_q[l] <= '0;
      end
      value_q     <= 1'b0;
      word_q      <= '0;
      partial_q   <= '0;
      line_q      <= '0;
      band_sel_q  <= 1'b0;
      band_open_q <= 1'b0;
    end else if (abort_clear) begin
      for (int l = 0; l < 4; l++) begin
        winding_q[l] <= '0;
      end
      value_q     <= 1'b0;
      word_q      <= '0;
      partial_q   <= '0;
      line_q      <= '0;
      band_sel_q  <= 1'b0;
      band_open_q <= 1'b0;
    end else if (accept) begin
      if (cr_eol) begin
        for (int l = 0; l < 4; l++) begin
          winding_q[l] <= '0;
        end
        value_q   <= 1'b0;
        word_q    <= '0;
        partial_q <= '0;
        line_q    <= line_q + 3'd1;
        if (line_q == 3'd7) begin
          band_sel_q  <= !band_sel_q;
          band_open_q <= 1'b0;
        end else begin
          band_open_q <= 1'b1;
        end
      end else begin
        winding_q[cr_layer] <= updated_winding;
        value_q             <= new_value;
        band_open_q         <= 1'b1;
        if (crosses_word) begin
          word_q    <= token_word;
          partial_q <= ({64{value_q}} & ~upper) | ({64{new_value}} & upper);
        end else begin
          partial_q <= (partial_q & ~upper) | ({64{new_value}} & upper);
        end
      end
    end
  end

  // Bitmap ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else if (abort_clear) begin
      busy_q <= '0;
    end else begin
      if (band_release) begin
        busy_q[band_release_sel] <= 1'b0;
      end
      if (accept && !band_open_q) begin
        busy_q[band_sel_q] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word FIFO and run queue
  // ==========================================================================
  // A finished word is written ahead of any pending run of constant words,
  // so a long run never holds up the words behind it. Runs fill the idle
  // cycles of the bitmap port.
  assign run_length = 7'(token_word - word_q - 8'd1);
  assign run_push   = push && run_length != '0;
  assign word_pop   = word_count_q != '0;
  assign run_pop    = !word_pop && fill_left_q == '0 && run_count_q != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < WORD_DEPTH; e++) begin
        word_sel_q[e]  <= 1'b0;
        word_addr_q[e] <= '0;
        word_data_q[e] <= '0;
      end
    end else if (push) begin
      word_sel_q[word_write_q]  <= band_sel_q;
      word_addr_q[word_write_q] <= {line_q, word_q[6:0]};
      word_data_q[word_write_q] <= partial_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < RUN_DEPTH; e++) begin
        run_sel_q[e]    <= 1'b0;
        run_addr_q[e]   <= '0;
        run_length_q[e] <= '0;
        run_value_q[e]  <= 1'b0;
      end
    end else if (run_push) begin
      run_sel_q[run_write_q]    <= band_sel_q;
      run_addr_q[run_write_q]   <= {line_q, word_q[6:0] + 7'd1};
      run_length_q[run_write_q] <= run_length;
      run_value_q[run_write_q]  <= value_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
      word_write_q <= 1'b0;
      word_read_q  <= 1'b0;
      run_count_q  <= '0;
      run_write_q  <= '0;
      run_read_q   <= '0;
    end else if (abort_clear) begin
      word_count_q <= '0;
      word_write_q <= 1'b0;
      word_read_q  <= 1'b0;
      run_count_q  <= '0;
      run_write_q  <= '0;
      run_read_q   <= '0;
    end else begin
      if (push) begin
        word_write_q <= !word_write_q;
      end
      if (word_pop) begin
        word_read_q <= !word_read_q;
      end
      if (push && !word_pop) begin
        word_count_q <= word_count_q + 2'd1;
      end else if (word_pop && !push) begin
        word_count_q <= word_count_q - 2'd1;
      end

      if (run_push) begin
        run_write_q <= run_write_q + 3'd1;
      end
      if (run_pop) begin
        run_read_q <= run_read_q + 3'd1;
      end
      if (run_push && !run_pop) begin
        run_count_q <= run_count_q + 4'd1;
      end else if (run_pop && !run_push) begin
        run_count_q <= run_count_q - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Word writer
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q      <= 1'b0;
      wr_sel_q     <= 1'b0;
      wr_addr_q    <= '0;
      wr_data_q    <= '0;
      fill_sel_q   <= 1'b0;
      fill_addr_q  <= '0;
      fill_left_q  <= '0;
      fill_value_q <= 1'b0;
    end else if (abort_clear) begin
      wr_en_q      <= 1'b0;
      fill_left_q  <= '0;
    end else if (word_pop) begin
      wr_en_q   <= 1'b1;
      wr_sel_q  <= word_sel_q[word_read_q];
      wr_addr_q <= word_addr_q[word_read_q];
      wr_data_q <= word_data_q[word_read_q];
    end else if (fill_left_q != '0) begin
      wr_en_q     <= 1'b1;
      wr_sel_q    <= fill_sel_q;
      wr_addr_q   <= fill_addr_q;
      wr_data_q   <= {64{fill_value_q}};
      fill_addr_q <= fill_addr_q + 10'd1;
      fill_left_q <= fill_left_q - 7'd1;
    end else if (run_pop) begin
      wr_en_q      <= 1'b1;
      wr_sel_q     <= run_sel_q[run_read_q];
      wr_addr_q    <= run_addr_q[run_read_q];
      wr_data_q    <= {64{run_value_q[run_read_q]}};
      fill_sel_q   <= run_sel_q[run_read_q];
      fill_addr_q  <= run_addr_q[run_read_q] + 10'd1;
      fill_left_q  <= run_length_q[run_read_q] - 7'd1;
      fill_value_q <= run_value_q[run_read_q];
    end else begin
      wr_en_q <= 1'b0;
    end
  end

  // Band completion
  // Every word of a band is written exactly once, so the 1,024th write to a
  // bitmap completes its band whatever order the runs took.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q[0]     <= '0;
      written_q[1]     <= '0;
      band_ready_q     <= 1'b0;
      band_ready_sel_q <= 1'b0;
    end else if (abort_clear) begin
      written_q[0]     <= '0;
      written_q[1]     <= '0;
      band_ready_q     <= 1'b0;
    end else begin
      band_ready_q     <= 1'b0;
      band_ready_sel_q <= wr_sel_q;
      if (wr_en_q) begin
        if (written_q[wr_sel_q] == 11'd1023) begin
          written_q[wr_sel_q] <= '0;
          band_ready_q        <= 1'b1;
        end else begin
          written_q[wr_sel_q] <= written_q[wr_sel_q] + 11'd1;
        end
      end
    end
  end

  assign band_ready     = band_ready_q;
  assign band_ready_sel = band_ready_sel_q;

  // ==========================================================================
  // Band bitmaps
  // ==========================================================================
  // The output stage reads only a bitmap that holds a finished band, so a
  // read and a write never meet on one macro.
  assign write_bitmap0 = wr_en_q && !wr_sel_q;
  assign write_bitmap1 = wr_en_q && wr_sel_q;
  assign read_bitmap0  = bm_rd_en && !bm_rd_sel;
  assign read_bitmap1  = bm_rd_en && bm_rd_sel;

  sram_1p_1024x64 u_band_ram0 (
    .clk    (clk),
    .enable (write_bitmap0 || read_bitmap0),
    .write  (write_bitmap0),
    .addr   (write_bitmap0 ? wr_addr_q : bm_rd_addr),
    .wdata  (wr_data_q),
    .wmask  ({64{1'b1}}),
    .rdata  (bitmap_rdata0)
  );

  sram_1p_1024x64 u_band_ram1 (
    .clk    (clk),
    .enable (write_bitmap1 || read_bitmap1),
    .write  (write_bitmap1),
    .addr   (write_bitmap1 ? wr_addr_q : bm_rd_addr),
    .wdata  (wr_data_q),
    .wmask  ({64{1'b1}}),
    .rdata  (bitmap_rdata1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_sel_q <= 1'b0;
    end else if (bm_rd_en) begin
      rd_sel_q <= bm_rd_sel;
    end
  end

  assign bm_rd_data = rd_sel_q ? bitmap_rdata1 : bitmap_rdata0;

  // ==========================================================================
  // Clock request
  // ==========================================================================
  // The bitmaps are clocked here, so a read from the output stage and its
  // release pulse both need this clock.
  assign clock_request = accept
                      || word_count_q != '0
                      || run_count_q != '0
                      || fill_left_q != '0
                      || wr_en_q
                      || band_ready_q
                      || band_release
                      || bm_rd_en;

endmodule
