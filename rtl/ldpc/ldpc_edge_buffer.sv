// ----------------------------------------------------------------------------
// ldpc_edge_buffer.sv : Q values of the edges awaiting their update
// ----------------------------------------------------------------------------

module ldpc_edge_buffer #(
  parameter int WIDTH = 84,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             fetch,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;

  function automatic logic [POINTER-1:0] increment(input logic [POINTER-1:0] pointer);
    return pointer == POINTER'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= increment(write_pointer);
      end
      if (fetch) begin
        read_pointer <= increment(read_pointer);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // The head is read one cycle ahead, so the update stage starts from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (fetch) begin
      head_data <= entry[read_pointer];
    end
  end

endmodule
