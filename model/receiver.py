# ------------------------------------------------------------------------------
# receiver.py : floating-point reference receiver of one frame
# ------------------------------------------------------------------------------

import numpy as np

import ldpc
import ofdm

BINS = ofdm.FIRST_BIN + np.arange(ofdm.CARRIERS)
NOISE_FLOOR = 1.0


class Options:
    def __init__(self, llr_scale=2.0, llr_limit=31, noise_window=9, blanking=True, refine=True):
        self.llr_scale = llr_scale
        self.llr_limit = llr_limit
        self.noise_window = noise_window
        self.blanking = blanking
        self.refine = refine

    def describe(self):
        return (f"LLR scale {self.llr_scale}, limit {self.llr_limit}, noise window {self.noise_window}, "
                f"blanking {'on' if self.blanking else 'off'}, "
                f"refinement {'on' if self.refine else 'off'}")


class CodewordResult:
    def __init__(self):
        self.passes = []
        self.data = None
        self.converged = False

    @property
    def iterations(self):
        return [r.iterations for r in self.passes]


def erase_impulses(samples, k):
    """Frame-wide level of |x| over unerased samples, three refinements."""
    magnitude = np.abs(samples.astype(float))
    erased = np.zeros(len(samples), dtype=bool)
    if k == 0:
        return erased
    for _round in range(3):
        kept = magnitude[~erased]
        level = kept.mean() if kept.size else 0.0
        erased = magnitude > k * level
    return erased


def smooth(values, window):
    if window <= 1:
        return values
    if window >= len(values):
        return np.full_like(values, values.mean())
    kernel = np.ones(window)
    total = np.convolve(values, kernel, mode="same")
    count = np.convolve(np.ones_like(values), kernel, mode="same")
    return total / count


class Receiver:
    def __init__(self, settings, options=None):
        self.settings = settings
        self.options = options or Options()

    def front_end(self, samples):
        """Symbols of carriers with their erased-sample counts."""
        s = self.settings
        samples = np.asarray(samples)[: s.frame_samples()]
        if self.options.blanking:
            erased = erase_impulses(samples, s.impulse_k)
        else:
            erased = np.zeros(len(samples), dtype=bool)
        blanked = np.where(erased, 0, samples).astype(float)
        symbols = ofdm.PREAMBLE_SYMBOLS + s.nsym
        spectra = np.empty((symbols, ofdm.CARRIERS), dtype=complex)
        counts = np.empty(symbols, dtype=np.int64)
        for n in range(symbols):
            start = n * ofdm.SYMBOL + ofdm.PREFIX
            body = blanked[start:start + ofdm.FFT_SIZE]
            spectra[n] = np.fft.fft(body)[BINS]
            counts[n] = erased[start:start + ofdm.FFT_SIZE].sum()
        return spectra, counts

    def preamble_estimate(self, spectra, weights):
        first, second = spectra[0], spectra[1]
        w0, w1 = weights[0], weights[1]
        total = w0 + w1
        if total == 0:
            return np.zeros(ofdm.CARRIERS, dtype=complex), np.full(ofdm.CARRIERS, NOISE_FLOOR)
        gain = (first + second) / (ofdm.GAIN * ofdm.PREAMBLE * total)
        if w0 > 0 and w1 > 0:
            difference = first / w0 - second / w1
            noise = np.abs(difference) ** 2 / (1.0 / w0 ** 2 + 1.0 / w1 ** 2)
        else:
            # One preamble symbol erased: assume a carrier SNR of 10 dB
            noise = np.abs(ofdm.GAIN * gain) ** 2 / 10.0
        noise = smooth(noise, self.options.noise_window)
        return gain, np.maximum(noise, NOISE_FLOOR)

    def demap(self, spectra, counts, gain, noise, k):
        """Stream-order LLRs of codeword k, quantized, zero where missing."""
        s = self.settings
        points, rows = ofdm.constellation(s.modulation)
        symbol, carrier, bit = ofdm.stream_positions(s, k)
        n = ldpc.codeword_bits(s.w)
        llrs = np.zeros(n)
        take = min(n, len(symbol))
        symbol, carrier, bit = symbol[:take], carrier[:take], bit[:take]

        row = symbol + ofdm.PREAMBLE_SYMBOLS
        weight = (ofdm.FFT_SIZE - counts[row]) / ofdm.FFT_SIZE
        channel = weight * ofdm.GAIN * gain[carrier]
        received = spectra[row, carrier]
        blank_noise = (1.0 - weight) * np.abs(ofdm.GAIN * gain[carrier]) ** 2
        variance = noise[carrier] + blank_noise
        usable = np.abs(channel) > 0
        equalized = np.where(usable, received / np.where(usable, channel, 1.0), 0.0)
        scaled_variance = variance / np.maximum(np.abs(channel) ** 2, 1e-30)

        distance = np.abs(equalized[:, None] - points[None, :]) ** 2
        ones = rows[:, bit].T == 1
        big = np.inf
        best_one = np.where(ones, distance, big).min(axis=1)
        best_zero = np.where(~ones, distance, big).min(axis=1)
        llr = (best_one - best_zero) / scaled_variance
        llrs[:take] = np.where(usable, llr, 0.0)
        limit = self.options.llr_limit
        return np.clip(ldpc.quantize(self.options.llr_scale * llrs), -limit, limit)

    def refine(self, spectra, counts, gain, noise, k, posterior):
        """Least-squares estimate from the preamble and codeword k's decided symbols."""
        s = self.settings
        n = ldpc.codeword_bits(s.w)
        symbols = s.codeword_symbols(k)
        weights = (ofdm.FFT_SIZE - counts) / ofdm.FFT_SIZE
        bits = np.zeros((s.nsym, ofdm.CARRIERS, s.bits), dtype=np.int64)
        known = np.zeros((s.nsym, ofdm.CARRIERS), dtype=bool)
        symbol, carrier, bit = ofdm.stream_positions(s, k)
        take = min(n, len(symbol))
        hard = (np.asarray(posterior) < 0).astype(np.int64)
        bits[symbol[:take], carrier[:take], bit[:take]] = hard[:take]
        known[symbols, :] = True
        if len(symbol) > take:
            known[symbol[take:], carrier[take:]] = False
        decided = ofdm.map_bits(bits.reshape(-1, s.bits), s.modulation).reshape(s.nsym, -1)

        preamble = np.tile(ofdm.PREAMBLE.astype(complex), (ofdm.PREAMBLE_SYMBOLS, 1))
        x = np.vstack([preamble, decided])
        use = np.vstack([np.ones((ofdm.PREAMBLE_SYMBOLS, ofdm.CARRIERS), dtype=bool), known])
        w = weights[:, None] * use
        numerator = (w * np.conj(x) * spectra).sum(axis=0)
        denominator = ofdm.GAIN * (w ** 2 * np.abs(x) ** 2).sum(axis=0)
        new_gain = np.where(denominator > 0, numerator / np.where(denominator > 0, denominator, 1), gain)
        residual = spectra - w * ofdm.GAIN * new_gain[None, :] * x
        count = (w > 0).sum(axis=0)
        power = np.where(w > 0, np.abs(residual) ** 2, 0.0).sum(axis=0)
        new_noise = np.where(count > 1, power / np.maximum(count - 1, 1), noise)
        new_noise = smooth(new_noise, 3)
        return new_gain, np.maximum(new_noise, NOISE_FLOOR)

    def receive(self, samples):
        """Decode every codeword of one frame that starts at samples[0]."""
        s = self.settings
        spectra, counts = self.front_end(samples)
        weights = (ofdm.FFT_SIZE - counts) / ofdm.FFT_SIZE
        gain, noise = self.preamble_estimate(spectra, weights)
        results = []
        for k in range(s.ncw):
            result = CodewordResult()
            for _pass in range(s.passes):
                llrs = self.demap(spectra, counts, gain, noise, k)
                decoded = ldpc.decode(llrs, s.rate, s.w, s.max_iter)
                result.passes.append(decoded)
                if decoded.converged:
                    break
                if self.options.refine:
                    gain, noise = self.refine(spectra, counts, gain, noise, k, decoded.posterior)
            result.data = result.passes[-1].data
            result.converged = result.passes[-1].converged
            results.append(result)
        return results
