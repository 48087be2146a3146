// ----------------------------------------------------------------------------
// cp_remove.sv : per-phase symbol framing and cyclic-prefix removal
// ----------------------------------------------------------------------------

module cp_remove (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       cfg_nsym,  // as written; taken into range below
  input  logic [2:0]       phase_locked,

  // from impulse detection
  input  logic             in_valid,
  input  logic [11:0]      in_sample,
  input  logic             in_erased,
  input  logic [1:0]       in_phase,
  input  logic             in_frame,

  // framing events
  output logic             evt_data_start,
  output logic [1:0]       evt_data_phase,
  output logic             evt_drop,
  output logic [1:0]       evt_drop_phase,

  // collection writes into the FFT buffer
  output logic             col_wr_en,
  output logic [8:0]       col_wr_addr,
  output logic [63:0]      col_wr_data,

  // oldest collected symbol of each phase
  output logic [2:0]       area_ready,
  output logic [2:0]       area_bank,
  output logic [2:0][4:0]  area_symbol,
  input  logic             area_release,
  input  logic [1:0]       area_release_phase
);

  localparam logic [8:0] PREFIX_LENGTH = 9'd30;

  // per-phase state
  logic        active       [3];
  logic [8:0]  sample_count [3];
  logic [4:0]  symbol_count [3];
  logic [4:0]  last_symbol  [3];
  logic        skip         [3];
  logic        collect_bank [3];
  logic        load_bank    [3];
  logic [1:0]  pending      [3];
  logic [4:0]  bank_symbol  [3][2];
  logic [12:0] lane_hold    [3][3];

  // selected phase
  logic [1:0]  phase;
  logic [1:0]  release_phase;
  logic        phase_is_locked;
  logic        phase_active;
  logic [8:0]  phase_sample_count;
  logic [4:0]  phase_symbol_count;
  logic [4:0]  phase_last_symbol;
  logic        phase_skip;
  logic        phase_bank;
  logic [1:0]  phase_pending;
  logic [12:0] phase_hold [3];
  logic        release_bank;
  logic        start;
  logic        drop;
  logic        active_now;
  logic [8:0]  count_now;
  logic [4:0]  symbol_now;
  logic        keep;
  logic [7:0]  index;
  logic        first_kept;
  logic        skip_now;
  logic        symbol_end;
  logic        frame_end;
  logic        bank;
  logic [4:0]  nsym_clamped;
  logic [12:0] lane_value;

  assign nsym_clamped = frame_range_pkg::nsym_in_range(cfg_nsym);

  // Phase 3 never arrives. It selects phase 2, so that synthesis and
  // simulation agree on every index.
  assign phase         = in_phase == 2'd3 ? 2'd2 : in_phase;
  assign release_phase = area_release_phase == 2'd3 ? 2'd2 : area_release_phase;

  always_comb begin
    case (in_phase)
      2'd0: begin
        phase_is_locked    = phase_locked[0];
        phase_active       = active[0];
        phase_sample_count = sample_count[0];
        phase_symbol_count = symbol_count[0];
        phase_last_symbol  = last_symbol[0];
        phase_skip         = skip[0];
        phase_bank         = collect_bank[0];
        phase_pending      = pending[0];
        phase_hold         = lane_hold[0];
      end
      2'd1: begin
        phase_is_locked    = phase_locked[1];
        phase_active       = active[1];
        phase_sample_count = sample_count[1];
        phase_symbol_count = symbol_count[1];
        phase_last_symbol  = last_symbol[1];
        phase_skip         = skip[1];
        phase_bank         = collect_bank[1];
        phase_pending      = pending[1];
        phase_hold         = lane_hold[1];
      end
      default: begin
        phase_is_locked    = phase_locked[2];
        phase_active       = active[2];
        phase_sample_count = sample_count[2];
        phase_symbol_count = symbol_count[2];
        phase_last_symbol  = last_symbol[2];
        phase_skip         = skip[2];
        phase_bank         = collect_bank[2];
        phase_pending      = pending[2];
        phase_hold         = lane_hold[2];
      end
    endcase
  end

  always_comb begin
    case (area_release_phase)
      2'd0:    release_bank = load_bank[0];
      2'd1:    release_bank = load_bank[1];
      default: release_bank = load_bank[2];
    endcase
  end

  // sample position
  assign start      = in_frame && !phase_is_locked;
  assign drop       = in_frame && phase_is_locked;
  assign active_now = start || phase_active;
  assign count_now  = start ? 9'd0 : phase_sample_count;
  assign symbol_now = start ? 5'd0 : phase_symbol_count;
  assign bank       = phase_bank;
  assign keep       = active_now && count_now >= PREFIX_LENGTH;
  assign index      = 8'(count_now - PREFIX_LENGTH);
  assign first_kept = keep && index == 8'd0;
  assign skip_now   = first_kept ? phase_pending[bank] : phase_skip;
  assign symbol_end = keep && index == 8'd255;
  assign frame_end  = symbol_end && symbol_now == phase_last_symbol;
  assign lane_value = {in_erased, in_sample};

  // frame and symbol counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        active[p]       <= 1'b0;
        sample_count[p] <= '0;
        symbol_count[p] <= '0;
        last_symbol[p]  <= '0;
        skip[p]         <= 1'b0;
      end
    end else if (in_valid) begin
      if (start) begin
        last_symbol[phase] <= nsym_clamped + 5'd1;
      end
      if (active_now) begin
        active[phase]       <= !frame_end;
        sample_count[phase] <= symbol_end ? 9'd0 : count_now + 9'd1;
        symbol_count[phase] <= symbol_end ? symbol_now + 5'd1 : symbol_now;
      end
      if (keep) begin
        skip[phase] <= skip_now;
      end
    end
  end

  // samples held until their word is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        for (int lane = 0; lane < 3; lane++) begin
          lane_hold[p][lane] <= '0;
        end
      end
    end else if (in_valid && keep && index[1:0] != 2'd3) begin
      lane_hold[phase][index[1:0]] <= lane_value;
    end
  end

  // collection areas
  // A symbol whose area still waits for its FFT is skipped whole, and the
  // bank is not advanced, so the waiting symbols keep their order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        collect_bank[p]   <= 1'b0;
        load_bank[p]      <= 1'b0;
        pending[p]        <= 2'b00;
        bank_symbol[p][0] <= '0;
        bank_symbol[p][1] <= '0;
      end
    end else begin
      if (in_valid && symbol_end && !skip_now) begin
        collect_bank[phase]      <= !bank;
        pending[phase][bank]     <= 1'b1;
        bank_symbol[phase][bank] <= symbol_now;
      end
      if (area_release) begin
        load_bank[release_phase]             <= !release_bank;
        pending[release_phase][release_bank] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_area
    assign area_ready[p]  = pending[p][load_bank[p]];
    assign area_bank[p]   = load_bank[p];
    assign area_symbol[p] = bank_symbol[p][load_bank[p]];
  end

  // collection word write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_wr_en   <= 1'b0;
      col_wr_addr <= '0;
      col_wr_data <= '0;
    end else begin
      col_wr_en <= in_valid && keep && !skip_now && index[1:0] == 2'd3;
      if (in_valid && keep && index[1:0] == 2'd3) begin
        col_wr_addr <= {phase, bank, index[7:2]};
        col_wr_data <= {3'd0, lane_value,
                        3'd0, phase_hold[2],
                        3'd0, phase_hold[1],
                        3'd0, phase_hold[0]};
      end
    end
  end

  // framing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_data_start <= 1'b0;
      evt_data_phase <= '0;
      evt_drop       <= 1'b0;
      evt_drop_phase <= '0;
    end else begin
      evt_data_start <= in_valid && first_kept && symbol_now == 5'd2;
      evt_drop       <= in_valid && drop;
      if (in_valid) begin
        evt_data_phase <= phase;
        evt_drop_phase <= phase;
      end
    end
  end

endmodule
