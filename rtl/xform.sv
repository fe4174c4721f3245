// ----------------------------------------------------------------------------
// xform.sv : 2x2 matrix and offset transform on two multipliers
// ----------------------------------------------------------------------------
module xform
  import geometry_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      abort_clear,

  input  logic [17:0]               set_a,
  input  logic [17:0]               set_b,
  input  logic [17:0]               set_c,
  input  logic [17:0]               set_d,
  input  logic [23:0]               set_tx,
  input  logic [23:0]               set_ty,
  input  logic [3:0]                set_polarity,
  output logic                      settings_taken,

  input  logic                      in_valid,
  input  logic [3:0]                in_kind,
  input  logic [TOK_DATA_WIDTH-1:0] in_data,
  output logic                      in_ready,

  output logic                      out_valid,
  output logic [3:0]                out_kind,
  output logic [TOK_DATA_WIDTH-1:0] out_data,
  input  logic                      out_ready,

  input  logic                      busy_in,
  output logic                      busy_out,
  output logic                      clock_request
);

  function automatic logic is_point(input logic [3:0] kind);
    return (kind == TOK_CONTOUR_START) | (kind == TOK_CONTOUR_NEXT) |
           (kind == TOK_FLASH_POINT)   | (kind == TOK_DRAW_A)       |
           (kind == TOK_DRAW_B);
  endfunction

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  // Two entries with a registered ready. Vertices are sign-extended to the
  // point layout on entry, and the head moves y into the x field when the
  // first beat issues, so the multipliers always read head_data_q[23:0].
  logic                      in_vertex;
  logic [TOK_DATA_WIDTH-1:0] entry_data;
  logic                      push;
  logic                      head_pop;
  logic                      head_shift;
  logic                      head_valid_q;
  logic                      spare_valid_q;
  logic [3:0]                head_kind_q;
  logic [7:0]                head_addr_q;
  logic [TOK_DATA_WIDTH-1:0] head_data_q;
  logic [3:0]                spare_kind_q;
  logic [7:0]                spare_addr_q;
  logic [TOK_DATA_WIDTH-1:0] spare_data_q;

  assign in_vertex  = (in_kind == TOK_APER_VERTEX);
  assign entry_data = in_vertex ? {{8{in_data[31]}}, in_data[31:16], {8{in_data[15]}}, in_data[15:0]}
                                : in_data;
  assign in_ready   = ~spare_valid_q;
  assign push       = in_valid & ~spare_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (abort_clear) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (head_pop) begin
      head_valid_q  <= spare_valid_q | push;
      spare_valid_q <= spare_valid_q & push;
    end else if (push) begin
      head_valid_q  <= 1'b1;
      spare_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_kind_q <= TOK_FRAME;
      head_addr_q <= '0;
      head_data_q <= '0;
    end else if (head_pop) begin
      head_kind_q <= spare_valid_q ? spare_kind_q : in_kind;
      head_addr_q <= spare_valid_q ? spare_addr_q : in_data[39:32];
      head_data_q <= spare_valid_q ? spare_data_q : entry_data;
    end else if (push && !head_valid_q) begin
      head_kind_q <= in_kind;
      head_addr_q <= in_data[39:32];
      head_data_q <= entry_data;
    end else if (head_shift) begin
      head_data_q[23:0] <= head_data_q[47:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_kind_q <= TOK_FRAME;
      spare_addr_q <= '0;
      spare_data_q <= '0;
    end else if (push && ((head_valid_q && !head_pop) || (spare_valid_q && head_pop))) begin
      spare_kind_q <= in_kind;
      spare_addr_q <= in_data[39:32];
      spare_data_q <= entry_data;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  // A point or vertex issues as two beats, x with a and c first and y with
  // b and d second. Every other token is one beat.
  logic head_point;
  logic head_vertex;
  logic head_first;
  logic advance;
  logic issue;
  logic take_settings;
  logic second_q;

  assign head_point     = is_point(head_kind_q);
  assign head_vertex    = (head_kind_q == TOK_APER_VERTEX);
  assign head_first     = (head_point | head_vertex) & ~second_q;
  assign advance        = ~out_valid | out_ready;
  assign issue          = advance & head_valid_q;
  assign head_pop       = issue & ~head_first;
  assign head_shift     = issue & head_first;
  assign take_settings  = issue & (head_kind_q == TOK_FRAME);
  assign settings_taken = take_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else if (abort_clear) begin
      second_q <= 1'b0;
    end else if (issue) begin
      second_q <= head_first;
    end
  end

  // --------------------------------------------------------------------------
  // Active settings
  // --------------------------------------------------------------------------
  // Between tokens x_factor_q holds a and x_other_q holds b (y_factor_q c,
  // y_other_q d). Every beat of a point or vertex swaps each pair, so the
  // multipliers read a register with no select. An abort after a first beat
  // swaps once more to restore the order. Settings otherwise keep their
  // values through abort_clear.
  logic signed [17:0] x_factor_q;
  logic signed [17:0] x_other_q;
  logic signed [17:0] y_factor_q;
  logic signed [17:0] y_other_q;
  logic [23:0]        tx_q;
  logic [23:0]        ty_q;
  logic               swap;

  assign swap = abort_clear ? second_q : (issue & (head_first | second_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_factor_q <= 18'sh10000;
      x_other_q  <= '0;
      y_factor_q <= '0;
      y_other_q  <= 18'sh10000;
      tx_q       <= '0;
      ty_q       <= '0;
    end else if (take_settings) begin
      x_factor_q <= set_a;
      x_other_q  <= set_b;
      y_factor_q <= set_c;
      y_other_q  <= set_d;
      tx_q       <= set_tx;
      ty_q       <= set_ty;
    end else if (swap) begin
      x_factor_q <= x_other_q;
      x_other_q  <= x_factor_q;
      y_factor_q <= y_other_q;
      y_other_q  <= y_factor_q;
    end
  end

  // --------------------------------------------------------------------------
  // Operand chunks
  // --------------------------------------------------------------------------
  // The 24-bit operand is cut into two unsigned low bytes and a signed top
  // byte, so every partial product is an 18x8 multiply.
  logic [2:0][8:0]           chunk;
  logic [TOK_DATA_WIDTH-1:0] carried_data;

  assign chunk[0] = {1'b0, head_data_q[7:0]};
  assign chunk[1] = {1'b0, head_data_q[15:8]};
  assign chunk[2] = {head_data_q[23], head_data_q[23:16]};

  always_comb begin
    if (take_settings) begin
      carried_data = {{(TOK_DATA_WIDTH - 4){1'b0}}, set_polarity};
    end else if (head_vertex) begin
      carried_data = {8'd0, head_addr_q, 32'd0};
    end else begin
      carried_data = head_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------
  function automatic logic signed [25:0] partial(input logic signed [17:0] factor,
                                                 input logic signed [8:0]  part);
    return factor * part;
  endfunction

  logic                      beat_valid_q;
  logic                      beat_first_q;
  logic                      beat_point_q;
  logic                      beat_vertex_q;
  logic [3:0]                beat_kind_q;
  logic [TOK_DATA_WIDTH-1:0] beat_data_q;
  logic [2:0][25:0]          x_part_q;
  logic [2:0][25:0]          y_part_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (abort_clear) begin
      beat_valid_q <= 1'b0;
    end else if (advance) begin
      beat_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first_q  <= 1'b0;
      beat_point_q  <= 1'b0;
      beat_vertex_q <= 1'b0;
      beat_kind_q   <= TOK_FRAME;
      beat_data_q   <= '0;
      x_part_q      <= '0;
      y_part_q      <= '0;
    end else if (issue) begin
      beat_first_q  <= head_first;
      beat_point_q  <= head_point;
      beat_vertex_q <= head_vertex;
      beat_kind_q   <= head_kind_q;
      beat_data_q   <= carried_data;
      for (int i = 0; i < 3; i++) begin
        x_part_q[i] <= partial(x_factor_q, $signed(chunk[i]));
        y_part_q[i] <= partial(y_factor_q, $signed(chunk[i]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: accumulation
  // --------------------------------------------------------------------------
  // Sums are kept modulo 2^40. The accumulators are preset when a first beat
  // issues, with the offset at bit 16 and the rounding constant at bit 15,
  // so both beats add their product to the accumulator with no select.
  logic [39:0] x_sum;
  logic [39:0] y_sum;
  logic [39:0] x_accumulator_q;
  logic [39:0] y_accumulator_q;

  function automatic logic [39:0] extend(input logic [25:0] part);
    return {{14{part[25]}}, part};
  endfunction

  function automatic logic [39:0] combine(input logic [2:0][25:0] part);
    return (extend(part[2]) << 16) + (extend(part[1]) << 8) + extend(part[0]);
  endfunction

  assign x_sum = combine(x_part_q) + x_accumulator_q;
  assign y_sum = combine(y_part_q) + y_accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_accumulator_q <= '0;
      y_accumulator_q <= '0;
    end else if (head_shift) begin
      x_accumulator_q <= head_point ? {tx_q, 16'h8000} : 40'h8000;
      y_accumulator_q <= head_point ? {ty_q, 16'h8000} : 40'h8000;
    end else if (advance && beat_valid_q && beat_first_q) begin
      x_accumulator_q <= x_sum;
      y_accumulator_q <= y_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abort_clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= beat_valid_q & ~beat_first_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= TOK_FRAME;
      out_data <= '0;
    end else if (advance && beat_valid_q && !beat_first_q) begin
      out_kind <= beat_kind_q;
      if (beat_point_q) begin
        out_data <= {y_sum[39:16], x_sum[39:16]};
      end else if (beat_vertex_q) begin
        out_data <= {beat_data_q[47:32], y_sum[31:16], x_sum[31:16]};
      end else begin
        out_data <= beat_data_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic occupied;

  assign occupied      = head_valid_q | beat_valid_q | out_valid;
  assign busy_out      = busy_in | occupied;
  assign clock_request = (in_valid & in_ready) | (occupied & advance);

endmodule
