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
only. The cycle monitor ``tb/frame_account.sv`` does look inside the chip, and
so it is bound into the chip bench only by ``make frame-account`` (section
8.1), never in the sign-off command's runs.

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
``top_latency34``    Chip            ``latency34``
``top_latency56``    Chip            ``latency56``
``top_passes``       Chip            ``passes``
``top_interferer*``  Chip            ``interferer`` (the case and its copies
                                     limited to one and two passes and with
                                     the pass field at 0)
``top_modes_*``      Chip            ``modes`` (BPSK, QPSK and 16-QAM;
                                     the rate-5/6 case is not played)
``top_impulse``      Chip            ``bist``
``top_erased``       Chip            ``erased``
``top_aligned``      Chip            ``aligned``, ``resets``
``top_backtoback``   Chip            ``backtoback``
===================  ==============  ==========================================

Release 1.1 regenerated every case from the model, and the files of
``top_workload``, ``top_passes`` and the ``top_interferer`` cases changed.
The expected bytes of ``top_workload`` changed in its failed
codewords, whose data follow the refinement. ``top_passes`` and the
``top_interferer`` cases take new channel seeds (202 for 201 and 18 for 11),
because their frames no longer gave the pass results that the runs need
(section 3.6). Their samples changed, and so did the expected bytes of
``top_passes`` and of the one- and two-pass copies, while ``top_interferer``
decodes to the same bytes as before. When the refinement's arithmetic took
its final form (section 3.6) the cases were generated again, and only the
description of ``top_interferer`` changed, because its pass 3 now takes four
iterations.

Release 1.2 added ``top_latency34`` and ``top_latency56``, built as
``top_workload`` at rates 3/4 and 5/6, with phases 1 and 2 made 2 and 3 dB
stronger so that they decode. The ROM order of release 1.2 changes no decoded
bit, and ``python3 model/make_cases.py`` writes every file of ``tests/cases/``
again byte for byte.

Only all-zero LLR words are made by the partition bench itself, because their
outcome follows from the specification without a model: they never converge,
every iteration runs and every byte is 0 with its error flag set.

1.4 Start state and the first reset
-----------------------------------

Both benches must pass from any start state of the device and of their own
variables, since the gate-level sign-off starts every run from three random
states and from all ones. On the source, Verilator gives the same starts with
``+verilator+rand+reset+2 +verilator+seed+N`` and with
``+verilator+rand+reset+1``.

Every bench variable that a monitor or a task reads is set at its declaration
or at time 0. The clocks are declared low, so that no clock edge occurs at
time 0. ``rst_n`` starts high and falls 1 ns later in the chip bench and a
tenth of a cycle later in the partition bench, so that every flop with an
asynchronous reset clears on an edge. The chip's SPI transfer logic is reset
by ``rst_n`` low or ``spi_cs_n`` high, and ``spi_sclk`` does not run in
reset. ``spi_cs_n`` therefore starts low and rises 1 ns after ``rst_n``
falls. Held high from time 0, it left that reset with no edge in simulation,
and the first transfer then began from the start state of the chip's bit
counter.

The first reset has acted once two rising ``clk`` edges have passed with
``rst_n`` low. No monitor or assertion judges an output before that point.
From then on every check applies as written, including the check of the
outputs at rest in reset.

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

The partition bench has the eight runs listed in the table below.

================  ===========================================================
Run               What it does and checks
================  ===========================================================
``workload``      Decodes the four codewords of ``ldpc_workload`` (rate 1/2,
                  ``W`` = 10, 4 to 8 iterations) and checks every result.
                  Measures the iteration at ``W`` = 10, 3 and 1 on zero LLRs and
                  prints ``FIGURE iteration_cycles``, ``FIGURE lanes`` and
                  ``FIGURE loop_excess`` (section 2.3). Then measures every
                  rate at ``W`` = 8, 9 and 10 against the fitted schedule,
                  and at ``W`` = 10 against the pipeline section's table.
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
``reset``         ``ctl_soft_rst`` for one cycle (its minimum) in mid-decode
                  and in mid-output, and for four cycles in mid-decode.
                  ``rst_n`` with ``ctl_soft_rst`` held four cycles past its
                  release, as the top applies them, in mid-decode and in
                  mid-output. After each, accesses in the third cycle after
                  the last cycle of ``ctl_soft_rst`` must be refused and
                  an access in the fourth must be taken (section 2.4).
                  Transfers during six cycles of ``ctl_soft_rst`` (LLR
                  writes of inverted words, a posterior read, a start) must
                  be ignored. ``ctl_soft_rst`` taken by its boundary
                  register on the edge that raises ``dec_last``, and ``rst_n``
                  falling in the cycle in which ``dec_last`` is high, each
                  on a one-iteration decode of zeros at ``W`` = 1 (12 bytes). The first must
                  leave 11 bytes and every output at rest from the next
                  cycle, the second must clear every output at once, and a
                  load probe follows each. ``rst_n`` alone in mid-decode,
                  then a start in the fourth cycle after its release. No
                  byte may leave outside a decode.
``bist``          March C- through the ``bist_*`` ports on port A and port B,
                  with solid and checkerboard backgrounds, during
                  ``ctl_soft_rst``: ``bist_fail`` must stay 0. ``bist_wen``
                  with the other background and ``bist_men`` low, at four
                  addresses on each port, is no access: the solid
                  background written before must read back through both
                  ports with ``bist_fail`` 0. Reads against the wrong
                  background must set all four fail flags, which must
                  survive a soft reset and clear with ``bist_clear``.
                  Decodes after BIST must be exact.
``busy``          During a decode the bench writes every channel word
                  inverted, reads posteriors and pulses ``ctl_start`` with
                  other settings. The decode must be exact, end with one
                  ``ctl_done`` and return no posterior word. A posterior read
                  afterwards must decide the decoded bytes, and a second
                  decode without a new load must repeat the result.
``syndrome``      Decodes the fourteen codewords of ``ldpc_syndrome``. Five
                  fail their last iteration and converge on the check sweep
                  (LDPC specification, section 3.4) with ``ctl_iterations``
                  equal to ``max_iter``. Nine meet every parity check with a
                  zero posterior and must not converge: in eight of them the
                  zero is read by one lane alone, a different lane each, and
                  never at a row group's last edge. A codeword
                  that converges on the sweep must send its bytes with
                  ``ctl_output`` low. Six converging ``ldpc_rates`` words at
                  ``W`` of 3 or less are then decoded with ``max_iter`` 8
                  against zero words of equal iteration count, which end on
                  a sweep, and the sweep must take from ``E`` to
                  ``E + F + d + 8`` cycles for ``E`` edges, ``F`` cycles of
                  the update-stage rule where the degree falls, and the last
                  layer's degree ``d``.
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
less the row degree. It cannot be seen at the ports, so the bench derives it
from the iteration times at ``W`` = 1 and ``W`` = 10, where the stalls weigh
differently. At ``W`` = 1 every block column is one LLR word and every layer
boundary waits for the loop, so one cycle of excess adds twelve cycles to a
rate-1/2 iteration. At ``W`` = 10 the ROM order leaves no layer-boundary
stall at rate 1/2 (specification, section 3.10), and one cycle of excess adds
one cycle, at the boundary between iterations.

The bench holds a cycle model of the schedule of the specification's
pipeline section, with the base matrices of all four rates and the ROM order
of the specification's section 3.10. ``ROM_OFFSET`` holds each block row's
offset and ``ROM_COLUMNS`` its block columns in ROM order, both typed from
the specification's table and equal to ``model/ldpc_rom_order.py``. Each
shift is taken as the base matrix's shift plus the block row's offset, as
the ROM stores it, and a row group's edges are read in the ROM's column
order, which decides the order of their writes. A row group's edges are read in
consecutive cycles, and each is written ``d + X`` cycles after its read,
its update two cycles before the write. Edge 0 of a row group is read at the
earliest cycle that meets every start condition: the previous row group's
edges are issued, the update stage is free (``k >= 2 d - d'``), no word of
the row group has a write pending after the issue cycle (a write in the
issue cycle counts as done), and, for the first row group of a later
iteration, ``G`` cycles have passed since the update of the previous
iteration's last edge. For zero LLRs with ``max_iter`` 1 and 8, the bench
measures the ``ctl_start`` to ``ctl_done`` times at ``W`` = 1, 3 and 10 and
takes their differences, in which the start, the first iteration and the
stop cancel. It then searches ``X`` from 0 to 24 and ``G`` from 1 to 24 for
the pairs whose model differences equal the measured ones at both ``W`` = 1
and ``W`` = 10. Exactly one pair must fit, and its ``X`` is printed as
``loop_excess``. The same model with that pair must then give the measured
``W`` = 3 difference exactly, and the differences of every rate at
``W`` = 8, 9 and 10. At ``W`` = 10 the iteration of each rate must also
equal the pipeline section's table (778, 728, 934 and 939 cycles). Every
pair in the search gives its own pair of iteration times, so a change of
the hardware's write-back latency changes the figure, and a time that no
pair explains fails the run. ``W`` = 8 to 10 use every word slot of a block
column, so a pending flag of one slot that is never set, or set by the read
of another slot, moves the iteration of some rate there.

The pipeline section alone does not predict the measured cycles. Read as
written (``X`` = 8, the next iteration issued in the cycle after the last
update, ``G`` = 2), the model gives 204, 285 and 777 cycles an iteration at
``W`` = 1, 3 and 10, and the decoder takes 205, 286 and 778, which are also
the figures of the specification's own table. The fit gives ``X`` = 8 and
``G`` = 3, one cycle more at each iteration boundary than the text says. The
ROM order section gives the same boundary, a restart ``2 d + 8`` cycles after
the start of an iteration's last row group. The measured ``ctl_start`` to
``ctl_done`` time of a one-iteration decode at ``W`` = 10 (797 cycles) is
likewise one cycle over the table's 15 cycles to the first read, the model's
775 cycles from there to the last update and the table's 6 cycles after the
stop, which fits a stopping check that ends one cycle after the update of the
last edge. At ``W`` = 1 (234 cycles, against 15 + 202 + 6) the first iteration
is a further 10 cycles over the model. The section says only that the walk
through the ROM can delay a layer's start at ``W`` = 1 by a few cycles, and
the later iterations show no such delay, so the model leaves the walk out and
the differences cancel it.

The start rules of the bench's model are those of ``model/ldpc_schedule.py``,
which chose the ROM order. On the base order (increasing block columns, no
offsets) they give, with ``X`` = 8 and ``G`` = 3, 805, 747, 994 and 966
cycles an iteration at ``W`` = 10 and 248 and 304 at ``W`` = 1 and 3, which
are the times that release 1.1 measured on that order. The model thus
explains the decoder's cycles on both orders. The ROM is the only file of the
partition that release 1.2 changed, so its shorter iterations come from the
order alone.

The figure rests on these assumptions, which the ports cannot check: every
edge has the same excess (the section says so), the update stage keeps its
place two cycles before the write, and the ROM walk never delays an iteration
after the first. A single edge with a longer write-back that changes no
stall would not be seen. The model knows the ROM's order only from its copy
of the specification's table. ``model/selftest.py`` holds the committed ROM
to the model's table (section 2.6), and the bench's copy equals that table.

2.4 Accesses after a reset
--------------------------

The pipeline section says that the ports take transfers again from the
fourth cycle after the last cycle in which ``ctl_soft_rst`` is high. In the
third cycle the bench presents a ``ctl_start`` with other settings (rate 5/6,
``W`` = 1, one iteration, phase 3), an LLR write of word 1 and a posterior
read, and in the fourth the first access of a probe. A start probe starts
the codeword loaded before the reset, which must decode exactly with
phase 2. A load probe writes word 0 and then zeros to words 2 to 23 at
``W`` = 1, with word 1 zero from before the reset, and decodes one
iteration with ``ctl_output`` high. Over zero LLRs each row's minimum is 0,
so every posterior equals its channel word. Posterior word 0 must hold the
written word, word 1 and every other word must be zero, and byte 0 must be
the written word's hard decisions. A refused start taken by mistake shows as
phase 3 bytes or a missing ``ctl_done``, and a refused posterior read as
``post_rd_valid`` without a read. Moving every access one cycle earlier or
later makes the run fail against the present RTL, so the check holds the
boundary to the cycle.

2.5 Memory BIST fault runs
--------------------------

The benches cannot inject a fault into a macro from the ports. A read against
the wrong background stands for a failing cell and shows that every collar
compares and reports through ``bist_fail``, but not that a March run detects
a real stuck or coupling fault, that a collar compares every bit of the word,
or which macro a single-macro fault names. The fault runs of
``tests/bist_faults/`` cover these on the chip's RTL. ``make bist-faults``
runs them all, four at a time on one thread each (``BIST_FAULTS_JOBS``), and
fails if any run fails or leaves no result.

The runs replace the kit's models of the three macros with behavioural
models of the same names. They keep the kit's functional behaviour (BIST
multiplexer, bit-masked write, write-through and registered read) and add one
fault, given by plusarg, in each BIST session of a run. Fault ``K`` is
present from the rise of the macro's ``A_BIST_EN`` that starts session ``K``
(counted from 0) until the next rise. The selector is an instance name
(``u_fb_a0``), which matches that macro alone, or a macro name, which matches
every instance of it. The two kinds of fault are listed in the table below.

============  ===================================================  ==========================================
Fault         Plusarg                                              Effect
============  ===================================================  ==========================================
Stuck-at      ``+faultK=stuck:SELECTOR:ADDRESS:BIT:VALUE``         The cell reads ``VALUE`` and keeps it
                                                                   through every write.
Coupling      ``+faultK=coupling:SELECTOR:AGGRESSOR_ADDRESS:``     A write that takes the aggressor cell from
              ``AGGRESSOR_BIT:VICTIM_ADDRESS:VICTIM_BIT:KIND``     0 to 1 (``up0``, ``up1``, ``upinv``) or from
                                                                   1 to 0 (``down0``, ``down1``, ``downinv``)
                                                                   sets the victim cell to 0 or 1 or inverts
                                                                   it, on the same clock edge. Aggressor and
                                                                   victim lie in different words.
============  ===================================================  ==========================================

With no fault the models were checked against the kit's once, on release
1.0's RTL, when the fault runs were written. Built once with each, the chip
bench's nine runs of that time printed the same lines on both in the
simulator (seed 1), with the same check counts, byte comparisons and
``FIGURE frame_latency`` (103,638 on that RTL). No comparison on the RTL of
releases 1.1 and 1.2 is recorded.

The fault bench (``tests/bist_faults/bist_faults_tb.sv``) drives the chip at
its pins as the chip bench's ``bist`` run does. It sets ``CTRL.soft_reset``
over SPI, and for each session writes ``BIST_CTRL`` and reads
``BIST_STATUS`` 20,568 cycles later. The value must have no unknown bit,
busy 0, pass and fail as expected and the failing-macro field equal to the
session's list exactly, in the order of the interface specification.
``STATUS`` bits 5 and 4 must read 0 and 1, and are then cleared. The model's
counters must show that the fault was placed in as many macros as the session
names and that it changed at least one write. A run passes when it ends with
``BENCH PASS`` after every session of its list (``tests/bist_faults/runs.txt``).

The runs are listed in the table below. Every stuck-at fault is given by
instance except in ``est_mem``, where half of them and of its coupling faults
name the macro. Each run ends with a session without a fault, which must pass.

=============  ========  ===============================================================
Run            Sessions  Faults
=============  ========  ===============================================================
``control``    1         None. BIST must pass.
``fb_a0`` to   19 each   16 stuck-at faults, one at 0 and one at 1 in each byte at
``fb_c1``,                different bits and addresses, and two coupling faults
``fft_buf``,
``msg0``,
``msg1``
``est_mem``    23        16 stuck-at faults as above, and one coupling fault of each of
                         the six kinds
``llr0``       20        16 stuck-at faults, two at 0 and two at 1 in each byte, and
                         three coupling faults (``up0``, ``up1``, ``down0``)
``llr1``       21        As ``llr0`` on the other 16 bits, with ``down1``, ``upinv`` and
                         ``downinv``, and one stuck-at fault given by the macro name,
                         which must name ``u_llr0`` and ``u_llr1`` together
``chip-bist``  n/a       The chip bench's ``bist`` run on the fault models without a
                         fault, which also decodes ``top_impulse`` through every macro
=============  ========  ===============================================================

The set holds 193 stuck-at faults (96 at 0 and 97 at 1) and 30 coupling
faults. Each of the six coupling kinds occurs five times, three times in the
512x64 macros and once in each of the other two. In each macro type the
aggressor lies below the victim in some faults and above it in others. Over
the ten 64-bit macros the stuck-at bits reach all 64 bit positions of the
64-bit collar, and the two 512x32 macros all 32 of the 32-bit one. Every
macro has a stuck-at fault in its first and in its last word.

In ``make bist-faults`` with ``BUILD`` in a scratch folder, every one of the
14 runs passed (236 BIST sessions). The runs took 27 s and the target 50 s
in all, most of the rest in reading the Makefile, on a machine running
other jobs (load average 15 on 15 cores).

The check was seen to fail on bad inputs. With ``fb_a0``'s 18 fault
sessions expecting ``u_fb_a1``, that run failed with ``session 0: failing
macros u_fb_a0, expected u_fb_a1`` and 17 more such lines, and the target
exited with an error. A selector that matches no macro failed on the pass
and on ``macros that took the fault is 0x0, expected 0x1``, a bit beyond
the word stopped the simulation with a fatal message, a session expecting a
pass with a fault failed, and a macro-name selector on the 512x64 macro
named nine macros where one was expected. A copy of the collar that ignores
bit 15 in its compare failed ``fb_a0``, ``fb_c0``, ``est_mem``, ``msg0`` and
``llr0`` (``failing macros none, expected u_fb_a0``), while the chip bench's
``bist`` run passed on it.

The runs leave the following unchecked: coupling between cells of one word,
address decoder and transition faults, two faults at once, and faults during
functional traffic. Each macro has stuck-at faults at 16 of its bits, so a
fault in the comparison of one collar instance alone can escape at the other
bits of that macro.

2.6 Model checks of the ROM order
---------------------------------

The ROM order of the specification's section 3.10 rests on the argument that
neither of its freedoms changes a decoded value, and the cycle model of
section 2.3 rests on the ROM holding the committed order. ``python3
model/selftest.py`` checks both on every run with the three checks listed in
the table below. On the present commit it printed ``26 passed, 0 failed, 2
missed``, the misses being those of section 3.6. Each check was seen to fail
once on the bad input given in the table, in a copy of the model and the ROM.

==================  ================================================  ==========================================
Check               What it shows                                     Seen to fail
==================  ================================================  ==========================================
``ROM order``       Each block row of every rate's order holds        Column 12 removed from row 0 of rate 1/2:
                    exactly the row's blocks, and every shift plus    ``rate 0 row 0: columns ... are not the
                    its offset fits the 7-bit field. The model's      row's blocks``. On every run the check
                    decoder decodes 48 codewords (every rate at       also requires that a one-step change of
                    ``W`` = 1, 3, 7 and 10, three noise levels) in    one channel LLR changes the compared
                    eight iterations in the ROM order and in the      result, so the comparison can see a
                    base order, with equal convergence flags,         change.
                    iteration counts, posterior LLRs and bytes. 37
                    of them do not converge in eight iterations,
                    and 11 converge after 2 to 8.
``ROM file``        The ROM that the committed order writes equals    The shift of one ROM entry raised by one:
                    ``rtl/ldpc/ldpc_base_rom.sv``.                    ``rtl/ldpc/ldpc_base_rom.sv differs from
                                                                      the committed order``.
``schedule model``  The start rules of ``model/ldpc_schedule.py``     Write-back one cycle later: ``rate 0 W 10:
                    give release 1.1's measured iterations on the     the start rules give 808, measured 805``.
                    base order: 805, 747, 994 and 966 cycles at       Restart one cycle earlier: ``... give 804,
                    ``W`` = 10, and 248 and 304 at ``W`` = 1 and 3    measured 805``.
                    of rate 1/2.
==================  ================================================  ==========================================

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
``host_valid`` was high in the ``clk`` cycle before it and ``host_ready`` was
high at the ``clk`` edge three cycles after the previous rise, where the chip
samples it. It changes ``host_ready`` only half a cycle or one and a half
cycles after the rising edge of ``host_clk``, inside the 15 ns that the board
allows, except in the directed check of the ``aligned`` run. Every byte is
compared with the case's ``expect.hex`` in order, and a byte beyond the list
fails. The data is compared only where the error flag is clear, except in the
``workload``, ``latency34``, ``latency56``, ``passes`` and ``interferer`` runs,
whose cases take every byte from the integer model of section 3.6 and so give
the data of failed codewords too.

The configuration of a case (``cfg.hex``) is written over SPI before its
first sample, between a write that sets ``CTRL.soft_reset`` and one that
clears it, since the settings may change only in soft reset. Registers that a
run checks are read over SPI.

Every case stream is played at the front end's real rate, so the chip bench's
running time is set by the cases' lengths. To shorten the runs, host
backpressure is applied in the ``aligned`` run, the impulse case is played
in the ``bist`` run rather than in a run of its own, and the rate-5/6 mode
case is not played. Even so, the twelve runs take more than the 40 s that
the sign-off command asks for, a third of it in the three full-size latency
runs and as much again in the ``backtoback`` run joined with ``ranges``
(section 7).

3.2 Runs
--------

The chip bench has the twelve runs listed in the table below. A run may
name several tests, which run in turn with a chip reset between them, so
that the list stays within the sign-off command's twelve runs.

================  ===========================================================
Run               What it does and checks
================  ===========================================================
``workload``      ``top_workload``: full-size 16-QAM frames of four rate-1/2
                  codewords on all three phases. Its settings are the reset
                  values, so the case starts after a chip reset of 100 ns,
                  its first line on the first ``afe_clk`` edge that
                  may carry one (section 3.4). Every byte is compared, the
                  data of the failed phase 0 codewords included. The
                  measured frame (phase 0, the first frame out) gives
                  ``FIGURE frame_latency``. ``FAILS``, ``FRAMES`` and
                  ``STATUS`` bits 0 and 6 are checked.
``latency34``     As ``workload``, with ``top_latency34`` at rate 3/4.
``latency56``     As ``workload``, with ``top_latency56`` at rate 5/6.
``modes``         Three ``top_modes_*`` cases in turn: BPSK at rate 1/2 and
                  ``W`` = 1, QPSK at 2/3 and ``W`` = 2, 16-QAM at 3/4 and
                  ``W`` = 3.
``erased``        ``top_erased``: every codeword of the erased phase 1
                  frame must come with ``host_error``, the clean phase 0
                  frame must decode, ``FAILS`` must count the failed
                  codewords and ``STATUS`` bit 6 must be set.
``aligned``       ``top_aligned``: three frames whose symbols end in the same
                  AFE group. The first four bytes are taken one at a time by
                  the directed ``host_ready`` check of section 4.1, the rest
                  with ``host_ready`` toggling and held low for up to 300
                  ``host_clk`` cycles. Every byte and its phase are
                  compared, so no byte may be lost or repeated, and a byte not
                  taken must stay on the pins.
``backtoback``,   ``top_backtoback``: a second phase 0 frame starts while the
``ranges``        first waits for the decoder. It must give no byte, set the
                  phase 0 overrun bit alone and raise ``irq``. ``STATUS`` is
                  then cleared by writing 1 (writing 0 leaves it) and ``irq``
                  must fall. Then ``top_nsym0``, ``top_nsym29`` and
                  ``top_ncw6``, whose ``FRAME_LEN`` fields lie outside their
                  ranges (0 and 29 data symbols, 6 codewords). Every byte and
                  flag is compared, ``FRAMES`` must count every frame,
                  ``FAILS`` none, and ``STATUS`` must show the frames decoded
                  with no overrun and no failed codeword, so the second frame
                  of ``top_nsym0`` and ``top_nsym29`` must be taken on the
                  same phase.
``spi``           Register reset values, unlisted addresses, bits outside the
                  fields, read-back of every RW register with two values,
                  writes with ``spi_cs_n`` at its earliest, transfers cut
                  after 1 to 31 bits, a write and a read under one
                  ``spi_cs_n``, the ``STATUS`` write-one-to-clear rule,
                  ``irq`` against ``CTRL.irq_enable`` and ``IRQ_MASK``, ``irq``
                  after an ``IRQ_MASK`` write on the 3rd to 7th ``clk`` edge
                  after its last ``spi_sclk`` edge, a BIST start that a
                  second application would have refused and its end
                  (section 3.5), and sixteen writes back to back, each
                  starting as
                  ``spi_cs_n`` has been high for its minimum of 100 ns, and a
                  write clocked in with ``spi_cs_n`` high, which must not
                  reach the register.
``resets``        The resets of section 3.4 with ``top_aligned``.
``bist``          A start in soft reset must run and report a pass with no
                  failing macro at its time (section 3.5), ``STATUS`` bit 4
                  and ``irq``. The soft reset
                  is cleared while BIST runs and ``top_impulse`` starts
                  arriving, and no byte may appear. ``top_impulse`` is then
                  played again, a BIST start while its bytes leave must be
                  refused with ``STATUS`` bit 5, and every byte must match.
``passes``,       ``top_passes``: one short 16-QAM frame at 11 dB with an
``syndrome``      interferer and impulses (channel seed 202). Its first
                  codeword fails all three passes and its second converges
                  on the second pass, after a refinement. Every byte is
                  compared with the integer model, the data of the failed
                  codeword included. The third pass of the first codeword
                  meets every parity check with one zero posterior, so the
                  sweep's zero condition keeps it failed. Then
                  ``top_syndrome``: one pass of two iterations whose hard
                  decisions meet every parity check after the second
                  iteration fails. The codeword must come out once without
                  ``host_error``, with ``FAILS`` unchanged and ``STATUS``
                  bit 6 clear.
``interferer``    The samples of ``top_interferer`` (section 3.6) four times,
                  with ``DEC_CFG``'s pass field at 0, 1, 2 and 3. The chip
                  takes 0 as one pass. Its codeword must end with
                  ``host_error`` after one and two passes and decode after
                  three. Every byte is compared with
                  the integer model, and after each play ``FAILS``,
                  ``FRAMES`` and ``STATUS`` bits 0 and 6 are checked, then
                  the two bits are cleared.
================  ===========================================================

3.3 Frame latency
-----------------

``FIGURE frame_latency`` counts ``clk`` cycles from the rising ``afe_clk``
edge that carries the last sample of the measured frame to the rising
``host_clk`` edge that transfers its last byte. The bench finds that sample
itself: it counts each phase's samples from its ``afe_frame`` strobe and takes
the sample numbered ``(2 + NSYM) 286``, with ``NSYM`` from the ``FRAME_LEN``
value written. The measured frame of ``top_workload`` and of the
``top_latency`` cases is phase 0, whose frames of phases 1 and 2 are still
arriving when it ends, so it is the first frame out. The run fails if another
phase comes out first. The latency of every other frame is printed for
information.

The bench's ``clk`` runs at 8.334 ns, because its half period is rounded to
the 1 ps precision, while the figure divides by 8.333 ns. With the fraction of
a cycle before the first ``clk`` edge, the figure holds 10 cycles at rate 1/2
and 12 at rates 3/4 and 5/6 that the chip does not spend (specification,
section 12.2).

3.4 Resets tested
-----------------

The resets that the chip bench applies are listed in the table below.
``rst_n`` is held low for 100 ns, the minimum of the interface
specification, and falls and rises at random points of every clock. A soft
reset is the shortest that the registers allow: a write of 1 to
``CTRL.soft_reset`` followed at once by a write of 0.

The first access after each reset comes at the earliest point that the
interface specification allows, read as follows. After ``rst_n`` an SPI
transfer may start at once, with its first rising ``spi_sclk`` edge 50 ns
later. The ``clk`` domain leaves reset on the 2nd rising ``clk`` edge and the
``afe_clk`` side on the 2nd ``afe_clk`` edge after that, each plus one for a
metastable first stage, so the first frame strobe comes on the 4th rising
``afe_clk`` edge after the 3rd rising ``clk`` edge, later than the
datapath's release. The interface specification takes every sample carried
by an ``afe_clk`` edge 10 ``clk`` cycles (83.3 ns) or more after the last
rising ``spi_sclk`` edge of the write that clears ``CTRL.soft_reset``, so
the first frame strobe after a soft reset comes on such an edge.

============================  =======================  =================================
Reset                         When                     Then
============================  =======================  =================================
``rst_n`` alone               Start of ``workload``.   ``top_workload`` from the first
                              It falls and rises 5 ns  ``afe_clk`` edge that may carry
                              after ``afe_clk``        a frame strobe, every byte
                              edges, with phase 0      compared. The phase 0 samples
                              samples on the edges     must not be taken.
                              before the fall and on
                              the two edges after the
                              rise.
``rst_n`` alone, or with      Eight times, at random   ``ID``, ``CTRL``, ``FRAME_CFG``
``CTRL.soft_reset`` set       instants after the       and ``STATUS`` read back at
(every second time)           first ``spi_sclk`` edge  their reset values.
                              of an SPI write, and
                              samples without strobe
``rst_n`` alone               30 ns before the 32nd    ``IRQ_MASK`` reads 0, so the
                              rising ``spi_sclk``      write that ended in reset was
                              edge of a write          not taken.
``rst_n`` alone               Mid-frame, samples       SPI write of ``IRQ_MASK`` with
                              without strobe running   its first ``spi_sclk`` edge
                              through it               50 ns after the release, read
                                                       back.
Soft reset alone              Mid-frame, samples       The case's first frame strobe
                              without strobe running   on the ``afe_clk`` edge 4.5 ns
                              through it               after the earliest that must
                                                       take it, 10 cycles after the
                                                       clearing write's last
                                                       ``spi_sclk`` edge. Every byte
                                                       compared, no stale sample.
Soft reset alone              Mid-output of phase 1,   Bytes before it are compared,
                              phase 1 and phase 2      none may follow. The case's
                              codewords still in the   frame strobes come on the last
                              decoder                  three ``afe_clk`` edges before
                                                       the 32nd ``spi_sclk`` edge of
                                                       the clearing write, the last
                                                       5 ns before it, and its other
                                                       samples after the release. No
                                                       frame may start. The case then
                                                       decodes in full.
``spi_cs_n`` high             Between SPI transfers    The next transfer starts after
                              (``spi`` run)            exactly 100 ns. Sixteen writes
                                                       back to back, then a write
                                                       clocked in with ``spi_cs_n``
                                                       high, which is not taken.
============================  =======================  =================================

During every run the bench checks that ``host_valid`` and ``irq`` are low
while ``rst_n`` is low, that ``spi_miso`` is 0 while ``spi_cs_n`` is high and
outside the data bits of a read, that ``host_clk`` runs two cycles high and
two low with no short pulse through a soft reset, and that the east outputs
change only on the ``clk`` edge one cycle after the edge that raises
``host_clk``. The ``spi_miso`` check is left out for a transfer that a reset
cut, because its remaining bits reach the chip as a new transfer.

The partition bench applies ``ctl_soft_rst`` for one cycle, the minimum of
the pipeline section, and for four, and ``rst_n`` for two cycles from a
random point of the cycle, released between edges as the top's synchronizer
releases it. Its accesses after each reset are those of section 2.4.

3.5 Register and BIST timing
----------------------------

The interface specification applies a write within 5 cycles after its 32nd
rising ``spi_sclk`` edge, and the control section passes the write request
through a synchronizer whose crossing takes three ``clk`` cycles. ``irq``
follows ``IRQ_MASK`` one cycle later. In the ``spi`` run, with a ``STATUS``
bit set and ``CTRL.irq_enable`` on, a write that unmasks that bit must raise
``irq`` on the 3rd to 7th rising ``clk`` edge after the write's last
``spi_sclk`` edge. The present RTL raises it on the 5th. A write that
reached the register before crossing would raise it on the 1st.

The BIST controller ends 20,504 cycles after it takes the start, which is
applied after the last ``spi_sclk`` edge of the ``BIST_CTRL`` write.
``STATUS[4]`` follows at the time that the interface specification, section
5, gives. The ``spi`` and ``bist`` runs each read ``BIST_STATUS`` with the
command byte's last edge 40 cycles before the controller ends. The value is
taken within 5 cycles, so it must be busy
(``0x0001``), although its data bits leave on ``spi_miso`` about 60 cycles
after BIST has ended. The next read, about 500 cycles later, must show the
pass (``0x0002``). A chip whose read data followed the register while it
is shifted out would show the pass in the first read, and a BIST that ends
more than 40 cycles early or about 500 late fails one of the two. The read
request crosses as a toggle. The ``spi`` run's read is the 54th since the
chip reset and the ``bist`` run's the first, so the toggle falls in one and
rises in the other.

3.6 Integer model
-----------------

The expected bytes of ``top_workload``, the ``top_latency`` cases,
``top_passes`` and the ``top_interferer`` cases come from
``model/chip.py``, which computes the chip's receive path with the integer
arithmetic of the specification: the impulse detection and framing of the
front end, the FFT with its rounding, the erasure weights, the preamble
estimate, the demapper, the soft symbols, the refinement and the pass
sequence of the frame controller, around the bit-exact decoder of the
reference model. It takes every sample of the phase since the datapath left
reset, where the impulse detection's running mean starts. The bytes of a
codeword that fails are then known exactly. The posterior of a decode that
does not converge depends on every channel LLR, and the later passes on
every step of the refinement, so a change of one low-order bit anywhere in
that path changes some of these bytes.

The model reads one point that the specification does not spell out. A
refinement whose stream ends inside a pair walks that pair's symbols up to
the end and refines its two carriers from them. In ``top_workload`` the
stream of each codeword ends after two of the seven symbols of pair 34. The
stream of ``top_passes`` fills whole pairs.

Phase 0 of ``top_workload`` starts with 63 silent samples and a full-scale
impulse, the 64th sample, which is the last that the impulse detection
averages without judging it. A sample that the west port took before the
case would make the impulse a judged sample, which a mean of 0 erases
together with most of preamble symbol 0, and every failed codeword would
change. The ``workload`` run therefore puts phase 0 samples on the pins on
the ``afe_clk`` edges before ``rst_n`` falls and on the two edges after it
rises, none of which the interface specification lets the chip take.

``top_interferer`` is one 16-QAM frame of one rate-3/4 codeword (``W`` = 3,
four data symbols) at a carrier SNR of 14 dB, from channel seed 18, with
on-bin interferers 4 dB below the carrier power on carriers 31 and 14 from the
first sample on. Their bins turn by close to half a turn from one symbol to
the next (phase index 64 and 65 of 128), so the two preamble symbols differ by
almost twice the interferer. The stored noise variance of the preamble is then
12 times that of the same frame without the interferers on carrier 31 and 8
times on carrier 14, and the mean noise is 1.5 times as large, which raises
the median over the other 70 carriers 1.2 times. By the integer model the
codeword fails passes 1 and 2 with eight iterations each and decodes in four
iterations of pass 3. Each refined carrier has four symbols, so the coherence
test of the refinement compares ``P / R`` with ``t[4] = 0.906``
(specification, section 6.6). It finds the interferer of carrier 14 in both
refinements (0.96 and 4.36) and that of carrier 31 in neither (0.77 and 0.70).
With the interference estimate held at 0 after each refinement the codeword
fails all three passes, and without the interferers it decodes on pass 1. The
generator asserts these three results and fails otherwise, and
``model/selftest.py`` computes them again from the case files. The copies
``top_interferer_pass1`` and ``top_interferer_pass2`` hold the same samples
with ``DEC_CFG`` allowing one and two passes, so their expected bytes carry
the error flag and the model's data of the codeword's last, failed pass.
``top_interferer_pass0`` holds them with the pass field at 0, which the
chip takes as one pass, and its expected bytes are those of
``top_interferer_pass1``. The self-test checks its field, samples and bytes
against that copy, and failed when the field was set to 1 in a copy of the
case. On
the cases of release 1.0 (channel seed 11), with one bit of byte 10 of
``top_interferer.expect.hex`` changed in a copy of the cases, the
``interferer`` run failed on that byte (``byte 10: 02f, expected 02e``), and
with one data bit of a failed byte of ``top_interferer_pass1`` changed it
failed on byte 4. These two runs were not repeated on the cases of seed 18.

Release 1.0's case used channel seed 11. With the refinement of release 1.1
that frame finds no coherent interferer (0.80 and 0.82 on carrier 31, 0.47
and 0.73 on carrier 14) and fails all three passes, so the case now uses
seed 18, the first from 12 upward that gives the three results above.
Release 1.0's refinement decodes the frame of seed 18 on pass 2, with the
interference estimate kept and with it held at 0. The case therefore shows
that the cancellation of release 1.1 works on the chip, and the search below
shows what it gains over release 1.0. ``top_passes`` moved from channel seed
201 to 202 for the same reason, because with the new refinement the second
codeword of seed 201 needs pass 3. Seed 202 again fails the first codeword
on all three passes and decodes the second on pass 2.

The cancellation is judged by ``model/search.py``. It receives every frame of
four sets with the refinement of release 1.0 (``model/release_1_0.py``) and
with that of the specification, each with the interference estimate kept and
held at 0, and prints a table for each set. A frame counts as decoded when
every codeword converges within three passes. The sets are listed below.

1. Design: the 1,440 frames with which the refinement was designed (16-QAM,
   rate 3/4, ``W`` = 3, four data symbols, one codeword), with one to three
   on-bin interferers 0, 2 or 4 dB below the carrier power on carriers 31,
   14 and 22, at a carrier SNR of 13 to 16 dB and channel seeds 1 to 40.
2. Fresh: 1,440 frames of the same kind from channel seeds 1001 to 1040,
   which were not used while the refinement was designed. It was run once
   for each arithmetic form of the kept design, as given below.
3. Clean: 1,440 frames of the same format without an interferer, at a
   carrier SNR of 12 to 15 dB, where pass 1 starts to fail (seeds 2001 to
   2360).
4. Full-size: 360 frames of four 16-QAM rate-3/4 codewords (``W`` = 10, 28
   data symbols) with one on-bin interferer 0, 3, 6, 9 or 12 dB above the
   carrier power on a carrier that follows the seed, at a carrier SNR of 14
   to 16 dB (seeds 3001 to 3024), so that ``J`` carries over between
   codewords.

A refined carrier has four symbols in sets 1 to 3 and seven in set 4. On
sets 1, 2 and 4 the frames decoded only with the cancellation must outnumber
those decoded only with the estimate held at 0, and the latter must be at
most 1% of the set. On set 3 release 1.1 must decode on a later pass at least
as many frames as release 1.0. The script also runs a two-bin test: one
full-size frame (carrier SNR 16 dB, seed 3001) with an interferer 12 dB above
the carrier on carrier 31, whose bin turns by close to half a turn a symbol,
and on carrier 44, close to a whole turn (phase index 3 of 128). ``|J|`` must
lie within 1 dB of the injected interferer after the frame's second
refinement, and every codeword must decode.

The baseline was taken at commit 185437a (``python3 model/search.py --jobs
14``), where the specified refinement was still that of release 1.0, so its
two rows agreed on every set: cancel only 6, 4 and 3 against held only 66,
61 and 9 on sets 1, 2 and 4, and 160 later-pass decodes on set 3. The table
below gives the run of commit 3065f88 (``python3 model/search.py --jobs
5``), which holds the refinement of the specification and the check sweep of
the LDPC specification (section 3.4). Its release 1.0 rows differ from the
baseline by the check sweep alone, since the same script on the model before
the sweep gave the baseline's rows again. "Both" counts the frames decoded on a later pass
with the estimate kept and held, "cancel only" and "held only" those decoded
with one of them alone, and "later pass" all later-pass decodes with the
estimate kept.

=========  ==========  ======  ====  ======  ====  =======  =====
Set        Refinement  Pass 1  Both  Cancel  Held  Neither  Later
                                     only    only           pass
=========  ==========  ======  ====  ======  ====  =======  =====
Design     1.0         920     227   6       69    218      233
Design     1.1         920     275   12      8     225      287
Fresh      1.0         795     215   2       55    373      217
Fresh      1.1         795     261   6       4     374      267
Clean      1.0         944     147   6       37    306      153
Clean      1.1         944     183   1       0     312      184
Full-size  1.0         181     78    3       9     89       81
Full-size  1.1         181     69    14      1     95       83
=========  ==========  ======  ====  ======  ====  =======  =====

Release 1.1's refinement meets the set criteria: cancel only 12, 6 and 14
against held only 8, 4 and 1 (limits 14.4, 14.4 and 3.6), and 184
later-pass decodes against 153 on set 3. In a separate model run on the same
frames, before the check sweep, on carriers without an interferer the
coherence test passed in 27 of 29,002 refinements of set 1 (0.09%), 43 of 31,644 of set 3
(0.14%) and 119 of 46,901 of set 4 (0.25%), counted in a separate model run
with the same frames. In set 4, 36 of the 119 were on carriers that still
held a ``J`` from an earlier false alarm in the same frame.

Three designs were judged on sets 1 and 4 before set 2 was run, with the
exact arithmetic of commit 3872424. Their figures, cancel only against held
only, are given in the table below.

============================================  ==========  ==========
Design                                        Set 1       Set 4
============================================  ==========  ==========
Test at 1%, variance rule of release 1.0      1 / 30      5 / 2
Test at 1%, left-over variance                17 / 31     10 / 1
Test at 0.1%, left-over variance (kept)       13 / 11     10 / 1
============================================  ==========  ==========

At 1%, 11 of the 24 losses of the second design came from clean carriers that
took a false ``J``. The design was fixed before set 2 was first run. The kept
design was then computed in three arithmetic forms, and set 2 was run once for
each. The later forms were made for the floorplan's area, not for the search.
The exact form took about 124,000 um2 of cells in ``chan_est`` and gave a
first placement at 55.2% against the floorplan check's limit of 54% (52% and
its tolerance of 2%). The second form took the mean of ``f`` with the
reciprocal ``M[n] = round(256 / n)`` and kept the exact products. The final
form, that of the specification, also builds the threshold and the left-over
variance from shifted copies of ``R``. Its first placement read 54.0% on a
trial build of commit 10b470b and 54.1% in run 013 (commit a154769, the same
logic with its tables in functions of constants), over the 54% that the
floorplan check allows.
The figures of each form, cancel only against held only, are given in the
table below. The second form was not committed, and no placement of it was
recorded.

======================================  =======  =======  =======  ============
Form                                    Set 1    Set 2    Set 4    First
                                                                   placement
======================================  =======  =======  =======  ============
Exact (commit 3872424)                  13 / 11  9 / 6    10 / 1   55.2%
8-bit mean, exact products              15 / 11  7 / 7    13 / 1   not recorded
Shifts (commit e3c741c, specified)      16 / 8   9 / 4    14 / 1   54.1%
======================================  =======  =======  =======  ============

The first placement of the specified form read 53.99% once the top was
synthesized with more effort and for area (run 014, commit e6e9a67, and run
015); the RTL is the same.

On set 2 the second form missed its criterion (7 against 7), and the exact
and the final forms met it (9 against 6, and 9 against 4).

The acceptance is missed in the points listed below, and the script ends
with ``ACCEPTANCE MISSED``. The causes were checked again with the final
model. Points a and b are listed misses: ``model/search.py`` runs the two-bin
test on every run, whatever ``--sets`` names, and ``model/selftest.py``
reports both as ``MISS`` lines with their figures on every run, counts them
apart from its passes, and then exits with status 3 (1 when a check fails).
The figures below are those of ``python3 model/selftest.py`` at commit
3065f88.

a. The two-bin test fails on both carriers. On carrier 31 ``|J|`` after the
   second refinement is 1,654 against an injected 1,595 (+0.3 dB), but
   codewords 0 and 1 fail every pass (codewords 2 and 3 decode on pass 2).
   On carrier 44 no coherent estimate forms (``|J|`` is 0 against 1,599),
   codewords 0 and 1 fail every pass and codeword 2 decodes on pass 3.
   Release 1.0's refinement fails codewords 0 and 1 on both carriers. The causes lie in the preamble
   estimate, not in the refinement. On carrier 31 the preamble symbols
   differ by almost twice the interferer, which raises the mean noise 16.6
   times and the stored variance of the other carriers by a median of 9.6
   times, so every carrier's LLRs stay small. The test finds the interferer
   in all six refinements (``P / R`` from 0.95 to 36.9 against
   ``t[7] = 0.688``), and with the other carriers' variance formed from the
   mean noise of the same frame without the interferer all four codewords
   decode on pass 1. On carrier 44 the interferer turns by 3/128 of a turn a
   symbol, so it stands in the sum of the preamble symbols, and the
   preamble's channel estimate absorbs it: ``H`` differs from that of the
   frame without the interferer by 1,586 FFT units, against a channel of 415
   and an interferer of 1,599. The residual then holds the interferer times
   the data symbol, which is not coherent (``P / R`` from 0.33 to 0.51
   against 0.688 in all six refinements). With the estimate word of the
   frame without the interferer on carrier 44, the frame decodes (codeword 0
   on pass 2, the others on pass 1). Neither cause is addressed in release
   1.1.
b. The frame of release 1.0's ``top_interferer`` (channel seed 11) fails
   all three passes with the new refinement, so the case uses seed 18, as
   given above. The model check that release 1.0's case made is kept for the
   seed-11 frame: with the interference estimate kept, a codeword fails pass
   1 and decodes on pass 2 or 3, and with it held at 0 it does not decode.
   ``model/selftest.py`` reports it as missed on every run::

       MISS release 1.0's top_interferer frame: seed 11: codeword 0 fails pass 3;
            P / R carrier 31 0.80, 0.82; carrier 14 0.47, 0.73 against t[4] = 0.906;
            no codeword fails pass 1 and decodes on pass 2 or 3

   The coherence test finds neither interferer in either refinement. The
   same check with release 1.0's refinement is met (the codeword decodes on
   pass 2) and is reported as a pass, which shows that the check can pass.
   The seed-18 case stays as it is.
c. On set 4 release 1.1's refinement decodes 83 frames on a later pass,
   against 81 with release 1.0's (run of commit 3065f88). Before the check
   sweep it was 88 against 87, and it mostly changed which frames decode:
   with the estimate kept, 9 frames decoded only with the new refinement and
   8 only with release 1.0's.

4 Port assertions
=================

Both benches check the port protocols in every run with the assertions listed
in the table below. None of them judges an output before the first reset has
acted, as section 1.4 describes. Verilator simulates two states, so the
checks for unknown values act only in a four-state simulator.

===================================  ==========  ==================================
Property                             Bench       Check
===================================  ==========  ==================================
``dec_valid`` within the credit      Partition   No byte into a full receiver
``ctl_done`` a single-cycle pulse    Partition   Never high two cycles in a row
Posterior read latency               Partition   The same for every read, and no
                                                 data without a read
Outputs at rest in ``rst_n``         Both        Every output of the partition 0,
                                                 also an eighth of a cycle after
                                                 the fall; ``host_clk``, the east
                                                 outputs, ``spi_miso`` and
                                                 ``irq`` 0
Outputs at rest in soft reset        Partition   Every output but ``bist_fail``
                                                 0 in each cycle after the
                                                 boundary register took
                                                 ``ctl_soft_rst``
No unknown control output            Both        After the first reset
``host_valid`` held while not taken  Chip        Byte and flags unchanged until
                                                 transferred
East output timing                   Chip        Changes one ``clk`` cycle after
                                                 the ``host_clk`` rise only,
                                                 every change counted
``host_clk`` waveform                Chip        Two cycles high, two low
``spi_miso`` at rest                 Chip        0 while ``spi_cs_n`` is high and
                                                 outside read data
===================================  ==========  ==================================

4.1 Host port timing exceptions
-------------------------------

The sign-off constraints hold two multicycle exceptions at the east port,
which the chip bench checks at the pins. The east outputs may change only on
the ``clk`` edge one cycle after the edge that raises ``host_clk``. The
assertion runs at every falling ``clk`` edge of every chip run, compares the
byte, its three flags and ``host_valid`` with their values one cycle earlier,
and counts each change as a check. A run that takes a host byte with no
change counted fails. A bench variant that expects the change two cycles
after the rise fails at the first change, so the assertion can fail. Every
run but ``spi``, which moves no byte, sees between 74 (``passes``) and 2,356
(``latency56``) changes.

``host_ready`` is sampled only three ``clk`` cycles after the edge that
raises ``host_clk``. In the ``aligned`` run, with ``host_ready`` otherwise
low, the bench raises it for exactly one ``clk`` edge at each of the four
offsets from that edge in turn, for four bytes. After pulses on the rising
edge itself and one and two cycles after it, the byte and ``host_valid`` must
stand unchanged and no byte may have been taken. After a pulse three cycles
after it, exactly one byte must have been taken at the next ``host_clk``
rise, and the outputs must show the next byte on the ``clk`` edge after that
rise, as the interface specification's host timing section says. The next
byte must then stay while ``host_ready`` is low.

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
         refinement cycles cannot be seen at the pins. ``make
         frame-account`` measures them inside the chip (section 8.1).
DR-4     Chip ``resets``: soft reset in mid-frame with samples arriving
         through it, then the case from the first ``afe_clk`` edge after the
         release, and a soft reset in mid-output with codewords still in the
         decoder and frame strobes just before its release, then the case in
         full. Partition ``reset``: a start or a load in the fourth cycle
         after ``ctl_soft_rst``, the first that takes transfers, and refused
         accesses in the third.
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
RR-6     Chip ``workload``, ``latency34`` and ``latency56``: the worst-case
         frame at rates 1/2, 3/4 and 5/6, each giving ``FIGURE
         frame_latency``. Partition ``workload``: every rate's iteration
         against the pipeline section's table.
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
                                       ``ctl_done``, but for the cycle of the
                                       ignored start of the ``busy`` run. The
                                       port table and the pipeline section do
                                       not say whether the decoder takes them
                                       at ``ctl_start`` or reads them while
                                       busy, so no check depends on a change
                                       during a decode.
``bist_wen`` and ``bist_ren`` both     Not defined by the port table. The
high                                   partition bench never drives both, and
                                       the chip's controller never does.
Earliest application of a write        The interface specification gives only
                                       the latest, 5 cycles. The bench takes
                                       the control section's crossing as the
                                       earliest: no register changes before
                                       the 2nd rising ``clk`` edge after the
                                       32nd ``spi_sclk`` edge.
``bist_port`` on single-port macros    Both values are used, and every fail
                                       flag must stay 0 either way.
Partition after ``rst_n`` alone        No recovery is given. The top never
                                       releases it without ``ctl_soft_rst``,
                                       so the bench applies them together
                                       and checks the fourth cycle after
                                       ``ctl_soft_rst``. After ``rst_n``
                                       alone it starts in the fourth cycle.
Iteration boundary of the decoder      The next iteration is read three
                                       cycles after the last update, one more
                                       than the pipeline section says, as
                                       fitted in section 2.3. The ROM order
                                       section's restart, ``2 d + 8`` cycles
                                       after the last row group's start, is
                                       the same boundary.
Chip after a reset                     The earliest accesses of section 3.4,
                                       with one extra edge for a metastable
                                       first stage where the interface
                                       specification allows one.
``bist_wen`` with ``bist_men`` low     No access. The port table names
                                       ``bist_men`` the BIST memory enable, so
                                       nothing may be written with it low.
Refinement stream ending inside a      The pair's symbols up to the end of the
pair                                   stream are used. This happens in
                                       ``top_workload`` at pair 34 (two of its
                                       seven symbols), and the model agrees
                                       with the RTL there.
=====================================  ========================================

7 Results
=========

The listed misses of this plan are the two of section 3.6: the two-bin test
(point a) and release 1.0's ``top_interferer`` frame, channel seed 11
(point b). ``model/selftest.py`` reports both as ``MISS`` with their figures
on every run and never counts them as passes, and ``model/search.py``
reports the two-bin test on every run.

The table below gives the result of each run on release 1.3's RTL, built by
Verilator (``--binary --timing``) as the sign-off command builds it, with the
simulation's wall time on one core. The chip runs are at commit 89997fd and
the partition runs at commit b2fdf16, which adds eight words to the
partition's ``syndrome`` run. In the sign-off run at 89997fd the bench check
built both benches and passed every run, in 51 s for the partition and in
217 s for the chip, whose check notes that the runs took 191 s in all. The
partition's check at b2fdf16 took 110 s in the release run. Each run's binary
was then timed alone with the check's own command line, one run after
another, in a single pass on a machine running other jobs (load average 8.2
before and 8.9 after, on 15 cores). The partition runs took 4.9 s in all and
the chip runs 148.4 s, well over the 40 s that the sign-off command asks
for. The ``backtoback,ranges`` run takes 43.9 s of the total, and the
``workload``, ``latency34`` and ``latency56`` runs take 49.7 s.

==============================  ======  ========  =================================================
Run                             Result  Time (s)  Figures
==============================  ======  ========  =================================================
Partition ``workload``          Pass    3.04      ``iteration_cycles`` 778, ``lanes`` 8,
                                                  ``loop_excess`` 8. Iterations of 205 and 286
                                                  cycles at ``W`` = 1 and 3
Partition ``rates``             Pass    0.48
Partition ``zero``              Pass    0.14
Partition ``backpressure``      Pass    0.42
Partition ``reset``             Pass    0.16
Partition ``bist``              Pass    0.24
Partition ``busy``              Pass    0.14
Partition ``syndrome``          Pass    0.24
Chip ``workload``               Pass    15.0      ``frame_latency`` 97,469
Chip ``latency34``              Pass    15.7      ``frame_latency`` 115,414
Chip ``latency56``              Pass    19.0      ``frame_latency`` 116,123
Chip ``modes``                  Pass    18.0
Chip ``erased``                 Pass    4.7
Chip ``aligned``                Pass    2.9
Chip ``backtoback,ranges``      Pass    43.9
Chip ``spi``                    Pass    0.9       ``irq`` on the 5th ``clk`` edge after the write
Chip ``resets``                 Pass    9.6
Chip ``bist``                   Pass    4.9
Chip ``passes,syndrome``        Pass    6.2
Chip ``interferer``             Pass    7.6       Last byte 5,604, 9,191 and 10,997 cycles after
                                                  the last sample at one, two and three passes
==============================  ======  ========  =================================================

Release 1.3 gives a frame latency of 97,469, 115,414 and 116,123 cycles at
rates 1/2, 3/4 and 5/6, against 88,132, 104,205 and 105,069 in release 1.2.
The latencies differ by the check sweeps alone (specification, section
12.3). Every run passes against expected bytes that the check sweep did not
change.

7.1 Mutants
-----------

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and runs both benches on each. The table below
gives the figures of run 021 (release 1.3) with the benches of this plan:
the partition's from its release run, the top's from the check run again
on run 021's build with the bench of commit e089a78. The partition's draw
is run 020's, where its control draw left P-98 alive, lane 4's running zero
flag updated outside ``search_valid``, which the eight one-lane words of
``ldpc_syndrome`` now catch (section 2.2). The top's draw is that of
releases 1.1 and 1.2 (runs 017 and 019) moved by one place from mutant 26
on, because ``frame_range_pkg`` adds a site: C-26 is new, C-27 to C-32 are
the former 26 to 31, and the former C-32 left the draw. The command proves
C-5, C-6 and C-23 equivalent and leaves C-14 undecided. C-26 takes a pass
field of 0 as 0, so a frame that fails pass 1 runs four passes. It survived
run 021's bench, which played no pass field of 0, and ``top_interferer_pass0``
(section 3.2) now catches it, so the top again catches 25 of 30.

=============  ========  ========  ====  ==========================================
Level          Draw      Caught    Bar   Survivors
=============  ========  ========  ====  ==========================================
``ldpc_dec``   All       26 of 30  26    9, 14, 17, 26
``ldpc_dec``   Control   18 of 20  14    99, 101
``madras_rx``  All       25 of 30  26    12, 14, 15, 25, 29
``madras_rx``  Control   17 of 20  14    94, 105, 106
=============  ========  ========  ====  ==========================================

The checks added for the mutants are listed in the table below, with the
mutants that they catch. ``P-`` marks the partition's draw and ``C-`` the
chip's, with the number that the mutant check gives.

=============================================  ================================
Check                                          Mutants caught
=============================================  ================================
Partition ``bist``: ``bist_wen`` without       P-19, port B of ``u_llr0``
``bist_men`` is no access (section 2.2)        enabled in the port A passes
Chip ``passes`` and ``workload``: every byte   C-2, C-7, C-17, C-18, C-27,
of failed codewords against the integer        C-98, C-100, C-108, C-110
model (section 3.6)
Chip ``workload``: phase 0 samples around the  C-19, AFE phase register not
chip reset, none of which may be taken         reset
(sections 3.4 and 3.6)
Chip ``resets``: frame strobe 4.5 ns after     ``afe_clk`` inverted at the
the earliest edge that must take it after a    clock mux (C-32 of runs 017 to
soft reset (section 3.4)                       020, not in run 021's draw)
Chip ``interferer``: ``top_interferer_pass0``  C-26, a pass field of 0 taken
with the pass field at 0 (section 3.2)         as 0
=============================================  ================================

Each of the checks fails its mutant's run on the first byte or strobe that
the mutant changes. The integer model catches the refinement mutants because
``top_passes`` needs the refinement to decode its second codeword and sends
the bytes of the failed first, and ``top_workload`` runs three passes on
each of its four failed codewords. It catches the decoder and FFT mutants
because the bytes of a decode that does not converge follow every channel
LLR.

The survivors are listed below with the reason why no specified behaviour
at the ports differs.

==========  =========================================  ================================================
Mutant      Change                                     Why no specified behaviour differs
==========  =========================================  ================================================
P-9         Edge buffer entries not reset              The update stage fetches only entries that the
                                                       search stage pushed earlier in the same decode.
P-14        Edge generator running from reset          ``running`` is set by every start and never
                                                       cleared. Set from reset, it only lets the
                                                       generator run before the first start, whose
                                                       initialization clears every stage.
P-17        Message base bit 0 cleared by a start      The start also clears ``out_valid``, and the
                                                       base is reloaded in the next cycle, before it
                                                       is used.
P-26        A comparison that sets the pending flags   Not shown. The command names the comparison
            with bit 3 of the read's word slot         but not which flag it serves. Every bench run
            inverted                                   passed with it, the timed decodes at every
                                                       rate and ``W`` of 8 to 10 and the exact results
                                                       at ``W`` of 1 to 3 and 10 among them. The same
                                                       change made to the comparison of one word slot
                                                       for every block column, for each slot from 0
                                                       to 9, fails the bench every time.
P-99        Edge buffer head reloaded every cycle      The head is used only in update cycles, each
                                                       one cycle after a fetch, where it holds the
                                                       fetched entry either way.
P-101       ``u_msg1`` collar compares a read issued   The port table does not define ``bist_wen``
            with ``bist_wen`` high                     and ``bist_ren`` high together (section 6),
                                                       and the chip's controller never raises both.
C-12        Bit 4 of the host FIFO count stuck at 0    ``dec_ready`` falls once 7 entries are taken,
                                                       and the decoder puts at most 8 more bytes on
                                                       ``dec_valid`` from the first cycle in which it
                                                       is low (control section), so the count stays
                                                       at 15 or below and bit 4 is never set.
C-15        BIST element register toggles while idle   It changes only the background that the
                                                       controller presents while ``bist_en`` is low,
                                                       which no collar or macro uses. At a start the
                                                       element is loaded as before.
C-25        FFT buffer read data not reset             Every use of it follows a read of the FFT
                                                       engine or of the BIST collar.
C-29        Estimate memory read capture left on       The datapath is held in reset from eight cycles
            during BIST                                before a BIST start until two cycles after the
                                                       enable falls at every macro, so no functional
                                                       read meets the BIST enable.
C-94        ``u_msg0`` collar compares a read issued   The chip's controller never raises
            with ``bist_wen`` high                     ``bist_wen`` with ``bist_ren``.
C-105       FFT write queue: one bit of entry 1        Entry 1 takes the bit of every word pushed
            written with every push                    while it waits. Result words come in pairs at
                                                       least four cycles apart and leave within that
                                                       time, so entry 1 is always empty before the
                                                       next pair arrives. The FFT results of every
                                                       symbol of ``top_workload`` and ``top_passes``
                                                       reach the integer model's bytes unchanged.
C-106       Partition ``zw`` register loaded in        The chip's ``W`` comes from ``FRAME_CFG``,
            every cycle but the start                  which may change only in soft reset, and the
                                                       soft reset also resets the partition.
C-14        Edge generator's shift split: its first    The split's valid flag is cleared as before, so
            payload register also loads while the      the payload loaded then belongs to no valid
            split is cleared                           entry, and it leaves the split only inside
                                                       entries that are not valid, which the edge
                                                       generator passes on as not valid and the
                                                       decoder never takes. ``make mutant-proofs``
                                                       proves the split's valid flags, shifts and
                                                       every valid payload the same, and ``make
                                                       mutant-proof-edge-gen`` every valid edge of
                                                       the whole generator.
==========  =========================================  ================================================

C-6, the FFT write queue's entry addresses not reset, is no longer a
survivor: the command proves it equivalent since run 019. ``make
mutant-proofs`` still proves it on the queue (section 8).

The top catches 25 of 30 mutants, one fewer than the command's bar of 26,
and C-14 is the fifth survivor. The command's proof of C-14 ends undecided
in runs 019, 020 and 021 and in the CI runs of their commits, where it was
decided in runs 015 and 017 on the same split and edge generator with
release 1.1's ROM. C-14 changes no output, so no test can
catch it, and a testbench may not reach inside the design. The item is a
tool row of ``signoff/pending``, and ``make mutant-proofs`` stands in for it
(section 8). In release 1.1 the same row stood for C-6, whose proof ended
undecided in runs 013, 015, 016 and 017 under CPU limits that the command's
patience setting does not raise (run 016).

The checks added before these are those of sections 2.2 (``reset`` on the
last byte, every rate at ``W`` = 8 to 10), 3.5 and 4 (outputs at rest). They
catch P-102 (``dec_last`` not reset), C-90 (read data loaded in every cycle
after an odd read) and C-107 (``IRQ_MASK`` written before the request has
crossed).

8 Own sign-off scripts
======================

The sign-off command checks each level on its own. The project's scripts
measure what it does not: timing and the clock tree flat across both levels,
the targets of the requirements that the command has no check for, the
TopMetal2 spacing rule, the placed floorplan, the four-state reset and the
scan shift. ``make signoff-checks`` runs every one of them, whatever the
others give, and fails if any fails. Each script prints one ``PASS`` or
``FAIL`` line per item. It fails on a missing or unreadable input, on a
report that it cannot parse and on an item that finds nothing to measure,
because a check that cannot run fails.

8.1 Scripts and limits
----------------------

The table below lists the scripts, the make target that runs each one, what
it measures and its limit. The limits are the specification's.

=================================  ======================  ==============================================  ===================
Script                             Target                  Measures                                        Limit
=================================  ======================  ==============================================  ===================
``flow/scripts/spef.tcl``          ``LEVEL-spef``          Parasitics of the level's final database,       Input of flat
                                                           extracted with the kit's RC rules into          timing and a
                                                           ``build/LEVEL/final/LEVEL.spef``                hand-off view
``scripts/flat_timing.tcl``        ``flat-timing``         Setup and hold of the chip with the             Slack of 0 ns
                                                           partition's netlist, at the slow and fast       or more
                                                           corners in the func, shift and mbist modes
``scripts/flat_timing.tcl``        ``flat-timing``         Clock insertion from the ``clk`` pad at the     3.5 ns
                                                           slow corner
``scripts/flat_timing.tcl``        ``flat-timing``         Clock skew over every flip-flop and SRAM        0.6 ns
                                                           clock pin of both levels, at both corners
``scripts/flat_timing.tcl``        ``flat-timing``         Hold cells of both final netlists against       Under 10%
                                                           their standard-cell area
``scripts/flat_timing.tcl``        ``flat-timing``         Clock arrival at each SRAM port against the     Reported only
                                                           flip-flops that launch into it and capture
                                                           from it (hand-off table)
``scripts/macro_clock_table.tcl``  ``macro-clock-table``   Clock arrival at each SRAM port from the        12 SRAMs, every
                                                           ``clk`` pad against the flip-flops that         figure found
                                                           launch into it and capture from it, and the
                                                           worst slack at its pins, func mode, both
                                                           corners (hand-off table)
``scripts/check_targets.py``       ``signoff-scripts``     Insertion, skew and hold cells from the         3.5 ns, 0.6 ns,
                                                           flow's own reports of the top                   under 10%
``scripts/check_tm2.py``           ``signoff-scripts``     TopMetal2 space beside lines wider than 5 um    5 um over a run
                                                           in the top's final GDS (the kit's TM2.bR)       of 50 um
``scripts/check_floorplan.tcl``    ``check``               Utilization, macros, halos, pads, pins,         52% and 55%, the
                                                           routing layers and scan chains of each          settings of each
                                                           placed level                                    level
``scripts/check_floorplan.tcl``    ``check-final``         The same on the routed databases, where it      No signal wire
                                                           reports utilization without judging it and      above Metal5
                                                           measures the rule that signals route on
                                                           Metal1 to Metal5 at the top, whose limits
                                                           hold no top-layer item
``scripts/fill_timing.py``         ``fill-timing``         Setup and hold of each level extracted with     Slack of 0 ns
                                                           its metal fill as a grounded net, against       or more with
                                                           the same extraction without it, every mode      the fill
                                                           and both corners
``scripts/flat_timing.tcl``        ``flat-timing-fill``    Setup and hold of the chip as ``flat-timing``,  Slack of 0 ns
                                                           on the extractions of both levels with their    or more
                                                           metal fill as a grounded net
                                                           (``FLAT_PARASITICS=fill``)
``tests/proofs/write_queue.sby``   ``mutant-proofs``       The FFT write queue against a copy without      Proof passes
                                                           the reset of its entry addresses (mutant C-6):
                                                           the same valid flag and data, and the same
                                                           address whenever the head is valid, from a
                                                           common reset, by PDR
``scripts/spare_table.tcl``        ``spare-table``         The top's spare cells in the ECO database:      42 clusters of
                                                           every cluster whole and placed, its gates       14 cells, as the
                                                           held from the repairs, every input on a tie     settings give
                                                           cell and every output open. It writes the
                                                           listing and the integration notes' table
``tests/reset_x``                  ``reset-x``             No control output unknown after reset, on the   No failure
                                                           RTL with the kit's models
``tests/scan_shift``               ``scan-shift``          Shift through every chain of the final          No mismatch, every
                                                           netlists                                        flip-flop chained
``scripts/checks.mk``              ``clock-slew-limit``    Whether the constraints limit the slew on       None set
                                                           clock paths
``tests/bist_faults``              ``bist-faults``         Memory BIST of the RTL on SRAM models with      Every session as
                                                           injected stuck-at and coupling faults, and      listed
                                                           the failing macros that it reports
``scripts/frame_account.py``       ``frame-account``       Every ``clk`` cycle of the measured frame of    The steps add up
                                                           the chip bench's ``workload``, ``latency34``    to ``FIGURE
                                                           and ``latency56`` runs, given to one step of    frame_latency``,
                                                           the frame schedule by ``tb/frame_account.sv``   every run passes
                                                           bound into the bench, on the RTL
=================================  ======================  ==============================================  ===================

Run 016 also ran an own check of antennas, ``antenna-strict``: a copy of
the kit's antenna deck, edited at run time so that a driver joined only
through a higher metal protects no wire below it, over the top's whole GDS.
It found no item in run 015's layout. The check was taken out in commit
da588d2, because the requirements let the project write no copy, wrapper or
test of the sign-off command's checks, antennas among them, and use the
kit's files only as the kit has them. The antenna sign-off of both levels is
the command's. The concern behind it stays listed as a weakness found by
reasoning (integration notes, section 13): the top reads the partition as
its LEF abstract, so the wires from the partition's drivers to the top's
gates are judged with the drivers' diffusion given only as the LEF's
``ANTENNADIFFAREA``, and run 016 was the one look at them in the whole GDS.

``bist-faults`` runs on the RTL alone, outside ``make signoff-checks``.
Section 2.5 describes its runs. ``spare-table`` also runs outside
``make signoff-checks``, on the top's ECO database.

``frame-account`` also runs on the RTL alone, outside ``make signoff-checks``.
``python3 scripts/frame_account.py`` runs the three latency runs side by side
on one thread each, writes the account by rate to
``build/frame_account/account.rst`` and fails when a run fails, when a step of
the monitor has no place in the schedule, or when a run's steps do not add up
to its ``FIGURE frame_latency``. The monitor reads the units' state codes as
constants of its own, and reports with ``$error`` a strobe that comes in
another state than its code says, such as an edge issued outside the decoder's
``RUN`` state. At commit 89997fd the 147 steps of each run added up to
97,469, 115,414 and 116,123 cycles, the figures of section 7, and the script
took 25 s. With a step left out (``--drop``) the script fails, as section 8.6
gives. The specification's section 12 gives the account itself.

The floorplan check judges utilization only at the first placement
(``check``), against the level's target and tolerance. At later stages
(``check-final``) it reports the figure and does not judge it. The
requirements and the plan define the starting utilization at the first
placement. The clock tree and the repairs add cells after it, so the figure
of a later stage measures those cells and not the floorplan, and judging it
against the starting target could fail a floorplan that meets it.

8.2 Flat timing
---------------

``flat-timing`` runs one session for each corner and mode, six in all, at
the same time by default (``FLAT_SESSIONS``). A session takes about half a
minute and 0.5 GB. It reads the Liberty of one corner for the cells, the
SRAMs and the pads, the top's final netlist and the partition's, and links
them with the hierarchy kept. The partition's instance is the one cell of
the top's netlist whose master is ``ldpc_dec`` (``u_core.u_ldpc``). The
parasitics are those that the sign-off command extracted for the corner in
its whole runs of both levels. The top's SPEF is read for the top and the
partition's with ``-path`` for that instance. The flow's own extraction
(``FLAT_PARASITICS=flow``) puts about 1.6 pF on the net of each bond pad,
most of it on the I/O cell's pad pin, where sign-off's timing takes the pins'
capacitance alone (0.23 pF). Every pad then takes about 1.5 ns longer, and
the flat timing with the flow's files missed setup by 2.45 ns on paths that
sign-off passes with 0.57 ns. The top's constraints are read in each mode, which they take from
``SIGNOFF_MODE``. Clocks are propagated, and 5% on-chip variation applies to
cells and nets, early and late.

The nets at the partition's ports appear in both SPEF files, and their two
parts are summed. Every driven net must carry parasitics. A driver whose
output drives nothing has no net and is counted apart, and so are the 48 nets
from the chip's ports through the bond pads to the I/O cells, which the
sign-off extraction leaves to the pins' capacitance. The script then
reports the worst slack and the total negative slack of setup and of hold,
and fails where either worst slack is negative. The worst slack of the paths
through the partition's ports, which neither level times alone, is printed
for information. The worst paths go to ``build/madras_rx/flat/CORNER_MODE.paths``.

8.3 Clock figures
-----------------

The clock figures come from the func sessions. Every arrival is the latest
arrival of the rising ``clk`` edge, with the late derate. Insertion is
counted from the input of the ``clk`` pad cell to the latest flip-flop or
SRAM clock pin. Skew is the latest less the earliest arrival over the
flip-flops of both levels and the 28 SRAM clock pins (port and BIST clock of
each port). The hold cells are those that hold repair names ``hold``, at the
clock tree and again at global routing, counted on both final netlists.

The per-macro table is written for each corner to
``build/madras_rx/flat/sram_clock_CORNER.csv`` and ``.txt``. It has one row
for each port of each of the 12 SRAMs (14 rows). A row gives the arrival at
the port's clock pin and at its BIST clock pin, the number and the earliest
and latest arrival of the flip-flops that launch into the port's inputs and
capture from its outputs, and each of these less the clock pin's arrival.
The check fails if an SRAM has no launching or no capturing flip-flop. The
lead of the clock pin over its latest flip-flop is reported against the
0.15 ns that the clock tree was planned for. That figure is a design budget
and no target of the requirements, so it is not judged.

``macro-clock-table`` writes the table of the integration notes from the same
netlists and parasitics, one session for each corner in the func mode
(``scripts/macro_clock_table.tcl``). Arrivals are counted from the input of
the ``clk`` pad cell. The launching flip-flops are those of the port's own
inputs, without its BIST inputs, and the capturing ones are all that read its
data output. The setup and hold slacks are the worst at any pin of the port,
BIST inputs included. The script fails if the netlists hold other than 12
SRAMs, if a port has no launching or no capturing flip-flop, or if any figure
of a row is missing, such as an arrival or a constrained path into or out of
the port. ``make macro-clock-doc`` copies the RST tables into the notes. It
does not check the parasitic annotation, which ``flat-timing`` checks on the
same files.

8.4 Clock-path slew
-------------------

The constraints of both levels set no slew limit on clock paths
(``set_max_transition -clock_path``), so no script measures the slew at the
clock tree's pins. ``clock-slew-limit`` fails if such a limit is added, until
a script measures it.

8.5 Results
-----------

The figures below come from ``make signoff-checks`` on the layout of run 004,
with the parasitics of the whole sign-off runs 005 (``ldpc_dec``) and 006
(``madras_rx``). The timing figures are given in the table below.

======  =====  ================  ============  ===============  ===========
Corner  Mode   Setup WNS (ns)    Setup TNS     Hold WNS (ns)    Hold TNS
======  =====  ================  ============  ===============  ===========
slow    func   +0.263            0.000         +0.083           0.000
slow    shift  +14.063           0.000         +0.083           0.000
slow    mbist  +0.263            0.000         +0.083           0.000
fast    func   +3.136            0.000         +0.025           0.000
fast    shift  +19.798           0.000         +0.025           0.000
fast    mbist  +3.136            0.000         +0.025           0.000
======  =====  ================  ============  ===============  ===========

The paths through the partition's ports keep 2.455 ns of setup and 0.714 ns
of hold at the slow corner, and 6.146 ns and 0.225 ns at the fast corner.

The clock and area figures are given in the table below.

=========================================  ==============  ==============  ============
Figure                                     Slow            Fast            Limit
=========================================  ==============  ==============  ============
Insertion from the ``clk`` pad             2.236 ns        0.967 ns        3.5 ns
Skew over flip-flops and SRAM clock pins   0.262 ns        0.121 ns        0.6 ns
Top's flip-flops (6,120)                   2.271 to        0.967 to        n/a
                                           2.534 ns        1.088 ns
Partition's flip-flops (5,959)             2.415 to        1.024 to        n/a
                                           2.501 ns        1.061 ns
SRAM clock pins (28)                       2.363 to        0.975 to        n/a
                                           2.463 ns        1.066 ns
Largest lead of an SRAM clock pin          0.144 ns        0.104 ns        0.15 ns
                                           (``u_fb_b1``)   (``u_fb_b1``)   (plan)
Hold cells of both levels                  1,208 cells, 15,898 um2,        Under 10%
                                           1.05% of 1,515,847 um2
=========================================  ==============================  ============

The per-macro table of the slow corner is given below. The launch and
capture columns give the earliest and latest arrival at the flip-flops, with
their number in parentheses, and the lead is the latest of them less the
clock pin's arrival.

==============================  ======  =========  ====================  ====================  =======
SRAM                            Port    Pin (ns)   Launch (ns)           Capture (ns)          Lead
==============================  ======  =========  ====================  ====================  =======
``u_est_mem``                   A       2.429      2.349 to 2.471 (89)   2.344 to 2.459 (64)   0.042
``u_fb_a0``                     A       2.395      2.375 to 2.507 (91)   2.393 to 2.483 (64)   0.112
``u_fb_a1``                     A       2.387      2.367 to 2.507 (91)   2.395 to 2.483 (64)   0.120
``u_fb_b0``                     A       2.395      2.375 to 2.507 (91)   2.368 to 2.494 (64)   0.112
``u_fb_b1``                     A       2.363      2.375 to 2.507 (91)   2.369 to 2.488 (64)   0.144
``u_fb_c0``                     A       2.423      2.375 to 2.507 (91)   2.401 to 2.513 (64)   0.091
``u_fb_c1``                     A       2.463      2.375 to 2.507 (91)   2.401 to 2.532 (64)   0.069
``u_fft_buf``                   A       2.429      2.372 to 2.531 (91)   2.387 to 2.470 (64)   0.103
``u_ldpc/u_llr0``               A       2.416      2.457 to 2.484 (25)   2.450 to 2.492 (32)   0.076
``u_ldpc/u_llr0``               B       2.417      2.449 to 2.501 (57)   2.449 to 2.479 (32)   0.084
``u_ldpc/u_llr1``               A       2.429      2.449 to 2.493 (25)   2.454 to 2.494 (32)   0.066
``u_ldpc/u_llr1``               B       2.431      2.451 to 2.501 (57)   2.453 to 2.494 (32)   0.070
``u_ldpc/u_msg0``               A       2.416      2.425 to 2.485 (91)   2.426 to 2.481 (64)   0.069
``u_ldpc/u_msg1``               A       2.402      2.431 to 2.478 (91)   2.451 to 2.494 (64)   0.092
==============================  ======  =========  ====================  ====================  =======

The flow's own report gives 2.200 ns of insertion and 0.304 ns of skew at the
slow corner, because it adds the span of the partition's flip-flops from the
partition's own build to the arrival at the partition's clock pin. Its
hold-cell figure (636 cells, 0.97%) counts only the cells that the clock-tree
stage added at the top. The flat figures are the measured ones.

On the layout of run 008, with the antenna diodes beside the partition's
inputs and the parasitics of runs 007 and 008, every session passed again:
setup +0.231 ns and hold +0.071 ns at the slow corner, setup +3.101 ns and
hold +0.016 ns at the fast corner, insertion 2.259 ns, skew 0.272 ns and
0.129 ns, 1,200 hold cells (1.03%), and a largest SRAM lead of 0.127 ns.

The other scripts gave the results of the table below on the run-004 layout.

=================================  ============================================================  ========
Script                             Result                                                        Verdict
=================================  ============================================================  ========
``scripts/check_targets.py``       Insertion 2.200 ns and 0.999 ns, skew 0.304 ns and 0.176 ns,  PASS
                                   636 hold cells (0.97%)
``scripts/check_tm2.py``           22,009 TopMetal2 polygons, 190 of them wider than 5 um,       PASS
                                   no space under 5 um beside them
``scripts/check_floorplan.tcl``    ``ldpc_dec`` 55.6% and every item met. ``madras_rx`` 52.5%,   PASS
                                   chains of 3,105, 3,104, 3,105 and 3,104, spread 0.0%
``check-final``                    Routed databases: no signal wire above Metal5 at either       PASS
                                   level, ``madras_rx`` 53.3% after routing, chains as placed
``reset-x``                        ``ldpc_dec`` 5,200 checks and ``madras_rx`` 3,608 checks,     PASS
                                   no failure
``scan-shift``                     ``ldpc_dec`` chains of 1,490, 1,490, 1,489 and 1,490, and     PASS
                                   ``madras_rx`` of 3,105, 3,104, 3,105 and 3,104, no mismatch,
                                   every flip-flop on a chain
``clock-slew-limit``               No clock-path slew limit in the constraints                   n/a
=================================  ============================================================  ========

Two more scripts cover the partition's inside in the top's GDS, which the
sign-off command's DRC of the top takes as a black box. Its copy keeps the
partition's wires and drops their via cells, and it does not count the 218
markers that this leaves inside (run 008).
``scripts/check_min_area.py`` merges Metal1 to Metal5 over the whole flat GDS
and fails on any polygon under the kit's minimum area (M1.d to M5.d). On the
top's GDS of run 008 it found none among 2,845,398, 770,584, 174,829, 49,036
and 24,162 polygons. On the command's copy, its bad input, it found the same
149, 26, 41 and 2 areas as the kit's deck. ``scripts/check_partition_gds.py``
compares the partition's cell in the top's GDS with the partition's own GDS
by a digest of their shapes and instances, and passed. Against the
partition's stream before the SRAM layouts are merged it failed. Both run in
``signoff-scripts``.

The floorplan check of the routed databases was seen to fail on a copy of
the top's DEF with one Metal3 segment moved to TopMetal1 (``FAIL
layers/signals: 1 signal nets or pins above Metal5``).

The floorplan check first traced the partition's segments of the top's
chains 1 and 3 to no end. It followed an inverter only where a second
inverter drove on directly, and in those segments buffers and delay cells
stand between the two. It now follows buffers, delay cells and inverters
alike.

8.6 Runs on bad inputs
----------------------

Each script was run once on a bad input to see it fail. The runs used copies
of the current build in a scratch folder. The table below gives the input,
the command and the lines that it printed. Every run exited with a non-zero
status.

=================================  ===============================================  ==========================================================
Script                             Bad input and command                            Output
=================================  ===============================================  ==========================================================
``scripts/flat_timing.tcl``        Limits lowered by the environment,               ``FAIL insertion/slow: 2.130 ns ... at most 1.0``,
                                   ``SKEW_LIMIT_NS=0.1 INSERTION_LIMIT_NS=1.0``     ``FAIL skew/slow: 0.235 ns ... at most 0.1``,
                                   ``HOLD_LIMIT_PCT=0.5 make flat-timing``          ``FAIL skew/fast: 0.108 ns ... at most 0.1``,
                                                                                    ``FAIL hold_cells: 1208 hold cells ... under 0.5%``
``scripts/flat_timing.tcl``        The partition's SPEF cut off after 26 MB,        ``FAIL parasitics/slow/func: SPEF not read``, then
                                   ``make flat-timing``                             ``FAIL session/slow_func: no setup result`` and the like
                                                                                    for every item of every session
``scripts/flat_timing.tcl``        The partition's SPEF with half of its nets       ``FAIL parasitics/slow/func: 17074 driven nets without
                                   removed, ``make flat-timing``                    parasitics``, and hold then fails at both corners
                                                                                    (-0.662 ns slow, -0.278 ns fast)
``scripts/flat_timing.tcl``        No partition SPEF                                ``FAIL inputs/slow/shift: .../ldpc_dec.spef is missing or
                                                                                    empty``
``flow/scripts/spef.tcl``          No final database, ``make ldpc_dec-spef``        The database is not found and the rule stops with the
                                                                                    log's last lines
``scripts/check_targets.py``       Clock report cut after 700 bytes                 ``FAIL clock_report: 0 corners in clock_tree_cut.rpt``
``scripts/check_targets.py``       No hold-cell report                              The script stops on the missing file
``scripts/check_tm2.py``           Two TopMetal2 lines 6 um wide, 3 um apart over   ``3.000 um apart over 80.0 um at (0.0, 6.0) to
                                   80 um, in a GDS of their own                     (80.0, 9.0)``, ``FAIL tm2_spacing: 1 places under
                                                                                    5.0 um beside a line wider than 5.0 um over 50 um``
``scripts/check_floorplan.tcl``    No placed DEF, ``make ldpc_dec-check``           The DEF is not found and the check stops
``reset-x``                        RTL list without ``rtl/lib/reset_sync.sv``,      The simulation does not compile, and the target fails
                                   ``make reset-x-ldpc_dec``
``scan-shift``                     ``scan_chains.txt`` giving chain 0 one           ``scan-shift ldpc_dec chain 0: length 1491, delay 1490,
                                   flip-flop more, ``make scan-shift-ldpc_dec``     140 mismatches, FAIL``, ``scan-shift ldpc_dec: 1 of 4
                                                                                    chains failed``
``scripts/macro_clock_table.tcl``  The top's netlist with ``A_CLK`` of ``u_fb_a1``  ``FAIL macro_clock/slow: u_core...u_fb_a1.u_sram/A_CLK:
                                   left unconnected, in a scratch build,            no arrival of clk``, ``... port A: no constrained setup
                                   ``make macro-clock-table``                       path from it`` and the same for hold, the same three at
                                                                                    the fast corner, ``FAIL session/slow: no complete
                                                                                    table`` and ``FAIL session/fast``
``scripts/fill_timing.py``         A log with one setup slack of -0.010 ns with     ``FAIL fill_timing/x: func slow setup slack -0.010 ns
                                   fill, and a log with no timing or shape count    with fill``; ``FAIL fill_timing/None: the log gives no
                                                                                    count of fill shapes`` and ``... gives no timing``
``flat-timing-fill``               A fill SPEF with ``*C_UNIT`` raised from 1.12    ``FAIL setup/slow/func: worst slack -0.703 ns ...``,
                                   to 1.4 pF (25% more capacitance),                and make exited with status 2
                                   ``make flat-timing-fill``
``mutant-proofs``                  The copy without the reset of the entries'       ``engine_0 (abc pdr) returned FAIL``, an assertion on the
                                   data instead of their addresses                  head's data
``scripts/spare_table.tcl``        Release 1.0's ECO database, which has no         ``FAIL spares: cluster 0 is missing``, and the same
                                   spares, ``make spare-table``                     for the other clusters
``tests/bist_faults``              The run list with the 18 fault sessions of       ``session 0: failing macros u_fb_a0, expected u_fb_a1``
                                   ``fb_a0`` expecting ``u_fb_a1``,                 and 17 more, ``fb_a0 19 FAIL``, ``bist-faults: 14 runs,
                                   ``make bist-faults BIST_FAULTS_LIST=FILE``       236 BIST sessions, 1 failed``
``scripts/frame_account.py``       The FFT of the last symbol left out of the sum,  ``frame account of workload: FAIL, the steps add up to
                                   ``--reuse --drop front.fft``                     95,477 cycles, FIGURE frame_latency is 97,469``, the
                                                                                    same for the other two runs, ``frame account: FAIL,
                                                                                    account.rst not written``
=================================  ===============================================  ==========================================================

The runs of ``antenna-strict-bad`` and ``scripts/antenna_report.py`` on bad
inputs, and the first CI run of that target, which failed on a report saved
beside the input, are recorded in run 016; both were taken out with the
check.

The TopMetal2 run first passed the two lines. The script measured the
separation between the metal and its own wide parts, which finds nothing
because the two layers overlap. It now measures the space between any two
lines and keeps the places where one side is a wide part. The top's final
GDS passes the mended check.
