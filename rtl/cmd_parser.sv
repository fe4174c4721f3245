// ----------------------------------------------------------------------------
// cmd_parser.sv : decodes FIFO entries into geometry tokens
// ----------------------------------------------------------------------------
module cmd_parser
  import geometry_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      abort_clear,

  input  logic                      entry_valid,
  input  logic [31:0]               entry_data,
  output logic                      entry_ready,

  output logic                      tok_valid,
  output logic [3:0]                tok_kind,
  output logic [TOK_DATA_WIDTH-1:0] tok_data,
  input  logic                      tok_ready,

  output logic                      in_frame,
  output logic                      busy_out,
  output logic                      clock_request
);

  // --------------------------------------------------------------------------
  // Opcodes and parser states
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_FRAME    = 4'h1;
  localparam logic [3:0] OP_BAND     = 4'h2;
  localparam logic [3:0] OP_EOF      = 4'h3;
  localparam logic [3:0] OP_APERTURE = 4'h4;
  localparam logic [3:0] OP_CONTOUR  = 4'h5;
  localparam logic [3:0] OP_FLASH    = 4'h6;
  localparam logic [3:0] OP_DRAW     = 4'h7;

  typedef enum logic [2:0] {
    ST_OPCODE,
    ST_VERTEX,
    ST_DRAW_SECOND,
    ST_POINT_X,
    ST_POINT_Y
  } state_t;

  typedef enum logic [1:0] {
    PRIM_CONTOUR,
    PRIM_FLASH,
    PRIM_DRAW
  } primitive_t;

  state_t                    state_q;
  primitive_t                primitive_q;
  logic                      in_frame_q;
  logic                      band_open_q;
  logic                      discard_q;
  logic                      first_point_q;
  logic [10:0]               points_left_q;
  logic [7:0]                vertices_left_q;
  logic [7:0]                vertex_addr_q;
  logic [23:0]               point_x_q;
  logic [27:0]               draw_fields_q;

  logic                      take;
  logic [3:0]                opcode;
  logic                      emit;
  logic [3:0]                emit_kind;
  logic [TOK_DATA_WIDTH-1:0] emit_data;
  logic [3:0]                point_kind;
  logic                      shape_usable;

  assign entry_ready = ~tok_valid | tok_ready;
  assign take        = entry_valid & entry_ready;
  assign opcode      = entry_data[31:28];

  // Flashes and draws of apertures with fewer than three vertices make no edges.
  assign shape_usable = band_open_q & (entry_data[17:12] >= 6'd3);

  // --------------------------------------------------------------------------
  // Point role
  // --------------------------------------------------------------------------
  always_comb begin
    case (primitive_q)
      PRIM_CONTOUR: point_kind = first_point_q ? TOK_CONTOUR_START : TOK_CONTOUR_NEXT;
      PRIM_FLASH:   point_kind = TOK_FLASH_POINT;
      default:      point_kind = first_point_q ? TOK_DRAW_A : TOK_DRAW_B;
    endcase
  end

  // --------------------------------------------------------------------------
  // Token for the entry being taken
  // --------------------------------------------------------------------------
  always_comb begin
    emit      = 1'b0;
    emit_kind = TOK_FRAME;
    emit_data = '0;
    case (state_q)
      ST_OPCODE: begin
        case (opcode)
          OP_FRAME: begin
            emit      = 1'b1;
            emit_kind = TOK_FRAME;
          end
          OP_BAND: begin
            emit      = in_frame_q;
            emit_kind = TOK_BAND;
          end
          OP_EOF: begin
            emit      = in_frame_q;
            emit_kind = TOK_EOF;
          end
          OP_CONTOUR: begin
            emit           = band_open_q;
            emit_kind      = TOK_CONTOUR;
            emit_data[1:0] = entry_data[27:26];
          end
          OP_FLASH: begin
            emit             = shape_usable;
            emit_kind        = TOK_FLASH;
            emit_data[1:0]   = entry_data[27:26];
            emit_data[9:2]   = entry_data[25:18];
            emit_data[15:10] = entry_data[17:12];
            emit_data[21:16] = entry_data[11:6];
            emit_data[27:22] = entry_data[5:0];
          end
          default: begin
            emit = 1'b0;
          end
        endcase
      end
      ST_VERTEX: begin
        emit            = 1'b1;
        emit_kind       = TOK_APER_VERTEX;
        emit_data[31:0] = entry_data;
        emit_data[39:32] = vertex_addr_q;
      end
      ST_DRAW_SECOND: begin
        emit              = ~discard_q;
        emit_kind         = TOK_DRAW;
        emit_data[27:0]   = draw_fields_q;
        emit_data[35:28]  = entry_data[15:8];
        emit_data[43:36]  = entry_data[7:0];
      end
      ST_POINT_Y: begin
        emit              = ~discard_q;
        emit_kind         = point_kind;
        emit_data[23:0]   = point_x_q;
        emit_data[47:24]  = entry_data[23:0];
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Output token register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_kind  <= TOK_FRAME;
      tok_data  <= '0;
    end else if (abort_clear) begin
      tok_valid <= 1'b0;
    end else if (entry_ready) begin
      tok_valid <= take & emit;
      if (take && emit) begin
        tok_kind <= emit_kind;
        tok_data <= emit_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= ST_OPCODE;
      primitive_q     <= PRIM_CONTOUR;
      in_frame_q      <= 1'b0;
      band_open_q     <= 1'b0;
      discard_q       <= 1'b0;
      first_point_q   <= 1'b0;
      points_left_q   <= '0;
      vertices_left_q <= '0;
      vertex_addr_q   <= '0;
      point_x_q       <= '0;
      draw_fields_q   <= '0;
    end else if (abort_clear) begin
      state_q     <= ST_OPCODE;
      in_frame_q  <= 1'b0;
      band_open_q <= 1'b0;
    end else if (take) begin
      case (state_q)
        ST_OPCODE: begin
          case (opcode)
            OP_FRAME: begin
              in_frame_q  <= 1'b1;
              band_open_q <= 1'b0;
            end
            OP_BAND: begin
              band_open_q <= in_frame_q;
            end
            OP_EOF: begin
              in_frame_q  <= 1'b0;
              band_open_q <= 1'b0;
            end
            OP_APERTURE: begin
              vertices_left_q <= entry_data[15:8];
              vertex_addr_q   <= entry_data[7:0];
              if (entry_data[15:8] != 8'd0) begin
                state_q <= ST_VERTEX;
              end
            end
            OP_CONTOUR: begin
              primitive_q   <= PRIM_CONTOUR;
              discard_q     <= ~band_open_q;
              first_point_q <= 1'b1;
              points_left_q <= {1'b0, entry_data[9:0]} + 11'd1;
              state_q       <= ST_POINT_X;
            end
            OP_FLASH: begin
              primitive_q   <= PRIM_FLASH;
              discard_q     <= ~shape_usable;
              first_point_q <= 1'b1;
              points_left_q <= 11'd1;
              state_q       <= ST_POINT_X;
            end
            OP_DRAW: begin
              primitive_q   <= PRIM_DRAW;
              discard_q     <= ~shape_usable;
              draw_fields_q <= {entry_data[5:0], entry_data[11:6], entry_data[17:12],
                                entry_data[25:18], entry_data[27:26]};
              state_q       <= ST_DRAW_SECOND;
            end
            default: begin
              state_q <= ST_OPCODE;
            end
          endcase
        end

        ST_VERTEX: begin
          vertex_addr_q   <= vertex_addr_q + 8'd1;
          vertices_left_q <= vertices_left_q - 8'd1;
          if (vertices_left_q == 8'd1) begin
            state_q <= ST_OPCODE;
          end
        end

        ST_DRAW_SECOND: begin
          first_point_q <= 1'b1;
          points_left_q <= 11'd2;
          state_q       <= ST_POINT_X;
        end

        ST_POINT_X: begin
          point_x_q <= entry_data[23:0];
          state_q   <= ST_POINT_Y;
        end

        ST_POINT_Y: begin
          first_point_q <= 1'b0;
          points_left_q <= points_left_q - 11'd1;
          if (points_left_q == 11'd1) begin
            state_q <= ST_OPCODE;
          end else begin
            state_q <= ST_POINT_X;
          end
        end

        default: begin
          state_q <= ST_OPCODE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // The clock is needed only when an entry or the token can move
  assign in_frame      = in_frame_q;
  assign busy_out      = tok_valid | (state_q != ST_OPCODE);
  assign clock_request = take | (tok_valid & tok_ready);

endmodule
