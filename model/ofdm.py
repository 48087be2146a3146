# ------------------------------------------------------------------------------
# ofdm.py : frame transmitter of one phase
# ------------------------------------------------------------------------------

import numpy as np

import ldpc

FFT_SIZE = 256
PREFIX = 30
SYMBOL = FFT_SIZE + PREFIX
FIRST_BIN = 33
CARRIERS = 72
PAIRS = CARRIERS // 2
PREAMBLE_SYMBOLS = 2
SAMPLE_MAX = 2047
RMS_COUNTS = 300.0

# Bits a carrier, by FRAME_CFG modulation code
BITS = {0: 1, 1: 2, 2: 4}
NAMES = {0: "BPSK", 1: "QPSK", 2: "16-QAM"}

# Time-domain gain that gives RMS_COUNTS for unit-power carriers
GAIN = RMS_COUNTS * FFT_SIZE / np.sqrt(2 * CARRIERS)


MAX_SYMBOLS = 28
MAX_CODEWORDS = 4


class Settings:
    """Register fields of a frame, and the values that the chip takes from them."""

    def __init__(self, modulation, rate, w, nsym, ncw, max_iter=8, passes=3, impulse_k=8):
        self.modulation = modulation
        self.rate = rate
        self.w = w
        self.max_iter = max_iter
        self.impulse_k = impulse_k
        self.nsym_field = nsym
        self.ncw_field = ncw
        self.passes_field = passes

        # Out-of-range fields, taken as the interface specification gives
        self.nsym = min(max(nsym, 1), MAX_SYMBOLS)
        self.ncw = min(max(ncw, 1), MAX_CODEWORDS)
        self.passes = max(passes, 1)

    @property
    def bits(self):
        return BITS[self.modulation]

    def codeword_symbols(self, k):
        return [s for s in range(self.nsym) if s % self.ncw == k]

    def carrier_bits(self, k):
        return CARRIERS * self.bits * len(self.codeword_symbols(k))

    def fits(self):
        return all(self.carrier_bits(k) >= ldpc.codeword_bits(self.w) for k in range(self.ncw))

    def frame_samples(self):
        return (PREAMBLE_SYMBOLS + self.nsym) * SYMBOL

    def info_bytes(self):
        return ldpc.info_bytes(self.rate, self.w)

    def registers(self):
        return [
            (0x02, self.modulation | self.rate << 2 | self.w << 4),
            (0x03, self.nsym_field | self.ncw_field << 5),
            (0x04, self.max_iter | self.passes_field << 4),
            (0x05, self.impulse_k),
        ]

    def describe(self):
        def taken(value, field):
            return f"{value}" if value == field else f"{value} (field {field})"

        return (f"{NAMES[self.modulation]}, rate {ldpc.ldpc_codes.RATES[self.rate]['name']}, "
                f"W {self.w}, NSYM {taken(self.nsym, self.nsym_field)}, "
                f"NCW {taken(self.ncw, self.ncw_field)}, "
                f"{self.max_iter} iterations x {taken(self.passes, self.passes_field)} passes, "
                f"impulse K {self.impulse_k}")


def lfsr_bits(count):
    """x^9 + x^5 + 1, stages 1 to 9 seeded with ones, output from stage 9."""
    state = [1] * 9
    out = np.empty(count, dtype=np.int64)
    for n in range(count):
        out[n] = state[8]
        feedback = state[8] ^ state[4]
        state = [feedback] + state[:8]
    return out


PREAMBLE = 1.0 - 2.0 * lfsr_bits(CARRIERS)


# Constellations

def map_bits(bits, modulation):
    """Rows of m bits to unit-power complex points."""
    bits = np.asarray(bits, dtype=np.int64)
    if modulation == 0:
        return (1.0 - 2.0 * bits[:, 0]) + 0j
    if modulation == 1:
        return ((1.0 - 2.0 * bits[:, 0]) + 1j * (1.0 - 2.0 * bits[:, 1])) / np.sqrt(2)
    axis_i = (1.0 - 2.0 * bits[:, 0]) * (2.0 - (1.0 - 2.0 * bits[:, 1]))
    axis_q = (1.0 - 2.0 * bits[:, 2]) * (2.0 - (1.0 - 2.0 * bits[:, 3]))
    return (axis_i + 1j * axis_q) / np.sqrt(10)


def constellation(modulation):
    """All points of a modulation with their bit rows."""
    m = BITS[modulation]
    rows = ((np.arange(1 << m)[:, None] >> np.arange(m - 1, -1, -1)[None, :]) & 1)
    return map_bits(rows, modulation), rows


# Interleaver

def stream_positions(settings, k):
    """Per stream bit of codeword k: (data symbol, carrier, bit within carrier)."""
    m = settings.bits
    symbols = settings.codeword_symbols(k)
    count = settings.carrier_bits(k)
    symbol = np.empty(count, dtype=np.int64)
    carrier = np.empty(count, dtype=np.int64)
    bit = np.empty(count, dtype=np.int64)
    t = 0
    for p in range(PAIRS):
        for s in symbols:
            for half in range(2):
                for b in range(m):
                    symbol[t] = s
                    carrier[t] = 2 * p + half
                    bit[t] = b
                    t += 1
    return symbol, carrier, bit


def padded_stream(settings, k, coded):
    """Stream bits of codeword k cut or padded to its carrier bits."""
    count = settings.carrier_bits(k)
    n = ldpc.codeword_bits(settings.w)
    if count <= n:
        return coded[:count]
    return np.concatenate([coded, lfsr_bits(count - n)])


# Frame

class Frame:
    def __init__(self, settings, data):
        """data: one array of info bytes per codeword."""
        self.settings = settings
        self.data = [np.asarray(d, dtype=np.int64) for d in data]
        self.coded = [ldpc.encode(d, settings.rate, settings.w) for d in self.data]
        self.points = self._points()
        self.samples = self._samples()

    def _points(self):
        s = self.settings
        bits = np.zeros((s.nsym, CARRIERS, s.bits), dtype=np.int64)
        for k in range(s.ncw):
            symbol, carrier, bit = stream_positions(s, k)
            bits[symbol, carrier, bit] = padded_stream(s, k, self.coded[k])
        points = map_bits(bits.reshape(-1, s.bits), s.modulation)
        return points.reshape(s.nsym, CARRIERS)

    def carriers(self):
        """Carrier values of every symbol, preamble first."""
        preamble = np.tile(PREAMBLE.astype(complex), (PREAMBLE_SYMBOLS, 1))
        return np.vstack([preamble, self.points])

    def _samples(self):
        return np.concatenate([symbol_samples(row) for row in self.carriers()])


def symbol_samples(values):
    """One symbol of real samples (floating point counts), prefix first."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    bins = FIRST_BIN + np.arange(CARRIERS)
    spectrum[bins] = values
    spectrum[FFT_SIZE - bins] = np.conj(values)
    body = GAIN * np.fft.ifft(spectrum).real
    return np.concatenate([body[-PREFIX:], body])


def to_counts(samples):
    return np.clip(np.round(samples), -SAMPLE_MAX, SAMPLE_MAX).astype(np.int64)


def random_frame(settings, rng):
    data = [rng.integers(0, 256, settings.info_bytes()) for _k in range(settings.ncw)]
    return Frame(settings, data)
