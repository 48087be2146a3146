.. ============================================================================
.. memories.rst : macro use and memory maps
.. ============================================================================

8 Memories
==========

8.1 Macros
----------

The twelve macros are the kit's SRAMs. The table below gives their use. Each
sits in a wrapper of ``rtl/lib`` whose instance has the name in the first
column.

==================================  ========================================  ============  =====================================================
Instance                            Macro                                     Level         Content
==================================  ========================================  ============  =====================================================
``u_fb_a0`` ... ``u_fb_c1``         ``RM_IHPSG13_1P_512x64_c2_bm_bist``       top           Frame buffers, two per phase
``u_fft_buf``                       ``RM_IHPSG13_1P_512x64_c2_bm_bist``       top           FFT collection areas and working area
``u_est_mem``                       ``RM_IHPSG13_1P_256x64_c2_bm_bist``       top           Channel, noise and interference estimates
``u_msg0``, ``u_msg1``              ``RM_IHPSG13_1P_512x64_c2_bm_bist``       ``ldpc_dec``  Compressed check messages, lanes 0-3 and 4-7
``u_llr0``, ``u_llr1``              ``RM_IHPSG13_2P_512x32_c2_bm_bist``       ``ldpc_dec``  Channel and posterior LLRs, lanes 0-3 and 4-7
==================================  ========================================  ============  =====================================================

8.2 Sizes
---------

The frame buffer of a phase holds 28 data symbols of 36 frame words, 1,008
of its 1,024 words. The FFT buffer holds six 64-word collection areas (384
words) and a 128-word working area. The estimate memory uses 216 of its 256
words, one per phase-carrier. The LLR store uses words 0 to 239 (channel) and
256 to 495 (posterior) of 512. The message store of the rate-1/2 code at
``W = 10`` takes 12 layers of 10 row groups of two words, 240 of its 512
words, and the rate-3/4 code, the largest, 6 layers of 10 row groups of three
words, 180.

8.3 Access rules
----------------

Every macro's read data is captured in a register at the macro's pin edge in
the cycle after the access, because the macro's clock-to-output of 6.4 to
6.9 ns at the slow corner leaves no room for logic in an 8.333 ns cycle. The
bit masks are tied high, since every write is a whole word, and ``A_DLY`` and
``B_DLY`` are tied to 1. No macro sees a functional access in the cycle either
side of a change of its BIST enable: the datapath is held in reset while BIST
runs and for two cycles after.
