.. ============================================================================
.. schedule.rst : frame schedule and measured frame latency
.. ============================================================================

12 Frame schedule and latency
=============================

The frame latency is counted in ``clk`` cycles from the rising ``afe_clk``
edge that captures a frame's last sample to the rising ``host_clk`` edge on
which the host takes the frame's last byte. The requirements bound it at
120,000 cycles for a frame of four codewords when the decoder is free (the
requirements, section Throughput). The worst case is a full-size 16-QAM frame
(``NSYM`` = 28, ``W`` = 10, ``NCW`` = 4) in which every codeword runs three
passes of eight iterations, while the other two phases each finish a symbol
just before its last sample. The chip testbench plays this case at rates 1/2,
3/4 and 5/6 in its runs ``workload``, ``latency34`` and ``latency56``, each of
which prints ``FIGURE frame_latency`` for its frame on phase 0. Each of its
twelve decodes ends unconverged and so with a check sweep (section 3.4). The
frame meets the bound at every rate, with 3,877 cycles (3.2%) to spare at
rate 5/6, the closest.

12.1 Steps
----------

After its last sample a frame passes through the steps in the table below, one
after another. Only the host FIFO of a codeword's bytes overlaps the next
step, and only the last codeword's FIFO is on the frame's path.

==================================  =====  ============================================
Step                                Count  Work
==================================  =====  ============================================
Sample path                         1      ``afe_capture``, ``sample_fifo``,
                                           ``impulse_detect`` and ``cp_remove`` take the
                                           last sample into its collection area
FFT wait                            1      The engine ends the FFT in progress and those
                                           of lower phases that wait (section 5.4)
FFT of the last symbol              1      Load, seven stages and output (section 5.7)
Demapping                           12     ``dm_start`` to ``dm_done``, one a pass
Decoder start                       12     ``start_q`` to the first edge read
Decoder iterations                  96     Eight a pass
Check sweep                         12     After the eighth iteration of each pass
Decoder stop                        12     Stop to ``ctl_done``
Refinement                          8      ``rf_start`` to ``rf_done`` after passes 1
                                           and 2
Bytes out of the decoder            4      ``OUTPUT`` state of the last pass
Host FIFO                           1      The last codeword's bytes still in
                                           ``host_if`` after the decoder's last one
Control                             12     The cycles of ``frame_ctrl`` and of the
                                           partition boundary in section 7.1
==================================  =====  ============================================

12.2 Measurement
----------------

The monitor ``tb/frame_account.sv`` is bound into the chip testbench and
follows the first frame of phase 0. It gives every ``clk`` edge after the
frame's last sample to exactly one step, from the values that the unit holding
the frame had in the cycle that the edge ends, until the edge that raises
``host_clk`` for the last byte. The signals that it reads are listed in the
table below.

=======================  =======================================================================
Step                     Signals
=======================  =======================================================================
Last sample              ``afe_clk``, ``afe_phase``, ``afe_frame`` and ``cfg_nsym``
Sample path              ``cp_remove``: ``in_valid``, ``in_phase`` and ``frame_end``
FFT wait and FFT         ``fft_engine``: ``busy``, ``phase``, ``symbol`` and ``fft_sym_done``
Control                  ``frame_ctrl``: ``state``, ``phase``, ``codeword`` and ``pass``, with
                         ``dm_start``, ``rf_start``, ``ctl_start`` and ``ctl_done``
Demapping                ``demapper``: ``fb_req``, ``fb_grant``, ``est_req`` and ``est_grant``
Refinement               ``chan_est``: ``state``, ``stream_open``, ``refine_issue``,
                         ``take_second`` and ``ss_count``. ``soft_symbol``: ``ss_start`` and
                         ``in_flight``
Decoder                  ``ldpc_dec``: ``state``, ``issue``, ``gen_valid``, ``gen_first``,
                         ``gen_iteration_first``, ``hazard_start_ok``, ``update_wait``,
                         ``hazard_degree``, ``iteration_go``, ``checking``,
                         ``output_tag_0[1]``, ``dec_ready_q`` and ``output_always``
Last byte                ``host_clk``, ``host_valid``, ``host_last``, ``host_phase`` and
                         ``host_ready``
=======================  =======================================================================

An iteration is counted from its first row group start to the next, as in
section 3.9. Its cycles are edge cycles (``issue``), stopping-check waits (the
first row group of the next iteration waits for ``iteration_go``), and layer
stalls (a pending write, ``hazard_start_ok`` low, or the update stage,
``update_wait`` above the degree). A wait that has two causes is given to the
first of that order. The refinement's cycles are its stream (one carrier symbol
a cycle), its posterior waits (``ss_count`` below 2 with the stream open) and
its start and drain.

``python3 scripts/frame_account.py`` runs the latency runs whose cases are
present (``make frame-account``, one thread a run), writes the account to
``build/frame_account/account.rst`` and fails when a run's steps do not add up
to its ``FIGURE frame_latency``. ``--drop STEP`` leaves a step out, and the
check then fails. The three runs take about half a minute.

The figure also holds the testbench's time base. Its ``clk`` runs at 8.334 ns,
because the half period of 4.1665 ns is rounded to the 1 ps precision, while
the figure divides by 8.333 ns. With the fraction of a cycle between the last
sample and the first ``clk`` edge this adds 12 cycles at rate 1/2 and 14 at
rates 3/4 and 5/6, which the chip does not spend.

12.3 Measured account
---------------------

The table below gives the measured account of the three runs.
``python3 scripts/frame_account.py`` made every figure, at commit 89997fd.

==================================  ========  ========  ========
Step                                Rate 1/2  Rate 3/4  Rate 5/6
==================================  ========  ========  ========
Sample path                               32        32        32
FFT wait behind phase 1                1,802     1,801     1,801
FFT of the last symbol                 1,992     1,992     1,992
Demapping                              3,036     3,036     3,036
Iterations, edge cycles               72,960    87,360    85,440
Iterations, layer stalls                 384        96     1,824
Iterations, stopping-check waits       1,344     2,208     2,880
Check sweeps                           9,336    11,208    11,052
Decoder start and stop                   215       323       407
Refinement, stream                     3,968     3,968     3,968
Refinement, posterior waits              528       528       528
Control                                   35        35        35
Bytes out of the decoder               1,783     2,780     3,077
Host FIFO                                 43        34        37
Testbench time base                       11        13        14
Frame latency                         97,469   115,414   116,123
Of which iterations                   74,688    89,664    90,144
Against 120,000                       22,531     4,586     3,877
==================================  ========  ========  ========

A check sweep takes 778, 934 and 921 cycles at rates 1/2, 3/4 and 5/6: one
cycle an edge (760, 910 and 890), the degree's falls between layers (4, 1
and 1) and the last row group's degree plus 8 to drain. Without the sweeps
the frame would take 88,132, 104,205 and 105,069 cycles, those of release
1.2, whose account differs in no other step but the testbench's time base (1
or 2 cycles less). Release 1.1, before the ROM order of
section 3.10 and the posterior reads of section 6.5, took 103,638, 122,879
and 120,575 cycles. The steps other than iterations and sweeps grow with
the rate only through the decoder's start (13, 22 and 29 cycles a decode)
and the bytes out (120, 180 and 200 bytes a codeword at the host port's
four cycles a byte). Rate 2/3 has no run. Its iteration and its sweep are
the shortest (section 3.9), so it is not the worst case. Derived from the
rate-1/2 run with 96 iterations of 728 cycles instead of 778, 12 sweeps of
about 727 cycles (710 edges) instead of 778, 3 more cycles of start a
decode (its degree of 9 against 6) and 40 more bytes a codeword, its frame
takes about 92,700 cycles.

12.4 Cycles beyond the schedule
-------------------------------

The frame schedule that the budget planned gives the steps other than
iterations 18,720 cycles at rate 1/2. Release 1.1's ``workload`` run spends
26,358 there, 7,638 more, as the table below shows.

==================================  =======  ========  ==========  =============================================
Step                                Planned  Measured  Difference  Cause
==================================  =======  ========  ==========  =============================================
FFT of the last symbol behind one     7,200     3,826      -3,374  The FFT takes 1,992 cycles. Phase 0 waits
FFT of each other phase                                            behind phase 1's FFT alone (1,801 cycles),
                                                                   because the engine serves the lowest waiting
                                                                   phase first
Demapping                             3,120     3,036         -84  253 cycles a codeword
Refinement, stream                    6,400     3,968      -2,432  496 cycles: 480 carrier symbols, 3 to start
                                                                   and 13 to drain
Refinement, posterior waits               0    13,440     +13,440  1,680 cycles a refinement, from posterior
                                                                   reads lost at reset (section 12.5)
Output of a codeword                  2,000     1,826        -174  445 or 446 cycles a codeword at four cycles
                                                                   a byte, and 43 through the host FIFO
Decoder start and stop                    0       215        +215  13 cycles to the first read, 5 to
                                                                   ``ctl_done`` (section 3.9)
Control                                   0        35         +35  Section 7.1
Testbench time base                       0        12         +12  Section 12.2
Total                                18,720    26,358      +7,638
==================================  =======  ========  ==========  =============================================

The 7,638 cycles are the refinement's 13,440 cycles of waiting for posterior
words, less 5,802 cycles by which the other steps come in under the schedule.

12.5 Waits
----------

``soft_symbol`` is reset with the datapath and, in release 1.1, asked for
posterior words as soon as it left reset. The partition's input registers
leave reset four cycles later, behind its own reset synchronizer, so the
first three reads were dropped and never answered. ``in_flight`` kept counting
them, the four-entry buffer then admitted one read at a time, and each
posterior word took the round trip of 9 cycles. A refinement took 2,176
cycles. Release 1.2 reads only after a refinement's start (section 6.5), and a
refinement takes 562 cycles, of which 66 are still posterior waits, because
four words in flight cover 8 of the 9 cycles of the round trip.

The waits in the table below remain. No unit's work requires them.

====================================  =======  =======  =======  ==============================================
Wait                                  1/2      3/4      5/6      Signals
====================================  =======  =======  =======  ==============================================
Stopping-check waits                    1,344    2,208    2,880  ``ldpc_dec.gen_iteration_first`` high and
                                                                 ``iteration_go`` low, of which 0, 0 and 864
                                                                 cycles also with a pending write
Demapping after the bytes                 759      759      759  ``ldpc_dec.state`` ``OUTPUT`` with
                                                                 ``dec_ready_q`` low for 323 to 567 cycles a
                                                                 codeword, ``frame_ctrl`` waiting for
                                                                 ``ctl_done``
====================================  =======  =======  =======  ==============================================

The next iteration's first row group waits for the stopping check of the
iteration before, 14, 23 and 30 cycles at rates 1/2, 3/4 and 5/6. A start
before the check would have to withdraw its writes when the check stops the
decode. The decoder ignores ``llr_wr_en`` until its output has ended, so the
demapping of the next codeword waits for the bytes of pass 3, which the host
port paces.

The measured frame is on phase 0, which the FFT engine serves first, so it
waits behind the FFT in progress alone. A frame on phase 2 can wait behind
that FFT and the FFT of the other phase that waits, about 2,000 cycles more,
derived from the FFT's 1,992 cycles. No run measures a frame on phase 2. With
it, rate 5/6 would take about 118,100 cycles.

12.6 Frame schedule
-------------------

The table below gives the frame schedule, derived from the
measured counts of section 12.3, as the total of each step and, in
parentheses, the cycles of one instance. The last decode of a frame has no
control cycles after it and gives its ``DONE`` cycle to the host FIFO, so its
stop and control are one and two cycles shorter. Control also holds the cycle
from ``fft_sym_done`` to the first ``dm_start``. The bytes of a codeword take
one cycle more or less with the phase of ``host_clk``, so the table gives the
usual value. Rate 2/3 is derived as in section 12.3.

==================================  =====  ===============  ===============  ===============  ===============
Step                                Count  Rate 1/2         Rate 2/3         Rate 3/4         Rate 5/6
==================================  =====  ===============  ===============  ===============  ===============
Sample path                         1      32               32               32               32
FFT wait behind one other phase     1      1,802            1,802            1,801            1,801
FFT of the last symbol              1      1,992            1,992            1,992            1,992
Demapping                           12     3,036 (253)      3,036 (253)      3,036 (253)      3,036 (253)
Decoder start                       12     156 (13)         about 192 (16)   264 (22)         348 (29)
Decoder iterations                  96     74,688 (778)     69,888 (728)     89,664 (934)     90,144 (939)
Check sweep                         12     9,336 (778)      about 8,724      11,208 (934)     11,052 (921)
Decoder stop                        12     59 (5)           59 (5)           59 (5)           59 (5)
Refinement                          8      4,496 (562)      4,496 (562)      4,496 (562)      4,496 (562)
Bytes out of the decoder            4      1,783 (446)      about 2,423      2,780 (695)      3,077 (769)
Host FIFO                           1      43               about 40         34               37
Control                             12     35 (3)           35 (3)           35 (3)           35 (3)
Testbench time base                 1      11               about 11         13               14
Total                                      97,469           about 92,700     115,414          116,123
==================================  =====  ===============  ===============  ===============  ===============
