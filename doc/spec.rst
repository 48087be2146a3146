.. ============================================================================
.. spec.rst : Madras-RX specification
.. ============================================================================

==========================
Madras-RX specification
==========================

Madras-RX is a three-phase narrowband powerline OFDM receiver. It takes the
samples of a three-channel analog front end on the west edge of an 80-lead
package, demodulates the frames of each mains phase, decodes them with an
iterative LDPC decoder and hands the decoded bytes to a host microcontroller on
the east edge. It is built in IHP SG13G2 with the kit's standard cells, SRAM
macros and I/O cells, and runs on one 120 MHz core clock.

The ports and registers are specified in the interface specification
(``interface.rst``). This document gives the function, the arithmetic that the
reference model (``model/``) reproduces, the memories, the floorplan and the
clocking.

1 Levels, clocks and modes
==========================

1.1 Levels
----------

The chip has two levels, listed in the table below.

=============  ==========================================================  =========
Level          Contents                                                    Macros
=============  ==========================================================  =========
``madras_rx``  Pad ring, front end, FFT, estimator, demapper, control,     8
               SPI, memory BIST controller
``ldpc_dec``   Layered normalized min-sum decoder (hardened partition)     4
=============  ==========================================================  =========

``ldpc_dec`` is instantiated once as ``u_ldpc`` without parameter overrides.
Its ports other than ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` are registered on both sides of the boundary.

1.2 Clocks
----------

The clocks are listed in the table below.

=============  ====================  =============  ==========================================
Clock          Source                Period (ns)    Sinks
=============  ====================  =============  ==========================================
``clk``        North pad             8.333          Core logic of both levels, all SRAMs
``afe_clk``    West pad              104.167        ``afe_capture``, FIFO write side
``spi_sclk``   North pad             100 (min)      SPI shift logic
``host_clk``   Divider on ``clk``    33.333         Forwarded on the east pad only
=============  ====================  =============  ==========================================

``afe_clk`` and ``spi_sclk`` are asynchronous to ``clk``. In the ``shift``
mode ``clk`` runs at 25 MHz (40 ns). The ``mbist`` mode runs ``clk`` at
120 MHz.

1.3 Modes
---------

``scan_en`` and ``test_mode`` are 0 in ``func`` and ``mbist``. In ``shift``
``test_mode`` is 1, and the clock muxes put every flop on ``clk`` and bypass
the reset synchronizers. ``mbist`` differs from ``func`` only in that the BIST
enable selects the macros' BIST ports.

2 Data flow
===========

2.1 Frame format
----------------

Each phase carries frames at 1.2 MS/s. A symbol is 286 samples: a 30-sample
cyclic prefix followed by 256 samples. Data occupy 72 carriers, FFT bins 33 to
104. Carrier ``c`` (0 to 71) is bin ``33 + c``. A frame is two preamble
symbols followed by ``NSYM`` data symbols (1 to 28). ``afe_frame`` is asserted
with the first sample of the first preamble symbol of a frame on the phase that
``afe_phase`` names.

The preamble carries the same BPSK symbol twice. Carrier ``c`` holds
``P[c] = 1 - 2 b[c]``, where ``b`` is the output of the 9-bit LFSR
``x^9 + x^5 + 1`` seeded with all ones, one bit per carrier, taken from the
register's last stage before each shift.

Registers set the modulation (BPSK, QPSK or 16-QAM, ``m`` = 1, 2 or 4 bits a
carrier), the code rate, the lifting size ``Z = 8 W`` (``W`` = 1 to 10) and the
number ``NCW`` of codewords (1 to 4) of a frame. These settings apply to every
phase.

2.2 Words, lanes and the interleaver
------------------------------------

A codeword has ``N = 24 Z`` bits. Its bits are held in ``24 W`` words of 8
lanes. Word ``a = j W + i`` (block column ``j``, 0 to 23, index ``i``, 0 to
``W - 1``) holds in lane ``l`` the bit of matrix column ``j Z + l W + i``.
Every stream in the chip moves whole words in increasing word order, so the
codeword's bit ``8 a + l`` in stream order is matrix column ``j Z + l W + i``.
This permutation is the interleaver's first part.

Codeword ``k`` of a frame of ``NCW`` codewords uses the data symbols ``s``
with ``s mod NCW = k``, in increasing order. Its stream is filled pair by
pair: for each carrier pair ``p`` (carriers ``2p`` and ``2p+1``, ``p`` = 0 to
35), the codeword's symbols in order, and for each of them first the ``m``
bits of carrier ``2p`` and then those of carrier ``2p+1``. A frame word (two
carriers of one symbol) thus carries ``2m`` consecutive stream bits. At 16-QAM
one frame word gives one LLR word, at QPSK two frame words do, and at BPSK
four.

A codeword needs ``72 m ceil((NSYM - k) / NCW) >= 24 Z`` carrier bits. Stream
bits beyond ``24 Z`` carry the transmitter's padding and are ignored. The
register interface refuses nothing: a frame whose settings break this rule is
decoded with its missing LLRs at zero, and a codeword that does not converge
is reported as failed.

2.3 Constellations
------------------

BPSK maps bit ``b`` to ``1 - 2b`` on I. QPSK maps the first bit to I and the
second to Q. 16-QAM maps the first two bits to I and the last two to Q. On
each axis a bit pair ``(b0, b1)`` maps to ``(1 - 2 b0) (2 - (1 - 2 b1))``,
that is +1, +3, -1 and -3 for 00, 01, 10 and 11. The transmitter scales
QPSK by ``1/sqrt(2)`` and 16-QAM by ``1/sqrt(10)``.

LLRs are ``log(P(0) / P(1))``: positive means bit 0. A hard decision of a
negative LLR is 1 and of a positive one 0. An LLR of zero is undecided.

.. include:: units/ldpc.rst

.. include:: units/dataflow.rst

.. include:: units/frontend.rst

.. include:: units/estimator.rst

.. include:: units/control.rst

.. include:: units/memories.rst

.. include:: units/model.rst

.. include:: units/physical.rst

11 RTL freeze
=============

The RTL is frozen. The files that ``designs/ldpc_dec.json`` and
``designs/madras_rx.json`` list are those of the design that the sign-off
runs judge, and a later change to the function is made as an ECO on the
routed databases, with its RTL change as a patch in ``eco/`` that the build
applies to a copy. The outlines are frozen with the RTL. They are given in
the table below and derived in section 10.2, with the utilization that the
floorplan check measures at the first placement.

=============  =======================  =========================  ==============
Level          Die or outline (um)      Core (um)                  Utilization  
=============  =======================  =========================  ==============
``madras_rx``  3,200 by 3,200           2,479.68 by 2,475.90       52.5% (flat)
``ldpc_dec``   1,100 by 2,040           1,092.00 by 2,029.86       55.6%
=============  =======================  =========================  ==============

The die area is 10,240,000 um2 (10.24 mm2).

One change to the function was made in the RTL after the freeze rather than
as an ECO, ahead of the first clean sign-off of both levels, because the
whole layout was built again from the RTL for that run anyway and the
outlines did not change. The RTL of ``chan_est`` was changed so that the
refinement also lowers the noise variance toward the residual power (section
6.6). With
the preamble's variance kept, a carrier whose preamble held an interferer kept
its small LLRs after the interferer was cancelled. The change adds no cycle,
and the frame latency of the chip testbench's workload run stays 103,638
cycles.

Release 1.1 changes the RTL of ``chan_est`` and ``demapper`` (the
interference estimate, section 6.6), as the plan's section on release 1.1
requires. The change is made in the RTL and not as an ECO, because the whole
layout is built again from the RTL on the die, pad ring, macro placement and
power grid of release 1.0, so the outlines in the table above do not change.
The utilization given there is that of release 1.0. The floorplan check on
the new RTL with the spare cells measured 54.1% at the first placement in
run 013, over the check's 52% +- 2. With the top synthesized with more
effort and for area it measures 53.99% (runs 014 and 015), within the band
by 858.6 um2: cells of both levels 1,569,037 um2 and macros 1,745,402 um2
against 54% of the core's 6,139,440 um2. Run 014's record gave 985 um2, an
arithmetic slip that later documents repeated.

Release 1.2 changes the RTL of the decoder's ROM (section 3.10) and of
``soft_symbol`` (section 6.5), both in the RTL for the same reason as release
1.1. The partition is synthesized and laid out again on its released outline,
pins and floorplan, and the top on its die. With the new partition the
floorplan check measures 53.9% at the first placement (cells of both levels
1,563,888 um2), within the band by 6,008 um2.

Release 1.3 changes the RTL of ``cp_remove``, ``frame_ctrl``, ``demapper``
and ``chan_est``, which take the settings into range through the functions
of the new package ``frame_range_pkg`` (interface specification, section
3), and of ``ldpc_dec`` (the check sweep, section 3.4), in the RTL for the
same reason. Both levels are laid out again on the same outlines and
floorplans. The floorplan check measures 53.9% at the first placement
(cells of both levels 1,563,385 um2, run 021), within the band by 6,511
um2.

.. include:: units/schedule.rst
