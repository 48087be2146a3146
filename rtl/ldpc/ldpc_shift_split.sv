// ----------------------------------------------------------------------------
// ldpc_shift_split.sv : block shift split into lane and word offsets
// ----------------------------------------------------------------------------

module ldpc_shift_split #(
  parameter int PAYLOAD = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               clear,
  input  logic [3:0]         zw,

  input  logic               in_valid,
  input  logic [6:0]         in_shift,
  input  logic [PAYLOAD-1:0] in_payload,

  output logic               out_valid,
  output logic [2:0]         out_lane_shift,
  output logic [3:0]         out_word_shift,
  output logic [PAYLOAD-1:0] out_payload
);

  // The shift s80 is divided by W: the quotient modulo 8 is the lane offset
  // and the remainder the word offset, because s80 mod 8W = (q mod 8) W + r.

  logic               valid_1;
  logic [6:0]         remainder_1;
  logic [PAYLOAD-1:0] payload_1;
  logic               valid_2;
  logic [6:0]         remainder_2;
  logic [PAYLOAD-1:0] payload_2;
  logic               valid_3;
  logic [6:0]         remainder_3;
  logic [1:0]         quotient_3;
  logic [PAYLOAD-1:0] payload_3;

  logic [6:0]         remainder_6;
  logic [6:0]         remainder_5;
  logic [6:0]         remainder_4;
  logic [6:0]         remainder_3_next;
  logic               quotient_bit_2;
  logic [6:0]         remainder_2_next;
  logic               quotient_bit_1;
  logic [6:0]         remainder_1_next;
  logic               quotient_bit_0;
  logic [6:0]         remainder_0_next;

  // restoring division step whose quotient bit is dropped
  function automatic logic [6:0] reduce_step(input logic [6:0] remainder,
                                             input logic [3:0] divisor,
                                             input int         k);
    logic [10:0] shifted;
    logic [10:0] wide;
    shifted = {7'd0, divisor} << k;
    wide    = {4'd0, remainder};
    if (wide >= shifted) begin
      wide = wide - shifted;
    end
    return wide[6:0];
  endfunction

  // restoring division step against W shifted left by k
  function automatic logic [7:0] divide_step(input logic [6:0] remainder,
                                             input logic [3:0] divisor,
                                             input int         k);
    logic [10:0] shifted;
    logic [10:0] wide;
    shifted = {7'd0, divisor} << k;
    wide    = {4'd0, remainder};
    if (wide >= shifted) begin
      wide = wide - shifted;
      return {1'b1, wide[6:0]};
    end
    return {1'b0, remainder};
  endfunction

  // steps 6 and 5
  assign remainder_6 = reduce_step(in_shift, zw, 6);
  assign remainder_5 = reduce_step(remainder_6, zw, 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      remainder_1 <= '0;
      payload_1   <= '0;
    end else if (clear) begin
      valid_1     <= 1'b0;
    end else if (advance) begin
      valid_1     <= in_valid;
      remainder_1 <= remainder_5;
      payload_1   <= in_payload;
    end
  end

  // steps 4 and 3
  assign remainder_4      = reduce_step(remainder_1, zw, 4);
  assign remainder_3_next = reduce_step(remainder_4, zw, 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2     <= 1'b0;
      remainder_2 <= '0;
      payload_2   <= '0;
    end else if (clear) begin
      valid_2     <= 1'b0;
    end else if (advance) begin
      valid_2     <= valid_1;
      remainder_2 <= remainder_3_next;
      payload_2   <= payload_1;
    end
  end

  // steps 2 and 1
  assign {quotient_bit_2, remainder_2_next} = divide_step(remainder_2, zw, 2);
  assign {quotient_bit_1, remainder_1_next} = divide_step(remainder_2_next, zw, 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3     <= 1'b0;
      remainder_3 <= '0;
      quotient_3  <= '0;
      payload_3   <= '0;
    end else if (clear) begin
      valid_3     <= 1'b0;
    end else if (advance) begin
      valid_3     <= valid_2;
      remainder_3 <= remainder_1_next;
      quotient_3  <= {quotient_bit_2, quotient_bit_1};
      payload_3   <= payload_2;
    end
  end

  // step 0
  assign {quotient_bit_0, remainder_0_next} = divide_step(remainder_3, zw, 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_lane_shift <= '0;
      out_word_shift <= '0;
      out_payload    <= '0;
    end else if (clear) begin
      out_valid      <= 1'b0;
    end else if (advance) begin
      out_valid      <= valid_3;
      out_lane_shift <= {quotient_3, quotient_bit_0};
      out_word_shift <= remainder_0_next[3:0];
      out_payload    <= payload_3;
    end
  end

endmodule
