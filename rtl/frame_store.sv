// ----------------------------------------------------------------------------
// frame_store.sv : per-phase frame buffers and their port arbitration
// ----------------------------------------------------------------------------

module frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,

  // FFT output stream
  input  logic        fft_valid,
  input  logic [1:0]  fft_phase,
  input  logic [4:0]  fft_symbol,
  input  logic [5:0]  fft_pair,
  input  logic [63:0] fft_word,

  // last preamble word stored
  output logic        pre_ready,
  output logic [1:0]  pre_phase,

  // estimator read port
  input  logic        est_fb_req,
  input  logic [1:0]  est_fb_phase,
  input  logic [9:0]  est_fb_addr,
  output logic        est_fb_grant,
  output logic [63:0] est_fb_rdata,

  // demapper read port
  input  logic        dm_fb_req,
  input  logic [1:0]  dm_fb_phase,
  input  logic [9:0]  dm_fb_addr,
  output logic        dm_fb_grant,
  output logic [63:0] dm_fb_rdata,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [5:0]  bist_fail
);

  logic [10:0] word_index;
  logic        word_stored;

  logic        est_blocked;
  logic        dm_blocked;

  logic [5:0]  macro_men;
  logic [5:0]  macro_wen;
  logic [5:0]  macro_ren;
  logic [8:0]  macro_addr  [6];
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata [6];

  logic [5:0]  write_select;
  logic [5:0]  est_select;
  logic [5:0]  dm_select;
  logic [5:0]  est_select_issue;
  logic [5:0]  dm_select_issue;
  logic [5:0]  est_select_pending;
  logic [5:0]  dm_select_pending;
  logic [5:0]  est_select_data;
  logic [5:0]  dm_select_data;

  // FFT word address
  // Preamble symbols 0 and 1 are parked at words 0 to 71 until the
  // estimator has read them; data symbol 0 reuses that area a whole
  // symbol period later.
  always_comb begin
    if (fft_symbol < 5'd2) begin
      word_index = 11'd36 * {6'd0, fft_symbol} + {5'd0, fft_pair};
    end else begin
      word_index = 11'd36 * ({6'd0, fft_symbol} - 11'd2) + {5'd0, fft_pair};
    end
  end

  assign word_stored = fft_valid && fft_phase != 2'd3 && fft_pair < 6'd36 && word_index < 11'd1008;

  // fixed priority: FFT write, estimator, demapper
  assign est_blocked  = word_stored && fft_phase == est_fb_phase;
  assign est_fb_grant = est_fb_req && !est_blocked;
  assign dm_blocked   = (word_stored && fft_phase == dm_fb_phase)
                      || (est_fb_grant && est_fb_phase == dm_fb_phase);
  assign dm_fb_grant  = dm_fb_req && !dm_blocked;

  // macro selects, index 2 phase + upper half
  always_comb begin
    write_select = 6'd0;
    est_select   = 6'd0;
    dm_select    = 6'd0;
    for (int index = 0; index < 6; index++) begin
      write_select[index] = word_stored  && {fft_phase,    word_index[9]}  == index[2:0];
      est_select[index]   = est_fb_grant && {est_fb_phase, est_fb_addr[9]} == index[2:0];
      dm_select[index]    = dm_fb_grant  && {dm_fb_phase,  dm_fb_addr[9]}  == index[2:0];
    end
  end

  // macro command registers, one write data register for all six
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      macro_men   <= 6'd0;
      macro_wen   <= 6'd0;
      macro_ren   <= 6'd0;
      macro_wdata <= 64'd0;
      for (int index = 0; index < 6; index++) begin
        macro_addr[index] <= 9'd0;
      end
    end else begin
      if (word_stored) begin
        macro_wdata <= fft_word;
      end
      for (int index = 0; index < 6; index++) begin
        if (write_select[index]) begin
          macro_men[index]   <= 1'b1;
          macro_wen[index]   <= 1'b1;
          macro_ren[index]   <= 1'b0;
          macro_addr[index]  <= word_index[8:0];
        end else if (est_select[index]) begin
          macro_men[index]   <= 1'b1;
          macro_wen[index]   <= 1'b0;
          macro_ren[index]   <= 1'b1;
          macro_addr[index]  <= est_fb_addr[8:0];
        end else if (dm_select[index]) begin
          macro_men[index]   <= 1'b1;
          macro_wen[index]   <= 1'b0;
          macro_ren[index]   <= 1'b1;
          macro_addr[index]  <= dm_fb_addr[8:0];
        end else begin
          macro_men[index]   <= 1'b0;
          macro_wen[index]   <= 1'b0;
          macro_ren[index]   <= 1'b0;
        end
      end
    end
  end

  // preamble ready, issued with the last write
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pre_ready <= 1'b0;
      pre_phase <= 2'd0;
    end else begin
      pre_ready <= word_stored && fft_symbol == 5'd1 && fft_pair == 6'd35;
      pre_phase <= fft_phase;
    end
  end

  // frame buffer macros
  sram_sp_512x64 u_fb_a0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[0]),
    .wen          (macro_wen[0]),
    .ren          (macro_ren[0]),
    .addr         (macro_addr[0]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[0]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_sp_512x64 u_fb_a1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[1]),
    .wen          (macro_wen[1]),
    .ren          (macro_ren[1]),
    .addr         (macro_addr[1]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[1]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_sp_512x64 u_fb_b0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[2]),
    .wen          (macro_wen[2]),
    .ren          (macro_ren[2]),
    .addr         (macro_addr[2]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[2]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_sp_512x64 u_fb_b1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[3]),
    .wen          (macro_wen[3]),
    .ren          (macro_ren[3]),
    .addr         (macro_addr[3]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[3]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sram_sp_512x64 u_fb_c0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[4]),
    .wen          (macro_wen[4]),
    .ren          (macro_ren[4]),
    .addr         (macro_addr[4]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[4]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sram_sp_512x64 u_fb_c1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (macro_men[5]),
    .wen          (macro_wen[5]),
    .ren          (macro_ren[5]),
    .addr         (macro_addr[5]),
    .wdata        (macro_wdata),
    .rdata        (macro_rdata[5]),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  // read data steering, aligned with the wrappers' read registers
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      est_select_issue   <= 6'd0;
      dm_select_issue    <= 6'd0;
      est_select_pending <= 6'd0;
      dm_select_pending  <= 6'd0;
      est_select_data    <= 6'd0;
      dm_select_data     <= 6'd0;
    end else begin
      est_select_issue   <= est_select;
      dm_select_issue    <= dm_select;
      est_select_pending <= est_select_issue;
      dm_select_pending  <= dm_select_issue;
      est_select_data    <= est_select_pending;
      dm_select_data     <= dm_select_pending;
    end
  end

  // The read data leave the wrappers' registers through the select gates
  // alone, so each consumer registers them in its first stage.
  always_comb begin
    est_fb_rdata = 64'd0;
    dm_fb_rdata  = 64'd0;
    for (int index = 0; index < 6; index++) begin
      est_fb_rdata = est_fb_rdata | ({64{est_select_data[index]}} & macro_rdata[index]);
      dm_fb_rdata  = dm_fb_rdata  | ({64{dm_select_data[index]}}  & macro_rdata[index]);
    end
  end

endmodule
