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
``host_clk``. ``host_ready`` is synchronous to ``host_clk`` like the outputs.
The chip samples it three ``clk`` cycles after the edge that raises
``host_clk``, which is one ``clk`` cycle before the next rising edge of
``host_clk``, and takes that sample as the value of ``host_ready`` at that
edge. A byte is transferred on a rising edge of ``host_clk`` at which both
``host_valid`` and ``host_ready`` are high. The chip then presents the next
byte, or lowers ``host_valid``, on the ``clk`` edge that follows. While
``host_ready`` is low, ``host_valid`` and the byte stay as they are.

An earlier issue of this section said that a byte is transferred at every
edge with ``host_valid`` high. That contradicted the rule that the byte stays
while ``host_ready`` is low, and is corrected above.

The table below gives the timing at the pins, with ``T`` the ``clk`` period
(8.333 ns). Pad delays are not included.

========================================================  ================
Event                                                     Time
========================================================  ================
Rising edge of ``host_clk``                               0
Falling edge of ``host_clk``                              2 T
East outputs change                                       T
``host_ready`` sampled                                    3 T
Next rising edge of ``host_clk``                          4 T
========================================================  ================

``host_last`` is high on the last byte of a frame, that is the last byte of
the frame's last codeword. ``host_phase`` and ``host_error`` are constant over
a codeword. Every codeword gives ``(24 - rows) W`` bytes, where ``rows`` is
the number of block rows of the code rate (LDPC specification, section 3.1).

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

The table below gives the timing of a transfer in ``clk`` cycles. ``clk``
must run during every transfer.

====================================================  ===============================
Event                                                 Time
====================================================  ===============================
Read value taken from the register                    Within 5 cycles after the 8th
                                                      rising edge of ``spi_sclk``
Write applied to the register                         Within 5 cycles after the 32nd
                                                      rising edge of ``spi_sclk``
====================================================  ===============================

A read returns the register's value at the moment it is taken. ``spi_miso`` is 0 outside the
data bits of a read and while ``spi_cs_n`` is high. ``spi_miso`` has no high
impedance state, so the chip cannot share its MISO line with another slave.
Bits sent after the 32nd without ``spi_cs_n`` rising start a new transfer.
Only bits 7 to 0 of a written value reach a register, since no field lies
above bit 7.

3 Registers
===========

The registers are 16 bits wide. The table below lists them. Unlisted
addresses read 0 and ignore writes.

=======  ================  ======  ==========================================================
Addr     Name              Access  Fields
=======  ================  ======  ==========================================================
0x00     ``ID``            RO      0x4D52
0x01     ``CTRL``          RW      [0] ``soft_reset``, [1] ``irq_enable``
0x02     ``FRAME_CFG``     RW      [1:0] modulation (0 BPSK, 1 QPSK, 2 16-QAM), [3:2] rate
                                   (0 1/2, 1 2/3, 2 3/4, 3 5/6), [7:4] ``W`` (1 to 10)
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

Bits outside the listed fields read 0 and ignore writes. ``IRQ_MASK`` has
bits 6 to 0, one for each ``STATUS`` bit. ``BIST_CTRL`` reads 0. A write to a
read-only register is ignored.

``STATUS`` bits are set by the events listed in section 6 and cleared by
writing 1 to them. ``FRAMES`` counts frames whose last codeword has finished,
and ``FAILS`` counts codewords that finished their last pass without
converging. Both count from the chip reset only.

The units read the configuration registers while they work. They must be
changed only while ``CTRL.soft_reset`` is set. A frame that is in the chip
while its settings change is decoded with a mix of old and new settings and
will in general be reported as failed. A frame whose settings break the rule
of the specification's section 2.2 is decoded as such a frame. Settings
outside their ranges are taken as follows: 0 data symbols as 1 and 29 to 31
as 28, 0 codewords as 1 and 5 to 7 codewords as 4, and 0 passes as 1. Every
unit sees the value so taken, and the register reads back what was written.
Other values of ``W``, the iteration count and the modulation must not be
written.


4 Resets
========

4.1 Reset domains
-----------------

The chip has one reset pin, one reset register bit and one chip select. The
table below lists what each of them clears alone and what it leaves running.

=======================  =========================================  ==============================================
Reset                    Clears                                     Leaves as it is
=======================  =========================================  ==============================================
``rst_n`` low            Every flop of the chip                     The SRAM contents
``CTRL.soft_reset`` = 1  Sample FIFO (both sides), sample framing,  Registers, counters, ``STATUS``, SPI logic,
                         FFT, frame buffers' control, estimator,    memory BIST, ``host_clk`` divider, pin
                         demapper, soft symbols, frame queue and    registers of the west port, SRAM contents
                         locks, decoder datapath, byte FIFO, east
                         outputs
``spi_cs_n`` high        SPI bit count, shift register, command     Write and read requests in flight, the word
                         byte, ``spi_miso``                         they carry, every register
=======================  =========================================  ==============================================

The ``afe_clk`` side (sample capture and the write side of the sample FIFO)
has no reset of its own. Its pin registers are cleared by ``rst_n`` alone and
run through a soft reset. The write side of the sample FIFO follows the
datapath reset through a synchronizer on ``afe_clk`` (section 4.3).

4.2 Chip reset
--------------

``rst_n`` clears every flop asynchronously. ``host_clk``, the east outputs,
``spi_miso`` and ``irq`` are 0 while it is low, and so no port accepts a
transfer. The release is synchronized separately in each domain, as listed
in the table below (edges counted from the rise of ``rst_n``, plus one for a
metastable first stage).

==============================  =========================================================
Logic                           Leaves reset
==============================  =========================================================
SPI logic                       At once
``clk`` domain, registers       2nd rising edge of ``clk``
``host_clk`` divider            2nd rising edge of ``clk``, first ``host_clk`` rise on the 5th
Datapath (``dp_rst_n``)         5th rising edge of ``clk``
Decoder datapath                9th rising edge of ``clk``
West port pin registers         2nd rising edge of ``afe_clk`` after the ``clk`` domain
==============================  =========================================================

``rst_n`` must be low for at least 100 ns. Every flop is cleared
asynchronously and no clock needs to run while ``rst_n`` is low, so this
figure covers only the pad and the reset tree at the slow corner, with margin.
An SPI transfer may start as soon as ``rst_n`` is high, with its first rising
edge of ``spi_sclk`` at least 50 ns after it. The west port takes every sample
carried by a rising edge of ``afe_clk`` after the edge on which its pin
registers leave reset, that is from the 3rd edge after the ``clk`` domain
leaves reset (4th with a metastable first stage), and no sample carried by an
earlier edge. The datapath has then left reset for more than an ``afe_clk``
period. The first frame received is the first whose ``afe_frame`` is taken.

4.3 Soft reset
--------------

Writing 1 to ``CTRL.soft_reset`` pulls ``dp_rst_n`` low one cycle after the
write is applied, and the decoder partition follows two cycles later through
its boundary registers. Writing 0 releases ``dp_rst_n`` on the third ``clk``
edge after the write is applied, and the decoder four cycles after that. The
soft reset has the following effects.

- A frame being received or decoded is lost without a ``STATUS`` bit. The
  phase locks and the frame queue are cleared, and bytes in the byte FIFO are
  discarded.
- The east outputs are cleared on their own update edge, one ``clk`` cycle
  after the next rise of ``host_clk``. A byte already presented until then
  can still be taken by the host at that rise. ``host_clk`` keeps running
  without a short pulse.
- The west port takes no sample while the datapath is in reset, and the
  samples already in the chip are discarded with the frame in progress.
  Framing resumes at the first ``afe_frame`` taken after the release, as
  given below.
- Registers, counters and ``STATUS`` keep their values, and SPI transfers
  carry on.

The table below gives whether the west port takes a sample, by the rising
edge of ``afe_clk`` that carries it. ``T_f`` is the rising edge of ``clk``
that pulls ``dp_rst_n`` low and ``T_r`` the one that releases it, both at the
pins.

=======================================================  ======================================
Rising edge of ``afe_clk`` that carries the sample       Sample
=======================================================  ======================================
Before ``T_f``                                           Taken or not, its frame lost if still
                                                         in the chip
From ``T_f`` up to and including ``T_r``                 Never taken
Less than two ``clk`` periods after ``T_r``              Taken or not
Two ``clk`` periods (16.667 ns) or more after ``T_r``    Taken
=======================================================  ======================================

The release reaches ``afe_clk`` through a synchronizer, and the two periods
cover the ``clk`` insertion, the path to that synchronizer and its recovery
time. ``T_f`` comes at most 6 ``clk`` cycles after the 32nd rising edge of
``spi_sclk`` of the write of 1, and ``T_r`` at most 8 cycles after that of the
write of 0, and neither before its ``spi_sclk`` edge (section 2). A sample
carried by an edge from 6 cycles after the first of these ``spi_sclk`` edges up
to the second is therefore never taken, and a sample carried by an edge 10
cycles (83.3 ns) or more after the second is always taken.

A soft reset must last at least four ``clk`` cycles of ``dp_rst_n``. This
covers the east outputs' update edge, which comes every four cycles, and the
two boundary registers that ``ctl_soft_rst`` and the decoder's outputs cross,
so that no decoder byte or status reaches a receiver that has already left
reset. The register interface guarantees the figure, because clearing the bit
takes a second complete SPI transfer, at least 3.2 us. While memory BIST runs,
and for at least two cycles after its enable falls, ``dp_rst_n`` stays low
whatever ``CTRL.soft_reset`` says (section 5).

The west port alone needs one cycle of ``dp_rst_n``. The write side of the
sample FIFO is reset as ``dp_rst_n`` falls, however short the reset is, and
leaves reset only after the read side has, so no sample from before the reset
can be read after it.

4.4 Chip select
---------------

``spi_cs_n`` high clears the transfer in progress asynchronously. The write
and read requests that cross to ``clk`` and the word that they carry are
reset by ``rst_n`` alone, so a write whose 32nd bit was received is applied
exactly once even when ``spi_cs_n`` rises right after its last edge. A
transfer cut short has no effect. The 100 ns high time between transfers is
longer than the asynchronous clear, and the ``clk`` side needs nothing from
``spi_cs_n``.

4.5 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
register, memory or unit.

========================================================  ==========================================================
Requests                                                  Outcome
========================================================  ==========================================================
Write of 1 to a ``STATUS`` bit in the cycle of an event   The event wins and the bit stays 1
that sets it
Two events on one ``STATUS`` bit in one cycle             The bit is set once
SPI read of ``STATUS``, counters or ``BIST_STATUS``       The value at the moment the read is taken (section 2);
while hardware updates them                               a read has no side effect
Last codeword of a frame fails                            ``FRAMES`` and ``FAILS`` step together, and ``STATUS``
                                                          bits 0 and 6 are set together
Sample write and FFT access to ``u_fft_buf``              The sample write is served first, the FFT waits
Symbols of two phases waiting for the FFT                 The lower phase is transformed first
Two frames ready                                          Served in the order in which they became ready; two
                                                          frames cannot become ready in the same cycle, since
                                                          the FFT finishes one symbol at a time, and the lower
                                                          phase would go first
Frame starting on a locked phase                          Dropped whole, ``STATUS`` overrun bit of the phase set,
                                                          ``irq`` if enabled
LLR write or posterior read while the decoder is busy     Ignored by the decoder; the frame controller never
                                                          issues one
Decoder bytes while the host holds ``host_ready`` low     Held in the byte FIFO; the decoder pauses when 8 free
                                                          entries remain
BIST start during traffic, outside the soft reset or      Refused, ``STATUS`` bit 5 set, nothing else changes
while BIST runs
``CTRL.soft_reset`` cleared while BIST runs               The datapath stays in reset until BIST has ended
========================================================  ==========================================================

5 Memory BIST
=============

Writing 1 to ``BIST_CTRL[0]`` starts the memory BIST. The start is accepted
only while ``CTRL.soft_reset`` has held the datapath in reset for at least
eight cycles and the decoder reports no decode in progress, because no macro
may see a functional access in the cycle either side of a change of its BIST
enable. Otherwise it is refused with ``STATUS[5]``.

The test is March C- (10 N operations) over every macro port at once, first
with a solid and then with a checkerboard data background, first on port A
of every macro and then on port B of the two two-port macros, while most
single-port macros repeat their test. The 256-word
macro skips addresses 256 and above. ``STATUS[4]`` is set 20,506 ``clk``
cycles (171 us at 120 MHz) after the ``BIST_CTRL`` write is applied, and
``STATUS[5]`` two cycles after a refused one. While it runs,
``BIST_STATUS[0]`` is 1 and the datapath is held in reset. At the end
``BIST_STATUS`` holds the result, as listed below, until the next start. The
macros' contents are lost.

==========  =====================================================================
Bits        Field
==========  =====================================================================
[0]         Busy
[1]         Pass: every port passed
[2]         Fail: at least one port failed
[15:4]      Failing macros: ``u_fb_a0``, ``u_fb_a1``, ``u_fb_b0``, ``u_fb_b1``,
            ``u_fb_c0``, ``u_fb_c1``, ``u_fft_buf``, ``u_est_mem``, ``u_msg0``,
            ``u_msg1``, ``u_llr0``, ``u_llr1`` from bit 4
==========  =====================================================================

The datapath leaves reset no earlier than two cycles after the BIST enable
has fallen at every macro, and only if ``CTRL.soft_reset`` is 0 by then. With
``CTRL.soft_reset`` at 0, ``dp_rst_n`` is released (``T_r`` of section 4.3)
on the second ``clk`` edge after the edge that sets ``STATUS[4]``.

6 Interrupts
============

``irq`` is high while ``CTRL.irq_enable`` is 1 and a ``STATUS`` bit is set
whose ``IRQ_MASK`` bit is 1. It follows ``STATUS`` and ``IRQ_MASK`` one
``clk`` cycle later. The events that set ``STATUS`` are listed below.

=====  ======================================================================
Bit    Set when
=====  ======================================================================
0      The last codeword of a frame has finished and its bytes have left the
       decoder (the host may still have to take them from the byte FIFO)
1-3    A frame starting on phase 0, 1 or 2 was dropped because the phase was
       locked
4      Memory BIST has ended
5      A BIST start was refused
6      A codeword finished its last pass without converging
=====  ======================================================================
