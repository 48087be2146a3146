# ------------------------------------------------------------------------------
# channel.py : powerline channel of one phase
# ------------------------------------------------------------------------------

import numpy as np

import ofdm


class Impulse:
    def __init__(self, position, length, amplitude=ofdm.SAMPLE_MAX):
        self.position = position
        self.length = length
        self.amplitude = amplitude


class Channel:
    """Frequency response, noise, one interferer and impulses, all from a seed.

    snr_db is the carrier SNR: the mean received carrier power over the
    noise power of one FFT bin. sir_db sets the interferer against the mean
    carrier power in the same way. impulse positions count samples from
    the start of the signal given to apply().
    """

    def __init__(self, seed, snr_db, taps=0, interferer=None, sir_db=0.0, impulses=()):
        self.seed = seed
        self.snr_db = snr_db
        self.taps = taps
        self.interferer = interferer
        self.sir_db = sir_db
        self.impulses = list(impulses)
        rng = np.random.default_rng(seed)
        self.rng = rng
        self.response = self._response(rng)

    def _response(self, rng):
        # Short real FIR inside the prefix, normalized to unit mean carrier power
        if self.taps == 0:
            return np.array([1.0])
        decay = np.exp(-np.arange(self.taps + 1) / max(self.taps / 2.0, 1.0))
        h = np.zeros(self.taps + 1)
        h[0] = 1.0
        h[1:] = 0.6 * decay[1:] * rng.standard_normal(self.taps)
        bins = ofdm.FIRST_BIN + np.arange(ofdm.CARRIERS)
        gain = np.fft.fft(h, ofdm.FFT_SIZE)[bins]
        return h / np.sqrt(np.mean(np.abs(gain) ** 2))

    def noise_sigma(self):
        # Per-bin noise power 256 sigma^2 against the carrier power (256 rms)^2 / 144
        carrier_power = (ofdm.FFT_SIZE * ofdm.RMS_COUNTS) ** 2 / (2 * ofdm.CARRIERS)
        snr = 10.0 ** (self.snr_db / 10.0)
        return np.sqrt(carrier_power / (snr * ofdm.FFT_SIZE))

    def apply(self, samples):
        """Floating-point samples in, 12-bit counts out."""
        x = np.convolve(samples, self.response)[: len(samples)]
        n = np.arange(len(x))
        x = x + self.noise_sigma() * self.rng.standard_normal(len(x))

        if self.interferer is not None:
            # A cosine of amplitude A gives A 256 / 2 in its bin
            carrier_amplitude = ofdm.RMS_COUNTS / np.sqrt(2 * ofdm.CARRIERS)
            amplitude = 2.0 * carrier_amplitude / np.sqrt(10.0 ** (self.sir_db / 10.0))
            frequency = (ofdm.FIRST_BIN + self.interferer) / ofdm.FFT_SIZE
            phase = self.rng.uniform(0, 2 * np.pi)
            x = x + amplitude * np.cos(2 * np.pi * frequency * n + phase)

        counts = ofdm.to_counts(x)
        for impulse in self.impulses:
            end = min(impulse.position + impulse.length, len(counts))
            signs = self.rng.choice([-1, 1], end - impulse.position)
            counts[impulse.position:end] = signs * impulse.amplitude
        return counts
