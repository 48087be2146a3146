# ------------------------------------------------------------------------------
# chip.py : integer receive path of the chip, as specified
# ------------------------------------------------------------------------------

import math

import numpy as np

import ldpc
import ofdm

SAMPLE_LOW = -2048
SAMPLE_HIGH = 2047
WEIGHT_USED = 128

# round(16 sin(2 pi i / 128)) for i = 0 to 32, the specification's quarter wave
QUARTER_WAVE = [0, 1, 2, 2, 3, 4, 5, 5, 6, 7, 8, 8, 9, 10, 10, 11, 11,
                12, 12, 13, 13, 14, 14, 14, 15, 15, 15, 16, 16, 16, 16, 16, 16]

# Coherence test of the interference estimate at a false-alarm rate a of
# 0.1%. |sum(w)|^2 / sum(|w|^2) of n complex Gaussian residuals exceeds
# n t with probability (1 - t)^(n - 1), so the mean's power exceeds t times
# the mean power with probability a for t = 1 - a^(1 / (n - 1)). t is
# taken as three powers of two with signs, (sign, shift), within 2%.
MIN_COHERENT = 3
COHERENCE = [None, None, None,
             ((1, 0), (-1, 5), (-1, 11)), ((1, 0), (-1, 3), (1, 5)), ((1, 0), (-1, 2), (1, 4)),
             ((1, 0), (-1, 2), (-1, 10)), ((1, 0), (-1, 2), (-1, 4)), ((1, 1), (1, 3), (1, 9)),
             ((1, 1), (1, 4), (1, 6)), ((1, 1), (1, 5), (1, 8)), ((1, 0), (-1, 1), (-1, 10)),
             ((1, 1), (-1, 5), (-1, 9)), ((1, 0), (-1, 1), (-1, 4)), ((1, 1), (-1, 3), (1, 5)),
             ((1, 1), (-1, 3), (1, 6)), ((1, 1), (-1, 3), (-1, 7)), ((1, 1), (-1, 3), (-1, 5)),
             ((1, 2), (1, 4), (1, 6)), ((1, 2), (1, 4), (1, 7)), ((1, 2), (1, 4), (-1, 7)),
             ((1, 2), (1, 5), (1, 7)), ((1, 2), (1, 5), (-1, 10)), ((1, 2), (1, 6), (1, 8)),
             ((1, 2), (1, 7), (1, 9)), ((1, 0), (-1, 1), (-1, 2)), ((1, 2), (-1, 7), (-1, 10)),
             ((1, 2), (-1, 6), (-1, 10)), ((1, 2), (-1, 5), (1, 7))]

# round(256 / n), the mean of the turned-back residuals
MEAN = [0] + [round(256 / n) for n in range(1, 29)]

# (n + 1) / (n - 1) as 1 and two powers of two with signs, within 8%: the
# noise of n symbols about their mean, plus the error of the mean itself
LEFT_OVER = [None, None, None,
             ((1, 0), (1, 0), (1, 10)), ((1, 0), (1, 1), (1, 3)), ((1, 0), (1, 0), (-1, 1)),
             ((1, 0), (1, 1), (-1, 3)), ((1, 0), (1, 2), (1, 4)), ((1, 0), (1, 2), (1, 5)),
             ((1, 0), (1, 1), (-1, 2)), ((1, 0), (1, 2), (-1, 5)), ((1, 0), (1, 2), (-1, 4)),
             ((1, 0), (1, 2), (-1, 4)), ((1, 0), (1, 3), (1, 5)), ((1, 0), (1, 3), (1, 5)),
             ((1, 0), (1, 3), (1, 6)), ((1, 0), (1, 3), (1, 7)), ((1, 0), (1, 2), (-1, 3)),
             ((1, 0), (1, 3), (-1, 7)), ((1, 0), (1, 3), (-1, 6)), ((1, 0), (1, 3), (-1, 6)),
             ((1, 0), (1, 3), (-1, 5)), ((1, 0), (1, 3), (-1, 5)), ((1, 0), (1, 3), (-1, 5)),
             ((1, 0), (1, 3), (-1, 5)), ((1, 0), (1, 4), (1, 6)), ((1, 0), (1, 4), (1, 6)),
             ((1, 0), (1, 4), (1, 6)), ((1, 0), (1, 4), (1, 7))]


def shifted(value, terms):
    """The sum of value's shifted copies, each (sign, shift)."""
    return sum(sign * (value >> shift) for sign, shift in terms)


# round(1024 / n) for n = 1 to 28, the refinement's reciprocals
RECIPROCAL = [None, 1024, 512, 341, 256, 205, 171, 146, 128, 114, 102, 93, 85, 79, 73,
              68, 64, 60, 57, 54, 51, 49, 47, 45, 43, 41, 39, 38, 37]


def sat(value, low, high):
    return max(low, min(high, value))


def rne(value, shift):
    """value / 2^shift rounded to the nearest integer, ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sign_of(value):
    return -1 if value < 0 else 1


# ==============================================================================
# Front end
# ==============================================================================

def impulse_detect(samples, k):
    """Erased flags and blanked values of one phase's samples, in order."""
    total = 0
    taken = 0
    run = 0
    values = []
    erased = []
    for x in samples:
        x = int(x)
        a = abs(x)
        if taken < 64:
            total += a
            taken += 1
            values.append(x)
            erased.append(False)
            continue
        if k > 0 and 64 * a > k * total:
            if run == 255:
                total = 0
                taken = 0
                run = 0
            else:
                run += 1
            values.append(0)
            erased.append(True)
        else:
            total = total - (total >> 6) + a
            run = 0
            values.append(x)
            erased.append(False)
    return values, erased


def bitrev(value, bits):
    out = 0
    for _n in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


COSINE = [int(math.floor(16384 * math.cos(2 * math.pi * i / 256) + 0.5)) for i in range(129)]


def twiddle(m):
    if m <= 64:
        return COSINE[m], -COSINE[64 - m]
    return -COSINE[128 - m], -COSINE[m - 64]


def fft_symbol(body):
    """Carriers 0 to 71 of one symbol body (256 blanked samples) as (I, Q)."""
    re = [int(x) for x in body]
    im = [0] * 256
    for stage in range(1, 9):
        span = 1 << (8 - stage)
        for i in range(256):
            if i & span:
                continue
            j = i + span
            ar, ai, br, bi = re[i], im[i], re[j], im[j]
            if stage == 8:
                re[i], im[i] = ar + br, ai + bi
                continue
            m = (i % span) << (stage - 1)
            wr, wi = twiddle(m)
            dr, di = ar - br, ai - bi
            pr = dr * wr - di * wi
            pi = dr * wi + di * wr
            if stage <= 3:
                re[i], im[i] = ar + br, ai + bi
                re[j], im[j] = rne(pr, 14), rne(pi, 14)
            else:
                re[i], im[i] = rne(ar + br, 1), rne(ai + bi, 1)
                re[j], im[j] = rne(pr, 15), rne(pi, 15)
    out = []
    for c in range(ofdm.CARRIERS):
        position = bitrev(ofdm.FIRST_BIN + c, 8)
        out.append((sat(re[position], SAMPLE_LOW, SAMPLE_HIGH), sat(im[position], SAMPLE_LOW, SAMPLE_HIGH)))
    return out


class Symbol:
    def __init__(self, carriers, weight):
        self.carriers = carriers
        self.weight = weight


def frame_symbols(values, erased, start, nsym):
    """FFT output and weight of every symbol of the frame whose strobe is at start."""
    symbols = []
    for j in range(ofdm.PREAMBLE_SYMBOLS + nsym):
        first = start + j * ofdm.SYMBOL + ofdm.PREFIX
        body = values[first:first + ofdm.FFT_SIZE]
        count = sum(erased[first:first + ofdm.FFT_SIZE])
        symbols.append(Symbol(fft_symbol(body), max(0, 255 - 4 * count)))
    return symbols


# ==============================================================================
# Estimator
# ==============================================================================

class Estimate:
    def __init__(self, h, e, f, a):
        self.h = h
        self.e = e
        self.f = f
        self.a = a
        self.j = (0, 0)


def threshold(h, e, f):
    g = h[0] * h[0] + h[1] * h[1]
    return min(1023, (((81 * g) >> 8) * (4 + f)) >> (e + 2))


def exponent_and_step(v):
    e = v.bit_length() - 1
    return e, 3 - ((v >> (e - 2)) % 4)


def preamble_estimate(symbols):
    preamble = ofdm.lfsr_bits(ofdm.CARRIERS)
    h = []
    noise = []
    for c in range(ofdm.CARRIERS):
        p = 1 - 2 * int(preamble[c])
        y0, y1 = symbols[0].carriers[c], symbols[1].carriers[c]
        h.append(tuple(sat((p * (y0[n] + y1[n])) >> 1, -2048, 2047) for n in range(2)))
        d = (y0[0] - y1[0], y0[1] - y1[1])
        noise.append((d[0] * d[0] + d[1] * d[1]) >> 1)
    mean = (57 * sum(noise)) >> 12
    estimates = []
    for c in range(ofdm.CARRIERS):
        g = h[c][0] * h[c][0] + h[c][1] * h[c][1]
        v = max((noise[c] + mean) >> 1, g >> 10, 16)
        e, f = exponent_and_step(v)
        estimates.append(Estimate(h[c], e, f, threshold(h[c], e, f)))
    return estimates


def phasor(c, s):
    m = (15 * (ofdm.FIRST_BIN + c) * s) % 128

    def sine(i):
        i %= 128
        if i <= 32:
            return QUARTER_WAVE[i]
        if i <= 64:
            return QUARTER_WAVE[64 - i]
        if i <= 96:
            return -QUARTER_WAVE[i - 64]
        return -QUARTER_WAVE[128 - i]

    return sine(m + 32), sine(m)


def cancel(y, estimate, c, s):
    cosine, sine = phasor(c, s)
    ji, jq = estimate.j
    return (sat(y[0] - ((ji * cosine - jq * sine) >> 4), -2048, 2047),
            sat(y[1] - ((jq * cosine + ji * sine) >> 4), -2048, 2047))


def carrier_llrs(y, weight, estimate, modulation):
    v = (weight + 8) >> 4
    g = tuple((((estimate.h[n] * (4 + estimate.f)) >> 4) * v) >> 5 for n in range(2))
    real = y[0] * g[0] + y[1] * g[1]
    imag = y[1] * g[0] - y[0] * g[1]
    t = max(0, estimate.e - (3 if modulation == 2 else 5))
    r = min(2047, abs(real) >> t)
    q = min(2047, abs(imag) >> t)
    a = (estimate.a * v) >> 4

    def llr(sign, magnitude):
        return sign * min(31, magnitude >> 1)

    if modulation == 0:
        return [llr(sign_of(real), r)]
    if modulation == 1:
        return [llr(sign_of(real), r), llr(sign_of(imag), q)]
    out = []
    for value, axis in ((r, real), (q, imag)):
        inner = value <= 2 * a
        out.append(llr(sign_of(axis), value if inner else 2 * value - 2 * a))
        out.append(llr(1 if inner else -1, abs(2 * a - value)))
    return out


def demap(settings, symbols, estimates, k, second_pass):
    """Stream-order channel LLRs of codeword k."""
    symbol, carrier, _bit = ofdm.stream_positions(settings, k)
    n = ldpc.codeword_bits(settings.w)
    m = settings.bits
    llrs = []
    for t in range(0, min(n, len(symbol)), m):
        s, c = int(symbol[t]), int(carrier[t])
        data = symbols[ofdm.PREAMBLE_SYMBOLS + s]
        y = data.carriers[c]
        if second_pass:
            y = cancel(y, estimates[c], c, s)
        llrs.extend(carrier_llrs(y, data.weight, estimates[c], settings.modulation))
    llrs = llrs[:n]
    llrs += [0] * (n - len(llrs))
    return np.asarray(llrs, dtype=np.int64)


def soft_bit(value):
    x = min(abs(int(value)), 12)
    if x <= 4:
        magnitude = 6 * x
    elif x <= 11:
        magnitude = 20 + x
    else:
        magnitude = 32
    return -magnitude if value < 0 else magnitude


def soft_point(bits, modulation):
    u = [soft_bit(b) for b in bits]
    if modulation == 0:
        return 2 * u[0], 0
    if modulation == 1:
        return tuple(sign_of(x) * ((181 * abs(x)) >> 7) for x in u)
    return tuple(sign_of(u[n]) * ((81 * abs(u[n]) * (64 - u[n + 1])) >> 12) for n in (0, 2))


def refine(settings, symbols, estimates, k, posterior, trace=None):
    """The specified refinement of codeword k's carriers from its posterior.

    trace, if a list, receives (carrier, symbols, P, R) for each carrier
    that the coherence test judges: P the power of the updated estimate
    and R the mean residual power, which the test compares as P > t[n] R.
    """
    symbol, carrier, _bit = ofdm.stream_positions(settings, k)
    n = ldpc.codeword_bits(settings.w)
    m = settings.bits
    sums = {}
    for t in range(0, min(n, len(symbol)), m):
        s, c = int(symbol[t]), int(carrier[t])
        data = symbols[ofdm.PREAMBLE_SYMBOLS + s]
        total = sums.setdefault(c, [0, 0, 0, 0, 0, 0])
        if data.weight < WEIGHT_USED:
            continue
        point = soft_point(posterior[t:t + m], settings.modulation)
        estimate = estimates[c]
        y = data.carriers[c]
        cosine, sine = phasor(c, s)
        ji, jq = estimate.j
        hi, hq = estimate.h
        e = (sat(y[0] - ((ji * cosine - jq * sine) >> 4) - ((hi * point[0] - hq * point[1]) >> 6), -2048, 2047),
             sat(y[1] - ((jq * cosine + ji * sine) >> 4) - ((hi * point[1] + hq * point[0]) >> 6), -2048, 2047))
        total[0] += e[0] * point[0] + e[1] * point[1]
        total[1] += e[1] * point[0] - e[0] * point[1]
        total[2] += (e[0] * cosine + e[1] * sine) >> 4
        total[3] += (e[1] * cosine - e[0] * sine) >> 4
        total[4] += 1
        total[5] += e[0] * e[0] + e[1] * e[1]
    for c, total in sums.items():
        count = total[4]
        if count == 0:
            continue
        j = math.ceil(math.log2(count))
        estimate = estimates[c]
        estimate.h = tuple(sat(estimate.h[n] + (total[n] >> (j + 7)), -2047, 2047) for n in range(2))
        variance = (15 - 2 * estimate.f) << (estimate.e - 3)
        g = estimate.h[0] * estimate.h[0] + estimate.h[1] * estimate.h[1]

        # Interference: the updated estimate J + mean(f) is kept where it is
        # coherent over the symbols, |J + mean(f)|^2 above the share
        # COHERENCE[count] of the mean residual power, and cleared where it is
        # not. Below MIN_COHERENT symbols J stays as it is.
        residual = (total[5] * RECIPROCAL[count]) >> 10
        mean = tuple((total[2 + n] * MEAN[count]) >> 8 for n in range(2))
        coherent = False
        first = estimate.j == (0, 0)
        if count >= MIN_COHERENT:
            updated = tuple(sat(estimate.j[n] + mean[n], -2047, 2047) for n in range(2))
            power = updated[0] * updated[0] + updated[1] * updated[1]
            coherent = power > shifted(residual, COHERENCE[count])
            if trace is not None:
                trace.append((c, count, power, residual))
            if coherent:
                estimate.j = tuple(2 * sat((estimate.j[n] + mean[n]) >> 1, -1023, 1023) for n in range(2))
            else:
                estimate.j = (0, 0)

        # Noise variance. A carrier with an interferer takes the residual
        # power that is left once the new estimate is cancelled, up or down.
        # Where J was 0 the mean residual power less that of the new estimate
        # is the power about the mean; where J was already estimated, the
        # mean residual power itself stands for it. Every other carrier's
        # variance is only lowered, toward the mean residual power.
        if coherent:
            around = max(0, residual - power) if first else residual
            estimate.e, estimate.f = exponent_and_step(max(shifted(around, LEFT_OVER[count]), g >> 10, 16))
        elif residual < variance:
            estimate.e, estimate.f = exponent_and_step(max((residual + variance) >> 1, g >> 10, 16))
        estimate.a = threshold(estimate.h, estimate.e, estimate.f)


# ==============================================================================
# Frame
# ==============================================================================

class CodewordOutcome:
    def __init__(self, data, converged, passes, iterations):
        self.data = data
        self.converged = converged
        self.passes = passes
        self.iterations = iterations


def receive(settings, samples, start, refinement=None, hold_interference=False):
    """Every codeword of the frame whose strobe is sample start of the phase.

    samples are all of the phase's samples since the datapath left reset.
    refinement replaces the specified refine() and hold_interference sets
    every interference estimate back to 0 after each refinement, both for
    the search of model/search.py.
    """
    refinement = refinement or refine
    values, erased = impulse_detect(samples, settings.impulse_k)
    symbols = frame_symbols(values, erased, start, settings.nsym)
    estimates = preamble_estimate(symbols)
    outcomes = []
    for k in range(settings.ncw):
        iterations = []
        for number in range(1, settings.passes + 1):
            llrs = demap(settings, symbols, estimates, k, number > 1)
            result = ldpc.decode(llrs, settings.rate, settings.w, settings.max_iter)
            iterations.append(result.iterations)
            if result.converged or number == settings.passes:
                break
            refinement(settings, symbols, estimates, k, result.posterior)
            if hold_interference:
                for estimate in estimates:
                    estimate.j = (0, 0)
        outcomes.append(CodewordOutcome(result.data, result.converged, number, iterations))
    return outcomes
