# ------------------------------------------------------------------------------
# release_1_0.py : refinement of release 1.0, kept for comparison
# ------------------------------------------------------------------------------

import math

import ldpc
import ofdm
from chip import RECIPROCAL, WEIGHT_USED, exponent_and_step, phasor, sat, soft_point, threshold


def refine(settings, symbols, estimates, k, posterior):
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
        estimate.j = tuple(sat(estimate.j[n] + (total[2 + n] >> (j + 1)), -1023, 1023) for n in range(2))

        # Noise variance: only lowered, toward the mean residual power
        residual = (total[5] * RECIPROCAL[count]) >> 10
        variance = (15 - 2 * estimate.f) << (estimate.e - 3)
        if residual < variance:
            g = estimate.h[0] * estimate.h[0] + estimate.h[1] * estimate.h[1]
            estimate.e, estimate.f = exponent_and_step(max((residual + variance) >> 1, g >> 10, 16))
        estimate.a = threshold(estimate.h, estimate.e, estimate.f)
