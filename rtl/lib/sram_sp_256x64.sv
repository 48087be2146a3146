// ----------------------------------------------------------------------------
// sram_sp_256x64.sv : single-port 256x64 SRAM with registered read data
// ----------------------------------------------------------------------------

module sram_sp_256x64 (
  input  logic          clk,
  input  logic          rst_n,

  // functional port
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,

  // BIST
  input  logic          bist_en,
  input  logic          bist_select,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          macro_bist_en;
  logic          macro_bist_men;
  logic          macro_bist_wen;
  logic          macro_bist_ren;
  logic [7:0]    macro_bist_addr;
  logic [63:0]   macro_bist_din;
  logic [63:0]   macro_dout;
  logic          read_pending;
  logic          bist_read_pending;

  mbist_collar #(
    .WIDTH      (64),
    .ADDR_WIDTH (8)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_select     (bist_select),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din),
    .read_data       (rdata),
    .read_pending    (bist_read_pending),
    .bist_fail       (bist_fail)
  );

  // A_DLY tied high as the datasheet asks; whole-word writes only
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data captured in the cycle it appears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= men & ren & ~wen & ~macro_bist_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending || bist_read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
