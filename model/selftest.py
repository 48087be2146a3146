# ------------------------------------------------------------------------------
# selftest.py : checks of the reference model and the case files
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import sys
import traceback

import numpy as np

import chip
import ldpc
import ldpc_codes
import ldpc_schedule
import make_cases
import ofdm
import receiver
import release_1_0
import search

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_CASES = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))


class Failure(Exception):
    pass


class Miss(Exception):
    """A listed miss of the verification plan: reported, never a pass."""


def expect(condition, message):
    if not condition:
        raise Failure(message)


# Encoder and decoder

def check_encoder():
    rng = np.random.default_rng(1)
    for rate in range(4):
        for w in range(1, 11):
            data = rng.integers(0, 256, ldpc.info_bytes(rate, w))
            stream = ldpc.encode(data, rate, w)
            matrix = ldpc.to_matrix(stream, w)
            expect(not ldpc.syndrome(matrix, rate, w).any(),
                   f"H c != 0 at rate {rate}, W {w}")
            expect(np.array_equal(ldpc.bits_to_bytes(stream[: data.size * 8]), data),
                   f"information bytes not at the stream start at rate {rate}, W {w}")
            flipped = matrix.copy()
            flipped[-1] ^= 1
            expect(ldpc.syndrome(flipped, rate, w).any(), "a flipped parity bit goes unseen")


def check_permutation():
    for w in range(1, 11):
        order = ldpc.stream_to_matrix(w)
        expect(np.array_equal(np.sort(order), np.arange(order.size)), f"not a permutation at W {w}")
        # Word a = j W + i, lane l holds column j Z + l W + i
        a, lane = 2 * w + w - 1, 5
        expect(order[8 * a + lane] == 2 * 8 * w + lane * w + w - 1, f"wrong column at W {w}")


def check_decoder():
    rng = np.random.default_rng(2)
    for rate in range(4):
        for w in (1, 4, 10):
            data = rng.integers(0, 256, ldpc.info_bytes(rate, w))
            bits = ldpc.encode(data, rate, w)
            clean = ldpc.decode(np.where(bits == 1, -20, 20), rate, w, 8)
            expect(clean.converged and clean.iterations == 1, f"clean word rate {rate} W {w}")
            expect(np.array_equal(clean.data, data), f"clean word data rate {rate} W {w}")
            # Two errors can defeat the rate-5/6 code at Z = 8
            if w == 1:
                continue

            noisy = ldpc.quantize(16 * ((1 - 2 * bits) + 0.4 * rng.standard_normal(bits.size)))
            noisy[5] = -noisy[5]
            errors = int(((noisy < 0) != (bits == 1)).sum())
            result = ldpc.decode(noisy, rate, w, 8)
            expect(errors > 0, "the noisy word has no errors")
            expect(result.converged and np.array_equal(result.data, data),
                   f"noisy word rate {rate} W {w} with {errors} errors")

    zero = ldpc.decode(np.zeros(ldpc.codeword_bits(3), dtype=np.int64), 0, 3, 5)
    expect(not zero.converged and zero.iterations == 5, "all-zero LLRs converged")
    expect(not zero.data.any(), "all-zero LLRs gave set bits")


def same_decode(first, second):
    return (first.converged == second.converged and first.iterations == second.iterations
            and np.array_equal(first.posterior, second.posterior)
            and np.array_equal(first.data, second.data))


def rom_order_words(rng):
    """Codewords that converge late or never, at every rate and several W."""
    for rate in range(4):
        for w in (1, 3, 7, 10):
            for sigma in (0.6, 0.9, 1.4):
                bits = ldpc.encode(rng.integers(0, 256, ldpc.info_bytes(rate, w)), rate, w)
                yield rate, w, ldpc.quantize(12 * ((1 - 2 * bits) + sigma * rng.standard_normal(bits.size)))


def check_rom_order():
    """The ROM's row offsets and column order change no posterior LLR."""
    for rate in range(4):
        ldpc_schedule.check_order(rate, ldpc.rom_order(rate))
    compared = 0
    for rate, w, llrs in rom_order_words(np.random.default_rng(5)):
        rom = ldpc.decode(llrs, rate, w, 8)
        base = ldpc.decode(llrs, rate, w, 8, order=ldpc.base_order(rate))
        expect(same_decode(rom, base), f"rate {rate} W {w}: the ROM order changes the decode")
        compared += 1

    # The comparison sees a one-step change of a single LLR
    rate, w, llrs = next(rom_order_words(np.random.default_rng(5)))
    moved = llrs.copy()
    moved[7] += 1 if moved[7] < ldpc.LLR_MAX else -1
    expect(not same_decode(ldpc.decode(llrs, rate, w, 8), ldpc.decode(moved, rate, w, 8)),
           "a changed LLR goes unseen by the comparison")
    return f"{compared} decodes equal in both orders"


def check_rom_file():
    """The committed ROM is the one that the committed order writes."""
    path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"ldpc_base_rom.{os.getpid()}.sv")
    try:
        ldpc_codes.write_rom(path, ldpc_codes.all_matrices(), ldpc_schedule.load_table(),
                             "model/ldpc_schedule.py --write")
        with open(path) as f:
            written = f.read()
    finally:
        if os.path.exists(path):
            os.remove(path)
    with open(ldpc_schedule.ROM_PATH) as f:
        expect(f.read() == written, "rtl/ldpc/ldpc_base_rom.sv differs from the committed order")


def check_schedule_model():
    """The start rules give release 1.1's measured cycles on the base order."""
    measured = {(0, 10): 805, (1, 10): 747, (2, 10): 994, (3, 10): 966, (0, 1): 248, (0, 3): 304}
    for (rate, w), cycles in measured.items():
        model = ldpc_schedule.iteration_cycles(ldpc_schedule.base_layers(rate), w)
        expect(model == cycles, f"rate {rate} W {w}: the start rules give {model}, measured {cycles}")


def check_receiver():
    rng = np.random.default_rng(3)
    settings = ofdm.Settings(1, 0, 2, 6, 2)
    frame = ofdm.random_frame(settings, rng)
    samples = ofdm.to_counts(frame.samples)
    rms = np.sqrt(np.mean(samples.astype(float) ** 2))
    expect(abs(rms - ofdm.RMS_COUNTS) < 30, f"sample rms {rms:.0f}")
    results = receiver.Receiver(settings).receive(samples)
    for r, d in zip(results, frame.data):
        expect(r.converged and np.array_equal(r.data, d), "noiseless frame not decoded")


# Case files

def read_hex(path, digits):
    with open(path) as f:
        lines = [line.strip() for line in f if line.strip()]
    for line in lines:
        expect(len(line) == digits, f"{os.path.basename(path)}: bad line {line!r}")
    return [int(line, 16) for line in lines]


class LlrWord:
    def __init__(self, rate, w, max_iter, iterations, converged, llrs, data):
        self.rate = rate
        self.w = w
        self.max_iter = max_iter
        self.iterations = iterations
        self.converged = converged
        self.llrs = llrs
        self.data = data


def read_llr_file(path):
    values = read_hex(path, 16)
    count = values[0]
    position = 1
    out = []
    for _n in range(count):
        header = values[position]
        rate = header & 3
        w = (header >> 4) & 15
        max_iter = (header >> 8) & 15
        iterations = (header >> 12) & 15
        converged = (header >> 16) & 1
        position += 1
        words = values[position:position + 24 * w]
        position += 24 * w
        llrs = np.array([((word >> (8 * lane)) & 0xFF) for word in words for lane in range(8)])
        llrs = np.where(llrs > 127, llrs - 256, llrs)
        expect(np.all(llrs >= -127), f"{path}: LLR of -128")
        size = ldpc.info_bytes(rate, w)
        lines = (size + 7) // 8
        packed = values[position:position + lines]
        position += lines
        data = np.array([(packed[k // 8] >> (8 * (k % 8))) & 0xFF for k in range(size)])
        out.append(LlrWord(rate, w, max_iter, iterations, converged, llrs, data))
    expect(position == len(values), f"{path}: {len(values) - position} extra lines")
    return out


def check_llr_file(path):
    for n, word in enumerate(read_llr_file(path)):
        result = ldpc.decode(word.llrs, word.rate, word.w, word.max_iter)
        name = f"{os.path.basename(path)} codeword {n}"
        expect(result.iterations == word.iterations, f"{name}: iterations {result.iterations}")
        expect(int(result.converged) == word.converged, f"{name}: converged {result.converged}")
        expect(np.array_equal(result.data, word.data), f"{name}: bytes differ")


def settings_from_cfg(values):
    expect(values[-1] == 0xFFFFFF, "cfg does not end with ffffff")
    registers = {v >> 16: v & 0xFFFF for v in values[:-1]}
    cfg = registers.get(0x02, 0x00A2)
    length = registers.get(0x03, 0x009C)
    decoder = registers.get(0x04, 0x0038)
    return ofdm.Settings(cfg & 3, (cfg >> 2) & 3, (cfg >> 4) & 15, length & 31, (length >> 5) & 7,
                         decoder & 15, (decoder >> 4) & 3, registers.get(0x05, 8) & 15)


def phase_streams(lines):
    """Per phase: samples, their afe groups and the samples that carry afe_frame."""
    expect(len(lines) % 8 == 0, "afe line count is not a multiple of 8")
    streams = {p: ([], [], []) for p in range(3)}
    for index, value in enumerate(lines):
        slot = index % 8
        phase = (value >> 12) & 3
        expect(value >> 15 == 0, f"afe line {index}: bit 15 set")
        if phase == 3:
            expect(value == 0x3000, f"afe line {index}: idle line with data")
            continue
        expect(phase == slot, f"afe line {index}: phase {phase} in slot {slot}")
        samples, groups, starts = streams[phase]
        if (value >> 14) & 1:
            starts.append(len(samples))
        data = value & 0xFFF
        samples.append(data - 4096 if data >= 2048 else data)
        groups.append(index // 8)
    return streams


def dropped(info, phase, n):
    for line in info.splitlines():
        if line.strip().startswith(f"phase {phase} frame {n}:"):
            return "dropped" in line
    raise Failure(f"frame {n} of phase {phase} is not in the info file")


def check_top_case(prefix):
    name = os.path.basename(prefix)
    settings = settings_from_cfg(read_hex(prefix + ".cfg.hex", 6))
    expected = read_hex(prefix + ".expect.hex", 3)
    expect(expected[-1] == 0xFFF, f"{name}: expect does not end with fff")
    expected = expected[:-1]
    lines = read_hex(prefix + ".afe.hex", 4)
    with open(prefix + ".info.txt") as f:
        info = f.read()

    # Demodulate every frame again; dropped frames give no bytes. A case
    # whose bytes come from the integer model is decoded by it, from the
    # first sample of each phase, and every byte's data is compared.
    exact = "the integer model gives their data" in info
    ends = []
    size = settings.frame_samples()
    for phase, (samples, groups, starts) in phase_streams(lines).items():
        samples = np.array(samples)
        for n, start in enumerate(starts):
            expect(start + size <= len(samples), f"{name}: phase {phase} frame {n} is cut short")
            if dropped(info, phase, n):
                continue
            if exact:
                results = chip.receive(settings, samples, start)
            else:
                results = receiver.Receiver(settings).receive(samples[start:start + size])
            ends.append((groups[start + size - 1], phase, results))
    ends.sort(key=lambda e: (e[0], e[1]))

    position = 0
    for _group, phase, results in ends:
        for k, r in enumerate(results):
            for a, value in enumerate(r.data):
                expect(position < len(expected), f"{name}: fewer expected bytes than decoded")
                word = expected[position]
                error = word >> 11
                last = (word >> 10) & 1
                expect((word >> 8) & 3 == phase, f"{name}: byte {position} has the wrong phase")
                expect(last == int(k == len(results) - 1 and a == len(r.data) - 1),
                       f"{name}: byte {position} has the wrong last flag")
                expect(error == int(not r.converged), f"{name}: byte {position} error flag")
                if exact or not error:
                    expect(word & 0xFF == value, f"{name}: byte {position} differs")
                position += 1
    expect(position == len(expected), f"{name}: {len(expected) - position} bytes not produced")
    expect(f"Expected host bytes: {len(expected)} " in info, f"{name}: info byte count")


def check_interferer(cases):
    """top_interferer needs a later pass, and its pass-limited copies fail."""
    prefix = os.path.join(cases, "top_interferer")
    settings = settings_from_cfg(read_hex(prefix + ".cfg.hex", 6))
    lines = read_hex(prefix + ".afe.hex", 4)
    samples, _groups, starts = phase_streams(lines)[0]
    expect(len(starts) == 1, "top_interferer: not one frame on phase 0")
    samples = np.array(samples)
    outcomes = chip.receive(settings, samples, starts[0])
    plain = make_cases.outcomes_without_cancellation(settings, samples, starts[0])
    with open(prefix + ".info.txt") as f:
        info = f.read()

    rescued = [k for k, o in enumerate(outcomes) if o.passes > 1 and o.converged]
    expect(rescued, "top_interferer: no codeword fails pass 1 and decodes later")
    for k, o in enumerate(outcomes):
        if o.passes > 1:
            verdict = f"decodes on pass {o.passes}." if o.converged else f"still fails on pass {o.passes}."
            expect(f"Pass 1 fails codeword {k}, which {verdict}" in info,
                   f"top_interferer: info does not give codeword {k} as the model does")
    expect(any(not plain[k].converged for k in rescued),
           "top_interferer: decodes without cancellation too")

    last = max(outcomes[k].passes for k in rescued)
    for passes in range(1, last):
        name = f"top_interferer_pass{passes}"
        limited = settings_from_cfg(read_hex(os.path.join(cases, name + ".cfg.hex"), 6))
        expect(limited.passes == passes, f"{name}: DEC_CFG passes {limited.passes}")
        expect(read_hex(os.path.join(cases, name + ".afe.hex"), 4) == lines,
               f"{name}: samples differ from top_interferer")
        expected = read_hex(os.path.join(cases, name + ".expect.hex"), 3)[:-1]
        size = settings.info_bytes()
        for k in rescued:
            expect(all(e >> 11 for e in expected[k * size:(k + 1) * size]),
                   f"{name}: codeword {k} without error set")

    # The pass field at 0 is taken as one pass
    name = "top_interferer_pass0"
    unset = settings_from_cfg(read_hex(os.path.join(cases, name + ".cfg.hex"), 6))
    expect(unset.passes_field == 0 and unset.passes == 1,
           f"{name}: DEC_CFG pass field {unset.passes_field}, taken as {unset.passes}")
    expect(read_hex(os.path.join(cases, name + ".afe.hex"), 4) == lines,
           f"{name}: samples differ from top_interferer")
    expected = read_hex(os.path.join(cases, name + ".expect.hex"), 3)
    expect(expected == read_hex(os.path.join(cases, "top_interferer_pass1.expect.hex"), 3),
           f"{name}: expected bytes differ from top_interferer_pass1")


def check_sweep_rule(cases):
    """top_syndrome's codeword and the ldpc_syndrome words converge only on the check sweep."""

    # The rule without the sweep: converged only when an iteration up to
    # max_iter passes, which is when one more iteration would stop earlier
    def passes_within(llrs, rate, w, max_iter):
        longer = ldpc.decode(llrs, rate, w, max_iter + 1)
        return longer.converged and longer.iterations <= max_iter

    def turned(llrs, rate, w, max_iter):
        before = ldpc.decode(llrs, rate, w, max_iter - 1).posterior
        after = ldpc.decode(llrs, rate, w, max_iter).posterior
        return int(((before < 0) != (after < 0)).sum())

    prefix = os.path.join(cases, "top_syndrome")
    settings = settings_from_cfg(read_hex(prefix + ".cfg.hex", 6))
    samples, _groups, starts = phase_streams(read_hex(prefix + ".afe.hex", 4))[0]
    expect(len(starts) == 1, "top_syndrome: not one frame on phase 0")
    llrs = make_cases.first_pass_llrs(settings, np.array(samples), starts[0], 0)
    result = ldpc.decode(llrs, settings.rate, settings.w, settings.max_iter)
    expect(result.converged and result.iterations == settings.max_iter,
           f"top_syndrome: converged {int(result.converged)} after {result.iterations} iterations")
    expect(not passes_within(llrs, settings.rate, settings.w, settings.max_iter),
           "top_syndrome: an iteration passes, so the check sweep is not needed")
    count = turned(llrs, settings.rate, settings.w, settings.max_iter)
    expect(count > 0, "top_syndrome: the last iteration turns no hard decision")

    words = read_llr_file(os.path.join(cases, "ldpc_syndrome.llr.hex"))
    expect(np.array_equal(words[0].llrs, llrs), "ldpc_syndrome: codeword 0 is not top_syndrome's")
    swept = 0
    reads = []
    for n, word in enumerate(words):
        expect(not passes_within(word.llrs, word.rate, word.w, word.max_iter),
               f"ldpc_syndrome codeword {n}: an iteration passes")
        result = ldpc.decode(word.llrs, word.rate, word.w, word.max_iter)
        if result.converged:
            swept += 1
            continue

        # The words that fail have only their zero posteriors against them
        matrix = ldpc.to_matrix(result.posterior, word.w)
        expect(not ldpc.syndrome((matrix < 0).astype(np.int64), word.rate, word.w).any(),
               f"ldpc_syndrome codeword {n}: a parity check fails")
        expect((matrix == 0).any(), f"ldpc_syndrome codeword {n}: no posterior is zero")
        reads.append(make_cases.zero_reads(word.rate, word.w, result.posterior))
    expect(swept == len(words) - 1 - ldpc.LANES,
           f"ldpc_syndrome: {swept} of {len(words)} words converge")

    # The last words leave their zeros to one lane each, at no last edge
    for lane, found in enumerate(reads[-ldpc.LANES:]):
        expect(found == {(lane, False)},
               f"ldpc_syndrome: zero-lane word {lane} has its zeros read at {sorted(found)}")
    return f"top_syndrome turns {count} hard decisions in iteration {settings.max_iter}; " \
           f"{swept} ldpc_syndrome words converge on the sweep, " \
           f"{len(reads)} keep a zero posterior"


# Listed misses: each check states what the plan asks and raises Miss with
# its figures while the model does not give it

RELEASE_1_0_INTERFERER_SEED = 11


def interferer_frame(seed, refinement):
    """Whether top_interferer's frame of channel seed seed fails pass 1 and
    decodes on a later pass with the interference estimate kept, and not
    with it held at 0, under refinement; and the figures. refinement takes
    chip.refine's arguments and trace, a list for the coherence tests."""
    settings, burst = make_cases.interferer_burst(seed)
    frame = burst.frames[0]
    start = burst.frame_start(0)
    trace = []

    def traced(settings_, symbols, estimates, k, posterior):
        refinement(settings_, symbols, estimates, k, posterior, trace)

    def untraced(settings_, symbols, estimates, k, posterior):
        refinement(settings_, symbols, estimates, k, posterior, None)

    # The figures are those of the receive with the estimate kept
    outcomes = chip.receive(settings, burst.counts, start, refinement=traced)
    held = chip.receive(settings, burst.counts, start, refinement=untraced, hold_interference=True)
    rescued = [k for k, o in enumerate(outcomes)
               if o.passes > 1 and o.converged and np.array_equal(o.data, frame.data[k])]
    needed = [k for k in rescued if not held[k].converged]
    passes = "; ".join(f"codeword {k} {'decodes on' if o.converged else 'fails'} pass {o.passes}"
                       for k, o in enumerate(outcomes))
    carriers = [c for c, _sir in make_cases.INTERFERER_TONES]
    counts = sorted({count for c, count, _p, _r in trace if c in carriers})
    ratios = "; ".join(f"carrier {c} "
                       + ", ".join(f"{p / r:.2f}" for cc, _n, p, r in trace if cc == c and r > 0)
                       for c in carriers)
    against = ", ".join(f"t[{n}] = {search.coherence_threshold(n):.3f}" for n in counts)
    figures = f"seed {seed}: {passes}" + (f"; P / R {ratios} against {against}" if against else "")
    if not rescued:
        return False, f"{figures}; no codeword fails pass 1 and decodes on pass 2 or 3"
    if not needed:
        return False, f"{figures}; every rescued codeword decodes with the estimate held at 0 too"
    return True, figures


def check_release_1_0_interferer():
    """Release 1.0's frame under this release's refinement: a listed miss."""
    met, figures = interferer_frame(RELEASE_1_0_INTERFERER_SEED,
                                    lambda *args: chip.refine(*args[:5], trace=args[5]))
    if not met:
        raise Miss(figures)
    return figures


def check_release_1_0_interferer_old():
    """The same check on the same frame under release 1.0's refinement, which
    its case was made for, is met: the check above can pass."""
    met, figures = interferer_frame(RELEASE_1_0_INTERFERER_SEED, lambda *args: release_1_0.refine(*args[:5]))
    expect(met, f"release 1.0's refinement: {figures}")
    return f"release 1.0's refinement: {figures}"


def check_two_bin():
    """The two-bin test of model/search.py on both carriers."""
    verdicts = search.two_bin_verdicts()
    text = " | ".join(("met " if ok else "missed ") + text for ok, text in verdicts)
    if not all(ok for ok, _ in verdicts):
        raise Miss(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=DEFAULT_CASES)
    args = parser.parse_args()

    checks = [
        ("encoder", check_encoder),
        ("permutation", check_permutation),
        ("decoder", check_decoder),
        ("ROM order", check_rom_order),
        ("ROM file", check_rom_file),
        ("schedule model", check_schedule_model),
        ("receiver", check_receiver),
    ]
    llr_files = sorted(glob.glob(os.path.join(args.cases, "*.llr.hex")))
    top_prefixes = sorted(p[: -len(".afe.hex")] for p in glob.glob(os.path.join(args.cases, "*.afe.hex")))
    if not llr_files or not top_prefixes:
        checks.append(("case files present", lambda: expect(False, f"no case files in {args.cases}")))
    for path in llr_files:
        checks.append((os.path.basename(path), lambda path=path: check_llr_file(path)))
    for prefix in top_prefixes:
        checks.append((os.path.basename(prefix), lambda prefix=prefix: check_top_case(prefix)))
    checks.append(("top_interferer passes", lambda: check_interferer(args.cases)))
    checks.append(("check sweep", lambda: check_sweep_rule(args.cases)))
    checks.append(("release 1.0's top_interferer frame", check_release_1_0_interferer))
    checks.append(("release 1.0's top_interferer frame, old refinement", check_release_1_0_interferer_old))
    checks.append(("two-bin test", check_two_bin))

    passed = failed = missed = 0
    for label, check in checks:
        try:
            figures = check()
            passed += 1
            print(f"PASS {label}" + (f": {figures}" if figures else ""))
        except Miss as miss:
            missed += 1
            print(f"MISS {label}: {miss}")
        except Failure as error:
            failed += 1
            print(f"FAIL {label}: {error}")
        except Exception:
            failed += 1
            print(f"FAIL {label}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed, {missed} missed (listed in the verification plan, section 3.6)")
    # 1 for a failure; 3 when the listed misses alone stand, which is no pass
    return 1 if failed else 3 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
