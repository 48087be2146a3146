.. ============================================================================
.. estimator.rst : frame store, channel estimator, demapper and soft symbols
.. ============================================================================

6 Channel estimation and demapping
==================================

Four units sit between the FFT and the decoder. ``frame_store`` keeps each
phase's frame in two frame-buffer macros. ``chan_est`` computes a channel
estimate, an inverse noise variance and an interference estimate for each
phase-carrier, keeps them in ``u_est_mem`` and refines them after each pass.
``demapper`` equalizes the stored carriers of one codeword and writes their
max-log LLRs into the decoder's channel area. ``soft_symbol`` turns the
decoder's posterior LLRs into soft constellation points for the refinement.
The wrapper ``estimator_path`` holds all four and is reset by ``dp_rst_n``,
except the memory wrappers, which are reset by ``rst_n``.

All arithmetic below is on integers. ``x >> n`` is a right shift of a
non-negative value, ``x >>> n`` an arithmetic right shift of a signed value
(rounding toward minus infinity), and ``sat(x, a, b)`` limits ``x`` to the
range ``a`` to ``b``.

6.1 Frame buffers
-----------------

Each phase has two 512x64 macros (``u_fb_a0`` and ``u_fb_a1`` for phase 0,
``u_fb_b0`` and ``u_fb_b1`` for phase 1, ``u_fb_c0`` and ``u_fb_c1`` for
phase 2). A frame-buffer word is one FFT word (section 4.4): carrier ``2p`` in
bits 31 to 0 and carrier ``2p + 1`` in bits 63 to 32, each with I in bits 11
to 0, Q in bits 23 to 12 and the erasure weight in bits 31 to 24. Word ``n``
is held in the first macro for ``n`` below 512 and at address ``n - 512`` of
the second macro otherwise.

The FFT word of data symbol ``s`` and pair ``p`` is stored at word
``36 s + p``. The two preamble symbols are stored too, symbol 0 at word ``p``
and symbol 1 at word ``36 + p``, where the estimator reads them back. Data
symbol 0 overwrites that area one symbol period (about 28,600 cycles) later,
long after the preamble estimate of section 6.3 has been taken. Words of
``fft_symbol`` 30 and 31 are not stored. ``frame_store`` writes an FFT word
into its macro in the cycle after the word arrives, and it signals the
estimator with the write of the last word of preamble symbol 1.

The two read ports serve ``chan_est`` and ``demapper``. A request is granted in
its own cycle, and its data arrive in the third cycle after the grant, straight
from the read registers of the memory wrappers through the port's select
gates. Each
phase's pair of macros is arbitrated alone, in the fixed order below. A
refused request is held until it is granted.

========  ==========================  ==============================================
Priority  Requester                   Note
========  ==========================  ==============================================
1         FFT write                   Cannot be held off
2         ``chan_est`` read           Preamble estimate and refinement
3         ``demapper`` read
========  ==========================  ==============================================

In normal operation the requests never meet on one phase. A phase is locked
from its frame's first data symbol until the frame is decoded, so no FFT word
arrives for a phase that is being demapped or refined, and ``frame_ctrl`` runs
the demapper and the refinement one after the other.

6.2 Estimate memory
-------------------

``u_est_mem`` holds one word for each phase-carrier, at address ``72 n + c``
for phase ``n`` and carrier ``c`` (216 words). The word's fields are listed in
the table below.

========  ==========  =======================================================
Bits      Field       Meaning
========  ==========  =======================================================
11:0      ``H_I``     Channel estimate, I, signed, FFT units per unit symbol
23:12     ``H_Q``     Channel estimate, Q, signed
28:24     ``E``       Noise exponent, the noise variance lies in
                      ``[2^E, 2^(E+1))`` (sections 6.3 and 6.6)
30:29     ``F``       Inverse noise variance step, 0 to 3
31        none        0
41:32     ``A``       16-QAM decision threshold, unsigned (section 6.3)
52:42     ``J_I``     Interference estimate, I, signed, at the phase of
                      data symbol 0, in steps of 2 FFT units: the field
                      holds ``J_I / 2`` (section 6.6)
63:53     ``J_Q``     Interference estimate, Q, signed, as ``J_I``
========  ==========  =======================================================

The inverse noise variance is ``v = (4 + F) 2^-(E+3)``. ``J_I`` and ``J_Q``
are even and reach -2,046 to +2,046 FFT units, and every formula below uses
them in FFT units. The single port is
shared in the fixed order below. Requests are granted in their own cycle, the
command is registered at the macro, and read data arrive in the third cycle
after the grant.

========  ==================================  ====================================
Priority  Requester                           Note
========  ==================================  ====================================
1         ``chan_est`` estimate write         From a fixed pipeline, never held
2         ``chan_est`` read                   Two words a pair during refinement
3         ``demapper`` read                   Two words a pair
========  ==================================  ====================================

The demapper and the refinement never run together. A preamble estimate of
another phase can run beside either of them, and then delays the demapper's
reads by up to 72 cycles.

6.3 Preamble estimate
---------------------

``chan_est`` keeps a pending flag per phase, set by the last preamble word.
When it is idle it serves the pending preambles first, lowest phase first, and
then a pending refinement. A refinement command that arrives during a preamble
estimate waits, and its ``rf_done`` comes later by the same time. The estimate
reads the two preamble words of each pair from the frame buffer twice, first
to find the mean noise and then to write the estimate words. One squarer
serves both passes and the refinement. It takes ``D`` and then ``H`` of each
carrier in the second pass, so that pass reads one word every other cycle. The
estimate takes 237 cycles.

The preamble value ``P[c]`` of section 2.1 comes from a 9-stage register
seeded with ones. Carrier ``c`` takes stage 9, then the register shifts by one
stage and stage 1 takes stage 9 XOR stage 5. The first 24 bits ``b[c]`` are
``111111111000001111011111``, and ``P[c] = 1 - 2 b[c]``.

With ``Y0`` and ``Y1`` the carrier's values in preamble symbols 0 and 1 (12-bit
I and Q), each component is computed as follows:

1. ``H = sat(floor(P (Y0 + Y1) / 2), -2048, 2047)`` for I and Q.
2. ``D = Y0 - Y1`` and ``N[c] = (D_I^2 + D_Q^2) >> 1``.
3. ``M = (57 S) >> 12``, where ``S`` is the sum of ``N[c]`` over the 72
   carriers of the phase, so ``M`` is their mean.
4. ``G = H_I^2 + H_Q^2`` and the noise variance
   ``V = max((N[c] + M) >> 1, G >> 10, 16)``. The second term caps the
   carrier's signal-to-noise ratio at 30 dB, which keeps ``A`` in its field.
5. ``E`` is the position of the leading one of ``V`` (4 to 24), and
   ``F = 3 - ((V >> (E - 2)) mod 4)``, so that ``(4 + F) / 8`` approximates
   ``2^E / V`` within 13%.
6. ``A = min(1023, ((((81 G) >> 8) (4 + F)) >> (E + 2)))``.
7. ``J_I = J_Q = 0``.

The erasure weights of the preamble are not used. A partly erased preamble
gives a poorer estimate, which the first refinement corrects.

6.4 Demapping
-------------

``dm_start`` demaps codeword ``k`` of phase ``n`` (section 2.2). For each pair
``p`` from 0 to 35 the demapper reads the estimate words of carriers ``2p``
and ``2p + 1`` once, and then the frame words ``36 s + p`` of the codeword's
symbols ``s = k, k + NCW, ...`` below ``NSYM``. Each frame word gives ``2m``
LLRs, those of carrier ``2p`` first, which fill the LLR words from lane 0 in
stream order. Word ``a`` is written at ``llr_wr_addr = a``. Reading stops when
``192 W`` stream bits have been produced. When the frame holds fewer, the last
word is completed with zero lanes and the remaining words up to ``24 W - 1``
are written as zero, so every demap writes exactly ``24 W`` words. ``W`` above
10 is taken as 10. ``demapper`` and ``chan_est`` take ``NSYM`` and ``NCW``
into the ranges that the interface specification (section 3) gives, 0 symbols
as 1, above 28 as 28, 0 codewords as 1 and 5 to 7 as 4, through the functions
of ``frame_range_pkg`` that every unit uses.

A narrowband interferer exactly on the bin ``b = 33 + c`` of carrier ``c``
turns by ``2 pi b 30 / 256`` from one symbol to the next, because a symbol is
286 samples and the FFT 256. The interference estimate ``J`` is therefore held
at the phase of data symbol 0, and the interference of data symbol ``s`` (0 to
27, preamble symbols not counted) is ``J T(m) / 16`` with the phase index
``m = (15 (33 + c) s) mod 128``, which is ``((b 30 s) mod 256) / 2``. The
phasor is ``T(m) = C + jS`` with ``C = round(16 cos(2 pi m / 128))`` and
``S = round(16 sin(2 pi m / 128))``. Both come from one quarter wave, the values
of ``round(16 sin(2 pi i / 128))`` for ``i`` from 0 to 32 listed below, with
the signs and mirror of each quadrant.

::

    0  1  2  2  3  4  5  5  6  7  8  8  9 10 10 11 11
      12 12 13 13 14 14 14 15 15 15 16 16 16 16 16 16

For a carrier with value ``Y`` (12-bit I and Q), erasure weight ``w`` and
estimate word ``(H, E, F, A, J)``, the LLRs are computed as follows. Complex
products are exact before a part is shifted.

1. On passes 2 and 3, ``y = sat(Y - ((J T(m)) >>> 4), -2048, 2047)``, where
   ``J T(m)`` has the real part ``J_I C - J_Q S`` and the imaginary part
   ``J_Q C + J_I S``. On pass 1, ``y = Y``.
2. ``v = (w + 8) >> 4``, the weight in steps of 1/16 (0 to 16).
3. ``g = (((H (4 + F)) >>> 4) v) >>> 5`` for I and Q.
4. ``R = y_I g_I + y_Q g_Q`` and ``Q = y_Q g_I - y_I g_Q``, which are the real
   and imaginary parts of ``y conj(g)``.
5. ``t = max(0, E - 3)`` at 16-QAM and ``t = max(0, E - 5)`` at BPSK and
   QPSK. ``r = min(2047, |R| >> t)`` and ``q = min(2047, |Q| >> t)``, and the
   signs of ``R`` and ``Q`` are kept.
6. ``a = (A v) >> 4``.
7. Each bit's LLR has a magnitude ``L`` and a sign, and is
   ``sign min(31, L >> 1)``, so the halving rounds toward zero and a weight
   below 8 gives an LLR of 0.

The bit LLRs of step 7 are listed in the table below, for the bits in stream
order. ``sgn(R)`` is -1 for a negative ``R`` and +1 otherwise.

==========  ======  ===============================================  =========================
Modulation  Bit     Magnitude ``L``                                  Sign
==========  ======  ===============================================  =========================
BPSK        b0      ``r``                                            ``sgn(R)``
QPSK        b0      ``r``                                            ``sgn(R)``
QPSK        b1      ``q``                                            ``sgn(Q)``
16-QAM      b0      ``r`` if ``r <= 2 a``, else ``2 r - 2 a``        ``sgn(R)``
16-QAM      b1      ``|2 a - r|``                                    + if ``r <= 2 a``, else -
16-QAM      b2      as b0 with ``q``                                 ``sgn(Q)``
16-QAM      b3      as b1 with ``q``                                 as b1 with ``q``
==========  ======  ===============================================  =========================

These are the max-log LLRs of the constellations of section 2.3, scaled and
limited to -31..+31 as section 4.5 requires. With ``R_true = Re(Y conj(H))``
and a full weight, the BPSK and QPSK LLRs approximate ``4 R_true / V``, which
is the exact BPSK value and 1.41 times the exact QPSK value. The 16-QAM LLRs
are 0.79 times the exact max-log values. At 16-QAM and 20 dB an inner point
gives about 31 before the limit, so most bits of a clean symbol sit at or near
the limit and a noisy bit gets a small LLR. ``A`` is ``|H|^2 / sqrt(10)``, the
distance of the inner level from zero, on the scale of ``r``.

The weight is used in steps of 1/16. A weight below 8 (62 or more erased
samples of 256) gives zero LLRs, and any other weight differs from ``w / 255``
by at most 1/32, which moves an LLR by at most one unit.

6.5 Soft symbols
----------------

``soft_symbol`` reads the posterior words 0 to ``24 W - 1`` in order, keeps at
most four of them, and gives the estimator one carrier at a time in stream
order. It reads only after a refinement has started, so that no read is lost
to the decoder's datapath reset, which ends a few cycles after the top's, and
all four entries serve every refinement. It keeps each LLR ``L`` as its sign and ``min(|L|, 12)``. Each LLR
gives a soft bit ``u = sgn(L) U(|L|)``, in units of 1/32, with ``U(x) = 6 x``
for ``x <= 4``, ``20 + x`` for ``x`` from 5 to 11 and 32 from 12 on. The soft
constellation point, in units of 1/64 of the preamble's unit amplitude, is
given in the table below for each axis.

==========  ======  ===================================================
Modulation  Axis    Soft value
==========  ======  ===================================================
BPSK        I       ``2 u0``, and Q is 0
QPSK        I, Q    ``sgn(u) ((181 |u|) >> 7)`` with ``u0`` and ``u1``
16-QAM      I       ``sgn(u0) ((81 |u0| (64 - u1)) >> 12)``
16-QAM      Q       as I with ``u2`` and ``u3``
==========  ======  ===================================================

The 16-QAM value is ``E[(1 - 2 b0) (2 - (1 - 2 b1))] / sqrt(10)`` for
independent bits, and a codeword of undecided LLRs gives soft points of 0.

6.6 Refinement
--------------

``rf_start`` refines the estimates of phase ``n`` from the posterior LLRs of
codeword ``k``. The refinement walks the same stream as the demapper, pair by
pair, and stops at ``192 W`` stream bits. Pairs beyond the codeword's stream
keep their estimates. For a carrier with estimate ``(H, E, F, J)`` and, on
each of its codeword's data symbols ``s``, value ``Y``, weight ``w``, soft
point ``S`` and phasor ``T = T(m)`` of section 6.4, it computes:

1. ``e = sat(Y - ((J T) >>> 4) - ((H S) >>> 6), -2048, 2047)``, the residual,
   with both complex products exact before their parts are shifted.
2. ``d = e conj(S)``, ``f = (e conj(T)) >>> 4``, the residual turned back
   to the phase of data symbol 0, and ``p = e_I^2 + e_Q^2``, the residual
   power.
3. The sums of ``d``, ``f`` and ``p`` and the count ``n`` over the symbols
   with ``w >= 128``. For ``n = 0`` the word is kept as it is.
4. With ``j = ceil(log2 n)``,
   ``H' = sat(H + (sum(d) >>> (j + 7)), -2047, 2047)`` for I and Q, and
   ``G' = H'_I^2 + H'_Q^2``.
5. ``R = (sum(p) K[n]) >> 10`` is the mean residual power, and
   ``mean(f) = (sum(f) M[n]) >>> 8`` for I and Q the mean turned-back
   residual.
6. For ``n >= 3``, the updated estimate is
   ``U = sat(J + mean(f), -2047, 2047)`` for I and Q, with the power
   ``P = U_I^2 + U_Q^2``. The carrier is coherent if ``P > t[n] R``, and then
   ``J' = 2 sat((J + mean(f)) >>> 1, -1023, 1023)`` for I and Q. Otherwise
   ``J' = 0``. For ``n`` of 1 or 2 the carrier is not coherent and
   ``J' = J``.
7. A coherent carrier takes ``W = max(0, R - P)`` where both parts of
   ``J`` were 0 and ``W = R`` otherwise, and the noise variance
   ``V' = max(L[n] W, G' >> 10, 16)``. ``E`` and ``F`` are taken from ``V'``
   as in step 5 of section 6.3, whether ``V'`` is above or below the stored
   variance.
8. For any other carrier, ``V = (15 - 2 F) 2^(E-3)`` is the middle of the
   range of noise variance that ``E`` and ``F`` stand for. If ``R < V``,
   ``V' = max((R + V) >> 1, G' >> 10, 16)`` and ``E`` and ``F`` are taken
   from ``V'``. Otherwise ``E`` and ``F`` are kept.
9. ``A`` is recomputed from ``H'`` with the new ``E`` and ``F`` as in step 6
   of section 6.3, and the word is written back with ``H'`` and ``J'``.

``t[n] R`` and ``L[n] W`` contain no multiplier. Each is the sum of three
copies of its operand, each shifted right and added or subtracted as the
terms of the tables below give, where a term ``1/2^s`` stands for the operand
shifted right by ``s`` before the sum.

The reciprocals ``K[n] = round(1024 / n)`` for ``n`` from 1 to 28 are listed
below.

::

    1024 512 341 256 205 171 146 128 114 102  93  85  79  73
      68  64  60  57  54  51  49  47  45  43  41  39  38  37

The reciprocals ``M[n] = round(256 / n)`` for ``n`` from 3 to 28 are listed
below.

::

      85  64  51  43  37  32  28  26  23  21  20  18  17  16
      15  14  13  13  12  12  11  11  10  10   9   9

The coherence shares ``t[n]`` are listed in the table below with the exact
share ``t(n) = 1 - a^(1/(n-1))`` at a false-alarm rate ``a`` of 0.001 and the
rate ``(1 - t[n])^(n-1)`` that the terms give.

====  ========  ======================  ========  ==========
n     t(n)      Terms of t[n]           t[n]      Rate (%)
====  ========  ======================  ========  ==========
3     0.9684    1 - 1/32 - 1/2048       0.9683    0.101
4     0.9000    1 - 1/8 + 1/32          0.9062    0.082
5     0.8222    1 - 1/4 + 1/16          0.8125    0.124
6     0.7488    1 - 1/4 - 1/1024        0.7490    0.100
7     0.6838    1 - 1/4 - 1/16          0.6875    0.093
8     0.6272    1/2 + 1/8 + 1/512       0.6270    0.101
9     0.5783    1/2 + 1/16 + 1/64       0.5781    0.100
10    0.5358    1/2 + 1/32 + 1/256      0.5352    0.101
11    0.4988    1 - 1/2 - 1/1024        0.4990    0.100
12    0.4663    1/2 - 1/32 - 1/512      0.4668    0.099
13    0.4377    1 - 1/2 - 1/16          0.4375    0.100
14    0.4122    1/2 - 1/8 + 1/32        0.4062    0.114
15    0.3895    1/2 - 1/8 + 1/64        0.3906    0.097
16    0.3690    1/2 - 1/8 - 1/128       0.3672    0.105
17    0.3506    1/2 - 1/8 - 1/32        0.3438    0.118
18    0.3339    1/4 + 1/16 + 1/64       0.3281    0.116
19    0.3187    1/4 + 1/16 + 1/128      0.3203    0.096
20    0.3048    1/4 + 1/16 - 1/128      0.3047    0.100
21    0.2921    1/4 + 1/32 + 1/128      0.2891    0.109
22    0.2803    1/4 + 1/32 - 1/1024     0.2803    0.100
23    0.2695    1/4 + 1/64 + 1/256      0.2695    0.100
24    0.2594    1/4 + 1/128 + 1/512     0.2598    0.099
25    0.2501    1 - 1/2 - 1/4           0.2500    0.100
26    0.2414    1/4 - 1/128 - 1/1024    0.2412    0.101
27    0.2333    1/4 - 1/64 - 1/1024     0.2334    0.100
28    0.2257    1/4 - 1/32 + 1/128      0.2266    0.097
====  ========  ======================  ========  ==========

The left-over factors ``L[n]`` approximate ``(n + 1) / (n - 1)`` as 1 and two
further terms. They are listed in the table below with their error.

====  ===========  ====================  ========  =========
n     (n+1)/(n-1)  Terms of L[n]         L[n]      Error (%)
====  ===========  ====================  ========  =========
3     2.0000       1 + 1 + 1/1024        2.0010    0.0
4     1.6667       1 + 1/2 + 1/8         1.6250    -2.5
5     1.5000       1 + 1 - 1/2           1.5000    0.0
6     1.4000       1 + 1/2 - 1/8         1.3750    -1.8
7     1.3333       1 + 1/4 + 1/16        1.3125    -1.6
8     1.2857       1 + 1/4 + 1/32        1.2812    -0.3
9     1.2500       1 + 1/2 - 1/4         1.2500    0.0
10    1.2222       1 + 1/4 - 1/32        1.2188    -0.3
11    1.2000       1 + 1/4 - 1/16        1.1875    -1.0
12    1.1818       1 + 1/4 - 1/16        1.1875    +0.5
13    1.1667       1 + 1/8 + 1/32        1.1562    -0.9
14    1.1538       1 + 1/8 + 1/32        1.1562    +0.2
15    1.1429       1 + 1/8 + 1/64        1.1406    -0.2
16    1.1333       1 + 1/8 + 1/128       1.1328    0.0
17    1.1250       1 + 1/4 - 1/8         1.1250    0.0
18    1.1176       1 + 1/8 - 1/128       1.1172    0.0
19    1.1111       1 + 1/8 - 1/64        1.1094    -0.2
20    1.1053       1 + 1/8 - 1/64        1.1094    +0.4
21    1.1000       1 + 1/8 - 1/32        1.0938    -0.6
22    1.0952       1 + 1/8 - 1/32        1.0938    -0.1
23    1.0909       1 + 1/8 - 1/32        1.0938    +0.3
24    1.0870       1 + 1/8 - 1/32        1.0938    +0.6
25    1.0833       1 + 1/16 + 1/64       1.0781    -0.5
26    1.0800       1 + 1/16 + 1/64       1.0781    -0.2
27    1.0769       1 + 1/16 + 1/64       1.0781    +0.1
28    1.0741       1 + 1/16 + 1/128      1.0703    -0.4
====  ===========  ====================  ========  =========

Step 4 moves ``H`` a quarter to a half of the way toward the least-squares
estimate ``sum(Y conj S) / sum(|S|^2)`` without a divider.

In step 6, ``J + mean(f)`` is the interference estimate updated by the mean
turned-back residual. An interferer exactly on the carrier's bin gives the
same turned-back value in every symbol, so it stands in full in the mean,
while noise and the error of the soft symbols add only in power and their
mean shrinks as ``n`` grows. ``f`` has the magnitude of ``e`` within the
phasor's rounding, so ``R`` is also the mean power of the turned-back
residuals. For ``n`` independent complex Gaussian residuals ``r`` of equal
variance, ``|sum r|^2 / (n sum |r|^2)`` follows a Beta(1, n - 1) law. This
ratio is the power of their mean over their mean power, and it exceeds a
share ``t`` with probability ``(1 - t)^(n-1)``. Setting that probability to
``a`` gives ``t(n) = 1 - a^(1/(n-1))``. The terms take ``t(n)`` within 2%,
and the false-alarm rate of a carrier without an interferer then lies between
0.082% (``n = 4``) and 0.124% (``n = 5``). The verification plan (section
3.6) gives the rates measured in the model.

``J'`` is the updated estimate in steps of 2 FFT units, rounded down, up to
±2,046. It is taken from ``J + mean(f)`` before the saturation of ``U``,
which only bounds the squares at 12 bits. That range holds an on-bin
interferer 12 dB above the carrier power at the level of the verification
plan's frames, about 1,600 FFT units at an ``|H|`` of about 420.
``(J T) >>> 4`` in step 1 here and in step 1 of section 6.4 then reaches
±4,092 and is formed on 13 bits ahead of the subtraction.

The test is on the updated estimate and not on ``mean(f)`` alone, because a
``J`` that has converged leaves a residual of noise only. A test of
``mean(f)`` would then clear ``J`` most of the time just as it becomes right,
and the estimate would no longer carry over from one codeword to the next.
The test is normalized by ``R``, measured in the same refinement, and not by
the stored variance. ``R`` holds the noise, the soft symbols' error and the
interference not yet cancelled, so the false-alarm rate holds whatever the
previous pass left. The stored variance comes from the preamble, which holds
the interferer on a carrier whose bin turns by about half a turn a symbol
(the test would then miss it), and after a failed pass the soft points miss
part of the signal, which the stored variance does not hold (a clean carrier
would then pass). Below three symbols no test is made, because one or two
residuals cannot show coherence (with ``n = 1`` and ``J = 0``, ``P`` is ``R``
within the phasor's rounding), so ``J`` is kept as it is.

A coherent carrier is weighted from the residual power that the new
estimate leaves. Where ``J`` was 0, ``P`` is the power of the mean, and the
residuals keep ``n (R - P)`` of power about their mean, over ``n - 1``
degrees of freedom. A later symbol carries that noise and the error of the
mean, a further ``1 / n`` of it, so step 7 scales ``R - P`` by
``(n + 1) / (n - 1)``, which ``L[n]`` approximates within 2.5%. Where ``J``
was already estimated, ``P`` holds ``J`` as well, and ``R`` stands for the
power about the new estimate. It is larger by the power of ``mean(f)``,
which is small once ``J`` has converged, and it needs no second pair of
squares. The variance can rise or fall. A carrier whose preamble held the
interferer has a large stored variance and small LLRs, and gets its lower
variance in the refinement that first finds the interferer. A carrier whose
interference the estimate does not follow, for example one that changes
within the codeword, gets a larger variance and smaller LLRs. This rule was
chosen over release 1.0's rule for coherent carriers from the model search
of the verification plan (section 3.6).

Only carriers that pass the test change their weight through it, up or down.
A carrier without an interferer passes only through a false alarm, in about
0.1% of refinements, and only then can the refinement lower its LLRs. Every
other carrier keeps the rule of step 8, which only lowers the variance. Every
refinement follows a pass whose codeword did not converge. Where its
posterior LLRs are small, the soft points shrink toward 0 (section 6.5) and
``e`` keeps the part of the signal that they miss, so ``R`` then measures
signal rather than noise. Step 8 therefore lowers the variance by about half
at most in one refinement, so a codeword of undecided LLRs leaves it as it is
and a chance low residual over a few symbols costs little. The floor
``G' >> 10`` can give ``V'`` above ``V`` where ``H'`` has grown.

The residual is taken with ``H`` and ``J`` from before the update, because
``H'`` and ``J'`` are known only after the last symbol and a second walk
would double the refinement's time. Step 7 keeps the channel error that this
refinement removes, and so does ``R`` in step 8, so either errs toward a
larger variance. ``n`` is 1 to 28 and rarely a power of two (7 for a
full-size 16-QAM codeword), so the means use ``K[n]`` and ``M[n]`` rather
than a shift by ``j``, which would read them up to 47% low (``n = 17``) and
raise the LLRs of every refined carrier. ``K[n]`` lies within 1.2% of
``1024 / n`` and ``M[n]`` within 5.1% of ``256 / n`` (``n = 27``). The sum of
``p`` is below ``2^28``.

The estimate carries over to the next codeword of the frame, and the next
frame's preamble replaces it.

6.7 Cycle counts
----------------

The table below gives the cycles from a start pulse to its done pulse,
measured in a simulation of ``estimator_path`` alone on a stored frame of
random carriers, with the posterior words returned 5 cycles after their
request and the frame-buffer and estimate ports free. A full-size codeword
has ``W = 10``. The table was measured with the refinement of release 1.0
and was not measured again for release 1.1.

==========  ========  =======  ===========  ===========
Modulation  Symbols   ``NCW``  Demapping    Refinement
==========  ========  =======  ===========  ===========
16-QAM      28        4        251          560
QPSK        28        2        491          981
BPSK        28        1        971          1,941
==========  ========  =======  ===========  ===========

Demapping takes one cycle a frame word and one a zero-filled word, plus 11
cycles of pipeline. A pair of one or two symbols costs one or two cycles more
for its estimate reads. A refinement takes one cycle a carrier symbol, plus
about 80 cycles at 16-QAM and 21 at QPSK and BPSK for its estimate reads and
pipeline. The residual power is summed beside ``d`` and ``f``.

Release 1.1 adds no cycle to the refinement. Steps 5 to 8 of section 6.6 are
formed in the three stages that compute ``A`` after a carrier's last symbol:
``R`` and ``mean(f)`` in the first, beside ``G'`` from the squarer,
the test and ``J'`` in the second, and the noise variance with ``E`` and
``F`` in the third. The refinement's pipeline keeps the depth of release 1.0,
so the table is expected to hold. A preamble estimate takes 237 cycles and delays a
demapping that runs beside it by up to 72 cycles.
