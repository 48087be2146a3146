// ----------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (clk_gated)
  );

endmodule
