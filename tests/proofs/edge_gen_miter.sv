// ----------------------------------------------------------------------------
// edge_gen_miter.sv : edge generator against its copy with a free payload
// ----------------------------------------------------------------------------

module edge_gen_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       init,
  input logic [1:0] rate,
  input logic [3:0] zw,
  input logic [1:0] message_words,
  input logic       take
);

  logic       valid_a;
  logic       valid_b;
  logic [7:0] word_a;
  logic [7:0] word_b;
  logic [4:0] column_a;
  logic [4:0] column_b;
  logic [3:0] slot_a;
  logic [3:0] slot_b;
  logic [2:0] rotation_a;
  logic [2:0] rotation_b;
  logic [4:0] edge_a;
  logic [4:0] edge_b;
  logic [4:0] flags_a;
  logic [4:0] flags_b;
  logic [8:0] message_base_a;
  logic [8:0] message_base_b;
  logic       started = 1'b0;

  ldpc_edge_gen u_reference (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init                (init),
    .rate                (rate),
    .zw                  (zw),
    .message_words       (message_words),
    .take                (take),
    .out_valid           (valid_a),
    .out_word            (word_a),
    .out_column          (column_a),
    .out_slot            (slot_a),
    .out_rotation        (rotation_a),
    .out_edge            (edge_a),
    .out_first           (flags_a[4]),
    .out_last            (flags_a[3]),
    .out_group_last      (flags_a[2]),
    .out_iteration_first (flags_a[1]),
    .out_iteration_last  (flags_a[0]),
    .out_message_base    (message_base_a)
  );

  ldpc_edge_gen_changed u_changed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init                (init),
    .rate                (rate),
    .zw                  (zw),
    .message_words       (message_words),
    .take                (take),
    .out_valid           (valid_b),
    .out_word            (word_b),
    .out_column          (column_b),
    .out_slot            (slot_b),
    .out_rotation        (rotation_b),
    .out_edge            (edge_b),
    .out_first           (flags_b[4]),
    .out_last            (flags_b[3]),
    .out_group_last      (flags_b[2]),
    .out_iteration_first (flags_b[1]),
    .out_iteration_last  (flags_b[0]),
    .out_message_base    (message_base_b)
  );

  // Both start in reset. The decoder takes an edge only while it is valid
  // (issue needs gen_valid), and holds W at 1 to 10.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!take || valid_a);
    assume (zw >= 4'd1 && zw <= 4'd10);
    if (started && rst_n) begin
      assert (valid_a == valid_b);
      if (valid_a) begin
        assert (word_a == word_b);
        assert (column_a == column_b);
        assert (slot_a == slot_b);
        assert (rotation_a == rotation_b);
        assert (edge_a == edge_b);
        assert (flags_a == flags_b);
        assert (message_base_a == message_base_b);
      end
    end
  end

endmodule
