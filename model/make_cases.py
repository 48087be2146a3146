# ------------------------------------------------------------------------------
# make_cases.py : writes the test cases of tests/cases
# ------------------------------------------------------------------------------

import argparse
import functools
import itertools
import os
import sys
import textwrap

import numpy as np

import channel
import chip
import ldpc
import ofdm
import receiver

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))


# Partition cases

class Codeword:
    def __init__(self, rate, w, max_iter, llrs, data):
        self.rate = rate
        self.w = w
        self.max_iter = max_iter
        self.llrs = np.asarray(llrs, dtype=np.int64)
        self.data = np.asarray(data, dtype=np.int64)
        result = ldpc.decode(self.llrs, rate, w, max_iter)
        self.result = result
        self.zero_variable = None
        self.zero_lane = None


def noisy_llrs(rng, bits, amplitude, sigma):
    """BPSK over Gaussian noise, scaled by amplitude and saturated."""
    received = (1 - 2 * np.asarray(bits)) + sigma * rng.standard_normal(len(bits))
    return ldpc.quantize(amplitude * received)


def search_codeword(rng, rate, w, max_iter, wanted, sigma_start, amplitude=24):
    """Raise the noise until the decode needs an iteration count in wanted."""
    sigma = sigma_start
    for _attempt in range(400):
        data = rng.integers(0, 256, ldpc.info_bytes(rate, w))
        bits = ldpc.encode(data, rate, w)
        llrs = noisy_llrs(rng, bits, amplitude, sigma)
        word = Codeword(rate, w, max_iter, llrs, data)
        iterations = word.result.iterations
        converged = word.result.converged
        if wanted(converged, iterations, word):
            return word

        # A word that needs the check sweep counts as too noisy
        if converged and not word.result.swept and iterations < 3:
            sigma *= 1.03
        elif not converged or word.result.swept:
            sigma *= 0.99
    raise RuntimeError(f"no codeword found for rate {rate}, W {w}")


def llr_header(word):
    result = word.result
    return (word.rate
            | word.w << 4
            | word.max_iter << 8
            | result.iterations << 12
            | int(result.converged) << 16)


def write_llr_case(path, words):
    lines = [len(words)]
    for word in words:
        lines.append(llr_header(word))
        lines.extend(ldpc.llr_words(word.llrs))
        data = [int(b) for b in word.result.data]
        data += [0] * (-len(data) % 8)
        for k in range(0, len(data), 8):
            lines.append(sum(b << (8 * n) for n, b in enumerate(data[k:k + 8])))
    with open(path, "w") as f:
        f.write("".join(f"{value:016x}\n" for value in lines))


def converged_in(low, high):
    def wanted(converged, iterations, word):
        return (converged
                and not word.result.swept
                and low <= iterations <= high
                and np.array_equal(word.result.data, word.data))
    return wanted


def ldpc_rates(rng):
    words = []

    # Every rate at W = 10 and 3, several iterations each
    starts = {0: 0.80, 1: 0.62, 2: 0.52, 3: 0.42}
    for rate in range(4):
        for w in (10, 3):
            words.append(search_codeword(rng, rate, w, 8, converged_in(3, 7), starts[rate]))

    # Limits: a noisy word stopped early, clean words at one iteration
    def stopped(converged, iterations, word):
        full = ldpc.decode(word.llrs, word.rate, word.w, 8)
        return not converged and full.converged and full.iterations >= 5
    words.append(search_codeword(rng, 0, 10, 3, stopped, 0.80))
    words.append(search_codeword(rng, 3, 1, 1, converged_in(1, 1), 0.10))
    words.append(search_codeword(rng, 1, 2, 1, converged_in(1, 1), 0.10))

    # Failing words: too much noise, and all-zero LLRs
    def failed(converged, _iterations, _word):
        return not converged
    words.append(search_codeword(rng, 0, 10, 8, failed, 1.30))
    words.append(search_codeword(rng, 2, 5, 6, failed, 0.80))
    zero = np.zeros(ldpc.codeword_bits(10), dtype=np.int64)
    words.append(Codeword(0, 10, 8, zero, np.zeros(ldpc.info_bytes(0, 10), dtype=np.int64)))
    return words


def ldpc_workload(rng):
    words = []
    for low, high in ((3, 4), (5, 6), (7, 7), (8, 8)):
        words.append(search_codeword(rng, 0, 10, 8, converged_in(low, high), 0.80))
    return words


def sign_turned(word):
    """Whether the last iteration of the word's decode turns a hard decision."""
    before = ldpc.decode(word.llrs, word.rate, word.w, word.max_iter - 1).posterior
    return bool(((before < 0) != (word.result.posterior < 0)).any())


def converged_by_sweep(converged, _iterations, word):
    return (converged
            and word.result.swept
            and sign_turned(word)
            and np.array_equal(word.result.data, word.data))


# Rate and sizes of the zero-lane words, by lane
ZERO_LANE_RATE = 1
ZERO_LANE_W = (1, 2, 3, 9, 1, 2, 3, 9)


def ldpc_syndrome(rng):
    words = []

    # top_syndrome's codeword as the chip demaps it
    settings, burst, llrs, _rms = syndrome_frame()
    words.append(Codeword(settings.rate, settings.w, settings.max_iter, llrs, burst.frames[0].data[0]))

    # Noisy words at other rates and limits
    for rate, w, max_iter, sigma in ((0, 10, 8, 0.80), (1, 3, 1, 0.45), (2, 10, 3, 0.55), (3, 2, 2, 0.45)):
        words.append(search_codeword(rng, rate, w, max_iter, converged_by_sweep, sigma))

    # Hard decisions that meet every check, one posterior held at 0
    data = rng.integers(0, 256, ldpc.info_bytes(0, 2))
    bits = ldpc.encode(data, 0, 2)
    llrs = np.where(bits == 1, -1, 1)
    llrs[np.flatnonzero(bits == 0)[0]] = 0
    word = Codeword(0, 2, 2, llrs, data)
    if word.result.converged or not np.array_equal(word.result.data, data):
        raise RuntimeError("ldpc_syndrome: the word with a zero posterior converges")
    words.append(word)

    # A zero posterior that one lane alone reads, a word for each lane
    for lane in range(ldpc.LANES):
        words.append(zero_lane_codeword(rng, lane, ZERO_LANE_W[lane]))
    return words


def zero_reads(rate, w, posterior):
    """Lane and last-edge flag of every check sweep read of a zero posterior."""
    matrix = ldpc.to_matrix(posterior, w)
    reads = set()
    for index in ldpc.layers(rate, w):
        rows, edges = np.nonzero(matrix[index] == 0)
        reads |= {(int(r) // w, bool(e == index.shape[1] - 1)) for r, e in zip(rows, edges)}
    return reads


def lane_variables(rate, w, lane):
    """Variables whose every row is in the lane, none of them at its last edge."""
    rows_of = {}
    for index in ldpc.layers(rate, w):
        last = index.shape[1] - 1
        for r, e in np.ndindex(index.shape):
            rows_of.setdefault(int(index[r, e]), []).append((r // w == lane and e < last, index[r]))
    return [(v, [row for _, row in rows]) for v, rows in sorted(rows_of.items())
            if all(ok for ok, _ in rows)]


def zero_lane_codeword(rng, lane, w):
    """A word whose sweep finds every check met and one zero posterior.

    Variable v has a channel LLR of 0, and so has one other variable of each
    of v's rows, which keeps v at 0 through its updates. Each of these others
    is taken from 0 by a later layer, so v alone ends at 0.
    """
    rate = ZERO_LANE_RATE
    for v, rows in lane_variables(rate, w, lane):
        while True:
            data = rng.integers(0, 256, ldpc.info_bytes(rate, w))
            bits = ldpc.to_matrix(ldpc.encode(data, rate, w), w)
            if not bits[v]:
                break
        magnitude = rng.integers(20, 61, bits.size)
        for others in itertools.product(*[[u for u in row if u != v] for row in rows]):
            channel = np.where(bits == 1, -magnitude, magnitude)
            channel[[v, *others]] = 0
            word = Codeword(rate, w, 1, ldpc.to_stream(channel, w), data)
            result = word.result
            hard = (ldpc.to_matrix(result.posterior, w) < 0).astype(np.int64)
            if (result.swept and not result.converged
                    and not ldpc.syndrome(hard, rate, w).any()
                    and zero_reads(rate, w, result.posterior) == {(lane, False)}
                    and np.count_nonzero(result.posterior == 0) == 1):
                word.zero_variable = v
                word.zero_lane = lane
                return word
    raise RuntimeError(f"ldpc_syndrome: no word with a zero read by lane {lane} alone at W {w}")


def describe_llr_case(words):
    lines = []
    for n, word in enumerate(words):
        result = word.result
        line = (f"  codeword {n}: rate {ldpc_rate_name(word.rate)}, W {word.w}, "
                f"max_iter {word.max_iter}, iterations {result.iterations}, "
                f"converged {int(result.converged)}")
        if word.zero_lane is not None:
            line += f", zero posterior at column {word.zero_variable} read by lane {word.zero_lane}"
        lines.append(line)
    return lines


def ldpc_rate_name(rate):
    return ldpc.ldpc_codes.RATES[rate]["name"]


LLR_CASES = {
    "ldpc_rates": (101, ldpc_rates),
    "ldpc_workload": (102, ldpc_workload),
    "ldpc_syndrome": (103, ldpc_syndrome),
}


def make_llr_cases(out, names):
    summary = {}
    for name, (seed, build) in LLR_CASES.items():
        if names and name not in names:
            continue
        words = build(np.random.default_rng(seed))
        write_llr_case(os.path.join(out, f"{name}.llr.hex"), words)
        summary[name] = words
        print(f"{name}: {len(words)} codewords")
        for line in describe_llr_case(words):
            print(line)
    return summary


# Top-level cases

SLOTS = 8
IDLE_LINE = 0x3000
MARGIN_DB = 2.0
WORST_SNR_DB = 0.0
VARIANTS = [
    receiver.Options(llr_scale=1.0),
    receiver.Options(llr_scale=4.0),
    receiver.Options(llr_limit=20),
    receiver.Options(noise_window=ofdm.CARRIERS),
    receiver.Options(refine=False),
]


class Burst:
    """Back-to-back frames on one phase, starting at afe group start.

    A lead-in of noise without a frame strobe may come first. erase turns
    every frame sample into a full-scale impulse of random sign. dropped
    lists the frames that the chip must drop with an overrun. A burst
    without reference is judged by the integer model alone. A quiet
    lead-in is silent up to its last sample, a full-scale impulse. tones
    lists further interferers as (carrier, SIR in dB), each a cosine on
    the carrier's bin that is added at the receiver as the channel adds
    its own. gap puts that many samples of the channel's noise alone
    between frames.
    """

    def __init__(self, phase, start, frames, link, lead_in=0, lead_rms=0.0,
                 erase=False, dropped=(), must_fail=False, reference=True, quiet_lead=False,
                 tones=(), gap=0):
        self.phase = phase
        self.gap = gap
        self.tones = list(tones)
        self.quiet_lead = quiet_lead
        self.reference = reference
        self.must_fail = must_fail or erase
        self.start = start
        self.frames = frames
        self.link = link
        self.lead_in = lead_in
        self.lead_rms = lead_rms
        self.erase = erase
        self.dropped = set(dropped)
        self.counts = self._counts(link)

    def frame_start(self, n):
        return self.lead_in + n * (self.frames[0].settings.frame_samples() + self.gap)

    def _counts(self, link):
        rng = np.random.default_rng(link.seed + 7919)
        lead = self.lead_rms * rng.standard_normal(self.lead_in)
        parts = [lead]
        for n, frame in enumerate(self.frames):
            parts += [np.zeros(self.gap if n else 0), frame.samples]
        signal = np.concatenate(parts)
        counts = link.apply(signal)
        if self.tones:
            counts = ofdm.to_counts(counts + tone_samples(link.seed, self.tones, len(counts)))
        if self.quiet_lead:
            counts[:self.lead_in] = 0
            counts[self.lead_in - 1] = ofdm.SAMPLE_MAX
        if self.erase:
            body = slice(self.lead_in, len(counts))
            counts[body] = rng.choice([-ofdm.SAMPLE_MAX, ofdm.SAMPLE_MAX], len(counts) - self.lead_in)
        return counts

    def frame_counts(self, n, counts=None):
        counts = self.counts if counts is None else counts
        size = self.frames[0].settings.frame_samples()
        return counts[self.frame_start(n):self.frame_start(n) + size]

    def last_group(self, n):
        return self.start + self.frame_start(n) + self.frames[0].settings.frame_samples() - 1

    def end(self):
        return self.start + len(self.counts)


def tone_samples(seed, tones, length):
    """On-bin cosines of random phase, scaled as channel.Channel scales its interferer."""
    rng = np.random.default_rng(seed + 104729)
    carrier_amplitude = ofdm.RMS_COUNTS / np.sqrt(2 * ofdm.CARRIERS)
    n = np.arange(length)
    out = np.zeros(length)
    for carrier, sir_db in tones:
        amplitude = 2.0 * carrier_amplitude / np.sqrt(10.0 ** (sir_db / 10.0))
        frequency = (ofdm.FIRST_BIN + carrier) / ofdm.FFT_SIZE
        out += amplitude * np.cos(2 * np.pi * frequency * n + rng.uniform(0, 2 * np.pi))
    return out


class TopCase:
    """An exact case takes every expected byte from the integer model of the chip."""

    def __init__(self, name, purpose, settings, bursts, max_pass=None, notes=(), exact=False):
        self.exact = exact
        self.name = name
        self.purpose = purpose
        self.settings = settings
        self.bursts = bursts
        self.max_pass = max_pass or settings.passes
        self.notes = list(notes)


def decodes(results, frame):
    return all(r.converged and np.array_equal(r.data, d) for r, d in zip(results, frame.data))


def check_frame(case, burst, n):
    """Reference receiver and its variants on one frame; returns the outcome lines."""
    settings = case.settings
    frame = burst.frames[n]
    samples = burst.frame_counts(n)
    results = receiver.Receiver(settings).receive(samples)
    lines = []
    for k, r in enumerate(results):
        lines.append(f"    codeword {k}: passes {len(r.passes)}, iterations {r.iterations}, "
                     f"converged {int(r.converged)}")
    if burst.must_fail:
        failing = [not any(r.converged for r in receiver.Receiver(settings, o).receive(samples))
                   for o in [receiver.Options()] + VARIANTS]
        if not all(failing):
            raise RuntimeError(f"{case.name}: frame that must fail decoded")
        lines.append("    every receiver variant fails every codeword")
        return results, lines

    if not decodes(results, frame):
        raise RuntimeError(f"{case.name}: phase {burst.phase} frame {n} does not decode")
    worst = max(len(r.passes) for r in results)
    if worst > case.max_pass:
        raise RuntimeError(f"{case.name}: phase {burst.phase} frame {n} needs pass {worst}")
    for options in VARIANTS:
        if not decodes(receiver.Receiver(settings, options).receive(samples), frame):
            raise RuntimeError(f"{case.name}: fails with {options.describe()}")
    lines.append(f"    decodes with every receiver variant ({len(VARIANTS)})")

    weaker = channel.Channel(burst.link.seed, burst.link.snr_db - MARGIN_DB, burst.link.taps,
                             burst.link.interferer, burst.link.sir_db, burst.link.impulses)
    weak_counts = Burst(burst.phase, burst.start, burst.frames, weaker, burst.lead_in,
                        burst.lead_rms, quiet_lead=burst.quiet_lead, gap=burst.gap).counts
    if not decodes(receiver.Receiver(settings).receive(burst.frame_counts(n, weak_counts)), frame):
        raise RuntimeError(f"{case.name}: no margin of {MARGIN_DB} dB")
    lines.append(f"    still decodes with the SNR {MARGIN_DB:.0f} dB lower")
    return results, lines


def check_integer(case, burst, n):
    """Integer model of the chip on one frame; returns the outcome lines.

    The model takes every sample of the phase from the start of the case,
    which the chip's impulse detector sees from a reset.
    """
    if sum(1 for b in case.bursts if b.phase == burst.phase) != 1:
        raise RuntimeError(f"{case.name}: the integer model needs one burst a phase")
    frame = burst.frames[n]
    outcomes = chip.receive(case.settings, burst.counts, burst.frame_start(n))
    lines = []
    for k, o in enumerate(outcomes):
        lines.append(f"    integer model, codeword {k}: passes {o.passes}, iterations {o.iterations}, "
                     f"converged {int(o.converged)}")
        if burst.reference and o.converged == burst.must_fail:
            raise RuntimeError(f"{case.name}: integer model and reference receiver disagree")
        if o.converged and not np.array_equal(o.data, frame.data[k]):
            raise RuntimeError(f"{case.name}: integer model converged to other data")
    return outcomes, lines


def afe_lines(bursts):
    total = max(b.end() for b in bursts)
    lines = np.full((total, SLOTS), IDLE_LINE, dtype=np.int64)
    for b in bursts:
        groups = b.start + np.arange(len(b.counts))
        values = (b.phase << 12) | (b.counts & 0xFFF)
        for n in range(len(b.frames)):
            values[b.frame_start(n)] |= 1 << 14
        if np.any(lines[groups, b.phase] != IDLE_LINE):
            raise RuntimeError("two bursts on one phase overlap")
        lines[groups, b.phase] = values
    return lines.reshape(-1)


def make_top_case(out, case):
    s = case.settings
    if not s.fits():
        raise RuntimeError(f"{case.name}: codewords lack carrier bits")
    frames = []
    info = [case.purpose, "", f"Settings: {s.describe()}."]
    for b in case.bursts:
        link = b.link
        info.append(f"Phase {b.phase}: {len(b.frames)} frame(s) from afe group {b.start}"
                    + (f" after a lead-in of {b.lead_in} noise samples of rms {b.lead_rms:.0f}"
                       if b.lead_in else "")
                    + f", carrier SNR {link.snr_db:.1f} dB, {link.taps} echo taps"
                    + (f", interferer on carrier {link.interferer} at SIR {link.sir_db:.1f} dB"
                       if link.interferer is not None else "")
                    + (f", on-bin interferers (carrier, SIR dB) {b.tones}" if b.tones else "")
                    + (f", impulses (sample, length) {[(i.position, i.length) for i in link.impulses]}"
                       if link.impulses else "")
                    + (", every frame sample a full-scale impulse" if b.erase else "")
                    + (f", {b.gap} samples without signal between frames" if b.gap else "")
                    + ".")
        for n in range(len(b.frames)):
            last = b.last_group(n)
            label = f"  phase {b.phase} frame {n}: last sample in afe group {last}, " \
                    f"afe.hex line {last * SLOTS + b.phase}"
            if n in b.dropped:
                info.append(label + ", dropped with an overrun (no bytes)")
                continue
            info.append(label)
            if b.reference:
                results, lines = check_frame(case, b, n)
                info.extend(lines)
            if case.exact:
                results, lines = check_integer(case, b, n)
                info.extend(lines)
            frames.append((last, b.phase, b.frames[n], results, b.must_fail))

    # Expected host bytes, frames in order of their last sample
    expect = []
    frames.sort(key=lambda f: (f[0], f[1]))
    for last, phase, frame, results, erased in frames:
        for k, r in enumerate(results):
            error = int(not r.converged)
            for a, value in enumerate(r.data):
                final = k == len(results) - 1 and a == len(r.data) - 1
                data = int(value) if case.exact or not error else 0
                expect.append(error << 11 | int(final) << 10 | phase << 8 | data)
    info.append("")
    info.append(f"Expected host bytes: {len(expect)} in {len(frames)} frame(s), "
                f"{sum(1 for e in expect if e >> 11)} of them with error set "
                + ("(the integer model gives their data, which is compared)." if case.exact
                   else "(their data is not compared)."))
    info.extend(case.notes)

    lines = afe_lines(case.bursts)
    with open(os.path.join(out, f"{case.name}.afe.hex"), "w") as f:
        f.write("".join(f"{v:04x}\n" for v in lines))
    with open(os.path.join(out, f"{case.name}.cfg.hex"), "w") as f:
        f.write("".join(f"{a:02x}{d:04x}\n" for a, d in s.registers()) + "ffffff\n")
    with open(os.path.join(out, f"{case.name}.expect.hex"), "w") as f:
        f.write("".join(f"{v:03x}\n" for v in expect) + "fff\n")
    with open(os.path.join(out, f"{case.name}.info.txt"), "w") as f:
        f.write("\n".join(info) + "\n")
    print(f"{case.name}: {len(lines)} afe lines, {len(expect)} bytes")
    for line in info:
        print("  " + line)


def frames_for(settings, seed, count=1):
    rng = np.random.default_rng(seed)
    return [ofdm.random_frame(settings, rng) for _n in range(count)]


def full_frames(name, rate, seed, purpose, offset_db=0.0):
    """Full-size 16-QAM frames on all three phases, phase 0 measured and too noisy to decode.

    Phase n takes frame seed seed + n and channel seed seed + 10 + n.
    Phases 1 and 2 are received offset_db higher at the higher code rates,
    which need it to decode with the margin that check_frame asks for.
    """
    s = ofdm.Settings(2, rate, 10, 28, 4)
    size = s.frame_samples()
    lead0 = 64
    last0 = lead0 + size - 1

    # Phases 1 and 2 end a symbol two and one groups before phase 0's last sample
    start1 = last0 - 2 + 1 - 29 * ofdm.SYMBOL
    start2 = last0 - 1 + 1 - 28 * ofdm.SYMBOL
    impulses0 = [channel.Impulse(lead0 + p, n) for p, n in ((1500, 1), (4020, 2), (6100, 3), (8300, 1))]
    impulses1 = [channel.Impulse(p, n) for p, n in ((900, 2), (5000, 1))]

    # The measured frame is too noisy to decode, so every pass runs all its iterations
    link0 = channel.Channel(seed + 10, WORST_SNR_DB, taps=6, impulses=impulses0)
    link1 = channel.Channel(seed + 11, 14.0 + offset_db, taps=4, interferer=40, sir_db=3.0,
                            impulses=impulses1)
    link2 = channel.Channel(seed + 12, 15.0 + offset_db, taps=8)
    bursts = [
        Burst(0, 0, frames_for(s, seed), link0, lead_in=lead0, quiet_lead=True, must_fail=True),
        Burst(1, start1, frames_for(s, seed + 1), link1),
        Burst(2, start2, frames_for(s, seed + 2), link2),
    ]
    return TopCase(name, purpose, s, bursts, max_pass=2, exact=True,
                   notes=[f"Measured frame: phase 0, last sample index {last0} of the phase, "
                          f"afe.hex line {last0 * SLOTS}."])


def top_workload():
    return full_frames(
        "top_workload", 0, 11,
        "Sustained full-size 16-QAM frames on all three phases. Phase 0 is the measured "
        "frame, phases 1 and 2 end a symbol two and one groups before its last sample. "
        "Phase 0 is received at a carrier SNR too low to decode, so each of its codewords "
        "takes three passes of eight iterations, the worst case of the latency budget. "
        "Phase 0 starts with 63 silent samples and a full-scale impulse, the last sample "
        "that the impulse detector averages before it judges, so that a sample taken "
        "before the case changes the erasures. Every byte comes from the integer model.")


# The slowest code rates per iteration, for the frame latency
def top_latency():
    cases = []
    for name, rate, seed, offset_db in (("top_latency34", 2, 14, 2.0), ("top_latency56", 3, 17, 3.0)):
        purpose = (f"Full-size 16-QAM frames of rate {ldpc.ldpc_codes.RATES[rate]['name']} on all "
                   "three phases, placed and received as in ``top_workload`` except that "
                   f"phases 1 and 2 are {offset_db:.0f} dB stronger so that they decode. "
                   "Every codeword of the measured frame on phase 0 takes three "
                   "passes of eight iterations, the worst case of the latency at this rate. "
                   "Every byte comes from the integer model.")
        cases.append(full_frames(name, rate, seed, purpose, offset_db))
    return cases


def top_modes():
    cases = []
    table = [
        ("top_modes_bpsk", ofdm.Settings(0, 0, 1, 6, 2), "BPSK, rate 1/2, W 1, two codewords"),
        ("top_modes_qpsk", ofdm.Settings(1, 1, 2, 9, 3), "QPSK, rate 2/3, W 2, three codewords"),
        ("top_modes_qam16", ofdm.Settings(2, 2, 3, 8, 4), "16-QAM, rate 3/4, W 3, four codewords"),
        ("top_modes_rate56", ofdm.Settings(2, 3, 1, 4, 3),
         "16-QAM, rate 5/6, W 1, three codewords over unequal symbol counts"),
    ]
    for n, (name, s, text) in enumerate(table):
        bursts = [Burst(p, 97 * p, frames_for(s, 30 + 3 * n + p),
                        channel.Channel(40 + 3 * n + p, 24.0, taps=4)) for p in range(3)]
        cases.append(TopCase(name, f"Short frames of {text} on all three phases, high SNR.",
                             s, bursts, max_pass=1))
    return cases


def top_impulse():
    s = ofdm.Settings(2, 0, 6, 8, 2, impulse_k=6)
    symbol = ofdm.SYMBOL
    impulses = [channel.Impulse(p, n) for p, n in
                ((60, 3), (2 * symbol + 100, 5), (3 * symbol + 50, 6), (4 * symbol + 200, 4),
                 (7 * symbol + 150, 5), (9 * symbol + 10, 3), (9 * symbol + 255, 4))]
    bursts = [
        Burst(0, 0, frames_for(s, 51), channel.Channel(61, 18.0, taps=5, impulses=impulses)),
        Burst(2, 150, frames_for(s, 52), channel.Channel(62, 18.0, taps=3, impulses=impulses[1::2])),
    ]
    case = TopCase(
        "top_impulse",
        "Full-scale impulse bursts of three to six samples in preamble and data symbols "
        "and in one prefix. Every frame must decode.",
        s, bursts, max_pass=1)
    unblanked = []
    for b in bursts:
        result = receiver.Receiver(s, receiver.Options(blanking=False)).receive(b.frame_counts(0))
        unblanked.append(f"phase {b.phase} {'decodes' if decodes(result, b.frames[0]) else 'fails'}")
    case.notes.append("Without blanking the reference receiver: " + ", ".join(unblanked) + ".")
    return case


def top_erased():
    s = ofdm.Settings(1, 0, 2, 6, 2)
    bursts = [
        Burst(0, 0, frames_for(s, 71), channel.Channel(81, 24.0, taps=4)),
        Burst(1, 200, frames_for(s, 72), channel.Channel(82, 24.0), lead_in=2 * ofdm.SYMBOL,
              lead_rms=ofdm.RMS_COUNTS, erase=True),
    ]
    return TopCase(
        "top_erased",
        "Every sample of the phase 1 frame is a full-scale impulse of random sign, so the "
        "whole frame is erased and every one of its codewords must end with error set. "
        "Phase 0 carries a clean frame at the same time.",
        s, bursts,
        notes=["The data of bytes with error set is written as 0 and is not compared; "
               "the bench checks error, last, phase and the byte count there."])


def top_aligned():
    s = ofdm.Settings(2, 0, 3, 4, 2)
    bursts = [Burst(p, 0, frames_for(s, 91 + p), channel.Channel(101 + p, 20.0, taps=3 + p))
              for p in range(3)]
    return TopCase(
        "top_aligned",
        "One frame on each phase with every symbol end in the same afe group. The payloads "
        "differ so that a byte given the wrong phase is caught.",
        s, bursts, max_pass=1)


def top_backtoback():
    s = ofdm.Settings(2, 0, 3, 4, 2)
    size = s.frame_samples()
    bursts = [
        Burst(1, 0, frames_for(s, 111), channel.Channel(121, 20.0, taps=3)),
        Burst(0, 20, frames_for(s, 112, 2), channel.Channel(122, 20.0, taps=4), dropped=[1]),
    ]
    return TopCase(
        "top_backtoback",
        "Two frames back to back on phase 0. The second starts in the group after the "
        "first one's last sample, while the first still waits for its decode behind "
        "the phase 1 frame, so it must be dropped with the phase 0 overrun bit.",
        s, bursts, max_pass=1,
        notes=[f"Expected bytes: the phase 1 frame, then the first phase 0 frame only. "
               f"The second phase 0 frame (afe_frame in group {20 + size}) gives no bytes "
               "and sets STATUS bit 1."])


def top_passes():
    s = ofdm.Settings(2, 0, 3, 4, 2, impulse_k=6)
    impulses = [channel.Impulse(p, n) for p, n in ((400, 4), (900, 3), (1500, 5))]
    link = channel.Channel(202, 11.0, taps=3, interferer=20, sir_db=0.0, impulses=impulses)
    burst = Burst(0, 0, frames_for(s, 301), link, lead_in=100, lead_rms=ofdm.RMS_COUNTS,
                  reference=False)
    outcomes = chip.receive(s, burst.counts, burst.frame_start(0))
    if outcomes[0].converged or [o.passes for o in outcomes] != [3, 2] or not outcomes[1].converged:
        raise RuntimeError("top_passes: codeword 0 must fail three passes and codeword 1 "
                           "converge on the second")
    return TopCase(
        "top_passes",
        "A 16-QAM frame at a carrier SNR of 11 dB with an interferer and impulses. By the "
        "integer model its first codeword fails all three passes and its second converges "
        "on the second pass, after a refinement. Every byte comes from the integer model, "
        "the data of the failed codeword included.",
        s, [burst], exact=True)


def outcomes_without_cancellation(settings, samples, start):
    """chip.receive with the interference estimate held at 0 after every refinement."""
    values, erased = chip.impulse_detect(samples, settings.impulse_k)
    symbols = chip.frame_symbols(values, erased, start, settings.nsym)
    estimates = chip.preamble_estimate(symbols)
    outcomes = []
    for k in range(settings.ncw):
        for number in range(1, settings.passes + 1):
            llrs = chip.demap(settings, symbols, estimates, k, number > 1)
            result = ldpc.decode(llrs, settings.rate, settings.w, settings.max_iter)
            if result.converged or number == settings.passes:
                break
            chip.refine(settings, symbols, estimates, k, result.posterior)
            for estimate in estimates:
                estimate.j = (0, 0)
        outcomes.append(chip.CodewordOutcome(result.data, result.converged, number, None))
    return outcomes


INTERFERER_SEED = 18
INTERFERER_SNR_DB = 14.0
INTERFERER_TONES = [(31, 4.0), (14, 4.0)]


def interferer_burst(seed):
    """top_interferer's frame from channel seed seed: its settings and burst.

    Release 1.0's case used seed 11, this release's uses INTERFERER_SEED.
    """
    s = ofdm.Settings(2, 2, 3, 4, 1)
    link = channel.Channel(seed, INTERFERER_SNR_DB, taps=3)
    return s, Burst(0, 0, frames_for(s, 401), link, tones=INTERFERER_TONES, reference=False)


def top_interferer():
    """One frame that needs the cancellation of later passes, at 3, 1 and 2 passes.

    The interferers sit on carriers whose bin turns by close to half a
    turn from one symbol to the next, so the difference of the two
    preamble symbols holds nearly twice the interferer and the preamble's
    noise variance is pessimistic on every carrier.
    """
    s, burst = interferer_burst(INTERFERER_SEED)
    frame = burst.frames[0]

    # Without the interferers the same noise decodes on pass 1
    clean = Burst(0, 0, frames_for(s, 401), channel.Channel(INTERFERER_SEED, INTERFERER_SNR_DB, taps=3),
                  reference=False)
    if any(o.passes > 1 or not o.converged for o in chip.receive(s, clean.counts, 0)):
        raise RuntimeError("top_interferer: the frame fails pass 1 without the interferers")

    # The properties that the case exists for, from the integer model
    outcomes = chip.receive(s, burst.counts, burst.frame_start(0))
    plain = outcomes_without_cancellation(s, burst.counts, burst.frame_start(0))
    rescued = [k for k, o in enumerate(outcomes)
               if o.passes > 1 and o.converged and np.array_equal(o.data, frame.data[k])]
    if not rescued:
        raise RuntimeError("top_interferer: no codeword fails pass 1 and decodes on a later pass")
    needed = [k for k in rescued if not plain[k].converged]
    if not needed:
        raise RuntimeError("top_interferer: every rescued codeword also decodes without cancellation")
    failed_first = [k for k, o in enumerate(outcomes) if o.passes > 1]
    notes = [f"Pass 1 fails codeword {k}, which "
             + (f"decodes on pass {outcomes[k].passes}." if outcomes[k].converged
                else f"still fails on pass {outcomes[k].passes}.")
             for k in failed_first]
    notes += [f"With the interference estimate held at 0 the integer model fails codeword {k} "
              f"on all {s.passes} passes." for k in needed]
    notes.append("Without the interferers the integer model decodes every codeword on pass 1.")
    last = max(outcomes[k].passes for k in needed)
    words = {1: "one", 2: "two", 3: "three"}
    carriers = " and ".join(str(c) for c, _ in INTERFERER_TONES)
    cases = [TopCase(
        "top_interferer",
        f"A 16-QAM rate-3/4 frame at a carrier SNR of {INTERFERER_SNR_DB:.0f} dB with on-bin "
        f"interferers {INTERFERER_TONES[0][1]:.0f} dB below the carrier power on carriers "
        f"{carriers}, in the preamble too. By the integer model its codeword fails pass 1 "
        f"and decodes on pass {last}, after {words[last - 1]} refinement"
        f"{'s' if last > 2 else ''} that estimate and cancel the interferers. It fails all "
        f"{words[s.passes]} passes when the interference estimate is held at 0, and decodes on "
        "pass 1 without the interferers. Every byte comes from the integer model.",
        s, [burst], exact=True, notes=notes)]

    # The same samples with fewer passes show the pass count on the error flags
    for passes in range(1, last):
        limited = ofdm.Settings(s.modulation, s.rate, s.w, s.nsym, s.ncw, s.max_iter, passes,
                                s.impulse_k)
        short = chip.receive(limited, burst.counts, burst.frame_start(0))
        if any(short[k].converged for k in needed):
            raise RuntimeError(f"top_interferer: decodes within {passes} passes")
        cases.append(TopCase(
            f"top_interferer_pass{passes}",
            f"The samples of ``top_interferer`` with at most {words[passes]} "
            f"pass{'es' if passes > 1 else ''}, so its codeword, which needs pass {last}, "
            "ends with error set. Every byte comes from the integer model.",
            limited, [burst], exact=True))

    # DEC_CFG's pass field at 0 is taken as one pass
    unset = ofdm.Settings(s.modulation, s.rate, s.w, s.nsym, s.ncw, s.max_iter, 0, s.impulse_k)
    if chip.receive(unset, burst.counts, burst.frame_start(0))[0].passes != 1:
        raise RuntimeError("top_interferer: a pass field of 0 is not taken as one pass")
    cases.append(TopCase(
        "top_interferer_pass0",
        "The samples of ``top_interferer`` with DEC_CFG's pass field at 0, which the chip "
        "takes as one pass, so its codeword ends with error set after pass 1 as in "
        "``top_interferer_pass1``. Every byte comes from the integer model.",
        unset, [burst], exact=True))
    return cases


# Register fields outside their ranges

CLEAN_SNR_DB = 30.0


def top_nsym0():
    s = ofdm.Settings(2, 0, 1, 0, 1, max_iter=8, passes=1, impulse_k=0)
    burst = Burst(0, 0, frames_for(s, 501, 2), channel.Channel(511, CLEAN_SNR_DB, taps=2),
                  gap=4 * ofdm.SYMBOL)
    return TopCase(
        "top_nsym0",
        "Two 16-QAM rate-1/2 frames at W 1 on phase 0, each of two preamble symbols and "
        "one data symbol, with FRAME_LEN's symbol field at 0, which the chip takes as 1. "
        "Four symbols without signal separate them, so the second frame shows that the "
        "phase is free again after the first.",
        s, [burst], max_pass=1, exact=True)


def top_nsym29():
    s = ofdm.Settings(2, 0, 10, 29, 4, max_iter=8, passes=3, impulse_k=0)
    burst = Burst(1, 0, frames_for(s, 502, 2), channel.Channel(512, CLEAN_SNR_DB, taps=2),
                  gap=12 * ofdm.SYMBOL)
    return TopCase(
        "top_nsym29",
        "Two full-size 16-QAM rate-1/2 frames at W 10 on phase 1, each of 28 data symbols "
        "in four codewords, with FRAME_LEN's symbol field at 29, which the chip takes as "
        "28. Twelve symbols without signal separate them, far longer than the first "
        "frame's decode, so the second frame shows that the phase is free again after "
        "the first.",
        s, [burst], max_pass=1, exact=True)


def top_ncw6():
    s = ofdm.Settings(2, 1, 1, 8, 6, max_iter=7, passes=1, impulse_k=0)
    burst = Burst(2, 0, frames_for(s, 503), channel.Channel(513, CLEAN_SNR_DB, taps=2))
    return TopCase(
        "top_ncw6",
        "One 16-QAM rate-2/3 frame at W 1 on phase 2 with eight data symbols and "
        "FRAME_LEN's codeword field at 6, which the chip takes as 4. Codeword k is sent "
        "on data symbols k and k + 4, and every codeword must decode.",
        s, [burst], max_pass=1, exact=True)


# Noise of the top_syndrome search, counts rms against the 300-count signal
SYNDROME_SEED = 600
SYNDROME_NOISE = (90, 100, 110, 120, 130, 140, 150)


def snr_for_noise(rms):
    """The carrier SNR in dB of white noise of rms counts, as channel.Channel scales it."""
    carrier_power = (ofdm.FFT_SIZE * ofdm.RMS_COUNTS) ** 2 / (2 * ofdm.CARRIERS)
    return 10.0 * np.log10(carrier_power / (ofdm.FFT_SIZE * rms * rms))


def first_pass_llrs(settings, samples, start, k):
    """Codeword k's channel LLRs of pass 1, as chip.receive demaps them."""
    values, erased = chip.impulse_detect(samples, settings.impulse_k)
    symbols = chip.frame_symbols(values, erased, start, settings.nsym)
    estimates = chip.preamble_estimate(symbols)
    return chip.demap(settings, symbols, estimates, k, False)


@functools.lru_cache(maxsize=None)
def syndrome_frame():
    """The first frame of the search whose codeword converges on the check sweep.

    Its two iterations both fail, the second turning a hard decision, and
    the hard decisions after the second meet every parity check with no
    posterior at zero. Returns the settings, the burst, the LLRs and the
    noise in counts rms.
    """
    s = ofdm.Settings(2, 0, 5, 4, 1, max_iter=2, passes=1, impulse_k=0)
    for seed in range(SYNDROME_SEED, SYNDROME_SEED + 100):
        for rms in SYNDROME_NOISE:
            link = channel.Channel(seed, snr_for_noise(rms))
            burst = Burst(0, 0, frames_for(s, seed), link, reference=False)
            frame = burst.frames[0]
            llrs = first_pass_llrs(s, burst.counts, burst.frame_start(0), 0)
            word = Codeword(s.rate, s.w, s.max_iter, llrs, frame.data[0])
            if converged_by_sweep(word.result.converged, word.result.iterations, word):
                return s, burst, llrs, rms
    raise RuntimeError("top_syndrome: no frame converges on the check sweep")


def top_syndrome():
    s, burst, llrs, rms = syndrome_frame()
    first = ldpc.decode(llrs, s.rate, s.w, s.max_iter - 1).posterior
    last = ldpc.decode(llrs, s.rate, s.w, s.max_iter).posterior
    turned = int(((first < 0) != (last < 0)).sum())
    outcome = chip.receive(s, burst.counts, burst.frame_start(0))[0]
    if not outcome.converged or not np.array_equal(outcome.data, burst.frames[0].data[0]):
        raise RuntimeError("top_syndrome: the integer model does not decode the frame")
    return TopCase(
        "top_syndrome",
        "One 16-QAM rate-1/2 frame at W 5 on phase 0, four data symbols in one codeword, "
        "with at most two iterations and one pass. By the integer model both iterations "
        "fail, and the hard decisions after the second meet every parity check, so the "
        "check sweep ends the decode converged with the bytes sent. A decoder without "
        "the check sweep reports the codeword failed. Every byte comes from the integer "
        "model.",
        s, [burst], exact=True,
        notes=[f"White noise of {rms} counts rms on the 300-count signal, channel seed "
               f"{burst.link.seed}, without echo taps. The first seed from {SYNDROME_SEED} "
               f"upward, over noise of {SYNDROME_NOISE[0]} to {SYNDROME_NOISE[-1]} counts, "
               "whose codeword converges on the check sweep.",
               f"Iteration 2 turns the hard decision of {turned} posterior LLRs, so it fails "
               "its stopping check. The hard decisions after it give a zero syndrome and no "
               "posterior is zero. The decode reports 2 iterations.",
               "The codeword's channel LLRs are codeword 0 of ``ldpc_syndrome``."])


def all_top_cases():
    return ([top_workload()] + top_latency() + top_modes()
            + [top_impulse(), top_erased(), top_aligned(), top_backtoback(), top_passes()]
            + top_interferer()
            + [top_nsym0(), top_nsym29(), top_ncw6(), top_syndrome()])


def llr_purpose(name, words):
    if name == "ldpc_workload":
        counts = [str(w.result.iterations) for w in words]
        return (f"Four rate-1/2 words at W 10 that take {', '.join(counts[:-1])} "
                f"and {counts[-1]} iterations.")
    if name == "ldpc_syndrome":
        swept = sum(1 for word in words if word.result.converged)
        lanes = [word for word in words if word.zero_lane is not None]
        sizes = sorted({word.w for word in lanes})
        return (f"{swept} words whose last iteration fails with a turned hard "
                "decision and whose check sweep then finds every parity check met, so they "
                "converge with iterations equal to max_iter: ``top_syndrome``'s codeword and "
                "one more at each rate. Then a word whose hard decisions meet every check but "
                "that keeps a zero posterior, so it does not converge. Last, "
                f"{len(lanes)} such words of rate 2/3 with max_iter 1 at W "
                f"{', '.join(str(w) for w in sizes[:-1])} and {sizes[-1]}, one for each lane "
                "in lane order. The zero posterior of each is read by that lane alone and "
                "never at the last edge of a row group, so a lane that misses a zero at an "
                "earlier edge calls the word converged.")
    return ("Every rate at W 10 and 3 after several iterations, a word stopped by "
            "max_iter, one-iteration words at W 1 and 2, two noisy words that fail "
            "and a word of zero LLRs.")


def write_readme(out, llr_summary, top_cases):
    rule = ".. " + "=" * 76
    lines = [rule, ".. README.rst : test cases of Madras-RX", rule, "",
             "Test cases", "==========", "",
             "Every file here is written by ``model/make_cases.py``, and the same run gives",
             "the same files. Do not edit them by hand: change the generator and run it",
             "again. ``model/selftest.py`` decodes every case again and compares it with",
             "its expected results. The formats are given in section 9.5 of the",
             "specification. The data of an expected byte whose error flag is set is",
             "written as 0 and is not compared, except in the cases whose bytes all come",
             "from ``model/chip.py``, the integer model of the chip's receive path",
             "(``top_workload``, the ``top_latency`` cases, ``top_passes``, the",
             "``top_interferer`` cases, ``top_nsym0``, ``top_nsym29``, ``top_ncw6`` and",
             "``top_syndrome``).", "",
             "The partition cases are listed in the table below.", ""]
    table = [(f"``{name}``", llr_purpose(name, words)) for name, words in llr_summary.items()]
    lines += rst_table(("Case", "Contents"), table)
    lines += ["", "The top-level cases are listed in the table below.", ""]
    table = [(f"``{case.name}``", case.purpose) for case in top_cases]
    lines += rst_table(("Case", "Contents"), table)
    with open(os.path.join(out, "README.rst"), "w") as f:
        f.write("\n".join(lines) + "\n")


def rst_table(header, rows, width=64):
    first = max(len(header[0]), max(len(r[0]) for r in rows))
    rule = "=" * first + "  " + "=" * width
    out = [rule, header[0].ljust(first) + "  " + header[1], rule]
    for name, text in rows:
        wrapped = textwrap.wrap(text, width)
        out.append(name.ljust(first) + "  " + wrapped[0])
        out += [" " * first + "  " + more for more in wrapped[1:]]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    llr_summary = make_llr_cases(args.out, args.names)
    top_cases = [c for c in all_top_cases() if not args.names or c.name in args.names]
    for case in top_cases:
        make_top_case(args.out, case)
    if not args.names:
        write_readme(args.out, llr_summary, top_cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
