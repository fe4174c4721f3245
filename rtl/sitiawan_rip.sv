// ----------------------------------------------------------------------------
// sitiawan_rip.sv : chip top with pad ring and scan outputs
// ----------------------------------------------------------------------------

module sitiawan_rip (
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

  logic        core_clk_in;
  logic        rst_n_in;
  logic        abort_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        host_clk_in;
  logic [15:0] host_data_in;
  logic        host_valid_in;
  logic        host_ready_out;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        irq_out;
  logic        head_clk_out;
  logic [15:0] head_lane;
  logic [15:0] head_data_out;
  logic        head_valid_out;
  logic        head_line_start_in;

  // ==========================================================================
  // West edge
  // ==========================================================================
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0          ();
             pad_out16         u_pad_host_ready      (.c2p (host_ready_out), .pad (host_ready));
             pad_in            u_pad_host_data_15    (.pad (host_data[15]), .p2c (host_data_in[15]));
             pad_in            u_pad_host_data_14    (.pad (host_data[14]), .p2c (host_data_in[14]));
             pad_in            u_pad_host_data_13    (.pad (host_data[13]), .p2c (host_data_in[13]));
             pad_in            u_pad_host_data_12    (.pad (host_data[12]), .p2c (host_data_in[12]));
             pad_in            u_pad_host_data_11    (.pad (host_data[11]), .p2c (host_data_in[11]));
             pad_in            u_pad_host_data_10    (.pad (host_data[10]), .p2c (host_data_in[10]));
             pad_in            u_pad_host_data_9     (.pad (host_data[9]), .p2c (host_data_in[9]));
             pad_in            u_pad_host_data_8     (.pad (host_data[8]), .p2c (host_data_in[8]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_w10       ();
             pad_in            u_pad_host_valid      (.pad (host_valid), .p2c (host_valid_in));
             pad_in            u_pad_host_clk        (.pad (host_clk), .p2c (host_clk_in));
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_w13       ();
             pad_in            u_pad_host_data_7     (.pad (host_data[7]), .p2c (host_data_in[7]));
             pad_in            u_pad_host_data_6     (.pad (host_data[6]), .p2c (host_data_in[6]));
             pad_in            u_pad_host_data_5     (.pad (host_data[5]), .p2c (host_data_in[5]));
             pad_in            u_pad_host_data_4     (.pad (host_data[4]), .p2c (host_data_in[4]));
             pad_in            u_pad_host_data_3     (.pad (host_data[3]), .p2c (host_data_in[3]));
             pad_in            u_pad_host_data_2     (.pad (host_data[2]), .p2c (host_data_in[2]));
             pad_in            u_pad_host_data_1     (.pad (host_data[1]), .p2c (host_data_in[1]));
             pad_in            u_pad_host_data_0     (.pad (host_data[0]), .p2c (host_data_in[0]));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w22         ();

  // ==========================================================================
  // North edge
  // ==========================================================================
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_n0        ();
             pad_in            u_pad_test_mode       (.pad (test_mode), .p2c (test_mode_in));
             pad_in            u_pad_scan_en         (.pad (scan_en), .p2c (scan_en_in));
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n3          ();
             pad_in            u_pad_rst_n           (.pad (rst_n), .p2c (rst_n_in));
             pad_in            u_pad_abort           (.pad (abort), .p2c (abort_in));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n6          ();
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_n7        ();
             pad_out16         u_pad_irq             (.c2p (irq_out), .pad (irq));
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_n9        ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n10         ();
             pad_in            u_pad_spi_sck         (.pad (spi_sck), .p2c (spi_sck_in));
             pad_in            u_pad_spi_cs_n        (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n13         ();
             pad_in            u_pad_spi_mosi        (.pad (spi_mosi), .p2c (spi_mosi_in));
             pad_out16         u_pad_spi_miso        (.c2p (spi_miso_out), .pad (spi_miso));
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_n16       ();

  // ==========================================================================
  // East edge
  // ==========================================================================
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0          ();
             pad_out30         u_pad_head_data_15    (.c2p (head_data_out[15]), .pad (head_data[15]));
             pad_out30         u_pad_head_data_14    (.c2p (head_data_out[14]), .pad (head_data[14]));
             pad_out30         u_pad_head_data_13    (.c2p (head_data_out[13]), .pad (head_data[13]));
             pad_out30         u_pad_head_data_12    (.c2p (head_data_out[12]), .pad (head_data[12]));
             pad_out30         u_pad_head_data_11    (.c2p (head_data_out[11]), .pad (head_data[11]));
             pad_out30         u_pad_head_data_10    (.c2p (head_data_out[10]), .pad (head_data[10]));
             pad_out30         u_pad_head_data_9     (.c2p (head_data_out[9]), .pad (head_data[9]));
             pad_out30         u_pad_head_data_8     (.c2p (head_data_out[8]), .pad (head_data[8]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_e9        ();
             pad_out30         u_pad_head_valid      (.c2p (head_valid_out), .pad (head_valid));
             pad_out30         u_pad_head_clk        (.c2p (head_clk_out), .pad (head_clk));
             pad_in            u_pad_head_line_start (.pad (head_line_start), .p2c (head_line_start_in));
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_e13       ();
             pad_out30         u_pad_head_data_7     (.c2p (head_data_out[7]), .pad (head_data[7]));
             pad_out30         u_pad_head_data_6     (.c2p (head_data_out[6]), .pad (head_data[6]));
             pad_out30         u_pad_head_data_5     (.c2p (head_data_out[5]), .pad (head_data[5]));
             pad_out30         u_pad_head_data_4     (.c2p (head_data_out[4]), .pad (head_data[4]));
             pad_out30         u_pad_head_data_3     (.c2p (head_data_out[3]), .pad (head_data[3]));
             pad_out30         u_pad_head_data_2     (.c2p (head_data_out[2]), .pad (head_data[2]));
             pad_out30         u_pad_head_data_1     (.c2p (head_data_out[1]), .pad (head_data[1]));
             pad_out30         u_pad_head_data_0     (.c2p (head_data_out[0]), .pad (head_data[0]));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e22         ();

  // ==========================================================================
  // South edge
  // ==========================================================================
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_s0        ();
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_s1        ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s2          ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s3          ();
             pad_in            u_pad_core_clk        (.pad (core_clk), .p2c (core_clk_in));
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s5          ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s6          ();
  (* keep *) sg13g2_IOPadIOVss u_pad_vssio_s7        ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_vddio_s8        ();

  // ==========================================================================
  // Scan outputs
  // ==========================================================================
  // Scan insertion reconnects each A1 pin to the last register of its chain.
  logic scan_out_0;
  logic scan_out_1;
  logic scan_out_2;
  logic scan_out_3;

  assign scan_out_0 = 1'b0;
  assign scan_out_1 = 1'b0;
  assign scan_out_2 = 1'b0;
  assign scan_out_3 = 1'b0;

  sg13g2_mux2_1 u_scan_out_mux_0 (.A0 (head_lane[0]), .A1 (scan_out_0), .S (scan_en_in), .X (head_data_out[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0 (head_lane[1]), .A1 (scan_out_1), .S (scan_en_in), .X (head_data_out[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0 (head_lane[2]), .A1 (scan_out_2), .S (scan_en_in), .X (head_data_out[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0 (head_lane[3]), .A1 (scan_out_3), .S (scan_en_in), .X (head_data_out[3]));

  assign head_data_out[15:4] = head_lane[15:4];

  // ==========================================================================
  // Core
  // ==========================================================================
  rip_core u_core (
    .core_clk        (core_clk_in),
    .rst_n           (rst_n_in),
    .abort           (abort_in),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .host_clk        (host_clk_in),
    .host_data       (host_data_in),
    .host_valid      (host_valid_in),
    .host_ready      (host_ready_out),
    .spi_sck         (spi_sck_in),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_out),
    .irq             (irq_out),
    .head_clk        (head_clk_out),
    .head_data       (head_lane),
    .head_valid      (head_valid_out),
    .head_line_start (head_line_start_in)
  );

endmodule
