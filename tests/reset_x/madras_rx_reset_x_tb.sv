// ----------------------------------------------------------------------------
// madras_rx_reset_x_tb.sv : chip outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module madras_rx_reset_x_tb;

  // Clock periods and the minimum reset length of the interface
  // specification, section 4.2
  localparam real CLK_PERIOD_NS     = 8.333;
  localparam real AFE_PERIOD_NS     = 104.167;
  localparam real SPI_PERIOD_NS     = 100.0;
  localparam real POWER_UP_NS       = 20.0;
  localparam real RESET_LENGTH_NS   = 100.0;
  localparam int  RUN_CYCLES        = 400;

  logic        clk;
  logic        afe_clk;
  logic        spi_sclk;
  logic        rst_n;
  logic [11:0] afe_data;
  logic [1:0]  afe_phase;
  logic        afe_frame;
  logic        host_ready;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;

  wire         host_clk;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_last;
  wire  [1:0]  host_phase;
  wire         host_error;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;

  logic        checking;
  int          checks;
  int          failures;

  madras_rx dut (
    .afe_clk    (afe_clk),
    .afe_data   (afe_data),
    .afe_phase  (afe_phase),
    .afe_frame  (afe_frame),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_phase (host_phase),
    .host_error (host_error),
    .host_ready (host_ready),
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Free-running clocks
  initial begin
    clk      = 1'b0;
    afe_clk  = 1'b0;
    spi_sclk = 1'b0;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      forever #(AFE_PERIOD_NS / 2.0) afe_clk = ~afe_clk;
      forever #(SPI_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;
    join_none
  end

  // Idle inputs
  initial begin
    afe_data   = '0;
    afe_phase  = 2'd3;
    afe_frame  = 1'b0;
    host_ready = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
  end

  task automatic check_known(input string name, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      $error("%0.3f ns: %s is unknown", $realtime, name);
    end
  endtask

  task automatic check_zero(input string name, input logic [63:0] value);
    checks++;
    if (value !== '0) begin
      failures++;
      $error("%0.3f ns: %s is %0h in reset, not 0", $realtime, name, value);
    end
  endtask

  task automatic check_outputs();
    check_known("host_clk",   host_clk);
    check_known("host_data",  host_data);
    check_known("host_valid", host_valid);
    check_known("host_last",  host_last);
    check_known("host_phase", host_phase);
    check_known("host_error", host_error);
    check_known("spi_miso",   spi_miso);
    check_known("irq",        irq);
    check_known("scan_out",   scan_out);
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

    // Outputs that section 4.2 holds at 0 during reset
    check_outputs();
    check_zero("host_clk",   host_clk);
    check_zero("host_data",  host_data);
    check_zero("host_valid", host_valid);
    check_zero("host_last",  host_last);
    check_zero("host_phase", host_phase);
    check_zero("host_error", host_error);
    check_zero("spi_miso",   spi_miso);
    check_zero("irq",        irq);

    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (checks < RUN_CYCLES) begin
      $error("only %0d checks ran", checks);
    end
    $display("reset-x madras_rx: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
