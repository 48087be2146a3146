.. ============================================================================
.. dataflow.rst : signals between the top-level units
.. ============================================================================

4 Signals between units
=======================

The units of the top level exchange the signals listed in this section. Every
signal is driven by a flop of its source unit, except where a table says
otherwise. All of them are in the ``clk`` domain.

4.1 Configuration
-----------------

``spi_regs`` drives the configuration fields of the registers (see the
interface specification, section 3) to every unit, as listed below, as they
were written. ``cfg_nsym``, ``cfg_ncw`` and ``cfg_passes`` may lie outside
their ranges. Each unit that uses them takes them into range through the
functions of ``frame_range_pkg`` (``nsym_in_range``, ``ncw_in_range`` and
``passes_in_range``), which hold the rule of that section once, so that every
unit sees the same value.

====================  =====  ==========================================
Signal                Bits   Register field
====================  =====  ==========================================
``cfg_modulation``    2      ``FRAME_CFG[1:0]``
``cfg_rate``          2      ``FRAME_CFG[3:2]``
``cfg_zw``            4      ``FRAME_CFG[7:4]``
``cfg_nsym``          5      ``FRAME_LEN[4:0]``
``cfg_ncw``           3      ``FRAME_LEN[7:5]``
``cfg_max_iter``      4      ``DEC_CFG[3:0]``
``cfg_passes``        2      ``DEC_CFG[5:4]``
``cfg_impulse_k``     4      ``IMPULSE[3:0]``
====================  =====  ==========================================

4.2 Resets
----------

``dp_rst_n`` is the datapath reset. It is asserted asynchronously and released
on a ``clk`` edge. It is low while ``rst_n`` is low, while ``CTRL.soft_reset``
is set (at least four cycles for any write that sets it), and while memory BIST
runs and for two cycles after the BIST enable falls. It resets
``impulse_detect``, ``cp_remove``, ``fft_engine``, ``frame_store``,
``chan_est``, ``demapper``, ``soft_symbol``, ``frame_ctrl``, the read side of
``sample_fifo`` and the byte path of ``host_if``, and reaches ``ldpc_dec`` as
``ctl_soft_rst``. The memory collars, the BIST controller, the ``host_clk``
divider, the SPI logic and the registers are reset by ``rst_n`` alone.

4.3 Framing events
------------------

``cp_remove`` and ``fft_engine`` report to ``frame_ctrl`` as listed below.

======================  =====  =====  ============================================================
Signal                  Dir    Bits   Function
======================  =====  =====  ============================================================
``phase_locked``        in     3      Frame buffer of phase ``n`` is locked (from ``frame_ctrl``)
``evt_data_start``      out    1      One-cycle pulse, the first data symbol of an accepted frame
                                      starts to be collected
``evt_data_phase``      out    2      Phase of ``evt_data_start``
``evt_drop``            out    1      One-cycle pulse, a frame started on a locked phase and is
                                      dropped whole
``evt_drop_phase``      out    2      Phase of ``evt_drop``
``fft_sym_done``        out    1      One-cycle pulse after the last word of a symbol's FFT output
``fft_done_phase``      out    2      Phase of ``fft_sym_done``
``fft_done_symbol``     out    5      Symbol of ``fft_sym_done`` (0 and 1 preamble, 2 to 29 data)
======================  =====  =====  ============================================================

4.4 FFT output
--------------

``fft_engine`` sends the 72 carriers of each symbol as 36 frame words, one per
cycle in pair order, possibly with idle cycles between them. Nothing can stall
the stream.

=================  =====  ===========================================================
Signal             Bits   Function
=================  =====  ===========================================================
``fft_valid``      1      Word valid
``fft_phase``      2      Phase
``fft_symbol``     5      Symbol in the frame: 0 and 1 preamble, 2 to 29 data
``fft_pair``       6      Carrier pair ``p``, 0 to 35
``fft_word``       64     Carrier ``2p`` in bits 31 to 0, carrier ``2p + 1`` in 63 to 32
=================  =====  ===========================================================

Each 32-bit carrier field holds I in bits 11 to 0, Q in bits 23 to 12 (both
two's complement) and the erasure weight in bits 31 to 24 (unsigned, 255 for a
symbol with no erased sample, 0 for a fully erased one). The frame word of
data symbol ``s`` (``fft_symbol - 2``) and pair ``p`` is stored at frame-buffer
word ``36 s + p`` of its phase. Its first macro holds words 0 to 511 and its
second 512 to 1,007.

4.5 Demapping and refinement commands
-------------------------------------

``frame_ctrl`` sequences the estimator and the demapper with the commands
listed below. A command is a one-cycle start pulse with its arguments, and its
unit answers with a one-cycle done pulse. A start never arrives while the unit
is busy.

================  =====  =============================================================
Signal            Bits   Function
================  =====  =============================================================
``dm_start``      1      Demap codeword ``dm_codeword`` of phase ``dm_phase`` into the
                         decoder's channel LLR area
``dm_phase``      2
``dm_codeword``   2
``dm_pass``       2      1, 2 or 3; passes 2 and 3 subtract the interference estimate
``dm_done``       1
``rf_start``      1      Refine the estimate of phase ``rf_phase`` from the posterior
                         LLRs of codeword ``rf_codeword``
``rf_phase``      2
``rf_codeword``   2
``rf_done``       1
================  =====  =============================================================

The demapper drives the decoder's ``llr_wr_*`` ports and ``soft_symbol`` its
``post_rd_*`` ports, each from flops of its own. The demapper limits every
channel LLR to -31..+31. The decoder's posteriors saturate at +-127 while its
messages reach +-95, and stronger channel LLRs make a decode that does not pass
its first iteration diverge, which the reference model shows for a single
wrong bit among LLRs of +-64.

4.6 Memory BIST
---------------

``mbist_ctrl`` broadcasts one BIST command to every unit that owns macros.
Each unit passes it to its memory wrappers and returns their fail flags. The
fields are those of the ``bist_*`` ports of ``ldpc_dec`` (section 3.8). The
fail flags are numbered as in ``BIST_STATUS[15:4]``: ``u_fb_a0``,
``u_fb_a1``, ``u_fb_b0``, ``u_fb_b1``, ``u_fb_c0``, ``u_fb_c1``,
``u_fft_buf``, ``u_est_mem``, ``u_msg0``, ``u_msg1``, ``u_llr0`` and
``u_llr1`` from bit 4.

4.7 Memory wrappers
-------------------

Every macro sits in a wrapper of ``rtl/lib`` (``sram_sp_512x64``,
``sram_sp_256x64``, ``sram_tp_512x32``) whose instance carries the macro's
name (``u_fb_a0`` and so on). A read request presented in cycle ``t`` gives
its data in the wrapper's ``rdata`` register in cycle ``t + 2``. The wrapper
holds ``A_DLY`` and ``B_DLY`` at 1 and every bit mask high, and drives the
macro's BIST pins from its collar, which compares read data with the expected
background two cycles after each BIST read.
