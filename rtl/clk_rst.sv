// ----------------------------------------------------------------------------
// clk_rst.sv : test clock muxes, root gates, resets and abort control
// ----------------------------------------------------------------------------

module clk_rst (
  input  logic core_clk,
  input  logic host_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n_pad,
  input  logic abort_pad,
  input  logic head_line_start_pad,
  input  logic test_mode,
  input  logic scan_en,

  input  logic clock_request_front,
  input  logic clock_request_bucket,
  input  logic clock_request_engine,
  input  logic clock_request_filler,
  input  logic clock_request_output,

  input  logic flush_done,

  output logic host_clk,
  output logic spi_sck,
  output logic core_rst_n,
  output logic host_rst_n,
  output logic spi_rst_n,
  output logic line_start_sync,

  output logic abort_clear,
  output logic flush_req,
  output logic core_ready,

  output logic clk_front,
  output logic clk_bucket,
  output logic clk_engine,
  output logic clk_filler,
  output logic clk_output
);

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================
  clock_mux u_host_clk_mux (
    .clk0    (host_clk_pad),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (host_clk)
  );

  clock_mux u_spi_sck_mux (
    .clk0    (spi_sck_pad),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_sck)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_sync;
  logic host_rst_sync;

  sync_2ff u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (core_rst_sync)
  );

  sync_2ff u_host_rst_sync (
    .clk   (host_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (host_rst_sync)
  );

  // Scan controls every reset from the pad, so the synchronisers are bypassed
  assign core_rst_n = test_mode ? rst_n_pad : core_rst_sync;
  assign host_rst_n = test_mode ? rst_n_pad : host_rst_sync;
  assign spi_rst_n  = rst_n_pad;

  // ==========================================================================
  // Pad synchronisers
  // ==========================================================================
  logic abort_sync;

  sync_2ff u_abort_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (abort_pad),
    .q     (abort_sync)
  );

  sync_2ff u_line_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (head_line_start_pad),
    .q     (line_start_sync)
  );

  // ==========================================================================
  // Abort and FIFO flush
  // ==========================================================================
  // abort_clear rises with flush_req and falls once the host side has
  // acknowledged, the acknowledge has dropped again and abort is low.
  logic abort_clear_next;

  always_comb begin
    if (!abort_clear) begin
      abort_clear_next = abort_sync;
    end else begin
      abort_clear_next = flush_req || flush_done || abort_sync;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_clear <= 1'b0;
      flush_req   <= 1'b0;
      core_ready  <= 1'b0;
    end else begin
      abort_clear <= abort_clear_next;
      core_ready  <= !abort_clear_next;
      if (!abort_clear) begin
        flush_req <= abort_sync;
      end else if (flush_done) begin
        flush_req <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Root clock gates
  // ==========================================================================
  clock_gate u_gate_front (
    .clk         (core_clk),
    .enable      (clock_request_front | abort_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  clock_gate u_gate_bucket (
    .clk         (core_clk),
    .enable      (clock_request_bucket | abort_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_bucket)
  );

  clock_gate u_gate_engine (
    .clk         (core_clk),
    .enable      (clock_request_engine | abort_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  clock_gate u_gate_filler (
    .clk         (core_clk),
    .enable      (clock_request_filler | abort_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_filler)
  );

  clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (clock_request_output | abort_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

endmodule
