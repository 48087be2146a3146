// ----------------------------------------------------------------------------
// spi_regs.sv : SPI mode 0 slave, register file and interrupt
// ----------------------------------------------------------------------------

module spi_regs (
  input  logic        clk,
  input  logic        rst_n,

  // SPI pins, spi_clk already through the test-mode clock mux
  input  logic        spi_clk,
  input  logic        spi_clk_falling,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,

  // configuration
  output logic [1:0]  cfg_modulation,
  output logic [1:0]  cfg_rate,
  output logic [3:0]  cfg_zw,
  output logic [4:0]  cfg_nsym,
  output logic [2:0]  cfg_ncw,
  output logic [3:0]  cfg_max_iter,
  output logic [1:0]  cfg_passes,
  output logic [3:0]  cfg_impulse_k,
  output logic        soft_reset,

  // status events, one-cycle pulses
  input  logic        frame_decoded,
  input  logic        codeword_failed,
  input  logic [2:0]  overrun,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [15:0] bist_status,
  output logic        bist_start,

  output logic        irq
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_FRAME_CFG   = 7'h02;
  localparam logic [6:0] ADDR_FRAME_LEN   = 7'h03;
  localparam logic [6:0] ADDR_DEC_CFG     = 7'h04;
  localparam logic [6:0] ADDR_IMPULSE     = 7'h05;
  localparam logic [6:0] ADDR_STATUS      = 7'h08;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h09;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h0A;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h0B;
  localparam logic [6:0] ADDR_FRAMES      = 7'h0C;
  localparam logic [6:0] ADDR_FAILS       = 7'h0D;

  localparam logic [15:0] CHIP_ID = 16'h4D52;

  // SPI clock domain
  logic        transfer_rst_n;
  logic [4:0]  bit_count;
  logic [6:0]  shift_in;
  logic [7:0]  command;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [7:0]  write_data;

  // clk domain
  logic        read_toggle_sync;
  logic        write_toggle_sync;
  logic        read_toggle_seen;
  logic        write_toggle_seen;
  logic        read_pending;
  logic        write_pending;
  logic [15:0] read_data;
  logic [15:0] read_value;
  logic        irq_enable;
  logic [6:0]  status;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;
  logic [6:0]  irq_mask;
  logic [15:0] frames;
  logic [15:0] fails;
  logic        write_ctrl;
  logic        write_frame_cfg;
  logic        write_frame_len;
  logic        write_dec_cfg;
  logic        write_impulse;
  logic        write_status;
  logic        write_irq_mask;
  logic        write_bist_ctrl;

  // ==========================================================================
  // SPI clock domain
  // ==========================================================================

  // spi_cs_n clears only the transfer state; test mode leaves it to rst_n
  assign transfer_rst_n = spi_rst_n & (~spi_cs_n | test_mode);

  // shift register and bit count
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= 5'd0;
      shift_in  <= 7'd0;
      command   <= 8'd0;
    end else begin
      bit_count <= bit_count + 5'd1;
      shift_in  <= {shift_in[5:0], spi_mosi};
      if (bit_count == 5'd7) begin
        command <= {shift_in[6:0], spi_mosi};
      end
    end
  end

  // The toggles and the words they carry survive spi_cs_n, so that the clk
  // side sees every complete transfer exactly once. No register has a field
  // above bit 7, so only the last byte of a write is carried.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      read_toggle  <= 1'b0;
      read_address <= 7'd0;
    end else if (bit_count == 5'd7 && !shift_in[6]) begin
      read_toggle  <= ~read_toggle;
      read_address <= {shift_in[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_toggle  <= 1'b0;
      write_address <= 7'd0;
      write_data    <= 8'd0;
    end else if (bit_count == 5'd31 && command[7]) begin
      write_toggle  <= ~write_toggle;
      write_address <= command[6:0];
      write_data    <= {shift_in, spi_mosi};
    end
  end

  // Read data is stable from a few clk cycles after the command byte, long
  // before the falling edge that presents its first bit.
  always_ff @(posedge spi_clk_falling or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      spi_miso <= 1'b0;
    end else if (bit_count[4] && !command[7]) begin
      spi_miso <= read_data[4'd15 - bit_count[3:0]];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  // request toggles
  cdc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({write_toggle, read_toggle}),
    .sync_out ({write_toggle_sync, read_toggle_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen  <= 1'b0;
      write_toggle_seen <= 1'b0;
      read_pending      <= 1'b0;
      write_pending     <= 1'b0;
    end else begin
      read_toggle_seen  <= read_toggle_sync;
      write_toggle_seen <= write_toggle_sync;
      read_pending      <= read_toggle_sync ^ read_toggle_seen;
      write_pending     <= write_toggle_sync ^ write_toggle_seen;
    end
  end

  // write decode
  assign write_ctrl      = write_pending && write_address == ADDR_CTRL;
  assign write_frame_cfg = write_pending && write_address == ADDR_FRAME_CFG;
  assign write_frame_len = write_pending && write_address == ADDR_FRAME_LEN;
  assign write_dec_cfg   = write_pending && write_address == ADDR_DEC_CFG;
  assign write_impulse   = write_pending && write_address == ADDR_IMPULSE;
  assign write_status    = write_pending && write_address == ADDR_STATUS;
  assign write_irq_mask  = write_pending && write_address == ADDR_IRQ_MASK;
  assign write_bist_ctrl = write_pending && write_address == ADDR_BIST_CTRL;

  // control and configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset     <= 1'b0;
      irq_enable     <= 1'b0;
      cfg_modulation <= 2'd2;
      cfg_rate       <= 2'd0;
      cfg_zw         <= 4'd10;
      cfg_nsym       <= 5'd28;
      cfg_ncw        <= 3'd4;
      cfg_max_iter   <= 4'd8;
      cfg_passes     <= 2'd3;
      cfg_impulse_k  <= 4'd8;
      irq_mask       <= 7'd0;
    end else begin
      if (write_ctrl) begin
        soft_reset <= write_data[0];
        irq_enable <= write_data[1];
      end
      if (write_frame_cfg) begin
        cfg_modulation <= write_data[1:0];
        cfg_rate       <= write_data[3:2];
        cfg_zw         <= write_data[7:4];
      end
      if (write_frame_len) begin
        cfg_nsym <= write_data[4:0];
        cfg_ncw  <= write_data[7:5];
      end
      if (write_dec_cfg) begin
        cfg_max_iter <= write_data[3:0];
        cfg_passes   <= write_data[5:4];
      end
      if (write_impulse) begin
        cfg_impulse_k <= write_data[3:0];
      end
      if (write_irq_mask) begin
        irq_mask <= write_data[6:0];
      end
    end
  end

  // status, a hardware set wins over a clearing write in the same cycle
  assign status_set   = {codeword_failed, bist_refused, bist_done, overrun, frame_decoded};
  assign status_clear = write_status ? write_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      fails  <= 16'd0;
    end else begin
      if (frame_decoded) begin
        frames <= frames + 16'd1;
      end
      if (codeword_failed) begin
        fails <= fails + 16'd1;
      end
    end
  end

  // BIST start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist_ctrl & write_data[0];
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & |(status & irq_mask);
    end
  end

  // read mux
  always_comb begin
    case (read_address)
      ADDR_ID:          read_value = CHIP_ID;
      ADDR_CTRL:        read_value = {14'd0, irq_enable, soft_reset};
      ADDR_FRAME_CFG:   read_value = {8'd0, cfg_zw, cfg_rate, cfg_modulation};
      ADDR_FRAME_LEN:   read_value = {8'd0, cfg_ncw, cfg_nsym};
      ADDR_DEC_CFG:     read_value = {10'd0, cfg_passes, cfg_max_iter};
      ADDR_IMPULSE:     read_value = {12'd0, cfg_impulse_k};
      ADDR_STATUS:      read_value = {9'd0, status};
      ADDR_IRQ_MASK:    read_value = {9'd0, irq_mask};
      ADDR_BIST_STATUS: read_value = bist_status;
      ADDR_FRAMES:      read_value = frames;
      ADDR_FAILS:       read_value = fails;
      default:          read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
    end else if (read_pending) begin
      read_data <= read_value;
    end
  end

endmodule
