// ----------------------------------------------------------------------------
// afe_capture.sv : west sample pins registered on afe_clk
// ----------------------------------------------------------------------------

module afe_capture (
  input  logic        afe_clk,
  input  logic        afe_rst_n,

  // west pins
  input  logic [11:0] afe_data,
  input  logic [1:0]  afe_phase,
  input  logic        afe_frame,

  // to the sample FIFO
  output logic        sample_valid,
  output logic [14:0] sample_word
);

  logic [11:0] data_reg;
  logic [1:0]  phase_reg;
  logic        frame_reg;
  logic [11:0] data_held;
  logic [1:0]  phase_held;
  logic        frame_held;

  // pin registers
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      data_reg  <= '0;
      phase_reg <= 2'd3;
      frame_reg <= 1'b0;
    end else begin
      data_reg  <= afe_data;
      phase_reg <= afe_phase;
      frame_reg <= afe_frame;
    end
  end

  // The FIFO's write side learns of the datapath reset through a two-flop
  // synchronizer. This stage delays every sample by the same cycle, so that
  // a sample is written only if the synchronizer saw the datapath out of
  // reset on the edge that captured it.
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      data_held  <= '0;
      phase_held <= 2'd3;
      frame_held <= 1'b0;
    end else begin
      data_held  <= data_reg;
      phase_held <= phase_reg;
      frame_held <= frame_reg;
    end
  end

  // phase 3 carries no sample
  assign sample_valid = phase_held != 2'd3;
  assign sample_word  = {frame_held, phase_held, data_held};

endmodule
