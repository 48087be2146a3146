.. ============================================================================
.. frontend.rst : sample path, framing and FFT
.. ============================================================================

5 Front end
===========

The front end takes the samples of the three phases from the west pins, moves
them from ``afe_clk`` to ``clk``, erases impulsive samples, cuts each phase's
stream into symbols and transforms every symbol with a 256-point FFT. It sends
the 72 carriers of each symbol to the frame store and the estimator in the
format of section 4.4. All of it sits in ``front_end``, whose units are listed
in the table below.

===================  =============  ==============  ===============================================
Unit                 Clock          Reset           Function
===================  =============  ==============  ===============================================
``afe_capture``      ``afe_clk``    ``rst_n`` (1)   Registers and holds the west pins
``sample_fifo``      both           ``dp_rst_n``    16-entry Gray-pointer FIFO to ``clk``
                                    (1)
``impulse_detect``   ``clk``        ``dp_rst_n``    Running mean per phase, erases impulsive samples
``cp_remove``        ``clk``        ``dp_rst_n``    Framing per phase, cyclic-prefix removal,
                                                    collection of symbols into the FFT buffer
``fft_engine``       ``clk``        ``dp_rst_n``    FFT sequencer, butterfly, write queue, output
``fft_buf_arbiter``  ``clk``        ``dp_rst_n``    Port of ``u_fft_buf``
``u_fft_buf``        ``clk``        ``rst_n``       FFT buffer, ``sram_sp_512x64``
===================  =============  ==============  ===============================================

(1) Synchronized to ``afe_clk`` inside ``front_end`` for the flops on
``afe_clk`` (section 5.8).

5.1 Sample capture and FIFO
---------------------------

``afe_capture`` registers ``afe_data``, ``afe_phase`` and ``afe_frame`` on
every rising edge of ``afe_clk`` and holds them one more ``afe_clk`` cycle in a
second register, which matches the reset synchronizer of the FIFO's write side
(section 5.8). A registered phase of 0, 1 or 2 makes a sample, which is written
into ``sample_fifo`` with its 12-bit value, its phase and its frame flag on the
second rising edge of ``afe_clk`` after the edge that carried it. Phase 3
carries no sample, and an ``afe_frame`` that comes with it is ignored.

``sample_fifo`` holds 16 samples of 15 bits. Its write and read pointers are
5-bit Gray codes, and each crosses to the other clock through a two-flop
synchronizer. The read side takes one sample every four ``clk`` cycles at most,
which is more than three times the fastest rate at which samples can arrive
(one per ``afe_clk`` cycle, 12.5 ``clk`` cycles). Nothing downstream stalls the
read side, so the FIFO holds one or two samples in operation. A sample that
finds the FIFO full is discarded. This cannot happen in operation, because the
two sides of the FIFO are held in reset together (section 5.8).

5.2 Impulse detection
---------------------

``impulse_detect`` keeps a running mean of ``|x|`` for each phase and erases a
sample whose magnitude exceeds ``K`` times its phase's mean. ``K`` is
``IMPULSE[3:0]``, read for every sample, and ``K = 0`` disables the erasure.
The state of each phase is listed in the table below. All of it is 0 after
reset.

=========  =====  ==============================================================
Variable   Bits   Content
=========  =====  ==============================================================
``S``      18     Running sum, 64 times the mean of ``|x|`` (unsigned, at most
                  131,072)
``W``      7      Samples taken into the first mean, 0 to 64
``R``      8      Erased samples in a row
=========  =====  ==============================================================

For every sample ``x`` of phase ``p`` (12-bit two's complement), with
``a = |x|`` (0 to 2,048), the steps are as follows.

1. While ``W < 64``, the sample is not erased, ``S`` becomes ``S + a`` and
   ``W`` becomes ``W + 1``. The mean thus starts as the plain average of the
   phase's first 64 samples.
2. Once ``W = 64``, the sample is erased when ``K > 0`` and
   ``64 a > K S``, that is ``|x| > K mean`` with ``mean = S / 64``.
3. A sample that is not erased sets ``S`` to ``S - floor(S / 64) + a`` and
   ``R`` to 0. This is an exponential average with a step of 1/64.
4. An erased sample leaves ``S`` as it is and increments ``R``. When ``R`` is
   255 before it, the sample instead clears ``S``, ``W`` and ``R``, so that the
   mean restarts from the phase's next 64 samples.

Step 4 keeps a lasting rise of the signal level by more than ``K`` from erasing
the phase for ever, and it also lets a phase that was silent (mean 0) recover.
An erased sample is replaced by 0 and carries an erased flag to the framing.
Every sample of a phase takes part, inside and outside frames, cyclic prefixes
included.

5.3 Framing and cyclic-prefix removal
-------------------------------------

``cp_remove`` counts the samples of each phase's frame. Symbol ``j`` of a frame
(0 and 1 preamble, 2 to ``NSYM + 1`` data) takes the frame's samples
``286 j`` to ``286 j + 285``. Its first 30 samples are the cyclic prefix and are
dropped. The next 256 are the symbol's FFT input ``x[n]``, ``n = 0`` to 255,
and they are written to the FFT buffer with their erased flags.

A sample that comes with ``afe_frame`` is sample 0 of a new frame, and what
happens depends on ``phase_locked`` of its phase at that moment.

* The phase is not locked. A new frame starts. A frame still in progress on the
  phase is abandoned, its unfinished symbol is discarded, and its finished
  symbols are still transformed and sent.
* The phase is locked. ``evt_drop`` pulses with the phase, and the new frame is
  not collected. A frame in progress on the phase, whose own data symbols
  locked it, goes on to its end.

``NSYM`` is taken with the frame's first sample, in the range 1 to 28 to which
the interface specification (section 3) takes ``FRAME_LEN[4:0]``
(``frame_range_pkg::nsym_in_range``, the function that every unit uses). After its last symbol a
phase ignores its samples until the next ``afe_frame``. ``evt_data_start``
pulses with the phase when the first sample after the cyclic prefix of symbol 2
is taken.

5.4 FFT buffer
--------------

``u_fft_buf`` holds two collection areas per phase and one working area. The
map is given in the table below.

=====================  ==========================================================
Words                  Content
=====================  ==========================================================
``128 p + 64 b + i``   Collection area ``b`` (0 or 1) of phase ``p`` (0 to 2), word
                       ``i`` (0 to 63): samples ``4 i`` to ``4 i + 3`` of a symbol
384 to 511             Working area, word ``384 + w`` (``w`` = 0 to 127): the
                       complex values at positions ``2 w`` and ``2 w + 1``
=====================  ==========================================================

A collection word holds sample ``4 i + l`` in bits ``16 l + 15`` to ``16 l``
(``l`` = 0 to 3), laid out as in the table below.

=========  =====================================================
Bits       Field
=========  =====================================================
11 to 0    Sample, two's complement, 0 when erased
12         Erased flag
15 to 13   0
=========  =====================================================

A working word holds the complex value of position ``2 w`` in bits 31 to 0 and
that of position ``2 w + 1`` in bits 63 to 32. Each value has its real part in
its lower 16 bits and its imaginary part in its upper 16 bits, both two's
complement.

A phase's symbols alternate between its two collection areas. A finished
symbol waits in its area until the FFT has read it, so the three phases' FFTs
run one after another even when their symbols end in the same cycle. The FFT
takes the waiting symbols in order of phase number, and a phase's symbols in
their own order. An area is free again once its last word has been read,
about 250 to 275 cycles into its FFT. A symbol whose area is still waiting when
its first sample after the cyclic prefix arrives is skipped whole: it is not
collected, transformed or sent. At 1.2 MS/s per phase this cannot happen, because an area
is reused only two symbols (57,200 cycles) later.

The buffer has one single-port macro port, which ``fft_buf_arbiter`` grants in
the fixed order of the table below.

========  ====================================  ===================================
Priority  Request                               Source
========  ====================================  ===================================
1         Write of a full collection word       ``cp_remove``, at most one every
                                                four cycles, never refused
2         Write of a butterfly result word      ``fft_engine`` write queue
3         Read of a collection or working word  ``fft_engine`` sequencer
========  ====================================  ===================================

The arbiter registers the port at the macro. A read granted in cycle ``t``
reaches the macro in cycle ``t + 1`` and its data is in the wrapper's ``rdata``
register in cycle ``t + 3``. A write always precedes a later read of the same
word, because both pass the same register.

5.5 FFT
-------

The FFT is a radix-2 decimation in frequency of 256 points, computed in place
in eight stages. Stage ``s`` (1 to 8) has the span ``L = 2^(8 - s)`` and a
butterfly for every position ``i`` with bit ``8 - s`` clear, on the pair
``(i, i + L)``. With ``a`` at ``i``, ``b`` at ``i + L`` and the twiddle
``W^m = exp(-2 pi j m / 256)``, ``m = (i mod L) 2^(s - 1)``, the butterfly
writes ``a + b`` to ``i`` and ``(a - b) W^m`` to ``i + L``. After the last stage
position ``i`` holds bin ``bitrev8(i)``.

The stages use the buffer as follows.

* Stage 1 reads collection words ``i`` and ``i + 32`` of the symbol's area,
  which hold ``x[4 i]`` to ``x[4 i + 3]`` and ``x[4 i + 128]`` to
  ``x[4 i + 131]``, and writes the four result words ``2 i``, ``2 i + 1``,
  ``64 + 2 i`` and ``65 + 2 i`` of the working area. The input is real and 0 for
  an erased sample.
* Stages 2 to 7 read and write the working area. Each group reads the two words
  ``w`` and ``w + 2^(7 - s)`` (``w`` has bit ``7 - s`` clear), performs the two
  butterflies of their even and odd positions and writes both words back.
* Stage 8 is merged with the output. Every carrier bin ``k`` (33 to 104) is
  below 128, so it sits at the even position of working word ``bitrev7(k)``,
  and its value is the sum of the two values of that word.

The arithmetic is exact as given in the table below. ``rne(v / 2^r)`` is ``v``
divided by ``2^r`` and rounded to the nearest integer, ties to the even
integer. Complex products are formed exactly before they are rounded.

===============  ================================================================
Step             Arithmetic
===============  ================================================================
Input            ``x[n]``, 12-bit two's complement, imaginary part 0
Stored values    16-bit two's complement real and imaginary parts
Twiddle          ``W^m = c[m] - j c[64 - m]`` for ``m <= 64`` and
                 ``-c[128 - m] - j c[m - 64]`` for ``m > 64``, with
                 ``c[i] = floor(16384 cos(2 pi i / 256) + 0.5)`` (Q1.14)
Stages 1 to 3    ``A = a + b``, ``B = rne((a - b) W^m / 2^14)``
Stages 4 to 7    ``A = rne((a + b) / 2)``, ``B = rne((a - b) W^m / 2^15)``
Stage 8          ``X = a + b`` at the even position, 17 bits, exact
Output           I and Q of ``X`` each saturated to -2,048..2,047
===============  ================================================================

The four halvings make ``X[k]`` equal to
``sum x[n] exp(-2 pi j n k / 256) / 16`` within the rounding of the stages.
Placing them in the later stages keeps the early rounding errors from being
amplified. Over random full-scale inputs the error of each part against the
exact value is at most 2.6 LSB and 0.65 LSB rms, and the rounding to even keeps
it free of bias. No stage can overflow. After stage 3 a value is at most 8
times the input's 2,048 in magnitude, plus rounding, and stages 4 to 7 halve
every sum, so every stored part stays within 16,400 of 0 and every sum and
difference within 17 bits.

The butterfly takes one butterfly every two cycles and gives its results six
cycles after it takes the operands. Each twiddle part is split as
``256 h + l``, with ``h`` its signed high byte and ``l`` its unsigned low
byte. The four products of the differences with the low bytes are formed in
the first cycle of a butterfly and those with the high bytes in the second, on
four 17 by 9 bit multipliers. The complex sums of the two halves are then
joined as ``256 H + L`` modulo ``2^31``, which is exact because no rotated
difference needs more than 31 bits. The pipeline stages are listed in the
table below.

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
1      Sum and difference, twiddle byte (low, then high)
2      Partial products of one byte
3      Complex sums of one byte
4      Low-byte sums held beside the high-byte sums
5      Halves joined
6      Rounding of the products, halved sums delayed to match
=====  ===========================================================

The sequencer issues the butterflies of a group from registered words, the
first in the cycle after the group's second word arrives and the next ones two
cycles apart. Groups read their two words in the first two cycles of a fixed
grid of 4 cycles (8 in stage 1). A read that misses its cycle waits for the
next grid step. The butterflies of successive groups therefore never overlap,
and their writes fall in the cycles that the next groups' reads leave free.
The results pass through a write queue of four words. Result words are pushed
in pairs at least four cycles apart and the sample writes take the port at most
once in four cycles, so the queue never holds more than two words and the
butterfly never has to stop. Each stage waits until every write of the
previous one has been granted.

5.6 Output
----------

The engine sends the 36 frame words of a symbol in pair order as section 4.4
specifies, one word every two cycles, with an idle cycle for every collection
write that takes the port. ``fft_phase`` and ``fft_symbol`` hold the symbol's
phase and number for its whole output. ``fft_sym_done`` pulses in the cycle
after the last word, with ``fft_done_phase`` and ``fft_done_symbol``.

The fields of a carrier are I and Q of ``X[k]`` after saturation and the
erasure weight. The weight of a symbol with ``n`` erased samples among its 256
(cyclic prefix excluded) is ``max(0, 255 - 4 n)``, the same on every carrier of
the symbol.

5.7 Cycle counts
----------------

A symbol's FFT takes about 1,980 to 2,045 cycles from its start to its
``fft_sym_done``, load and output included, against the specification's limit
of 2,400. The port accesses and the measured cycles of each step are listed in
the table below, from the unit testbench with three phases at 1.2 MS/s and
their collection writes taking the port.

=============  ==========================  ==============  ================
Step           Port accesses               Minimum cycles  Measured cycles
=============  ==========================  ==============  ================
Stage 1        64 reads, 128 writes        256             269 to 292
Stages 2 to 7  128 reads, 128 writes each  256 each        271 to 284 each
Output         72 reads                    72              77 to 79
Symbol                                                     1,979 to 2,043
=============  ==========================  ==============  ================

The minimum of stage 1 is set by its grid of 8 cycles for each of its 32
groups, in which the four butterflies of a group take two cycles each.
Collection writes take one cycle each, and a write that lands on one of a
group's two read cycles delays that group by one grid step. Three FFTs back to
back, as the frame latency budget counts them, take at most 6,150 cycles
against the 7,200 that the budget allows. When the engine is free, a symbol's FFT starts
five cycles after its last sample leaves the FIFO.

5.8 Resets and test mode
------------------------

The resets of the front end are listed in the table below.

===================================  ===========================================================
Reset                                Flops
===================================  ===========================================================
``rst_n`` synchronized to            Pin and hold registers of ``afe_capture``
``afe_clk`` (``u_afe_reset``)
``dp_rst_n`` synchronized to         FIFO write pointer and storage, and the synchronizer of
``afe_clk`` (``u_afe_dp_reset``)     the read pointer
``rst_n``                            Wrapper of ``u_fft_buf`` and its BIST collar
``dp_rst_n``                         FIFO read pointer and output, synchronizer of the write
                                     pointer, ``impulse_detect``, ``cp_remove``,
                                     ``fft_engine``, ``fft_buf_arbiter``
===================================  ===========================================================

``dp_rst_n`` clears the running means, every frame in progress, every waiting
symbol and the FFT in progress. While it is low the buffer port is idle. Its
fall also clears the FIFO's write side at once, through the asynchronous
assertion of ``u_afe_dp_reset``, so both pointers and both pointer
synchronizers are 0 while ``dp_rst_n`` is low and every sample in the FIFO is
discarded. The write side stays in reset until the second rising edge of
``afe_clk`` after ``dp_rst_n`` rises, the third if the synchronizer's first
stage goes metastable. It therefore starts writing only after the read side
has left reset, and the read side never sees a pointer from before the reset.
The front end needs one cycle of ``dp_rst_n``, however the clocks are placed,
less than the four cycles that a soft reset lasts.

The pin registers run through the soft reset. A sample captured on edge
``e`` is held on edge ``e + 1`` and written on edge ``e + 2``. The write side
leaves reset on edge ``e + 1`` exactly when the synchronizer's first stage saw
``dp_rst_n`` high on edge ``e``, so a sample is taken exactly when the edge
that carries it finds ``dp_rst_n`` released at that stage. A sample captured
before the fall of ``dp_rst_n`` and not yet written is never written, because
its write falls into the reset of the write side. The table below gives the
outcome by the time of the carrying edge, with ``T_r`` the rising edge of
``clk`` that releases ``dp_rst_n``, both taken at the pins.

=======================================================  ==============
Rising edge of ``afe_clk`` that carries the sample       Sample
=======================================================  ==============
While ``dp_rst_n`` is low, up to and including ``T_r``   Never taken
Less than two ``clk`` periods after ``T_r``              Taken or not
Two ``clk`` periods (16.667 ns) or more after ``T_r``    Always taken
=======================================================  ==============

The two periods cover the ``clk`` insertion from the pad (3.5 ns at most),
the path from ``u_dp_rst_sync`` to the first stage of ``u_afe_dp_reset``,
which the constraints hold to one ``clk`` period like every path from ``clk``
to ``afe_clk``, and the stage's recovery time. An edge inside the window
either finds the release or does not, and a metastable first stage resolves
to one of the two, so no sample is taken twice or in part. The framing then
waits for the next ``afe_frame`` taken on each phase.

``rst_n`` resets both sides. The pin registers leave reset on the second rising
edge of ``afe_clk`` after ``rst_n`` rises at the front end, and the first
sample taken is carried by the next edge. ``dp_rst_n`` rises three ``clk``
cycles after ``rst_n``, long before that edge, so the write side is ready. In
test mode the top level's clock mux drives ``afe_clk_muxed`` from ``clk`` and
both reset synchronizers pass their inputs directly.

``u_fft_buf`` takes part in the BIST passes of port A (``bist_port`` 0) and
stays idle in those of port B. Its fail flag is ``bist_fail`` of
``front_end``.

5.9 Ports of ``front_end``
--------------------------

The ports of ``front_end`` are listed in the table below. All outputs are
driven by flops. The ``cfg_``, ``evt_``, ``fft_`` and ``bist_`` signals are those
of sections 4.1, 4.3, 4.4 and 4.6.

=====================  =====  =====  ========================================================
Port                   Dir    Bits   Function
=====================  =====  =====  ========================================================
``clk``                in     1      Core clock
``afe_clk_muxed``      in     1      ``afe_clk``, or ``clk`` in test mode, from the clock mux
``rst_n``              in     1      Chip reset, synchronized to ``clk``
``dp_rst_n``           in     1      Datapath reset
``test_mode``          in     1      Bypass of the ``afe_clk`` reset synchronizers
``afe_data``           in     12     West pins, from the pads
``afe_phase``          in     2
``afe_frame``          in     1
``cfg_nsym``           in     5      ``FRAME_LEN[4:0]``
``cfg_impulse_k``      in     4      ``IMPULSE[3:0]``
``phase_locked``       in     3      Frame buffer of phase ``n`` locked
``evt_data_start``     out    1      First data symbol of an accepted frame
``evt_data_phase``     out    2
``evt_drop``           out    1      Frame dropped on a locked phase
``evt_drop_phase``     out    2
``fft_sym_done``       out    1      Symbol output finished
``fft_done_phase``     out    2
``fft_done_symbol``    out    5
``fft_valid``          out    1      Frame word valid
``fft_phase``          out    2
``fft_symbol``         out    5
``fft_pair``           out    6
``fft_word``           out    64
``bist_en``            in     1      BIST command
``bist_port``          in     1
``bist_men``           in     1
``bist_wen``           in     1
``bist_ren``           in     1
``bist_addr``          in     9
``bist_pattern``       in     2
``bist_clear``         in     1
``bist_fail``          out    1      Sticky fail flag of ``u_fft_buf``
=====================  =====  =====  ========================================================
