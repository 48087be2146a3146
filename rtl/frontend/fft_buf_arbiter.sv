// ----------------------------------------------------------------------------
// fft_buf_arbiter.sv : FFT buffer port, sample writes before the FFT
// ----------------------------------------------------------------------------

module fft_buf_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // collection writes, always taken
  input  logic        col_wr_en,
  input  logic [8:0]  col_wr_addr,
  input  logic [63:0] col_wr_data,

  // FFT engine
  input  logic        fft_req,
  input  logic        fft_write,
  input  logic [8:0]  fft_addr,
  input  logic [63:0] fft_wdata,
  output logic        fft_grant,

  // memory port, registered at the macro
  output logic        buf_men,
  output logic        buf_wen,
  output logic        buf_ren,
  output logic [8:0]  buf_addr,
  output logic [63:0] buf_wdata
);

  assign fft_grant = fft_req && !col_wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men   <= 1'b0;
      buf_wen   <= 1'b0;
      buf_ren   <= 1'b0;
      buf_addr  <= '0;
      buf_wdata <= '0;
    end else begin
      buf_men   <= col_wr_en || fft_req;
      buf_wen   <= col_wr_en || (fft_req && fft_write);
      buf_ren   <= fft_grant && !fft_write;
      buf_addr  <= col_wr_en ? col_wr_addr : fft_addr;
      buf_wdata <= col_wr_en ? col_wr_data : fft_wdata;
    end
  end

endmodule
