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
       33-entry quarter-wave table. The refinement keeps the updated
       estimate ``J + mean(f)`` only where its power exceeds a share of the
       mean residual power set for a false-alarm rate of 0.1%, and clears
       it elsewhere. A coherent carrier takes the residual power that the
       new estimate leaves as its noise variance, so a cleaned carrier
       regains its LLRs, and every other carrier's variance is only lowered
       (specification, section 6.6).
     - Chip bench run ``interferer``: two on-bin interferers 4 dB below the
       carrier power on phase 0, present in the preamble. The codeword fails
       passes 1 and 2 and decodes on pass 3, bytes checked, and fails every
       pass in the model with the interference estimate held at zero. The
       search of ``model/search.py`` counts the frames that decode on a
       later pass only with the cancellation against those that decode only
       with the estimate held at zero: 12 against 8 of the 1,440 design
       frames, where release 1.0's refinement gave 6 against 69
       (verification plan, section 3.6).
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

3 Release 1.1 review
====================

The plan's section on release 1.1 (the interference estimate, spare cells
and fill-aware repairs) was reviewed with the requirements, the plan and the
project as released in 1.0. The table below lists the findings. The search
results cited are those of the verification plan, section 3.6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A test of the residual ``sum(f)`` alone clears a converged ``J``,
       because a correct ``J`` leaves only noise in the residual. In a
       full-size frame (``n`` = 7) with an interferer 10 dB above the noise,
       the coherent part falls to about 2.3 by the fourth refinement against
       a threshold of about 4.6, so ``J`` is cleared three times in four as
       it converges and does not carry over between codewords.
     - Serious
     - The test is on the updated estimate ``J + mean(f)`` (specification,
       section 6.6).
     - The two-bin test of ``model/search.py`` and its set 4 of full-size
       four-codeword frames. On carrier 31 ``J`` stays coherent in all six
       refinements and lies 0.3 dB from the interferer after the second,
       but the test is missed, because two codewords fail every pass. Set 4
       meets its criteria (14 frames gained, 1 lost).
   * - RR-2
     - The stored noise variance is the wrong scale for the test. After a
       failed pass the soft points miss part of the signal, so a clean
       carrier at 14 dB can show a residual of six times its variance and
       passes a 1% test about half the time. The preamble's variance on
       carrier 31 of release 1.0's ``top_interferer`` is 16 times the clean
       value, so its interferer is found only at an 8% false-alarm rate.
       With ``n`` = 1 every residual looks coherent.
     - Serious
     - The test is normalized by the mean residual power ``R`` of the same
       refinement, and ``J`` is kept as it is below three symbols.
     - Sets 1 to 3 of ``model/search.py`` and chip bench run
       ``interferer``. Carriers without an interferer pass the test in
       0.09% of the refinements of set 1 and 0.14% of set 3.
   * - RR-3
     - The acceptance figures could pass with the change broken. An
       unsaturated ``J`` holds for a cleared ``J``, and both 1,440-frame sets
       had one format with interferers below the carrier, so the +12 dB
       range, carry-over, full-size frames and frames without interferers
       went untested.
     - Serious
     - A two-bin test with ``|J|`` within 1 dB, a set without interferers
       that may not lose later-pass decodes against release 1.0, and a set
       of full-size four-codeword frames with interferers up to 12 dB above
       the carrier.
     - The table printed by ``model/search.py``.
   * - RR-4
     - Fill laid before the ``eco`` stage collides with its repairs. The
       stage removes fillers, legalizes new cells and reroutes nets, which
       would land under fill placed 0.45 µm from the routed wires and short
       to it.
     - Serious
     - The fill stays after the ``eco`` stage. The stage repairs against an
       extraction of a scratch copy with a trial fill, and the final fill is
       timed again as a failing check.
     - The fill-aware ``eco`` stage, and the sign-off run's DRC and the
       flat timing with fill (``make flat-timing-fill``, which fails on a
       negative slack), runs 013 and 015 (run 015: +0.124 ns setup and
       +0.061 ns hold with fill). On the databases of run 012 the repairs
       against the trial fill raised the top's setup slack with fill from
       +0.010 to +0.014 ns and the flat setup slack with the final fill from
       +0.004 to +0.068 ns.
   * - RR-5
     - Aligning the flow's Liberty with the sign-off command's revision
       re-synthesizes both levels, because the Liberty files enter every
       stage's inputs. The partition, whose logic release 1.1 leaves alone,
       would change, and setting it for the top alone would leave paths
       through the partition on the old revision.
     - Minor
     - The alignment waits for a later release and stays an open item.
     - None in release 1.1. The records of runs 013 and 015 compare the
       partition's figures and GDS checksum with release 1.0's.

4 Release 1.2 review
====================

The plan's section on release 1.2 (the acknowledgment deadline at every code
rate, and sign-off on the kit's Liberty) was reviewed with the requirements,
the plan and the project as released in 1.1. The table below lists the
finding on the release's function. Section 12 of the specification gives the
measured frame account that the fix follows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-6
     - The only latency run was rate 1/2 (103,638 cycles). A full-size
       16-QAM frame of four rate-3/4 or rate-5/6 codewords is legal, its
       iterations take 994 or 966 cycles against 805, and its codewords
       carry more bytes. Release 1.1 takes 122,879 cycles at rate 3/4 and
       120,575 at rate 5/6 (chip bench runs ``latency34`` and
       ``latency56`` on its RTL), over the deadline of 120,000, and its
       README called the rate-1/2 figure the worst case.
     - Serious
     - The locked goal reads the largest frame latency over the runs. The
       decoder's ROM holds a row offset and a block column order that
       remove the layer-boundary stalls at rates 1/2 to 3/4 without
       changing a decoded bit (specification, section 3.10): 778, 728,
       934 and 939 cycles an iteration. The frame account (specification,
       section 12) then showed that each refinement waited 1,680 cycles
       for posterior reads lost at reset, and ``soft_symbol`` now reads
       only after a refinement's start (section 6.5). The frame latency is
       97,469, 115,414 and 116,123 cycles at rates 1/2, 3/4 and 5/6 with
       the check sweep of release 1.3 (88,132, 104,205 and 105,069 without
       it).
     - Chip bench runs ``workload``, ``latency34`` and ``latency56`` and
       the goal ``bench_max_frame_latency``; the partition bench's
       ``workload`` run against the cycle table; ``model/selftest.py``
       (ROM order, ROM file, schedule model); ``make frame-account``;
       runs 019, 020 and 021.

RR-5 is closed in release 1.2. The flow already read the kit's Liberty, and
the sign-off configurations now read it too; run 018 compares the sign-off
figures of release 1.1's build on both revisions.

5 Area recovery review
======================

The same review applied two findings to the area recovery at the top, which
the plan now places in a later release. Release 1.3 mends four decode faults
instead and changes both levels, so neither finding has been acted on. They
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-7
     - The area budget counted 132 collar registers and 130 SRAM wrapper
       registers of the partition's instances as the top's, about
       17,900 um2 at the first placement that the top cannot recover.
       Those modules are in the partition's design file, so editing them
       rebuilds the partition.
     - Serious
     - The area recovery freezes every file of the partition's design file,
       counts the top's own instances only and makes a shared module's
       saving in a module used only at the top.
     - Open: no area recovery has been made. Release 1.3 changes the
       partition's decoder, so its GDS differs from release 1.2's by design
       (run 020).
   * - RR-8
     - With the benches locked, a new mutant survivor that a test could
       catch would be met by a pending row instead of a test.
     - Serious
     - A catchable survivor is listed with its test, and the lock of the
       benches is lifted for it.
     - Open for the area recovery. The benches are not locked in release
       1.3; its new runs are given in the verification plan, sections 2.2
       and 3.2, and run 021 lists the mutant check's survivors. The new
       catchable survivor, C-26 (a pass field of 0 taken as 0), was met
       by the test ``top_interferer_pass0`` (verification plan, section
       7.1).
