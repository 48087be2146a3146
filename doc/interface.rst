.. ============================================================================
.. interface.rst : Madras-RX ports, registers and resets
.. ============================================================================

==============================
Madras-RX interface
==============================

Madras-RX sits between a three-channel analog front end on its west edge and a
host microcontroller on its east edge. The host configures it over SPI on the
north edge. This document gives what is seen at the ports and registers, fully
enough to verify the chip from them.

1 Ports
=======

1.1 Signal ports
----------------

The signal ports are listed in the table below. Every port passes through an
I/O pad of the ring.

==================  =====  =====  ======  =====================================================
Port                Dir    Bits   Side    Function
==================  =====  =====  ======  =====================================================
``afe_clk``         in     1      West    Front-end clock, 9.6 MHz
``afe_data``        in     12     West    Sample, two's complement, sampled on ``afe_clk`` rising
``afe_phase``       in     2      West    Phase of the sample: 0, 1, 2; 3 means no sample
``afe_frame``       in     1      West    First sample of a frame on the phase named
``clk``             in     1      North   Core clock, 120 MHz
``rst_n``           in     1      North   Chip reset, active low
``spi_sclk``        in     1      North   SPI clock, mode 0, 10 MHz at most
``spi_cs_n``        in     1      North   SPI chip select, active low
``spi_mosi``        in     1      North   SPI data in
``spi_miso``        out    1      North   SPI data out
``irq``             out    1      North   Interrupt, active high
``host_clk``        out    1      East    Forwarded clock, ``clk`` divided by 4
``host_data``       out    8      East    Decoded byte
``host_valid``      out    1      East    Byte valid
``host_last``       out    1      East    Last byte of a frame
``host_phase``      out    2      East    Phase of the byte's frame
``host_error``      out    1      East    The byte's codeword did not decode
``host_ready``      in     1      East    The host can take bytes
``scan_en``         in     1      South   Scan shift enable
``test_mode``       in     1      South   Test mode
``scan_in``         in     4      South   Scan chain inputs
``scan_out``        out    4      South   Scan chain outputs
==================  =====  =====  ======  =====================================================

1.2 Host output timing
----------------------

The east outputs change on the ``clk`` edge one cycle after the edge that
raises ``host_clk``, and the host samples them on the rising edge of
``host_clk``. ``host_ready`` is sampled three ``clk`` cycles after the edge
that raises ``host_clk``. A byte is transferred on a ``host_clk`` rising edge
at which ``host_valid`` is 1, and the chip presents the next byte only after a
rising edge of ``host_clk`` at which ``host_ready`` was seen high. While
``host_ready`` is low, ``host_valid`` and the byte stay as they are.

2 SPI
=====

An SPI transfer is 32 bits, most significant bit first, in mode 0 (data
sampled on the rising edge of ``spi_sclk``, changed on its falling edge). The
first byte is the command: bit 7 is 1 for a write and 0 for a read, and bits
6 to 0 are the register address. The second byte is ignored and gives the
chip time to fetch read data. The last 16 bits are the register's data: for a
write, the value written; for a read, the value read, driven on ``spi_miso``.
A write takes effect once, a few ``clk`` cycles after the last rising edge of
``spi_sclk``, whatever ``spi_cs_n`` does afterwards. A transfer that ends
before its 32nd bit has no effect. ``spi_cs_n`` must stay high for at least
100 ns between transfers.

3 Registers
===========

The registers are 16 bits wide. The table below lists them. Unlisted
addresses read 0 and ignore writes.

=======  ================  ======  ==========================================================
Addr     Name              Access  Fields
=======  ================  ======  ==========================================================
0x00     ``ID``            RO      0x4D52
0x01     ``CTRL``          RW      [0] ``soft_reset``, [1] ``irq_enable``
0x02     ``FRAME_CFG``     RW      [1:0] modulation (0 BPSK, 1 QPSK, 2 16-QAM), [3:2] rate,
                                   [7:4] ``W`` (1 to 10)
0x03     ``FRAME_LEN``     RW      [4:0] data symbols (1 to 28), [7:5] codewords (1 to 4)
0x04     ``DEC_CFG``       RW      [3:0] iterations per pass (1 to 8), [5:4] passes (1 to 3)
0x05     ``IMPULSE``       RW      [3:0] threshold multiple ``K`` (erase when ``|x| > K mean``),
                                   0 disables
0x08     ``STATUS``        W1C     [0] frame decoded, [3:1] overrun of phases 0 to 2,
                                   [4] BIST done, [5] BIST refused, [6] codeword failed
0x09     ``IRQ_MASK``      RW      Bit ``n`` lets ``STATUS`` bit ``n`` raise ``irq``
0x0A     ``BIST_CTRL``     W       [0] start
0x0B     ``BIST_STATUS``   RO      [0] busy, [1] pass, [2] fail, [15:4] failing macros
0x0C     ``FRAMES``        RO      Frames decoded, wraps at 65,535
0x0D     ``FAILS``         RO      Codewords failed, wraps at 65,535
=======  ================  ======  ==========================================================

The reset values are 0 but for ``FRAME_CFG`` (0x00A2: 16-QAM, rate 1/2,
``W`` = 10), ``FRAME_LEN`` (0x009C: 28 symbols, 4 codewords), ``DEC_CFG``
(0x0038: 8 iterations, 3 passes) and ``IMPULSE`` (0x0008).
