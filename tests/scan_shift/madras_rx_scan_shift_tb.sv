// ----------------------------------------------------------------------------
// madras_rx_scan_shift_tb.sv : scan shift through the chip's netlists
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module madras_rx_scan_shift_tb;

  logic        clk;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  scan_shift_driver #(
    .CHAINS    (4),
    .PERIOD_NS (40.0)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, the other clocks stopped, every other input idle
  madras_rx dut (
    .afe_clk    (1'b0),
    .afe_data   (12'd0),
    .afe_phase  (2'd3),
    .afe_frame  (1'b0),
    .host_clk   (),
    .host_data  (),
    .host_valid (),
    .host_last  (),
    .host_phase (),
    .host_error (),
    .host_ready (1'b0),
    .clk        (clk),
    .rst_n      (1'b1),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .irq        (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
