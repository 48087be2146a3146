// ----------------------------------------------------------------------------
// ldpc_rotate.sv : eight-lane rotation of an LLR word
// ----------------------------------------------------------------------------

module ldpc_rotate #(
  parameter bit DOWN = 1'b1
) (
  input  logic [63:0] word_in,
  input  logic [2:0]  rotation,
  output logic [63:0] word_out
);

  // Down: lane l takes lane l + rotation. Up: lane l + rotation takes lane l.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] source;
      if (DOWN) begin
        source = 3'(lane) + rotation;
      end else begin
        source = 3'(lane) - rotation;
      end
      word_out[8*lane +: 8] = word_in[8*source +: 8];
    end
  end

endmodule
