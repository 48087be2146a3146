// ----------------------------------------------------------------------------
// ldpc_dec.sv : layered normalized min-sum LDPC decoder partition
// ----------------------------------------------------------------------------

module ldpc_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // control and status
  input  logic        ctl_soft_rst,
  input  logic        ctl_start,
  input  logic [1:0]  ctl_rate,
  input  logic [3:0]  ctl_zw,
  input  logic [3:0]  ctl_max_iter,
  input  logic        ctl_output,
  input  logic [1:0]  ctl_phase,
  output logic        ctl_busy,
  output logic        ctl_done,
  output logic        ctl_converged,
  output logic [3:0]  ctl_iterations,

  // channel LLR writes
  input  logic        llr_wr_en,
  input  logic [7:0]  llr_wr_addr,
  input  logic [63:0] llr_wr_data,

  // posterior LLR reads
  input  logic        post_rd_en,
  input  logic [7:0]  post_rd_addr,
  output logic        post_rd_valid,
  output logic [63:0] post_rd_data,

  // decoded bytes
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic        dec_last,
  output logic        dec_error,
  output logic [1:0]  dec_phase,
  input  logic        dec_ready,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    RUN,
    FLUSH,
    OUTPUT,
    DONE
  } state_t;

  localparam int TAG = 31;

  // boundary registers on rst_n
  logic         soft_reset;
  logic         reset_source_n;
  logic         dp_rst_n;
  logic         bist_en_q;
  logic         bist_port_q;
  logic         bist_men_q;
  logic         bist_wen_q;
  logic         bist_ren_q;
  logic [8:0]   bist_addr_q;
  logic [1:0]   bist_pattern_q;
  logic         bist_clear_q;
  logic [3:0]   macro_fail;

  // boundary input registers
  logic         start_q;
  logic [1:0]   rate_q;
  logic [3:0]   zw_q;
  logic [3:0]   max_iter_q;
  logic         output_q;
  logic [1:0]   phase_q;
  logic         llr_wr_en_q;
  logic [7:0]   llr_wr_addr_q;
  logic [63:0]  llr_wr_data_q;
  logic         post_rd_en_q;
  logic [7:0]   post_rd_addr_q;
  logic         dec_ready_q;

  // decode settings and control
  state_t       state;
  state_t       state_next;
  logic [1:0]   rate;
  logic [3:0]   zw;
  logic [3:0]   max_iter;
  logic         output_always;
  logic [1:0]   phase;
  logic [1:0]   message_words;
  logic [7:0]   info_words;
  logic [3:0]   iteration;
  logic         iteration_go;
  logic         iteration_fail;
  logic         checking;
  logic         converged;
  logic [1:0]   flush_count;
  logic [23:0]  column_written;

  // edge stream
  logic         gen_valid;
  logic [7:0]   gen_word;
  logic [4:0]   gen_column;
  logic [3:0]   gen_slot;
  logic [2:0]   gen_rotation;
  logic [4:0]   gen_edge;
  logic         gen_first;
  logic         gen_last;
  logic         gen_group_last;
  logic         gen_iteration_first;
  logic         gen_iteration_last;
  logic [8:0]   gen_message_base;
  logic         hazard_start_ok;
  logic [4:0]   hazard_degree;
  logic [5:0]   update_wait;
  logic         issue;
  logic         message_read;

  // edge tags along the read pipeline
  logic [TAG-1:0] tag_issue;
  logic [TAG-1:0] tag_0;
  logic [TAG-1:0] tag_1;
  logic [TAG-1:0] tag_2;
  logic [TAG-1:0] tag_3;
  logic [TAG-1:0] tag_4;
  logic [TAG-1:0] tag_5;
  logic [TAG-1:0] tag_6;
  logic         tag_6_valid;
  logic [2:0]   tag_2_rotation;
  logic [1:0]   tag_3_edge;
  logic         tag_3_first_iteration;
  logic [4:0]   tag_4_edge;
  logic [4:0]   tag_6_edge;
  logic         tag_6_first;
  logic         tag_6_last;
  logic [4:0]   tag_6_column;
  logic [3:0]   tag_6_slot;
  logic [2:0]   tag_6_rotation;
  logic         tag_6_iteration_last;
  logic [8:0]   tag_6_message_base;

  // LLR words
  logic [63:0]  llr_rdata;
  logic [63:0]  llr_rotated;
  logic [63:0]  llr_down;

  // messages
  logic [2:0]   message_tag_0;
  logic [2:0]   message_tag_1;
  logic [2:0]   message_tag_2;
  logic [127:0] message_rdata;
  logic [127:0] held_word [3];
  logic [1:0]   message_left;
  logic [1:0]   message_index;
  logic [8:0]   message_write_base;
  logic [47:0]  lane_message [8];
  logic [127:0] message_write_data;

  // lanes
  logic [63:0]  search_q;
  logic [7:0]   search_llr_sign;
  logic [7:0]   parity_fail;
  logic [7:0]   zero_fail;
  logic [63:0]  new_llr;
  logic [7:0]   update_fail;

  // update stage
  localparam int ENTRY = 64 + 8 + 5 + 4 + 3;
  logic [ENTRY-1:0] head;
  logic         fetch;
  logic [4:0]   update_left;
  logic [4:0]   update_edge;
  logic         update_valid;
  logic         update_iteration_last;
  logic [63:0]  head_q;
  logic [7:0]   head_llr_sign;
  logic [4:0]   head_column;
  logic [3:0]   head_slot;
  logic [2:0]   head_rotation;
  logic         write_1_valid;
  logic [4:0]   write_1_column;
  logic [3:0]   write_1_slot;
  logic [2:0]   write_1_rotation;
  logic [7:0]   write_1_word;
  logic         write_1_decide;
  logic         write_2_valid;
  logic [4:0]   write_2_column;
  logic [3:0]   write_2_slot;
  logic [63:0]  new_llr_up;
  logic         iteration_pass;

  // output
  logic [7:0]   output_address;
  logic [1:0]   output_tag_0;
  logic [1:0]   output_tag_1;
  logic [1:0]   output_tag_2;
  logic [1:0]   output_tag_3;
  logic [2:0]   post_tag;

  // memory requests
  logic         llr_rd_en;
  logic [8:0]   llr_rd_addr;
  logic         llr_wr_en_m;
  logic [8:0]   llr_wr_addr_m;
  logic [63:0]  llr_wr_data_m;
  logic         msg_men;
  logic         msg_wen;
  logic         msg_ren;
  logic [8:0]   msg_addr;
  logic [127:0] msg_wdata;

  assign scan_out = 4'd0;

  // ==========================================================================
  // Resets and BIST boundary
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= ctl_soft_rst;
    end
  end

  // The soft reset is masked in test mode so that scan controls the reset.
  assign reset_source_n = rst_n & ~(soft_reset & ~test_mode);

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (dp_rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q      <= 1'b0;
      bist_port_q    <= 1'b0;
      bist_men_q     <= 1'b0;
      bist_wen_q     <= 1'b0;
      bist_ren_q     <= 1'b0;
      bist_addr_q    <= '0;
      bist_pattern_q <= '0;
      bist_clear_q   <= 1'b0;
      bist_fail      <= '0;
    end else begin
      bist_en_q      <= bist_en;
      bist_port_q    <= bist_port;
      bist_men_q     <= bist_men;
      bist_wen_q     <= bist_wen;
      bist_ren_q     <= bist_ren;
      bist_addr_q    <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q   <= bist_clear;
      bist_fail      <= macro_fail;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      start_q        <= 1'b0;
      rate_q         <= '0;
      zw_q           <= '0;
      max_iter_q     <= '0;
      output_q       <= 1'b0;
      phase_q        <= '0;
      llr_wr_en_q    <= 1'b0;
      llr_wr_addr_q  <= '0;
      llr_wr_data_q  <= '0;
      post_rd_en_q   <= 1'b0;
      post_rd_addr_q <= '0;
      dec_ready_q    <= 1'b0;
    end else begin
      start_q        <= ctl_start;
      rate_q         <= ctl_rate;
      zw_q           <= ctl_zw;
      max_iter_q     <= ctl_max_iter;
      output_q       <= ctl_output;
      phase_q        <= ctl_phase;
      llr_wr_en_q    <= llr_wr_en;
      llr_wr_addr_q  <= llr_wr_addr;
      llr_wr_data_q  <= llr_wr_data;
      post_rd_en_q   <= post_rd_en;
      post_rd_addr_q <= post_rd_addr;
      dec_ready_q    <= dec_ready;
    end
  end

  // ==========================================================================
  // Decode control
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (start_q) state_next = INIT;
      INIT:    state_next = RUN;
      RUN:     if (write_1_decide && (iteration_pass || checking)) state_next = FLUSH;
      FLUSH:   if (flush_count == 2'd3) state_next = converged || output_always ? OUTPUT : DONE;
      OUTPUT:  if (output_tag_3[1] && output_tag_3[0]) state_next = DONE;
      DONE:    state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // An iteration passes as section 3.4 of the LDPC specification gives. After
  // the last iteration that may run fails, a check sweep reads every edge's
  // posterior once more without writing: it passes when the hard decisions
  // meet every parity check and no posterior is zero.
  assign iteration_pass = !(iteration_fail || (!checking && update_fail != '0));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state          <= IDLE;
      rate           <= '0;
      zw             <= 4'd1;
      max_iter       <= 4'd1;
      output_always  <= 1'b0;
      phase          <= '0;
      message_words  <= 2'd2;
      info_words     <= '0;
      iteration      <= '0;
      iteration_go   <= 1'b0;
      iteration_fail <= 1'b0;
      checking       <= 1'b0;
      converged      <= 1'b0;
      flush_count    <= '0;
    end else begin
      state <= state_next;

      // settings
      if (state == IDLE && start_q) begin
        rate          <= rate_q;
        zw            <= zw_q;
        max_iter      <= max_iter_q;
        output_always <= output_q;
        phase         <= phase_q;
        message_words <= rate_q[1] ? 2'd3 : 2'd2;
      end
      if (state == INIT) begin
        case (rate)
          2'd0:    info_words <= 8'd12 * {4'd0, zw};
          2'd1:    info_words <= 8'd16 * {4'd0, zw};
          2'd2:    info_words <= 8'd18 * {4'd0, zw};
          default: info_words <= 8'd20 * {4'd0, zw};
        endcase
      end

      // iterations and stopping rule
      if (state == INIT) begin
        iteration      <= 4'd1;
        iteration_go   <= 1'b1;
        iteration_fail <= 1'b0;
        checking       <= 1'b0;
        converged      <= 1'b0;
      end else if (state == RUN) begin
        if (issue && gen_iteration_first) begin
          iteration_go <= 1'b0;
        end
        if (write_1_decide) begin
          iteration_fail <= 1'b0;
          if (iteration_pass || checking) begin
            converged <= iteration_pass;
          end else if (iteration >= max_iter) begin
            checking     <= 1'b1;
            iteration_go <= 1'b1;
          end else begin
            iteration    <= iteration + 4'd1;
            iteration_go <= 1'b1;
          end
        end else if (parity_fail != '0
                     || (checking ? zero_fail != '0 : write_1_valid && update_fail != '0)) begin
          iteration_fail <= 1'b1;
        end
      end

      if (state == FLUSH) begin
        flush_count <= flush_count + 2'd1;
      end else begin
        flush_count <= '0;
      end
    end
  end

  // ==========================================================================
  // Edge issue
  // ==========================================================================

  ldpc_edge_gen u_edge_gen (
    .clk                 (clk),
    .rst_n               (dp_rst_n),
    .init                (state == INIT),
    .rate                (rate),
    .zw                  (zw),
    .message_words       (message_words),
    .take                (issue),
    .out_valid           (gen_valid),
    .out_word            (gen_word),
    .out_column          (gen_column),
    .out_slot            (gen_slot),
    .out_rotation        (gen_rotation),
    .out_edge            (gen_edge),
    .out_first           (gen_first),
    .out_last            (gen_last),
    .out_group_last      (gen_group_last),
    .out_iteration_first (gen_iteration_first),
    .out_iteration_last  (gen_iteration_last),
    .out_message_base    (gen_message_base)
  );

  ldpc_hazard u_hazard (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .init         (state == INIT),
    .rate         (rate),
    .zw           (zw),
    .group_start  (issue && gen_first),
    .read_valid   (issue),
    .read_column  (gen_column),
    .read_slot    (gen_slot),
    .write_valid  (write_2_valid),
    .write_column (write_2_column),
    .write_slot   (write_2_slot),
    .start_ok     (hazard_start_ok),
    .degree       (hazard_degree)
  );

  // A group starts when its words are written back, the update stage will be
  // free for it, and, for the first group of an iteration, the previous
  // iteration has passed its stopping check. The check sweep writes no word,
  // so its groups wait for no write.
  assign issue = state == RUN && gen_valid
                 && (!gen_first
                     || ((hazard_start_ok || checking)
                         && update_wait <= {1'b0, hazard_degree}
                         && (!gen_iteration_first || iteration_go)));

  assign message_read = issue && iteration != 4'd1 && gen_edge < {3'd0, message_words};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_wait <= '0;
    end else if (issue && gen_first) begin
      update_wait <= {hazard_degree, 1'b0} - 6'd1;
    end else if (update_wait != '0) begin
      update_wait <= update_wait - 6'd1;
    end
  end

  // Words of a block column are read from the channel area until the layer
  // that first holds the column has read them all.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      column_written <= '0;
    end else if (state == INIT) begin
      column_written <= '0;
    end else if (issue && gen_group_last) begin
      column_written[gen_column] <= 1'b1;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  assign tag_issue = {issue, gen_rotation, gen_edge, gen_first, gen_last, iteration == 4'd1,
                      gen_column, gen_slot, gen_iteration_last, gen_message_base};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tag_0 <= '0;
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
      tag_5 <= '0;
      tag_6 <= '0;
    end else begin
      tag_0 <= tag_issue;
      tag_1 <= tag_0;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
      tag_6 <= tag_5;
    end
  end

  assign tag_2_rotation        = tag_2[29:27];
  assign tag_3_edge            = tag_3[23:22];
  assign tag_3_first_iteration = tag_3[19];
  assign tag_4_edge            = tag_4[26:22];
  assign {tag_6_valid, tag_6_rotation, tag_6_edge, tag_6_first, tag_6_last} = tag_6[30:20];
  assign {tag_6_column, tag_6_slot, tag_6_iteration_last, tag_6_message_base} = tag_6[18:0];

  // rotation right behind the read data register
  ldpc_rotate #(
    .DOWN (1'b1)
  ) u_rotate_down (
    .word_in  (llr_rdata),
    .rotation (tag_2_rotation),
    .word_out (llr_down)
  );

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      llr_rotated <= '0;
    end else begin
      llr_rotated <= llr_down;
    end
  end

  // ==========================================================================
  // Message memory
  // ==========================================================================

  // read data of word k is held from two cycles after its request
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      message_tag_0 <= '0;
      message_tag_1 <= '0;
      message_tag_2 <= '0;
      held_word[0]  <= '0;
      held_word[1]  <= '0;
      held_word[2]  <= '0;
    end else begin
      message_tag_0 <= {message_read, gen_edge[1:0]};
      message_tag_1 <= message_tag_0;
      message_tag_2 <= message_tag_1;
      if (message_tag_2[2]) begin
        held_word[message_tag_2[1:0]] <= message_rdata;
      end
    end
  end

  // new message words go out in the cycles that no read takes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      message_write_data[16*lane +: 16] = lane_message[lane][16*message_index +: 16];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      message_left       <= '0;
      message_index      <= '0;
      message_write_base <= '0;
    end else if (tag_6_valid && tag_6_last) begin
      message_left       <= message_words;
      message_index      <= '0;
      message_write_base <= tag_6_message_base;
    end else if (!message_read && message_left != '0) begin
      message_left  <= message_left - 2'd1;
      message_index <= message_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      msg_men   <= 1'b0;
      msg_wen   <= 1'b0;
      msg_ren   <= 1'b0;
      msg_addr  <= '0;
      msg_wdata <= '0;
    end else if (message_read) begin
      msg_men  <= 1'b1;
      msg_wen  <= 1'b0;
      msg_ren  <= 1'b1;
      msg_addr <= gen_message_base + {4'd0, gen_edge};
    end else if (message_left != '0) begin
      msg_men   <= 1'b1;
      msg_wen   <= 1'b1;
      msg_ren   <= 1'b0;
      msg_addr  <= message_write_base + {7'd0, message_index};
      msg_wdata <= message_write_data;
    end else begin
      msg_men  <= 1'b0;
      msg_wen  <= 1'b0;
      msg_ren  <= 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ldpc_lane u_lane (
      .clk             (clk),
      .rst_n           (dp_rst_n),
      .held_word_0     (held_word[0][16*lane +: 16]),
      .held_word_1     (held_word[1][16*lane +: 16]),
      .held_word_2     (held_word[2][16*lane +: 16]),
      .llr             (llr_rotated[8*lane +: 8]),
      .select_edge     (tag_3_edge),
      .first_iteration (tag_3_first_iteration),
      .sign_edge       (tag_4_edge),
      .search_valid    (tag_6_valid),
      .search_first    (tag_6_first),
      .search_last     (tag_6_last),
      .search_edge     (tag_6_edge),
      .search_q        (search_q[8*lane +: 8]),
      .search_llr_sign (search_llr_sign[lane]),
      .parity_fail     (parity_fail[lane]),
      .zero_fail       (zero_fail[lane]),
      .message         (lane_message[lane]),
      .update_valid    (update_valid),
      .update_edge     (update_edge),
      .update_q        (head_q[8*lane +: 8]),
      .update_llr_sign (head_llr_sign[lane]),
      .new_llr         (new_llr[8*lane +: 8]),
      .update_fail     (update_fail[lane])
    );
  end

  // ==========================================================================
  // Posterior update and write-back
  // ==========================================================================

  // The update of a group starts the cycle after its last edge was searched.
  assign fetch        = (tag_6_valid && tag_6_last) || update_left > 5'd1;
  assign update_valid = update_left != '0;

  ldpc_edge_buffer #(
    .WIDTH (ENTRY),
    .DEPTH (24)
  ) u_edge_buffer (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .clear     (state == INIT),
    .push      (tag_6_valid),
    .push_data ({search_q, search_llr_sign, tag_6_column, tag_6_slot, tag_6_rotation}),
    .fetch     (fetch),
    .head_data (head)
  );

  assign {head_q, head_llr_sign, head_column, head_slot, head_rotation} = head;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_left           <= '0;
      update_edge           <= '0;
      update_iteration_last <= 1'b0;
    end else if (tag_6_valid && tag_6_last) begin
      update_left           <= tag_6_edge + 5'd1;
      update_edge           <= '0;
      update_iteration_last <= tag_6_iteration_last;
    end else if (update_valid) begin
      update_left <= update_left - 5'd1;
      update_edge <= update_edge + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_1_valid    <= 1'b0;
      write_1_column   <= '0;
      write_1_slot     <= '0;
      write_1_rotation <= '0;
      write_1_word     <= '0;
      write_1_decide   <= 1'b0;
    end else begin
      write_1_valid    <= update_valid;
      write_1_column   <= head_column;
      write_1_slot     <= head_slot;
      write_1_rotation <= head_rotation;
      write_1_word     <= 8'(head_column * zw) + {4'd0, head_slot};
      write_1_decide   <= update_valid && update_iteration_last && update_left == 5'd1;
    end
  end

  ldpc_rotate #(
    .DOWN (1'b0)
  ) u_rotate_up (
    .word_in  (new_llr),
    .rotation (write_1_rotation),
    .word_out (new_llr_up)
  );

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_2_valid  <= 1'b0;
      write_2_column <= '0;
      write_2_slot   <= '0;
    end else begin
      write_2_valid  <= write_1_valid;
      write_2_column <= write_1_column;
      write_2_slot   <= write_1_slot;
    end
  end

  // ==========================================================================
  // LLR memory ports
  // ==========================================================================

  assign output_tag_0[1] = state == OUTPUT && dec_ready_q && output_address != info_words;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      llr_rd_en     <= 1'b0;
      llr_rd_addr   <= '0;
      llr_wr_en_m   <= 1'b0;
      llr_wr_addr_m <= '0;
      llr_wr_data_m <= '0;
    end else begin
      // port A
      if (issue) begin
        llr_rd_en   <= 1'b1;
        llr_rd_addr <= {column_written[gen_column], gen_word};
      end else if (output_tag_0[1]) begin
        llr_rd_en   <= 1'b1;
        llr_rd_addr <= {1'b1, output_address};
      end else if (state == IDLE && post_rd_en_q) begin
        llr_rd_en   <= 1'b1;
        llr_rd_addr <= {1'b1, post_rd_addr_q};
      end else begin
        llr_rd_en   <= 1'b0;
      end

      // port B
      if (write_1_valid) begin
        llr_wr_en_m   <= !checking;
        llr_wr_addr_m <= {1'b1, write_1_word};
        llr_wr_data_m <= new_llr_up;
      end else if (state == IDLE && llr_wr_en_q) begin
        llr_wr_en_m   <= 1'b1;
        llr_wr_addr_m <= {1'b0, llr_wr_addr_q};
        llr_wr_data_m <= llr_wr_data_q;
      end else begin
        llr_wr_en_m   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output bytes and posterior reads
  // ==========================================================================

  assign output_tag_0[0] = output_address == info_words - 8'd1;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      output_address <= '0;
      output_tag_1   <= '0;
      output_tag_2   <= '0;
      output_tag_3   <= '0;
      post_tag       <= '0;
    end else begin
      if (state != OUTPUT) begin
        output_address <= '0;
      end else if (output_tag_0[1]) begin
        output_address <= output_address + 8'd1;
      end
      output_tag_1 <= output_tag_0;
      output_tag_2 <= output_tag_1;
      output_tag_3 <= output_tag_2;
      post_tag     <= {post_tag[1:0], state == IDLE && post_rd_en_q};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dec_valid      <= 1'b0;
      dec_data       <= '0;
      dec_last       <= 1'b0;
      dec_error      <= 1'b0;
      dec_phase      <= '0;
      post_rd_valid  <= 1'b0;
      post_rd_data   <= '0;
      ctl_busy       <= 1'b0;
      ctl_done       <= 1'b0;
      ctl_converged  <= 1'b0;
      ctl_iterations <= '0;
    end else begin
      dec_valid <= output_tag_3[1];
      dec_last  <= output_tag_3[1] && output_tag_3[0];
      if (output_tag_3[1]) begin
        for (int lane = 0; lane < 8; lane++) begin
          dec_data[lane] <= llr_rdata[8*lane + 7];
        end
        dec_error <= !converged;
        dec_phase <= phase;
      end

      post_rd_valid <= post_tag[2];
      if (post_tag[2]) begin
        post_rd_data <= llr_rdata;
      end

      ctl_busy <= state_next != IDLE;
      ctl_done <= state == DONE;
      if (state == DONE) begin
        ctl_converged  <= converged;
        ctl_iterations <= iteration;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_sp_512x64 u_msg0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (msg_men),
    .wen          (msg_wen),
    .ren          (msg_ren),
    .addr         (msg_addr),
    .wdata        (msg_wdata[63:0]),
    .rdata        (message_rdata[63:0]),
    .bist_en      (bist_en_q),
    .bist_select  (1'b1),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[0])
  );

  sram_sp_512x64 u_msg1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (msg_men),
    .wen          (msg_wen),
    .ren          (msg_ren),
    .addr         (msg_addr),
    .wdata        (msg_wdata[127:64]),
    .rdata        (message_rdata[127:64]),
    .bist_en      (bist_en_q),
    .bist_select  (1'b1),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[1])
  );

  sram_tp_512x32 u_llr0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (llr_rd_en),
    .rd_addr      (llr_rd_addr),
    .rdata        (llr_rdata[31:0]),
    .wr_en        (llr_wr_en_m),
    .wr_addr      (llr_wr_addr_m),
    .wdata        (llr_wr_data_m[31:0]),
    .bist_en      (bist_en_q),
    .bist_select  (1'b1),
    .bist_port    (bist_port_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[2])
  );

  sram_tp_512x32 u_llr1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (llr_rd_en),
    .rd_addr      (llr_rd_addr),
    .rdata        (llr_rdata[63:32]),
    .wr_en        (llr_wr_en_m),
    .wr_addr      (llr_wr_addr_m),
    .wdata        (llr_wr_data_m[63:32]),
    .bist_en      (bist_en_q),
    .bist_select  (1'b1),
    .bist_port    (bist_port_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (macro_fail[3])
  );

endmodule
