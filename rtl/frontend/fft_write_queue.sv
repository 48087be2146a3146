// ----------------------------------------------------------------------------
// fft_write_queue.sv : butterfly results waiting for the buffer port
// ----------------------------------------------------------------------------

module fft_write_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [6:0]  push_addr,
  input  logic [63:0] push_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [6:0]  head_addr,
  output logic [63:0] head_data
);

  localparam int DEPTH = 4;

  logic [6:0]  entry_addr [DEPTH];
  logic [63:0] entry_data [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  occupancy;

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_addr[i] <= '0;
        entry_data[i] <= '0;
      end
    end else if (push) begin
      entry_addr[write_index] <= push_addr;
      entry_data[write_index] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      occupancy   <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      occupancy <= occupancy + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = occupancy != '0;
  assign head_addr  = entry_addr[read_index];
  assign head_data  = entry_data[read_index];

endmodule
