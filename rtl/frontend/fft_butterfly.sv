// ----------------------------------------------------------------------------
// fft_butterfly.sv : radix-2 decimation-in-frequency butterfly, two cycles each
// ----------------------------------------------------------------------------

module fft_butterfly #(
  parameter int TAG_WIDTH = 15
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic signed [15:0]    in_a_re,
  input  logic signed [15:0]    in_a_im,
  input  logic signed [15:0]    in_b_re,
  input  logic signed [15:0]    in_b_im,
  input  logic [6:0]            in_exponent,
  input  logic                  in_scale,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  output logic                  out_valid,
  output logic signed [15:0]    out_a_re,
  output logic signed [15:0]    out_a_im,
  output logic signed [15:0]    out_b_re,
  output logic signed [15:0]    out_b_im,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  // halved sum and tag beside the products
  logic signed [15:0]   held_a_re;
  logic signed [15:0]   held_a_im;
  logic                 held_scale;
  logic [TAG_WIDTH-1:0] held_tag;
  logic                 ready_scale;

  // sum and difference, held for both slices
  logic                 s1_valid;
  logic                 s1_high;
  logic signed [16:0]   s1_sum_re;
  logic signed [16:0]   s1_sum_im;
  logic signed [16:0]   s1_diff_re;
  logic signed [16:0]   s1_diff_im;
  logic                 s1_scale;
  logic [TAG_WIDTH-1:0] s1_tag;

  // twiddle byte, low in the first cycle and high in the second
  logic signed [8:0]    s1_slice_re;
  logic signed [8:0]    s1_slice_im;

  // partial products of one slice
  logic                 s2_high;
  logic signed [25:0]   s2_product_rr;
  logic signed [25:0]   s2_product_ii;
  logic signed [25:0]   s2_product_ri;
  logic signed [25:0]   s2_product_ir;

  // complex sums of one slice
  logic                 s3_high;
  logic signed [26:0]   s3_slice_re;
  logic signed [26:0]   s3_slice_im;
  logic signed [26:0]   s4_low_re;
  logic signed [26:0]   s4_low_im;

  // rotated difference
  logic                 s5_valid;
  logic signed [30:0]   s5_rotated_re;
  logic signed [30:0]   s5_rotated_im;

  // sum halved with ties to even on the scaled stages
  function automatic logic signed [15:0] round_sum(input logic signed [16:0] value,
                                                   input logic               scale);
    logic round_up;
    round_up = value[0] & value[1];
    return scale ? value[16:1] + {15'd0, round_up} : value[15:0];
  endfunction

  // product shifted by 14 or 15 bits with ties to even
  function automatic logic signed [15:0] round_product(input logic signed [30:0] value,
                                                       input logic               scale);
    logic [15:0] quotient;
    logic        guard;
    logic        sticky;
    logic        round_up;
    quotient = scale ? value[30:15] : value[29:14];
    guard    = scale ? value[14] : value[13];
    sticky   = scale ? |value[13:0] : |value[12:0];
    round_up = guard & (sticky | quotient[0]);
    return quotient + {15'd0, round_up};
  endfunction

  fft_twiddle u_twiddle (
    .clk      (clk),
    .rst_n    (rst_n),
    .exponent (in_exponent),
    .high     (!in_valid),
    .slice_re (s1_slice_re),
    .slice_im (s1_slice_im)
  );

  // sum and difference
  // The operands stay in place in the cycle after in_valid, so this stage
  // takes them twice and holds them for both twiddle bytes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_high    <= 1'b0;
      s1_sum_re  <= '0;
      s1_sum_im  <= '0;
      s1_diff_re <= '0;
      s1_diff_im <= '0;
      s1_scale   <= 1'b0;
      s1_tag     <= '0;
    end else begin
      s1_valid   <= in_valid;
      s1_high    <= s1_valid;
      s1_sum_re  <= 17'(in_a_re) + 17'(in_b_re);
      s1_sum_im  <= 17'(in_a_im) + 17'(in_b_im);
      s1_diff_re <= 17'(in_a_re) - 17'(in_b_re);
      s1_diff_im <= 17'(in_a_im) - 17'(in_b_im);
      s1_scale   <= in_scale;
      s1_tag     <= in_tag;
    end
  end

  // Each product is formed from the low byte of the twiddle in the first
  // cycle and from its high byte in the second, so that the four products of
  // a butterfly share four 17x9 multipliers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_high       <= 1'b0;
      s2_product_rr <= '0;
      s2_product_ii <= '0;
      s2_product_ri <= '0;
      s2_product_ir <= '0;
    end else begin
      s2_high       <= s1_high;
      s2_product_rr <= s1_diff_re * s1_slice_re;
      s2_product_ii <= s1_diff_im * s1_slice_im;
      s2_product_ri <= s1_diff_re * s1_slice_im;
      s2_product_ir <= s1_diff_im * s1_slice_re;
    end
  end

  // complex sums of a slice, the low slice held one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_high     <= 1'b0;
      s3_slice_re <= '0;
      s3_slice_im <= '0;
      s4_low_re   <= '0;
      s4_low_im   <= '0;
    end else begin
      s3_high     <= s2_high;
      s3_slice_re <= 27'(s2_product_rr) - 27'(s2_product_ii);
      s3_slice_im <= 27'(s2_product_ri) + 27'(s2_product_ir);
      s4_low_re   <= s3_slice_re;
      s4_low_im   <= s3_slice_im;
    end
  end

  // slices joined, modulo 2^31 as the 16-bit results need
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid      <= 1'b0;
      s5_rotated_re <= '0;
      s5_rotated_im <= '0;
    end else begin
      s5_valid      <= s3_high;
      s5_rotated_re <= {23'(s3_slice_re), 8'd0} + 31'(s4_low_re);
      s5_rotated_im <= {23'(s3_slice_im), 8'd0} + 31'(s4_low_im);
    end
  end

  // Halved sum and tag move on once every butterfly. The last move holds them
  // for the two cycles in which the rounding and the output read them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_a_re   <= '0;
      held_a_im   <= '0;
      held_scale  <= 1'b0;
      held_tag    <= '0;
      out_a_re    <= '0;
      out_a_im    <= '0;
      ready_scale <= 1'b0;
      out_tag     <= '0;
    end else begin
      if (s1_high) begin
        held_a_re  <= round_sum(s1_sum_re, s1_scale);
        held_a_im  <= round_sum(s1_sum_im, s1_scale);
        held_scale <= s1_scale;
        held_tag   <= s1_tag;
      end
      if (s3_high) begin
        out_a_re    <= held_a_re;
        out_a_im    <= held_a_im;
        ready_scale <= held_scale;
        out_tag     <= held_tag;
      end
    end
  end

  // rounding
  // Results are cut to 16 bits without saturation, because for 12-bit
  // inputs no stage exceeds 16,400 in magnitude.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_b_re  <= '0;
      out_b_im  <= '0;
    end else begin
      out_valid <= s5_valid;
      out_b_re  <= round_product(s5_rotated_re, ready_scale);
      out_b_im  <= round_product(s5_rotated_im, ready_scale);
    end
  end

endmodule
