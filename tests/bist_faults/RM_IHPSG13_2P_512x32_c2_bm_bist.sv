// ----------------------------------------------------------------------------
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : bench model of the 512x32 two-port SRAM
// ----------------------------------------------------------------------------

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [8:0]    A_ADDR,
  input  logic [31:0]   A_DIN,
  input  logic          A_DLY,
  output logic [31:0]   A_DOUT,
  input  logic [31:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [8:0]    A_BIST_ADDR,
  input  logic [31:0]   A_BIST_DIN,
  input  logic [31:0]   A_BIST_BM,

  input  logic          B_CLK,
  input  logic          B_MEN,
  input  logic          B_WEN,
  input  logic          B_REN,
  input  logic [8:0]    B_ADDR,
  input  logic [31:0]   B_DIN,
  input  logic          B_DLY,
  output logic [31:0]   B_DOUT,
  input  logic [31:0]   B_BM,
  input  logic          B_BIST_CLK,
  input  logic          B_BIST_EN,
  input  logic          B_BIST_MEN,
  input  logic          B_BIST_WEN,
  input  logic          B_BIST_REN,
  input  logic [8:0]    B_BIST_ADDR,
  input  logic [31:0]   B_BIST_DIN,
  input  logic [31:0]   B_BIST_BM
);

  bist_fault_sram #(
    .DATA_WIDTH (32),
    .ADDR_WIDTH (9),
    .MACRO      ("RM_IHPSG13_2P_512x32_c2_bm_bist")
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
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_DOUT      (B_DOUT),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

endmodule
