// ----------------------------------------------------------------------------
// madras_rx_tb.sv : self-checking testbench of the Madras-RX chip
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module madras_rx_tb;

  localparam int    AFE_LINES            = 262144;
  localparam int    EXPECT_LINES         = 8192;
  localparam int    CONFIG_LINES         = 64;
  localparam real   AFE_PERIOD_NS        = 104.167;
  localparam real   SPI_PERIOD_NS        = 100.0;
  localparam real   AFE_DRIVE_NS         = 20.0;
  localparam int    SYMBOL_SAMPLES       = 286;
  localparam real   RESET_LENGTH_NS      = 100.0;
  localparam int    SOFT_RESET_SETTLE    = 40;
  localparam int    SOFT_TAKEN_CYCLES    = 10;
  localparam real   STROBE_MARGIN_NS     = 4.5;
  localparam real   RELEASE_AFTER_AFE_NS = 5.0;
  localparam int    CLK_DOMAIN_EDGES     = 3;
  localparam int    AFE_SIDE_EDGES       = 3;
  localparam int    BIST_CYCLES          = 20504;
  localparam string CASE_DIR             = "tests/cases/";

  // Register addresses
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_FRAME_CFG   = 7'h02;
  localparam logic [6:0] REG_FRAME_LEN   = 7'h03;
  localparam logic [6:0] REG_DEC_CFG     = 7'h04;
  localparam logic [6:0] REG_IMPULSE     = 7'h05;
  localparam logic [6:0] REG_STATUS      = 7'h08;
  localparam logic [6:0] REG_IRQ_MASK    = 7'h09;
  localparam logic [6:0] REG_BIST_CTRL   = 7'h0A;
  localparam logic [6:0] REG_BIST_STATUS = 7'h0B;
  localparam logic [6:0] REG_FRAMES      = 7'h0C;
  localparam logic [6:0] REG_FAILS       = 7'h0D;

  // ==========================================================================
  // Clocks, plusargs, watchdog
  // ==========================================================================

  // Given at their declaration, so that no start state reaches them, and
  // clk starts low with no edge at time 0
  real         period_ns       = 8.333;
  string       test_name       = "workload";
  int          seed            = 1;
  logic        clk             = 1'b0;
  logic        afe_clk         = 1'b0;
  longint      cycle           = 0;
  int          errors          = 0;
  int          checks          = 0;
  longint      watchdog_cycles = 3000000;

  // xorshift, so that runs repeat whatever the simulator seeds
  int unsigned random_state    = 32'h9e3779b9;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e3779b9 ^ unsigned'(seed);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(real'(random_range(1, 1000)) * AFE_PERIOD_NS / 1000.0);
        forever #(AFE_PERIOD_NS / 2.0) afe_clk = ~afe_clk;
      end
    join
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("CHECK FAIL cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint wanted);
    checks++;
    if (got != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, wanted));
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [11:0] afe_data;
  logic [1:0]  afe_phase;
  logic        afe_frame;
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
  logic        host_ready;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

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

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 4'd0;
  end

  // Clock edges seen in reset. The first reset has acted once two rising
  // clk edges have passed with rst_n low. Until then the outputs may hold
  // any start state, so no monitor judges them.
  int reset_clocks = 0;
  bit reset_acted  = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_clocks <= reset_clocks + 1;
    else
      reset_clocks <= 0;
    if (rst_n === 1'b0 && reset_clocks >= 1) reset_acted <= 1'b1;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [15:0] afe_memory    [AFE_LINES];
  logic [11:0] expect_memory [EXPECT_LINES];
  logic [23:0] config_memory [CONFIG_LINES];
  int          afe_count;
  int          expect_count;
  int          config_count;
  string       case_name;
  string       interferer_cases [4] = '{"top_interferer_pass0", "top_interferer_pass1",
                                        "top_interferer_pass2", "top_interferer"};

  task automatic read_case(input string name);
    case_name = name;
    for (int i = 0; i < AFE_LINES; i++) afe_memory[i] = 16'hffff;
    for (int i = 0; i < EXPECT_LINES; i++) expect_memory[i] = 12'hfff;
    for (int i = 0; i < CONFIG_LINES; i++) config_memory[i] = 24'hffffff;
    $readmemh({CASE_DIR, name, ".afe.hex"}, afe_memory);
    $readmemh({CASE_DIR, name, ".expect.hex"}, expect_memory);
    $readmemh({CASE_DIR, name, ".cfg.hex"}, config_memory);
    afe_count = 0;
    while (afe_count < AFE_LINES && !afe_memory[afe_count][15]) afe_count++;
    expect_count = 0;
    while (expect_count < EXPECT_LINES && expect_memory[expect_count] != 12'hfff) expect_count++;
    config_count = 0;
    while (config_count < CONFIG_LINES && config_memory[config_count] != 24'hffffff) config_count++;
    if (afe_count == 0 || afe_count == AFE_LINES || expect_count == EXPECT_LINES ||
        config_count == CONFIG_LINES)
      fail($sformatf("case %s could not be read whole", name));
    $display("INFO case %s: %0d afe lines, %0d bytes, %0d register writes",
             name, afe_count, expect_count, config_count);
  endtask

  // ==========================================================================
  // Register shadow and frame geometry
  // ==========================================================================

  logic [15:0] shadow_frame_cfg;
  logic [15:0] shadow_frame_len;

  function automatic int codeword_bytes();
    int rows;
    case (shadow_frame_cfg[3:2])
      2'd0:    rows = 12;
      2'd1:    rows = 8;
      2'd2:    rows = 6;
      default: rows = 4;
    endcase
    return (24 - rows) * int'(shadow_frame_cfg[7:4]);
  endfunction

  // Codewords as the chip takes FRAME_LEN[7:5]: 0 as 1, above 4 as 4
  function automatic int frame_codewords();
    int codewords;
    codewords = int'(shadow_frame_len[7:5]);
    if (codewords < 1) codewords = 1;
    if (codewords > 4) codewords = 4;
    return codewords;
  endfunction

  // Data symbols as the chip takes FRAME_LEN[4:0]: 0 as 1, above 28 as 28
  function automatic int frame_samples();
    int symbols;
    symbols = int'(shadow_frame_len[4:0]);
    if (symbols < 1) symbols = 1;
    if (symbols > 28) symbols = 28;
    return (2 + symbols) * SYMBOL_SAMPLES;
  endfunction

  // ==========================================================================
  // AFE player
  // ==========================================================================

  // Lines from play_index to play_end are sent, the first of them on the
  // first afe_clk edge after play_after_ns. Otherwise the player sends
  // filler_lines phase 0 samples of random value, then case lines from
  // fill_index on with afe_frame cleared (samples of no frame) while
  // fill_on is set, and 3000 when it is not.
  int      play_index;
  int      play_end;
  real     play_after_ns;
  bit      fill_on;
  int      fill_index;
  int      phase_samples [3];
  real     frame_end_ns [3][8];
  int      frame_end_line [3][8];
  int      frame_end_count [3];
  int      frame_end_taken [3];
  int      frame_starts [3];
  int      line_in_flight;
  int      filler_lines;

  initial begin
    filler_lines   = 0;
    play_index     = 0;
    play_end       = 0;
    play_after_ns  = 0.0;
    fill_on        = 1'b0;
    fill_index     = 0;
    line_in_flight = -1;
    afe_data       = 12'd0;
    afe_phase      = 2'd3;
    afe_frame      = 1'b0;
    for (int p = 0; p < 3; p++) begin
      phase_samples[p]   = 0;
      frame_starts[p]    = 0;
      frame_end_count[p] = 0;
      frame_end_taken[p] = 0;
      for (int k = 0; k < 8; k++) begin
        frame_end_ns[p][k]   = 0.0;
        frame_end_line[p][k] = 0;
      end
    end
  end

  // The line driven after one edge is carried by the next edge
  always @(posedge afe_clk) begin
    if (line_in_flight >= 0) begin
      logic [15:0] line;
      int          p;
      line = afe_memory[line_in_flight];
      p    = int'(line[13:12]);
      if (p < 3) begin
        if (line[14]) begin
          phase_samples[p] = 0;
          frame_starts[p]++;
        end
        phase_samples[p]++;
        if (phase_samples[p] == frame_samples()) begin
          frame_end_ns[p][frame_end_count[p] % 8]   = $realtime;
          frame_end_line[p][frame_end_count[p] % 8] = line_in_flight;
          frame_end_count[p]++;
        end
      end
    end
    #(AFE_DRIVE_NS);
    line_in_flight = -1;
    if (play_index < play_end && $realtime + AFE_PERIOD_NS - AFE_DRIVE_NS > play_after_ns) begin
      logic [15:0] line;
      line           = afe_memory[play_index];
      afe_frame      = line[14];
      afe_phase      = line[13:12];
      afe_data       = line[11:0];
      line_in_flight = play_index;
      play_index++;
    end else if (filler_lines > 0) begin
      afe_frame = 1'b0;
      afe_phase = 2'd0;
      afe_data  = 12'(random_next());
      filler_lines--;
    end else if (fill_on) begin
      logic [15:0] line;
      line       = afe_memory[fill_index];
      afe_frame  = 1'b0;
      afe_phase  = line[13:12];
      afe_data   = line[11:0];
      fill_index = (fill_index + 1) % afe_count;
    end else begin
      afe_frame = 1'b0;
      afe_phase = 2'd3;
      afe_data  = 12'(random_next());
    end
  end

  task automatic play(input int first, input int last, input real after_ns);
    play_after_ns = after_ns;
    play_index    = first;
    play_end      = last;
  endtask

  task automatic fill(input bit on);
    fill_on    = on;
    fill_index = random_range(0, afe_count - 1);
  endtask

  task automatic wait_played();
    while (play_index < play_end) @(posedge afe_clk);
    @(posedge afe_clk);
    @(posedge afe_clk);
  endtask

  task automatic clear_frame_tracking();
    for (int p = 0; p < 3; p++) begin
      phase_samples[p] = 0;
      frame_starts[p]  = 0;
      frame_end_count[p] = 0;
      frame_end_taken[p] = 0;
    end
  endtask

  // ==========================================================================
  // Host receiver
  // ==========================================================================

  // Bytes are compared against expect_memory from expect_index on. The
  // receiver works on the clk falling edge, where host outputs are stable.
  int      expect_index;
  int      expect_limit;
  bit      receiver_open;
  bit      compare_failed_data;
  int      extra_bytes;
  int      frames_received [3];
  int      error_bytes;
  longint  latency_first;
  int      latency_phase;
  int      ready_mode;
  int      ready_low_left;
  int      held_count;
  bit      host_clk_previous;
  bit      valid_previous;
  bit      ready_sampled;
  int      ready_pulse_edge;
  int      east_changes;
  int      bytes_taken;
  logic [11:0] byte_previous;
  bit      held_byte;
  logic [11:0] held_value;
  int      since_rise;
  int      level_length;
  bit      host_clk_running;
  logic [11:0] outputs_previous;

  initial begin
    expect_index      = 0;
    expect_limit      = 0;
    receiver_open     = 1'b0;
    compare_failed_data = 1'b0;
    extra_bytes       = 0;
    error_bytes       = 0;
    latency_first     = -1;
    latency_phase     = -1;
    ready_mode        = 0;
    ready_low_left    = 0;
    held_count        = 0;
    host_ready        = 1'b1;
    host_clk_previous = 1'b0;
    valid_previous    = 1'b0;
    ready_sampled     = 1'b0;
    ready_pulse_edge  = -1;
    east_changes      = 0;
    bytes_taken       = 0;
    byte_previous     = 12'd0;
    held_byte         = 1'b0;
    held_value        = 12'd0;
    since_rise        = 0;
    level_length      = 0;
    host_clk_running  = 1'b0;
    outputs_previous  = 12'd0;
    for (int p = 0; p < 3; p++) frames_received[p] = 0;
  end

  task automatic take_byte(input logic [11:0] value, input real edge_ns);
    int p;
    p = int'(value[9:8]);
    if (!receiver_open || expect_index >= expect_limit) begin
      extra_bytes++;
      fail($sformatf("unexpected host byte %03x", value));
      return;
    end
    checks++;
    bytes_taken++;
    if (expect_memory[expect_index][11]) error_bytes++;
    if (expect_memory[expect_index][11] && !compare_failed_data) begin
      if (value[11:8] !== expect_memory[expect_index][11:8])
        fail($sformatf("byte %0d: error/last/phase %01x, expected %01x", expect_index,
                       value[11:8], expect_memory[expect_index][11:8]));
    end else if (value !== expect_memory[expect_index]) begin
      fail($sformatf("byte %0d: %03x, expected %03x", expect_index, value,
                     expect_memory[expect_index]));
    end
    expect_index++;
    if (value[10] && p < 3) begin
      frames_received[p]++;
      if (frame_end_taken[p] < frame_end_count[p]) begin
        longint latency;
        int     slot;
        slot    = frame_end_taken[p] % 8;
        latency = longint'((edge_ns - frame_end_ns[p][slot]) / period_ns);
        $display("INFO frame of phase %0d: last sample on afe line %0d, last byte %0d cycles later",
                 p, frame_end_line[p][slot], latency);
        if (latency_first < 0) begin
          latency_first = latency;
          latency_phase = p;
        end
        frame_end_taken[p]++;
      end
    end
  endtask

  always @(negedge clk) begin
    logic [11:0] outputs_now;
    outputs_now = {host_error, host_last, host_phase, host_data};

    if (rst_n !== 1'b1 || !reset_acted) begin
      host_clk_previous = 1'b0;
      valid_previous    = 1'b0;
      ready_sampled     = 1'b0;
      held_byte         = 1'b0;
      host_clk_running  = 1'b0;
      level_length      = 0;
    end else begin
      // Transfer on a rising host_clk edge: the values before it, and
      // host_ready as the chip sampled it three clk cycles after the last rise
      if (host_clk === 1'b1 && !host_clk_previous) begin
        if (held_byte) begin
          assert (valid_previous && byte_previous === held_value)
            else fail($sformatf("host byte %03x withdrawn or changed to %03x (valid %0d) while not taken",
                                held_value, byte_previous, valid_previous));
          held_byte = 1'b0;
        end
        if (valid_previous && ready_sampled) begin
          take_byte(byte_previous, $realtime - period_ns / 2.0);
        end else if (valid_previous) begin
          held_byte  = 1'b1;
          held_value = byte_previous;
          held_count++;
        end
        since_rise = 0;
        update_ready();
      end else begin
        since_rise++;
        if (since_rise == 1 && ready_mode == 2 && random_range(0, 1) == 1) update_ready();
      end

      // host_ready driven here is the value at the next clk edge, the
      // (since_rise + 1)th after the rise; the chip samples the third
      if (ready_mode == 3) host_ready = ready_pulse_edge == (since_rise + 1) % 4;
      if (since_rise == 2) ready_sampled = host_ready;

      // host_clk is clk divided by four, two cycles high and two low
      if (host_clk !== host_clk_previous) begin
        if (host_clk_running)
          assert (level_length == 2)
            else fail($sformatf("host_clk level held %0d cycles", level_length));
        host_clk_running = 1'b1;
        level_length     = 1;
      end else begin
        level_length++;
      end

      // East outputs change only one cycle after the edge that raises host_clk
      if ({host_valid, outputs_now} !== {valid_previous, outputs_previous}) begin
        east_changes++;
        checks++;
        assert (since_rise == 1)
          else fail($sformatf("east outputs changed %0d cycles after host_clk rose", since_rise));
      end

      host_clk_previous = host_clk === 1'b1;
      valid_previous    = host_valid === 1'b1;
      byte_previous     = outputs_now;
    end
    outputs_previous = outputs_now;
  end

  // ready_mode 0 keeps host_ready high, 1 and 2 toggle it with long low
  // stretches, 2 also moves some changes to the second cycle after the edge,
  // and 3 raises it for one clk edge only, the ready_pulse_edge-th after the
  // rise
  task automatic update_ready();
    if (ready_mode == 3) begin
      return;
    end else if (ready_mode == 0) begin
      host_ready = 1'b1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      host_ready = 1'b0;
    end else if (random_range(1, 60) == 1) begin
      ready_low_left = random_range(10, 300);
      host_ready     = 1'b0;
    end else begin
      host_ready = random_range(1, 3) != 1;
    end
  endtask

  // Outputs at rest in reset; no unknown control output after it
  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_clocks >= 2) begin
      assert ({host_clk, host_valid, host_data, host_last, host_phase, host_error, spi_miso, irq} === '0)
        else fail("host_clk, an east output, spi_miso or irq not 0 while rst_n is low");
    end else if (rst_n === 1'b1 && reset_acted) begin
      assert (!$isunknown({host_clk, host_valid, irq}))
        else fail("unknown control output after reset");
      if (host_valid === 1'b1)
        assert (!$isunknown({host_data, host_last, host_phase, host_error}))
          else fail("unknown host byte");
    end
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  // A transfer of the first bits bits of frame, from bit 63 down: 32 for
  // one whole transfer, 64 for two under one spi_cs_n. spi_cs_n rises
  // hold_ns after the last rising spi_sclk edge and then stays high
  // 100 ns, the minimum. With spi_start_now the transfer starts at once and
  // its first rising spi_sclk edge comes 50 ns later, otherwise at a random
  // point of the clk cycle and 100 ns later. spi_miso must be 0 outside the
  // data bits of a read.
  real    spi_last_rise_ns;
  longint spi_last_rise_cycle;
  real    spi_select_end_ns;
  bit     spi_start_now;
  bit     spi_reset_seen;
  longint irq_rise_cycle;
  bit     irq_previous;

  initial begin
    spi_last_rise_ns    = 0.0;
    spi_last_rise_cycle = 0;
    spi_select_end_ns   = 0.0;
    spi_start_now       = 1'b0;
    spi_reset_seen      = 1'b0;
    irq_rise_cycle      = -1;
    irq_previous        = 1'b0;
  end

  // The rising clk edge that raised irq, counted as cycle counts them
  always @(negedge clk) begin
    if (reset_acted && irq === 1'b1 && !irq_previous) irq_rise_cycle = cycle;
    irq_previous = irq === 1'b1;
  end

  task automatic spi_transfer(input logic [63:0] frame, input int bits, input real hold_ns,
                              output logic [15:0] read_value);
    read_value     = 16'd0;
    spi_reset_seen = 1'b0;
    if (!spi_start_now) #(real'(random_range(0, 997)) / 10.0);
    spi_mosi = frame[63];
    spi_cs_n = 1'b0;
    if (!spi_start_now) #(SPI_PERIOD_NS / 2.0);
    for (int i = 63; i > 63 - bits; i--) begin
      bit read_bit;
      read_bit = !frame[i - i % 32 + 31] && i % 32 < 16;
      spi_mosi = frame[i];
      #(SPI_PERIOD_NS / 2.0);
      if (read_bit) read_value[i % 32] = spi_miso;
      else if (spi_miso !== 1'b0 && !spi_reset_seen) fail($sformatf("spi_miso high outside read data, bit %0d", i));
      spi_sclk            = 1'b1;
      spi_last_rise_ns    = $realtime;
      spi_last_rise_cycle = cycle;
      if (i == 64 - bits) begin
        #(hold_ns);
        spi_cs_n          = 1'b1;
        spi_select_end_ns = $realtime;
        #(SPI_PERIOD_NS / 2.0 - hold_ns);
        spi_sclk = 1'b0;
      end else begin
        #(SPI_PERIOD_NS / 2.0);
        spi_sclk = 1'b0;
      end
    end
    spi_cs_n = 1'b1;
    #(spi_select_end_ns + SPI_PERIOD_NS - $realtime);
  endtask

  // spi_sclk pulses with a whole write on spi_mosi while spi_cs_n is high,
  // which must not reach any register
  task automatic spi_clock_deselected(input logic [31:0] frame);
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SPI_PERIOD_NS / 2.0);
      spi_sclk = 1'b1;
      #(SPI_PERIOD_NS / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD_NS);
  endtask

  // spi_miso is 0 while spi_cs_n is high
  always @(negedge clk) begin
    if (reset_acted && spi_cs_n === 1'b1 && rst_n === 1'b1)
      assert (spi_miso === 1'b0) else fail("spi_miso high while spi_cs_n is high");
  end

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b1, address, 8'h00, data, 32'd0}, 32, 10.0, unused);
    if (address == REG_FRAME_CFG) shadow_frame_cfg = data;
    if (address == REG_FRAME_LEN) shadow_frame_len = data;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b0, address, 8'h00, 16'h0000, 32'd0}, 32, SPI_PERIOD_NS / 2.0, data);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] wanted,
                                input string what);
    logic [15:0] value;
    spi_read(address, value);
    expect_equal($sformatf("%s (register 0x%02x)", what, address), value, wanted);
  endtask

  // ==========================================================================
  // Flows
  // ==========================================================================

  // rst_n falls and rises at arbitrary points of every clock
  task automatic chip_reset(input real length_ns);
    #(real'(random_range(1, 9973)) / 100.0);
    rst_n          = 1'b0;
    spi_reset_seen = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    shadow_frame_cfg = 16'h00a2;
    shadow_frame_len = 16'h009c;
  endtask

  // Settings change only in soft reset, as the register section requires
  task automatic configure();
    spi_write(REG_CTRL, 16'h0001);
    for (int i = 0; i < config_count; i++)
      spi_write(config_memory[i][22:16], config_memory[i][15:0]);
    spi_write(REG_CTRL, 16'h0000);
  endtask

  task automatic open_receiver();
    expect_index  = 0;
    expect_limit  = expect_count;
    receiver_open = 1'b1;
    clear_frame_tracking();
  endtask

  task automatic wait_bytes(input longint limit_cycles);
    longint start;
    start = cycle;
    while (expect_index < expect_limit && cycle - start < limit_cycles) @(negedge clk);
    if (expect_index < expect_limit)
      fail($sformatf("case %s: %0d of %0d bytes after %0d cycles", case_name, expect_index,
                     expect_limit, limit_cycles));
  endtask

  // Configure, play the whole case and check every byte
  task automatic run_case(input string name);
    read_case(name);
    configure();
    open_receiver();
    play(0, afe_count, 0.0);
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
    $display("INFO case %s: %0d bytes checked, %0d with error set", name, expect_index, error_bytes);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The workload's settings are the reset values, so its case can start
  // right after a chip reset. The clk domain leaves reset on the 2nd rising
  // clk edge and the afe_clk side on the 2nd afe_clk edge after that, each
  // plus one for a metastable first stage, and its first frame strobe comes
  // on the afe_clk edge after that one. rst_n falls and rises 5 ns after
  // afe_clk edges, so that the clk domain leaves reset before the next one.
  // Phase 0 samples come on the edges before the fall and on the two edges
  // after the rise, which the west port must not take. Phase 0 of the case
  // starts with 63 silent samples and a full-scale impulse, the last sample
  // that the impulse detector averages without judging it, so a sample
  // taken before the case would erase the impulse and change the failed
  // codewords, whose bytes the model gives exactly. The latency cases differ
  // from the workload in FRAME_CFG alone (frame_cfg), so their registers are
  // written in a soft reset after the chip reset, and their first sample
  // follows its release.
  task automatic run_frame_latency(input string name, input logic [15:0] frame_cfg);
    logic [15:0] value;
    read_case(name);
    for (int i = 0; i < config_count; i++)
      case (config_memory[i][22:16])
        REG_FRAME_CFG: expect_equal({name, " FRAME_CFG"}, config_memory[i][15:0], frame_cfg);
        REG_FRAME_LEN: expect_equal({name, " FRAME_LEN against its reset value"}, config_memory[i][15:0], 16'h009c);
        REG_DEC_CFG:   expect_equal({name, " DEC_CFG against its reset value"}, config_memory[i][15:0], 16'h0038);
        REG_IMPULSE:   expect_equal({name, " IMPULSE against its reset value"}, config_memory[i][15:0], 16'h0008);
        default:       fail({name, " writes a register that the bench does not expect"});
      endcase
    open_receiver();
    compare_failed_data = 1'b1;
    fork
      begin
        filler_lines = 1000;
        repeat (3) @(posedge afe_clk);
        #(RELEASE_AFTER_AFE_NS);
        rst_n          = 1'b0;
        spi_reset_seen = 1'b1;
        #(RESET_LENGTH_NS);
        @(posedge afe_clk);
        #(RELEASE_AFTER_AFE_NS);
        rst_n            = 1'b1;
        shadow_frame_cfg = 16'h00a2;
        shadow_frame_len = 16'h009c;
      end
      begin
        @(posedge rst_n);
        filler_lines = 2;
        repeat (CLK_DOMAIN_EDGES) @(posedge clk);
        repeat (AFE_SIDE_EDGES) @(posedge afe_clk);
        if (frame_cfg != 16'h00a2) configure();
        play(0, afe_count, $realtime);
      end
    join
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
    $display("INFO case %s: %0d bytes checked, %0d with error set", case_name, expect_index, error_bytes);
    if (latency_first < 0) begin
      fail("no frame latency measured");
    end else begin
      expect_equal("phase of the first frame out", latency_phase, 0);
      $display("FIGURE frame_latency %0d", latency_first);
    end
    spi_read(REG_FAILS, value);
    expect_equal("FAILS", value, error_bytes / codeword_bytes());
    spi_read(REG_FRAMES, value);
    expect_equal("FRAMES", value, frames_received[0] + frames_received[1] + frames_received[2]);
    spi_read(REG_STATUS, value);
    expect_equal("STATUS frame decoded and codeword failed", value & 16'h0041, 16'h0041);
  endtask

  // The case's expected bytes come from the integer model of the
  // specification's arithmetic, so the data of failed codewords is compared
  // too
  task automatic run_passes();
    compare_failed_data = 1'b1;
    run_case("top_passes");
    compare_failed_data = 1'b0;
  endtask

  // By the integer model the frame's codeword fails passes 1 and 2 and
  // decodes on pass 3, once the refinements have estimated the
  // interferers. The same samples are played with DEC_CFG allowing one, two
  // and three passes, so the error flags show the pass that decodes. They
  // are played first with the pass field at 0, which the chip takes as one.
  task automatic run_interferer();
    logic [15:0] value;
    int          failed;
    int          failed_total;
    compare_failed_data = 1'b1;
    failed_total        = 0;
    foreach (interferer_cases[n]) begin
      error_bytes = 0;
      run_case(interferer_cases[n]);
      failed = 0;
      for (int i = 0; i < expect_count; i += codeword_bytes())
        if (expect_memory[i][11]) failed++;
      expect_equal($sformatf("failed codewords of %s", interferer_cases[n]), failed, n < 3 ? 1 : 0);
      failed_total += failed;
      spi_read(REG_FAILS, value);
      expect_equal($sformatf("FAILS after %s", interferer_cases[n]), value, failed_total);
      spi_read(REG_FRAMES, value);
      expect_equal($sformatf("FRAMES after %s", interferer_cases[n]), value, n + 1);
      spi_read(REG_STATUS, value);
      expect_equal($sformatf("STATUS frame decoded and codeword failed after %s", interferer_cases[n]),
                   value & 16'h0041, failed > 0 ? 16'h0041 : 16'h0001);
      spi_write(REG_STATUS, 16'h0041);
    end
    compare_failed_data = 1'b0;
  endtask

  // The case must write exactly the settings that the run is about
  task automatic expect_settings(input logic [15:0] frame_cfg, input logic [15:0] frame_len,
                                 input logic [15:0] dec_cfg);
    bit seen [3];
    seen = '{1'b0, 1'b0, 1'b0};
    for (int i = 0; i < config_count; i++)
      case (config_memory[i][22:16])
        REG_FRAME_CFG: begin
          expect_equal({case_name, " FRAME_CFG"}, config_memory[i][15:0], frame_cfg);
          seen[0] = 1'b1;
        end
        REG_FRAME_LEN: begin
          expect_equal({case_name, " FRAME_LEN"}, config_memory[i][15:0], frame_len);
          seen[1] = 1'b1;
        end
        REG_DEC_CFG: begin
          expect_equal({case_name, " DEC_CFG"}, config_memory[i][15:0], dec_cfg);
          seen[2] = 1'b1;
        end
        REG_IMPULSE: ;
        default: fail({case_name, " writes a register that the bench does not expect"});
      endcase
    checks++;
    if (!(seen[0] && seen[1] && seen[2]))
      fail({case_name, " leaves FRAME_CFG, FRAME_LEN or DEC_CFG at its reset value"});
  endtask

  // A case of the given frames whose every codeword must decode: every byte
  // and its flags from the integer model, every frame delivered, none
  // dropped with an overrun bit, FRAMES and FAILS stepped by the case alone
  task automatic run_clean_case(input string name, input int frames, input logic [15:0] frame_cfg,
                                input logic [15:0] frame_len, input logic [15:0] dec_cfg);
    logic [15:0] value;
    logic [15:0] frames_before;
    logic [15:0] fails_before;
    int          frames_expected;
    int          failed_expected;
    int          frames_started;
    read_case(name);
    expect_settings(frame_cfg, frame_len, dec_cfg);
    frames_expected = 0;
    failed_expected = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_memory[i][10]) frames_expected++;
      if (expect_memory[i][11]) failed_expected++;
    end
    expect_equal({name, " frames in the expected bytes"}, frames_expected, frames);
    expect_equal({name, " expected bytes with error set"}, failed_expected, 0);

    spi_read(REG_FRAMES, frames_before);
    spi_read(REG_FAILS, fails_before);
    spi_write(REG_STATUS, 16'h007f);
    for (int p = 0; p < 3; p++) frames_received[p] = 0;
    error_bytes         = 0;
    compare_failed_data = 1'b1;
    configure();
    expect_equal({name, " expected bytes against frames and codewords"}, expect_count,
                 frames * frame_codewords() * codeword_bytes());
    open_receiver();
    play(0, afe_count, 0.0);
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
    compare_failed_data = 1'b0;
    $display("INFO case %s: %0d bytes checked", name, expect_index);

    frames_started = 0;
    for (int p = 0; p < 3; p++) begin
      expect_equal($sformatf("%s frames delivered on phase %0d against frames started", name, p),
                   frames_received[p], frame_starts[p]);
      frames_started += frame_starts[p];
    end
    expect_equal({name, " frames started"}, frames_started, frames);
    spi_read(REG_FRAMES, value);
    expect_equal({name, " FRAMES stepped"}, 16'(value - frames_before), frames);
    spi_read(REG_FAILS, value);
    expect_equal({name, " FAILS stepped"}, 16'(value - fails_before), 0);
    spi_read(REG_STATUS, value);
    expect_equal({name, " STATUS frame decoded, overrun bits and codeword failed"},
                 value & 16'h004f, 16'h0001);
  endtask

  // Settings outside their ranges, as the chip takes them: 0 data symbols
  // as 1, 29 as 28, and 6 codewords as 4. Both symbol cases send a second
  // frame on the phase once the first has been decoded.
  task automatic run_ranges(input string which);
    if (which == "ranges" || which == "nsym0")
      run_clean_case("top_nsym0", 2, 16'h0012, 16'h0020, 16'h0018);
    if (which == "ranges" || which == "nsym29")
      run_clean_case("top_nsym29", 2, 16'h00a2, 16'h009d, 16'h0038);
    if (which == "ranges" || which == "ncw6")
      run_clean_case("top_ncw6", 1, 16'h0016, 16'h00c8, 16'h0017);
  endtask

  // Both iterations of the only pass fail, and the check sweep after the
  // second finds a zero syndrome, so the codeword converges: its bytes
  // leave once, without host_error, and FAILS and STATUS[6] stay clear
  task automatic run_syndrome();
    run_clean_case("top_syndrome", 1, 16'h0052, 16'h0024, 16'h0012);
  endtask

  // The rate-5/6 case is left out to keep the chip runs within 40 s; the
  // partition bench decodes that rate
  task automatic run_modes();
    run_case("top_modes_bpsk");
    run_case("top_modes_qpsk");
    run_case("top_modes_qam16");
  endtask

  task automatic run_erased();
    logic [15:0] value;
    int          failed_bytes;
    run_case("top_erased");
    failed_bytes = 0;
    for (int i = 0; i < expect_count; i++)
      if (expect_memory[i][9:8] == 2'd1) begin
        expect_equal("error flag of the erased frame's expected bytes", expect_memory[i][11], 1);
        failed_bytes++;
      end
    expect_equal("bytes of the erased frame", failed_bytes, 2 * codeword_bytes());
    spi_read(REG_FAILS, value);
    expect_equal("FAILS after the erased frame", value, failed_bytes / codeword_bytes());
    spi_read(REG_STATUS, value);
    expect_equal("STATUS codeword failed", value[6], 1);
  endtask

  task automatic run_backtoback();
    logic [15:0] value;
    logic [3:1]  overrun;
    read_case("top_backtoback");
    configure();
    spi_write(REG_IRQ_MASK, 16'h000e);
    spi_write(REG_CTRL, 16'h0002);
    open_receiver();
    play(0, afe_count, 0.0);
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);

    // A phase whose frames outnumber its delivered frames has overrun
    for (int p = 0; p < 3; p++) overrun[p + 1] = frame_starts[p] > frames_received[p];
    expect_equal("phases with a dropped frame", overrun, 3'b001);
    spi_read(REG_STATUS, value);
    expect_equal("STATUS overrun bits", value[3:1], overrun);
    expect_equal("irq after the overrun", irq, 1);

    // W1C: a zero leaves the bit, a one clears it and drops irq
    spi_write(REG_STATUS, 16'h0000);
    spi_read(REG_STATUS, value);
    expect_equal("STATUS overrun after writing 0", value[3:1], overrun);
    spi_write(REG_STATUS, {12'd0, overrun, 1'b0});
    spi_read(REG_STATUS, value);
    expect_equal("STATUS overrun after writing 1", value[3:1], 0);
    repeat (10) @(negedge clk);
    expect_equal("irq after clearing the overrun", irq, 0);
  endtask

  // The aligned frames, the first bytes taken one at a time by host_ready
  // pulses at each offset, the rest with the host holding host_ready low
  // at times
  task automatic run_aligned();
    read_case("top_aligned");
    configure();
    open_receiver();
    ready_mode       = 3;
    ready_pulse_edge = -1;
    play(0, afe_count, 0.0);
    ready_offsets(4);
    ready_mode = 2;
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
    ready_mode = 0;
    $display("INFO case %s: %0d bytes checked, %0d with error set", case_name, expect_index, error_bytes);
  endtask

  // The bench stands just after the clk edge that follows a host_clk rise
  task automatic wait_after_rise();
    @(negedge clk);
    while (since_rise != 0) @(negedge clk);
    @(posedge clk);
  endtask

  // host_ready high for exactly one clk edge, at each of the four offsets
  // from the edge that raises host_clk. Only a pulse on the third edge
  // after it, where the chip samples, may move a byte, which the chip then
  // replaces on the clk edge after the next rise.
  task automatic ready_offsets(input int bytes);
    logic [12:0] held;
    int          taken;
    longint      start;
    start = cycle;
    while (host_valid !== 1'b1 && cycle - start < 400000) @(negedge clk);
    if (host_valid !== 1'b1) fail("no byte for the host_ready offsets");
    for (int n = 0; n < bytes && host_valid === 1'b1; n++) begin
      for (int offset = 0; offset < 4; offset++) begin
        wait_after_rise();
        held  = {host_valid, host_error, host_last, host_phase, host_data};
        taken = expect_index;
        ready_pulse_edge = offset;
        wait_after_rise();
        ready_pulse_edge = -1;
        @(negedge clk);
        if (offset == 3) begin
          expect_equal($sformatf("bytes taken by a host_ready pulse at offset %0d", offset),
                       expect_index, taken + 1);
          if (expect_memory[taken + 1] !== expect_memory[taken])
            expect_equal("east outputs one clk cycle after the rise that took the byte changed",
                         {host_valid, host_error, host_last, host_phase, host_data} != held, 1);
        end else begin
          expect_equal($sformatf("bytes taken by a host_ready pulse at offset %0d", offset),
                       expect_index, taken);
          expect_equal($sformatf("east outputs after a host_ready pulse at offset %0d", offset),
                       {host_valid, host_error, host_last, host_phase, host_data}, held);
        end
      end
    end
  endtask

  // BIST ends 20,504 cycles after its start, which is applied after the last
  // spi_sclk edge of the write at start_ns. A read whose command byte ends
  // 40 cycles before that must return busy, although its data bits leave
  // after the end, since a read returns the value at the moment it is
  // taken. The next read must show the pass. The spi run's read is an even
  // one since the chip reset and the bist run's an odd one, so the read
  // request toggle falls in one and rises in the other.
  task automatic check_bist_end(input real start_ns, input string label);
    logic [15:0] value;
    #(start_ns + real'(BIST_CYCLES - 40) * period_ns - 750.0 - $realtime);
    spi_start_now = 1'b1;
    spi_read(REG_BIST_STATUS, value);
    spi_start_now = 1'b0;
    expect_equal({label, ": BIST_STATUS taken 40 cycles before the end"}, value, 16'h0001);
    spi_read(REG_BIST_STATUS, value);
    expect_equal({label, ": BIST_STATUS at the next read, every macro good"}, value, 16'h0002);
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [6:0]  rw_address [6];
    logic [15:0] rw_first [6];
    logic [15:0] rw_second [6];
    logic [6:0]  unlisted [8];

    unlisted = '{7'h06, 7'h07, 7'h0e, 7'h0f, 7'h10, 7'h20, 7'h40, 7'h7f};

    // Reset values, unlisted addresses
    check_register(REG_ID,          16'h4d52, "ID");
    check_register(REG_CTRL,        16'h0000, "CTRL reset value");
    check_register(REG_FRAME_CFG,   16'h00a2, "FRAME_CFG reset value");
    check_register(REG_FRAME_LEN,   16'h009c, "FRAME_LEN reset value");
    check_register(REG_DEC_CFG,     16'h0038, "DEC_CFG reset value");
    check_register(REG_IMPULSE,     16'h0008, "IMPULSE reset value");
    check_register(REG_STATUS,      16'h0000, "STATUS reset value");
    check_register(REG_IRQ_MASK,    16'h0000, "IRQ_MASK reset value");
    check_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS reset value");
    check_register(REG_FRAMES,      16'h0000, "FRAMES reset value");
    check_register(REG_FAILS,       16'h0000, "FAILS reset value");
    foreach (unlisted[k]) begin
      spi_write(unlisted[k], 16'hffff);
      check_register(unlisted[k], 16'h0000, "unlisted address");
    end

    // Read-back, each write with spi_cs_n rising 10 ns after the last edge
    rw_address = '{REG_FRAME_CFG, REG_FRAME_LEN, REG_DEC_CFG, REG_IMPULSE, REG_IRQ_MASK, REG_CTRL};
    rw_first   = '{16'h0075,      16'h0063,      16'h0025,    16'h000d,    16'h0055,     16'h0002};
    rw_second  = '{16'h008a,      16'h005c,      16'h001a,    16'h0002,    16'h002a,     16'h0000};
    for (int k = 0; k < 6; k++) spi_write(rw_address[k], rw_first[k]);
    for (int k = 0; k < 6; k++) check_register(rw_address[k], rw_first[k], "read-back");
    for (int k = 0; k < 6; k++) spi_write(rw_address[k], rw_second[k]);
    for (int k = 0; k < 6; k++) check_register(rw_address[k], rw_second[k], "second read-back");
    // Bits outside the fields read 0
    spi_write(REG_FRAME_CFG, 16'hffff);
    check_register(REG_FRAME_CFG, 16'h00ff, "FRAME_CFG after writing ffff");
    spi_write(REG_FRAME_LEN, 16'hffff);
    check_register(REG_FRAME_LEN, 16'h00ff, "FRAME_LEN after writing ffff");
    spi_write(REG_DEC_CFG, 16'hffff);
    check_register(REG_DEC_CFG, 16'h003f, "DEC_CFG after writing ffff");
    spi_write(REG_IMPULSE, 16'hffff);
    check_register(REG_IMPULSE, 16'h000f, "IMPULSE after writing ffff");
    spi_write(REG_IRQ_MASK, 16'hff80);
    check_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after writing ff80");
    spi_write(REG_CTRL, 16'hfffc);
    check_register(REG_CTRL, 16'h0000, "CTRL after writing fffc");
    check_register(REG_BIST_CTRL, 16'h0000, "BIST_CTRL");
    for (int k = 0; k < 6; k++) spi_write(rw_address[k], rw_second[k]);

    // A write and a read under one spi_cs_n: the read sees the write
    begin
      logic [15:0] read_value;
      spi_transfer({1'b1, REG_FRAME_LEN, 8'h00, 16'h0041, 1'b0, REG_FRAME_LEN, 8'h00, 16'h0000},
                   64, SPI_PERIOD_NS / 2.0, read_value);
      expect_equal("FRAME_LEN read in the transfer after its write", read_value, 16'h0041);
      spi_write(REG_FRAME_LEN, rw_second[1]);
    end

    check_register(REG_ID, 16'h4d52, "ID after writes");
    spi_write(REG_ID, 16'h1234);
    check_register(REG_ID, 16'h4d52, "ID after a write to it");

    // Transfers cut short have no effect
    for (int bits = 1; bits < 32; bits += 5) begin
      logic [15:0] unused;
      spi_transfer({1'b1, REG_DEC_CFG, 8'h00, 16'h0011, 32'd0}, bits, SPI_PERIOD_NS / 2.0, unused);
      check_register(REG_DEC_CFG, rw_second[2], "DEC_CFG after a cut transfer");
    end
    begin
      logic [15:0] unused;
      spi_transfer({1'b1, REG_DEC_CFG, 8'h00, 16'h0011, 32'd0}, 31, 10.0, unused);
      check_register(REG_DEC_CFG, rw_second[2], "DEC_CFG after 31 bits");
    end

    // W1C and irq, with the BIST refused bit: no soft reset, so start is refused
    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_IRQ_MASK, 16'h0020);
    spi_write(REG_BIST_CTRL, 16'h0001);
    check_register(REG_STATUS, 16'h0020, "STATUS after a refused BIST start");
    check_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a refused start");
    expect_equal("irq with irq_enable clear", irq, 0);
    spi_write(REG_CTRL, 16'h0002);
    repeat (20) @(negedge clk);
    expect_equal("irq with irq_enable and mask set", irq, 1);
    spi_write(REG_IRQ_MASK, 16'h0000);
    repeat (20) @(negedge clk);
    expect_equal("irq with the mask clear", irq, 0);

    // The write crosses to clk through the two-stage synchronizer, which
    // takes three cycles, and is applied within 5 cycles of the 32nd
    // rising spi_sclk edge. irq follows one cycle later, so it rises on
    // the 3rd to 7th rising clk edge after that spi_sclk edge.
    irq_rise_cycle = -1;
    spi_write(REG_IRQ_MASK, 16'h0020);
    repeat (20) @(negedge clk);
    $display("INFO irq rose on clk edge %0d after the last spi_sclk edge of the IRQ_MASK write",
             irq_rise_cycle - spi_last_rise_cycle);
    checks++;
    if (irq_rise_cycle - spi_last_rise_cycle < 3 || irq_rise_cycle - spi_last_rise_cycle > 7)
      fail($sformatf("irq rose on clk edge %0d after the last spi_sclk edge of the IRQ_MASK write, not the 3rd to 7th",
                     irq_rise_cycle - spi_last_rise_cycle));
    spi_write(REG_STATUS, 16'hffdf);
    check_register(REG_STATUS, 16'h0020, "STATUS after writing 0 to the bit");
    spi_write(REG_STATUS, 16'h0020);
    check_register(REG_STATUS, 16'h0000, "STATUS after writing 1 to the bit");
    repeat (20) @(negedge clk);
    expect_equal("irq after the clear", irq, 0);

    // A BIST start with spi_cs_n at its earliest: applied once, so not
    // refused
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_BIST_CTRL, 16'h0001);
    check_bist_end(spi_last_rise_ns, "BIST after a start in the spi run");
    check_register(REG_STATUS, 16'h0010, "STATUS after one BIST start");
    spi_write(REG_STATUS, 16'h0010);
    spi_write(REG_CTRL, 16'h0000);

    // Back-to-back writes of distinct values, each starting as spi_cs_n has
    // been high for its minimum of 100 ns
    spi_start_now = 1'b1;
    for (int k = 0; k < 16; k++) spi_write(REG_IRQ_MASK, 16'(k * 5 + 1));
    spi_start_now = 1'b0;
    check_register(REG_IRQ_MASK, 16'(15 * 5 + 1), "IRQ_MASK after sixteen writes");

    // A write clocked in while spi_cs_n is high is not taken
    spi_clock_deselected({1'b1, REG_IRQ_MASK, 8'h00, 16'h0022});
    check_register(REG_IRQ_MASK, 16'(15 * 5 + 1), "IRQ_MASK after a write with spi_cs_n high");
  endtask

  task automatic run_bist();
    logic [15:0] value;
    real         start_ns;
    read_case("top_impulse");
    configure();

    // Accepted in soft reset. The soft reset is cleared while BIST runs
    // and a frame arrives, and the datapath must stay quiet.
    open_receiver();
    spi_write(REG_IRQ_MASK, 16'h0010);
    spi_write(REG_CTRL, 16'h0003);
    spi_write(REG_BIST_CTRL, 16'h0001);
    start_ns = spi_last_rise_ns;
    spi_write(REG_CTRL, 16'h0002);
    play(0, afe_count, 0.0);
    check_bist_end(start_ns, "BIST in soft reset, cleared while it runs");
    spi_read(REG_STATUS, value);
    expect_equal("STATUS BIST done and not refused", value[5:4], 2'b01);
    expect_equal("irq on BIST done", irq, 1);
    play(0, 0, 0.0);
    repeat (20000) @(negedge clk);
    expect_equal("bytes from a frame that arrived during BIST", expect_index, 0);
    spi_write(REG_STATUS, 16'h00ff);
    spi_write(REG_IRQ_MASK, 16'h0000);

    // Refused while bytes leave; the impulse case must still decode whole
    open_receiver();
    play(0, afe_count, 0.0);
    wait_played();
    begin
      longint start;
      start = cycle;
      while (expect_index == 0 && cycle - start < 400000) @(negedge clk);
    end
    if (expect_index == 0) fail("no byte before the BIST start");
    spi_write(REG_BIST_CTRL, 16'h0001);
    check_register(REG_BIST_STATUS, 16'h0002, "BIST_STATUS after a start in mid-decode");
    spi_read(REG_STATUS, value);
    expect_equal("STATUS BIST refused", value[5], 1);
    expect_equal("STATUS BIST done", value[4], 0);
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
    $display("INFO case %s: %0d bytes checked", case_name, expect_index);
  endtask

  // Clears the soft reset with a write whose last spi_sclk edge comes
  // 10 clk cycles and 4.5 ns before the afe_clk edge that carries the
  // case's first line, a frame strobe. The interface specification takes
  // every sample carried 10 cycles or more after that spi_sclk edge. A
  // sample taken half an afe_clk period early would be taken before the
  // release and lost.
  task automatic clear_soft_reset_before_strobe();
    real edge_ns;
    real afe_period_ns;
    real strobe_ns;
    real offset_ns;
    @(posedge afe_clk);
    edge_ns = $realtime;
    @(posedge afe_clk);
    afe_period_ns = $realtime - edge_ns;
    strobe_ns     = $realtime + 32.0 * afe_period_ns;
    offset_ns     = real'(SOFT_TAKEN_CYCLES) * period_ns + STROBE_MARGIN_NS;
    expect_equal("case line 0 is a frame strobe", afe_memory[0][14], 1);
    play(0, afe_count, strobe_ns - afe_period_ns / 2.0);
    #(strobe_ns - offset_ns - SPI_PERIOD_NS / 2.0 - 31.0 * SPI_PERIOD_NS - $realtime);
    spi_start_now = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    spi_start_now = 1'b0;
    checks++;
    if (strobe_ns - spi_last_rise_ns < offset_ns - 0.01 || strobe_ns - spi_last_rise_ns > offset_ns + 0.01)
      fail($sformatf("frame strobe %0.3f ns after the clearing write, not %0.3f", strobe_ns - spi_last_rise_ns,
                     offset_ns));
  endtask

  task automatic run_resets();
    int cut;
    read_case("top_aligned");

    // rst_n at its shortest from arbitrary phases of every clock, during an
    // SPI write and the FIFO traffic, alone or with the soft reset set
    for (int k = 0; k < 8; k++) begin
      logic [15:0] unused;
      fill(1'b1);
      if (k % 2 == 1) spi_write(REG_CTRL, 16'h0001);
      fork
        spi_transfer({1'b1, REG_FRAME_CFG, 8'h00, 16'h0031, 32'd0}, 32, 10.0, unused);
        // After the first rising spi_sclk edge, so that no whole
        // transfer follows the reset
        begin
          #(real'(random_range(200, 3300)));
          chip_reset(RESET_LENGTH_NS);
        end
      join
      check_register(REG_ID, 16'h4d52, "ID after a reset at a random phase");
      check_register(REG_CTRL, 16'h0000, "CTRL after a reset at a random phase");
      check_register(REG_FRAME_CFG, 16'h00a2, "FRAME_CFG after a reset at a random phase");
      check_register(REG_STATUS, 16'h0000, "STATUS after a reset at a random phase");
    end
    fill(1'b0);

    // A write whose 32nd rising spi_sclk edge comes while rst_n is low
    begin
      logic [15:0] unused;
      spi_start_now = 1'b1;
      fork
        spi_transfer({1'b1, REG_IRQ_MASK, 8'h00, 16'h0033, 32'd0}, 32, 10.0, unused);
        begin
          #(SPI_PERIOD_NS / 2.0 + 31.0 * SPI_PERIOD_NS - 30.0);
          rst_n          = 1'b0;
          spi_reset_seen = 1'b1;
          #(RESET_LENGTH_NS);
          rst_n = 1'b1;
        end
      join
      spi_start_now = 1'b0;
      check_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after a write that ended in rst_n");
    end

    // rst_n alone in mid-frame, with samples of no frame running through
    // it, and an SPI write whose first spi_sclk edge comes 50 ns after it
    configure();
    open_receiver();
    play(0, random_range(afe_count / 8, afe_count / 4), 0.0);
    wait_played();
    fill(1'b1);
    chip_reset(RESET_LENGTH_NS);
    spi_start_now = 1'b1;
    spi_write(REG_IRQ_MASK, 16'h0055);
    spi_start_now = 1'b0;
    check_register(REG_IRQ_MASK, 16'h0055, "IRQ_MASK written right after rst_n");
    check_register(REG_ID, 16'h4d52, "ID after rst_n");
    check_register(REG_FRAME_CFG, 16'h00a2, "FRAME_CFG after rst_n");
    spi_write(REG_IRQ_MASK, 16'h0000);
    configure();

    // Soft reset at its shortest in mid-frame. Samples of no frame keep
    // coming through it, and the case's first frame strobe comes on the
    // earliest afe_clk edge that must take it after the release. A soft
    // reset in mid-output follows once the phase 0 frame and part of the
    // next have left, while the rest of that frame and the phase 2 frame
    // are still in the decoder.
    open_receiver();
    cut = random_range(afe_count / 8, afe_count / 4);
    play(0, cut, 0.0);
    wait_played();
    spi_write(REG_CTRL, 16'h0001);
    clear_soft_reset_before_strobe();
    expect_equal("host bytes of frames cut by a reset", expect_index, 0);
    wait_played();
    fill(1'b0);
    soft_reset_at_bytes(expect_count / 3 + 10);

    // The case once more after every reset
    open_receiver();
    play(0, afe_count, 0.0);
    wait_played();
    wait_bytes(400000);
    repeat (3000) @(negedge clk);
  endtask

  // Soft reset once count bytes have left. Bytes before the reset takes
  // effect are compared; none may follow it. The case's frame strobes come
  // on the last three afe_clk edges before the 32nd spi_sclk edge of the
  // write that clears the reset, the last 5 ns before it, and the rest of
  // its samples after the release, so no frame may start either.
  task automatic soft_reset_at_bytes(input int count);
    longint start;
    start = cycle;
    while (expect_index < count && cycle - start < 400000) @(negedge clk);
    if (expect_index < count) fail("too few bytes before the soft reset");
    spi_write(REG_CTRL, 16'h0001);
    repeat (SOFT_RESET_SETTLE) @(negedge clk);
    receiver_open = 1'b0;
    @(posedge afe_clk);
    #(31.0 * AFE_PERIOD_NS + 5.0 - SPI_PERIOD_NS / 2.0 - 31.0 * SPI_PERIOD_NS);
    spi_start_now = 1'b1;
    fork
      spi_write(REG_CTRL, 16'h0000);
      play(0, afe_count, $realtime + SPI_PERIOD_NS / 2.0 + 31.0 * SPI_PERIOD_NS - 3.0 * AFE_PERIOD_NS);
    join
    spi_start_now = 1'b0;
    wait_played();
    repeat (12000) @(negedge clk);
    expect_equal("host bytes after a soft reset, with frame strobes in it", extra_bytes, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(input string name);
    $display("INFO test %s", name);
    case (name)
      "workload":     run_frame_latency("top_workload", 16'h00a2);
      "latency34":    run_frame_latency("top_latency34", 16'h00aa);
      "latency56":    run_frame_latency("top_latency56", 16'h00ae);
      "modes":        run_modes();
      "erased":       run_erased();
      "aligned":      run_aligned();
      "backtoback":   run_backtoback();
      "spi":          run_spi();
      "resets":       run_resets();
      "bist":         run_bist();
      "passes":       run_passes();
      "interferer":   run_interferer();
      "syndrome":     run_syndrome();
      "ranges", "nsym0", "nsym29", "ncw6": begin
        // Two full-size frames in nsym29, and a time-out of each case on a
        // chip that sends nothing
        watchdog_cycles = cycle + 6000000;
        run_ranges(name);
      end
      default:        fail({"unknown test ", name});
    endcase
  endtask

  // The next test of a list starts from a chip reset, as in a run of its own
  task automatic restart_chip();
    repeat (100) @(negedge clk);
    receiver_open = 1'b0;
    chip_reset(RESET_LENGTH_NS);
    #(200.0);
    for (int p = 0; p < 3; p++) frames_received[p] = 0;
    error_bytes         = 0;
    latency_first       = -1;
    latency_phase       = -1;
    compare_failed_data = 1'b0;
    ready_mode          = 0;
    host_ready          = 1'b1;
  endtask

  // rst_n starts high and falls at 1 ns: a flop that starts at a random
  // value clears on that edge even where its clock is still. spi_cs_n also
  // resets the SPI transfer logic, which spi_sclk does not clock in reset,
  // so it starts low and rises only after that edge.
  initial begin
    int first;
    rst_n            = 1'b1;
    spi_sclk         = 1'b0;
    spi_cs_n         = 1'b0;
    spi_mosi         = 1'b0;
    shadow_frame_cfg = 16'h00a2;
    shadow_frame_len = 16'h009c;
    #1.0;
    rst_n            = 1'b0;
    #1.0;
    spi_cs_n         = 1'b1;
    #(RESET_LENGTH_NS + 2.1);
    rst_n = 1'b1;
    #(200.0);

    // A list such as +test=backtoback,ranges runs its tests in turn
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        if (first > 0) restart_chip();
        watchdog_cycles = cycle + 3000000;
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    expect_equal("bytes beyond the expected ones", extra_bytes, 0);
    $display("INFO %0d changes of the east outputs checked against the host_clk rise", east_changes);
    if (bytes_taken > 0 && east_changes == 0) fail("host bytes without a change of the east outputs");
    $display("INFO %0d host_clk edges with a byte held by host_ready low", held_count);
    $display("INFO %0d checks, %0d failed, %0d cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
