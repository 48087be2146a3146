// ----------------------------------------------------------------------------
// ldpc_lane.sv : check-node update of one lane
// ----------------------------------------------------------------------------

module ldpc_lane (
  input  logic        clk,
  input  logic        rst_n,

  // stored message of the group, message words 0 to 2
  input  logic [15:0] held_word_0,
  input  logic [15:0] held_word_1,
  input  logic [15:0] held_word_2,

  // rotated posterior and magnitude select
  input  logic [7:0]  llr,
  input  logic [1:0]  select_edge,
  input  logic        first_iteration,

  // sign select
  input  logic [4:0]  sign_edge,

  // two-minimum search
  input  logic        search_valid,
  input  logic        search_first,
  input  logic        search_last,
  input  logic [4:0]  search_edge,
  output logic [7:0]  search_q,
  output logic        search_llr_sign,
  output logic        parity_fail,
  output logic        zero_fail,

  // new message of the group
  output logic [47:0] message,

  // posterior update
  input  logic        update_valid,
  input  logic [4:0]  update_edge,
  input  logic [7:0]  update_q,
  input  logic        update_llr_sign,
  output logic [7:0]  new_llr,
  output logic        update_fail
);

  localparam logic [6:0] MAGNITUDE_MAX = 7'd127;
  localparam logic [6:0] NORMALIZED_MAX = 7'd95;

  logic [6:0]  select_n1;
  logic [6:0]  select_n2;
  logic        select_match_low;

  logic [6:0]  sign_n1;
  logic [6:0]  sign_n2;
  logic        sign_match;
  logic [7:0]  sign_llr;
  logic [6:0]  sign_magnitude;
  logic [3:0]  sign_low_index;
  logic [4:0]  sign_high_index;
  logic        sign_edge_bit;
  logic        sign_negative;
  logic [7:0]  old_r;
  logic [7:0]  subtract_r;
  logic [7:0]  subtract_llr;

  logic signed [8:0] difference;
  logic signed [8:0] difference_negated;
  logic [7:0]  q_next;
  logic [6:0]  magnitude_next;

  logic [6:0]  search_magnitude;
  logic [6:0]  search_normalized;
  logic [8:0]  magnitude_triple;
  logic [6:0]  base_min1;
  logic [6:0]  base_min2;
  logic [6:0]  base_n1;
  logic [6:0]  base_n2;
  logic [4:0]  base_index;
  logic        base_parity;
  logic [22:0] base_signs;
  logic        base_hard_parity;
  logic        base_zero;
  logic [6:0]  running_min1;
  logic [6:0]  running_min2;
  logic [6:0]  running_n1;
  logic [6:0]  running_n2;
  logic [4:0]  running_index;
  logic        running_parity;
  logic [22:0] running_signs;
  logic        running_hard_parity;
  logic        running_zero;
  logic [6:0]  next_min1;
  logic [6:0]  next_min2;
  logic [6:0]  next_n1;
  logic [6:0]  next_n2;
  logic [4:0]  next_index;
  logic        next_parity;
  logic [22:0] next_signs;
  logic        next_hard_parity;
  logic        next_zero;
  logic        search_llr_zero;

  logic [6:0]  final_n1;
  logic [6:0]  final_n2;
  logic [4:0]  final_index;
  logic        final_parity;
  logic [22:0] final_signs;

  logic [6:0]  update_magnitude;
  logic        update_negative;
  logic signed [8:0] update_sum;
  logic [7:0]  update_llr;

  // magnitude candidates and low index bits from word 0
  assign select_match_low = select_edge == held_word_0[15:14];
  assign select_n1        = first_iteration ? 7'd0 : held_word_0[6:0];
  assign select_n2        = first_iteration ? 7'd0 : held_word_0[13:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_n1    <= '0;
      sign_n2    <= '0;
      sign_match <= 1'b0;
      sign_llr   <= '0;
    end else begin
      sign_n1    <= select_n1;
      sign_n2    <= select_n2;
      sign_match <= select_match_low;
      sign_llr   <= llr;
    end
  end

  // high index bits, parity and edge sign from words 1 and 2
  assign sign_low_index  = sign_edge[3:0] + 4'd4;
  assign sign_high_index = sign_edge - 5'd12;
  assign sign_edge_bit   = sign_edge < 5'd12 ? held_word_1[sign_low_index] : held_word_2[sign_high_index[3:0]];

  assign sign_negative  = held_word_1[3] ^ sign_edge_bit;
  assign sign_magnitude = sign_match && sign_edge[4:2] == held_word_1[2:0] ? sign_n2 : sign_n1;
  assign old_r          = sign_negative ? 8'd0 - {1'b0, sign_magnitude} : {1'b0, sign_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_r <= '0;
      subtract_llr   <= '0;
    end else begin
      subtract_r <= old_r;
      subtract_llr   <= sign_llr;
    end
  end

  // Q = sat(L - R) and its magnitude
  assign difference         = $signed({subtract_llr[7], subtract_llr}) - $signed({subtract_r[7], subtract_r});
  assign difference_negated = $signed({subtract_r[7], subtract_r}) - $signed({subtract_llr[7], subtract_llr});

  always_comb begin
    if (difference > 9'sd127) begin
      q_next = 8'd127;
    end else if (difference < -9'sd127) begin
      q_next = 8'h81;
    end else begin
      q_next = difference[7:0];
    end
    if (difference[8]) begin
      magnitude_next = difference_negated > 9'sd127 ? MAGNITUDE_MAX : difference_negated[6:0];
    end else begin
      magnitude_next = difference > 9'sd127 ? MAGNITUDE_MAX : difference[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q         <= '0;
      search_magnitude <= '0;
      search_llr_sign  <= 1'b0;
      search_llr_zero  <= 1'b0;
    end else begin
      search_q         <= q_next;
      search_magnitude <= magnitude_next;
      search_llr_sign  <= subtract_llr[7];
      search_llr_zero  <= subtract_llr == 8'd0;
    end
  end

  // two-minimum search, one edge a cycle
  assign magnitude_triple  = {2'd0, search_magnitude} + {1'b0, search_magnitude, 1'b0};
  assign search_normalized = magnitude_triple[8:2];

  always_comb begin
    if (search_first) begin
      base_min1        = MAGNITUDE_MAX;
      base_min2        = MAGNITUDE_MAX;
      base_n1          = NORMALIZED_MAX;
      base_n2          = NORMALIZED_MAX;
      base_index       = '0;
      base_parity      = 1'b0;
      base_signs       = '0;
      base_hard_parity = 1'b0;
      base_zero        = 1'b0;
    end else begin
      base_min1        = running_min1;
      base_min2        = running_min2;
      base_n1          = running_n1;
      base_n2          = running_n2;
      base_index       = running_index;
      base_parity      = running_parity;
      base_signs       = running_signs;
      base_hard_parity = running_hard_parity;
      base_zero        = running_zero;
    end

    next_min1  = base_min1;
    next_min2  = base_min2;
    next_n1    = base_n1;
    next_n2    = base_n2;
    next_index = base_index;
    if (search_magnitude < base_min1) begin
      next_min1  = search_magnitude;
      next_n1    = search_normalized;
      next_index = search_edge;
      next_min2  = base_min1;
      next_n2    = base_n1;
    end else if (search_magnitude < base_min2) begin
      next_min2 = search_magnitude;
      next_n2   = search_normalized;
    end

    next_parity              = base_parity ^ search_q[7];
    next_signs               = base_signs;
    next_signs[search_edge]  = search_q[7];
    next_hard_parity         = base_hard_parity ^ search_llr_sign;
    next_zero                = base_zero | search_llr_zero;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_min1        <= '0;
      running_min2        <= '0;
      running_n1          <= '0;
      running_n2          <= '0;
      running_index       <= '0;
      running_parity      <= 1'b0;
      running_signs       <= '0;
      running_hard_parity <= 1'b0;
      running_zero        <= 1'b0;
    end else if (search_valid) begin
      running_min1        <= next_min1;
      running_min2        <= next_min2;
      running_n1          <= next_n1;
      running_n2          <= next_n2;
      running_index       <= next_index;
      running_parity      <= next_parity;
      running_signs       <= next_signs;
      running_hard_parity <= next_hard_parity;
      running_zero        <= next_zero;
    end
  end

  // group result, held through the posterior update and the message writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_n1     <= '0;
      final_n2     <= '0;
      final_index  <= '0;
      final_parity <= 1'b0;
      final_signs  <= '0;
      parity_fail  <= 1'b0;
      zero_fail    <= 1'b0;
    end else begin
      parity_fail <= 1'b0;
      zero_fail   <= 1'b0;
      if (search_valid && search_last) begin
        final_n1     <= next_n1;
        final_n2     <= next_n2;
        final_index  <= next_index;
        final_parity <= next_parity;
        final_signs  <= next_signs;
        parity_fail  <= next_hard_parity;
        zero_fail    <= next_zero;
      end
    end
  end

  assign message = {5'd0, final_signs, final_parity, final_index, final_n2, final_n1};

  // L' = sat(Q + R')
  assign update_magnitude = update_edge == final_index ? final_n2 : final_n1;
  assign update_negative  = final_parity ^ update_q[7];
  assign update_sum       = update_negative
                            ? $signed({update_q[7], update_q}) - $signed({2'd0, update_magnitude})
                            : $signed({update_q[7], update_q}) + $signed({2'd0, update_magnitude});

  always_comb begin
    if (update_sum > 9'sd127) begin
      update_llr = 8'd127;
    end else if (update_sum < -9'sd127) begin
      update_llr = 8'h81;
    end else begin
      update_llr = update_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_llr     <= '0;
      update_fail <= 1'b0;
    end else begin
      new_llr     <= update_llr;
      update_fail <= update_valid && (update_llr[7] != update_llr_sign || update_llr == 8'd0);
    end
  end

endmodule
