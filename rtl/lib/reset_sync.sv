// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // assertion is asynchronous, release follows two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan controls every reset from the pad
  sg13g2_mux2_2 u_bypass (
    .A0 (sync_stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
