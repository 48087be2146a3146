// ----------------------------------------------------------------------------
// mbist_collar.sv : BIST port drive and local compare of one macro port
// ----------------------------------------------------------------------------

module mbist_collar #(
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // broadcast BIST command
  input  logic                  bist_en,
  input  logic                  bist_select,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_clear,

  // macro BIST pins
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [WIDTH-1:0]      macro_bist_din,

  // registered read data of this port
  input  logic [WIDTH-1:0]      read_data,
  output logic                  read_pending,
  output logic                  bist_fail
);

  logic              in_range;
  logic              read_issue;
  logic              read_check;
  logic [1:0]        pattern_issue;
  logic [1:0]        pattern_pending;
  logic [1:0]        pattern_check;
  logic [WIDTH-1:0]  expected;

  function automatic logic [WIDTH-1:0] background(input logic [1:0] pattern);
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      case (pattern)
        2'd0:    word[bit_index] = 1'b0;
        2'd1:    word[bit_index] = 1'b1;
        2'd2:    word[bit_index] = (bit_index % 2) == 0;
        default: word[bit_index] = (bit_index % 2) == 1;
      endcase
    end
    return word;
  endfunction

  // addresses beyond a shallow macro are skipped
  if (ADDR_WIDTH < 9) begin : g_shallow
    assign in_range = bist_addr[8:ADDR_WIDTH] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // command register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en   <= 1'b0;
      macro_bist_men  <= 1'b0;
      macro_bist_wen  <= 1'b0;
      macro_bist_ren  <= 1'b0;
      macro_bist_addr <= '0;
      pattern_issue   <= 2'd0;
    end else begin
      macro_bist_en   <= bist_en;
      macro_bist_men  <= bist_en & bist_select & bist_men & in_range;
      macro_bist_wen  <= bist_wen;
      macro_bist_ren  <= bist_ren;
      macro_bist_addr <= bist_addr[ADDR_WIDTH-1:0];
      pattern_issue   <= bist_pattern;
    end
  end

  assign macro_bist_din = background(pattern_issue);
  assign read_issue     = macro_bist_en & macro_bist_men & macro_bist_ren & ~macro_bist_wen;

  // compare two cycles after the read is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_check      <= 1'b0;
      pattern_pending <= 2'd0;
      pattern_check   <= 2'd0;
    end else begin
      read_pending    <= read_issue;
      read_check      <= read_pending;
      pattern_pending <= pattern_issue;
      pattern_check   <= pattern_pending;
    end
  end

  assign expected = background(pattern_check);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (read_check && read_data != expected) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
