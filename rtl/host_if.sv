// ----------------------------------------------------------------------------
// host_if.sv : byte FIFO, host_clk divider and east pins
// ----------------------------------------------------------------------------

module host_if #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_rst_n,

  // decoder byte stream
  input  logic       dec_valid,
  input  logic [7:0] dec_data,
  input  logic       dec_last,
  input  logic       dec_error,
  input  logic [1:0] dec_phase,
  output logic       dec_ready,
  input  logic       frame_last_codeword,

  // east pins
  output logic       host_clk,
  output logic [7:0] host_data,
  output logic       host_valid,
  output logic       host_last,
  output logic [1:0] host_phase,
  output logic       host_error,
  input  logic       host_ready
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 12;

  // The decoder may send 8 more bytes after dec_ready falls. dec_ready is
  // computed a cycle ahead, in which one more byte can arrive, so it falls
  // once 7 entries are taken and at least 8 are still free.
  localparam int READY_LIMIT = DEPTH - 10;

  logic [1:0]             divider;
  logic                   update_edge;
  logic                   ready_edge;
  logic                   ready_seen;

  logic                   input_valid;
  logic [ENTRY_WIDTH-1:0] input_entry;
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic                   push;
  logic                   pop;
  logic                   dp_reset_seen;
  logic [ENTRY_WIDTH-1:0] head;

  // ==========================================================================
  // host_clk divider, left out of the soft reset
  // ==========================================================================

  // host_clk rises on the edge that sets divider to 0. The divider leaves
  // reset at 1, so that the first high phase has its full two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider  <= 2'd1;
      host_clk <= 1'b0;
    end else begin
      divider  <= divider + 2'd1;
      host_clk <= divider == 2'd3 || divider == 2'd0;
    end
  end

  // outputs change one cycle after host_clk rises, ready is sampled two later
  assign update_edge = divider == 2'd0;
  assign ready_edge  = divider == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (ready_edge) begin
      ready_seen <= host_ready;
    end
  end

  // ==========================================================================
  // byte FIFO
  // ==========================================================================

  // boundary capture, last marks the frame's last byte
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      input_valid <= 1'b0;
      input_entry <= '0;
    end else begin
      input_valid <= dec_valid;
      input_entry <= {dec_phase, dec_error, dec_last & frame_last_codeword, dec_data};
    end
  end

  assign head = entries[read_index];
  assign push = input_valid;
  assign pop  = update_edge && !dp_reset_seen && count != '0 && (!host_valid || ready_seen);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (push) begin
      entries[write_index] <= input_entry;
    end
  end

  // credit to the decoder
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= count + COUNT_WIDTH'(input_valid) <= COUNT_WIDTH'(READY_LIMIT);
    end
  end

  // ==========================================================================
  // east outputs
  // ==========================================================================

  // the soft reset clears the outputs only at their own update edge
  assign dp_reset_seen = ~dp_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_data  <= 8'd0;
      host_last  <= 1'b0;
      host_error <= 1'b0;
      host_phase <= 2'd0;
    end else if (update_edge) begin
      if (dp_reset_seen) begin
        host_valid <= 1'b0;
        host_data  <= 8'd0;
        host_last  <= 1'b0;
        host_error <= 1'b0;
        host_phase <= 2'd0;
      end else if (pop) begin
        host_valid <= 1'b1;
        host_data  <= head[7:0];
        host_last  <= head[8];
        host_error <= head[9];
        host_phase <= head[11:10];
      end else if (ready_seen) begin
        host_valid <= 1'b0;
      end
    end
  end

endmodule
