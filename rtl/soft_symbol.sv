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
  output logic signed [9:0] ss_real,
  output logic signed [9:0] ss_imag,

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
  logic [63:0] fifo_word [DEPTH];
  logic [2:0]  cursor;
  logic        head_done;
  logic        issue;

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
  // decoder answers after a fixed latency and cannot be held off.
  assign issue     = words_requested < words_total && ({1'b0, fifo_count} + {1'b0, in_flight}) < 4'(DEPTH);
  assign head_done = ss_take && {1'b0, cursor} == carriers_per_word - 4'd1;
  assign ss_count  = 6'({2'd0, fifo_count} * carriers_per_word) - {3'd0, cursor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_requested <= 8'd0;
      post_rd_en      <= 1'b0;
      post_rd_addr    <= 8'd0;
    end else if (ss_start) begin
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
        fifo_word[entry] <= 64'd0;
      end
    end else if (ss_start) begin
      fifo_count <= 3'd0;
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      cursor     <= 3'd0;
    end else begin
      if (post_rd_valid) begin
        fifo_word[fifo_tail] <= post_rd_data;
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

  logic [31:0] carrier_llrs;
  logic [31:0] select_llrs;
  logic [1:0]  select_modulation;
  logic        select_valid;

  logic [7:0]  tanh_magnitude [4];
  logic        tanh_negative  [4];

  logic [16:0] product_real;
  logic [16:0] product_imag;
  logic        negative_real;
  logic        negative_imag;

  assign carrier_llrs = 32'(fifo_word[fifo_head] >> ({3'd0, cursor} * {3'd0, bits_per_carrier} * 6'd8));

  // stage 1: the taken carrier's LLRs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      select_llrs       <= 32'd0;
      select_modulation <= 2'd0;
    end else begin
      select_valid      <= ss_take;
      select_modulation <= cfg_modulation;
      if (ss_take) begin
        select_llrs <= carrier_llrs;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tanh_magnitude[bit_index] = soft_bit(select_llrs[8*bit_index +: 8]);
      tanh_negative[bit_index]  = select_llrs[8*bit_index+7] && tanh_magnitude[bit_index] != 8'd0;
    end
  end

  // stage 2: axis products, |t0| (2 - t1) at 16-QAM and |t| at the others
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real  <= 17'd0;
      product_imag  <= 17'd0;
      negative_real <= 1'b0;
      negative_imag <= 1'b0;
    end else if (select_valid) begin
      case (select_modulation)
        2'd0: begin
          product_real  <= {1'b0, tanh_magnitude[0], 8'd0};
          product_imag  <= 17'd0;
          negative_real <= tanh_negative[0];
          negative_imag <= 1'b0;
        end
        2'd1: begin
          product_real  <= {1'b0, tanh_magnitude[0], 8'd0};
          product_imag  <= {1'b0, tanh_magnitude[1], 8'd0};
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
      ss_real <= 10'sd0;
      ss_imag <= 10'sd0;
    end else begin
      ss_real <= apply_sign(scaled_axis(product_real, scale_modulation), negative_real);
      ss_imag <= apply_sign(scaled_axis(product_imag, scale_modulation), negative_imag);
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // |tanh(L/2)| in units of 1/128, piecewise linear
  function automatic logic [7:0] soft_bit(input logic [7:0] llr);
    logic [7:0] magnitude;
    magnitude = llr[7] ? 8'(-llr) : llr;
    if (magnitude <= 8'd4) begin
      return 8'(magnitude * 8'd24);
    end
    if (magnitude < 8'd12) begin
      return 8'd80 + {magnitude[5:0], 2'd0};
    end
    return 8'd128;
  endfunction

  // 2 - t1, in units of 1/128
  function automatic logic [8:0] inner_factor(input logic [7:0] magnitude, input logic negative);
    return negative ? 9'd256 + {1'b0, magnitude} : 9'd256 - {1'b0, magnitude};
  endfunction

  // 16-QAM 81/2^14, QPSK 181/2^15, BPSK 2^-7, all from a product in 2^-15 units
  function automatic logic [8:0] scaled_axis(input logic [16:0] product, input logic [1:0] modulation);
    case (modulation)
      2'd0:    return 9'({8'd0, product} >> 7);
      2'd1:    return 9'(({8'd0, product} * 25'd181) >> 15);
      default: return 9'(({8'd0, product} * 25'd81) >> 14);
    endcase
  endfunction

  function automatic logic signed [9:0] apply_sign(input logic [8:0] magnitude, input logic negative);
    return negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

endmodule
