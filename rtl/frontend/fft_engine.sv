// ----------------------------------------------------------------------------
// fft_engine.sv : 256-point FFT sequencer on the FFT buffer
// ----------------------------------------------------------------------------

module fft_engine (
  input  logic             clk,
  input  logic             rst_n,

  // collected symbols
  input  logic [2:0]       area_ready,
  input  logic [2:0]       area_bank,
  input  logic [2:0][4:0]  area_symbol,
  output logic             area_release,
  output logic [1:0]       area_release_phase,

  // FFT buffer port, below the sample writes
  output logic             buf_req,
  output logic             buf_write,
  output logic [8:0]       buf_addr,
  output logic [63:0]      buf_wdata,
  input  logic             buf_grant,
  input  logic [63:0]      buf_rdata,

  // carrier output
  output logic             fft_valid,
  output logic [1:0]       fft_phase,
  output logic [4:0]       fft_symbol,
  output logic [5:0]       fft_pair,
  output logic [63:0]      fft_word,
  output logic             fft_sym_done,
  output logic [1:0]       fft_done_phase,
  output logic [4:0]       fft_done_symbol
);

  localparam logic [3:0] STAGE_OUTPUT = 4'd8;
  localparam logic [6:0] FIRST_BIN    = 7'd33;
  localparam logic [6:0] LAST_INDEX   = 7'd71;
  localparam logic [5:0] LAST_PAIR    = 6'd35;
  localparam logic [1:0] WORKING_AREA = 2'b11;

  // sequencer
  logic       busy;
  logic [1:0] phase;
  logic       bank;
  logic [4:0] symbol;
  logic [3:0] stage;
  logic [6:0] group;
  logic       second;
  logic       reads_done;
  logic [2:0] slot;
  logic [2:0] last_slot;
  logic [4:0] pending_writes;
  logic [8:0] erase_count;

  logic       stage_first;
  logic       stage_output;
  logic [3:0] group_words;
  logic       last_group;
  logic [6:0] first_word_addr;
  logic [6:0] second_word_addr;
  logic [6:0] output_bin;
  logic [8:0] read_addr;
  logic       read_ok;
  logic       read_grant;
  logic       write_grant;
  logic [1:0] next_phase;

  // read returns
  logic        tag_valid  [3];
  logic        tag_second [3];
  logic [6:0]  tag_group  [3];
  logic        return_valid;
  logic [63:0] held_word;

  // butterfly issue
  logic               issue_active;
  logic               issue_wait;
  logic [1:0]         issue_lane;
  logic [6:0]         issue_group;
  logic [63:0]        issue_word_a;
  logic [63:0]        issue_word_b;
  logic               group_arrival;
  logic               issue_valid;
  logic               issue_last_lane;
  logic signed [15:0] issue_a_re;
  logic signed [15:0] issue_a_im;
  logic signed [15:0] issue_b_re;
  logic signed [15:0] issue_b_im;
  logic [6:0]         issue_exponent;
  logic [6:0]         issue_addr_a;

  // butterfly results
  logic               result_valid;
  logic signed [15:0] result_a_re;
  logic signed [15:0] result_a_im;
  logic signed [15:0] result_b_re;
  logic signed [15:0] result_b_im;
  logic [7:0]         result_tag;
  logic               result_odd;
  logic [6:0]         result_addr_a;
  logic [6:0]         result_addr_b;
  logic [31:0]        even_a;
  logic [31:0]        even_b;
  logic               pending_b;
  logic [6:0]         pending_b_addr;
  logic [63:0]        pending_b_word;

  // write queue
  logic        push;
  logic [6:0]  push_addr;
  logic [63:0] push_data;
  logic        head_valid;
  logic [6:0]  head_addr;
  logic [63:0] head_data;

  // output
  logic               sum_valid;
  logic [6:0]         sum_index;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [7:0]         weight;
  logic [31:0]        carrier;
  logic [31:0]        even_carrier;

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6-i];
    end
    return result;
  endfunction

  // Group g of stage s (2 to 7) holds words w and w + 2^(7-s) of the working
  // area, w being g with a zero inserted at bit 7-s.
  function automatic logic [6:0] group_word(input logic [6:0] group_index,
                                            input logic [3:0] stage_index);
    logic [6:0] low_mask;
    low_mask = 7'h7f >> stage_index;
    return ((group_index & ~low_mask) << 1) | (group_index & low_mask);
  endfunction

  function automatic logic [6:0] group_stride(input logic [3:0] stage_index);
    return (7'h7f >> stage_index) + 7'd1;
  endfunction

  // twiddle exponent m of a lane
  function automatic logic [6:0] twiddle_exponent(input logic [5:0] group_index,
                                                  input logic [1:0] lane,
                                                  input logic [3:0] stage_index);
    if (stage_index == 4'd1) begin
      return {group_index[4:0], lane};
    end
    return 7'({group_index, lane[0]} << (stage_index - 4'd1));
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] flags);
    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end
    if (value < -17'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // read address of the sequencer
  assign stage_first      = stage == 4'd1;
  assign stage_output     = stage == STAGE_OUTPUT;
  assign group_words      = stage_first ? 4'd4 : 4'd2;
  assign first_word_addr  = group_word(group, stage);
  assign second_word_addr = first_word_addr | group_stride(stage);
  assign output_bin       = FIRST_BIN + group;

  assign last_group = stage_output ? group == LAST_INDEX
                    : stage_first  ? group == 7'd31
                    :                group == 7'd63;

  always_comb begin
    if (stage_output) begin
      read_addr = {WORKING_AREA, bit_reverse(output_bin)};
    end else if (stage_first) begin
      read_addr = {phase, bank, second, group[4:0]};
    end else begin
      read_addr = {WORKING_AREA, second ? second_word_addr : first_word_addr};
    end
  end

  // Groups read in the first two cycles of a fixed grid of 4 cycles (8 in the
  // first stage), so that their butterflies, two cycles each, never overlap
  // and their writes fall in the cycles that the next groups' reads leave
  // free. A read that misses its cycle waits for the next grid step, which
  // keeps the writes of later groups in place.
  assign last_slot = stage_first ? 3'd7 : 3'd3;
  assign read_ok   = busy && !reads_done
                  && (stage_output || slot == 3'(second));

  // port request, writes first
  assign buf_req     = head_valid || read_ok;
  assign buf_write   = head_valid;
  assign buf_addr    = head_valid ? {WORKING_AREA, head_addr} : read_addr;
  assign buf_wdata   = head_data;
  assign write_grant = buf_grant && head_valid;
  assign read_grant  = buf_grant && !head_valid;

  // lowest waiting phase first
  assign next_phase = area_ready[0] ? 2'd0
                    : area_ready[1] ? 2'd1
                    :                 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      phase      <= '0;
      bank       <= 1'b0;
      symbol     <= '0;
      stage      <= '0;
      group      <= '0;
      second     <= 1'b0;
      reads_done <= 1'b0;
    end else if (!busy) begin
      if (area_ready != 3'b000) begin
        busy       <= 1'b1;
        phase      <= next_phase;
        bank       <= area_bank[next_phase];
        symbol     <= area_symbol[next_phase];
        stage      <= 4'd1;
        group      <= '0;
        second     <= 1'b0;
        reads_done <= 1'b0;
      end
    end else if (read_grant) begin
      if (stage_output || second) begin
        group      <= group + 7'd1;
        reads_done <= last_group;
      end
      if (!stage_output) begin
        second <= !second;
      end
    end else if (reads_done && pending_writes == 5'd0 && !stage_output) begin
      stage      <= stage + 4'd1;
      group      <= '0;
      second     <= 1'b0;
      reads_done <= 1'b0;
    end else if (fft_sym_done) begin
      busy <= 1'b0;
    end
  end

  // result words in flight and start grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_writes <= '0;
      slot           <= '0;
    end else begin
      if (slot == last_slot) begin
        slot <= '0;
      end else begin
        slot <= slot + 3'd1;
      end
      if (read_grant && !second && !stage_output) begin
        pending_writes <= pending_writes + 5'(group_words);
      end else if (write_grant) begin
        pending_writes <= pending_writes - 5'd1;
      end
    end
  end

  // collection area free once its last word is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_release       <= 1'b0;
      area_release_phase <= '0;
    end else begin
      area_release       <= read_grant && stage_first && second && last_group;
      area_release_phase <= phase;
    end
  end

  // read data returns three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_valid[i]  <= 1'b0;
        tag_second[i] <= 1'b0;
        tag_group[i]  <= '0;
      end
    end else begin
      tag_valid[0]  <= read_grant;
      tag_second[0] <= second;
      tag_group[0]  <= group;
      for (int i = 1; i < 3; i++) begin
        tag_valid[i]  <= tag_valid[i-1];
        tag_second[i] <= tag_second[i-1];
        tag_group[i]  <= tag_group[i-1];
      end
    end
  end

  assign return_valid = tag_valid[2];

  // erased samples of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_count <= '0;
    end else if (!busy) begin
      erase_count <= '0;
    end else if (return_valid && stage_first) begin
      erase_count <= erase_count + 9'(count_ones({buf_rdata[60], buf_rdata[44], buf_rdata[28], buf_rdata[12]}));
    end
  end

  // group words, one butterfly every two cycles from the cycle after arrival
  assign group_arrival   = return_valid && !stage_output && tag_second[2];
  assign issue_valid     = issue_active && !issue_wait;
  assign issue_last_lane = stage_first ? issue_lane == 2'd3 : issue_lane == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word      <= '0;
      issue_word_a   <= '0;
      issue_word_b   <= '0;
      issue_group    <= '0;
      issue_exponent <= '0;
      issue_active   <= 1'b0;
      issue_wait     <= 1'b0;
      issue_lane     <= '0;
    end else begin
      if (return_valid && !stage_output && !tag_second[2]) begin
        held_word <= buf_rdata;
      end
      if (group_arrival) begin
        issue_word_a   <= held_word;
        issue_word_b   <= buf_rdata;
        issue_group    <= tag_group[2];
        issue_exponent <= twiddle_exponent(tag_group[2][5:0], 2'd0, stage);
        issue_active   <= 1'b1;
        issue_wait     <= 1'b0;
        issue_lane     <= 2'd0;
      end else if (issue_active) begin
        issue_wait <= !issue_wait;
        if (issue_wait) begin
          issue_active   <= !issue_last_lane;
          issue_lane     <= issue_lane + 2'd1;
          issue_exponent <= twiddle_exponent(issue_group[5:0], issue_lane + 2'd1, stage);
        end
      end
    end
  end

  // butterfly operands
  always_comb begin
    if (stage_first) begin
      issue_a_re     = 16'(signed'(issue_word_a[16*issue_lane +: 12]));
      issue_a_im     = '0;
      issue_b_re     = 16'(signed'(issue_word_b[16*issue_lane +: 12]));
      issue_b_im     = '0;
      issue_addr_a   = {1'b0, issue_group[4:0], issue_lane[1]};
    end else begin
      issue_a_re     = issue_word_a[32*issue_lane[0]      +: 16];
      issue_a_im     = issue_word_a[32*issue_lane[0] + 16 +: 16];
      issue_b_re     = issue_word_b[32*issue_lane[0]      +: 16];
      issue_b_im     = issue_word_b[32*issue_lane[0] + 16 +: 16];
      issue_addr_a   = group_word(issue_group, stage);
    end
  end

  fft_butterfly #(
    .TAG_WIDTH (8)
  ) u_butterfly (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (issue_valid),
    .in_a_re     (issue_a_re),
    .in_a_im     (issue_a_im),
    .in_b_re     (issue_b_re),
    .in_b_im     (issue_b_im),
    .in_exponent (issue_exponent),
    .in_scale    (stage >= 4'd4),
    .in_tag      ({issue_lane[0], issue_addr_a}),
    .out_valid   (result_valid),
    .out_a_re    (result_a_re),
    .out_a_im    (result_a_im),
    .out_b_re    (result_b_re),
    .out_b_im    (result_b_im),
    .out_tag     (result_tag)
  );

  // The stage stays until its last result is written, so the second word of
  // a result follows from the first and the stage.
  assign result_odd    = result_tag[7];
  assign result_addr_a = result_tag[6:0];
  assign result_addr_b = result_addr_a | (stage_first ? 7'd64 : group_stride(stage));

  // result words, even lane in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_a         <= '0;
      even_b         <= '0;
      pending_b      <= 1'b0;
      pending_b_addr <= '0;
      pending_b_word <= '0;
    end else begin
      if (result_valid && !result_odd) begin
        even_a <= {result_a_im, result_a_re};
        even_b <= {result_b_im, result_b_re};
      end
      pending_b <= result_valid && result_odd;
      if (result_valid && result_odd) begin
        pending_b_addr <= result_addr_b;
        pending_b_word <= {result_b_im, result_b_re, even_b};
      end
    end
  end

  // Odd lanes come at least four cycles apart, so the second word of a
  // result pair never meets the first word of the next.
  assign push      = (result_valid && result_odd) || pending_b;
  assign push_addr = pending_b ? pending_b_addr : result_addr_a;
  assign push_data = pending_b ? pending_b_word : {result_a_im, result_a_re, even_a};

  fft_write_queue u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_addr  (push_addr),
    .push_data  (push_data),
    .pop        (write_grant),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_data  (head_data)
  );

  // last stage: the even position of a pair is the sum of its two values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      sum_re    <= '0;
      sum_im    <= '0;
    end else begin
      sum_valid <= return_valid && stage_output;
      sum_index <= tag_group[2];
      sum_re    <= 17'(signed'(buf_rdata[15:0]))  + 17'(signed'(buf_rdata[47:32]));
      sum_im    <= 17'(signed'(buf_rdata[31:16])) + 17'(signed'(buf_rdata[63:48]));
    end
  end

  // erasure weight max(0, 255 - 4n)
  assign weight  = erase_count >= 9'd64 ? 8'd0 : 8'd255 - {erase_count[5:0], 2'b00};
  assign carrier = {weight, saturate(sum_im), saturate(sum_re)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_carrier <= '0;
      fft_valid    <= 1'b0;
      fft_pair     <= '0;
      fft_word     <= '0;
      fft_sym_done <= 1'b0;
    end else begin
      if (sum_valid && !sum_index[0]) begin
        even_carrier <= carrier;
      end
      fft_valid <= sum_valid && sum_index[0];
      if (sum_valid && sum_index[0]) begin
        fft_pair <= sum_index[6:1];
        fft_word <= {carrier, even_carrier};
      end
      fft_sym_done <= fft_valid && fft_pair == LAST_PAIR;
    end
  end

  assign fft_phase       = phase;
  assign fft_symbol      = symbol;
  assign fft_done_phase  = phase;
  assign fft_done_symbol = symbol;

endmodule
