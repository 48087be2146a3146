// ----------------------------------------------------------------------------
// demapper.sv : equalizer and max-log demapper into the LLR store
// ----------------------------------------------------------------------------

module demapper (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [1:0]  cfg_modulation,
  input  logic [3:0]  cfg_zw,
  input  logic [4:0]  cfg_nsym,
  input  logic [2:0]  cfg_ncw,

  // command
  input  logic        dm_start,
  input  logic [1:0]  dm_phase,
  input  logic [1:0]  dm_codeword,
  input  logic [1:0]  dm_pass,
  output logic        dm_done,

  // frame store read port, data four cycles after the grant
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

  localparam int FB_LATENCY  = 4;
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
  assign nsym_limit  = (cfg_nsym > 5'd28) ? 5'd28 : cfg_nsym;
  assign ncw_step    = (cfg_ncw == 3'd0) ? 3'd1 : cfg_ncw;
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

  logic [63:0] est_next    [2];
  logic [63:0] est_current [2];
  logic [63:0] est_word    [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_next[0] <= 64'd0;
      est_next[1] <= 64'd0;
    end else if (est_tag_valid[EST_LATENCY-1]) begin
      est_next[est_tag_half[EST_LATENCY-1]] <= est_rdata;
    end
  end

  // ==========================================================================
  // Arrival and equalizer inputs
  // ==========================================================================

  logic        fb_tag_valid [FB_LATENCY];
  logic        fb_tag_first [FB_LATENCY];
  logic        arrive_valid;
  logic        arrive_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FB_LATENCY; stage++) begin
        fb_tag_valid[stage] <= 1'b0;
        fb_tag_first[stage] <= 1'b0;
      end
    end else begin
      fb_tag_valid[0] <= fb_req && fb_grant;
      fb_tag_first[0] <= issue_first;
      for (int stage = 1; stage < FB_LATENCY; stage++) begin
        fb_tag_valid[stage] <= fb_tag_valid[stage-1];
        fb_tag_first[stage] <= fb_tag_first[stage-1];
      end
    end
  end

  assign arrive_valid = fb_tag_valid[FB_LATENCY-1];
  assign arrive_first = fb_tag_first[FB_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_current[0] <= 64'd0;
      est_current[1] <= 64'd0;
    end else if (arrive_valid && arrive_first) begin
      est_current[0] <= est_next[0];
      est_current[1] <= est_next[1];
    end
  end

  assign est_word[0] = arrive_first ? est_next[0] : est_current[0];
  assign est_word[1] = arrive_first ? est_next[1] : est_current[1];

  // ==========================================================================
  // Datapath, one frame word (two carriers) a cycle
  // ==========================================================================

  logic        d1_valid;
  logic        d2_valid;
  logic        d3_valid;
  logic        d4_valid;
  logic        d5_valid;
  logic        d6_valid;

  logic signed [12:0] d1_y_re  [2];
  logic signed [12:0] d1_y_im  [2];
  logic signed [12:0] d1_g_re  [2];
  logic signed [12:0] d1_g_im  [2];
  logic        [7:0]  d1_weight [2];
  logic        [4:0]  d1_shift  [2];
  logic        [9:0]  d1_a      [2];

  logic signed [25:0] d2_re_re [2];
  logic signed [25:0] d2_im_im [2];
  logic signed [25:0] d2_im_re [2];
  logic signed [25:0] d2_re_im [2];
  logic        [7:0]  d2_weight [2];
  logic        [4:0]  d2_shift  [2];
  logic        [9:0]  d2_a      [2];

  logic signed [26:0] d3_real [2];
  logic signed [26:0] d3_imag [2];
  logic        [7:0]  d3_weight [2];
  logic        [4:0]  d3_shift  [2];
  logic        [9:0]  d3_a      [2];

  logic        [12:0] d4_real_mag  [2];
  logic        [12:0] d4_imag_mag  [2];
  logic               d4_real_neg  [2];
  logic               d4_imag_neg  [2];
  logic        [7:0]  d4_weight    [2];
  logic        [9:0]  d4_a         [2];

  logic        [20:0] d5_real_mag  [2];
  logic        [20:0] d5_imag_mag  [2];
  logic               d5_real_neg  [2];
  logic               d5_imag_neg  [2];
  logic        [17:0] d5_a         [2];

  logic        [63:0] d6_llrs;

  // stage 1: interference removal and scaled estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d1_y_re[carrier]   <= '0;
        d1_y_im[carrier]   <= '0;
        d1_g_re[carrier]   <= '0;
        d1_g_im[carrier]   <= '0;
        d1_weight[carrier] <= '0;
        d1_shift[carrier]  <= '0;
        d1_a[carrier]      <= '0;
      end
    end else begin
      d1_valid <= arrive_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d1_y_re[carrier]   <= equalizer_input(fb_rdata[32*carrier +: 12], est_word[carrier][52:42], subtract);
        d1_y_im[carrier]   <= equalizer_input(fb_rdata[32*carrier+12 +: 12], est_word[carrier][63:53], subtract);
        d1_g_re[carrier]   <= scaled_estimate(est_word[carrier][11:0], est_word[carrier][30:29]);
        d1_g_im[carrier]   <= scaled_estimate(est_word[carrier][23:12], est_word[carrier][30:29]);
        d1_weight[carrier] <= fb_rdata[32*carrier+24 +: 8];
        d1_shift[carrier]  <= llr_shift(est_word[carrier][28:24], is_qam16);
        d1_a[carrier]      <= est_word[carrier][41:32];
      end
    end
  end

  // stage 2: products with the conjugate estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d2_re_re[carrier]  <= '0;
        d2_im_im[carrier]  <= '0;
        d2_im_re[carrier]  <= '0;
        d2_re_im[carrier]  <= '0;
        d2_weight[carrier] <= '0;
        d2_shift[carrier]  <= '0;
        d2_a[carrier]      <= '0;
      end
    end else begin
      d2_valid <= d1_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d2_re_re[carrier]  <= d1_y_re[carrier] * d1_g_re[carrier];
        d2_im_im[carrier]  <= d1_y_im[carrier] * d1_g_im[carrier];
        d2_im_re[carrier]  <= d1_y_im[carrier] * d1_g_re[carrier];
        d2_re_im[carrier]  <= d1_y_re[carrier] * d1_g_im[carrier];
        d2_weight[carrier] <= d1_weight[carrier];
        d2_shift[carrier]  <= d1_shift[carrier];
        d2_a[carrier]      <= d1_a[carrier];
      end
    end
  end

  // stage 3: real and imaginary parts of Y conj(G)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d3_real[carrier]   <= '0;
        d3_imag[carrier]   <= '0;
        d3_weight[carrier] <= '0;
        d3_shift[carrier]  <= '0;
        d3_a[carrier]      <= '0;
      end
    end else begin
      d3_valid <= d2_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d3_real[carrier]   <= 27'(d2_re_re[carrier]) + 27'(d2_im_im[carrier]);
        d3_imag[carrier]   <= 27'(d2_im_re[carrier]) - 27'(d2_re_im[carrier]);
        d3_weight[carrier] <= d2_weight[carrier];
        d3_shift[carrier]  <= d2_shift[carrier];
        d3_a[carrier]      <= d2_a[carrier];
      end
    end
  end

  // stage 4: noise scaling by shift, sign and saturated magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d4_real_mag[carrier] <= '0;
        d4_imag_mag[carrier] <= '0;
        d4_real_neg[carrier] <= 1'b0;
        d4_imag_neg[carrier] <= 1'b0;
        d4_weight[carrier]   <= '0;
        d4_a[carrier]        <= '0;
      end
    end else begin
      d4_valid <= d3_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d4_real_mag[carrier] <= scaled_magnitude(d3_real[carrier], d3_shift[carrier]);
        d4_imag_mag[carrier] <= scaled_magnitude(d3_imag[carrier], d3_shift[carrier]);
        d4_real_neg[carrier] <= d3_real[carrier][26];
        d4_imag_neg[carrier] <= d3_imag[carrier][26];
        d4_weight[carrier]   <= d3_weight[carrier];
        d4_a[carrier]        <= d3_a[carrier];
      end
    end
  end

  // stage 5: erasure weight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d5_valid <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d5_real_mag[carrier] <= '0;
        d5_imag_mag[carrier] <= '0;
        d5_real_neg[carrier] <= 1'b0;
        d5_imag_neg[carrier] <= 1'b0;
        d5_a[carrier]        <= '0;
      end
    end else begin
      d5_valid <= d4_valid;
      for (int carrier = 0; carrier < 2; carrier++) begin
        d5_real_mag[carrier] <= d4_real_mag[carrier] * d4_weight[carrier];
        d5_imag_mag[carrier] <= d4_imag_mag[carrier] * d4_weight[carrier];
        d5_real_neg[carrier] <= d4_real_neg[carrier];
        d5_imag_neg[carrier] <= d4_imag_neg[carrier];
        d5_a[carrier]        <= d4_a[carrier] * d4_weight[carrier];
      end
    end
  end

  // stage 6: bit LLRs of both carriers, in stream order from lane 0
  logic [7:0] sign_llr   [2];
  logic [7:0] inner_llr  [2];
  logic [7:0] sign_llr_q [2];
  logic [7:0] inner_llr_q [2];
  logic [7:0] linear_llr  [2];
  logic [7:0] linear_llr_q [2];

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      sign_llr[carrier]     = qam_sign_llr(d5_real_mag[carrier], d5_real_neg[carrier], d5_a[carrier]);
      inner_llr[carrier]    = qam_inner_llr(d5_real_mag[carrier], d5_a[carrier]);
      sign_llr_q[carrier]   = qam_sign_llr(d5_imag_mag[carrier], d5_imag_neg[carrier], d5_a[carrier]);
      inner_llr_q[carrier]  = qam_inner_llr(d5_imag_mag[carrier], d5_a[carrier]);
      linear_llr[carrier]   = signed_llr(d5_real_mag[carrier], d5_real_neg[carrier]);
      linear_llr_q[carrier] = signed_llr(d5_imag_mag[carrier], d5_imag_neg[carrier]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d6_valid <= 1'b0;
      d6_llrs  <= 64'd0;
    end else begin
      d6_valid <= d5_valid;
      case (bits_per_carrier)
        3'd1:    d6_llrs <= {48'd0, linear_llr[1], linear_llr[0]};
        3'd2:    d6_llrs <= {32'd0, linear_llr_q[1], linear_llr[1], linear_llr_q[0], linear_llr[0]};
        default: d6_llrs <= {inner_llr_q[1], sign_llr_q[1], inner_llr[1], sign_llr[1],
                             inner_llr_q[0], sign_llr_q[0], inner_llr[0], sign_llr[0]};
      endcase
    end
  end

  // ==========================================================================
  // LLR word packing, zero fill and done
  // ==========================================================================

  logic [2:0]  lane;
  logic [63:0] pack_data;
  logic [63:0] pack_merged;
  logic [3:0]  lane_end;
  logic [7:0]  words_written;
  logic        pipeline_busy;
  logic        filling;

  assign pack_merged   = pack_data | (d6_llrs << {lane, 3'd0});
  assign lane_end      = {1'b0, lane} + {bits_per_carrier, 1'b0};
  assign pipeline_busy = fb_req || (fb_tag_valid[0] || fb_tag_valid[1] || fb_tag_valid[2] || fb_tag_valid[3])
                       || d1_valid || d2_valid || d3_valid || d4_valid || d5_valid || d6_valid
                       || est_tag_valid[0] || est_tag_valid[1] || est_tag_valid[2];
  assign filling       = active && !pipeline_busy && !stream_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane          <= 3'd0;
      pack_data     <= 64'd0;
      words_written <= 8'd0;
      llr_wr_en     <= 1'b0;
      llr_wr_addr   <= 8'd0;
      llr_wr_data   <= 64'd0;
      dm_done       <= 1'b0;
    end else begin
      llr_wr_en <= 1'b0;
      dm_done   <= 1'b0;
      if (dm_start) begin
        lane          <= 3'd0;
        pack_data     <= 64'd0;
        words_written <= 8'd0;
      end else if (d6_valid) begin
        if (lane_end[3]) begin
          llr_wr_en     <= 1'b1;
          llr_wr_addr   <= words_written;
          llr_wr_data   <= pack_merged;
          words_written <= words_written + 8'd1;
          lane          <= 3'd0;
          pack_data     <= 64'd0;
        end else begin
          lane          <= lane_end[2:0];
          pack_data     <= pack_merged;
        end
      end else if (filling && !dm_done) begin
        if (words_written < words_total) begin
          llr_wr_en     <= 1'b1;
          llr_wr_addr   <= words_written;
          llr_wr_data   <= pack_data;
          words_written <= words_written + 8'd1;
          lane          <= 3'd0;
          pack_data     <= 64'd0;
        end else begin
          dm_done       <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic signed [12:0] equalizer_input(input logic [11:0] sample,
                                                         input logic [10:0] interference,
                                                         input logic        enable);
    logic signed [12:0] value;
    value = 13'(signed'(sample));
    if (enable) begin
      value = value - 13'(signed'(interference));
    end
    return value;
  endfunction

  // G = H (4 + f) / 4, floor
  function automatic logic signed [12:0] scaled_estimate(input logic [11:0] estimate,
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
    return 13'(sum >>> 2);
  endfunction

  // right shift of the products: e - 3, or e - 1 at 16-QAM
  function automatic logic [4:0] llr_shift(input logic [4:0] exponent, input logic qam16);
    logic [4:0] offset;
    offset = qam16 ? 5'd1 : 5'd3;
    return (exponent > offset) ? exponent - offset : 5'd0;
  endfunction

  function automatic logic [12:0] scaled_magnitude(input logic signed [26:0] value,
                                                   input logic [4:0]         shift);
    logic [26:0] magnitude;
    magnitude = value[26] ? 27'(-value) : 27'(value);
    magnitude = magnitude >> shift;
    return (magnitude > 27'd8191) ? 13'd8191 : magnitude[12:0];
  endfunction

  // |F| / 512 toward zero, limited to 127, with the sign applied
  function automatic logic [7:0] saturated(input logic [13:0] whole, input logic negative);
    logic [6:0] clipped;
    clipped = (whole > 14'd127) ? 7'd127 : whole[6:0];
    return negative ? 8'(-{1'b0, clipped}) : {1'b0, clipped};
  endfunction

  function automatic logic [7:0] signed_llr(input logic [20:0] magnitude, input logic negative);
    return saturated(14'(magnitude >> 9), negative);
  endfunction

  // sign bit: r inside 2A, else 2 r - 2 A
  function automatic logic [7:0] qam_sign_llr(input logic [20:0] magnitude,
                                              input logic        negative,
                                              input logic [17:0] threshold);
    logic [22:0] twice_threshold;
    twice_threshold = {4'd0, threshold, 1'b0};
    if ({2'd0, magnitude} <= twice_threshold) begin
      return saturated(14'(magnitude >> 9), negative);
    end
    return saturated(14'(({1'b0, magnitude, 1'b0} - twice_threshold) >> 9), negative);
  endfunction

  // inner bit: 2 A - |r|
  function automatic logic [7:0] qam_inner_llr(input logic [20:0] magnitude,
                                               input logic [17:0] threshold);
    logic [22:0] twice_threshold;
    twice_threshold = {4'd0, threshold, 1'b0};
    if ({2'd0, magnitude} <= twice_threshold) begin
      return saturated(14'((twice_threshold - {2'd0, magnitude}) >> 9), 1'b0);
    end
    return saturated(14'(({2'd0, magnitude} - twice_threshold) >> 9), 1'b1);
  endfunction

endmodule
