// ----------------------------------------------------------------------------
// madras_rx.sv : chip top, 80-lead pad ring around the core
// ----------------------------------------------------------------------------

module madras_rx (
  // west
  input  wire        afe_clk,
  input  wire [11:0] afe_data,
  input  wire [1:0]  afe_phase,
  input  wire        afe_frame,

  // east
  output wire        host_clk,
  output wire [7:0]  host_data,
  output wire        host_valid,
  output wire        host_last,
  output wire [1:0]  host_phase,
  output wire        host_error,
  input  wire        host_ready,

  // north
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,

  // south
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // core side of the pads
  wire        afe_clk_core;
  wire [11:0] afe_data_core;
  wire [1:0]  afe_phase_core;
  wire        afe_frame_core;
  wire        host_clk_core;
  wire [7:0]  host_data_core;
  wire        host_valid_core;
  wire        host_last_core;
  wire [1:0]  host_phase_core;
  wire        host_error_core;
  wire        host_ready_core;
  wire        clk_core;
  wire        rst_n_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        irq_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;

  // The pad pin of an input cell is an inout, and the simulator refuses an
  // input port on it, so each input reaches its pad through a net of its own.
  wire        afe_clk_pad;
  wire [11:0] afe_data_pad;
  wire [1:0]  afe_phase_pad;
  wire        afe_frame_pad;
  wire        host_ready_pad;
  wire        clk_pad;
  wire        rst_n_pad;
  wire        spi_sclk_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire        scan_en_pad;
  wire        test_mode_pad;
  wire [3:0]  scan_in_pad;

  assign afe_clk_pad    = afe_clk;
  assign afe_data_pad   = afe_data;
  assign afe_phase_pad  = afe_phase;
  assign afe_frame_pad  = afe_frame;
  assign host_ready_pad = host_ready;
  assign clk_pad        = clk;
  assign rst_n_pad      = rst_n;
  assign spi_sclk_pad   = spi_sclk;
  assign spi_cs_n_pad   = spi_cs_n;
  assign spi_mosi_pad   = spi_mosi;
  assign scan_en_pad    = scan_en;
  assign test_mode_pad  = test_mode;
  assign scan_in_pad    = scan_in;

  // west signals
  sg13g2_IOPadIn      u_pad_afe_clk      (.pad (afe_clk_pad),      .p2c (afe_clk_core));
  sg13g2_IOPadIn      u_pad_afe_data_0   (.pad (afe_data_pad[0]),  .p2c (afe_data_core[0]));
  sg13g2_IOPadIn      u_pad_afe_data_1   (.pad (afe_data_pad[1]),  .p2c (afe_data_core[1]));
  sg13g2_IOPadIn      u_pad_afe_data_2   (.pad (afe_data_pad[2]),  .p2c (afe_data_core[2]));
  sg13g2_IOPadIn      u_pad_afe_data_3   (.pad (afe_data_pad[3]),  .p2c (afe_data_core[3]));
  sg13g2_IOPadIn      u_pad_afe_data_4   (.pad (afe_data_pad[4]),  .p2c (afe_data_core[4]));
  sg13g2_IOPadIn      u_pad_afe_data_5   (.pad (afe_data_pad[5]),  .p2c (afe_data_core[5]));
  sg13g2_IOPadIn      u_pad_afe_data_6   (.pad (afe_data_pad[6]),  .p2c (afe_data_core[6]));
  sg13g2_IOPadIn      u_pad_afe_data_7   (.pad (afe_data_pad[7]),  .p2c (afe_data_core[7]));
  sg13g2_IOPadIn      u_pad_afe_data_8   (.pad (afe_data_pad[8]),  .p2c (afe_data_core[8]));
  sg13g2_IOPadIn      u_pad_afe_data_9   (.pad (afe_data_pad[9]),  .p2c (afe_data_core[9]));
  sg13g2_IOPadIn      u_pad_afe_data_10  (.pad (afe_data_pad[10]), .p2c (afe_data_core[10]));
  sg13g2_IOPadIn      u_pad_afe_data_11  (.pad (afe_data_pad[11]), .p2c (afe_data_core[11]));
  sg13g2_IOPadIn      u_pad_afe_phase_0  (.pad (afe_phase_pad[0]), .p2c (afe_phase_core[0]));
  sg13g2_IOPadIn      u_pad_afe_phase_1  (.pad (afe_phase_pad[1]), .p2c (afe_phase_core[1]));
  sg13g2_IOPadIn      u_pad_afe_frame    (.pad (afe_frame_pad),    .p2c (afe_frame_core));

  // east signals
  sg13g2_IOPadOut16mA u_pad_host_clk     (.pad (host_clk),         .c2p (host_clk_core));
  sg13g2_IOPadOut16mA u_pad_host_data_0  (.pad (host_data[0]),     .c2p (host_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_host_data_1  (.pad (host_data[1]),     .c2p (host_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_host_data_2  (.pad (host_data[2]),     .c2p (host_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_host_data_3  (.pad (host_data[3]),     .c2p (host_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_host_data_4  (.pad (host_data[4]),     .c2p (host_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_host_data_5  (.pad (host_data[5]),     .c2p (host_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_host_data_6  (.pad (host_data[6]),     .c2p (host_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_host_data_7  (.pad (host_data[7]),     .c2p (host_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_host_valid   (.pad (host_valid),       .c2p (host_valid_core));
  sg13g2_IOPadOut16mA u_pad_host_last    (.pad (host_last),        .c2p (host_last_core));
  sg13g2_IOPadOut16mA u_pad_host_phase_0 (.pad (host_phase[0]),    .c2p (host_phase_core[0]));
  sg13g2_IOPadOut16mA u_pad_host_phase_1 (.pad (host_phase[1]),    .c2p (host_phase_core[1]));
  sg13g2_IOPadOut16mA u_pad_host_error   (.pad (host_error),       .c2p (host_error_core));
  sg13g2_IOPadIn      u_pad_host_ready   (.pad (host_ready_pad),   .p2c (host_ready_core));

  // north signals
  sg13g2_IOPadIn      u_pad_clk          (.pad (clk_pad),          .p2c (clk_core));
  sg13g2_IOPadIn      u_pad_rst_n        (.pad (rst_n_pad),        .p2c (rst_n_core));
  sg13g2_IOPadIn      u_pad_spi_sclk     (.pad (spi_sclk_pad),     .p2c (spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n     (.pad (spi_cs_n_pad),     .p2c (spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi     (.pad (spi_mosi_pad),     .p2c (spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso     (.pad (spi_miso),         .c2p (spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq          (.pad (irq),              .c2p (irq_core));

  // south signals
  sg13g2_IOPadIn      u_pad_scan_en      (.pad (scan_en_pad),      .p2c (scan_en_core));
  sg13g2_IOPadIn      u_pad_test_mode    (.pad (test_mode_pad),    .p2c (test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_in_0    (.pad (scan_in_pad[0]),   .p2c (scan_in_core[0]));
  sg13g2_IOPadIn      u_pad_scan_in_1    (.pad (scan_in_pad[1]),   .p2c (scan_in_core[1]));
  sg13g2_IOPadIn      u_pad_scan_in_2    (.pad (scan_in_pad[2]),   .p2c (scan_in_core[2]));
  sg13g2_IOPadIn      u_pad_scan_in_3    (.pad (scan_in_pad[3]),   .p2c (scan_in_core[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0   (.pad (scan_out[0]),      .c2p (scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1   (.pad (scan_out[1]),      .c2p (scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2   (.pad (scan_out[2]),      .c2p (scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3   (.pad (scan_out[3]),      .c2p (scan_out_core[3]));

  // supplies
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n3   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n3   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s2   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s3   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s3   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  // core
  madras_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .afe_clk    (afe_clk_core),
    .afe_data   (afe_data_core),
    .afe_phase  (afe_phase_core),
    .afe_frame  (afe_frame_core),
    .host_clk   (host_clk_core),
    .host_data  (host_data_core),
    .host_valid (host_valid_core),
    .host_last  (host_last_core),
    .host_phase (host_phase_core),
    .host_error (host_error_core),
    .host_ready (host_ready_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
