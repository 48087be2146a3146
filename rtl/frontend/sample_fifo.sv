// ----------------------------------------------------------------------------
// sample_fifo.sv : Gray-pointer FIFO from afe_clk to clk
// ----------------------------------------------------------------------------

module sample_fifo (
  // write side
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic        wr_valid,
  input  logic [14:0] wr_word,

  // read side
  input  logic        clk,
  input  logic        dp_rst_n,
  output logic        rd_valid,
  output logic [14:0] rd_word
);

  logic [14:0] storage [16];
  logic [4:0]  wr_binary;
  logic [4:0]  wr_binary_next;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_gray_sync;
  logic [4:0]  rd_binary;
  logic [4:0]  rd_binary_next;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_sync;
  logic        full;
  logic        empty;
  logic [1:0]  spacing;
  logic        pop;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  assign full           = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_valid && !full) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= binary_to_gray(wr_binary_next);
    end
  end

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_valid && !full) begin
      storage[wr_binary[3:0]] <= wr_word;
    end
  end

  cdc_sync #(
    .WIDTH (5)
  ) u_rd_pointer_sync (
    .clk      (afe_clk),
    .rst_n    (afe_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  // The write side is reset as dp_rst_n falls and leaves reset on the second
  // afe_clk edge after it rises. Both pointers and both synchronizers are
  // therefore 0 when the read side leaves reset, whatever the reset's length,
  // and no sample written before the reset can be read after it.
  cdc_sync #(
    .WIDTH (5)
  ) u_wr_pointer_sync (
    .clk      (clk),
    .rst_n    (dp_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  // read side
  assign empty          = rd_gray == wr_gray_sync;
  assign pop            = !empty && spacing == 2'd0;
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= binary_to_gray(rd_binary_next);
    end
  end

  // one sample every four cycles at most
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      spacing <= 2'd0;
    end else if (pop) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rd_valid <= 1'b0;
      rd_word  <= '0;
    end else begin
      rd_valid <= pop;
      if (pop) begin
        rd_word <= storage[rd_binary[3:0]];
      end
    end
  end

endmodule
