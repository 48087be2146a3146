// ----------------------------------------------------------------------------
// ldpc_dec_scan_shift_tb.sv : scan shift through the decoder's netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ldpc_dec_scan_shift_tb;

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

  // Shift mode, every other input idle
  ldpc_dec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_soft_rst   (1'b0),
    .ctl_start      (1'b0),
    .ctl_rate       (2'd0),
    .ctl_zw         (4'd0),
    .ctl_max_iter   (4'd0),
    .ctl_output     (1'b0),
    .ctl_phase      (2'd0),
    .ctl_busy       (),
    .ctl_done       (),
    .ctl_converged  (),
    .ctl_iterations (),
    .llr_wr_en      (1'b0),
    .llr_wr_addr    (8'd0),
    .llr_wr_data    (64'd0),
    .post_rd_en     (1'b0),
    .post_rd_addr   (8'd0),
    .post_rd_valid  (),
    .post_rd_data   (),
    .dec_valid      (),
    .dec_data       (),
    .dec_last       (),
    .dec_error      (),
    .dec_phase      (),
    .dec_ready      (1'b0),
    .bist_en        (1'b0),
    .bist_port      (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'd0),
    .bist_pattern   (2'd0),
    .bist_clear     (1'b0),
    .bist_fail      ()
  );

endmodule
