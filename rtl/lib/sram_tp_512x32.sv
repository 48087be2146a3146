// ----------------------------------------------------------------------------
// sram_tp_512x32.sv : two-port 512x32 SRAM, port A reads, port B writes
// ----------------------------------------------------------------------------

module sram_tp_512x32 (
  input  logic          clk,
  input  logic          rst_n,

  // read port
  input  logic          rd_en,
  input  logic [8:0]    rd_addr,
  output logic [31:0]   rdata,

  // write port
  input  logic          wr_en,
  input  logic [8:0]    wr_addr,
  input  logic [31:0]   wdata,

  // BIST
  input  logic          bist_en,
  input  logic          bist_select,
  input  logic          bist_port,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          a_bist_en;
  logic          a_bist_men;
  logic          a_bist_wen;
  logic          a_bist_ren;
  logic [8:0]    a_bist_addr;
  logic [31:0]   a_bist_din;
  logic          a_bist_read_pending;
  logic          a_bist_fail;
  logic          b_bist_en;
  logic          b_bist_men;
  logic          b_bist_wen;
  logic          b_bist_ren;
  logic [8:0]    b_bist_addr;
  logic [31:0]   b_bist_din;
  logic          b_bist_read_pending;
  logic          b_bist_fail;
  logic [31:0]   a_dout;
  logic [31:0]   b_dout;
  logic [31:0]   b_rdata;
  logic          read_pending;

  // port A collar
  mbist_collar #(
    .WIDTH      (32),
    .ADDR_WIDTH (9)
  ) u_collar_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_select     (bist_select & ~bist_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .macro_bist_en   (a_bist_en),
    .macro_bist_men  (a_bist_men),
    .macro_bist_wen  (a_bist_wen),
    .macro_bist_ren  (a_bist_ren),
    .macro_bist_addr (a_bist_addr),
    .macro_bist_din  (a_bist_din),
    .read_data       (rdata),
    .read_pending    (a_bist_read_pending),
    .bist_fail       (a_bist_fail)
  );

  // port B collar
  mbist_collar #(
    .WIDTH      (32),
    .ADDR_WIDTH (9)
  ) u_collar_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_select     (bist_select & bist_port),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .macro_bist_en   (b_bist_en),
    .macro_bist_men  (b_bist_men),
    .macro_bist_wen  (b_bist_wen),
    .macro_bist_ren  (b_bist_ren),
    .macro_bist_addr (b_bist_addr),
    .macro_bist_din  (b_bist_din),
    .read_data       (b_rdata),
    .read_pending    (b_bist_read_pending),
    .bist_fail       (b_bist_fail)
  );

  // A_DLY and B_DLY tied high as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data captured in the cycle it appears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en & ~a_bist_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending || a_bist_read_pending) begin
      rdata <= a_dout;
    end
  end

  // port B is read only under BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else if (b_bist_read_pending) begin
      b_rdata <= b_dout;
    end
  end

  assign bist_fail = a_bist_fail | b_bist_fail;

endmodule
