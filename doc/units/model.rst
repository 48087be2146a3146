.. ============================================================================
.. model.rst : reference model and test cases
.. ============================================================================

9 Reference model
=================

The reference model in ``model/`` is written in Python with numpy. It encodes,
modulates and decodes frames as sections 2 and 3 specify, adds a powerline
channel, and writes the test cases of ``tests/cases/``. The LDPC decoder is
bit-exact with ``ldpc_dec``. The receiver is a floating-point reference that
need not match the top level's arithmetic, because the top-level testbench
compares only decoded bytes and error flags.

9.1 Parts
---------

The model's files are listed in the table below.

====================  ========================================================
File                  Function
====================  ========================================================
``ldpc_codes.py``     Base matrices and the decoder's ROM format
``ldpc_schedule.py``  Row offsets and block column order of the decoder's ROM
                      (section 3.10), and the ROM itself
``ldpc_rom_order.py`` That order as a table, written by ``ldpc_schedule.py``
``ldpc.py``           Encoder, word permutation and bit-exact decoder, in the
                      ROM's order
``ofdm.py``           Frame settings and the transmitter of one phase:
                      interleaver, constellations, preamble, IFFT and cyclic
                      prefix
``channel.py``        Echo response, Gaussian noise, one narrowband interferer
                      and impulse bursts, all drawn from one seed
``receiver.py``       Reference receiver of one frame
``chip.py``           Integer model of the chip's receive path, with the
                      arithmetic that this specification gives
``make_cases.py``     Writes every case file of ``tests/cases/``
``selftest.py``       Checks the model and reads every case file back
====================  ========================================================

The frame settings hold the register fields as written and the values that
the chip takes from them. Fields outside their ranges are taken as the
interface specification (section 3) gives, and every part of the model uses
the values taken.

``python3 model/make_cases.py`` rewrites the cases, and the output is the same
on every run. ``python3 model/selftest.py`` checks the encoder (every rate and
``W``), the decoder, the receiver, and every case file, which it decodes again
and compares with its expected results. It also decodes 48 codewords in the
ROM's order and in the base order and requires equal results, checks that
the committed ROM is the one that the committed order writes, and that the
start rules of ``ldpc_schedule.py`` give the cycles measured on the base
order. It checks that the codeword of ``top_syndrome`` and every converging
word of ``ldpc_syndrome`` converge on the check sweep and on no iteration, as
their cases require. It exits with status 1 when a check fails. On every run
it also reports the two listed misses of the verification plan (section 3.6)
as ``MISS`` lines with their figures, never counted as passes: release
1.0's ``top_interferer`` frame (channel seed 11), which under this release's
refinement does not fail pass 1 and decode on pass 2 or 3, with ``P / R`` of
the coherence tests on carriers 31 and 14 against ``t[4]``; and the two-bin
test of ``model/search.py``, on carriers 31 and 44. It exits with
status 3 when only those misses stand, so no run with a miss exits with 0. The
same seed-11 check under release 1.0's refinement is met and reported as
``PASS``, which shows that the check can pass. ``chip.refine`` takes an
optional list, ``trace``, for the figures of its coherence tests; the model's
arithmetic is the same with it.

9.2 Decoder details
-------------------

Sections 3.3 and 3.4 leave a few points open. The decoder and the model
resolve them as follows.

* The hard decision of an LLR is its sign bit, so an LLR of zero counts as 0
  in the parity of section 3.4 step 1 and in the comparison of ``L'_e`` with
  ``L_e``. A zero ``L'_e`` fails the iteration by the rule of section 3.4.
* When two edges share the smallest ``|Q_e|``, ``idx`` is the first of them in
  increasing block column order and ``min2`` equals ``min1``.
* A message of magnitude 0 is 0 whatever its sign.
* The decode stops after the first iteration that passes. When iteration
  ``max_iter`` fails, the decode is converged when the sign bits of the
  posteriors left by it give a zero syndrome and no posterior is zero, which
  is the check sweep of section 3.4.
* ``ctl_iterations`` counts the iterations run, the passing one included. It
  equals ``max_iter`` when no iteration passes, whatever the check sweep
  finds.
* An iteration is judged over all its layers. Layers always run to the end of
  the iteration, even after a check has failed.

The specified 8-bit posterior limits the channel LLRs that the decoder can
use. A posterior at +127 has lost what its messages added, so in the next
iteration ``Q_e = sat(L_e - R_e)`` drops far below the true value and can
change sign. A codeword whose channel LLRs reach about 64 then diverges
whenever its first iteration does not pass, even with a single bit in error.
The reference receiver therefore limits its channel LLRs to -31..+31, and
the cases were checked to decode with limits of 20 and 31. The demapper must
keep its LLRs in a similar range.

9.3 Transmitter
---------------

The transmitter follows sections 2.1 to 2.3. The points below are its own
choices.

* The preamble LFSR has stages 1 to 9, all 1 at the start. Each step outputs
  stage 9, shifts every stage up by one and loads stage 1 with stage 5 XOR
  stage 9. Its first outputs are 1 1 1 1 1 1 1 1 1 0 0 0 0 0 1 1 1 1 0 1.
* Stream bits beyond ``24 Z`` carry the same LFSR sequence, restarted for
  each codeword.
* A symbol's 256 samples are the real inverse FFT of a spectrum that holds
  carrier ``c`` in bin ``33 + c`` and its conjugate in bin ``223 - c``. The
  gain gives a mean of 300 counts rms. Samples are rounded to the nearest
  integer and limited to -2047..+2047.
* The channel's carrier SNR is the mean received carrier power over the noise
  power of one FFT bin.

9.4 Reference receiver
----------------------

The receiver blanks every sample of a frame whose magnitude exceeds ``K``
times the mean magnitude of the frame's unblanked samples (three
refinements), so its detector looks at the whole frame and is not the
front end's. A symbol with ``n`` blanked samples among its 256 gets the
erasure weight ``(256 - n) / 256``. The channel and noise of each carrier
come from the two preamble symbols, the noise smoothed over nine carriers.
The max-log demapper scales each LLR by the inverse noise variance and by 2
and limits it to -31..+31. A pass that fails refines the channel and noise
estimate by least squares over the preamble and the codeword's decided
symbols. The estimate carries over to the next codeword. Interference is
not cancelled.

Every top-level case is checked before it is written. A frame that must
decode has to decode within the case's pass limit with this receiver, with
five variants of it (LLR scale 1 or 4, limit 20, one noise figure for all
carriers, no refinement), and with the same noise 2 dB stronger. A frame that
must fail has to fail with every variant.

The exact cases take their expected bytes from the integer model of the
chip, including the bytes of the codewords that do not decode, which the
bench then compares too. They are ``top_workload``, the ``top_latency``
cases, ``top_passes``, the ``top_interferer`` cases, ``top_nsym0``,
``top_nsym29``, ``top_ncw6`` and ``top_syndrome``.

9.5 Case files
--------------

Every case file holds hexadecimal numbers, one to a line, without a header,
so that ``$readmemh`` reads it. ``tests/cases/README.rst`` lists the cases.

A partition case ``NAME.llr.hex`` holds 64-bit lines. Line 0 is the number
of codewords. Each codeword then gives a header line, ``24 W`` LLR words in
address order (lane ``l`` in bits ``8 l + 7 .. 8 l``), and its
``(24 - rows) W`` expected bytes packed eight to a line (byte 0 in bits
7 to 0, the last line padded with zeros). The header fields are listed in
the table below. The expected results are the bit-exact decoder's, including
the bytes of codewords that do not converge.

========  ============================================
Bits      Field
========  ============================================
1:0       Rate: 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6
7:4       ``W``
11:8      ``max_iter``
15:12     Expected iterations
16        Expected converged
========  ============================================

A top-level case ``NAME`` has four files. ``NAME.cfg.hex`` lists the
register writes that the testbench makes over SPI before the first sample,
one ``{addr[7:0], data[15:0]}`` to a line, and ends with ``ffffff``.
``NAME.info.txt`` describes the case in a few lines: settings, channel,
the reference receiver's result, the expected byte count and the last
sample of every frame. ``NAME.afe.hex`` holds one line per ``afe_clk``
cycle, and ``NAME.expect.hex`` one line per host byte, ending with ``fff``.
Their fields are listed in the table below.

=====================  ========  ============================================
File                   Bits      Field
=====================  ========  ============================================
``NAME.afe.hex``       15        0
                       14        ``afe_frame``
                       13:12     ``afe_phase`` (3 = no sample)
                       11:0      ``afe_data``
``NAME.expect.hex``    11        ``host_error``
                       10        ``host_last`` (last byte of a frame)
                       9:8       ``host_phase``
                       7:0       ``host_data``
=====================  ========  ============================================

In ``NAME.afe.hex`` every group of eight lines is one sample period of the
phases. Phase ``p`` takes line ``p`` of a group when it has a sample and
carries ``3000`` there otherwise. Lines 3 to 7 of every group are ``3000``.
A phase's sample ``n`` of the case is in group ``n``. After the last line the
testbench keeps sending ``3000`` until every expected byte has left.

The expected bytes come frame by frame, in the order of the frames' last
samples, the lower phase first when two frames end in the same group. A
frame's codewords follow in order, each with its information bytes. The
data of a byte whose error flag is set is written as 0 and is not compared.
A frame that must be dropped gives no bytes.
