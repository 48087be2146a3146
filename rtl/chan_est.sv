// ----------------------------------------------------------------------------
// chan_est.sv : preamble estimate, refinement and estimate memory
// ----------------------------------------------------------------------------

module chan_est (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dp_rst_n,

  // configuration
  input  logic [1:0]        cfg_modulation,
  input  logic [3:0]        cfg_zw,
  input  logic [4:0]        cfg_nsym,  // as written; taken into range below
  input  logic [2:0]        cfg_ncw,   // as written; taken into range below

  // preamble stored in the frame buffer
  input  logic              pre_ready,
  input  logic [1:0]        pre_phase,

  // refinement command
  input  logic              rf_start,
  input  logic [1:0]        rf_phase,
  input  logic [1:0]        rf_codeword,
  output logic              rf_done,

  // frame store read port, data three cycles after the grant
  output logic              fb_req,
  output logic [1:0]        fb_phase,
  output logic [9:0]        fb_addr,
  input  logic              fb_grant,
  input  logic [63:0]       fb_rdata,

  // soft symbols, data three cycles after a take
  output logic              ss_start,
  input  logic [5:0]        ss_count,
  output logic              ss_take,
  input  logic signed [7:0] ss_real,
  input  logic signed [7:0] ss_imag,

  // demapper estimate reads, data three cycles after the grant
  input  logic              dm_est_req,
  input  logic [7:0]        dm_est_addr,
  output logic              dm_est_grant,
  output logic [63:0]       dm_est_rdata,

  // memory BIST
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  input  logic              bist_clear,
  output logic              bist_fail
);

  localparam int FB_LATENCY  = 3;
  localparam int EST_LATENCY = 3;

  typedef enum logic [2:0] {
    IDLE,
    NOISE,
    NOISE_MEAN,
    ESTIMATE,
    REFINE,
    DRAIN
  } job_state_t;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [2:0]  bits_per_carrier;
  logic [3:0]  width_words;
  logic [4:0]  nsym_limit;
  logic [2:0]  ncw_step;
  logic [10:0] bits_total;
  logic [8:0]  symbol_step;

  assign width_words = (cfg_zw > 4'd10) ? 4'd10 : cfg_zw;
  assign nsym_limit  = frame_range_pkg::nsym_in_range(cfg_nsym);
  assign ncw_step    = frame_range_pkg::ncw_in_range(cfg_ncw);
  assign bits_total  = 11'd192 * {7'd0, width_words};
  assign symbol_step = 9'd36 * {6'd0, ncw_step};

  always_comb begin
    case (cfg_modulation)
      2'd0:    bits_per_carrier = 3'd1;
      2'd1:    bits_per_carrier = 3'd2;
      default: bits_per_carrier = 3'd4;
    endcase
  end

  // ==========================================================================
  // Job control
  // ==========================================================================

  job_state_t  state;
  logic [2:0]  pre_pending;
  logic        rf_pending;
  logic [1:0]  rf_pending_phase;
  logic [1:0]  rf_pending_codeword;
  logic [1:0]  job_phase;
  logic [1:0]  codeword;
  logic        job_refine;
  logic        busy;
  logic [1:0]  pre_select;
  logic        pre_any;

  logic [6:0]  read_index;
  logic        read_done;
  logic [30:0] noise_sum;
  logic [23:0] noise_mean;

  always_comb begin
    pre_any    = pre_pending != 3'd0;
    pre_select = 2'd0;
    if (pre_pending[0]) begin
      pre_select = 2'd0;
    end else if (pre_pending[1]) begin
      pre_select = 2'd1;
    end else if (pre_pending[2]) begin
      pre_select = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pre_pending         <= 3'd0;
      rf_pending          <= 1'b0;
      rf_pending_phase    <= 2'd0;
      rf_pending_codeword <= 2'd0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        if (pre_ready && pre_phase == 2'(phase)) begin
          pre_pending[phase] <= 1'b1;
        end else if (state == IDLE && pre_any && pre_select == 2'(phase)) begin
          pre_pending[phase] <= 1'b0;
        end
      end
      if (rf_start) begin
        rf_pending          <= 1'b1;
        rf_pending_phase    <= rf_phase;
        rf_pending_codeword <= rf_codeword;
      end else if (state == IDLE && !pre_any) begin
        rf_pending          <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame word requests
  // ==========================================================================

  logic [5:0]  issue_pair;
  logic [4:0]  issue_symbol;
  logic [9:0]  issue_addr;
  logic [10:0] bits_issued;
  logic        stream_open;
  logic        issue_first;
  logic        issue_last;
  logic [4:0]  next_symbol;
  logic        take_second;
  logic        refine_issue;
  logic        slot_ready [2];
  logic [5:0]  slot_pair [2];
  logic        pre_issue;
  logic        read_gap;

  assign stream_open  = state == REFINE && issue_pair < 6'd36 && bits_issued < bits_total
                      && {3'd0, codeword} < nsym_limit;
  assign next_symbol  = issue_symbol + {2'd0, ncw_step};
  assign issue_last   = next_symbol >= nsym_limit
                      || bits_issued + {7'd0, bits_per_carrier, 1'b0} >= bits_total;
  assign refine_issue = stream_open && slot_ready[issue_pair[0]] && slot_pair[issue_pair[0]] == issue_pair
                      && !take_second && ss_count >= 6'd2;
  assign pre_issue    = (state == NOISE || (state == ESTIMATE && !read_gap)) && !read_done;
  assign fb_req       = refine_issue || pre_issue;
  assign fb_addr      = (state == REFINE) ? issue_addr
                      : {3'd0, read_index[6:1]} + (read_index[0] ? 10'd36 : 10'd0);
  assign fb_phase     = job_phase;
  assign ss_take      = (refine_issue && fb_grant) || take_second;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      issue_pair   <= 6'd0;
      issue_symbol <= 5'd0;
      issue_addr   <= 10'd0;
      bits_issued  <= 11'd0;
      issue_first  <= 1'b1;
      take_second  <= 1'b0;
    end else begin
      take_second <= refine_issue && fb_grant;
      if (state == IDLE) begin
        issue_pair   <= 6'd0;
        issue_symbol <= {3'd0, rf_pending_codeword};
        issue_addr   <= 10'd36 * {8'd0, rf_pending_codeword};
        bits_issued  <= 11'd0;
        issue_first  <= 1'b1;
      end else if (refine_issue && fb_grant) begin
        bits_issued <= bits_issued + {7'd0, bits_per_carrier, 1'b0};
        if (next_symbol >= nsym_limit) begin
          issue_pair   <= issue_pair + 6'd1;
          issue_symbol <= {3'd0, codeword};
          issue_addr   <= 10'd36 * {8'd0, codeword} + {4'd0, issue_pair} + 10'd1;
          issue_first  <= 1'b1;
        end else begin
          issue_symbol <= next_symbol;
          issue_addr   <= issue_addr + {1'b0, symbol_step};
          issue_first  <= 1'b0;
        end
      end
    end
  end

  // The second preamble pass reads a word every other cycle, because each
  // carrier takes the shared squarer twice.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_gap <= 1'b0;
    end else begin
      read_gap <= pre_issue && fb_grant && state == ESTIMATE;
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

  // read tags: valid, second word of a preamble pair, first and last symbol
  logic        tag_valid  [FB_LATENCY];
  logic        tag_second [FB_LATENCY];
  logic        tag_first  [FB_LATENCY];
  logic        tag_last   [FB_LATENCY];
  logic        tag_slot   [FB_LATENCY];
  logic [6:0]  tag_angle_even [FB_LATENCY];
  logic [6:0]  tag_angle_odd  [FB_LATENCY];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int stage = 0; stage < FB_LATENCY; stage++) begin
        tag_valid[stage]      <= 1'b0;
        tag_second[stage]     <= 1'b0;
        tag_first[stage]      <= 1'b0;
        tag_last[stage]       <= 1'b0;
        tag_slot[stage]       <= 1'b0;
        tag_angle_even[stage] <= 7'd0;
        tag_angle_odd[stage]  <= 7'd0;
      end
    end else begin
      tag_valid[0]      <= fb_req && fb_grant;
      tag_second[0]     <= read_index[0];
      tag_first[0]      <= issue_first;
      tag_last[0]       <= issue_last;
      tag_slot[0]       <= issue_pair[0];
      tag_angle_even[0] <= issue_angle_even;
      tag_angle_odd[0]  <= issue_angle_odd;
      for (int stage = 1; stage < FB_LATENCY; stage++) begin
        tag_valid[stage]      <= tag_valid[stage-1];
        tag_second[stage]     <= tag_second[stage-1];
        tag_first[stage]      <= tag_first[stage-1];
        tag_last[stage]       <= tag_last[stage-1];
        tag_slot[stage]       <= tag_slot[stage-1];
        tag_angle_even[stage] <= tag_angle_even[stage-1];
        tag_angle_odd[stage]  <= tag_angle_odd[stage-1];
      end
    end
  end

  // ==========================================================================
  // Estimate memory: slots, arbiter and macro
  // ==========================================================================

  logic [52:0] slot_word [2][2];
  logic [5:0]  fetch_pair;
  logic        fetch_half;
  logic        fetch_req;
  logic        fetch_grant;
  logic [7:0]  fetch_addr;
  logic        est_tag_valid [EST_LATENCY];
  logic        est_tag_half  [EST_LATENCY];
  logic        est_tag_slot  [EST_LATENCY];
  logic        slot_free_valid;
  logic        slot_free_index;

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_word;

  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  // a slot is refilled only after its previous pair has been updated
  assign fetch_req   = stream_open && fetch_pair < 6'd36 && fetch_pair <= issue_pair + 6'd1
                     && !slot_ready[fetch_pair[0]];
  assign fetch_addr  = 8'd72 * {6'd0, job_phase} + {1'b0, fetch_pair, fetch_half};
  assign fetch_grant = fetch_req && !write_valid;
  assign dm_est_grant = dm_est_req && !write_valid && !fetch_req;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      fetch_pair <= 6'd0;
      fetch_half <= 1'b0;
    end else if (state == IDLE) begin
      fetch_pair <= 6'd0;
      fetch_half <= 1'b0;
    end else if (fetch_grant) begin
      fetch_half <= !fetch_half;
      if (fetch_half) begin
        fetch_pair <= fetch_pair + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int stage = 0; stage < EST_LATENCY; stage++) begin
        est_tag_valid[stage] <= 1'b0;
        est_tag_half[stage]  <= 1'b0;
        est_tag_slot[stage]  <= 1'b0;
      end
    end else begin
      est_tag_valid[0] <= fetch_grant;
      est_tag_half[0]  <= fetch_half;
      est_tag_slot[0]  <= fetch_pair[0];
      for (int stage = 1; stage < EST_LATENCY; stage++) begin
        est_tag_valid[stage] <= est_tag_valid[stage-1];
        est_tag_half[stage]  <= est_tag_half[stage-1];
        est_tag_slot[stage]  <= est_tag_slot[stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_ready[slot]   <= 1'b0;
        slot_pair[slot]    <= 6'd0;
        slot_word[slot][0] <= 53'd0;
        slot_word[slot][1] <= 53'd0;
      end
    end else if (state == IDLE) begin
      slot_ready[0] <= 1'b0;
      slot_ready[1] <= 1'b0;
    end else begin
      if (fetch_grant) begin
        slot_pair[fetch_pair[0]] <= fetch_pair;
      end
      if (est_tag_valid[EST_LATENCY-1]) begin
        slot_word[est_tag_slot[EST_LATENCY-1]][est_tag_half[EST_LATENCY-1]] <= {mem_rdata[63:42], mem_rdata[30:0]};
        if (est_tag_half[EST_LATENCY-1]) begin
          slot_ready[est_tag_slot[EST_LATENCY-1]] <= 1'b1;
        end
      end
      if (slot_free_valid) begin
        slot_ready[slot_free_index] <= 1'b0;
      end
    end
  end

  // command register: estimate writes, own reads, demapper reads
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mem_men   <= 1'b0;
      mem_wen   <= 1'b0;
      mem_ren   <= 1'b0;
      mem_addr  <= 8'd0;
      mem_wdata <= 64'd0;
    end else begin
      mem_men <= write_valid || fetch_req || dm_est_req;
      mem_wen <= write_valid;
      mem_ren <= !write_valid && (fetch_req || dm_est_req);
      if (write_valid) begin
        mem_addr  <= write_addr;
        mem_wdata <= write_word;
      end else if (fetch_req) begin
        mem_addr  <= fetch_addr;
      end else if (dm_est_req) begin
        mem_addr  <= dm_est_addr;
      end
    end
  end

  sram_sp_256x64 u_est_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (mem_men),
    .wen          (mem_wen),
    .ren          (mem_ren),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (mem_rdata),
    .bist_en      (bist_en),
    .bist_select  (1'b1),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  assign dm_est_rdata = mem_rdata;

  // ==========================================================================
  // Carrier stream, one carrier a cycle
  // ==========================================================================

  logic [47:0]       first_word;
  logic [24:0]       hold_a;
  logic [23:0]       hold_b;
  logic              hold_pending;
  logic              hold_wait;
  logic              hold_first;
  logic              hold_last;
  logic              hold_slot;
  logic [6:0]        hold_angle;
  logic              arrive_valid;
  logic              arrive_pair;
  logic [6:0]        c0_angle_next;

  logic              c0_valid;
  logic              c0_odd;
  logic [24:0]       c0_a;
  logic [23:0]       c0_b;
  logic signed [7:0] c0_soft_real;
  logic signed [7:0] c0_soft_imag;
  logic signed [5:0] c0_cos;
  logic signed [5:0] c0_sin;
  logic              c0_first;
  logic              c0_last;
  logic              c0_slot;

  assign arrive_valid  = tag_valid[FB_LATENCY-1];
  assign arrive_pair   = arrive_valid && (job_refine || tag_second[FB_LATENCY-1]);
  assign c0_angle_next = arrive_pair ? tag_angle_even[FB_LATENCY-1] : hold_angle;

  // In the second preamble pass the odd carrier waits one more cycle, so
  // that carriers reach the squarer every other cycle.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      first_word   <= 48'd0;
      hold_a       <= 25'd0;
      hold_b       <= 24'd0;
      hold_pending <= 1'b0;
      hold_wait    <= 1'b0;
      hold_first   <= 1'b0;
      hold_last    <= 1'b0;
      hold_slot    <= 1'b0;
      hold_angle   <= 7'd0;
      c0_valid     <= 1'b0;
      c0_odd       <= 1'b0;
      c0_a         <= 25'd0;
      c0_b         <= 24'd0;
      c0_soft_real <= 8'sd0;
      c0_soft_imag <= 8'sd0;
      c0_cos       <= 6'sd0;
      c0_sin       <= 6'sd0;
      c0_first     <= 1'b0;
      c0_last      <= 1'b0;
      c0_slot      <= 1'b0;
    end else begin
      c0_valid <= 1'b0;
      c0_cos   <= unit_cos(c0_angle_next);
      c0_sin   <= unit_sin(c0_angle_next);
      if (arrive_valid && !job_refine && !tag_second[FB_LATENCY-1]) begin
        first_word <= {fb_rdata[55:32], fb_rdata[23:0]};
      end
      if (arrive_pair) begin
        c0_valid     <= 1'b1;
        c0_odd       <= 1'b0;
        c0_a         <= job_refine ? {fb_rdata[31:24] >= 8'd128, fb_rdata[23:0]} : {1'b0, first_word[23:0]};
        c0_b         <= fb_rdata[23:0];
        c0_soft_real <= ss_real;
        c0_soft_imag <= ss_imag;
        c0_first     <= tag_first[FB_LATENCY-1];
        c0_last      <= tag_last[FB_LATENCY-1];
        c0_slot      <= tag_slot[FB_LATENCY-1];
        hold_a       <= job_refine ? {fb_rdata[63:56] >= 8'd128, fb_rdata[55:32]} : {1'b0, first_word[47:24]};
        hold_b       <= fb_rdata[55:32];
        hold_first   <= tag_first[FB_LATENCY-1];
        hold_last    <= tag_last[FB_LATENCY-1];
        hold_slot    <= tag_slot[FB_LATENCY-1];
        hold_angle   <= tag_angle_odd[FB_LATENCY-1];
        hold_pending <= 1'b1;
        hold_wait    <= state == ESTIMATE;
      end else if (hold_pending && hold_wait) begin
        hold_wait    <= 1'b0;
      end else if (hold_pending) begin
        c0_valid     <= 1'b1;
        c0_odd       <= 1'b1;
        c0_a         <= hold_a;
        c0_b         <= hold_b;
        c0_soft_real <= ss_real;
        c0_soft_imag <= ss_imag;
        c0_first     <= hold_first;
        c0_last      <= hold_last;
        c0_slot      <= hold_slot;
        hold_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Refinement datapath
  // ==========================================================================

  logic               r1_valid;
  logic               r1_odd;
  logic               r1_first;
  logic               r1_last;
  logic               r1_slot;
  logic               r1_include;
  logic signed [11:0] r1_y_re;
  logic signed [11:0] r1_y_im;
  logic signed [7:0]  r1_s_re;
  logic signed [7:0]  r1_s_im;
  logic signed [5:0]  r1_cos;
  logic signed [5:0]  r1_sin;
  logic signed [12:0] r1_interf_re;
  logic signed [12:0] r1_interf_im;
  logic signed [12:0] r1_hs_re;
  logic signed [12:0] r1_hs_im;
  logic [23:0]        c0_estimate;
  logic [21:0]        c0_interference;

  assign c0_estimate     = slot_word[c0_slot][c0_odd][23:0];
  assign c0_interference = slot_word[c0_slot][c0_odd][52:31];

  // stage 1: rotated interference J T / 16 and H S / 64
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      r1_valid     <= 1'b0;
      r1_odd       <= 1'b0;
      r1_first     <= 1'b0;
      r1_last      <= 1'b0;
      r1_slot      <= 1'b0;
      r1_include   <= 1'b0;
      r1_y_re      <= 12'sd0;
      r1_y_im      <= 12'sd0;
      r1_s_re      <= 8'sd0;
      r1_s_im      <= 8'sd0;
      r1_cos       <= 6'sd0;
      r1_sin       <= 6'sd0;
      r1_interf_re <= 13'sd0;
      r1_interf_im <= 13'sd0;
      r1_hs_re     <= 13'sd0;
      r1_hs_im     <= 13'sd0;
    end else begin
      r1_valid     <= c0_valid && job_refine;
      r1_odd       <= c0_odd;
      r1_first     <= c0_first;
      r1_last      <= c0_last;
      r1_slot      <= c0_slot;
      r1_include   <= c0_a[24];
      r1_y_re      <= c0_a[11:0];
      r1_y_im      <= c0_a[23:12];
      r1_s_re      <= c0_soft_real;
      r1_s_im      <= c0_soft_imag;
      r1_cos       <= c0_cos;
      r1_sin       <= c0_sin;
      r1_interf_re <= rotated(c0_interference[10:0], c0_interference[21:11], c0_cos, -c0_sin);
      r1_interf_im <= rotated(c0_interference[21:11], c0_interference[10:0], c0_cos, c0_sin);
      r1_hs_re     <= 13'((19'(signed'(c0_estimate[11:0]) * c0_soft_real)
                         - 19'(signed'(c0_estimate[23:12]) * c0_soft_imag)) >>> 6);
      r1_hs_im     <= 13'((19'(signed'(c0_estimate[11:0]) * c0_soft_imag)
                         + 19'(signed'(c0_estimate[23:12]) * c0_soft_real)) >>> 6);
    end
  end

  // stage 2: residual e = Y - J T / 16 - H S / 64, saturated to 12 bits
  logic               r2_valid;
  logic               r2_odd;
  logic               r2_first;
  logic               r2_last;
  logic               r2_slot;
  logic               r2_include;
  logic signed [7:0]  r2_s_re;
  logic signed [7:0]  r2_s_im;
  logic signed [5:0]  r2_cos;
  logic signed [5:0]  r2_sin;
  logic signed [11:0] r2_e_re;
  logic signed [11:0] r2_e_im;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      r2_valid   <= 1'b0;
      r2_odd     <= 1'b0;
      r2_first   <= 1'b0;
      r2_last    <= 1'b0;
      r2_slot    <= 1'b0;
      r2_include <= 1'b0;
      r2_s_re    <= 8'sd0;
      r2_s_im    <= 8'sd0;
      r2_cos     <= 6'sd0;
      r2_sin     <= 6'sd0;
      r2_e_re    <= 12'sd0;
      r2_e_im    <= 12'sd0;
    end else begin
      r2_valid   <= r1_valid;
      r2_odd     <= r1_odd;
      r2_first   <= r1_first;
      r2_last    <= r1_last;
      r2_slot    <= r1_slot;
      r2_include <= r1_include;
      r2_s_re    <= r1_s_re;
      r2_s_im    <= r1_s_im;
      r2_cos     <= r1_cos;
      r2_sin     <= r1_sin;
      r2_e_re    <= residual(r1_y_re, r1_interf_re, r1_hs_re);
      r2_e_im    <= residual(r1_y_im, r1_interf_im, r1_hs_im);
    end
  end

  // stage 3: e conj(S), the de-rotated residual e conj(T) / 16 and |e|^2
  logic               r3_valid;
  logic               r3_odd;
  logic               r3_first;
  logic               r3_last;
  logic               r3_slot;
  logic               r3_include;
  logic signed [20:0] r3_d_re;
  logic signed [20:0] r3_d_im;
  logic signed [12:0] r3_f_re;
  logic signed [12:0] r3_f_im;
  logic [23:0]        r3_power;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      r3_valid   <= 1'b0;
      r3_odd     <= 1'b0;
      r3_first   <= 1'b0;
      r3_last    <= 1'b0;
      r3_slot    <= 1'b0;
      r3_include <= 1'b0;
      r3_d_re    <= 21'sd0;
      r3_d_im    <= 21'sd0;
      r3_f_re    <= 13'sd0;
      r3_f_im    <= 13'sd0;
      r3_power   <= 24'd0;
    end else begin
      r3_valid   <= r2_valid;
      r3_odd     <= r2_odd;
      r3_first   <= r2_first;
      r3_last    <= r2_last;
      r3_slot    <= r2_slot;
      r3_include <= r2_include;
      r3_d_re    <= 21'(r2_e_re * r2_s_re) + 21'(r2_e_im * r2_s_im);
      r3_d_im    <= 21'(r2_e_im * r2_s_re) - 21'(r2_e_re * r2_s_im);
      r3_f_re    <= 13'((17'(r2_e_re * r2_cos) + 17'(r2_e_im * r2_sin)) >>> 4);
      r3_f_im    <= 13'((17'(r2_e_im * r2_cos) - 17'(r2_e_re * r2_sin)) >>> 4);
      r3_power   <= 24'(r2_e_re * r2_e_re) + 24'(r2_e_im * r2_e_im);
    end
  end

  // accumulation per carrier of the pair
  logic signed [17:0] sum_f_re [2];
  logic signed [17:0] sum_f_im [2];
  logic signed [25:0] sum_d_re [2];
  logic signed [25:0] sum_d_im [2];
  logic [27:0]        sum_power [2];
  logic [4:0]         sum_count [2];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int index = 0; index < 2; index++) begin
        sum_f_re[index]  <= 18'sd0;
        sum_f_im[index]  <= 18'sd0;
        sum_d_re[index]  <= 26'sd0;
        sum_d_im[index]  <= 26'sd0;
        sum_power[index] <= 28'd0;
        sum_count[index] <= 5'd0;
      end
    end else if (r3_valid) begin
      if (r3_first) begin
        sum_f_re[r3_odd]  <= r3_include ? 18'(r3_f_re) : 18'sd0;
        sum_f_im[r3_odd]  <= r3_include ? 18'(r3_f_im) : 18'sd0;
        sum_d_re[r3_odd]  <= r3_include ? 26'(r3_d_re) : 26'sd0;
        sum_d_im[r3_odd]  <= r3_include ? 26'(r3_d_im) : 26'sd0;
        sum_power[r3_odd] <= r3_include ? {4'd0, r3_power} : 28'd0;
        sum_count[r3_odd] <= {4'd0, r3_include};
      end else if (r3_include) begin
        sum_f_re[r3_odd]  <= sum_f_re[r3_odd] + 18'(r3_f_re);
        sum_f_im[r3_odd]  <= sum_f_im[r3_odd] + 18'(r3_f_im);
        sum_d_re[r3_odd]  <= sum_d_re[r3_odd] + 26'(r3_d_re);
        sum_d_im[r3_odd]  <= sum_d_im[r3_odd] + 26'(r3_d_im);
        sum_power[r3_odd] <= sum_power[r3_odd] + {4'd0, r3_power};
        sum_count[r3_odd] <= sum_count[r3_odd] + 5'd1;
      end
    end
  end

  // update of a carrier the cycle after its last symbol
  logic               update_valid;
  logic               update_odd;
  logic               update_slot;
  logic [52:0]        update_estimate;
  logic [2:0]         update_shift;
  logic signed [11:0] h_new_re;
  logic signed [11:0] h_new_im;
  logic [4:0]         update_count;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_valid <= 1'b0;
      update_odd   <= 1'b0;
      update_slot  <= 1'b0;
    end else begin
      update_valid <= r3_valid && r3_last;
      update_odd   <= r3_odd;
      update_slot  <= r3_slot;
    end
  end

  assign update_estimate = slot_word[update_slot][update_odd];
  assign update_shift    = count_log2(sum_count[update_odd]);
  assign h_new_re        = refined(update_estimate[11:0], sum_d_re[update_odd], update_shift, sum_count[update_odd]);
  assign h_new_im        = refined(update_estimate[23:12], sum_d_im[update_odd], update_shift, sum_count[update_odd]);
  assign update_count    = sum_count[update_odd];
  assign slot_free_valid = update_valid && update_odd;
  assign slot_free_index = update_slot;

  // ==========================================================================
  // Estimate word: channel, noise, threshold, with one shared squarer
  // ==========================================================================

  // The squarer takes D = Y0 - Y1 in the first preamble pass, H and then D
  // of each carrier in the second, and the refined H after each update.
  logic [8:0]         lfsr;
  logic [6:0]         carrier;

  logic               w0_valid;
  logic               w0_second;
  logic               w0_preamble;
  logic [7:0]         w0_addr;
  logic signed [11:0] w0_h_re;
  logic signed [11:0] w0_h_im;
  logic signed [12:0] w0_d_re;
  logic signed [12:0] w0_d_im;
  logic [21:0]        w0_interference;
  logic [6:0]         w0_variance;
  logic [27:0]        w0_power_sum;
  logic [10:0]        w0_reciprocal;
  logic [4:0]         w0_count;
  logic signed [17:0] w0_sum_f_re;
  logic signed [17:0] w0_sum_f_im;

  logic signed [12:0] square_in_re;
  logic signed [12:0] square_in_im;
  logic [25:0]        square_sum;

  // P[c] = 1 - 2 b[c] from the last stage; feedback from stages 9 and 5
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lfsr    <= 9'h1ff;
      carrier <= 7'd0;
    end else if (state == IDLE || state == NOISE_MEAN) begin
      lfsr    <= 9'h1ff;
      carrier <= 7'd0;
    end else if (c0_valid && !job_refine) begin
      lfsr    <= {lfsr[7:0], lfsr[8] ^ lfsr[4]};
      carrier <= carrier + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      w0_valid        <= 1'b0;
      w0_second       <= 1'b0;
      w0_preamble     <= 1'b0;
      w0_addr         <= 8'd0;
      w0_h_re         <= 12'sd0;
      w0_h_im         <= 12'sd0;
      w0_d_re         <= 13'sd0;
      w0_d_im         <= 13'sd0;
      w0_interference <= 22'd0;
      w0_variance     <= 7'd0;
      w0_power_sum    <= 28'd0;
      w0_reciprocal   <= 11'd0;
      w0_count        <= 5'd0;
      w0_sum_f_re     <= 18'sd0;
      w0_sum_f_im     <= 18'sd0;
    end else begin
      w0_second <= w0_valid && state == ESTIMATE;
      if (!job_refine) begin
        w0_valid    <= c0_valid;
        w0_preamble <= 1'b1;
        if (c0_valid) begin
          w0_addr         <= 8'd72 * {6'd0, job_phase} + {1'b0, carrier};
          w0_h_re         <= preamble_estimate(c0_a[11:0], c0_b[11:0], lfsr[8]);
          w0_h_im         <= preamble_estimate(c0_a[23:12], c0_b[23:12], lfsr[8]);
          w0_d_re         <= 13'(signed'(c0_a[11:0])) - 13'(signed'(c0_b[11:0]));
          w0_d_im         <= 13'(signed'(c0_a[23:12])) - 13'(signed'(c0_b[23:12]));
          w0_interference <= 22'd0;
          w0_variance     <= 7'd0;
          w0_power_sum    <= 28'd0;
          w0_reciprocal   <= 11'd0;
          w0_count        <= 5'd0;
          w0_sum_f_re     <= 18'sd0;
          w0_sum_f_im     <= 18'sd0;
        end
      end else begin
        w0_valid    <= update_valid;
        w0_preamble <= 1'b0;
        if (update_valid) begin
          w0_addr         <= 8'd72 * {6'd0, job_phase} + {1'b0, slot_pair[update_slot], update_odd};
          w0_h_re         <= h_new_re;
          w0_h_im         <= h_new_im;
          w0_interference <= update_estimate[52:31];
          w0_variance     <= update_estimate[30:24];
          w0_power_sum    <= sum_power[update_odd];
          w0_reciprocal   <= reciprocal(update_count);
          w0_count        <= update_count;
          w0_sum_f_re     <= sum_f_re[update_odd];
          w0_sum_f_im     <= sum_f_im[update_odd];
        end
      end
    end
  end

  // squarer: D in the first pass and the second cycle of a carrier, else H
  always_comb begin
    if (state == NOISE || w0_second) begin
      square_in_re = w0_d_re;
      square_in_im = w0_d_im;
    end else begin
      square_in_re = 13'(w0_h_re);
      square_in_im = 13'(w0_h_im);
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      square_sum <= 26'd0;
    end else begin
      square_sum <= 26'(square_in_re * square_in_re) + 26'(square_in_im * square_in_im);
    end
  end

  // stage 1: |H|^2 arrives from the squarer, mean residual power
  logic               w1_valid;
  logic               w1_preamble;
  logic [7:0]         w1_addr;
  logic signed [11:0] w1_h_re;
  logic signed [11:0] w1_h_im;
  logic [21:0]        w1_interference;
  logic [6:0]         w1_variance;
  logic               w1_counted;
  logic [23:0]        w1_residual;
  logic [4:0]         w1_count;
  logic signed [16:0] w1_mean_re;
  logic signed [16:0] w1_mean_im;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      w1_valid        <= 1'b0;
      w1_preamble     <= 1'b0;
      w1_addr         <= 8'd0;
      w1_h_re         <= 12'sd0;
      w1_h_im         <= 12'sd0;
      w1_interference <= 22'd0;
      w1_variance     <= 7'd0;
      w1_counted      <= 1'b0;
      w1_residual     <= 24'd0;
      w1_count        <= 5'd0;
      w1_mean_re      <= 17'sd0;
      w1_mean_im      <= 17'sd0;
    end else begin
      w1_valid        <= w0_valid && state != NOISE;
      w1_preamble     <= w0_preamble;
      w1_addr         <= w0_addr;
      w1_h_re         <= w0_h_re;
      w1_h_im         <= w0_h_im;
      w1_interference <= w0_interference;
      w1_variance     <= w0_variance;
      w1_counted      <= w0_reciprocal != 11'd0;
      w1_residual     <= 24'(({11'd0, w0_power_sum} * {28'd0, w0_reciprocal}) >> 10);
      w1_count        <= w0_count;
      w1_mean_re      <= mean_of(w0_sum_f_re, w0_count);
      w1_mean_im      <= mean_of(w0_sum_f_im, w0_count);
    end
  end

  // noise sum of the first pass: N[c] = |D|^2 / 2, mean = sum 57 / 4096
  logic noise_valid;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      noise_valid <= 1'b0;
    end else begin
      noise_valid <= w0_valid && state == NOISE;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      noise_sum  <= 31'd0;
      noise_mean <= 24'd0;
    end else if (state == IDLE) begin
      noise_sum  <= 31'd0;
    end else if (state == NOISE && noise_valid) begin
      noise_sum  <= noise_sum + {6'd0, square_sum[25:1]};
    end else if (state == NOISE_MEAN) begin
      noise_mean <= 24'(({7'd0, noise_sum} * 38'd57) >> 12);
    end
  end

  // stage 2: |H|^2 registered, N[c] follows from the squarer a cycle later;
  // the refinement's stored variance against its residual
  logic               w2_valid;
  logic               w2_preamble;
  logic [7:0]         w2_addr;
  logic signed [11:0] w2_h_re;
  logic signed [11:0] w2_h_im;
  logic [21:0]        w2_interference;
  logic [6:0]         w2_variance;
  logic [22:0]        w2_power;
  logic               w2_lower;
  logic [24:0]        w2_refine_blend;
  logic [24:0]        w1_middle;
  logic               w2_coherent;
  logic [4:0]         w2_count;
  logic [23:0]        w2_around;
  logic [24:0]        w2_left;

  // Updated estimate 2 J + mean(f) in FFT units, coherent where its power
  // exceeds the share t[n] of the mean residual power. J is cleared
  // otherwise, and kept below three symbols.
  logic signed [17:0] w1_updated_re;
  logic signed [17:0] w1_updated_im;
  logic [23:0]        w1_updated_power;
  logic [24:0]        w1_coherence_power;
  logic               w1_coherent;
  logic               w1_first;

  assign w1_updated_re      = 18'(signed'({w1_interference[10:0], 1'b0})) + 18'(w1_mean_re);
  assign w1_updated_im      = 18'(signed'({w1_interference[21:11], 1'b0})) + 18'(w1_mean_im);
  assign w1_updated_power   = power_of(clamped(w1_updated_re), clamped(w1_updated_im));
  assign w1_coherence_power = coherence_share(w1_residual, w1_count);
  assign w1_coherent        = w1_count >= 5'd3 && {1'b0, w1_updated_power} > w1_coherence_power;
  assign w1_first           = w1_interference == 22'd0;

  assign w1_middle = stored_variance(w1_variance);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      w2_valid        <= 1'b0;
      w2_preamble     <= 1'b0;
      w2_addr         <= 8'd0;
      w2_h_re         <= 12'sd0;
      w2_h_im         <= 12'sd0;
      w2_interference <= 22'd0;
      w2_variance     <= 7'd0;
      w2_power        <= 23'd0;
      w2_lower        <= 1'b0;
      w2_refine_blend <= 25'd0;
      w2_coherent     <= 1'b0;
      w2_count        <= 5'd0;
      w2_around       <= 24'd0;
    end else begin
      w2_valid        <= w1_valid;
      w2_preamble     <= w1_preamble;
      w2_addr         <= w1_addr;
      w2_h_re         <= w1_h_re;
      w2_h_im         <= w1_h_im;
      w2_interference <= (w1_count < 5'd3) ? w1_interference
                       : w1_coherent ? {saturated_step(w1_updated_im), saturated_step(w1_updated_re)}
                       : 22'd0;
      w2_coherent     <= w1_coherent;
      w2_count        <= w1_count;
      w2_around       <= !w1_first ? w1_residual
                       : (w1_residual > w1_updated_power) ? w1_residual - w1_updated_power : 24'd0;
      w2_variance     <= w1_variance;
      w2_power        <= square_sum[22:0];
      w2_lower        <= w1_counted && {1'b0, w1_residual} < w1_middle;
      w2_refine_blend <= 25'(({2'd0, w1_residual} + {1'b0, w1_middle}) >> 1);
    end
  end

  // stage 3: noise variance with its floors, its exponent and mantissa
  // step, and |H|^2 81 / 256
  logic               w3_valid;
  logic [7:0]         w3_addr;
  logic signed [11:0] w3_h_re;
  logic signed [11:0] w3_h_im;
  logic [21:0]        w3_interference;
  logic [4:0]         w3_exponent;
  logic [1:0]         w3_step;
  logic [22:0]        w3_scaled_power;
  logic [24:0]        w2_blend;
  logic [24:0]        w2_floor;
  logic [24:0]        w2_noise;
  logic [4:0]         w2_exponent;
  logic [1:0]         w2_step;

  assign w2_left        = left_over(w2_around, w2_count);
  assign w2_blend       = w2_preamble ? ({1'b0, square_sum[24:1]} + {1'b0, noise_mean}) >> 1
                        : w2_coherent ? w2_left : w2_refine_blend;
  assign w2_floor = (w2_power[22:10] > 13'd16) ? {12'd0, w2_power[22:10]} : 25'd16;
  assign w2_noise = (w2_blend > w2_floor) ? w2_blend : w2_floor;

  always_comb begin
    w2_exponent = 5'd0;
    for (int position = 0; position < 25; position++) begin
      if (w2_noise[position]) begin
        w2_exponent = 5'(position);
      end
    end
  end

  assign w2_step = ~2'(w2_noise >> (w2_exponent - 5'd2));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      w3_valid        <= 1'b0;
      w3_addr         <= 8'd0;
      w3_h_re         <= 12'sd0;
      w3_h_im         <= 12'sd0;
      w3_interference <= 22'd0;
      w3_exponent     <= 5'd0;
      w3_step         <= 2'd0;
      w3_scaled_power <= 23'd0;
    end else begin
      w3_valid        <= w2_valid;
      w3_addr         <= w2_addr;
      w3_h_re         <= w2_h_re;
      w3_h_im         <= w2_h_im;
      w3_interference <= w2_interference;
      w3_exponent     <= (w2_preamble || w2_lower || w2_coherent) ? w2_exponent : w2_variance[4:0];
      w3_step         <= (w2_preamble || w2_lower || w2_coherent) ? w2_step : w2_variance[6:5];
      w3_scaled_power <= 23'(({7'd0, w2_power} * 30'd81) >> 8);
    end
  end

  // A = |H|^2 81 / 256 (4 + f) 2^-(e+2), and the word to write
  logic [25:0]        w3_weighted;
  logic [25:0]        w3_threshold;

  assign w3_weighted  = 26'({3'd0, w3_scaled_power} * {23'd0, 1'b1, w3_step});
  assign w3_threshold = w3_weighted >> (w3_exponent + 5'd2);
  assign write_valid  = w3_valid;
  assign write_addr   = w3_addr;
  assign write_word   = {w3_interference,
                         (w3_threshold > 26'd1023) ? 10'd1023 : w3_threshold[9:0],
                         1'b0,
                         w3_step,
                         w3_exponent,
                         w3_h_im,
                         w3_h_re};

  // ==========================================================================
  // Job sequencing
  // ==========================================================================

  assign busy = tag_valid[0] || tag_valid[1] || tag_valid[2]
              || hold_pending || c0_valid || r1_valid || r2_valid || r3_valid || update_valid
              || w0_valid || w0_second || w1_valid || noise_valid || w2_valid || w3_valid
              || est_tag_valid[0] || est_tag_valid[1] || est_tag_valid[2];

  assign read_done = read_index == 7'd72;
  assign ss_start  = state == IDLE && !pre_any && rf_pending;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state      <= IDLE;
      job_phase  <= 2'd0;
      codeword   <= 2'd0;
      job_refine <= 1'b0;
      read_index <= 7'd0;
      rf_done    <= 1'b0;
    end else begin
      rf_done <= 1'b0;
      if (pre_issue && fb_grant) begin
        read_index <= read_index + 7'd1;
      end
      case (state)
        IDLE: begin
          read_index <= 7'd0;
          if (pre_any) begin
            state      <= NOISE;
            job_phase  <= pre_select;
            job_refine <= 1'b0;
          end else if (rf_pending) begin
            state      <= REFINE;
            job_phase  <= rf_pending_phase;
            codeword   <= rf_pending_codeword;
            job_refine <= 1'b1;
          end
        end
        NOISE: begin
          if (read_done && !busy) begin
            state <= NOISE_MEAN;
          end
        end
        NOISE_MEAN: begin
          state      <= ESTIMATE;
          read_index <= 7'd0;
        end
        ESTIMATE: begin
          if (read_done && !busy) begin
            state <= IDLE;
          end
        end
        REFINE: begin
          if (!stream_open) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!busy) begin
            state   <= IDLE;
            rf_done <= 1'b1;
          end
        end
      endcase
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

  // (a c + b s) / 16, floor; the real part of J T takes b = J_Q, s = -sin
  // J counts in steps of 2: (2 a c + 2 b s) / 16, floor
  function automatic logic signed [12:0] rotated(input logic signed [10:0] first,
                                                 input logic signed [10:0] second,
                                                 input logic signed [5:0]  cosine,
                                                 input logic signed [5:0]  sine);
    logic signed [16:0] sum;
    sum = 17'(first * cosine) + 17'(second * sine);
    return 13'(sum >>> 3);
  endfunction

  function automatic logic signed [11:0] residual(input logic signed [11:0] sample,
                                                  input logic signed [12:0] interference,
                                                  input logic signed [12:0] reconstructed);
    logic signed [14:0] value;
    value = 15'(sample) - 15'(interference) - 15'(reconstructed);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  // H = P (Y0 + Y1) / 2, floor, saturated
  function automatic logic signed [11:0] preamble_estimate(input logic [11:0] first,
                                                           input logic [11:0] second,
                                                           input logic        negate);
    logic signed [13:0] sum;
    logic signed [13:0] half;
    sum  = 14'(signed'(first)) + 14'(signed'(second));
    if (negate) begin
      sum = -sum;
    end
    half = sum >>> 1;
    if (half > 14'sd2047) begin
      return 12'sd2047;
    end
    return 12'(half);
  endfunction

  // ceil(log2 n) for 1 to 28
  function automatic logic [2:0] count_log2(input logic [4:0] count);
    if (count <= 5'd1) begin
      return 3'd0;
    end
    if (count <= 5'd2) begin
      return 3'd1;
    end
    if (count <= 5'd4) begin
      return 3'd2;
    end
    if (count <= 5'd8) begin
      return 3'd3;
    end
    if (count <= 5'd16) begin
      return 3'd4;
    end
    return 3'd5;
  endfunction

  // round(1024 / n) for 1 to 28, 0 for no symbol
  function automatic logic [10:0] reciprocal(input logic [4:0] count);
    case (count)
      5'd0:    return 11'd0;
      5'd1:    return 11'd1024;
      5'd2:    return 11'd512;
      5'd3:    return 11'd341;
      5'd4:    return 11'd256;
      5'd5:    return 11'd205;
      5'd6:    return 11'd171;
      5'd7:    return 11'd146;
      5'd8:    return 11'd128;
      5'd9:    return 11'd114;
      5'd10:   return 11'd102;
      5'd11:   return 11'd93;
      5'd12:   return 11'd85;
      5'd13:   return 11'd79;
      5'd14:   return 11'd73;
      5'd15:   return 11'd68;
      5'd16:   return 11'd64;
      5'd17:   return 11'd60;
      5'd18:   return 11'd57;
      5'd19:   return 11'd54;
      5'd20:   return 11'd51;
      5'd21:   return 11'd49;
      5'd22:   return 11'd47;
      5'd23:   return 11'd45;
      5'd24:   return 11'd43;
      5'd25:   return 11'd41;
      5'd26:   return 11'd39;
      5'd27:   return 11'd38;
      default: return 11'd37;
    endcase
  endfunction

  // (15 - 2 F) 2^(E-3), the middle of the stored range. Every word that the
  // chip writes has E of 24 at most, which 28 bits hold before the shift.
  function automatic logic [24:0] stored_variance(input logic [6:0] variance);
    logic [27:0] value;
    value = {24'd0, 4'd15 - {1'b0, variance[6:5], 1'b0}} << variance[4:0];
    return value[27:3];
  endfunction

  // H + sum(e conj S) 2^-(j+7), saturated
  function automatic logic signed [11:0] refined(input logic [11:0]        estimate,
                                                 input logic signed [25:0] sum,
                                                 input logic [2:0]         shift,
                                                 input logic [4:0]         count);
    logic signed [25:0] step;
    logic signed [25:0] value;
    step  = sum >>> ({2'd0, shift} + 5'd7);
    value = 26'(signed'(estimate)) + step;
    if (count == 5'd0) begin
      return estimate;
    end
    if (value > 26'sd2047) begin
      return 12'sd2047;
    end
    if (value < -26'sd2047) begin
      return -12'sd2047;
    end
    return 12'(value);
  endfunction

  // mean(f) = (sum(f) M[n]) >>> 8 with M[n] = round(256 / n)
  function automatic logic signed [16:0] mean_of(input logic signed [17:0] sum,
                                                 input logic [4:0]         count);
    logic signed [25:0] product;
    product = 26'(sum) * 26'(signed'({1'b0, mean_step(count)}));
    return 17'(product >>> 8);
  endfunction

  function automatic logic signed [11:0] clamped(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end
    if (value < -18'sd2047) begin
      return -12'sd2047;
    end
    return 12'(value);
  endfunction

  function automatic logic [23:0] power_of(input logic signed [11:0] re,
                                           input logic signed [11:0] im);
    return 24'(23'(re * re)) + 24'(23'(im * im));
  endfunction

  // (2 J + mean(f)) >>> 1, the new J field in steps of 2, saturated
  function automatic logic signed [10:0] saturated_step(input logic signed [17:0] updated);
    logic signed [17:0] value;
    value = updated >>> 1;
    if (value > 18'sd1023) begin
      return 11'sd1023;
    end
    if (value < -18'sd1023) begin
      return -11'sd1023;
    end
    return 11'(value);
  endfunction

  // M[n] = round(256 / n)
  function automatic logic [6:0] mean_step(input logic [4:0] count);
    case (count)
      5'd3:    return 7'd85;
      5'd4:    return 7'd64;
      5'd5:    return 7'd51;
      5'd6:    return 7'd43;
      5'd7:    return 7'd37;
      5'd8:    return 7'd32;
      5'd9:    return 7'd28;
      5'd10:   return 7'd26;
      5'd11:   return 7'd23;
      5'd12:   return 7'd21;
      5'd13:   return 7'd20;
      5'd14:   return 7'd18;
      5'd15:   return 7'd17;
      5'd16:   return 7'd16;
      5'd17:   return 7'd15;
      5'd18:   return 7'd14;
      5'd19:   return 7'd13;
      5'd20:   return 7'd13;
      5'd21:   return 7'd12;
      5'd22:   return 7'd12;
      5'd23:   return 7'd11;
      5'd24:   return 7'd11;
      5'd25:   return 7'd10;
      5'd26:   return 7'd10;
      5'd27:   return 7'd9;
      5'd28:   return 7'd9;
      default: return 7'd0;
    endcase
  endfunction

  // t[n] R as R >> a + or - R >> b + or - R >> c, with t[n] = 1 - 0.001^(1 / (n - 1))
  // within 2%
  function automatic logic [24:0] coherence_share(input logic [23:0] mean_power,
                                                  input logic [4:0]  count);
    logic [1:0]         first_shift;
    logic               second_negative;
    logic [3:0]         second_shift;
    logic               third_negative;
    logic [3:0]         third_shift;
    logic signed [26:0] share;
    {first_shift, second_negative, second_shift, third_negative, third_shift} = coherence_terms(count);
    share = 27'({3'd0, mean_power} >> first_shift)
          + (second_negative ? -27'({3'd0, mean_power} >> second_shift) : 27'({3'd0, mean_power} >> second_shift))
          + (third_negative ? -27'({3'd0, mean_power} >> third_shift) : 27'({3'd0, mean_power} >> third_shift));
    return 25'(share);
  endfunction

  // Terms of t[n]: a, then sign and shift of b and of c
  function automatic logic [11:0] coherence_terms(input logic [4:0] count);
    case (count)
      5'd3:    return {2'd0, 1'b1, 4'd5,  1'b1, 4'd11};
      5'd4:    return {2'd0, 1'b1, 4'd3,  1'b0, 4'd5};
      5'd5:    return {2'd0, 1'b1, 4'd2,  1'b0, 4'd4};
      5'd6:    return {2'd0, 1'b1, 4'd2,  1'b1, 4'd10};
      5'd7:    return {2'd0, 1'b1, 4'd2,  1'b1, 4'd4};
      5'd8:    return {2'd1, 1'b0, 4'd3,  1'b0, 4'd9};
      5'd9:    return {2'd1, 1'b0, 4'd4,  1'b0, 4'd6};
      5'd10:   return {2'd1, 1'b0, 4'd5,  1'b0, 4'd8};
      5'd11:   return {2'd0, 1'b1, 4'd1,  1'b1, 4'd10};
      5'd12:   return {2'd1, 1'b1, 4'd5,  1'b1, 4'd9};
      5'd13:   return {2'd0, 1'b1, 4'd1,  1'b1, 4'd4};
      5'd14:   return {2'd1, 1'b1, 4'd3,  1'b0, 4'd5};
      5'd15:   return {2'd1, 1'b1, 4'd3,  1'b0, 4'd6};
      5'd16:   return {2'd1, 1'b1, 4'd3,  1'b1, 4'd7};
      5'd17:   return {2'd1, 1'b1, 4'd3,  1'b1, 4'd5};
      5'd18:   return {2'd2, 1'b0, 4'd4,  1'b0, 4'd6};
      5'd19:   return {2'd2, 1'b0, 4'd4,  1'b0, 4'd7};
      5'd20:   return {2'd2, 1'b0, 4'd4,  1'b1, 4'd7};
      5'd21:   return {2'd2, 1'b0, 4'd5,  1'b0, 4'd7};
      5'd22:   return {2'd2, 1'b0, 4'd5,  1'b1, 4'd10};
      5'd23:   return {2'd2, 1'b0, 4'd6,  1'b0, 4'd8};
      5'd24:   return {2'd2, 1'b0, 4'd7,  1'b0, 4'd9};
      5'd25:   return {2'd0, 1'b1, 4'd1,  1'b1, 4'd2};
      5'd26:   return {2'd2, 1'b1, 4'd7,  1'b1, 4'd10};
      5'd27:   return {2'd2, 1'b1, 4'd6,  1'b1, 4'd10};
      default: return {2'd2, 1'b1, 4'd5,  1'b0, 4'd7};
    endcase
  endfunction

  // (n + 1) / (n - 1) times the power about the mean, as V + V >> a + or - V >> b
  // within 8%
  function automatic logic [24:0] left_over(input logic [23:0] around,
                                            input logic [4:0]  count);
    logic [2:0]         first_shift;
    logic               second_negative;
    logic [3:0]         second_shift;
    logic signed [26:0] left;
    {first_shift, second_negative, second_shift} = left_over_terms(count);
    left = 27'({3'd0, around}) + 27'({3'd0, around} >> first_shift)
         + (second_negative ? -27'({3'd0, around} >> second_shift) : 27'({3'd0, around} >> second_shift));
    return 25'(left);
  endfunction

  // Terms of the left-over factor: a, then sign and shift of b
  function automatic logic [7:0] left_over_terms(input logic [4:0] count);
    case (count)
      5'd3:    return {3'd0, 1'b0, 4'd10};
      5'd4:    return {3'd1, 1'b0, 4'd3};
      5'd5:    return {3'd0, 1'b1, 4'd1};
      5'd6:    return {3'd1, 1'b1, 4'd3};
      5'd7:    return {3'd2, 1'b0, 4'd4};
      5'd8:    return {3'd2, 1'b0, 4'd5};
      5'd9:    return {3'd1, 1'b1, 4'd2};
      5'd10:   return {3'd2, 1'b1, 4'd5};
      5'd11:   return {3'd2, 1'b1, 4'd4};
      5'd12:   return {3'd2, 1'b1, 4'd4};
      5'd13:   return {3'd3, 1'b0, 4'd5};
      5'd14:   return {3'd3, 1'b0, 4'd5};
      5'd15:   return {3'd3, 1'b0, 4'd6};
      5'd16:   return {3'd3, 1'b0, 4'd7};
      5'd17:   return {3'd2, 1'b1, 4'd3};
      5'd18:   return {3'd3, 1'b1, 4'd7};
      5'd19:   return {3'd3, 1'b1, 4'd6};
      5'd20:   return {3'd3, 1'b1, 4'd6};
      5'd21:   return {3'd3, 1'b1, 4'd5};
      5'd22:   return {3'd3, 1'b1, 4'd5};
      5'd23:   return {3'd3, 1'b1, 4'd5};
      5'd24:   return {3'd3, 1'b1, 4'd5};
      5'd25:   return {3'd4, 1'b0, 4'd6};
      5'd26:   return {3'd4, 1'b0, 4'd6};
      5'd27:   return {3'd4, 1'b0, 4'd6};
      default: return {3'd4, 1'b0, 4'd7};
    endcase
  endfunction

endmodule
