// ----------------------------------------------------------------------------
// demapper.sv : equalizer and max-log demapper into the LLR store
// ----------------------------------------------------------------------------

module demapper (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [1:0]  cfg_modulation,
  input  logic [3:0]  cfg_zw,
  input  logic [4:0]  cfg_nsym,  // as written; taken into range below
  input  logic [2:0]  cfg_ncw,   // as written; taken into range below

  // command
  input  logic        dm_start,
  input  logic [1:0]  dm_phase,
  input  logic [1:0]  dm_codeword,
  input  logic [1:0]  dm_pass,
  output logic        dm_done,

  // frame store read port, data three cycles after the grant
  output logic        fb_req,
  output logic [1:0]  fb_phase,
  output logic [9:0]  fb_addr,
  input  logic        fb_grant,
  input  logic [63:0] fb_rdata,

  // estimate read port, data three cycles after the grant
  output logic        est_req,
  output logic [7:0]  est_addr,
  input  logic        est_grant,
  input  logic [63:0] est_rdata,

  // channel LLR writes
  output logic        llr_wr_en,
  output logic [7:0]  llr_wr_addr,
  output logic [63:0] llr_wr_data
);

  localparam int FB_LATENCY  = 3;
  localparam int EST_LATENCY = 3;

  // ==========================================================================
  // Command and stream limits
  // ==========================================================================

  logic        active;
  logic        subtract;
  logic [1:0]  codeword;
  logic [2:0]  bits_per_carrier;
  logic        is_qam16;
  logic [3:0]  width_words;
  logic [4:0]  nsym_limit;
  logic [2:0]  ncw_step;
  logic [10:0] bits_total;
  logic [7:0]  words_total;
  logic [8:0]  symbol_step;

  assign width_words = (cfg_zw > 4'd10) ? 4'd10 : cfg_zw;
  assign nsym_limit  = frame_range_pkg::nsym_in_range(cfg_nsym);
  assign ncw_step    = frame_range_pkg::ncw_in_range(cfg_ncw);
  assign bits_total  = 11'd192 * {7'd0, width_words};
  assign words_total = 8'd24 * {4'd0, width_words};
  assign symbol_step = 9'd36 * {6'd0, ncw_step};

  always_comb begin
    case (cfg_modulation)
      2'd0:    bits_per_carrier = 3'd1;
      2'd1:    bits_per_carrier = 3'd2;
      default: bits_per_carrier = 3'd4;
    endcase
  end

  assign is_qam16 = bits_per_carrier == 3'd4;

  // ==========================================================================
  // Frame word requests
  // ==========================================================================

  logic [5:0]  issue_pair;
  logic [4:0]  issue_symbol;
  logic [9:0]  issue_addr;
  logic [10:0] bits_issued;
  logic        stream_open;
  logic        pair_started;
  logic        issue_first;
  logic        issue_last_of_pair;
  logic [4:0]  next_symbol;
  logic [9:0]  pair_base;

  logic [5:0]  fetch_pair;
  logic        fetch_half;
  logic        est_ready;
  logic        fetch_ok;

  assign est_ready   = fetch_pair > issue_pair;
  assign stream_open = active && issue_pair < 6'd36 && bits_issued < bits_total
                     && {3'd0, codeword} < nsym_limit;
  assign fb_req      = stream_open && est_ready;
  assign fb_addr     = issue_addr;

  assign issue_first        = !pair_started;
  assign next_symbol        = issue_symbol + {2'd0, ncw_step};
  assign issue_last_of_pair = next_symbol >= nsym_limit;
  assign pair_base          = 10'd36 * {8'd0, codeword} + {4'd0, issue_pair} + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      subtract     <= 1'b0;
      codeword     <= 2'd0;
      fb_phase     <= 2'd0;
      issue_pair   <= 6'd0;
      issue_symbol <= 5'd0;
      issue_addr   <= 10'd0;
      bits_issued  <= 11'd0;
      pair_started <= 1'b0;
    end else if (dm_start) begin
      active       <= 1'b1;
      subtract     <= dm_pass >= 2'd2;
      codeword     <= dm_codeword;
      fb_phase     <= dm_phase;
      issue_pair   <= 6'd0;
      issue_symbol <= {3'd0, dm_codeword};
      issue_addr   <= 10'd36 * {8'd0, dm_codeword};
      bits_issued  <= 11'd0;
      pair_started <= 1'b0;
    end else if (dm_done) begin
      active       <= 1'b0;
    end else if (fb_grant && fb_req) begin
      bits_issued <= bits_issued + {7'd0, bits_per_carrier, 1'b0};
      if (issue_last_of_pair) begin
        issue_pair   <= issue_pair + 6'd1;
        issue_symbol <= {3'd0, codeword};
        issue_addr   <= pair_base;
        pair_started <= 1'b0;
      end else begin
        issue_symbol <= next_symbol;
        issue_addr   <= issue_addr + {1'b0, symbol_step};
        pair_started <= 1'b1;
      end
    end
  end

  // interferer phase of both carriers: 15 (33 + c) s mod 128
  logic [6:0] bin_symbol;
  logic [6:0] issue_angle_even;
  logic [6:0] issue_angle_odd;
  logic [6:0] symbol_advance;

  assign bin_symbol       = 7'((7'd33 + {issue_pair, 1'b0}) * {2'd0, issue_symbol});
  assign issue_angle_even = (bin_symbol << 4) - bin_symbol;
  assign symbol_advance   = 7'(({2'd0, issue_symbol} << 4) - {2'd0, issue_symbol});
  assign issue_angle_odd  = issue_angle_even + symbol_advance;

  // ==========================================================================
  // Estimate prefetch
  // ==========================================================================

  // A pair's estimates may be fetched once the previous pair's first word
  // has been issued, so they land after that word has taken the old ones.
  logic        est_tag_valid [EST_LATENCY];
  logic        est_tag_half  [EST_LATENCY];

  assign fetch_ok = active && fetch_pair < 6'd36 && stream_open
                  && (fetch_pair == issue_pair || (fetch_pair == issue_pair + 6'd1 && pair_started));
  assign est_req  = fetch_ok;
  assign est_addr = 8'd72 * {6'd0, fb_phase} + {1'b0, fetch_pair, fetch_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pair <= 6'd0;
      fetch_half <= 1'b0;
    end else if (dm_start) begin
      fetch_pair <= 6'd0;
      fetch_half <= 1'b0;
    end else if (est_req && est_grant) begin
      fetch_half <= !fetch_half;
      if (fetch_half) begin
        fetch_pair <= fetch_pair + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < EST_LATENCY; stage++) begin
        est_tag_valid[stage] <= 1'b0;
        est_tag_half[stage]  <= 1'b0;
      end
    end else begin
      est_tag_valid[0] <= est_req && est_grant;
      est_tag_half[0]  <= fetch_half;
      for (int stage = 1; stage < EST_LATENCY; stage++) begin
        est_tag_valid[stage] <= est_tag_valid[stage-1];
        est_tag_half[stage]  <= est_tag_half[stage-1];
      end
    end
  end

  // estimate fields as the datapath uses them, one word a cycle
  logic               unused_spare_bit;
  logic signed [10:0] load_gain_re;
  logic signed [10:0] load_gain_im;
  logic [4:0]         load_shift;

  assign load_gain_re = scaled_estimate(est_rdata[11:0], est_rdata[30:29]);
  assign load_gain_im = scaled_estimate(est_rdata[23:12], est_rdata[30:29]);
  assign load_shift   = llr_shift(est_rdata[28:24], is_qam16);
  assign unused_spare_bit = est_rdata[31];

  logic signed [10:0] next_gain_re    [2];
  logic signed [10:0] next_gain_im    [2];
  logic [4:0]         next_shift      [2];
  logic [9:0]         next_threshold  [2];
  logic signed [10:0] next_interf_re  [2];
  logic signed [10:0] next_interf_im  [2];

  logic signed [10:0] cur_gain_re     [2];
  logic signed [10:0] cur_gain_im     [2];
  logic [4:0]         cur_shift       [2];
  logic [9:0]         cur_threshold   [2];
  logic signed [10:0] cur_interf_re   [2];
  logic signed [10:0] cur_interf_im   [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        next_gain_re[carrier]   <= '0;
        next_gain_im[carrier]   <= '0;
        next_shift[carrier]     <= '0;
        next_threshold[carrier] <= '0;
        next_interf_re[carrier] <= '0;
        next_interf_im[carrier] <= '0;
      end
    end else if (est_tag_valid[EST_LATENCY-1]) begin
      next_gain_re[est_tag_half[EST_LATENCY-1]]   <= load_gain_re;
      next_gain_im[est_tag_half[EST_LATENCY-1]]   <= load_gain_im;
      next_shift[est_tag_half[EST_LATENCY-1]]     <= load_shift;
      next_threshold[est_tag_half[EST_LATENCY-1]] <= est_rdata[41:32];
      next_interf_re[est_tag_half[EST_LATENCY-1]] <= est_rdata[52:42];
      next_interf_im[est_tag_half[EST_LATENCY-1]] <= est_rdata[63:53];
    end
  end

  // ==========================================================================
  // Arrival tags and interferer phasors
  // ==========================================================================

  logic              fb_tag_valid [FB_LATENCY];
  logic              fb_tag_first [FB_LATENCY];
  logic [6:0]        tag_angle_even;
  logic [6:0]        tag_angle_odd;
  logic signed [5:0] phasor_cos [FB_LATENCY-1][2];
  logic signed [5:0] phasor_sin [FB_LATENCY-1][2];
  logic              arrive_valid;
  logic              arrive_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FB_LATENCY; stage++) begin
        fb_tag_valid[stage] <= 1'b0;
        fb_tag_first[stage] <= 1'b0;
      end
      tag_angle_even <= 7'd0;
      tag_angle_odd  <= 7'd0;
      for (int stage = 0; stage < FB_LATENCY - 1; stage++) begin
        for (int carrier = 0; carrier < 2; carrier++) begin
          phasor_cos[stage][carrier] <= 6'sd0;
          phasor_sin[stage][carrier] <= 6'sd0;
        end
      end
    end else begin
      fb_tag_valid[0] <= fb_req && fb_grant;
      fb_tag_first[0] <= issue_first;
      for (int stage = 1; stage < FB_LATENCY; stage++) begin
        fb_tag_valid[stage] <= fb_tag_valid[stage-1];
        fb_tag_first[stage] <= fb_tag_first[stage-1];
      end
      tag_angle_even <= issue_angle_even;
      tag_angle_odd  <= issue_angle_odd;
      phasor_cos[0][0] <= unit_cos(tag_angle_even);
      phasor_sin[0][0] <= unit_sin(tag_angle_even);
      phasor_cos[0][1] <= unit_cos(tag_angle_odd);
      phasor_sin[0][1] <= unit_sin(tag_angle_odd);
      for (int stage = 1; stage < FB_LATENCY - 1; stage++) begin
        phasor_cos[stage] <= phasor_cos[stage-1];
        phasor_sin[stage] <= phasor_sin[stage-1];
      end
    end
  end

  assign arrive_valid = fb_tag_valid[FB_LATENCY-1];
  assign arrive_first = fb_tag_first[FB_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        cur_gain_re[carrier]   <= '0;
        cur_gain_im[carrier]   <= '0;
        cur_shift[carrier]     <= '0;
        cur_threshold[carrier] <= '0;
        cur_interf_re[carrier] <= '0;
        cur_interf_im[carrier] <= '0;
      end
    end else if (arrive_valid && arrive_first) begin
      cur_gain_re   <= next_gain_re;
      cur_gain_im   <= next_gain_im;
      cur_shift     <= next_shift;
      cur_threshold <= next_threshold;
      cur_interf_re <= next_interf_re;
      cur_interf_im <= next_interf_im;
    end
  end

  // ==========================================================================
  // Datapath, one frame word (two carriers) a cycle
  // ==========================================================================

  logic               d1_valid;
  logic               d2_valid;
  logic               d3_valid;
  logic               d4_valid;
  logic               d5_valid;

  logic signed [11:0] d1_sample_re [2];
  logic signed [11:0] d1_sample_im [2];
  logic signed [12:0] d1_interf_re [2];
  logic signed [12:0] d1_interf_im [2];
  logic signed [9:0]  d1_gain_re   [2];
  logic signed [9:0]  d1_gain_im   [2];
  logic [9:0]         d1_threshold [2];
  logic [4:0]         d1_shift     [2];

  logic signed [11:0] d2_y_re      [2];
  logic signed [11:0] d2_y_im      [2];
  logic signed [9:0]  d2_gain_re   [2];
  logic signed [9:0]  d2_gain_im   [2];
  logic [9:0]         d2_threshold [2];
  logic [4:0]         d2_shift     [2];

  logic signed [22:0] d3_real      [2];
  logic signed [22:0] d3_imag      [2];
  logic [9:0]         d3_threshold [2];
  logic [4:0]         d3_shift     [2];

  logic [10:0]        d4_real_mag  [2];
  logic [10:0]        d4_imag_mag  [2];
  logic               d4_real_neg  [2];
  logic               d4_imag_neg  [2];
  logic [9:0]         d4_threshold [2];

  logic [47:0]        d5_llrs;

  // stage 1: rotated interference, weighted estimate and threshold
  logic [4:0]         weight      [2];
  logic signed [10:0] sel_gain_re [2];
  logic signed [10:0] sel_gain_im [2];
  logic [9:0]         sel_threshold [2];
  logic [4:0]         sel_shift   [2];
  logic signed [10:0] sel_interf_re [2];
  logic signed [10:0] sel_interf_im [2];

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      weight[carrier]        = coarse_weight(fb_rdata[32*carrier+24 +: 8]);
      sel_gain_re[carrier]   = arrive_first ? next_gain_re[carrier]   : cur_gain_re[carrier];
      sel_gain_im[carrier]   = arrive_first ? next_gain_im[carrier]   : cur_gain_im[carrier];
      sel_threshold[carrier] = arrive_first ? next_threshold[carrier] : cur_threshold[carrier];
      sel_shift[carrier]     = arrive_first ? next_shift[carrier]     : cur_shift[carrier];
      sel_interf_re[carrier] = arrive_first ? next_interf_re[carrier] : cur_interf_re[carrier];
      sel_interf_im[carrier] = arrive_first ? next_interf_im[carrier] : cur_interf_im[carrier];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d1_sample_re[carrier] <= '0;
        d1_sample_im[carrier] <= '0;
        d1_interf_re[carrier] <= '0;
        d1_interf_im[carrier] <= '0;
        d1_gain_re[carrier]   <= '0;
        d1_gain_im[carrier]   <= '0;
        d1_threshold[carrier] <= '0;
        d1_shift[carrier]     <= '0;
      end
    end else begin
      d1_valid <= arrive_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d1_sample_re[carrier] <= fb_rdata[32*carrier +: 12];
        d1_sample_im[carrier] <= fb_rdata[32*carrier+12 +: 12];
        d1_interf_re[carrier] <= subtract ? rotated(sel_interf_re[carrier], sel_interf_im[carrier],
                                                    phasor_cos[FB_LATENCY-2][carrier],
                                                    -phasor_sin[FB_LATENCY-2][carrier]) : 13'sd0;
        d1_interf_im[carrier] <= subtract ? rotated(sel_interf_im[carrier], sel_interf_re[carrier],
                                                    phasor_cos[FB_LATENCY-2][carrier],
                                                    phasor_sin[FB_LATENCY-2][carrier]) : 13'sd0;
        d1_gain_re[carrier]   <= weighted_gain(sel_gain_re[carrier], weight[carrier]);
        d1_gain_im[carrier]   <= weighted_gain(sel_gain_im[carrier], weight[carrier]);
        d1_threshold[carrier] <= 10'(({5'd0, sel_threshold[carrier]} * {10'd0, weight[carrier]}) >> 4);
        d1_shift[carrier]     <= sel_shift[carrier];
      end
    end
  end

  // stage 2: interference removal, saturated to 12 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d2_y_re[carrier]      <= '0;
        d2_y_im[carrier]      <= '0;
        d2_gain_re[carrier]   <= '0;
        d2_gain_im[carrier]   <= '0;
        d2_threshold[carrier] <= '0;
        d2_shift[carrier]     <= '0;
      end
    end else begin
      d2_valid <= d1_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d2_y_re[carrier]      <= saturated_difference(d1_sample_re[carrier], d1_interf_re[carrier]);
        d2_y_im[carrier]      <= saturated_difference(d1_sample_im[carrier], d1_interf_im[carrier]);
        d2_gain_re[carrier]   <= d1_gain_re[carrier];
        d2_gain_im[carrier]   <= d1_gain_im[carrier];
        d2_threshold[carrier] <= d1_threshold[carrier];
        d2_shift[carrier]     <= d1_shift[carrier];
      end
    end
  end

  // stage 3: real and imaginary parts of y conj(g)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d3_real[carrier]      <= '0;
        d3_imag[carrier]      <= '0;
        d3_threshold[carrier] <= '0;
        d3_shift[carrier]     <= '0;
      end
    end else begin
      d3_valid <= d2_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d3_real[carrier]      <= 23'(d2_y_re[carrier] * d2_gain_re[carrier]) + 23'(d2_y_im[carrier] * d2_gain_im[carrier]);
        d3_imag[carrier]      <= 23'(d2_y_im[carrier] * d2_gain_re[carrier]) - 23'(d2_y_re[carrier] * d2_gain_im[carrier]);
        d3_threshold[carrier] <= d2_threshold[carrier];
        d3_shift[carrier]     <= d2_shift[carrier];
      end
    end
  end

  // stage 4: noise scaling by shift, sign and saturated magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d4_real_mag[carrier]  <= '0;
        d4_imag_mag[carrier]  <= '0;
        d4_real_neg[carrier]  <= 1'b0;
        d4_imag_neg[carrier]  <= 1'b0;
        d4_threshold[carrier] <= '0;
      end
    end else begin
      d4_valid <= d3_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d4_real_mag[carrier]  <= scaled_magnitude(d3_real[carrier], d3_shift[carrier]);
        d4_imag_mag[carrier]  <= scaled_magnitude(d3_imag[carrier], d3_shift[carrier]);
        d4_real_neg[carrier]  <= d3_real[carrier][22];
        d4_imag_neg[carrier]  <= d3_imag[carrier][22];
        d4_threshold[carrier] <= d3_threshold[carrier];
      end
    end
  end

  // stage 5: bit LLRs of both carriers, in stream order from lane 0
  logic [5:0] sign_llr     [2];
  logic [5:0] inner_llr    [2];
  logic [5:0] sign_llr_q   [2];
  logic [5:0] inner_llr_q  [2];
  logic [5:0] linear_llr   [2];
  logic [5:0] linear_llr_q [2];

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      sign_llr[carrier]     = qam_sign_llr(d4_real_mag[carrier], d4_real_neg[carrier], d4_threshold[carrier]);
      inner_llr[carrier]    = qam_inner_llr(d4_real_mag[carrier], d4_threshold[carrier]);
      sign_llr_q[carrier]   = qam_sign_llr(d4_imag_mag[carrier], d4_imag_neg[carrier], d4_threshold[carrier]);
      inner_llr_q[carrier]  = qam_inner_llr(d4_imag_mag[carrier], d4_threshold[carrier]);
      linear_llr[carrier]   = saturated({1'b0, d4_real_mag[carrier]}, d4_real_neg[carrier]);
      linear_llr_q[carrier] = saturated({1'b0, d4_imag_mag[carrier]}, d4_imag_neg[carrier]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d5_valid <= 1'b0;
      d5_llrs  <= 48'd0;
    end else begin
      d5_valid <= d4_valid;
      case (bits_per_carrier)
        3'd1:    d5_llrs <= {36'd0, linear_llr[1], linear_llr[0]};
        3'd2:    d5_llrs <= {24'd0, linear_llr_q[1], linear_llr[1], linear_llr_q[0], linear_llr[0]};
        default: d5_llrs <= {inner_llr_q[1], sign_llr_q[1], inner_llr[1], sign_llr[1],
                             inner_llr_q[0], sign_llr_q[0], inner_llr[0], sign_llr[0]};
      endcase
    end
  end

  // ==========================================================================
  // LLR word packing, zero fill and done
  // ==========================================================================

  // Lanes are packed as 6-bit LLRs and widened to 8 bits at the port.
  logic [2:0]  lane;
  logic [47:0] pack_data;
  logic [47:0] pack_merged;
  logic [47:0] llr_word;
  logic [3:0]  lane_end;
  logic [7:0]  words_written;
  logic        pipeline_busy;
  logic        filling;

  assign pack_merged   = pack_data | (d5_llrs << (6 * lane));
  assign lane_end      = {1'b0, lane} + {bits_per_carrier, 1'b0};
  assign pipeline_busy = fb_req || fb_tag_valid[0] || fb_tag_valid[1] || fb_tag_valid[2]
                       || d1_valid || d2_valid || d3_valid || d4_valid || d5_valid
                       || est_tag_valid[0] || est_tag_valid[1] || est_tag_valid[2];
  assign filling       = active && !pipeline_busy && !stream_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane          <= 3'd0;
      pack_data     <= 48'd0;
      words_written <= 8'd0;
      llr_wr_en     <= 1'b0;
      llr_wr_addr   <= 8'd0;
      llr_word      <= 48'd0;
      dm_done       <= 1'b0;
    end else begin
      llr_wr_en <= 1'b0;
      dm_done   <= 1'b0;
      if (dm_start) begin
        lane          <= 3'd0;
        pack_data     <= 48'd0;
        words_written <= 8'd0;
      end else if (d5_valid) begin
        if (lane_end[3]) begin
          llr_wr_en     <= 1'b1;
          llr_wr_addr   <= words_written;
          llr_word      <= pack_merged;
          words_written <= words_written + 8'd1;
          lane          <= 3'd0;
          pack_data     <= 48'd0;
        end else begin
          lane          <= lane_end[2:0];
          pack_data     <= pack_merged;
        end
      end else if (filling && !dm_done) begin
        if (words_written < words_total) begin
          llr_wr_en     <= 1'b1;
          llr_wr_addr   <= words_written;
          llr_word      <= pack_data;
          words_written <= words_written + 8'd1;
          lane          <= 3'd0;
          pack_data     <= 48'd0;
        end else begin
          dm_done       <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane_index = 0; lane_index < 8; lane_index++) begin
      llr_wr_data[8*lane_index +: 8] = {{2{llr_word[6*lane_index+5]}}, llr_word[6*lane_index +: 6]};
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // 16 cos and 16 sin of 2 pi m / 128, rounded, from one quarter wave
  function automatic logic [4:0] quarter_sine(input logic [5:0] index);
    case (index)
      6'd0:                      return 5'd0;
      6'd1:                      return 5'd1;
      6'd2, 6'd3:                return 5'd2;
      6'd4:                      return 5'd3;
      6'd5:                      return 5'd4;
      6'd6, 6'd7:                return 5'd5;
      6'd8:                      return 5'd6;
      6'd9:                      return 5'd7;
      6'd10, 6'd11:              return 5'd8;
      6'd12:                     return 5'd9;
      6'd13, 6'd14:              return 5'd10;
      6'd15, 6'd16:              return 5'd11;
      6'd17, 6'd18:              return 5'd12;
      6'd19, 6'd20:              return 5'd13;
      6'd21, 6'd22, 6'd23:       return 5'd14;
      6'd24, 6'd25, 6'd26:       return 5'd15;
      default:                   return 5'd16;
    endcase
  endfunction

  function automatic logic signed [5:0] unit_sin(input logic [6:0] angle);
    logic [5:0] index;
    index = angle[5] ? 6'd32 - {1'b0, angle[4:0]} : {1'b0, angle[4:0]};
    return angle[6] ? -$signed({1'b0, quarter_sine(index)}) : $signed({1'b0, quarter_sine(index)});
  endfunction

  function automatic logic signed [5:0] unit_cos(input logic [6:0] angle);
    return unit_sin(angle + 7'd32);
  endfunction

  // J counts in steps of 2: (2 a c + 2 b s) / 16, floor; the real part of
  // J T takes b = J_Q, s = -sin
  function automatic logic signed [12:0] rotated(input logic signed [10:0] first,
                                                 input logic signed [10:0] second,
                                                 input logic signed [5:0]  cosine,
                                                 input logic signed [5:0]  sine);
    logic signed [16:0] sum;
    sum = 17'(first * cosine) + 17'(second * sine);
    return 13'(sum >>> 3);
  endfunction

  function automatic logic signed [11:0] saturated_difference(input logic signed [11:0] sample,
                                                              input logic signed [12:0] interference);
    logic signed [13:0] value;
    value = 14'(sample) - 14'(interference);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  // (w + 8) / 16, 0 to 16
  function automatic logic [4:0] coarse_weight(input logic [7:0] weight_field);
    return 5'(({1'b0, weight_field} + 9'd8) >> 4);
  endfunction

  // H (4 + f) / 16, floor
  function automatic logic signed [10:0] scaled_estimate(input logic [11:0] estimate,
                                                         input logic [1:0]  fraction);
    logic signed [14:0] value;
    logic signed [14:0] sum;
    value = 15'(signed'(estimate));
    sum   = (value <<< 2);
    if (fraction[0]) begin
      sum = sum + value;
    end
    if (fraction[1]) begin
      sum = sum + (value <<< 1);
    end
    return 11'(sum >>> 4);
  endfunction

  // g = G w / 32, floor
  function automatic logic signed [9:0] weighted_gain(input logic signed [10:0] gain,
                                                      input logic [4:0]         weight_value);
    logic signed [16:0] product;
    product = 17'(gain) * 17'(signed'({1'b0, weight_value}));
    return 10'(product >>> 5);
  endfunction

  // right shift of the products: e - 5, or e - 3 at 16-QAM
  function automatic logic [4:0] llr_shift(input logic [4:0] exponent, input logic qam16);
    logic [4:0] offset;
    offset = qam16 ? 5'd3 : 5'd5;
    return (exponent > offset) ? exponent - offset : 5'd0;
  endfunction

  function automatic logic [10:0] scaled_magnitude(input logic signed [22:0] value,
                                                   input logic [4:0]         shift);
    logic [22:0] magnitude;
    magnitude = value[22] ? 23'(-value) : 23'(value);
    magnitude = magnitude >> shift;
    return (magnitude > 23'd2047) ? 11'd2047 : magnitude[10:0];
  endfunction

  // L / 2 toward zero, limited to 31, with the sign applied
  function automatic logic [5:0] saturated(input logic [11:0] whole, input logic negative);
    logic [4:0] clipped;
    clipped = (whole > 12'd63) ? 5'd31 : whole[5:1];
    return negative ? 6'(-{1'b0, clipped}) : {1'b0, clipped};
  endfunction

  // sign bit: r inside 2 a, else 2 r - 2 a
  function automatic logic [5:0] qam_sign_llr(input logic [10:0] magnitude,
                                              input logic        negative,
                                              input logic [9:0]  threshold);
    logic [11:0] twice_threshold;
    logic [11:0] outer;
    twice_threshold = {1'b0, threshold, 1'b0};
    if ({1'b0, magnitude} <= twice_threshold) begin
      return saturated({1'b0, magnitude}, negative);
    end
    outer = ({1'b0, magnitude} - {2'd0, threshold});
    return saturated((outer > 12'd63) ? 12'd64 : {outer[10:0], 1'b0}, negative);
  endfunction

  // inner bit: 2 a - r
  function automatic logic [5:0] qam_inner_llr(input logic [10:0] magnitude,
                                               input logic [9:0]  threshold);
    logic [11:0] twice_threshold;
    twice_threshold = {1'b0, threshold, 1'b0};
    if ({1'b0, magnitude} <= twice_threshold) begin
      return saturated(twice_threshold - {1'b0, magnitude}, 1'b0);
    end
    return saturated({1'b0, magnitude} - twice_threshold, 1'b1);
  endfunction

endmodule
