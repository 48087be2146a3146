// ----------------------------------------------------------------------------
// fft_butterfly.sv : pipelined radix-2 decimation-in-frequency butterfly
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

  // stage 1
  logic                 s1_valid;
  logic signed [16:0]   s1_sum_re;
  logic signed [16:0]   s1_sum_im;
  logic signed [16:0]   s1_diff_re;
  logic signed [16:0]   s1_diff_im;
  logic signed [15:0]   s1_twiddle_re;
  logic signed [15:0]   s1_twiddle_im;
  logic                 s1_scale;
  logic [TAG_WIDTH-1:0] s1_tag;

  // stage 2
  logic                 s2_valid;
  logic signed [16:0]   s2_sum_re;
  logic signed [16:0]   s2_sum_im;
  logic signed [32:0]   s2_product_rr;
  logic signed [32:0]   s2_product_ii;
  logic signed [32:0]   s2_product_ri;
  logic signed [32:0]   s2_product_ir;
  logic                 s2_scale;
  logic [TAG_WIDTH-1:0] s2_tag;

  // stage 3
  logic                 s3_valid;
  logic signed [16:0]   s3_sum_re;
  logic signed [16:0]   s3_sum_im;
  logic signed [30:0]   s3_rotated_re;
  logic signed [30:0]   s3_rotated_im;
  logic                 s3_scale;
  logic [TAG_WIDTH-1:0] s3_tag;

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
    .clk        (clk),
    .rst_n      (rst_n),
    .exponent   (in_exponent),
    .twiddle_re (s1_twiddle_re),
    .twiddle_im (s1_twiddle_im)
  );

  // sum and difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_sum_re  <= '0;
      s1_sum_im  <= '0;
      s1_diff_re <= '0;
      s1_diff_im <= '0;
      s1_scale   <= 1'b0;
      s1_tag     <= '0;
    end else begin
      s1_valid   <= in_valid;
      s1_sum_re  <= 17'(in_a_re) + 17'(in_b_re);
      s1_sum_im  <= 17'(in_a_im) + 17'(in_b_im);
      s1_diff_re <= 17'(in_a_re) - 17'(in_b_re);
      s1_diff_im <= 17'(in_a_im) - 17'(in_b_im);
      s1_scale   <= in_scale;
      s1_tag     <= in_tag;
    end
  end

  // twiddle products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_sum_re     <= '0;
      s2_sum_im     <= '0;
      s2_product_rr <= '0;
      s2_product_ii <= '0;
      s2_product_ri <= '0;
      s2_product_ir <= '0;
      s2_scale      <= 1'b0;
      s2_tag        <= '0;
    end else begin
      s2_valid      <= s1_valid;
      s2_sum_re     <= s1_sum_re;
      s2_sum_im     <= s1_sum_im;
      s2_product_rr <= s1_diff_re * s1_twiddle_re;
      s2_product_ii <= s1_diff_im * s1_twiddle_im;
      s2_product_ri <= s1_diff_re * s1_twiddle_im;
      s2_product_ir <= s1_diff_im * s1_twiddle_re;
      s2_scale      <= s1_scale;
      s2_tag        <= s1_tag;
    end
  end

  // complex product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_sum_re     <= '0;
      s3_sum_im     <= '0;
      s3_rotated_re <= '0;
      s3_rotated_im <= '0;
      s3_scale      <= 1'b0;
      s3_tag        <= '0;
    end else begin
      s3_valid      <= s2_valid;
      s3_sum_re     <= s2_sum_re;
      s3_sum_im     <= s2_sum_im;
      s3_rotated_re <= 31'(s2_product_rr - s2_product_ii);
      s3_rotated_im <= 31'(s2_product_ri + s2_product_ir);
      s3_scale      <= s2_scale;
      s3_tag        <= s2_tag;
    end
  end

  // rounding
  // Results are cut to 16 bits without saturation, because for 12-bit
  // inputs no stage exceeds 16,400 in magnitude.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_a_re  <= '0;
      out_a_im  <= '0;
      out_b_re  <= '0;
      out_b_im  <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= s3_valid;
      out_a_re  <= round_sum(s3_sum_re, s3_scale);
      out_a_im  <= round_sum(s3_sum_im, s3_scale);
      out_b_re  <= round_product(s3_rotated_re, s3_scale);
      out_b_im  <= round_product(s3_rotated_im, s3_scale);
      out_tag   <= s3_tag;
    end
  end

endmodule
