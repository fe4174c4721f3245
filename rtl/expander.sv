// ----------------------------------------------------------------------------
// expander.sv : aperture table, edge stepping and edge setup
// ----------------------------------------------------------------------------
module expander
  import geometry_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       abort_clear,

  input  logic                       in_valid,
  input  logic [3:0]                 in_kind,
  input  logic [TOK_DATA_WIDTH-1:0]  in_data,
  output logic                       in_ready,

  output logic                       out_valid,
  output logic [1:0]                 out_kind,
  output logic [EDGE_DATA_WIDTH-1:0] out_data,
  input  logic                       out_ready,

  input  logic                       busy_in,
  output logic                       busy_out,
  output logic                       clock_request
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  logic                      head_valid;
  logic [3:0]                head_kind;
  logic [TOK_DATA_WIDTH-1:0] head_data;
  logic                      head_pop;

  skid_buffer #(
    .WIDTH (4 + TOK_DATA_WIDTH)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort_clear (abort_clear),
    .in_valid    (in_valid),
    .in_data     ({in_kind, in_data}),
    .in_ready    (in_ready),
    .out_valid   (head_valid),
    .out_data    ({head_kind, head_data}),
    .out_ready   (head_pop)
  );

  // --------------------------------------------------------------------------
  // Stream control
  // --------------------------------------------------------------------------
  logic front_advance;
  logic post_advance;
  logic filter_valid_q;
  logic filter_send_q;
  logic divider_in_ready;

  assign post_advance  = ~out_valid | out_ready;
  assign front_advance = ~(filter_valid_q & filter_send_q) | divider_in_ready;

  // --------------------------------------------------------------------------
  // Sequencer registers
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_FLASH_INDEX,
    SEQ_DRAW_LIMIT,
    SEQ_DRAW_POLYGON_A,
    SEQ_DRAW_POLYGON_B,
    SEQ_DRAW_BRIDGE,
    SEQ_RUN,
    SEQ_BRIDGE
  } sequence_t;

  sequence_t   seq_state_q;
  sequence_t   after_run_q;
  logic [1:0]  layer_q;
  logic [7:0]  base_q;
  logic [5:0]  size_q;
  logic [7:0]  first_q;
  logic [7:0]  count_q;
  logic [5:0]  low_q;
  logic [5:0]  high_q;
  logic [23:0] offset_a_x_q;
  logic [23:0] offset_a_y_q;
  logic [23:0] offset_b_x_q;
  logic [23:0] offset_b_y_q;
  logic [5:0]  vertex_q;
  logic [8:0]  edges_left_q;
  logic        start_point_q;
  logic        run_uses_b_q;
  logic [8:0]  last_edge_q;
  logic [2:0]  bridge_q;
  logic [2:0]  bridge_end_q;

  // --------------------------------------------------------------------------
  // Sequencer decisions
  // --------------------------------------------------------------------------
  logic        fetch_valid_q;
  logic        fetch_table_q;
  logic        vertex_valid_q;
  logic        vertex_table_q;
  logic        offset_busy;
  logic        head_is_offset;
  logic        issue_read;
  logic        issue_direct;
  logic        issue_marker;
  logic        aperture_write;
  logic        issue_start;
  logic        issue_uses_b;
  logic [5:0]  issue_vertex;
  logic [1:0]  marker_kind;
  logic [5:0]  next_vertex;
  logic [7:0]  read_addr;
  logic [8:0]  size_wide;
  logic [8:0]  twice_size;
  logic [8:0]  first_wide;
  logic [8:0]  last_raw;
  logic [8:0]  last_limit;
  logic [8:0]  run_a_end;
  logic [8:0]  run_b_begin;
  logic [8:0]  run_b_end;
  logic [2:0]  bridge_begin;
  logic [2:0]  bridge_last;

  // A new flash or draw point replaces an offset that table reads still in
  // flight need, so it waits until they have passed the offset adder.
  assign offset_busy    = (fetch_valid_q & fetch_table_q) | (vertex_valid_q & vertex_table_q);
  assign head_is_offset = (head_kind == TOK_FLASH_POINT) | (head_kind == TOK_DRAW_A) |
                          (head_kind == TOK_DRAW_B);
  assign head_pop       = front_advance & head_valid & (seq_state_q == SEQ_IDLE) &
                          ~(head_is_offset & offset_busy);

  always_comb begin
    case (head_kind)
      TOK_FRAME: marker_kind = EDGE_FRAME;
      TOK_BAND:  marker_kind = EDGE_BAND;
      default:   marker_kind = EDGE_EOF;
    endcase
  end

  assign issue_marker   = head_pop & ((head_kind == TOK_FRAME) | (head_kind == TOK_BAND) |
                                      (head_kind == TOK_EOF));
  assign issue_direct   = head_pop & ((head_kind == TOK_CONTOUR_START) |
                                      (head_kind == TOK_CONTOUR_NEXT));
  assign aperture_write = head_pop & (head_kind == TOK_APER_VERTEX);

  // Draw index space limits, all within 9 bits
  assign size_wide    = {3'd0, size_q};
  assign twice_size   = {2'd0, size_q, 1'b0};
  assign first_wide   = {1'b0, first_q};
  assign last_raw     = first_wide + {1'b0, count_q} - 9'd1;
  assign last_limit   = twice_size + 9'd3;
  assign run_a_end    = (last_edge_q < size_wide) ? last_edge_q + 9'd1 : size_wide;
  assign run_b_begin  = (first_wide > size_wide) ? first_wide : size_wide;
  assign run_b_end    = (last_edge_q < twice_size) ? last_edge_q + 9'd1 : twice_size;
  assign bridge_begin = 3'(((first_wide > twice_size) ? first_wide : twice_size) - twice_size);
  assign bridge_last  = 3'(last_edge_q - twice_size);

  assign next_vertex = (vertex_q + 6'd1 == size_q) ? 6'd0 : vertex_q + 6'd1;

  // Bridge points in order: A+v(lo), B+v(lo), B+v(hi), A+v(hi), A+v(lo)
  always_comb begin
    issue_read   = 1'b0;
    issue_start  = start_point_q;
    issue_uses_b = run_uses_b_q;
    issue_vertex = vertex_q;
    if (seq_state_q == SEQ_RUN) begin
      issue_read = front_advance;
      if (!start_point_q) begin
        issue_vertex = next_vertex;
      end
    end else if (seq_state_q == SEQ_BRIDGE) begin
      issue_read   = front_advance;
      issue_uses_b = (bridge_q == 3'd1) | (bridge_q == 3'd2);
      issue_vertex = ((bridge_q == 3'd2) | (bridge_q == 3'd3)) ? high_q : low_q;
    end
  end

  assign read_addr = base_q + {2'd0, issue_vertex};

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state_q   <= SEQ_IDLE;
      after_run_q   <= SEQ_IDLE;
      layer_q       <= '0;
      base_q        <= '0;
      size_q        <= '0;
      first_q       <= '0;
      count_q       <= '0;
      low_q         <= '0;
      high_q        <= '0;
      offset_a_x_q  <= '0;
      offset_a_y_q  <= '0;
      offset_b_x_q  <= '0;
      offset_b_y_q  <= '0;
      vertex_q      <= '0;
      edges_left_q  <= '0;
      start_point_q <= 1'b0;
      run_uses_b_q  <= 1'b0;
      last_edge_q   <= '0;
      bridge_q      <= '0;
      bridge_end_q  <= '0;
    end else if (abort_clear) begin
      seq_state_q <= SEQ_IDLE;
    end else if (front_advance) begin
      case (seq_state_q)
        SEQ_IDLE: begin
          if (head_pop) begin
            case (head_kind)
              TOK_CONTOUR: begin
                layer_q <= head_data[1:0];
              end
              TOK_FLASH: begin
                layer_q <= head_data[1:0];
                base_q  <= head_data[9:2];
                size_q  <= head_data[15:10];
                first_q <= {2'd0, head_data[21:16]};
                count_q <= {2'd0, head_data[27:22]};
              end
              TOK_DRAW: begin
                layer_q <= head_data[1:0];
                base_q  <= head_data[9:2];
                size_q  <= head_data[15:10];
                low_q   <= head_data[21:16];
                high_q  <= head_data[27:22];
                first_q <= head_data[35:28];
                count_q <= head_data[43:36];
              end
              TOK_FLASH_POINT: begin
                offset_a_x_q <= head_data[23:0];
                offset_a_y_q <= head_data[47:24];
                seq_state_q  <= SEQ_FLASH_INDEX;
              end
              TOK_DRAW_A: begin
                offset_a_x_q <= head_data[23:0];
                offset_a_y_q <= head_data[47:24];
              end
              TOK_DRAW_B: begin
                offset_b_x_q <= head_data[23:0];
                offset_b_y_q <= head_data[47:24];
                seq_state_q  <= SEQ_DRAW_LIMIT;
              end
              default: begin
                seq_state_q <= SEQ_IDLE;
              end
            endcase
          end
        end

        // Flash edge index modulo the size, by repeated subtraction
        SEQ_FLASH_INDEX: begin
          if (count_q == 8'd0) begin
            seq_state_q <= SEQ_IDLE;
          end else if (first_q >= {2'd0, size_q}) begin
            first_q <= first_q - {2'd0, size_q};
          end else begin
            vertex_q      <= first_q[5:0];
            edges_left_q  <= {1'b0, count_q};
            start_point_q <= 1'b1;
            run_uses_b_q  <= 1'b0;
            after_run_q   <= SEQ_IDLE;
            seq_state_q   <= SEQ_RUN;
          end
        end

        SEQ_DRAW_LIMIT: begin
          last_edge_q <= (last_raw < last_limit) ? last_raw : last_limit;
          if ((count_q == 8'd0) || (first_wide > last_limit)) begin
            seq_state_q <= SEQ_IDLE;
          end else begin
            seq_state_q <= SEQ_DRAW_POLYGON_A;
          end
        end

        // Polygon edges t < s, at A
        SEQ_DRAW_POLYGON_A: begin
          if (first_wide < size_wide) begin
            vertex_q      <= first_q[5:0];
            edges_left_q  <= run_a_end - first_wide;
            start_point_q <= 1'b1;
            run_uses_b_q  <= 1'b0;
            after_run_q   <= SEQ_DRAW_POLYGON_B;
            seq_state_q   <= SEQ_RUN;
          end else begin
            seq_state_q <= SEQ_DRAW_POLYGON_B;
          end
        end

        // Polygon edges s <= t < 2s, at B
        SEQ_DRAW_POLYGON_B: begin
          if ((last_edge_q >= size_wide) && (first_wide < twice_size)) begin
            vertex_q      <= 6'(run_b_begin - size_wide);
            edges_left_q  <= run_b_end - run_b_begin;
            start_point_q <= 1'b1;
            run_uses_b_q  <= 1'b1;
            after_run_q   <= SEQ_DRAW_BRIDGE;
            seq_state_q   <= SEQ_RUN;
          end else begin
            seq_state_q <= SEQ_DRAW_BRIDGE;
          end
        end

        // Bridge edges 2s <= t <= 2s+3
        SEQ_DRAW_BRIDGE: begin
          if (last_edge_q >= twice_size) begin
            bridge_q      <= bridge_begin;
            bridge_end_q  <= bridge_last + 3'd1;
            start_point_q <= 1'b1;
            seq_state_q   <= SEQ_BRIDGE;
          end else begin
            seq_state_q <= SEQ_IDLE;
          end
        end

        SEQ_RUN: begin
          start_point_q <= 1'b0;
          if (!start_point_q) begin
            vertex_q     <= next_vertex;
            edges_left_q <= edges_left_q - 9'd1;
            if (edges_left_q == 9'd1) begin
              seq_state_q <= after_run_q;
            end
          end
        end

        SEQ_BRIDGE: begin
          start_point_q <= 1'b0;
          bridge_q      <= bridge_q + 3'd1;
          if (bridge_q == bridge_end_q) begin
            seq_state_q <= SEQ_IDLE;
          end
        end

        default: begin
          seq_state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Aperture table
  // --------------------------------------------------------------------------
  logic [31:0] table_rdata;

  sram_1p_256x32 u_aper_ram (
    .clk    (clk),
    .enable (issue_read | aperture_write),
    .write  (aperture_write),
    .addr   (aperture_write ? head_data[39:32] : read_addr),
    .wdata  (head_data[31:0]),
    .wmask  (32'hFFFF_FFFF),
    .rdata  (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage 1: table read or direct point
  // --------------------------------------------------------------------------
  logic                      fetch_marker_q;
  logic [1:0]                fetch_kind_q;
  logic                      fetch_start_q;
  logic                      fetch_uses_b_q;
  logic [1:0]                fetch_layer_q;
  logic [TOK_DATA_WIDTH-1:0] fetch_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else if (abort_clear) begin
      fetch_valid_q <= 1'b0;
    end else if (front_advance) begin
      fetch_valid_q <= issue_read | issue_direct | issue_marker;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_table_q  <= 1'b0;
      fetch_marker_q <= 1'b0;
      fetch_kind_q   <= EDGE_RECORD;
      fetch_start_q  <= 1'b0;
      fetch_uses_b_q <= 1'b0;
      fetch_layer_q  <= '0;
      fetch_data_q   <= '0;
    end else if (issue_read || issue_direct || issue_marker) begin
      fetch_table_q  <= issue_read;
      fetch_marker_q <= issue_marker;
      fetch_kind_q   <= issue_marker ? marker_kind : EDGE_RECORD;
      fetch_start_q  <= issue_read ? issue_start : (head_kind == TOK_CONTOUR_START);
      fetch_uses_b_q <= issue_uses_b;
      fetch_layer_q  <= layer_q;
      fetch_data_q   <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: vertex register
  // --------------------------------------------------------------------------
  logic                      vertex_marker_q;
  logic [1:0]                vertex_kind_q;
  logic                      vertex_start_q;
  logic                      vertex_uses_b_q;
  logic [1:0]                vertex_layer_q;
  logic [TOK_DATA_WIDTH-1:0] vertex_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_valid_q <= 1'b0;
    end else if (abort_clear) begin
      vertex_valid_q <= 1'b0;
    end else if (front_advance) begin
      vertex_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_table_q  <= 1'b0;
      vertex_marker_q <= 1'b0;
      vertex_kind_q   <= EDGE_RECORD;
      vertex_start_q  <= 1'b0;
      vertex_uses_b_q <= 1'b0;
      vertex_layer_q  <= '0;
      vertex_data_q   <= '0;
    end else if (front_advance && fetch_valid_q) begin
      vertex_table_q  <= fetch_table_q;
      vertex_marker_q <= fetch_marker_q;
      vertex_kind_q   <= fetch_kind_q;
      vertex_start_q  <= fetch_start_q;
      vertex_uses_b_q <= fetch_uses_b_q;
      vertex_layer_q  <= fetch_layer_q;
      vertex_data_q   <= fetch_table_q ? {16'd0, table_rdata} : fetch_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: vertex plus offset, modulo 2^24
  // --------------------------------------------------------------------------
  logic        point_valid_q;
  logic        point_marker_q;
  logic [1:0]  point_kind_q;
  logic        point_start_q;
  logic [1:0]  point_layer_q;
  logic [23:0] point_x_q;
  logic [23:0] point_y_q;
  logic [23:0] shape_x;
  logic [23:0] shape_y;

  assign shape_x = (vertex_uses_b_q ? offset_b_x_q : offset_a_x_q) +
                   {{8{vertex_data_q[15]}}, vertex_data_q[15:0]};
  assign shape_y = (vertex_uses_b_q ? offset_b_y_q : offset_a_y_q) +
                   {{8{vertex_data_q[31]}}, vertex_data_q[31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid_q <= 1'b0;
    end else if (abort_clear) begin
      point_valid_q <= 1'b0;
    end else if (front_advance) begin
      point_valid_q <= vertex_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_marker_q <= 1'b0;
      point_kind_q   <= EDGE_RECORD;
      point_start_q  <= 1'b0;
      point_layer_q  <= '0;
      point_x_q      <= '0;
      point_y_q      <= '0;
    end else if (front_advance && vertex_valid_q) begin
      point_marker_q <= vertex_marker_q;
      point_kind_q   <= vertex_kind_q;
      point_start_q  <= vertex_start_q;
      point_layer_q  <= vertex_layer_q;
      point_x_q      <= vertex_table_q ? shape_x : vertex_data_q[23:0];
      point_y_q      <= vertex_table_q ? shape_y : vertex_data_q[47:24];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: edge orientation against the previous point
  // --------------------------------------------------------------------------
  logic        pair_valid_q;
  logic        pair_marker_q;
  logic [1:0]  pair_kind_q;
  logic [1:0]  pair_layer_q;
  logic        pair_dir_q;
  logic [17:0] pair_top_x_q;
  logic [24:0] pair_top_sum_q;
  logic [20:0] pair_end_q;
  logic [24:0] pair_dx_q;
  logic [24:0] pair_dy_q;
  logic [23:0] previous_x_q;
  logic [23:0] previous_y_q;
  logic        point_edge;
  logic        descending;
  logic [24:0] previous_sum;
  logic [24:0] current_sum;

  assign point_edge   = point_valid_q & ~point_marker_q & ~point_start_q;
  assign descending   = $signed(previous_y_q) < $signed(point_y_q);
  assign previous_sum = {previous_y_q[23], previous_y_q} + 25'd7;
  assign current_sum  = {point_y_q[23], point_y_q} + 25'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else if (abort_clear) begin
      pair_valid_q <= 1'b0;
    end else if (front_advance) begin
      pair_valid_q <= point_valid_q & (point_marker_q | ~point_start_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_x_q <= '0;
      previous_y_q <= '0;
    end else if (front_advance && point_valid_q && !point_marker_q) begin
      previous_x_q <= point_x_q;
      previous_y_q <= point_y_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_marker_q     <= 1'b0;
      pair_kind_q       <= EDGE_RECORD;
      pair_layer_q      <= '0;
      pair_dir_q        <= 1'b0;
      pair_top_x_q      <= '0;
      pair_top_sum_q    <= '0;
      pair_end_q        <= '0;
      pair_dx_q         <= '0;
      pair_dy_q         <= '0;
    end else if (front_advance && point_valid_q) begin
      pair_marker_q <= point_marker_q;
      pair_kind_q   <= point_kind_q;
      pair_layer_q  <= point_layer_q;
      if (point_marker_q) begin
        pair_top_x_q <= point_x_q[17:0];
      end else if (point_edge) begin
        pair_dir_q        <= descending;
        pair_top_x_q      <= descending ? previous_x_q[17:0] : point_x_q[17:0];
        pair_top_sum_q    <= descending ? previous_sum : current_sum;
        pair_end_q        <= descending ? current_sum[24:4] : previous_sum[24:4];
        pair_dx_q         <= {point_x_q[23], point_x_q} - {previous_x_q[23], previous_x_q};
        pair_dy_q         <= {point_y_q[23], point_y_q} - {previous_y_q[23], previous_y_q};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: first line, line count and magnitudes
  // --------------------------------------------------------------------------
  logic        span_valid_q;
  logic        span_marker_q;
  logic [1:0]  span_kind_q;
  logic [1:0]  span_layer_q;
  logic        span_dir_q;
  logic [17:0] span_top_x_q;
  logic [20:0] span_first_q;
  logic [20:0] span_lines_less_q;
  logic [3:0]  span_fraction_q;
  logic [23:0] span_abs_dx_q;
  logic [23:0] span_abs_dy_q;
  logic        span_negative_q;
  logic [20:0] pair_first;
  logic [23:0] pair_abs_dx;
  logic [23:0] pair_abs_dy;

  // Both differences lie within +-(2^24 - 1), so magnitudes fit 24 bits.
  assign pair_first  = pair_top_sum_q[24:4];
  assign pair_abs_dx = 24'(pair_dx_q[24] ? -pair_dx_q : pair_dx_q);
  assign pair_abs_dy = 24'(pair_dy_q[24] ? -pair_dy_q : pair_dy_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid_q <= 1'b0;
    end else if (abort_clear) begin
      span_valid_q <= 1'b0;
    end else if (front_advance) begin
      span_valid_q <= pair_valid_q;
    end
  end

  // lines - 1 = end + ~first, one adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_marker_q     <= 1'b0;
      span_kind_q       <= EDGE_RECORD;
      span_layer_q      <= '0;
      span_dir_q        <= 1'b0;
      span_top_x_q      <= '0;
      span_first_q      <= '0;
      span_lines_less_q <= '0;
      span_fraction_q   <= '0;
      span_abs_dx_q     <= '0;
      span_abs_dy_q     <= '0;
      span_negative_q   <= 1'b0;
    end else if (front_advance && pair_valid_q) begin
      span_marker_q     <= pair_marker_q;
      span_kind_q       <= pair_kind_q;
      span_layer_q      <= pair_layer_q;
      span_dir_q        <= pair_dir_q;
      span_top_x_q      <= pair_top_x_q;
      span_first_q      <= pair_first;
      span_lines_less_q <= pair_end_q + ~pair_first;
      span_fraction_q   <= ~pair_top_sum_q[3:0];
      span_abs_dx_q     <= pair_abs_dx;
      span_abs_dy_q     <= pair_abs_dy;
      span_negative_q   <= pair_dir_q ? pair_dx_q[24] : ~pair_dx_q[24];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: band filter
  // --------------------------------------------------------------------------
  logic [17:0] band_q;
  logic        band_open_q;
  logic [1:0]  filter_kind_q;
  logic [1:0]  filter_layer_q;
  logic        filter_dir_q;
  logic [17:0] filter_top_x_q;
  logic [2:0]  filter_line_q;
  logic [8:0]  filter_lines_less_q;
  logic [3:0]  filter_fraction_q;
  logic [23:0] filter_abs_dx_q;
  logic [23:0] filter_abs_dy_q;
  logic        filter_negative_q;
  logic        span_in_band;
  logic        span_move;

  assign span_move    = front_advance & span_valid_q;
  assign span_in_band = band_open_q & ~span_lines_less_q[20] & (span_first_q[20:3] == band_q);

  // The band number moves with the markers, in stream order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q      <= '1;
      band_open_q <= 1'b0;
    end else if (abort_clear) begin
      band_q      <= '1;
      band_open_q <= 1'b0;
    end else if (span_move && span_marker_q) begin
      case (span_kind_q)
        EDGE_FRAME: begin
          band_q      <= '1;
          band_open_q <= 1'b0;
        end
        EDGE_BAND: begin
          band_q      <= band_q + 18'd1;
          band_open_q <= 1'b1;
        end
        default: begin
          band_open_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid_q <= 1'b0;
      filter_send_q  <= 1'b0;
    end else if (abort_clear) begin
      filter_valid_q <= 1'b0;
      filter_send_q  <= 1'b0;
    end else if (front_advance) begin
      filter_valid_q <= span_valid_q;
      filter_send_q  <= span_valid_q & (span_marker_q | span_in_band);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_kind_q       <= EDGE_RECORD;
      filter_layer_q      <= '0;
      filter_dir_q        <= 1'b0;
      filter_top_x_q      <= '0;
      filter_line_q       <= '0;
      filter_lines_less_q <= '0;
      filter_fraction_q   <= '0;
      filter_abs_dx_q     <= '0;
      filter_abs_dy_q     <= '0;
      filter_negative_q   <= 1'b0;
    end else if (span_move) begin
      filter_kind_q       <= span_kind_q;
      filter_layer_q      <= span_layer_q;
      filter_dir_q        <= span_dir_q;
      filter_top_x_q      <= span_top_x_q;
      filter_line_q       <= span_first_q[2:0];
      filter_lines_less_q <= (span_lines_less_q[19:9] != 11'd0) ? 9'd511 : span_lines_less_q[8:0];
      filter_fraction_q   <= span_fraction_q;
      filter_abs_dx_q     <= span_abs_dx_q;
      filter_abs_dy_q     <= span_abs_dy_q;
      filter_negative_q   <= span_negative_q;
    end
  end

  // --------------------------------------------------------------------------
  // Slope division
  // --------------------------------------------------------------------------
  localparam int SIDE_WIDTH = 40;

  logic                  divider_out_valid;
  logic [23:0]           divider_quotient;
  logic [SIDE_WIDTH-1:0] divider_side;
  logic                  divider_occupied;
  logic                  divider_active;

  slope_divider #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_slope_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .abort_clear  (abort_clear),
    .in_valid     (filter_valid_q & filter_send_q),
    .in_dividend  (filter_abs_dx_q),
    .in_divisor   (filter_abs_dy_q),
    .in_side      ({filter_kind_q, filter_layer_q, filter_dir_q, filter_line_q,
                    filter_lines_less_q, filter_fraction_q, filter_negative_q, filter_top_x_q}),
    .in_ready     (divider_in_ready),
    .out_valid    (divider_out_valid),
    .out_quotient (divider_quotient),
    .out_side     (divider_side),
    .out_ready    (post_advance),
    .occupied     (divider_occupied),
    .active       (divider_active)
  );

  // --------------------------------------------------------------------------
  // Stage 7: signed slope
  // --------------------------------------------------------------------------
  logic        slope_valid_q;
  logic [1:0]  slope_kind_q;
  logic [1:0]  slope_layer_q;
  logic        slope_dir_q;
  logic [2:0]  slope_line_q;
  logic [8:0]  slope_lines_less_q;
  logic [3:0]  slope_fraction_q;
  logic [17:0] slope_top_x_q;
  logic [24:0] slope_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid_q <= 1'b0;
    end else if (abort_clear) begin
      slope_valid_q <= 1'b0;
    end else if (post_advance) begin
      slope_valid_q <= divider_out_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_kind_q       <= EDGE_RECORD;
      slope_layer_q      <= '0;
      slope_dir_q        <= 1'b0;
      slope_line_q       <= '0;
      slope_lines_less_q <= '0;
      slope_fraction_q   <= '0;
      slope_top_x_q      <= '0;
      slope_q            <= '0;
    end else if (post_advance && divider_out_valid) begin
      {slope_kind_q, slope_layer_q, slope_dir_q, slope_line_q, slope_lines_less_q,
       slope_fraction_q} <= divider_side[39:19];
      slope_top_x_q      <= divider_side[17:0];
      slope_q            <= divider_side[18] ? -{1'b0, divider_quotient} : {1'b0, divider_quotient};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: slope times fraction
  // --------------------------------------------------------------------------
  logic        product_valid_q;
  logic [1:0]  product_kind_q;
  logic [1:0]  product_layer_q;
  logic        product_dir_q;
  logic [2:0]  product_line_q;
  logic [8:0]  product_lines_less_q;
  logic [17:0] product_top_x_q;
  logic [24:0] product_slope_q;
  logic [24:0] product_q;
  logic [24:0] slope_product;

  // |slope * f| < 15 * 2^24, so the product shifted by four fits 25 bits.
  assign slope_product = 25'(($signed({{4{slope_q[24]}}, slope_q}) *
                               $signed({25'd0, slope_fraction_q})) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else if (abort_clear) begin
      product_valid_q <= 1'b0;
    end else if (post_advance) begin
      product_valid_q <= slope_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_kind_q       <= EDGE_RECORD;
      product_layer_q      <= '0;
      product_dir_q        <= 1'b0;
      product_line_q       <= '0;
      product_lines_less_q <= '0;
      product_top_x_q      <= '0;
      product_slope_q      <= '0;
      product_q            <= '0;
    end else if (post_advance && slope_valid_q) begin
      product_kind_q       <= slope_kind_q;
      product_layer_q      <= slope_layer_q;
      product_dir_q        <= slope_dir_q;
      product_line_q       <= slope_line_q;
      product_lines_less_q <= slope_lines_less_q;
      product_top_x_q      <= slope_top_x_q;
      product_slope_q      <= slope_q;
      product_q            <= slope_product;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: bucket x
  // --------------------------------------------------------------------------
  // xs12 + 128 = {xt, 0x80} + (slope * f >>> 4); only bits [25:8] are kept.
  logic        start_valid_q;
  logic [1:0]  start_kind_q;
  logic [1:0]  start_layer_q;
  logic        start_dir_q;
  logic [2:0]  start_line_q;
  logic [8:0]  start_lines_less_q;
  logic [24:0] start_slope_q;
  logic [17:0] start_x_q;
  logic [3:0]  start_payload_q;
  logic [17:0] rounded_x;

  assign rounded_x = 18'(({product_top_x_q, 8'h80} + {product_q[24], product_q}) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else if (abort_clear) begin
      start_valid_q <= 1'b0;
    end else if (post_advance) begin
      start_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_kind_q       <= EDGE_RECORD;
      start_layer_q      <= '0;
      start_dir_q        <= 1'b0;
      start_line_q       <= '0;
      start_lines_less_q <= '0;
      start_slope_q      <= '0;
      start_x_q          <= '0;
      start_payload_q    <= '0;
    end else if (post_advance && product_valid_q) begin
      start_kind_q       <= product_kind_q;
      start_layer_q      <= product_layer_q;
      start_dir_q        <= product_dir_q;
      start_line_q       <= product_line_q;
      start_lines_less_q <= product_lines_less_q;
      start_slope_q      <= product_slope_q;
      start_x_q          <= rounded_x;
      start_payload_q    <= product_top_x_q[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: bin and record
  // --------------------------------------------------------------------------
  logic [4:0] key_top;
  logic [2:0] start_bin;

  // bin = clamp(key >> 10, 0, 7) with key = (x + 7) >>> 4 in 1/16 pixel
  assign key_top   = 5'(({start_x_q[17], start_x_q} + 19'd7) >> 14);
  assign start_bin = key_top[4] ? 3'd0 : (key_top[3] ? 3'd7 : key_top[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abort_clear) begin
      out_valid <= 1'b0;
    end else if (post_advance) begin
      out_valid <= start_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= EDGE_RECORD;
      out_data <= '0;
    end else if (post_advance && start_valid_q) begin
      out_kind <= start_kind_q;
      if (start_kind_q == EDGE_RECORD) begin
        out_data <= {start_bin, start_line_q, start_layer_q, start_dir_q, start_lines_less_q,
                     start_slope_q, start_x_q};
      end else begin
        out_data <= {{(EDGE_DATA_WIDTH - 4){1'b0}}, start_payload_q};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic front_occupied;
  logic post_occupied;

  assign front_occupied = head_valid | (seq_state_q != SEQ_IDLE) | fetch_valid_q | vertex_valid_q |
                          point_valid_q | pair_valid_q | span_valid_q | filter_valid_q;
  assign post_occupied  = slope_valid_q | product_valid_q | start_valid_q | out_valid;
  assign busy_out       = busy_in | front_occupied | divider_occupied | post_occupied;
  assign clock_request  = (in_valid & in_ready) | (front_occupied & front_advance) |
                          divider_active | (post_occupied & post_advance);

endmodule
