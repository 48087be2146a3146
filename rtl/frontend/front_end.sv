// ----------------------------------------------------------------------------
// front_end.sv : sample path, framing, FFT and FFT buffer
// ----------------------------------------------------------------------------

module front_end (
  input  logic        clk,
  input  logic        afe_clk_muxed,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        test_mode,

  // west pins
  input  logic [11:0] afe_data,
  input  logic [1:0]  afe_phase,
  input  logic        afe_frame,

  // configuration
  input  logic [4:0]  cfg_nsym,  // as written (0 to 31)
  input  logic [3:0]  cfg_impulse_k,

  // framing events
  input  logic [2:0]  phase_locked,
  output logic        evt_data_start,
  output logic [1:0]  evt_data_phase,
  output logic        evt_drop,
  output logic [1:0]  evt_drop_phase,
  output logic        fft_sym_done,
  output logic [1:0]  fft_done_phase,
  output logic [4:0]  fft_done_symbol,

  // FFT output
  output logic        fft_valid,
  output logic [1:0]  fft_phase,
  output logic [4:0]  fft_symbol,
  output logic [5:0]  fft_pair,
  output logic [63:0] fft_word,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic afe_rst_n;
  logic afe_dp_rst_n;

  logic        capture_valid;
  logic [14:0] capture_word;
  logic        fifo_valid;
  logic [14:0] fifo_word;

  logic        detect_valid;
  logic [11:0] detect_sample;
  logic        detect_erased;
  logic [1:0]  detect_phase;
  logic        detect_frame;

  logic        col_wr_en;
  logic [8:0]  col_wr_addr;
  logic [63:0] col_wr_data;
  logic [2:0]  area_ready;
  logic [2:0]  area_bank;
  logic        [2:0][4:0]  area_symbol;
  logic        area_release;
  logic [1:0]  area_release_phase;

  logic        engine_req;
  logic        engine_write;
  logic [8:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic        engine_grant;

  logic        buf_men;
  logic        buf_wen;
  logic        buf_ren;
  logic [8:0]  buf_addr;
  logic [63:0] buf_wdata;
  logic [63:0] buf_rdata;

  // afe_clk domain
  reset_sync u_afe_reset (
    .clk       (afe_clk_muxed),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (afe_rst_n)
  );

  // The FIFO's write side follows the datapath reset at once and leaves it
  // two afe_clk edges after dp_rst_n rises, however short the reset was.
  reset_sync u_afe_dp_reset (
    .clk       (afe_clk_muxed),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (afe_dp_rst_n)
  );

  afe_capture u_afe_capture (
    .afe_clk      (afe_clk_muxed),
    .afe_rst_n    (afe_rst_n),
    .afe_data     (afe_data),
    .afe_phase    (afe_phase),
    .afe_frame    (afe_frame),
    .sample_valid (capture_valid),
    .sample_word  (capture_word)
  );

  sample_fifo u_sample_fifo (
    .afe_clk   (afe_clk_muxed),
    .afe_rst_n (afe_dp_rst_n),
    .wr_valid  (capture_valid),
    .wr_word   (capture_word),
    .clk       (clk),
    .dp_rst_n  (dp_rst_n),
    .rd_valid  (fifo_valid),
    .rd_word   (fifo_word)
  );

  // clk domain
  impulse_detect u_impulse_detect (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .cfg_impulse_k (cfg_impulse_k),
    .in_valid      (fifo_valid),
    .in_word       (fifo_word),
    .out_valid     (detect_valid),
    .out_sample    (detect_sample),
    .out_erased    (detect_erased),
    .out_phase     (detect_phase),
    .out_frame     (detect_frame)
  );

  cp_remove u_cp_remove (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .cfg_nsym           (cfg_nsym),
    .phase_locked       (phase_locked),
    .in_valid           (detect_valid),
    .in_sample          (detect_sample),
    .in_erased          (detect_erased),
    .in_phase           (detect_phase),
    .in_frame           (detect_frame),
    .evt_data_start     (evt_data_start),
    .evt_data_phase     (evt_data_phase),
    .evt_drop           (evt_drop),
    .evt_drop_phase     (evt_drop_phase),
    .col_wr_en          (col_wr_en),
    .col_wr_addr        (col_wr_addr),
    .col_wr_data        (col_wr_data),
    .area_ready         (area_ready),
    .area_bank          (area_bank),
    .area_symbol        (area_symbol),
    .area_release       (area_release),
    .area_release_phase (area_release_phase)
  );

  fft_engine u_fft_engine (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .area_ready         (area_ready),
    .area_bank          (area_bank),
    .area_symbol        (area_symbol),
    .area_release       (area_release),
    .area_release_phase (area_release_phase),
    .buf_req            (engine_req),
    .buf_write          (engine_write),
    .buf_addr           (engine_addr),
    .buf_wdata          (engine_wdata),
    .buf_grant          (engine_grant),
    .buf_rdata          (buf_rdata),
    .fft_valid          (fft_valid),
    .fft_phase          (fft_phase),
    .fft_symbol         (fft_symbol),
    .fft_pair           (fft_pair),
    .fft_word           (fft_word),
    .fft_sym_done       (fft_sym_done),
    .fft_done_phase     (fft_done_phase),
    .fft_done_symbol    (fft_done_symbol)
  );

  fft_buf_arbiter u_fft_buf_arbiter (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .col_wr_en   (col_wr_en),
    .col_wr_addr (col_wr_addr),
    .col_wr_data (col_wr_data),
    .fft_req     (engine_req),
    .fft_write   (engine_write),
    .fft_addr    (engine_addr),
    .fft_wdata   (engine_wdata),
    .fft_grant   (engine_grant),
    .buf_men     (buf_men),
    .buf_wen     (buf_wen),
    .buf_ren     (buf_ren),
    .buf_addr    (buf_addr),
    .buf_wdata   (buf_wdata)
  );

  // A single-port macro takes part in the BIST passes of port A.
  sram_sp_512x64 u_fft_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (buf_men),
    .wen          (buf_wen),
    .ren          (buf_ren),
    .addr         (buf_addr),
    .wdata        (buf_wdata),
    .rdata        (buf_rdata),
    .bist_en      (bist_en),
    .bist_select  (!bist_port),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
