// ----------------------------------------------------------------------------
// estimator_path.sv : frame store, estimator, demapper and soft symbols
// ----------------------------------------------------------------------------

module estimator_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,

  // configuration
  input  logic [1:0]  cfg_modulation,
  input  logic [3:0]  cfg_zw,
  input  logic [4:0]  cfg_nsym,  // as written (0 to 31)
  input  logic [2:0]  cfg_ncw,   // as written (0 to 7)

  // FFT output stream
  input  logic        fft_valid,
  input  logic [1:0]  fft_phase,
  input  logic [4:0]  fft_symbol,
  input  logic [5:0]  fft_pair,
  input  logic [63:0] fft_word,

  // demapping and refinement commands
  input  logic        dm_start,
  input  logic [1:0]  dm_phase,
  input  logic [1:0]  dm_codeword,
  input  logic [1:0]  dm_pass,
  output logic        dm_done,
  input  logic        rf_start,
  input  logic [1:0]  rf_phase,
  input  logic [1:0]  rf_codeword,
  output logic        rf_done,

  // decoder LLR ports
  output logic        llr_wr_en,
  output logic [7:0]  llr_wr_addr,
  output logic [63:0] llr_wr_data,
  output logic        post_rd_en,
  output logic [7:0]  post_rd_addr,
  input  logic        post_rd_valid,
  input  logic [63:0] post_rd_data,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [6:0]  bist_fail
);

  logic              pre_ready;
  logic [1:0]        pre_phase;

  logic              est_fb_req;
  logic [1:0]        est_fb_phase;
  logic [9:0]        est_fb_addr;
  logic              est_fb_grant;
  logic [63:0]       est_fb_rdata;

  logic              dm_fb_req;
  logic [1:0]        dm_fb_phase;
  logic [9:0]        dm_fb_addr;
  logic              dm_fb_grant;
  logic [63:0]       dm_fb_rdata;

  logic              dm_est_req;
  logic [7:0]        dm_est_addr;
  logic              dm_est_grant;
  logic [63:0]       dm_est_rdata;

  logic              ss_start;
  logic [5:0]        ss_count;
  logic              ss_take;
  logic signed [7:0] ss_real;
  logic signed [7:0] ss_imag;

  frame_store u_frame_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst_n     (dp_rst_n),
    .fft_valid    (fft_valid),
    .fft_phase    (fft_phase),
    .fft_symbol   (fft_symbol),
    .fft_pair     (fft_pair),
    .fft_word     (fft_word),
    .pre_ready    (pre_ready),
    .pre_phase    (pre_phase),
    .est_fb_req   (est_fb_req),
    .est_fb_phase (est_fb_phase),
    .est_fb_addr  (est_fb_addr),
    .est_fb_grant (est_fb_grant),
    .est_fb_rdata (est_fb_rdata),
    .dm_fb_req    (dm_fb_req),
    .dm_fb_phase  (dm_fb_phase),
    .dm_fb_addr   (dm_fb_addr),
    .dm_fb_grant  (dm_fb_grant),
    .dm_fb_rdata  (dm_fb_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5:0])
  );

  chan_est u_chan_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_rst_n       (dp_rst_n),
    .cfg_modulation (cfg_modulation),
    .cfg_zw         (cfg_zw),
    .cfg_nsym       (cfg_nsym),
    .cfg_ncw        (cfg_ncw),
    .pre_ready      (pre_ready),
    .pre_phase      (pre_phase),
    .rf_start       (rf_start),
    .rf_phase       (rf_phase),
    .rf_codeword    (rf_codeword),
    .rf_done        (rf_done),
    .fb_req         (est_fb_req),
    .fb_phase       (est_fb_phase),
    .fb_addr        (est_fb_addr),
    .fb_grant       (est_fb_grant),
    .fb_rdata       (est_fb_rdata),
    .ss_start       (ss_start),
    .ss_count       (ss_count),
    .ss_take        (ss_take),
    .ss_real        (ss_real),
    .ss_imag        (ss_imag),
    .dm_est_req     (dm_est_req),
    .dm_est_addr    (dm_est_addr),
    .dm_est_grant   (dm_est_grant),
    .dm_est_rdata   (dm_est_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[6])
  );

  demapper u_demapper (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cfg_modulation (cfg_modulation),
    .cfg_zw         (cfg_zw),
    .cfg_nsym       (cfg_nsym),
    .cfg_ncw        (cfg_ncw),
    .dm_start       (dm_start),
    .dm_phase       (dm_phase),
    .dm_codeword    (dm_codeword),
    .dm_pass        (dm_pass),
    .dm_done        (dm_done),
    .fb_req         (dm_fb_req),
    .fb_phase       (dm_fb_phase),
    .fb_addr        (dm_fb_addr),
    .fb_grant       (dm_fb_grant),
    .fb_rdata       (dm_fb_rdata),
    .est_req        (dm_est_req),
    .est_addr       (dm_est_addr),
    .est_grant      (dm_est_grant),
    .est_rdata      (dm_est_rdata),
    .llr_wr_en      (llr_wr_en),
    .llr_wr_addr    (llr_wr_addr),
    .llr_wr_data    (llr_wr_data)
  );

  soft_symbol u_soft_symbol (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cfg_modulation (cfg_modulation),
    .cfg_zw         (cfg_zw),
    .ss_start       (ss_start),
    .ss_count       (ss_count),
    .ss_take        (ss_take),
    .ss_real        (ss_real),
    .ss_imag        (ss_imag),
    .post_rd_en     (post_rd_en),
    .post_rd_addr   (post_rd_addr),
    .post_rd_valid  (post_rd_valid),
    .post_rd_data   (post_rd_data)
  );

endmodule
