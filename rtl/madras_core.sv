// ----------------------------------------------------------------------------
// madras_core.sv : core of the chip inside the pad ring
// ----------------------------------------------------------------------------

module madras_core (
  input  logic        clk,
  input  logic        rst_n,

  // west
  input  logic        afe_clk,
  input  logic [11:0] afe_data,
  input  logic [1:0]  afe_phase,
  input  logic        afe_frame,

  // east
  output logic        host_clk,
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_last,
  output logic [1:0]  host_phase,
  output logic        host_error,
  input  logic        host_ready,

  // north
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // clocks and resets
  logic        afe_clk_muxed;
  logic        spi_clk_muxed;
  logic        spi_clk_falling;
  logic        rst_n_sync;
  logic        datapath_run;
  logic        datapath_request_n;
  logic        dp_rst_n;
  logic        ctl_soft_rst;

  // configuration
  logic [1:0]  cfg_modulation;
  logic [1:0]  cfg_rate;
  logic [3:0]  cfg_zw;
  logic [4:0]  cfg_nsym;
  logic [2:0]  cfg_ncw;
  logic [3:0]  cfg_max_iter;
  logic [1:0]  cfg_passes;
  logic [3:0]  cfg_impulse_k;
  logic        soft_reset;

  // framing events
  logic [2:0]  phase_locked;
  logic        evt_data_start;
  logic [1:0]  evt_data_phase;
  logic        evt_drop;
  logic [1:0]  evt_drop_phase;
  logic        fft_sym_done;
  logic [1:0]  fft_done_phase;
  logic [4:0]  fft_done_symbol;

  // FFT output
  logic        fft_valid;
  logic [1:0]  fft_phase;
  logic [4:0]  fft_symbol;
  logic [5:0]  fft_pair;
  logic [63:0] fft_word;

  // demapping and refinement commands
  logic        dm_start;
  logic [1:0]  dm_phase;
  logic [1:0]  dm_codeword;
  logic [1:0]  dm_pass;
  logic        dm_done;
  logic        rf_start;
  logic [1:0]  rf_phase;
  logic [1:0]  rf_codeword;
  logic        rf_done;

  // decoder ports
  logic        ctl_start;
  logic [1:0]  ctl_rate;
  logic [3:0]  ctl_zw;
  logic [3:0]  ctl_max_iter;
  logic        ctl_output;
  logic [1:0]  ctl_phase;
  logic        ctl_busy;
  logic        ctl_done;
  logic        ctl_converged;
  logic [3:0]  ctl_iterations;
  logic        llr_wr_en;
  logic [7:0]  llr_wr_addr;
  logic [63:0] llr_wr_data;
  logic        post_rd_en;
  logic [7:0]  post_rd_addr;
  logic        post_rd_valid;
  logic [63:0] post_rd_data;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic        dec_error;
  logic [1:0]  dec_phase;
  logic        dec_ready;

  // memory BIST
  logic        bist_en;
  logic        bist_port;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic        bist_fail_fft;
  logic [6:0]  bist_fail_estimator;
  logic [3:0]  bist_fail_decoder;
  logic        bist_hold;
  logic        bist_start;
  logic [15:0] bist_status;
  logic        bist_done;
  logic        bist_refused;

  // status
  logic        frame_last_codeword;
  logic        frame_decoded;
  logic        codeword_failed;
  logic [2:0]  overrun;

  // ==========================================================================
  // clocks and resets
  // ==========================================================================

  // test mode puts every flop on clk
  clock_mux u_afe_clk_mux (
    .clk_func  (afe_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (afe_clk_muxed)
  );

  clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_muxed)
  );

  // spi_miso changes on the falling edge of spi_sclk
  clock_mux_inverted u_spi_fall_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_falling)
  );

  // Chip reset in the clk domain. The front end synchronizes it again to
  // afe_clk, and the SPI logic takes the pad directly.
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // datapath reset request from the soft reset and BIST
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      datapath_run <= 1'b0;
    end else begin
      datapath_run <= ~(soft_reset | bist_hold);
    end
  end

  // In test mode the request is the pad alone, so that scan shifting never
  // resets the datapath.
  assign datapath_request_n = rst_n & (datapath_run | test_mode);

  reset_sync u_dp_rst_sync (
    .clk       (clk),
    .rst_n     (datapath_request_n),
    .test_mode (test_mode),
    .rst_n_out (dp_rst_n)
  );

  // datapath reset of the partition, registered at its boundary
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      ctl_soft_rst <= 1'b1;
    end else begin
      ctl_soft_rst <= ~dp_rst_n;
    end
  end

  // ==========================================================================
  // front end: capture, FIFO, impulse detection, framing, FFT
  // ==========================================================================

  front_end u_front_end (
    .clk             (clk),
    .afe_clk_muxed   (afe_clk_muxed),
    .rst_n           (rst_n_sync),
    .dp_rst_n        (dp_rst_n),
    .test_mode       (test_mode),
    .afe_data        (afe_data),
    .afe_phase       (afe_phase),
    .afe_frame       (afe_frame),
    .cfg_nsym        (cfg_nsym),
    .cfg_impulse_k   (cfg_impulse_k),
    .phase_locked    (phase_locked),
    .evt_data_start  (evt_data_start),
    .evt_data_phase  (evt_data_phase),
    .evt_drop        (evt_drop),
    .evt_drop_phase  (evt_drop_phase),
    .fft_sym_done    (fft_sym_done),
    .fft_done_phase  (fft_done_phase),
    .fft_done_symbol (fft_done_symbol),
    .fft_valid       (fft_valid),
    .fft_phase       (fft_phase),
    .fft_symbol      (fft_symbol),
    .fft_pair        (fft_pair),
    .fft_word        (fft_word),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail_fft)
  );

  // ==========================================================================
  // estimator path: frame store, estimator, demapper, soft symbols
  // ==========================================================================

  estimator_path u_estimator_path (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .dp_rst_n       (dp_rst_n),
    .cfg_modulation (cfg_modulation),
    .cfg_zw         (cfg_zw),
    .cfg_nsym       (cfg_nsym),
    .cfg_ncw        (cfg_ncw),
    .fft_valid      (fft_valid),
    .fft_phase      (fft_phase),
    .fft_symbol     (fft_symbol),
    .fft_pair       (fft_pair),
    .fft_word       (fft_word),
    .dm_start       (dm_start),
    .dm_phase       (dm_phase),
    .dm_codeword    (dm_codeword),
    .dm_pass        (dm_pass),
    .dm_done        (dm_done),
    .rf_start       (rf_start),
    .rf_phase       (rf_phase),
    .rf_codeword    (rf_codeword),
    .rf_done        (rf_done),
    .llr_wr_en      (llr_wr_en),
    .llr_wr_addr    (llr_wr_addr),
    .llr_wr_data    (llr_wr_data),
    .post_rd_en     (post_rd_en),
    .post_rd_addr   (post_rd_addr),
    .post_rd_valid  (post_rd_valid),
    .post_rd_data   (post_rd_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail_estimator)
  );

  // ==========================================================================
  // decoder partition
  // ==========================================================================

  // The partition's scan ports carry one segment of each chain; the flow
  // stitches the top's own flops around them.
  ldpc_dec u_ldpc (
    .clk            (clk),
    .rst_n          (rst_n_sync),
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
    .bist_fail      (bist_fail_decoder)
  );

  // ==========================================================================
  // control
  // ==========================================================================

  frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (dp_rst_n),
    .cfg_rate            (cfg_rate),
    .cfg_zw              (cfg_zw),
    .cfg_nsym            (cfg_nsym),
    .cfg_ncw             (cfg_ncw),
    .cfg_max_iter        (cfg_max_iter),
    .cfg_passes          (cfg_passes),
    .phase_locked        (phase_locked),
    .evt_data_start      (evt_data_start),
    .evt_data_phase      (evt_data_phase),
    .evt_drop            (evt_drop),
    .evt_drop_phase      (evt_drop_phase),
    .fft_sym_done        (fft_sym_done),
    .fft_done_phase      (fft_done_phase),
    .fft_done_symbol     (fft_done_symbol),
    .dm_start            (dm_start),
    .dm_phase            (dm_phase),
    .dm_codeword         (dm_codeword),
    .dm_pass             (dm_pass),
    .dm_done             (dm_done),
    .rf_start            (rf_start),
    .rf_phase            (rf_phase),
    .rf_codeword         (rf_codeword),
    .rf_done             (rf_done),
    .ctl_start           (ctl_start),
    .ctl_rate            (ctl_rate),
    .ctl_zw              (ctl_zw),
    .ctl_max_iter        (ctl_max_iter),
    .ctl_output          (ctl_output),
    .ctl_phase           (ctl_phase),
    .ctl_done            (ctl_done),
    .ctl_converged       (ctl_converged),
    .frame_last_codeword (frame_last_codeword),
    .frame_decoded       (frame_decoded),
    .codeword_failed     (codeword_failed),
    .overrun             (overrun)
  );

  host_if u_host_if (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .dp_rst_n            (dp_rst_n),
    .dec_valid           (dec_valid),
    .dec_data            (dec_data),
    .dec_last            (dec_last),
    .dec_error           (dec_error),
    .dec_phase           (dec_phase),
    .dec_ready           (dec_ready),
    .frame_last_codeword (frame_last_codeword),
    .host_clk            (host_clk),
    .host_data           (host_data),
    .host_valid          (host_valid),
    .host_last           (host_last),
    .host_phase          (host_phase),
    .host_error          (host_error),
    .host_ready          (host_ready)
  );

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .spi_clk         (spi_clk_muxed),
    .spi_clk_falling (spi_clk_falling),
    .spi_rst_n       (rst_n),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .test_mode       (test_mode),
    .cfg_modulation  (cfg_modulation),
    .cfg_rate        (cfg_rate),
    .cfg_zw          (cfg_zw),
    .cfg_nsym        (cfg_nsym),
    .cfg_ncw         (cfg_ncw),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_passes      (cfg_passes),
    .cfg_impulse_k   (cfg_impulse_k),
    .soft_reset      (soft_reset),
    .frame_decoded   (frame_decoded),
    .codeword_failed (codeword_failed),
    .overrun         (overrun),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_status     (bist_status),
    .bist_start      (bist_start),
    .irq             (irq)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .bist_start   (bist_start),
    .soft_reset   (soft_reset),
    .dp_rst_n     (dp_rst_n),
    .ctl_busy     (ctl_busy),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    ({bist_fail_decoder, bist_fail_estimator[6], bist_fail_fft, bist_fail_estimator[5:0]}),
    .bist_hold    (bist_hold),
    .bist_status  (bist_status),
    .bist_done    (bist_done),
    .bist_refused (bist_refused)
  );

endmodule
