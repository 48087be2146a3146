# ------------------------------------------------------------------------------
# ldpc.py : LDPC encoder, word permutation and bit-exact decoder
# ------------------------------------------------------------------------------

import functools

import numpy as np

import ldpc_codes
import ldpc_rom_order

COLUMNS = ldpc_codes.COLUMNS
LANES = ldpc_codes.LANES
LLR_MAX = 127
ROWS = {rate: spec["rows"] for rate, spec in ldpc_codes.RATES.items()}


@functools.lru_cache(maxsize=None)
def base_matrix(rate):
    return tuple(tuple(row) for row in ldpc_codes.base_matrix(rate))


def info_columns(rate):
    return COLUMNS - ROWS[rate]


def info_bytes(rate, w):
    return info_columns(rate) * w


def codeword_bits(w):
    return COLUMNS * LANES * w


# Word permutation

@functools.lru_cache(maxsize=None)
def stream_to_matrix(w):
    """Matrix column of each stream bit 8 a + l."""
    z = LANES * w
    order = np.empty(codeword_bits(w), dtype=np.int64)
    for a in range(COLUMNS * w):
        j, i = divmod(a, w)
        for lane in range(LANES):
            order[LANES * a + lane] = j * z + lane * w + i
    return order


def to_stream(matrix_bits, w):
    return np.asarray(matrix_bits)[stream_to_matrix(w)]


def to_matrix(stream_values, w):
    out = np.empty(codeword_bits(w), dtype=np.asarray(stream_values).dtype)
    out[stream_to_matrix(w)] = stream_values
    return out


def bytes_to_bits(data):
    data = np.asarray(data, dtype=np.int64)
    return ((data[:, None] >> np.arange(LANES)[None, :]) & 1).reshape(-1)


def bits_to_bytes(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, LANES)
    return (bits << np.arange(LANES)[None, :]).sum(axis=1)


# Parity-check structure

def rom_order(rate):
    """Per block row: the row offset and the block columns in the ROM's order."""
    return tuple((offset, tuple(cols)) for offset, cols in ldpc_rom_order.ORDER[rate])


def base_order(rate):
    """Per block row: no offset and the block columns in increasing order."""
    return tuple((0, tuple(c for c in range(COLUMNS) if row[c] >= 0)) for row in base_matrix(rate))


@functools.lru_cache(maxsize=None)
def layers(rate, w, order=None):
    """Per block row: the (Z, d) array of matrix columns met by each row.

    Rows and edges come in the decoder's ROM order unless another order is
    given. Row r of a block row with offset k is the base matrix's row r + k.
    """
    z = LANES * w
    rows = np.arange(z)
    out = []
    for row, (offset, cols) in zip(base_matrix(rate), order or rom_order(rate)):
        index = np.empty((z, len(cols)), dtype=np.int64)
        for e, c in enumerate(cols):
            s = ldpc_codes.shift_for(row[c] + offset, z)
            index[:, e] = c * z + (rows + s) % z
        out.append(index)
    return tuple(out)


def syndrome(matrix_bits, rate, w):
    bits = np.asarray(matrix_bits, dtype=np.int64)
    return np.concatenate([bits[index].sum(axis=1) & 1 for index in layers(rate, w)])


# Encoder

def _block_product(shift, vector):
    # Row r of a block with shift s meets column (r + s) mod Z
    return np.roll(vector, -shift)


def encode(data, rate, w):
    """Information bytes to the codeword in stream order (0/1 array)."""
    z = LANES * w
    kb = info_columns(rate)
    rows = ROWS[rate]
    data = np.asarray(data, dtype=np.int64)
    if data.size != kb * w:
        raise ValueError(f"expected {kb * w} bytes, got {data.size}")
    matrix = np.zeros(codeword_bits(w), dtype=np.int64)
    matrix[stream_to_matrix(w)[: kb * w * LANES]] = bytes_to_bits(data)
    base = base_matrix(rate)

    blocks = [matrix[c * z:(c + 1) * z] for c in range(kb)]
    lam = []
    for r in range(rows):
        acc = np.zeros(z, dtype=np.int64)
        for c in range(kb):
            if base[r][c] >= 0:
                acc ^= _block_product(ldpc_codes.shift_for(base[r][c], z), blocks[c])
        lam.append(acc)

    # Weight-3 column: its two equal shifts cancel in the sum of all rows
    p0 = np.zeros(z, dtype=np.int64)
    for acc in lam:
        p0 ^= acc
    parity = [p0]

    # Dual diagonal, row by row
    previous = None
    for r in range(rows - 1):
        acc = lam[r].copy()
        if base[r][kb] >= 0:
            acc ^= _block_product(ldpc_codes.shift_for(base[r][kb], z), p0)
        if previous is not None:
            acc ^= previous
        parity.append(acc)
        previous = acc
    for t, block in enumerate(parity):
        matrix[(kb + t) * z:(kb + t + 1) * z] = block
    return to_stream(matrix, w)


# Decoder

def _sat(x):
    return np.clip(x, -LLR_MAX, LLR_MAX)


def _hard(x):
    return (x < 0).astype(np.int64)


class DecodeResult:
    def __init__(self, data, converged, iterations, posterior, swept):
        self.data = data
        self.converged = converged
        self.iterations = iterations
        self.posterior = posterior
        self.swept = swept


def decode(channel, rate, w, max_iter, order=None):
    """Layered normalized min-sum on stream-order channel LLRs."""
    channel = np.asarray(channel, dtype=np.int64)
    if channel.size != codeword_bits(w):
        raise ValueError("channel LLR count does not match W")
    if np.any(np.abs(channel) > LLR_MAX):
        raise ValueError("channel LLRs must lie in -127..127")
    posterior = to_matrix(channel, w)
    structure = layers(rate, w, order)
    messages = [np.zeros(index.shape, dtype=np.int64) for index in structure]
    converged = False
    iterations = 0
    for _iteration in range(max_iter):
        iterations += 1
        passed = True
        for layer, index in enumerate(structure):
            old = posterior[index]
            q = _sat(old - messages[layer])
            magnitude = np.abs(q)

            # Two minima, first index of the smallest
            first = np.argmin(magnitude, axis=1)
            rows = np.arange(q.shape[0])
            min1 = magnitude[rows, first]
            others = magnitude.copy()
            others[rows, first] = LLR_MAX + 1
            min2 = others.min(axis=1)
            n1 = (3 * min1) >> 2
            n2 = (3 * min2) >> 2

            # New messages and posteriors
            sign = q < 0
            parity = np.logical_xor.reduce(sign, axis=1)
            is_first = np.arange(q.shape[1])[None, :] == first[:, None]
            new_magnitude = np.where(is_first, n2[:, None], n1[:, None])
            negative = np.logical_xor(parity[:, None], sign)
            new_message = np.where(negative, -new_magnitude, new_magnitude)
            new = _sat(q + new_message)

            # Stopping checks
            if passed:
                odd = (_hard(old).sum(axis=1) & 1).any()
                changed = (_hard(new) != _hard(old)).any()
                zero = (new == 0).any()
                passed = not (odd or changed or zero)

            posterior[index] = new
            messages[layer] = new_message
        if passed:
            converged = True
            break

    # Check sweep after a failed last iteration
    swept = not converged
    if swept:
        converged = not syndrome(_hard(posterior), rate, w).any() and not (posterior == 0).any()
    stream = to_stream(posterior, w)
    data = bits_to_bytes(_hard(stream[: info_bytes(rate, w) * LANES]))
    return DecodeResult(data, converged, iterations, stream, swept)


# LLR words

def llr_words(llrs):
    """Stream-order LLRs to 64-bit words, lane l in bits 8 l + 7 .. 8 l."""
    values = np.asarray(llrs, dtype=np.int64).reshape(-1, LANES) & 0xFF
    return [int(sum(int(v) << (8 * lane) for lane, v in enumerate(row))) for row in values]


def quantize(llrs):
    return _sat(np.round(np.asarray(llrs, dtype=float))).astype(np.int64)
