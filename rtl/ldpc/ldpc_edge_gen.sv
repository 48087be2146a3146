// ----------------------------------------------------------------------------
// ldpc_edge_gen.sv : edge sequence and LLR word addresses
// ----------------------------------------------------------------------------

module ldpc_edge_gen (
  input  logic       clk,
  input  logic       rst_n,

  // decode settings
  input  logic       init,
  input  logic [1:0] rate,
  input  logic [3:0] zw,
  input  logic [1:0] message_words,

  // edge stream
  input  logic       take,
  output logic       out_valid,
  output logic [7:0] out_word,
  output logic [4:0] out_column,
  output logic [3:0] out_slot,
  output logic [2:0] out_rotation,
  output logic [4:0] out_edge,
  output logic       out_first,
  output logic       out_last,
  output logic       out_group_last,
  output logic       out_iteration_first,
  output logic       out_iteration_last,
  output logic [8:0] out_message_base
);

  localparam int PAYLOAD = 8 + 5 + 4 + 5 + 5 + 9;

  logic               advance;
  logic               running;
  logic [8:0]         rom_address;
  logic [8:0]         layer_address;
  logic [3:0]         group;
  logic [4:0]         edge_index;
  logic [8:0]         message_base;
  logic [8:0]         rate_base;
  logic [4:0]         rom_column;
  logic [6:0]         rom_shift;
  logic               rom_last_in_row;
  logic               rom_last_row;
  logic               group_last;

  logic               valid_1;
  logic [4:0]         column_1;
  logic [6:0]         shift_1;
  logic [3:0]         group_1;
  logic [4:0]         edge_1;
  logic [4:0]         flags_1;
  logic [8:0]         message_base_1;
  logic [7:0]         column_base_1;

  logic               split_valid;
  logic [2:0]         split_lane_shift;
  logic [3:0]         split_word_shift;
  logic [PAYLOAD-1:0] split_payload;
  logic [7:0]         split_column_base;
  logic [4:0]         split_column;
  logic [3:0]         split_group;
  logic [4:0]         split_edge;
  logic [4:0]         split_flags;
  logic [8:0]         split_message_base;
  logic [4:0]         slot_sum;
  logic               slot_wrap;
  logic [4:0]         slot_next;

  logic               valid_4;
  logic [7:0]         column_base_4;
  logic [4:0]         column_4;
  logic [3:0]         slot_4;
  logic [2:0]         rotation_4;
  logic [4:0]         edge_4;
  logic [4:0]         flags_4;
  logic [8:0]         message_base_4;

  assign advance = take | ~out_valid;

  ldpc_base_rom u_rom (
    .rate        (rate),
    .addr        (rom_address),
    .rate_base   (rate_base),
    .column      (rom_column),
    .shift       (rom_shift),
    .last_in_row (rom_last_in_row),
    .last_row    (rom_last_row)
  );

  assign group_last = group == zw - 4'd1;

  // layer, group and edge sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      rom_address   <= '0;
      layer_address <= '0;
      group         <= '0;
      edge_index    <= '0;
      message_base  <= '0;
    end else if (init) begin
      running       <= 1'b1;
      rom_address   <= rate_base;
      layer_address <= rate_base;
      group         <= '0;
      edge_index    <= '0;
      message_base  <= '0;
    end else if (advance && running) begin
      if (!rom_last_in_row) begin
        rom_address <= rom_address + 9'd1;
        edge_index  <= edge_index + 5'd1;
      end else begin
        edge_index   <= '0;
        message_base <= message_base + {7'd0, message_words};
        if (!group_last) begin
          rom_address <= layer_address;
          group       <= group + 4'd1;
        end else if (!rom_last_row) begin
          rom_address   <= rom_address + 9'd1;
          layer_address <= rom_address + 9'd1;
          group         <= '0;
        end else begin
          rom_address   <= rate_base;
          layer_address <= rate_base;
          group         <= '0;
          message_base  <= '0;
        end
      end
    end
  end

  // ROM entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1        <= 1'b0;
      column_1       <= '0;
      shift_1        <= '0;
      group_1        <= '0;
      edge_1         <= '0;
      flags_1        <= '0;
      message_base_1 <= '0;
    end else if (init) begin
      valid_1        <= 1'b0;
    end else if (advance) begin
      valid_1        <= running;
      column_1       <= rom_column;
      shift_1        <= rom_shift;
      group_1        <= group;
      edge_1         <= edge_index;
      flags_1        <= {edge_index == 5'd0,
                         rom_last_in_row,
                         group_last,
                         layer_address == rate_base && group == 4'd0 && edge_index == 5'd0,
                         rom_last_row && group_last && rom_last_in_row};
      message_base_1 <= message_base;
    end
  end

  assign column_base_1 = 8'(column_1 * zw);

  ldpc_shift_split #(
    .PAYLOAD (PAYLOAD)
  ) u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .clear          (init),
    .zw             (zw),
    .in_valid       (valid_1),
    .in_shift       (shift_1),
    .in_payload     ({column_base_1, column_1, group_1, edge_1, flags_1, message_base_1}),
    .out_valid      (split_valid),
    .out_lane_shift (split_lane_shift),
    .out_word_shift (split_word_shift),
    .out_payload    (split_payload)
  );

  assign {split_column_base, split_column, split_group, split_edge, split_flags,
          split_message_base} = split_payload;

  // word slot of the group in the block column
  assign slot_sum  = {1'b0, split_group} + {1'b0, split_word_shift};
  assign slot_wrap = slot_sum >= {1'b0, zw};
  assign slot_next = slot_wrap ? slot_sum - {1'b0, zw} : slot_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4        <= 1'b0;
      column_base_4  <= '0;
      column_4       <= '0;
      slot_4         <= '0;
      rotation_4     <= '0;
      edge_4         <= '0;
      flags_4        <= '0;
      message_base_4 <= '0;
    end else if (init) begin
      valid_4        <= 1'b0;
    end else if (advance) begin
      valid_4        <= split_valid;
      column_base_4  <= split_column_base;
      column_4       <= split_column;
      slot_4         <= slot_next[3:0];
      rotation_4     <= split_lane_shift + {2'd0, slot_wrap};
      edge_4         <= split_edge;
      flags_4        <= split_flags;
      message_base_4 <= split_message_base;
    end
  end

  // word address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid           <= 1'b0;
      out_word            <= '0;
      out_column          <= '0;
      out_slot            <= '0;
      out_rotation        <= '0;
      out_edge            <= '0;
      out_first           <= 1'b0;
      out_last            <= 1'b0;
      out_group_last      <= 1'b0;
      out_iteration_first <= 1'b0;
      out_iteration_last  <= 1'b0;
      out_message_base    <= '0;
    end else if (init) begin
      out_valid           <= 1'b0;
    end else if (advance) begin
      out_valid           <= valid_4;
      out_word            <= column_base_4 + {4'd0, slot_4};
      out_column          <= column_4;
      out_slot            <= slot_4;
      out_rotation        <= rotation_4;
      out_edge            <= edge_4;
      {out_first, out_last, out_group_last, out_iteration_first,
       out_iteration_last} <= flags_4;
      out_message_base    <= message_base_4;
    end
  end

endmodule
