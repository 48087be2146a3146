// ----------------------------------------------------------------------------
// clock_mux_inverted.sv : test-mode select of an inverted clock
// ----------------------------------------------------------------------------

module clock_mux_inverted (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic clk_func_inverted;

  sg13g2_inv_2 u_invert (
    .A (clk_func),
    .Y (clk_func_inverted)
  );

  // Registers on the falling functional edge become rising-edge registers on
  // clk in test mode, so no scan chain holds a falling-edge flop
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func_inverted),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
