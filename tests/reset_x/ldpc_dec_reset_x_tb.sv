// ----------------------------------------------------------------------------
// ldpc_dec_reset_x_tb.sv : decoder outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ldpc_dec_reset_x_tb;

  // Clock period and the minimum reset length of the interface
  // specification, section 4.2
  localparam real CLK_PERIOD_NS   = 8.333;
  localparam real POWER_UP_NS     = 20.0;
  localparam real RESET_LENGTH_NS = 100.0;
  localparam int  RUN_CYCLES      = 400;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic        ctl_soft_rst;
  logic        ctl_start;
  logic [1:0]  ctl_rate;
  logic [3:0]  ctl_zw;
  logic [3:0]  ctl_max_iter;
  logic        ctl_output;
  logic [1:0]  ctl_phase;
  logic        llr_wr_en;
  logic [7:0]  llr_wr_addr;
  logic [63:0] llr_wr_data;
  logic        post_rd_en;
  logic [7:0]  post_rd_addr;
  logic        dec_ready;
  logic        bist_en;
  logic        bist_port;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;

  logic [3:0]  scan_out;
  logic        ctl_busy;
  logic        ctl_done;
  logic        ctl_converged;
  logic [3:0]  ctl_iterations;
  logic        post_rd_valid;
  logic [63:0] post_rd_data;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic        dec_error;
  logic [1:0]  dec_phase;
  logic [3:0]  bist_fail;

  logic        checking;
  int          checks;
  int          failures;

  ldpc_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_soft_rst   (ctl_soft_rst),
    .ctl_start      (ctl_start),
    .ctl_rate       (ctl_rate),
    .ctl_zw         (ctl_zw),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_output     (ctl_output),
    .ctl_phase      (ctl_phase),
    .ctl_busy       (ctl_busy),
    .ctl_done       (ctl_done),
    .ctl_converged  (ctl_converged),
    .ctl_iterations (ctl_iterations),
    .llr_wr_en      (llr_wr_en),
    .llr_wr_addr    (llr_wr_addr),
    .llr_wr_data    (llr_wr_data),
    .post_rd_en     (post_rd_en),
    .post_rd_addr   (post_rd_addr),
    .post_rd_valid  (post_rd_valid),
    .post_rd_data   (post_rd_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_error      (dec_error),
    .dec_phase      (dec_phase),
    .dec_ready      (dec_ready),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // Idle inputs
  initial begin
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    ctl_soft_rst = 1'b0;
    ctl_start    = 1'b0;
    ctl_rate     = '0;
    ctl_zw       = '0;
    ctl_max_iter = '0;
    ctl_output   = 1'b0;
    ctl_phase    = '0;
    llr_wr_en    = 1'b0;
    llr_wr_addr  = '0;
    llr_wr_data  = '0;
    post_rd_en   = 1'b0;
    post_rd_addr = '0;
    dec_ready    = 1'b0;
    bist_en      = 1'b0;
    bist_port    = 1'b0;
    bist_men     = 1'b0;
    bist_wen     = 1'b0;
    bist_ren     = 1'b0;
    bist_addr    = '0;
    bist_pattern = '0;
    bist_clear   = 1'b0;
  end

  task automatic check_known(input string name, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      $error("%0.3f ns: %s is unknown", $realtime, name);
    end
  endtask

  task automatic check_outputs();
    check_known("ctl_busy",       ctl_busy);
    check_known("ctl_done",       ctl_done);
    check_known("ctl_converged",  ctl_converged);
    check_known("ctl_iterations", ctl_iterations);
    check_known("post_rd_valid",  post_rd_valid);
    check_known("post_rd_data",   post_rd_data);
    check_known("dec_valid",      dec_valid);
    check_known("dec_data",       dec_data);
    check_known("dec_last",       dec_last);
    check_known("dec_error",      dec_error);
    check_known("dec_phase",      dec_phase);
    check_known("bist_fail",      bist_fail);
    check_known("scan_out",       scan_out);
  endtask

  // Every output at every falling edge of clk from the release on
  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // Power up from X, then the shortest reset
  initial begin
    checking = 1'b0;
    checks   = 0;
    failures = 0;
    rst_n    = 1'bx;
    #(POWER_UP_NS);
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    check_outputs();

    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (checks < RUN_CYCLES) begin
      $error("only %0d checks ran", checks);
    end
    $display("reset-x ldpc_dec: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
