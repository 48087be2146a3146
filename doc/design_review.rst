.. ============================================================================
.. design_review.rst : review findings on the plan and their closure
.. ============================================================================

==========================
Madras-RX design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was shown with a failing case. The table gives the case, its severity,
the change made and the test or run that covers it. Test names are runs of the
chip bench (``tb/madras_rx_tb.sv``) or the partition bench
(``tb/ldpc_dec_tb.sv``), described in the verification plan.

1 First review
==============

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three phases end a symbol in the same cycle. With three 128-word
       collection areas the third phase had no free area 3,000 cycles later
       and lost samples on every symbol.
     - Serious
     - Two 64-word collection areas per phase hold real samples four to a
       word beside a 128-word working area, and sample writes win the FFT
       buffer port.
     - Chip bench run ``aligned``.
   * - DR-2
     - The last symbol of phase A waits behind two FFTs of phases B and C.
       At 1,100 cycles an iteration the frame took 124,320 cycles.
     - Serious
     - The budget carries three FFTs, and a rate-1/2 iteration is held to
       1,050 cycles (at most 85 blocks, 76 used).
     - Chip bench run ``workload`` (``FIGURE frame_latency``) and partition
       bench run ``workload`` (``FIGURE iteration_cycles``).
   * - DR-3
     - Demapping in frame-word order needed two estimate reads a word,
       123,680 cycles in total.
     - Serious
     - The interleaver is defined on words and carrier pairs, so a pair's
       estimates are read once.
     - Chip bench run ``workload``, frame latency against the budget.
   * - DR-4
     - A soft reset returned the FIFO read pointer to 0 while the write
       pointer stood elsewhere, and the decoder kept sending into a reset
       host interface.
     - Serious
     - The ``afe_clk`` side of the sample FIFO is reset with the datapath
       through its own reset synchronizer, samples are delayed one
       ``afe_clk`` cycle to match it, both FIFO pointers restart from 0, and
       the decoder is reset with the datapath.
     - Chip bench run ``resets``.
   * - DR-5
     - ``spi_cs_n`` reset the SPI toggles, so a write was applied twice or
       lost.
     - Serious
     - ``spi_cs_n`` clears only the shift register and bit count. The
       toggles and the carried word are reset by ``rst_n`` alone.
     - Chip bench run ``spi``.
   * - DR-6
     - A BIST start during a decode changed the BIST enable while the macros
       were in use, and a codeword of zero LLRs was reported as decoded.
     - Serious
     - A BIST start is accepted only in soft reset with every macro idle. A
       zero posterior LLR counts as undecided.
     - Chip bench runs ``bist`` and ``erased``, partition bench run
       ``zero``.
   * - DR-7
     - Macro rows spanned the core and blocked Metal1 to Metal4, so about 300
       nets detoured by 2.5 mm.
     - Serious
     - One column of facing macro pairs between the front-end strip and the
       estimator column, the partition along the east edge, and every channel
       open at both ends.
     - Global route of the placed top with zero overflow (runs table).
   * - DR-8
     - Utilization was not defined per level: the partition stood at 70%
       inside a 52% chip.
     - Serious
     - 52% is the flat figure at the first placement. The partition outline
       is sized near 55%.
     - The floorplan check in CI.
   * - DR-9
     - The SRAM hold figures were too small, and an early SRAM clock gains
       little under 5% OCV.
     - Minor
     - SRAM clock pins are tapped near their pin-edge flops' leaf buffers,
       at most 0.15 ns early. Two delay cells are budgeted per SRAM input net.
     - Hold-buffer area script and the per-macro clock arrival table.
   * - DR-10
     - The output pads' Liberty limit is below the board's 10 pF.
     - Minor
     - ``sg13g2_IOPadOut16mA`` on every output, each pad pin listed as a
       macro pin whose tables reach 15 pF.
     - The sign-off command's electrical check at the top.
   * - DR-11
     - A frame waiting for the decoder was overwritten by the next frame of
       its phase.
     - Minor
     - The frame buffer is locked until its frame is decoded. A frame that
       starts on a locked phase is dropped with an overrun bit and an
       interrupt.
     - Chip bench run ``backtoback``.
   * - DR-12
     - At 10 lanes a row of degree over 20 needs four message words.
     - Minor
     - Stated in the plan. The trial synthesis chose 8 lanes.
     - Partition bench run ``workload`` (``FIGURE lanes``).
   * - DR-13
     - A registered ``scan_en`` would shift the partition's scan segments a
       cycle late.
     - Minor
     - ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` cross the boundary
       unregistered.
     - Scan shift simulation through every chain.

2 Second review
===============

The second review worked cases through the plan alone. The table below lists
them with their outcome on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - An interferer exactly on carrier 40 turns by 0.6875 of a cycle from
       one symbol to the next. Over the seven symbols of one codeword its
       phases cancel, so a single stored value per carrier removes almost
       none of it.
     - Serious
     - The interference estimate is held at the phase of data symbol 0. The
       refinement averages each residual turned back by the bin's advance of
       ``2 pi (33 + c) 30 s / 256`` for data symbol ``s``, and passes 2 and 3
       subtract the estimate turned forward by the same angle, from a
       33-entry quarter-wave table. The refinement also lowers the noise
       variance toward the mean residual power after channel and
       interference removal (specification, section 6.6), so a cleaned
       carrier regains its LLRs.
     - Chip bench run ``interferer``: two on-bin interferers 4 dB below the
       carrier power on phase 0, present in the preamble. The codeword fails
       passes 1 and 2 and decodes on pass 3, bytes checked, and fails every
       pass in the model with the interference estimate held at zero. A
       search of 1,440 model frames found such a frame 6 times, against 66
       frames that decode on a later pass only with the estimate held at
       zero, so the cancellation more often costs than gains (verification
       plan, section 3.6).
   * - DR-15
     - The decoder's BIST collars held in reset by the soft reset would
       report a pass for a macro with a stuck bit.
     - Serious
     - The collars and the ``bist_`` boundary registers are reset by
       ``rst_n`` alone. The soft reset reaches the decoder as
       ``ctl_soft_rst``, which resets only its datapath.
     - Partition bench run ``bist`` during ``ctl_soft_rst``.
   * - DR-16
     - With ``scan_en`` held at 1 in the shift mode, no mode timed the
       capture cycle, in which synchronizer flops run on ``clk``.
     - Serious
     - The shift mode holds only ``test_mode`` at 1 and leaves ``scan_en``
       free, so capture and shift paths are timed together at 40 ns.
     - The sign-off command's timing of the ``shift`` mode.
   * - DR-17
     - A soft reset at an arbitrary edge changed the east outputs 8.3 ns
       before the host's sampling edge, and a reset divider shortened the
       ``host_clk`` pulse.
     - Serious
     - The divider is left out of the soft reset, and the east output flops
       are cleared only at their normal update edge.
     - Chip bench run ``resets`` with an assertion on the east outputs.
   * - DR-18
     - The soft reset could be released while BIST still ran, so the
       datapath wrote into macros on their BIST ports.
     - Serious
     - The datapath stays in reset while BIST runs and for two cycles after
       the BIST enable falls.
     - Chip bench run ``bist``.
