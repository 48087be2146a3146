// ----------------------------------------------------------------------------
// impulse_detect.sv : per-phase running mean and sample erasure
// ----------------------------------------------------------------------------

module impulse_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_impulse_k,

  // from the sample FIFO, one sample every four cycles at most
  input  logic        in_valid,
  input  logic [14:0] in_word,

  // to the framing
  output logic        out_valid,
  output logic [11:0] out_sample,
  output logic        out_erased,
  output logic [1:0]  out_phase,
  output logic        out_frame
);

  localparam logic [6:0] WARM_SAMPLES = 7'd64;

  // per-phase state
  logic [17:0] mean_sum   [3];
  logic [6:0]  warm_count [3];
  logic [7:0]  erase_run  [3];

  // stage 1
  logic        s1_valid;
  logic [11:0] s1_sample;
  logic [1:0]  s1_phase;
  logic        s1_frame;
  logic [11:0] s1_magnitude;
  logic [17:0] s1_mean_sum;
  logic [6:0]  s1_warm_count;
  logic [7:0]  s1_erase_run;

  // stage 2
  logic        s2_valid;
  logic [11:0] s2_sample;
  logic [1:0]  s2_phase;
  logic        s2_frame;
  logic        s2_warm;
  logic [6:0]  s2_warm_count;
  logic [7:0]  s2_erase_run;
  logic [17:0] s2_scaled_magnitude;
  logic [21:0] s2_threshold;
  logic        s2_enabled;
  logic [17:0] s2_sum_warming;
  logic [17:0] s2_sum_tracking;

  logic [1:0]  phase;
  logic [17:0] phase_mean_sum;
  logic [6:0]  phase_warm_count;
  logic [7:0]  phase_erase_run;
  logic [11:0] sample;
  logic [11:0] magnitude;
  logic        erased;

  // Phase 3 never arrives. It selects phase 2, so that synthesis and
  // simulation agree on every index.
  assign phase = in_word[13:12] == 2'd3 ? 2'd2 : in_word[13:12];

  always_comb begin
    case (in_word[13:12])
      2'd0: begin
        phase_mean_sum   = mean_sum[0];
        phase_warm_count = warm_count[0];
        phase_erase_run  = erase_run[0];
      end
      2'd1: begin
        phase_mean_sum   = mean_sum[1];
        phase_warm_count = warm_count[1];
        phase_erase_run  = erase_run[1];
      end
      default: begin
        phase_mean_sum   = mean_sum[2];
        phase_warm_count = warm_count[2];
        phase_erase_run  = erase_run[2];
      end
    endcase
  end

  // magnitude
  assign sample    = in_word[11:0];
  assign magnitude = sample[11] ? 12'd0 - sample : sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_sample     <= '0;
      s1_phase      <= '0;
      s1_frame      <= 1'b0;
      s1_magnitude  <= '0;
      s1_mean_sum   <= '0;
      s1_warm_count <= '0;
      s1_erase_run  <= '0;
    end else begin
      s1_valid <= in_valid;
      if (in_valid) begin
        s1_sample     <= sample;
        s1_phase      <= phase;
        s1_frame      <= in_word[14];
        s1_magnitude  <= magnitude;
        s1_mean_sum   <= phase_mean_sum;
        s1_warm_count <= phase_warm_count;
        s1_erase_run  <= phase_erase_run;
      end
    end
  end

  // threshold and next sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid            <= 1'b0;
      s2_sample           <= '0;
      s2_phase            <= '0;
      s2_frame            <= 1'b0;
      s2_warm             <= 1'b0;
      s2_warm_count       <= '0;
      s2_erase_run        <= '0;
      s2_scaled_magnitude <= '0;
      s2_threshold        <= '0;
      s2_enabled          <= 1'b0;
      s2_sum_warming      <= '0;
      s2_sum_tracking     <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_sample           <= s1_sample;
        s2_phase            <= s1_phase;
        s2_frame            <= s1_frame;
        s2_warm             <= s1_warm_count == WARM_SAMPLES;
        s2_warm_count       <= s1_warm_count;
        s2_erase_run        <= s1_erase_run;
        s2_scaled_magnitude <= {s1_magnitude, 6'd0};
        s2_threshold        <= cfg_impulse_k * s1_mean_sum;
        s2_enabled          <= cfg_impulse_k != 4'd0;
        s2_sum_warming      <= s1_mean_sum + 18'(s1_magnitude);
        s2_sum_tracking     <= s1_mean_sum - 18'(s1_mean_sum[17:6]) + 18'(s1_magnitude);
      end
    end
  end

  // erase decision
  assign erased = s2_warm && s2_enabled && 22'(s2_scaled_magnitude) > s2_threshold;

  // A phase that erases 256 samples in a row restarts its mean, so that a
  // level step beyond K times the mean cannot erase the phase for ever.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        mean_sum[i]   <= '0;
        warm_count[i] <= '0;
        erase_run[i]  <= '0;
      end
    end else if (s2_valid) begin
      if (!s2_warm) begin
        mean_sum[s2_phase]   <= s2_sum_warming;
        warm_count[s2_phase] <= s2_warm_count + 7'd1;
      end else if (!erased) begin
        mean_sum[s2_phase]  <= s2_sum_tracking;
        erase_run[s2_phase] <= 8'd0;
      end else if (s2_erase_run == 8'd255) begin
        mean_sum[s2_phase]   <= '0;
        warm_count[s2_phase] <= '0;
        erase_run[s2_phase]  <= 8'd0;
      end else begin
        erase_run[s2_phase] <= s2_erase_run + 8'd1;
      end
    end
  end

  // output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sample <= '0;
      out_erased <= 1'b0;
      out_phase  <= '0;
      out_frame  <= 1'b0;
    end else begin
      out_valid <= s2_valid;
      if (s2_valid) begin
        out_sample <= erased ? 12'd0 : s2_sample;
        out_erased <= erased;
        out_phase  <= s2_phase;
        out_frame  <= s2_frame;
      end
    end
  end

endmodule
