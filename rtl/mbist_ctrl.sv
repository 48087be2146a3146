// ----------------------------------------------------------------------------
// mbist_ctrl.sv : March C- controller for every macro port
// ----------------------------------------------------------------------------

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // start and its conditions
  input  logic        bist_start,
  input  logic        soft_reset,
  input  logic        dp_rst_n,
  input  logic        ctl_busy,

  // broadcast command
  output logic        bist_en,
  output logic        bist_port,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_clear,

  // fail flags in BIST_STATUS order, u_fb_a0 in bit 0
  input  logic [11:0] bist_fail,

  // results
  output logic        bist_hold,
  output logic [15:0] bist_status,
  output logic        bist_done,
  output logic        bist_refused
);

  // Cycles between a change of the enable and the nearest access, and from
  // the last read until every fail flag, the partition's included, is back.
  localparam int GUARD_CYCLES = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    RUN,
    DRAIN,
    DISABLE
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [3:0]  settle_count;
  logic        settled;
  logic        decoder_busy;
  logic [11:0] fail_seen;
  logic        accept;

  logic        port;
  logic        background;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        op;
  logic        descending;
  logic        single_op;
  logic        last_op;
  logic        last_address;
  logic [2:0]  next_element;
  logic        op_read;
  logic        op_value;

  logic        busy;
  logic        pass;
  logic        fail;
  logic [11:0] failing;

  // ==========================================================================
  // start conditions
  // ==========================================================================

  // the soft reset must have reached the partition through its registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (!soft_reset || dp_rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = settle_count == 4'(SETTLE_CYCLES);

  // boundary capture of the partition's outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_busy <= 1'b0;
      fail_seen    <= 12'd0;
    end else begin
      decoder_busy <= ctl_busy;
      fail_seen    <= bist_fail;
    end
  end

  assign accept = bist_start && state == IDLE && soft_reset && settled && !decoder_busy;

  // ==========================================================================
  // March C- element sequence
  // ==========================================================================

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending   = element == 3'd3 || element == 3'd4;
  assign single_op    = element == 3'd0 || element == 3'd5;
  assign last_op      = single_op || op;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign next_element = element + 3'd1;
  assign op_read      = element != 3'd0 && !op;

  always_comb begin
    case (element)
      3'd1,
      3'd3:    op_value = op;
      3'd2,
      3'd4:    op_value = !op;
      default: op_value = 1'b0;
    endcase
  end

  // ==========================================================================
  // control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= 5'd0;
      port         <= 1'b0;
      background   <= 1'b0;
      element      <= 3'd0;
      address      <= 9'd0;
      op           <= 1'b0;
      busy         <= 1'b0;
      pass         <= 1'b0;
      fail         <= 1'b0;
      failing      <= 12'd0;
      bist_en      <= 1'b0;
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= bist_start && !accept;

      case (state)
        IDLE: begin
          if (accept) begin
            busy       <= 1'b1;
            pass       <= 1'b0;
            fail       <= 1'b0;
            failing    <= 12'd0;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
            port       <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 9'd0;
            op         <= 1'b0;
            wait_count <= 5'(GUARD_CYCLES - 1);
            state      <= ENABLE;
          end
        end

        ENABLE: begin
          if (wait_count == 5'd0) begin
            state <= RUN;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        // one operation a cycle, port A then port B, two backgrounds each
        RUN: begin
          if (!last_op) begin
            op <= 1'b1;
          end else begin
            op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= next_element;
              address <= next_element == 3'd3 || next_element == 3'd4 ? 9'd511 : 9'd0;
            end else begin
              element <= 3'd0;
              address <= 9'd0;
              if (!background) begin
                background <= 1'b1;
              end else if (!port) begin
                background <= 1'b0;
                port       <= 1'b1;
              end else begin
                wait_count <= 5'(DRAIN_CYCLES - 1);
                state      <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          if (wait_count == 5'd0) begin
            failing    <= fail_seen;
            bist_en    <= 1'b0;
            wait_count <= 5'(GUARD_CYCLES - 1);
            state      <= DISABLE;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        DISABLE: begin
          if (wait_count == 5'd0) begin
            busy      <= 1'b0;
            pass      <= failing == 12'd0;
            fail      <= failing != 12'd0;
            bist_done <= 1'b1;
            state     <= IDLE;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_port    <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= 9'd0;
      bist_pattern <= 2'd0;
    end else begin
      bist_port    <= port;
      bist_men     <= state == RUN;
      bist_wen     <= state == RUN && !op_read;
      bist_ren     <= state == RUN && op_read;
      bist_addr    <= address;
      bist_pattern <= {background, op_value};
    end
  end

  // the datapath stays in reset until two cycles after the enable falls
  assign bist_hold   = busy;
  assign bist_status = {failing, 1'b0, fail, pass, busy};

endmodule
