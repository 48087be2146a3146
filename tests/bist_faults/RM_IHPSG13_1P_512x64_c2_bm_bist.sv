// ----------------------------------------------------------------------------
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv : bench model of the 512x64 single-port SRAM
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [8:0]    A_ADDR,
  input  logic [63:0]   A_DIN,
  input  logic          A_DLY,
  output logic [63:0]   A_DOUT,
  input  logic [63:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [8:0]    A_BIST_ADDR,
  input  logic [63:0]   A_BIST_DIN,
  input  logic [63:0]   A_BIST_BM
);

  logic [63:0] unused_dout;

  // port B idle
  bist_fault_sram #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (9),
    .MACRO      ("RM_IHPSG13_1P_512x64_c2_bm_bist")
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DOUT      (A_DOUT),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (1'b0),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      ('0),
    .B_DIN       ('0),
    .B_BM        ('0),
    .B_DOUT      (unused_dout),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
