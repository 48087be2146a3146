// ----------------------------------------------------------------------------
// ldpc_hazard.sv : pending LLR writes and group start check
// ----------------------------------------------------------------------------

module ldpc_hazard (
  input  logic       clk,
  input  logic       rst_n,

  // decode settings
  input  logic       init,
  input  logic [1:0] rate,
  input  logic [3:0] zw,

  // group start and edge reads
  input  logic       group_start,
  input  logic       read_valid,
  input  logic [4:0] read_column,
  input  logic [3:0] read_slot,

  // posterior writes
  input  logic       write_valid,
  input  logic [4:0] write_column,
  input  logic [3:0] write_slot,

  // next group
  output logic       start_ok,
  output logic [4:0] degree
);

  localparam int COLUMNS = 24;
  localparam int SLOTS   = 10;

  logic [SLOTS-1:0] pending [COLUMNS];

  // next layer, filled by the layer walk
  logic             walk_issue;
  logic [8:0]       walk_address;
  logic [8:0]       rate_base;
  logic [4:0]       rom_column;
  logic [6:0]       rom_shift;
  logic             rom_last_in_row;
  logic             rom_last_row;
  logic             walk_valid;
  logic [2:0]       walk_lane_shift;
  logic [3:0]       walk_word_shift;
  logic [5:0]       walk_payload;
  logic [4:0]       walk_column;
  logic             walk_last;
  logic             layer_valid;
  logic [COLUMNS-1:0] layer_member;
  logic [3:0]       layer_slot [COLUMNS];
  logic [4:0]       layer_degree;

  // group waiting to start
  logic             next_valid;
  logic [COLUMNS-1:0] next_member;
  logic [3:0]       next_slot [COLUMNS];
  logic [3:0]       next_group;
  logic             next_group_last;
  logic             load_next;
  logic [COLUMNS-1:0] conflict;

  ldpc_base_rom u_rom (
    .rate        (rate),
    .addr        (walk_address),
    .rate_base   (rate_base),
    .column      (rom_column),
    .shift       (rom_shift),
    .last_in_row (rom_last_in_row),
    .last_row    (rom_last_row)
  );

  assign next_group_last = next_group == zw - 4'd1;
  assign load_next       = layer_valid && (!next_valid || (group_start && next_group_last));

  // layer walk through the ROM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_issue   <= 1'b0;
      walk_address <= '0;
    end else if (init) begin
      walk_issue   <= 1'b1;
      walk_address <= rate_base;
    end else begin
      if (walk_issue) begin
        walk_address <= rom_last_in_row && rom_last_row ? rate_base : walk_address + 9'd1;
      end
      if (walk_issue && rom_last_in_row) begin
        walk_issue <= 1'b0;
      end else if (load_next) begin
        walk_issue <= 1'b1;
      end
    end
  end

  ldpc_shift_split #(
    .PAYLOAD (6)
  ) u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (1'b1),
    .clear          (init),
    .zw             (zw),
    .in_valid       (walk_issue),
    .in_shift       (rom_shift),
    .in_payload     ({rom_column, rom_last_in_row}),
    .out_valid      (walk_valid),
    .out_lane_shift (walk_lane_shift),
    .out_word_shift (walk_word_shift),
    .out_payload    (walk_payload)
  );

  assign {walk_column, walk_last} = walk_payload;

  // Only the word offset matters for the check; the lane offset is unused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_valid  <= 1'b0;
      layer_member <= '0;
      layer_degree <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        layer_slot[column] <= '0;
      end
    end else if (init || load_next) begin
      layer_valid  <= 1'b0;
      layer_member <= '0;
      layer_degree <= '0;
    end else if (walk_valid) begin
      layer_valid                <= walk_last;
      layer_member[walk_column]  <= 1'b1;
      layer_slot[walk_column]    <= walk_word_shift;
      layer_degree               <= layer_degree + 5'd1;
    end
  end

  // group waiting to start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_member <= '0;
      next_group  <= '0;
      degree      <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        next_slot[column] <= '0;
      end
    end else if (init) begin
      next_valid  <= 1'b0;
    end else if (load_next) begin
      next_valid  <= 1'b1;
      next_member <= layer_member;
      next_group  <= '0;
      degree      <= layer_degree;
      for (int column = 0; column < COLUMNS; column++) begin
        next_slot[column] <= layer_slot[column];
      end
    end else if (group_start) begin
      next_group <= next_group + 4'd1;
      for (int column = 0; column < COLUMNS; column++) begin
        next_slot[column] <= next_slot[column] == zw - 4'd1 ? 4'd0 : next_slot[column] + 4'd1;
      end
    end
  end

  // reads set and writes clear the pending flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        pending[column] <= '0;
      end
    end else if (init) begin
      for (int column = 0; column < COLUMNS; column++) begin
        pending[column] <= '0;
      end
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (read_valid && read_column == column[4:0] && read_slot == slot[3:0]) begin
            pending[column][slot] <= 1'b1;
          end else if (write_valid && write_column == column[4:0] && write_slot == slot[3:0]) begin
            pending[column][slot] <= 1'b0;
          end
        end
      end
    end
  end

  // A write in this cycle already lets a read of its word go in the next one.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      conflict[column] = next_member[column]
                         && pending[column][next_slot[column]]
                         && !(write_valid && write_column == column[4:0]
                              && write_slot == next_slot[column]);
    end
  end

  assign start_ok = next_valid && conflict == '0 && (!next_group_last || layer_valid);

endmodule
