// ----------------------------------------------------------------------------
// shift_split_miter.sv : shift split against its copy with a free payload
// ----------------------------------------------------------------------------

module shift_split_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       clear,
  input logic [3:0] zw,
  input logic       in_valid,
  input logic [6:0] in_shift,
  input logic [7:0] in_payload
);

  logic       valid_a;
  logic       valid_b;
  logic [2:0] lane_a;
  logic [2:0] lane_b;
  logic [3:0] word_a;
  logic [3:0] word_b;
  logic [7:0] payload_a;
  logic [7:0] payload_b;
  logic       started = 1'b0;

  ldpc_shift_split #(
    .PAYLOAD (8)
  ) u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .clear          (clear),
    .zw             (zw),
    .in_valid       (in_valid),
    .in_shift       (in_shift),
    .in_payload     (in_payload),
    .out_valid      (valid_a),
    .out_lane_shift (lane_a),
    .out_word_shift (word_a),
    .out_payload    (payload_a)
  );

  ldpc_shift_split_changed #(
    .PAYLOAD (8)
  ) u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .clear          (clear),
    .zw             (zw),
    .in_valid       (in_valid),
    .in_shift       (in_shift),
    .in_payload     (in_payload),
    .out_valid      (valid_b),
    .out_lane_shift (lane_b),
    .out_word_shift (word_b),
    .out_payload    (payload_b)
  );

  // Both start in reset; every other input is free
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n) begin
      assert (valid_a == valid_b);
      assert (lane_a == lane_b);
      assert (word_a == word_b);
      assert (!valid_a || payload_a == payload_b);
    end
  end

endmodule
