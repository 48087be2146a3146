// ----------------------------------------------------------------------------
// soft_symbol.sv : soft constellation points from posterior LLRs
// ----------------------------------------------------------------------------

module soft_symbol (
  input  logic              clk,
  input  logic              rst_n,

  // configuration
  input  logic [1:0]        cfg_modulation,
  input  logic [3:0]        cfg_zw,

  // estimator side, data three cycles after a take
  input  logic              ss_start,
  output logic [5:0]        ss_count,
  input  logic              ss_take,
  output logic signed [7:0] ss_real,
  output logic signed [7:0] ss_imag,

  // posterior LLR reads
  output logic              post_rd_en,
  output logic [7:0]        post_rd_addr,
  input  logic              post_rd_valid,
  input  logic [63:0]       post_rd_data
);

  localparam int DEPTH = 4;

  logic [2:0]  bits_per_carrier;
  logic [3:0]  carriers_per_word;
  logic [3:0]  width_words;
  logic [7:0]  words_total;

  logic [7:0]  words_requested;
  logic [2:0]  in_flight;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [39:0] fifo_word [DEPTH];
  logic [39:0] compact_word;
  logic [2:0]  cursor;
  logic        head_done;
  logic        issue;
  logic        streaming;

  assign width_words = (cfg_zw > 4'd10) ? 4'd10 : cfg_zw;
  assign words_total = 8'd24 * {4'd0, width_words};

  always_comb begin
    case (cfg_modulation)
      2'd0: begin
        bits_per_carrier  = 3'd1;
        carriers_per_word = 4'd8;
      end
      2'd1: begin
        bits_per_carrier  = 3'd2;
        carriers_per_word = 4'd4;
      end
      default: begin
        bits_per_carrier  = 3'd4;
        carriers_per_word = 4'd2;
      end
    endcase
  end

  // ==========================================================================
  // Posterior word requests and buffer
  // ==========================================================================

  // A read is issued only when its word has a free entry, because the
  // decoder answers after a fixed latency and cannot be held off. Reads wait
  // for the first start after a reset: the decoder drops reads while its own
  // datapath reset is still on, and an unanswered read would hold its entry.
  assign issue     = streaming && words_requested < words_total
                     && ({1'b0, fifo_count} + {1'b0, in_flight}) < 4'(DEPTH);
  assign head_done = ss_take && {1'b0, cursor} == carriers_per_word - 4'd1;
  assign ss_count  = 6'({2'd0, fifo_count} * carriers_per_word) - {3'd0, cursor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming       <= 1'b0;
      words_requested <= 8'd0;
      post_rd_en      <= 1'b0;
      post_rd_addr    <= 8'd0;
    end else if (ss_start) begin
      streaming       <= 1'b1;
      words_requested <= 8'd0;
      post_rd_en      <= 1'b0;
    end else begin
      post_rd_en <= issue;
      if (issue) begin
        post_rd_addr    <= words_requested;
        words_requested <= words_requested + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      case ({issue && !ss_start, post_rd_valid})
        2'b10:   in_flight <= in_flight + 3'd1;
        2'b01:   in_flight <= in_flight - 3'd1;
        default: in_flight <= in_flight;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      cursor     <= 3'd0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_word[entry] <= 40'd0;
      end
    end else if (ss_start) begin
      fifo_count <= 3'd0;
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      cursor     <= 3'd0;
    end else begin
      if (post_rd_valid) begin
        fifo_word[fifo_tail] <= compact_word;
        fifo_tail            <= fifo_tail + 2'd1;
      end
      if (ss_take) begin
        cursor <= head_done ? 3'd0 : cursor + 3'd1;
      end
      if (head_done) begin
        fifo_head <= fifo_head + 2'd1;
      end
      case ({post_rd_valid, head_done})
        2'b10:   fifo_count <= fifo_count + 3'd1;
        2'b01:   fifo_count <= fifo_count - 3'd1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  // ==========================================================================
  // Soft values
  // ==========================================================================

  // Each LLR is kept as its sign and its magnitude limited to 12, where the
  // soft bit reaches its limit.
  logic [19:0] carrier_codes;
  logic [19:0] select_codes;
  logic [1:0]  select_modulation;
  logic        select_valid;

  logic [5:0]  tanh_magnitude [4];
  logic        tanh_negative  [4];

  logic [12:0] product_real;
  logic [12:0] product_imag;
  logic        negative_real;
  logic        negative_imag;

  always_comb begin
    for (int lane_index = 0; lane_index < 8; lane_index++) begin
      compact_word[5*lane_index +: 5] = llr_code(post_rd_data[8*lane_index +: 8]);
    end
  end

  assign carrier_codes = 20'(fifo_word[fifo_head] >> ({3'd0, cursor} * {3'd0, bits_per_carrier} * 6'd5));

  // stage 1: the taken carrier's LLRs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      select_codes      <= 20'd0;
      select_modulation <= 2'd0;
    end else begin
      select_valid      <= ss_take;
      select_modulation <= cfg_modulation;
      if (ss_take) begin
        select_codes <= carrier_codes;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tanh_magnitude[bit_index] = soft_bit(select_codes[5*bit_index +: 4]);
      tanh_negative[bit_index]  = select_codes[5*bit_index+4];
    end
  end

  // stage 2: axis products, |t0| (2 - t1) at 16-QAM and |t| at the others
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real  <= 13'd0;
      product_imag  <= 13'd0;
      negative_real <= 1'b0;
      negative_imag <= 1'b0;
    end else if (select_valid) begin
      case (select_modulation)
        2'd0: begin
          product_real  <= {1'b0, tanh_magnitude[0], 6'd0};
          product_imag  <= 13'd0;
          negative_real <= tanh_negative[0];
          negative_imag <= 1'b0;
        end
        2'd1: begin
          product_real  <= {1'b0, tanh_magnitude[0], 6'd0};
          product_imag  <= {1'b0, tanh_magnitude[1], 6'd0};
          negative_real <= tanh_negative[0];
          negative_imag <= tanh_negative[1];
        end
        default: begin
          product_real  <= tanh_magnitude[0] * inner_factor(tanh_magnitude[1], tanh_negative[1]);
          product_imag  <= tanh_magnitude[2] * inner_factor(tanh_magnitude[3], tanh_negative[3]);
          negative_real <= tanh_negative[0];
          negative_imag <= tanh_negative[2];
        end
      endcase
    end
  end

  // stage 3: constellation scale
  logic [1:0] scale_modulation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_modulation <= 2'd0;
    end else begin
      scale_modulation <= select_modulation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_real <= 8'sd0;
      ss_imag <= 8'sd0;
    end else begin
      ss_real <= apply_sign(scaled_axis(product_real, scale_modulation), negative_real);
      ss_imag <= apply_sign(scaled_axis(product_imag, scale_modulation), negative_imag);
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // sign and min(|L|, 12); a zero LLR counts as positive
  function automatic logic [4:0] llr_code(input logic [7:0] llr);
    logic [7:0] magnitude;
    magnitude = llr[7] ? 8'(-llr) : llr;
    return {llr[7], (magnitude > 8'd12) ? 4'd12 : magnitude[3:0]};
  endfunction

  // |tanh(L/2)| in units of 1/32, piecewise linear
  function automatic logic [5:0] soft_bit(input logic [3:0] magnitude);
    if (magnitude <= 4'd4) begin
      return 6'({2'd0, magnitude} * 6'd6);
    end
    if (magnitude < 4'd12) begin
      return 6'd20 + {2'd0, magnitude};
    end
    return 6'd32;
  endfunction

  // 2 - t1, in units of 1/32
  function automatic logic [6:0] inner_factor(input logic [5:0] magnitude, input logic negative);
    return negative ? 7'd64 + {1'b0, magnitude} : 7'd64 - {1'b0, magnitude};
  endfunction

  // 16-QAM 81 / 2^12, QPSK 181 / 2^13, BPSK 2^-5
  function automatic logic [6:0] scaled_axis(input logic [12:0] product, input logic [1:0] modulation);
    case (modulation)
      2'd0:    return 7'({8'd0, product} >> 5);
      2'd1:    return 7'(({8'd0, product} * 21'd181) >> 13);
      default: return 7'(({8'd0, product} * 21'd81) >> 12);
    endcase
  endfunction

  function automatic logic signed [7:0] apply_sign(input logic [6:0] magnitude, input logic negative);
    return negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

endmodule
