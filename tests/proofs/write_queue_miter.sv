// ----------------------------------------------------------------------------
// write_queue_miter.sv : FFT write queue against its copy without an address reset
// ----------------------------------------------------------------------------

module write_queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic [6:0]  push_addr,
  input logic [63:0] push_data,
  input logic        pop
);

  logic        valid_a;
  logic        valid_b;
  logic [6:0]  addr_a;
  logic [6:0]  addr_b;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic        started;

  fft_write_queue u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_addr  (push_addr),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (valid_a),
    .head_addr  (addr_a),
    .head_data  (data_a)
  );

  fft_write_queue_changed u_changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_addr  (push_addr),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (valid_b),
    .head_addr  (addr_b),
    .head_data  (data_b)
  );

  // Both start in reset, and the engine pops only a valid head (its pop is
  // buf_grant && head_valid)
  initial assume (!rst_n);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!pop || valid_a);
    if (started && rst_n) begin
      assert (valid_a == valid_b);
      assert (data_a == data_b);
      assert (!valid_a || addr_a == addr_b);
    end
  end

endmodule
