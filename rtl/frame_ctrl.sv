// ----------------------------------------------------------------------------
// frame_ctrl.sv : frame queue, codeword and pass sequencing
// ----------------------------------------------------------------------------

module frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // configuration
  input  logic [1:0] cfg_rate,
  input  logic [3:0] cfg_zw,
  input  logic [4:0] cfg_nsym,   // as written; taken into range here
  input  logic [2:0] cfg_ncw,    // as written; taken into range here
  input  logic [3:0] cfg_max_iter,
  input  logic [1:0] cfg_passes, // as written; taken into range here

  // framing events
  output logic [2:0] phase_locked,
  input  logic       evt_data_start,
  input  logic [1:0] evt_data_phase,
  input  logic       evt_drop,
  input  logic [1:0] evt_drop_phase,
  input  logic       fft_sym_done,
  input  logic [1:0] fft_done_phase,
  input  logic [4:0] fft_done_symbol,

  // demapping and refinement commands
  output logic       dm_start,
  output logic [1:0] dm_phase,
  output logic [1:0] dm_codeword,
  output logic [1:0] dm_pass,
  input  logic       dm_done,
  output logic       rf_start,
  output logic [1:0] rf_phase,
  output logic [1:0] rf_codeword,
  input  logic       rf_done,

  // decoder control
  output logic       ctl_start,
  output logic [1:0] ctl_rate,
  output logic [3:0] ctl_zw,
  output logic [3:0] ctl_max_iter,
  output logic       ctl_output,
  output logic [1:0] ctl_phase,
  input  logic       ctl_done,
  input  logic       ctl_converged,

  // host_if and status
  output logic       frame_last_codeword,
  output logic       frame_decoded,
  output logic       codeword_failed,
  output logic [2:0] overrun
);

  typedef enum logic [1:0] {
    IDLE,
    DEMAP,
    DECODE,
    REFINE
  } state_t;

  state_t      state;
  logic [1:0]  queue [3];
  logic [1:0]  queue_count;
  logic [2:0]  queued;
  logic        frame_ready;
  logic        push;
  logic        pop;
  logic [5:0]  last_symbol;
  logic [2:0]  locked_set;
  logic [2:0]  locked_clear;

  logic [1:0]  phase;
  logic [1:0]  codeword;
  logic [1:0]  pass;
  logic [1:0]  last_codeword;
  logic [1:0]  last_pass;
  logic        done_seen;
  logic        converged_seen;
  logic        finished;
  logic        frame_end;

  // ==========================================================================
  // frame queue
  // ==========================================================================

  // a frame is ready when its last data symbol is in the frame buffer
  assign last_symbol = {1'b0, frame_range_pkg::nsym_in_range(cfg_nsym)} + 6'd1;
  assign frame_ready = fft_sym_done
                    && fft_done_phase != 2'd3
                    && {1'b0, fft_done_symbol} == last_symbol
                    && phase_locked[fft_done_phase]
                    && !queued[fft_done_phase];

  assign push = frame_ready;
  assign pop  = state == IDLE && queue_count != 2'd0;

  // Symbols finish one at a time, so at most one frame a cycle gets ready
  // and the queue keeps the order of readiness.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0]    <= 2'd0;
      queue[1]    <= 2'd0;
      queue[2]    <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (pop) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (push) begin
        queue[pop ? queue_count - 2'd1 : queue_count] <= fft_done_phase;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // locks, a phase is locked from its first data symbol until it is decoded
  always_comb begin
    locked_set   = 3'd0;
    locked_clear = 3'd0;
    if (evt_data_start && evt_data_phase != 2'd3) begin
      locked_set[evt_data_phase] = 1'b1;
    end
    if (frame_end) begin
      locked_clear[phase] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_locked <= 3'd0;
      queued       <= 3'd0;
    end else begin
      phase_locked <= (phase_locked & ~locked_clear) | locked_set;
      if (push) begin
        queued[fft_done_phase] <= 1'b1;
      end
      if (frame_end) begin
        queued[phase] <= 1'b0;
      end
    end
  end

  // overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 3'd0;
    end else begin
      overrun[0] <= evt_drop && evt_drop_phase == 2'd0;
      overrun[1] <= evt_drop && evt_drop_phase == 2'd1;
      overrun[2] <= evt_drop && evt_drop_phase == 2'd2;
    end
  end

  // ==========================================================================
  // decoder status capture at the partition boundary
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen      <= 1'b0;
      converged_seen <= 1'b0;
    end else begin
      done_seen      <= ctl_done;
      converged_seen <= ctl_converged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rate     <= 2'd0;
      ctl_zw       <= 4'd0;
      ctl_max_iter <= 4'd0;
    end else begin
      ctl_rate     <= cfg_rate;
      ctl_zw       <= cfg_zw;
      ctl_max_iter <= cfg_max_iter;
    end
  end

  // ==========================================================================
  // codeword and pass sequencing
  // ==========================================================================

  assign finished  = converged_seen || pass == last_pass;
  assign frame_end = state == DECODE && done_seen && finished && codeword == last_codeword;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      phase               <= 2'd0;
      codeword            <= 2'd0;
      pass                <= 2'd1;
      last_codeword       <= 2'd0;
      last_pass           <= 2'd1;
      dm_start            <= 1'b0;
      dm_phase            <= 2'd0;
      dm_codeword         <= 2'd0;
      dm_pass             <= 2'd1;
      rf_start            <= 1'b0;
      rf_phase            <= 2'd0;
      rf_codeword         <= 2'd0;
      ctl_start           <= 1'b0;
      ctl_output          <= 1'b0;
      ctl_phase           <= 2'd0;
      frame_last_codeword <= 1'b0;
      frame_decoded       <= 1'b0;
      codeword_failed     <= 1'b0;
    end else begin
      dm_start        <= 1'b0;
      rf_start        <= 1'b0;
      ctl_start       <= 1'b0;
      frame_decoded   <= 1'b0;
      codeword_failed <= 1'b0;

      case (state)
        // next ready frame, settings taken for the whole frame
        IDLE: begin
          if (pop) begin
            phase               <= queue[0];
            codeword            <= 2'd0;
            pass                <= 2'd1;
            last_codeword       <= 2'(frame_range_pkg::ncw_in_range(cfg_ncw) - 3'd1);
            last_pass           <= frame_range_pkg::passes_in_range(cfg_passes);
            frame_last_codeword <= frame_range_pkg::ncw_in_range(cfg_ncw) == 3'd1;
            dm_start            <= 1'b1;
            dm_phase            <= queue[0];
            dm_codeword         <= 2'd0;
            dm_pass             <= 2'd1;
            state               <= DEMAP;
          end
        end

        // LLRs in the decoder, start the decode
        DEMAP: begin
          if (dm_done) begin
            ctl_start  <= 1'b1;
            ctl_output <= pass == last_pass;
            ctl_phase  <= phase;
            state      <= DECODE;
          end
        end

        // converged or last pass: the codeword's bytes have been sent
        DECODE: begin
          if (done_seen) begin
            if (finished) begin
              codeword_failed <= !converged_seen;
              if (codeword == last_codeword) begin
                frame_decoded       <= 1'b1;
                frame_last_codeword <= 1'b0;
                state               <= IDLE;
              end else begin
                codeword            <= codeword + 2'd1;
                pass                <= 2'd1;
                frame_last_codeword <= codeword + 2'd1 == last_codeword;
                dm_start            <= 1'b1;
                dm_codeword         <= codeword + 2'd1;
                dm_pass             <= 2'd1;
                state               <= DEMAP;
              end
            end else begin
              rf_start    <= 1'b1;
              rf_phase    <= phase;
              rf_codeword <= codeword;
              state       <= REFINE;
            end
          end
        end

        // estimate refined, next pass
        REFINE: begin
          if (rf_done) begin
            pass     <= pass + 2'd1;
            dm_start <= 1'b1;
            dm_pass  <= pass + 2'd1;
            state    <= DEMAP;
          end
        end
      endcase
    end
  end

endmodule
