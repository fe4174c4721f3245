// ----------------------------------------------------------------------------
// xform.sv : pipelined 2x2 matrix and offset transform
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

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  // Vertices are sign-extended to the point layout before the buffer, so the
  // multipliers start from registers with no operand multiplexer.
  logic                      in_vertex;
  logic [TOK_DATA_WIDTH-1:0] in_operands;
  logic                      head_valid;
  logic [3:0]                head_kind;
  logic [7:0]                head_addr;
  logic [TOK_DATA_WIDTH-1:0] head_data;
  logic                      head_pop;

  assign in_vertex   = (in_kind == TOK_APER_VERTEX);
  assign in_operands = in_vertex ? {{8{in_data[31]}}, in_data[31:16], {8{in_data[15]}}, in_data[15:0]}
                                 : in_data;

  skid_buffer #(
    .WIDTH (4 + 8 + TOK_DATA_WIDTH)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort_clear (abort_clear),
    .in_valid    (in_valid),
    .in_data     ({in_kind, in_data[39:32], in_operands}),
    .in_ready    (in_ready),
    .out_valid   (head_valid),
    .out_data    ({head_kind, head_addr, head_data}),
    .out_ready   (head_pop)
  );

  // --------------------------------------------------------------------------
  // Active settings
  // --------------------------------------------------------------------------
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [17:0] c_q;
  logic signed [17:0] d_q;
  logic [23:0]        tx_q;
  logic [23:0]        ty_q;
  logic               advance;
  logic               multiply_valid_q;
  logic               take_settings;

  // FRAME waits while a token sits between the multipliers and the offset
  // adder, because that token must still see the old offset.
  assign advance        = ~out_valid | out_ready;
  assign head_pop       = advance & head_valid & ~((head_kind == TOK_FRAME) & multiply_valid_q);
  assign take_settings  = head_pop & (head_kind == TOK_FRAME);
  assign settings_taken = take_settings;

  // Settings keep their values through abort_clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q  <= 18'sh10000;
      b_q  <= '0;
      c_q  <= '0;
      d_q  <= 18'sh10000;
      tx_q <= '0;
      ty_q <= '0;
    end else if (take_settings) begin
      a_q  <= set_a;
      b_q  <= set_b;
      c_q  <= set_c;
      d_q  <= set_d;
      tx_q <= set_tx;
      ty_q <= set_ty;
    end
  end

  // --------------------------------------------------------------------------
  // Operand chunks
  // --------------------------------------------------------------------------
  // Each 24-bit operand is cut into two unsigned low bytes and a signed top
  // byte so that every partial product is an 18x8 multiply.
  logic                    head_vertex;
  logic [23:0]             operand_x;
  logic [23:0]             operand_y;
  logic [2:0][8:0]         x_chunk;
  logic [2:0][8:0]         y_chunk;
  logic [TOK_DATA_WIDTH-1:0] carried_data;

  assign head_vertex  = (head_kind == TOK_APER_VERTEX);
  assign operand_x    = head_data[23:0];
  assign operand_y    = head_data[47:24];
  assign carried_data = head_vertex ? {8'd0, head_addr, 32'd0} : head_data;

  assign x_chunk[0] = {1'b0, operand_x[7:0]};
  assign x_chunk[1] = {1'b0, operand_x[15:8]};
  assign x_chunk[2] = {operand_x[23], operand_x[23:16]};
  assign y_chunk[0] = {1'b0, operand_y[7:0]};
  assign y_chunk[1] = {1'b0, operand_y[15:8]};
  assign y_chunk[2] = {operand_y[23], operand_y[23:16]};

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------
  function automatic logic signed [25:0] partial(input logic signed [17:0] factor,
                                                 input logic signed [8:0]  chunk);
    return factor * chunk;
  endfunction

  logic [2:0][25:0]          ax_part_q;
  logic [2:0][25:0]          by_part_q;
  logic [2:0][25:0]          cx_part_q;
  logic [2:0][25:0]          dy_part_q;
  logic [3:0]                multiply_kind_q;
  logic [TOK_DATA_WIDTH-1:0] multiply_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
    end else if (abort_clear) begin
      multiply_valid_q <= 1'b0;
    end else if (advance) begin
      multiply_valid_q <= head_pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_kind_q <= TOK_FRAME;
      multiply_data_q <= '0;
      ax_part_q       <= '0;
      by_part_q       <= '0;
      cx_part_q       <= '0;
      dy_part_q       <= '0;
    end else if (head_pop) begin
      multiply_kind_q <= head_kind;
      multiply_data_q <= take_settings ? {{(TOK_DATA_WIDTH - 4){1'b0}}, set_polarity} : carried_data;
      for (int i = 0; i < 3; i++) begin
        ax_part_q[i] <= partial(a_q, $signed(x_chunk[i]));
        by_part_q[i] <= partial(b_q, $signed(y_chunk[i]));
        cx_part_q[i] <= partial(c_q, $signed(x_chunk[i]));
        dy_part_q[i] <= partial(d_q, $signed(y_chunk[i]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: products, kept modulo 2^40
  // --------------------------------------------------------------------------
  logic                      product_valid_q;
  logic [3:0]                product_kind_q;
  logic [TOK_DATA_WIDTH-1:0] product_data_q;
  logic [39:0]               ax_q;
  logic [39:0]               by_q;
  logic [39:0]               cx_q;
  logic [39:0]               dy_q;

  function automatic logic [39:0] extend(input logic [25:0] part);
    return {{14{part[25]}}, part};
  endfunction

  function automatic logic [39:0] combine(input logic [2:0][25:0] part);
    return (extend(part[2]) << 16) + (extend(part[1]) << 8) + extend(part[0]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else if (abort_clear) begin
      product_valid_q <= 1'b0;
    end else if (advance) begin
      product_valid_q <= multiply_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_kind_q <= TOK_FRAME;
      product_data_q <= '0;
      ax_q           <= '0;
      by_q           <= '0;
      cx_q           <= '0;
      dy_q           <= '0;
    end else if (advance && multiply_valid_q) begin
      product_kind_q <= multiply_kind_q;
      product_data_q <= multiply_data_q;
      ax_q           <= combine(ax_part_q);
      by_q           <= combine(by_part_q);
      cx_q           <= combine(cx_part_q);
      dy_q           <= combine(dy_part_q);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: rounding and offset
  // --------------------------------------------------------------------------
  // The offset enters at bit 16 and the rounding constant at bit 15 of one
  // three-input sum, which equals rounding first and adding the offset after.
  logic        product_point;
  logic        product_vertex;
  logic [39:0] x_addend;
  logic [39:0] y_addend;
  logic [23:0] x_scaled;
  logic [23:0] y_scaled;

  assign product_vertex = (product_kind_q == TOK_APER_VERTEX);
  assign product_point  = (product_kind_q == TOK_CONTOUR_START) |
                          (product_kind_q == TOK_CONTOUR_NEXT)  |
                          (product_kind_q == TOK_FLASH_POINT)   |
                          (product_kind_q == TOK_DRAW_A)        |
                          (product_kind_q == TOK_DRAW_B);
  assign x_addend       = product_point ? {tx_q, 16'h8000} : 40'h8000;
  assign y_addend       = product_point ? {ty_q, 16'h8000} : 40'h8000;
  assign x_scaled       = 24'((ax_q + by_q + x_addend) >> 16);
  assign y_scaled       = 24'((cx_q + dy_q + y_addend) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abort_clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= product_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= TOK_FRAME;
      out_data <= '0;
    end else if (advance && product_valid_q) begin
      out_kind <= product_kind_q;
      if (product_point) begin
        out_data <= {y_scaled, x_scaled};
      end else if (product_vertex) begin
        out_data <= {product_data_q[47:32], y_scaled[15:0], x_scaled[15:0]};
      end else begin
        out_data <= product_data_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic occupied;

  assign occupied      = head_valid | multiply_valid_q | product_valid_q | out_valid;
  assign busy_out      = busy_in | occupied;
  assign clock_request = (in_valid & in_ready) | (occupied & advance);

endmodule
