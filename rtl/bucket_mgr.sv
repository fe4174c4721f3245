// ----------------------------------------------------------------------------
// bucket_mgr.sv : files edge records into per-line bucket lists
// ----------------------------------------------------------------------------
module bucket_mgr
  import geometry_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       abort_clear,

  input  logic                       in_valid,
  input  logic [1:0]                 in_kind,
  input  logic [EDGE_DATA_WIDTH-1:0] in_data,
  output logic                       in_ready,

  input  logic                       busy_in,
  output logic                       busy_front,
  output logic                       bank_full_event,
  output logic                       clock_request,

  output logic                       band_valid,
  output logic                       band_bank,
  output logic [3:0]                 band_polarity,
  output logic                       band_first,
  output logic                       band_last,
  input  logic                       band_done,

  input  logic                       bkt_rd_en,
  input  logic [8:0]                 bkt_rd_addr,
  output logic [63:0]                bkt_rd_data
);

  // --------------------------------------------------------------------------
  // Bank layout
  // --------------------------------------------------------------------------
  // Records sit at 0..479 and list headers at 480 + 4 * line + bin / 2, so a
  // header address is {4'b1111, line, bin[2:1]}.
  localparam logic [8:0] RECORD_LIMIT = 9'd480;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  logic                       head_valid;
  logic [1:0]                 head_kind;
  logic [EDGE_DATA_WIDTH-1:0] head_data;
  logic                       head_pop;

  skid_buffer #(
    .WIDTH (2 + EDGE_DATA_WIDTH)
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
  // Filing state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FILE_IDLE,
    FILE_WAIT_BANK,
    FILE_CLEAR,
    FILE_RECORD,
    FILE_LINK,
    FILE_TAIL
  } file_t;

  file_t       state_q;
  logic        open_q;
  logic        fill_bank_q;
  logic [1:0]  full_q;
  logic [1:0]  first_q;
  logic [1:0]  last_q;
  logic [3:0]  polarity_q [2];
  logic [3:0]  frame_polarity_q;
  logic        first_pending_q;
  logic [8:0]  record_count_q;
  logic [4:0]  clear_count_q;
  logic [54:0] record_q;
  logic [8:0]  header_addr_q;
  logic        header_odd_q;
  logic        header_used_q;
  logic [8:0]  header_tail_q;
  logic        bank_full_event_q;
  logic        hand_bank_q;
  logic        band_valid_q;
  logic [1:0]  engine_owns_q;

  logic        head_record;
  logic        head_filed;
  logic        head_dropped;
  logic        close_band;
  logic        close_last;
  logic        idle;

  assign idle         = (state_q == FILE_IDLE);
  assign head_pop     = head_valid & idle;
  assign head_record  = head_kind == EDGE_RECORD;
  assign head_filed   = head_pop & head_record & open_q & (record_count_q != RECORD_LIMIT);
  assign head_dropped = head_pop & head_record & open_q & (record_count_q == RECORD_LIMIT);
  assign close_band   = head_pop & ~head_record & open_q;
  assign close_last   = head_kind != EDGE_BAND;

  // --------------------------------------------------------------------------
  // Bank access from the filing side
  // --------------------------------------------------------------------------
  logic        fill_enable;
  logic        fill_write;
  logic [8:0]  fill_addr;
  logic [63:0] fill_wdata;
  logic [63:0] fill_wmask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] fill_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] bank_rdata [2];
  logic [63:0] half_mask;

  assign half_mask = header_odd_q ? {13'd0, 19'h7FFFF, 32'd0} : {45'd0, 19'h7FFFF};

  always_comb begin
    fill_enable = 1'b0;
    fill_write  = 1'b0;
    fill_addr   = header_addr_q;
    fill_wdata  = '0;
    fill_wmask  = '1;
    case (state_q)
      FILE_IDLE: begin
        fill_enable = head_filed;
        fill_addr   = {4'b1111, head_data[57:55], head_data[60:59]};
      end
      FILE_CLEAR: begin
        fill_enable = 1'b1;
        fill_write  = 1'b1;
        fill_addr   = {4'b1111, clear_count_q};
      end
      FILE_RECORD: begin
        fill_enable = 1'b1;
        fill_write  = 1'b1;
        fill_addr   = record_count_q;
        fill_wdata  = {9'd0, record_q};
      end
      FILE_LINK: begin
        fill_enable = 1'b1;
        fill_write  = 1'b1;
        if (header_used_q) begin
          fill_addr  = header_tail_q;
          fill_wdata = {record_count_q, 55'd0};
          fill_wmask = {9'h1FF, 55'd0};
        end else begin
          fill_wdata = {2{13'd0, 1'b1, record_count_q, record_count_q}};
          fill_wmask = half_mask;
        end
      end
      FILE_TAIL: begin
        fill_enable = 1'b1;
        fill_write  = 1'b1;
        fill_wdata  = {2{23'd0, record_count_q}};
        fill_wmask  = header_odd_q ? {23'd0, 9'h1FF, 32'd0} : {55'd0, 9'h1FF};
      end
      default: begin
        fill_enable = 1'b0;
      end
    endcase
  end

  assign fill_rdata = fill_bank_q ? bank_rdata[1] : bank_rdata[0];

  // --------------------------------------------------------------------------
  // Filing sequence
  // --------------------------------------------------------------------------
  // An empty list takes a header read, the record and a new header; a list
  // that has records takes the old tail's link and a tail update as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= FILE_IDLE;
      open_q           <= 1'b0;
      fill_bank_q      <= 1'b0;
      full_q           <= '0;
      first_q          <= '0;
      last_q           <= '0;
      polarity_q[0]    <= 4'hF;
      polarity_q[1]    <= 4'hF;
      frame_polarity_q <= 4'hF;
      first_pending_q  <= 1'b1;
      record_count_q   <= '0;
      clear_count_q    <= '0;
      record_q         <= '0;
      header_addr_q    <= '0;
      header_odd_q     <= 1'b0;
      header_used_q    <= 1'b0;
      header_tail_q    <= '0;
    end else if (abort_clear) begin
      state_q         <= FILE_IDLE;
      open_q          <= 1'b0;
      fill_bank_q     <= 1'b0;
      full_q          <= '0;
      first_pending_q <= 1'b1;
    end else begin
      if (band_valid_q && band_done) begin
        full_q[hand_bank_q] <= 1'b0;
      end
      case (state_q)
        FILE_IDLE: begin
          if (head_filed) begin
            record_q      <= head_data[54:0];
            header_addr_q <= {4'b1111, head_data[57:55], head_data[60:59]};
            header_odd_q  <= head_data[58];
            state_q       <= FILE_RECORD;
          end
          if (close_band) begin
            full_q[fill_bank_q] <= 1'b1;
            last_q[fill_bank_q] <= close_last;
            fill_bank_q         <= ~fill_bank_q;
            open_q              <= 1'b0;
          end
          if (head_pop && (head_kind == EDGE_FRAME)) begin
            frame_polarity_q <= head_data[3:0];
            first_pending_q  <= 1'b1;
          end
          if (head_pop && (head_kind == EDGE_BAND)) begin
            state_q <= FILE_WAIT_BANK;
          end
        end

        FILE_WAIT_BANK: begin
          clear_count_q <= '0;
          if (!full_q[fill_bank_q]) begin
            state_q <= FILE_CLEAR;
          end
        end

        FILE_CLEAR: begin
          clear_count_q <= clear_count_q + 5'd1;
          if (clear_count_q == 5'd31) begin
            open_q                  <= 1'b1;
            record_count_q          <= '0;
            first_q[fill_bank_q]    <= first_pending_q;
            polarity_q[fill_bank_q] <= frame_polarity_q;
            first_pending_q         <= 1'b0;
            state_q                 <= FILE_IDLE;
          end
        end

        FILE_RECORD: begin
          header_used_q <= header_odd_q ? fill_rdata[50] : fill_rdata[18];
          header_tail_q <= header_odd_q ? fill_rdata[40:32] : fill_rdata[8:0];
          state_q  <= FILE_LINK;
        end

        FILE_LINK: begin
          if (header_used_q) begin
            state_q <= FILE_TAIL;
          end else begin
            record_count_q <= record_count_q + 9'd1;
            state_q        <= FILE_IDLE;
          end
        end

        FILE_TAIL: begin
          record_count_q <= record_count_q + 9'd1;
          state_q        <= FILE_IDLE;
        end

        default: begin
          state_q <= FILE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full_event_q <= 1'b0;
    end else if (abort_clear) begin
      bank_full_event_q <= 1'b0;
    end else begin
      bank_full_event_q <= head_dropped;
    end
  end

  assign bank_full_event = bank_full_event_q;

  // --------------------------------------------------------------------------
  // Handover to the crossing engine
  // --------------------------------------------------------------------------
  // band_valid drops for at least one cycle after band_done, so a new band
  // is always announced by a rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_bank_q   <= 1'b0;
      band_valid_q  <= 1'b0;
      engine_owns_q <= '0;
    end else if (abort_clear) begin
      hand_bank_q   <= 1'b0;
      band_valid_q  <= 1'b0;
      engine_owns_q <= '0;
    end else if (band_valid_q && band_done) begin
      hand_bank_q   <= ~hand_bank_q;
      band_valid_q  <= 1'b0;
      engine_owns_q <= '0;
    end else if (!band_valid_q && full_q[hand_bank_q]) begin
      band_valid_q  <= 1'b1;
      engine_owns_q <= hand_bank_q ? 2'b10 : 2'b01;
    end
  end

  assign band_valid    = band_valid_q;
  assign band_bank     = hand_bank_q;
  assign band_polarity = polarity_q[hand_bank_q];
  assign band_first    = first_q[hand_bank_q];
  assign band_last     = last_q[hand_bank_q];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // The engine's address and enable reach the bank it owns through one
  // multiplexer, because it walks a list from DOUT to address in one cycle.
  sram_1p_512x64 u_bkt_ram0 (
    .clk    (clk),
    .enable (engine_owns_q[0] ? bkt_rd_en : (fill_enable & ~fill_bank_q)),
    .write  (~engine_owns_q[0] & fill_write),
    .addr   (engine_owns_q[0] ? bkt_rd_addr : fill_addr),
    .wdata  (fill_wdata),
    .wmask  (fill_wmask),
    .rdata  (bank_rdata[0])
  );

  sram_1p_512x64 u_bkt_ram1 (
    .clk    (clk),
    .enable (engine_owns_q[1] ? bkt_rd_en : (fill_enable & fill_bank_q)),
    .write  (~engine_owns_q[1] & fill_write),
    .addr   (engine_owns_q[1] ? bkt_rd_addr : fill_addr),
    .wdata  (fill_wdata),
    .wmask  (fill_wmask),
    .rdata  (bank_rdata[1])
  );

  assign bkt_rd_data = hand_bank_q ? bank_rdata[1] : bank_rdata[0];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic working;
  logic bank_freed;

  assign working    = ~idle & (state_q != FILE_WAIT_BANK);
  assign bank_freed = (state_q == FILE_WAIT_BANK) & ~full_q[fill_bank_q];

  assign busy_front    = busy_in | head_valid | ~idle | open_q | (|full_q);
  assign clock_request = (in_valid & in_ready) | (head_valid & idle) | working | bank_freed |
                         band_done | bkt_rd_en | (~band_valid_q & full_q[hand_bank_q]) |
                         bank_full_event_q;

endmodule
