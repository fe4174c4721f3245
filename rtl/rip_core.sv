// ----------------------------------------------------------------------------
// rip_core.sv : core logic of the raster image processor
// ----------------------------------------------------------------------------

module rip_core
  import geometry_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        host_clk,
  input  logic [15:0] host_data,
  input  logic        host_valid,
  output logic        host_ready,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic        head_clk,
  output logic [15:0] head_data,
  output logic        head_valid,
  input  logic        head_line_start
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic host_clk_root;
  logic spi_sck_root;
  logic core_rst_n;
  logic host_rst_n;
  logic spi_rst_n;
  logic line_start_sync;
  logic abort_clear;
  logic flush_req;
  logic flush_done;
  logic core_ready;
  logic clk_front;
  logic clk_bucket;
  logic clk_engine;
  logic clk_filler;
  logic clk_output;

  logic parser_request;
  logic xform_request;
  logic expander_request;
  logic bucket_request;
  logic engine_request;
  logic filler_request;
  logic output_request;

  clk_rst u_clk_rst (
    .core_clk             (core_clk),
    .host_clk_pad         (host_clk),
    .spi_sck_pad          (spi_sck),
    .rst_n_pad            (rst_n),
    .abort_pad            (abort),
    .head_line_start_pad  (head_line_start),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .clock_request_front  (parser_request | xform_request),
    .clock_request_bucket (expander_request | bucket_request),
    .clock_request_engine (engine_request),
    .clock_request_filler (filler_request),
    .clock_request_output (output_request),
    .flush_done           (flush_done),
    .host_clk             (host_clk_root),
    .spi_sck              (spi_sck_root),
    .core_rst_n           (core_rst_n),
    .host_rst_n           (host_rst_n),
    .spi_rst_n            (spi_rst_n),
    .line_start_sync      (line_start_sync),
    .abort_clear          (abort_clear),
    .flush_req            (flush_req),
    .core_ready           (core_ready),
    .clk_front            (clk_front),
    .clk_bucket           (clk_bucket),
    .clk_engine           (clk_engine),
    .clk_filler           (clk_filler),
    .clk_output           (clk_output)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_ready;

  host_if u_host_if (
    .host_clk    (host_clk_root),
    .host_rst_n  (host_rst_n),
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .flush_req   (flush_req),
    .flush_done  (flush_done),
    .core_ready  (core_ready),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_ready (entry_ready)
  );

  // ==========================================================================
  // Register interface
  // ==========================================================================
  logic [17:0] set_a;
  logic [17:0] set_b;
  logic [17:0] set_c;
  logic [17:0] set_d;
  logic [23:0] set_tx;
  logic [23:0] set_ty;
  logic [3:0]  set_polarity;
  logic        settings_taken;
  logic        order_event;
  logic        bank_full_event;
  logic        underrun_event;
  logic        line_start_err_event;
  logic        line_sent;
  logic        line_done;
  logic [15:0] line_cycles;
  logic [9:0]  active_count;
  logic        busy;

  spi_regs u_spi_regs (
    .spi_sck              (spi_sck_root),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .core_clk             (core_clk),
    .rst_n                (core_rst_n),
    .spi_rst_n            (spi_rst_n),
    .test_mode            (test_mode),
    .abort_clear          (abort_clear),
    .set_a                (set_a),
    .set_b                (set_b),
    .set_c                (set_c),
    .set_d                (set_d),
    .set_tx               (set_tx),
    .set_ty               (set_ty),
    .set_polarity         (set_polarity),
    .settings_taken       (settings_taken),
    .order_event          (order_event),
    .bank_full_event      (bank_full_event),
    .underrun_event       (underrun_event),
    .line_start_err_event (line_start_err_event),
    .line_sent            (line_sent),
    .line_done            (line_done),
    .line_cycles          (line_cycles),
    .active_count         (active_count),
    .busy                 (busy),
    .irq                  (irq)
  );

  // ==========================================================================
  // Front end: parser and transform
  // ==========================================================================
  logic                      token_valid;
  logic [3:0]                token_kind;
  logic [TOK_DATA_WIDTH-1:0] token_data;
  logic                      token_ready;
  logic                      parser_busy;
  logic                      in_frame;

  cmd_parser u_cmd_parser (
    .clk           (clk_front),
    .rst_n         (core_rst_n),
    .abort_clear   (abort_clear),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready),
    .tok_valid     (token_valid),
    .tok_kind      (token_kind),
    .tok_data      (token_data),
    .tok_ready     (token_ready),
    .in_frame      (in_frame),
    .busy_out      (parser_busy),
    .clock_request (parser_request)
  );

  logic                      point_valid;
  logic [3:0]                point_kind;
  logic [TOK_DATA_WIDTH-1:0] point_data;
  logic                      point_ready;
  logic                      xform_busy;

  xform u_xform (
    .clk            (clk_front),
    .rst_n          (core_rst_n),
    .abort_clear    (abort_clear),
    .set_a          (set_a),
    .set_b          (set_b),
    .set_c          (set_c),
    .set_d          (set_d),
    .set_tx         (set_tx),
    .set_ty         (set_ty),
    .set_polarity   (set_polarity),
    .settings_taken (settings_taken),
    .in_valid       (token_valid),
    .in_kind        (token_kind),
    .in_data        (token_data),
    .in_ready       (token_ready),
    .out_valid      (point_valid),
    .out_kind       (point_kind),
    .out_data       (point_data),
    .out_ready      (point_ready),
    .busy_in        (parser_busy),
    .busy_out       (xform_busy),
    .clock_request  (xform_request)
  );

  // ==========================================================================
  // Edge filing: expander and bucket manager
  // ==========================================================================
  logic                       edge_valid;
  logic [1:0]                 edge_kind;
  logic [EDGE_DATA_WIDTH-1:0] edge_data;
  logic                       edge_ready;
  logic                       expander_busy;
  logic                       front_busy;

  expander u_expander (
    .clk           (clk_bucket),
    .rst_n         (core_rst_n),
    .abort_clear   (abort_clear),
    .in_valid      (point_valid),
    .in_kind       (point_kind),
    .in_data       (point_data),
    .in_ready      (point_ready),
    .out_valid     (edge_valid),
    .out_kind      (edge_kind),
    .out_data      (edge_data),
    .out_ready     (edge_ready),
    .busy_in       (xform_busy),
    .busy_out      (expander_busy),
    .clock_request (expander_request)
  );

  logic        band_valid;
  logic        band_bank;
  logic [3:0]  band_polarity;
  logic        band_first;
  logic        band_last;
  logic        band_done;
  logic        bkt_rd_en;
  logic [8:0]  bkt_rd_addr;
  logic [63:0] bkt_rd_data;

  bucket_mgr u_bucket_mgr (
    .clk             (clk_bucket),
    .rst_n           (core_rst_n),
    .abort_clear     (abort_clear),
    .in_valid        (edge_valid),
    .in_kind         (edge_kind),
    .in_data         (edge_data),
    .in_ready        (edge_ready),
    .busy_in         (expander_busy),
    .busy_front      (front_busy),
    .bank_full_event (bank_full_event),
    .clock_request   (bucket_request),
    .band_valid      (band_valid),
    .band_bank       (band_bank),
    .band_polarity   (band_polarity),
    .band_first      (band_first),
    .band_last       (band_last),
    .band_done       (band_done),
    .bkt_rd_en       (bkt_rd_en),
    .bkt_rd_addr     (bkt_rd_addr),
    .bkt_rd_data     (bkt_rd_data)
  );

  // ==========================================================================
  // Raster: crossing engine and span filler
  // ==========================================================================
  logic        cr_valid;
  logic        cr_ready;
  logic        cr_eol;
  logic [13:0] cr_key;
  logic        cr_dir;
  logic [1:0]  cr_layer;
  logic [3:0]  cr_polarity;
  logic        cr_band_last;

  crossing_engine u_crossing_engine (
    .clk           (clk_engine),
    .rst_n         (core_rst_n),
    .abort_clear   (abort_clear),
    .band_valid    (band_valid),
    .band_bank     (band_bank),
    .band_polarity (band_polarity),
    .band_first    (band_first),
    .band_last     (band_last),
    .band_done     (band_done),
    .bkt_rd_en     (bkt_rd_en),
    .bkt_rd_addr   (bkt_rd_addr),
    .bkt_rd_data   (bkt_rd_data),
    .cr_valid      (cr_valid),
    .cr_ready      (cr_ready),
    .cr_eol        (cr_eol),
    .cr_key        (cr_key),
    .cr_dir        (cr_dir),
    .cr_layer      (cr_layer),
    .cr_polarity   (cr_polarity),
    .cr_band_last  (cr_band_last),
    .order_event   (order_event),
    .line_done     (line_done),
    .line_cycles   (line_cycles),
    .active_count  (active_count),
    .clock_request (engine_request)
  );

  logic        bm_rd_en;
  logic        bm_rd_sel;
  logic [9:0]  bm_rd_addr;
  logic [63:0] bm_rd_data;
  logic        band_ready;
  logic        band_ready_sel;
  logic        band_release;
  logic        band_release_sel;

  span_filler u_span_filler (
    .clk              (clk_filler),
    .rst_n            (core_rst_n),
    .abort_clear      (abort_clear),
    .cr_valid         (cr_valid),
    .cr_ready         (cr_ready),
    .cr_eol           (cr_eol),
    .cr_key           (cr_key),
    .cr_dir           (cr_dir),
    .cr_layer         (cr_layer),
    .cr_polarity      (cr_polarity),
    .cr_band_last     (cr_band_last),
    .bm_rd_en         (bm_rd_en),
    .bm_rd_sel        (bm_rd_sel),
    .bm_rd_addr       (bm_rd_addr),
    .bm_rd_data       (bm_rd_data),
    .band_ready       (band_ready),
    .band_ready_sel   (band_ready_sel),
    .band_release     (band_release),
    .band_release_sel (band_release_sel),
    .clock_request    (filler_request)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================
  logic head_clk_div;

  head_out u_head_out (
    .core_clk             (core_clk),
    .clk                  (clk_output),
    .rst_n                (core_rst_n),
    .abort_clear          (abort_clear),
    .line_start_sync      (line_start_sync),
    .bm_rd_en             (bm_rd_en),
    .bm_rd_sel            (bm_rd_sel),
    .bm_rd_addr           (bm_rd_addr),
    .bm_rd_data           (bm_rd_data),
    .band_ready           (band_ready),
    .band_ready_sel       (band_ready_sel),
    .band_release         (band_release),
    .band_release_sel     (band_release_sel),
    .lane_data            (head_data),
    .lane_valid           (head_valid),
    .head_clk_div         (head_clk_div),
    .underrun_event       (underrun_event),
    .line_start_err_event (line_start_err_event),
    .line_sent            (line_sent),
    .clock_request        (output_request)
  );

  // The delay moves head_clk later against the lanes, which gains setup at
  // the head and costs hold that the interface has to spare.
  clock_delay u_head_clk_delay (
    .clk_in  (head_clk_div),
    .clk_out (head_clk)
  );

  // ==========================================================================
  // Frame busy
  // ==========================================================================
  // A frame is busy from its FRAME to its EOF at the parser, and then until
  // the pipeline has drained and the output stage has sent every band. Bands
  // finished by the crossing engine and not yet sent are counted here, and
  // earlier stages report their own occupancy. Commands outside a frame
  // never raise BUSY.
  logic [1:0] bands_held_q;
  logic       frame_tail_q;
  logic       frame_drained;

  assign frame_drained = !front_busy && (bands_held_q == 2'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bands_held_q <= 2'd0;
      frame_tail_q <= 1'b0;
    end else if (abort_clear) begin
      bands_held_q <= 2'd0;
      frame_tail_q <= 1'b0;
    end else begin
      bands_held_q <= bands_held_q + {1'b0, band_done} - {1'b0, band_release};
      frame_tail_q <= in_frame || (frame_tail_q && !frame_drained);
    end
  end

  assign busy = in_frame || (frame_tail_q && !frame_drained);

endmodule
