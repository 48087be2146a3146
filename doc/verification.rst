.. ============================================================================
.. verification.rst : Madras-RX verification plan
.. ============================================================================

==============================
Madras-RX verification plan
==============================

Madras-RX is verified by two self-checking testbenches written from the
specification and the interface specification alone. The chip bench
(``tb/madras_rx_tb.sv``) drives the chip ``madras_rx`` at its pins. The
partition bench (``tb/ldpc_dec_tb.sv``) drives the decoder partition
``ldpc_dec`` at its ports. Neither bench looks inside the device: every check
is made at the ports, against the test cases of ``tests/cases/`` written by the
reference model.

1 Benches
=========

1.1 Running
-----------

Both benches run in Verilator (``--binary --timing``) with the kit's SRAM,
standard-cell and I/O Verilog as libraries, from the root of the repository.
A run is selected by ``+test=NAME`` and takes the clock period from
``+period_ns`` (8.333 by default). ``+seed=N`` changes the bench's own random
choices (ready patterns, reset instants, clock phases), which use a generator
of the bench so that a run repeats whatever seed the simulator is given.

A run prints ``BENCH PASS`` as its last line when every check passed and at
least one check was made. Otherwise it prints one ``CHECK FAIL`` line for each
failed check, with the cycle, and ends with ``BENCH FAIL``. A watchdog ends a
run that stops making progress with ``BENCH FAIL``. The benches instantiate
the device once as ``dut`` without parameter overrides, make no hierarchical
reference into it, write no file and read the case files with ``$readmemh``
only.

1.2 Timing conventions
----------------------

Both benches drive and sample the ``clk`` domain on the falling edge of
``clk``, half a cycle away from every active edge, so that the result does not
depend on the order of processes at a clock edge. Cycle counts are counted in
rising edges of ``clk``. A duration between an event of another clock and a
``clk`` event is measured in time and divided by the ``clk`` period.

1.3 Test cases
--------------

The benches read the cases listed in the table below. The formats are those
of the reference model's section on case files.

===================  ==============  ==========================================
Case                 Bench           Runs
===================  ==============  ==========================================
``ldpc_workload``    Partition       ``workload``, ``backpressure``
``ldpc_rates``       Partition       ``rates``, ``zero``, ``backpressure``,
                                     ``reset``, ``bist``, ``busy``
``top_workload``     Chip            ``workload``
``top_modes_*``      Chip            ``modes`` (all four)
``top_impulse``      Chip            ``bist``
``top_erased``       Chip            ``erased``
``top_aligned``      Chip            ``aligned``, ``resets``
``top_backtoback``   Chip            ``backtoback``
===================  ==============  ==========================================

Only all-zero LLR words are made by the partition bench itself, because their
outcome follows from the specification without a model: they never converge,
every iteration runs and every byte is 0 with its error flag set.

2 Partition bench
=================

2.1 Stimulus and checking
-------------------------

A decode loads the codeword's channel LLR words one a cycle through
``llr_wr_*``, pulses ``ctl_start`` with the case's rate, ``W`` and
``max_iter``, and waits for ``ctl_done``. The bench then compares
``ctl_converged``, ``ctl_iterations`` and every byte (data, ``dec_error``,
``dec_last`` on the last byte only, ``dec_phase``) with the case. A decode
sends its bytes when it converged or when ``ctl_output`` was high, and sends
none otherwise. ``ctl_busy`` must be low two cycles after ``ctl_done``.

The receiver of the decoded bytes is a 16-entry buffer. It drives
``dec_ready`` low whenever 8 entries or fewer are free, and reports an
overrun when a byte arrives into a full buffer, which is the credit rule of
the partition's port section. Posterior reads are counted and must return
in a fixed number of cycles, the same for every read of the run.

2.2 Runs
--------

The partition bench has the seven runs listed in the table below.

================  ===========================================================
Run               What it does and checks
================  ===========================================================
``workload``      Decodes the four codewords of ``ldpc_workload`` (rate 1/2,
                  ``W`` = 10, 4 to 8 iterations) and checks every result.
                  Measures the iteration at ``W`` = 10 and 1 on zero LLRs and
                  prints ``FIGURE iteration_cycles``, ``FIGURE lanes`` and
                  ``FIGURE loop_excess`` (section 2.3).
``rates``         Decodes the fourteen codewords of ``ldpc_rates``: every rate
                  at ``W`` = 10 and 3, a word stopped by ``max_iter``, words
                  at ``W`` = 1 and 2, two failing words and a zero word, with
                  ``ctl_output`` high. Bytes, convergence and iteration count
                  must match exactly. A failing word is then decoded with
                  ``ctl_output`` low and must send no byte.
``zero``          Zero LLRs at every rate and at ``W`` of 1, 4, 7 and 10:
                  never converged, ``ctl_iterations`` equal to ``max_iter``,
                  every byte 0 with ``dec_error`` set, and every posterior
                  word zero afterwards.
``backpressure``  The workload and every third ``ldpc_rates`` word with the
                  receiver draining 30% of cycles and holding ``dec_ready``
                  low for stretches of about 200 cycles. Checks the credit
                  and that no byte is lost or repeated.
``reset``         ``ctl_soft_rst`` for its minimum of four cycles in
                  mid-decode (twice) and in mid-output, then a ``ctl_start``
                  or an LLR write in the first cycle after it. Transfers
                  during ``ctl_soft_rst`` (LLR writes of inverted words, a
                  posterior read, a start) must be ignored. ``rst_n`` at a
                  random point of the cycle in mid-decode and in mid-output,
                  then a load in the first cycle after it. No byte may leave
                  outside a decode.
``bist``          March C- through the ``bist_*`` ports on port A and port B,
                  with solid and checkerboard backgrounds, during
                  ``ctl_soft_rst``: ``bist_fail`` must stay 0. Reads against
                  the wrong background must set all four fail flags, which
                  must survive a soft reset and clear with ``bist_clear``.
                  Decodes after BIST must be exact.
``busy``          During a decode the bench writes every channel word
                  inverted, reads posteriors and pulses ``ctl_start`` with
                  other settings. The decode must be exact, end with one
                  ``ctl_done`` and return no posterior word. A posterior read
                  afterwards must decide the decoded bytes, and a second
                  decode without a new load must repeat the result.
================  ===========================================================

2.3 Figures
-----------

``FIGURE iteration_cycles`` is the length of one rate-1/2 iteration at
``W`` = 10. The bench decodes zero LLRs with ``max_iter`` 1 and 8 and
``ctl_output`` low, so that the decode runs every iteration and sends no
byte, and divides the difference of the two ``ctl_start`` to ``ctl_done``
times by 7. The difference must be a multiple of 7.

``FIGURE lanes`` is 8, the number of 8-bit lanes in the 64-bit LLR word of
the ports.

``FIGURE loop_excess`` is the largest write-after-read latency of an edge
less the row degree. It cannot be seen at the ports, so it is derived from the
layer-boundary stall at ``W`` = 1, where each block column is one LLR word and
every layer reads words that the layer before it still has in the loop. The
bench holds a cycle model of the schedule of section 3.5 of the specification
for the rate-1/2 matrix. Reads go one a cycle in the order of section 3.3, a
read waits until the cycle after the pending write of its word, and the
writes of a row group leave ``1 + X`` cycles after its last read, one a cycle
in read order, so that an edge read without a stall is written ``d + X``
cycles after its read. Each unit of ``X`` adds one cycle at each of the 12
layer boundaries at ``W`` = 1 (100 cycles at ``X`` = 0, 208 at ``X`` = 9), so
the measured ``W`` = 1 iteration gives exactly one ``X``, which is printed as
``loop_excess``. The same model with that ``X`` must then give the measured
``W`` = 10 iteration exactly. A ``W`` = 1 time that no ``X`` explains, or a
``W`` = 10 time that disagrees, fails the run.

2.4 What the BIST run leaves unchecked
--------------------------------------

The bench cannot inject a fault into a macro from the ports. A read against
the wrong background stands for a failing cell and proves that every collar
compares and reports through ``bist_fail``. It cannot show that a March run
detects a real stuck or coupling fault, that a collar compares every bit of
the word (a comparator blind to some bits passes both tests), or which macro
a single-macro fault would name. These rest on the collars' own review.

3 Chip bench
============

3.1 Stimulus and checking
-------------------------

``clk`` runs at ``+period_ns``, ``afe_clk`` at 104.167 ns from a random
phase, and ``spi_sclk`` at 100 ns during transfers only. The AFE player sends
one line of the case's ``afe.hex`` a cycle, changing the pins 20 ns after the
rising ``afe_clk`` edge, and sends ``3000`` (no sample) outside a case. The
SPI master makes 32-bit mode-0 transfers, starts each at a random point of
the ``clk`` cycle and keeps ``spi_cs_n`` high for at least 100 ns between
them. A write raises ``spi_cs_n`` 10 ns after the last rising ``spi_sclk``
edge, which is the earliest legal time, since the interface specification
lets a write take effect whatever ``spi_cs_n`` does after that edge.

The host model transfers a byte on a rising edge of ``host_clk`` when
``host_valid`` and ``host_ready`` were both high in the ``clk`` cycle before
it, which is where the chip samples ``host_ready``. It changes
``host_ready`` only half a cycle or one and a half cycles after the rising
edge of ``host_clk``, inside the 15 ns that the board allows. Every byte is
compared with the case's ``expect.hex`` in order (data only where the error
flag is clear), and a byte beyond the list fails.

The configuration of a case (``cfg.hex``) is written over SPI before its
first sample, between a write that sets ``CTRL.soft_reset`` and one that
clears it, since the settings may change only in soft reset. Registers that a
run checks are read over SPI.

Every case stream is played at the front end's real rate, so the chip bench's
running time is set by the cases' lengths. To keep all runs within 40 s, host
backpressure is applied in the ``aligned`` run and the impulse case is played
in the ``bist`` run rather than in runs of their own.

3.2 Runs
--------

The chip bench has the eight runs listed in the table below.

================  ===========================================================
Run               What it does and checks
================  ===========================================================
``workload``      ``top_workload``: full-size 16-QAM frames of four rate-1/2
                  codewords on all three phases. Every byte is compared. The
                  measured frame (phase 0, the first frame out) gives
                  ``FIGURE frame_latency``. ``FAILS``, ``FRAMES`` and
                  ``STATUS`` bits 0 and 6 are checked.
``modes``         The four ``top_modes_*`` cases in turn: BPSK, QPSK and
                  16-QAM at rates 1/2, 2/3, 3/4 and 5/6 and ``W`` of 1 to 3.
``erased``        ``top_erased``: every codeword of the erased phase 1
                  frame must come with ``host_error``, the clean phase 0
                  frame must decode, ``FAILS`` must count the failed
                  codewords and ``STATUS`` bit 6 must be set.
``aligned``       ``top_aligned``: three frames whose symbols end in the same
                  AFE group, with ``host_ready`` toggling and held low for up
                  to 300 ``host_clk`` cycles. Every byte and its phase are
                  compared, so no byte may be lost or repeated, and a byte not
                  taken must stay on the pins.
``backtoback``    ``top_backtoback``: a second phase 0 frame starts while the
                  first waits for the decoder. It must give no byte, set the
                  phase 0 overrun bit alone and raise ``irq``. ``STATUS`` is
                  then cleared by writing 1 (writing 0 leaves it) and ``irq``
                  must fall.
``spi``           Register reset values, unlisted addresses, bits outside the
                  fields, read-back of every RW register with two values,
                  writes with ``spi_cs_n`` at its earliest, transfers cut
                  after 1 to 31 bits, a write and a read under one
                  ``spi_cs_n``, the ``STATUS`` write-one-to-clear rule,
                  ``irq`` against ``CTRL.irq_enable`` and ``IRQ_MASK``, a BIST
                  start that a second application would have refused, and
                  sixteen writes back to back.
``resets``        The resets of section 3.4 with ``top_aligned``.
``bist``          A start in soft reset must run and report a pass with no
                  failing macro, ``STATUS`` bit 4 and ``irq``. The soft reset
                  is cleared while BIST runs and ``top_impulse`` starts
                  arriving, and no byte may appear. ``top_impulse`` is then
                  played again, a BIST start while its bytes leave must be
                  refused with ``STATUS`` bit 5, and every byte must match.
================  ===========================================================

3.3 Frame latency
-----------------

``FIGURE frame_latency`` counts ``clk`` cycles from the rising ``afe_clk``
edge that carries the last sample of the measured frame to the rising
``host_clk`` edge that transfers its last byte. The bench finds that sample
itself: it counts each phase's samples from its ``afe_frame`` strobe and takes
the sample numbered ``(2 + NSYM) 286``, with ``NSYM`` from the ``FRAME_LEN``
value written. The measured frame of ``top_workload`` is phase 0, whose
frames of phases 1 and 2 are still arriving when it ends, so it is the first
frame out. The run fails if another phase comes out first. The latency of
every other frame is printed for information.

3.4 Resets tested
-----------------

The resets that the chip bench applies are listed in the table below, in the
order of the ``resets`` run. ``rst_n`` is held low for 100 ns, the minimum of
the interface specification, and falls and rises at random points of every
clock. A soft reset is the shortest that the registers allow: a write of 1 to
``CTRL.soft_reset`` followed at once by a write of 0.

============================  =======================  =================================
Reset                         When                     Then
============================  =======================  =================================
``rst_n`` alone, or with      Eight times, at random   ``ID``, ``CTRL``, ``FRAME_CFG``
``CTRL.soft_reset`` set       instants during an SPI   and ``STATUS`` read back at
(every second time)           write and samples        their reset values.
                              without strobe
``rst_n`` alone               Mid-frame, samples       SPI read of ``ID`` with its
                              without strobe running   first ``spi_sclk`` edge 50 ns
                              through it               after the release.
Soft reset alone              Mid-frame, samples       The case from the first
                              without strobe running   ``afe_clk`` edge after the
                              through it               latest release that the
                                                       specification allows (write
                                                       applied within 5 cycles,
                                                       release 3 edges later, one
                                                       cycle of margin). Every byte
                                                       compared, no stale sample.
Soft reset alone              Mid-output of phase 1,   Bytes before it are compared,
                              phase 1 and phase 2      none may follow. The case then
                              codewords still in the   decodes in full.
                              decoder
============================  =======================  =================================

During every run the bench checks that ``host_valid`` and ``irq`` are low
while ``rst_n`` is low, that ``spi_miso`` is 0 while ``spi_cs_n`` is high and
outside the data bits of a read, that ``host_clk`` runs two cycles high and
two low with no short pulse through a soft reset, and that the east outputs
change only on the ``clk`` edge one cycle after the edge that raises
``host_clk``. The ``spi_miso`` check is left out for a transfer that a reset
cut, because its remaining bits reach the chip as a new transfer.

The partition bench applies ``ctl_soft_rst`` for four cycles, the
specification's minimum for the datapath reset, in mid-decode and in
mid-output, followed in the first cycle by ``ctl_start`` or an LLR write, and
``rst_n`` for two cycles at a random point of the cycle, released between
edges as the top's synchronizer releases it.

4 Port assertions
=================

Both benches check the port protocols in every run with the assertions listed
in the table below. Verilator simulates two states, so the checks for unknown
values act only in a four-state simulator.

===================================  ==========  ==================================
Property                             Bench       Check
===================================  ==========  ==================================
``dec_valid`` within the credit      Partition   No byte into a full receiver
``ctl_done`` a single-cycle pulse    Partition   Never high two cycles in a row
Posterior read latency               Partition   The same for every read, and no
                                                 data without a read
Outputs at rest in reset             Both        ``dec_valid``, ``ctl_done``,
                                                 ``ctl_busy``, ``post_rd_valid``;
                                                 ``host_valid``, ``irq``
No unknown control output            Both        After the first reset
``host_valid`` held while not taken  Chip        Byte and flags unchanged until
                                                 transferred
East output timing                   Chip        Changes one ``clk`` cycle after
                                                 the ``host_clk`` rise only
``host_clk`` waveform                Chip        Two cycles high, two low
``spi_miso`` at rest                 Chip        0 while ``spi_cs_n`` is high and
                                                 outside read data
===================================  ==========  ==================================

5 Review findings
=================

The review findings that the benches cover are listed in the table below.

=======  ====================================================================
Id       Coverage
=======  ====================================================================
DR-1     Chip ``aligned``: three symbol ends in one AFE group, every byte and
         phase compared.
DR-2     Chip ``workload`` (``FIGURE frame_latency`` with phase 0 at three
         passes of eight iterations behind the other phases' FFTs) and
         partition ``workload`` (``FIGURE iteration_cycles``).
DR-3     Chip ``workload`` through the frame latency only. The demapping and
         refinement cycles cannot be seen at the pins.
DR-4     Chip ``resets``: soft reset in mid-frame with samples arriving
         through it, then the case from the first ``afe_clk`` edge after the
         release, and a soft reset in mid-output with codewords still in the
         decoder, then the case in full. Partition ``reset``: a start or a
         load in the first cycle after ``ctl_soft_rst``.
DR-5     Chip ``spi``: every write with ``spi_cs_n`` rising 10 ns after the
         last edge and read back, transfers cut after 1 to 31 bits, and a
         BIST start that a second application would have refused.
DR-6     Chip ``bist`` (start refused while bytes leave), chip ``erased``
         (``host_error`` on every codeword of an erased frame), partition
         ``zero``.
DR-11    Chip ``backtoback``.
DR-12    Partition ``workload`` (``FIGURE lanes``).
DR-14    Chip ``workload``: the phase 1 frame has an interferer on carrier 40
         and must decode.
DR-15    Partition ``bist``: March during ``ctl_soft_rst``, fail flags kept
         through a soft reset.
DR-17    Every chip run checks the east output timing and the ``host_clk``
         waveform, ``resets`` across soft resets.
DR-18    Chip ``bist``: soft reset cleared while BIST runs, no byte from the
         frame played meanwhile.
=======  ====================================================================

6 Points the specification leaves open
======================================

The benches assume the readings listed in the table below where the
specification does not settle a point.

=====================================  ========================================
Point                                  Reading
=====================================  ========================================
Host transfer                          A byte is taken at a ``host_clk`` rise
                                       only when ``host_ready`` was high at the
                                       chip's sampling point before it.
``ctl_*`` settings of the partition    Held by the bench from ``ctl_start`` to
                                       ``ctl_done``.
``bist_port`` on single-port macros    Both values are used, and every fail
                                       flag must stay 0 either way.
Partition after ``ctl_soft_rst``       A start or an LLR write in the first
                                       cycle after it is taken, since no
                                       recovery time is given and the
                                       requirements ask for that access.
Pipeline of the layered loop           The schedule of section 2.3, until the
                                       specification describes the pipeline.
=====================================  ========================================

7 Results
=========

The table below gives the result of each run on the RTL as it stood when
this plan was written, with the simulation's wall time on one core. The
partition bench takes 1.3 s in all and the chip bench 30 s. Every failing run
is listed in ``tb/pending``.

==============================  ======  ========  =================================================
Run                             Result  Time (s)  Failing checks
==============================  ======  ========  =================================================
Partition ``workload``          Fail    0.1       Bytes one place late; no loop excess explains the
                                                  248-cycle iteration at ``W`` = 1
Partition ``rates``             Fail    0.2       Bytes one place late
Partition ``zero``              Pass    0.1
Partition ``backpressure``      Fail    0.1       Bytes one place late
Partition ``reset``             Fail    0.6       Start and load in the first cycle after
                                                  ``ctl_soft_rst`` ignored; bytes one place late
Partition ``bist``              Fail    0.2       Bytes one place late after BIST
Partition ``busy``              Fail    0.1       Bytes one place late
Chip ``workload``               Fail    8.1       Every codeword reported failed
Chip ``modes``                  Fail    9.0       Every codeword reported failed
Chip ``erased``                 Fail    2.2       Clean phase 0 frame reported failed
Chip ``aligned``                Fail    1.6       Every codeword reported failed
Chip ``backtoback``             Fail    2.4       Every codeword reported failed
Chip ``spi``                    Pass    0.5
Chip ``resets``                 Fail    3.7       Every codeword reported failed
Chip ``bist``                   Fail    2.8       Every codeword reported failed
==============================  ======  ========  =================================================

The decoder's convergence and iteration counts match the reference model for
every codeword of both partition cases, and its posterior LLRs decide the
expected bytes. Every check of the chip bench that does not compare decoded
bytes passes: register access, resets, BIST, overrun, interrupt, host
handshake and output timing.
