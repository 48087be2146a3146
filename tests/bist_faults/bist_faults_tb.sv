// ----------------------------------------------------------------------------
// bist_faults_tb.sv : chip memory BIST against injected macro faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_faults_tb;

  import bist_fault_pkg::*;

  localparam real CLK_PERIOD_NS   = 8.333;
  localparam real AFE_PERIOD_NS   = 104.167;
  localparam real SPI_PERIOD_NS   = 100.0;
  localparam real RESET_LENGTH_NS = 100.0;
  localparam int  BIST_CYCLES     = 20504;
  localparam int  SETTLE_CYCLES   = 40;
  localparam int  MACROS          = 12;

  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h08;
  localparam logic [6:0] REG_BIST_CTRL   = 7'h0A;
  localparam logic [6:0] REG_BIST_STATUS = 7'h0B;

  // BIST_STATUS[15:4] in the order of the interface specification
  localparam string MACRO_NAMES [MACROS] = '{
    "u_fb_a0", "u_fb_a1", "u_fb_b0", "u_fb_b1", "u_fb_c0", "u_fb_c1",
    "u_fft_buf", "u_est_mem", "u_msg0", "u_msg1", "u_llr0", "u_llr1"
  };

  // ==========================================================================
  // Clocks, checks, watchdog
  // ==========================================================================

  logic   clk     = 1'b0;
  logic   afe_clk = 1'b0;
  longint cycle   = 0;
  longint watchdog_cycles = 0;
  int     errors  = 0;
  int     checks  = 0;

  initial begin
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      forever #(AFE_PERIOD_NS / 2.0) afe_clk = ~afe_clk;
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("CHECK FAIL cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint wanted);
    checks++;
    if (got != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, wanted));
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        host_clk;
  logic [7:0]  host_data;
  logic        host_valid;
  logic        host_last;
  logic [1:0]  host_phase;
  logic        host_error;
  logic [3:0]  scan_out;

  // No samples and no traffic: the datapath stays in soft reset
  madras_rx dut (
    .afe_clk    (afe_clk),
    .afe_data   (12'd0),
    .afe_phase  (2'd3),
    .afe_frame  (1'b0),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_phase (host_phase),
    .host_error (host_error),
    .host_ready (1'b1),
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  // One 32-bit transfer. spi_cs_n rises hold_ns after the last rising
  // spi_sclk edge and stays high for 100 ns.
  task automatic spi_transfer(input logic [31:0] frame, input real hold_ns, output logic [15:0] read_value);
    read_value = 16'd0;
    spi_mosi   = frame[31];
    spi_cs_n   = 1'b0;
    #(SPI_PERIOD_NS / 2.0);
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SPI_PERIOD_NS / 2.0);
      if (i < 16) read_value[i] = spi_miso;
      spi_sclk = 1'b1;
      if (i == 0) begin
        #(hold_ns);
        spi_cs_n = 1'b1;
        #(SPI_PERIOD_NS / 2.0 - hold_ns);
      end else begin
        #(SPI_PERIOD_NS / 2.0);
      end
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b1, address, 8'h00, data}, 10.0, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b0, address, 8'h00, 16'h0000}, SPI_PERIOD_NS / 2.0, data);
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================

  function automatic string macro_list(input logic [MACROS-1:0] mask);
    string text;
    text = "";
    for (int m = 0; m < MACROS; m++)
      if (mask[m]) text = {text, text == "" ? "" : ",", MACRO_NAMES[m]};
    return text == "" ? "none" : text;
  endfunction

  // Comma-separated instance names, or none
  task automatic macro_mask(input string names, input int session, output logic [MACROS-1:0] mask);
    int start;
    mask  = '0;
    start = 0;
    if (names == "none") return;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        string name;
        bit    known;
        name  = names.substr(start, i - 1);
        known = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
          if (MACRO_NAMES[m] == name) begin
            mask[m] = 1'b1;
            known   = 1'b1;
          end
        end
        if (!known) fail($sformatf("session %0d: '%s' is no macro instance of the chip", session, name));
        start = i + 1;
      end
    end
  endtask

  // BIST from a start in soft reset to its end, then its result and the
  // STATUS bits of its end
  task automatic run_session(input int session, input string expected_names, input string fault);
    logic [MACROS-1:0] expected;
    logic [15:0]       value;
    logic [15:0]       wanted;
    longint            start;

    macro_mask(expected_names, session, expected);
    wanted   = expected == '0 ? 16'h0002 : {expected, 4'b0100};
    $display("INFO session %0d: fault %s, expected failing macros %s", session, fault, expected_names);

    spi_write(REG_BIST_CTRL, 16'h0001);
    start = cycle;
    while (cycle - start < BIST_CYCLES + 64) @(negedge clk);
    spi_read(REG_BIST_STATUS, value);
    $display("INFO session %0d: BIST_STATUS 0x%04h, failing macros %s", session, value,
             macro_list(value[15:4]));
    checks++;
    if ($isunknown(value)) fail($sformatf("session %0d: BIST_STATUS 0x%04h has unknown bits", session, value));
    expect_equal($sformatf("session %0d: BIST_STATUS busy", session), value[0], 1'b0);
    expect_equal($sformatf("session %0d: BIST_STATUS pass", session), value[1], wanted[1]);
    expect_equal($sformatf("session %0d: BIST_STATUS fail", session), value[2], wanted[2]);
    checks++;
    if (value[15:4] !== expected)
      fail($sformatf("session %0d: failing macros %s, expected %s", session, macro_list(value[15:4]),
                     macro_list(expected)));

    spi_read(REG_STATUS, value);
    expect_equal($sformatf("session %0d: STATUS BIST done and not refused", session), value[5:4], 2'b01);
    spi_write(REG_STATUS, 16'h0030);

    // the model must have taken the fault, in as many macros as named
    if (fault != "none") begin
      expect_equal($sformatf("session %0d: macros that took the fault", session), placed[session],
                   $countones(expected));
      checks++;
      if (acted[session] == 0) fail($sformatf("session %0d: the fault changed no write", session));
      $display("INFO session %0d: fault in %0d macros, %0d writes changed", session, placed[session],
               acted[session]);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // +expectK names the macros that session K must report, +faultK its fault
  initial begin
    string expected_names;
    string fault;
    int    sessions;

    rst_n    = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #1.0;
    rst_n = 1'b0;
    #1.0;
    spi_cs_n = 1'b1;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    #(200.0);

    sessions = 0;
    while (sessions < SESSIONS && $value$plusargs($sformatf("expect%0d=%%s", sessions), expected_names))
      sessions++;
    if (sessions == 0) fail("no +expect0 given");
    watchdog_cycles = longint'(sessions + 1) * (BIST_CYCLES + 4000);

    spi_write(REG_CTRL, 16'h0001);
    repeat (SETTLE_CYCLES) @(negedge clk);

    for (int k = 0; k < sessions; k++) begin
      void'($value$plusargs($sformatf("expect%0d=%%s", k), expected_names));
      if (!$value$plusargs($sformatf("fault%0d=%%s", k), fault)) fault = "none";
      run_session(k, expected_names, fault);
    end

    $display("INFO %0d sessions, %0d checks, %0d failed, %0d cycles", sessions, checks, errors, cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
