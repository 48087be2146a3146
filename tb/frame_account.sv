// ----------------------------------------------------------------------------
// frame_account.sv : cycle account of the measured frame's latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module frame_account (
  input  logic       clk,
  input  var real    period_ns,

  // chip pins
  input  logic       afe_clk,
  input  logic [1:0] afe_phase,
  input  logic       afe_frame,
  input  logic       host_clk,
  input  logic       host_valid,
  input  logic       host_last,
  input  logic [1:0] host_phase,
  input  logic       host_ready,
  input  logic [4:0] cfg_nsym,

  // framing and FFT
  input  logic       cp_valid,
  input  logic [1:0] cp_phase,
  input  logic       cp_frame_end,
  input  logic       fft_busy,
  input  logic [1:0] fft_phase,
  input  logic [4:0] fft_symbol,
  input  logic       fft_sym_done,

  // frame control
  input  logic [1:0] fc_state,
  input  logic [1:0] fc_phase,
  input  logic [1:0] fc_codeword,
  input  logic [1:0] fc_pass,
  input  logic [1:0] fc_last_codeword,
  input  logic       dm_start,
  input  logic [1:0] dm_phase,
  input  logic       rf_start,
  input  logic       ctl_start,
  input  logic       ctl_done,

  // demapper ports
  input  logic       dm_fb_req,
  input  logic       dm_fb_grant,
  input  logic       dm_est_req,
  input  logic       dm_est_grant,

  // refinement and its posterior reads
  input  logic [2:0] ce_state,
  input  logic       ce_stream_open,
  input  logic       ce_refine_issue,
  input  logic       ce_fb_grant,
  input  logic       ce_take_second,
  input  logic [5:0] ce_ss_count,
  input  logic       ss_start,
  input  logic [2:0] ss_in_flight,

  // decoder
  input  logic [2:0] dec_state,
  input  logic       dec_issue,
  input  logic       dec_gen_valid,
  input  logic       dec_gen_first,
  input  logic       dec_gen_iteration_first,
  input  logic       dec_hazard_start_ok,
  input  logic [5:0] dec_update_wait,
  input  logic [4:0] dec_hazard_degree,
  input  logic       dec_iteration_go,
  input  logic       dec_checking,
  input  logic       dec_output_read,
  input  logic       dec_ready_seen,
  input  logic       dec_output
);

  // State codes of frame_ctrl, chan_est and ldpc_dec in their declaration
  // order. The checks against the units' strobes below fail the run if a
  // code moves.
  localparam logic [1:0] FC_IDLE    = 2'd0;
  localparam logic [1:0] FC_DEMAP   = 2'd1;
  localparam logic [1:0] FC_DECODE  = 2'd2;
  localparam logic [1:0] FC_REFINE  = 2'd3;
  localparam logic [2:0] CE_REFINE  = 3'd4;
  localparam logic [2:0] CE_DRAIN   = 3'd5;
  localparam logic [2:0] DEC_IDLE   = 3'd0;
  localparam logic [2:0] DEC_INIT   = 3'd1;
  localparam logic [2:0] DEC_RUN    = 3'd2;
  localparam logic [2:0] DEC_OUTPUT = 3'd4;
  localparam logic [2:0] DEC_DONE   = 3'd5;

  localparam int SYMBOL_SAMPLES = 286;

  typedef enum int {
    WAIT_FRAME,
    SAMPLE_PATH,
    FFT_WAIT,
    FFT_OWN,
    READY,
    DECODING,
    HOST_FIFO,
    FINISHED
  } stage_t;

  // ==========================================================================
  // Step totals
  // ==========================================================================

  longint steps [string];
  string  step_order [$];
  longint counts [string];
  string  count_order [$];

  function automatic void add(input string step);
    if (!steps.exists(step)) begin
      steps[step] = 0;
      step_order.push_back(step);
    end
    steps[step]++;
  endfunction

  function automatic void count(input string name, input longint value);
    if (!counts.exists(name)) begin
      counts[name] = 0;
      count_order.push_back(name);
    end
    counts[name] += value;
  endfunction

  // ==========================================================================
  // Last sample of the measured frame at the west pins
  // ==========================================================================

  // The first frame of phase 0 is measured. Its samples are counted on the
  // afe_clk edges that capture them, the edges from which the testbench
  // takes its figure.
  stage_t stage          = WAIT_FRAME;
  bit     sample_seen    = 1'b0;
  int     phase_samples  = 0;
  bit     frame_open     = 1'b0;
  int     last_symbol    = 0;
  real    last_sample_ns = 0.0;

  always @(posedge afe_clk) begin
    if (!sample_seen && afe_phase == 2'd0) begin
      if (afe_frame === 1'b1 && !frame_open) begin
        frame_open  = 1'b1;
        last_symbol = int'(frame_range_pkg::nsym_in_range(cfg_nsym)) + 1;
      end
      if (frame_open) begin
        phase_samples++;
        if (phase_samples == (last_symbol + 1) * SYMBOL_SAMPLES) begin
          last_sample_ns = $realtime;
          sample_seen    = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Cycle attribution
  // ==========================================================================

  // Each clk edge after the last sample is given to one step, read from the
  // values that the units held in the cycle that the edge ends.
  longint     edges            = 0;
  real        edge_ns          = 0.0;
  real        edge_before_ns   = 0.0;
  real        first_edge_ns    = 0.0;
  bit         host_clk_before  = 1'b0;
  bit         byte_valid       = 1'b0;
  bit         byte_last        = 1'b0;
  logic [1:0] byte_phase       = 2'd0;
  bit         byte_ready       = 1'b0;
  bit         decode_ended     = 1'b0;
  bit         first_issue_seen = 1'b0;
  logic [2:0] dec_state_before = 3'd0;
  string      prefix;

  function automatic string decode_step();
    case (dec_state)
      DEC_IDLE:   return decode_ended || ctl_start ? "control" : "decode_start";
      DEC_INIT:   return "decode_start";
      DEC_RUN: begin
        if (dec_checking) return "sweep";
        if (dec_issue) return "edges";
        if (!first_issue_seen) return "decode_start";
        if (!dec_gen_valid) return "stall_generator";
        if (dec_gen_iteration_first && !dec_iteration_go) return "stall_check";
        if (!dec_hazard_start_ok) return "stall_hazard";
        if (dec_update_wait > {1'b0, dec_hazard_degree}) return "stall_update";
        return "stall_other";
      end
      DEC_OUTPUT: begin
        if (dec_output_read) return "bytes";
        if (!dec_ready_seen) return "bytes_wait_host";
        return "bytes_pipeline";
      end
      default:    return "decode_stop";
    endcase
  endfunction

  function automatic string refine_step();
    case (ce_state)
      CE_REFINE: begin
        if ((ce_refine_issue && ce_fb_grant) || ce_take_second) return "refine";
        if (ce_stream_open && ce_ss_count < 6'd2) return "refine_wait_posterior";
        return "refine_wait_other";
      end
      CE_DRAIN:  return "refine_drain";
      default:   return "refine_start";
    endcase
  endfunction

  function automatic string demap_step();
    if (dm_fb_req && !dm_fb_grant) return "demap_wait_frame_buffer";
    if (dm_est_req && !dm_est_grant) return "demap_wait_estimate";
    return "demap";
  endfunction

  always @(posedge clk) begin
    edge_before_ns = edge_ns;
    edge_ns        = $realtime;

    // an edge at the sample's own time is not after it
    if (stage == WAIT_FRAME && sample_seen && $realtime > last_sample_ns) stage = SAMPLE_PATH;
    if (stage != WAIT_FRAME && stage != FINISHED) begin
      edges++;
      if (edges == 1) first_edge_ns = $realtime;
    end

    // state codes against the units' strobes
    if (stage != WAIT_FRAME && stage != FINISHED) begin
      if (dec_issue && dec_state != DEC_RUN)
        $error("frame_account: decoder issues in state %0d, not the RUN code", dec_state);
      if (dm_start && fc_state != FC_DEMAP)
        $error("frame_account: dm_start in frame control state %0d, not the DEMAP code", fc_state);
      if (rf_start && fc_state != FC_REFINE)
        $error("frame_account: rf_start in frame control state %0d, not the REFINE code", fc_state);
      if (ce_take_second && ce_state != CE_REFINE)
        $error("frame_account: soft symbols taken in estimator state %0d, not the REFINE code", ce_state);
      if (ctl_start && fc_state != FC_DECODE)
        $error("frame_account: ctl_start in frame control state %0d, not the DECODE code", fc_state);
      if (dec_output_read && dec_state != DEC_OUTPUT)
        $error("frame_account: byte read in decoder state %0d, not the OUTPUT code", dec_state);
      if (ctl_done && dec_state_before != DEC_DONE)
        $error("frame_account: ctl_done after decoder state %0d, not the DONE code", dec_state_before);
    end
    dec_state_before = dec_state;

    prefix = $sformatf("codeword%0d.pass%0d.", fc_codeword, fc_pass);

    case (stage)
      SAMPLE_PATH: begin
        add("front.sample_path");
        if (cp_valid && cp_phase == 2'd0 && cp_frame_end) stage = FFT_WAIT;
      end

      FFT_WAIT: begin
        if (fft_busy && fft_phase == 2'd0 && int'(fft_symbol) == last_symbol) begin
          add("front.fft");
          stage = FFT_OWN;
        end else if (fft_busy) begin
          add($sformatf("front.fft_wait.phase%0d", fft_phase));
        end else begin
          add("front.fft_wait.idle");
        end
      end

      FFT_OWN: begin
        add("front.fft");
        if (fft_sym_done) stage = READY;
      end

      READY: begin
        if (dm_start && dm_phase == 2'd0) begin
          stage = DECODING;
        end else if (fc_state != FC_IDLE) begin
          add($sformatf("control.queue.phase%0d", fc_phase));
        end else begin
          add("control.ready");
        end
      end

      default: ;
    endcase

    if (stage == DECODING) begin
      case (fc_state)
        FC_DEMAP: begin
          add({prefix, demap_step()});
          decode_ended     = 1'b0;
          first_issue_seen = 1'b0;
        end

        FC_DECODE: begin
          if (dec_issue && dec_gen_first && dec_gen_iteration_first && !dec_checking) begin
            count({prefix, "iterations"}, 1);
            first_issue_seen = 1'b1;
          end
          if (dec_state == DEC_DONE && dec_output && fc_codeword == fc_last_codeword) begin
            stage = HOST_FIFO;
          end else begin
            add({prefix, decode_step()});
          end

          // a check wait that a pending write would have held anyway
          if (dec_state == DEC_RUN && !dec_issue && first_issue_seen && dec_gen_valid
              && dec_gen_iteration_first && !dec_iteration_go && !dec_hazard_start_ok)
            count({prefix, "stall_check_behind_write"}, 1);
          if (dec_state == DEC_DONE) decode_ended = 1'b1;
        end

        FC_REFINE: begin
          add({prefix, refine_step()});
          if (ss_start) count({prefix, "posterior_reads_unanswered"}, longint'(ss_in_flight));
        end

        default: add("control.frame_end");
      endcase
    end

    // The frame's last byte is taken on the host_clk rise after it is
    // presented, as the host sees it
    if (stage == HOST_FIFO) begin
      if (host_clk === 1'b1 && !host_clk_before && byte_valid && byte_ready && byte_last
          && byte_phase == 2'd0) begin
        report();
        stage = FINISHED;
      end else begin
        add("output.host_fifo");
      end
    end
    host_clk_before = host_clk === 1'b1;
    byte_valid      = host_valid === 1'b1;
    byte_last       = host_last === 1'b1;
    byte_phase      = host_phase;
    byte_ready      = host_ready === 1'b1;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // The edges counted run from the first clk edge after the last sample to
  // the edge that raised host_clk for the last byte, the one before this
  // call. The testbench divides the time between the sample and that edge by
  // the nominal period, and the difference from the edges counted is given
  // as the time base step.
  task automatic report();
    longint figure;
    longint counted;
    real    end_ns;
    end_ns  = edge_before_ns;
    counted = 0;
    foreach (step_order[i]) counted += steps[step_order[i]];
    figure = longint'((end_ns - last_sample_ns) / period_ns);
    foreach (step_order[i]) $display("ACCOUNT %s %0d", step_order[i], steps[step_order[i]]);
    $display("ACCOUNT timebase %0d", figure - counted);
    foreach (count_order[i]) $display("COUNT %s %0d", count_order[i], counts[count_order[i]]);
    $display("COUNT clk_edges %0d", counted);
    $display("COUNT clk_period_ps %0d", longint'((end_ns - first_edge_ns) * 1000.0 / real'(counted - 1)));
    $display("COUNT nominal_period_ps %0d", longint'(period_ns * 1000.0));
    $display("COUNT sample_to_first_edge_ps %0d", longint'((first_edge_ns - last_sample_ns) * 1000.0));
  endtask

endmodule

// ----------------------------------------------------------------------------
// Hooks into the chip testbench
// ----------------------------------------------------------------------------

bind madras_rx_tb frame_account u_frame_account (
  .clk                     (clk),
  .period_ns               (period_ns),
  .afe_clk                 (afe_clk),
  .afe_phase               (afe_phase),
  .afe_frame               (afe_frame),
  .host_clk                (host_clk),
  .host_valid              (host_valid),
  .host_last               (host_last),
  .host_phase              (host_phase),
  .host_ready              (host_ready),
  .cfg_nsym                (dut.u_core.cfg_nsym),
  .cp_valid                (dut.u_core.u_front_end.u_cp_remove.in_valid),
  .cp_phase                (dut.u_core.u_front_end.u_cp_remove.in_phase),
  .cp_frame_end            (dut.u_core.u_front_end.u_cp_remove.frame_end),
  .fft_busy                (dut.u_core.u_front_end.u_fft_engine.busy),
  .fft_phase               (dut.u_core.u_front_end.u_fft_engine.phase),
  .fft_symbol              (dut.u_core.u_front_end.u_fft_engine.symbol),
  .fft_sym_done            (dut.u_core.u_front_end.u_fft_engine.fft_sym_done),
  .fc_state                (dut.u_core.u_frame_ctrl.state),
  .fc_phase                (dut.u_core.u_frame_ctrl.phase),
  .fc_codeword             (dut.u_core.u_frame_ctrl.codeword),
  .fc_pass                 (dut.u_core.u_frame_ctrl.pass),
  .fc_last_codeword        (dut.u_core.u_frame_ctrl.last_codeword),
  .dm_start                (dut.u_core.dm_start),
  .dm_phase                (dut.u_core.dm_phase),
  .rf_start                (dut.u_core.rf_start),
  .ctl_start               (dut.u_core.ctl_start),
  .ctl_done                (dut.u_core.ctl_done),
  .dm_fb_req               (dut.u_core.u_estimator_path.u_demapper.fb_req),
  .dm_fb_grant             (dut.u_core.u_estimator_path.u_demapper.fb_grant),
  .dm_est_req              (dut.u_core.u_estimator_path.u_demapper.est_req),
  .dm_est_grant            (dut.u_core.u_estimator_path.u_demapper.est_grant),
  .ce_state                (dut.u_core.u_estimator_path.u_chan_est.state),
  .ce_stream_open          (dut.u_core.u_estimator_path.u_chan_est.stream_open),
  .ce_refine_issue         (dut.u_core.u_estimator_path.u_chan_est.refine_issue),
  .ce_fb_grant             (dut.u_core.u_estimator_path.u_chan_est.fb_grant),
  .ce_take_second          (dut.u_core.u_estimator_path.u_chan_est.take_second),
  .ce_ss_count             (dut.u_core.u_estimator_path.u_chan_est.ss_count),
  .ss_start                (dut.u_core.u_estimator_path.u_soft_symbol.ss_start),
  .ss_in_flight            (dut.u_core.u_estimator_path.u_soft_symbol.in_flight),
  .dec_state               (dut.u_core.u_ldpc.state),
  .dec_issue               (dut.u_core.u_ldpc.issue),
  .dec_gen_valid           (dut.u_core.u_ldpc.gen_valid),
  .dec_gen_first           (dut.u_core.u_ldpc.gen_first),
  .dec_gen_iteration_first (dut.u_core.u_ldpc.gen_iteration_first),
  .dec_hazard_start_ok     (dut.u_core.u_ldpc.hazard_start_ok),
  .dec_update_wait         (dut.u_core.u_ldpc.update_wait),
  .dec_hazard_degree       (dut.u_core.u_ldpc.hazard_degree),
  .dec_iteration_go        (dut.u_core.u_ldpc.iteration_go),
  .dec_checking            (dut.u_core.u_ldpc.checking),
  .dec_output_read         (dut.u_core.u_ldpc.output_tag_0[1]),
  .dec_ready_seen          (dut.u_core.u_ldpc.dec_ready_q),
  .dec_output              (dut.u_core.u_ldpc.output_always)
);
