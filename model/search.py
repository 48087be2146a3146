#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# search.py : decodes gained and lost by interference cancellation
# ------------------------------------------------------------------------------
"""Frames decoded with and without the interference cancellation.

Each frame is received four times by the integer model: with the
refinement of release 1.0 and with the specified one, each with the
interference estimate kept and held at 0. A frame counts as decoded when
every codeword converges within the passes allowed. The table gives, for
each set and refinement, the frames decoded on pass 1, the later-pass
decodes with and without the cancellation, and the acceptance figures of
the verification plan (section 3.6).

    search.py [--sets design,fresh,clean,fullsize] [--jobs N] [--quick]

The two-bin test receives a full-size frame with one interferer 12 dB
above the carrier on carrier 31 (close to half a turn a symbol) and on
carrier 44 (close to a whole turn), and needs |J| within 1 dB of the
interferer after the frame's second refinement, and a decode. It runs on
every run, whatever --sets names, and so does model/selftest.py.

--quick runs every eighth frame of each set, for a short check only.
"""

import argparse
import math
import os
import sys
import time
from collections import Counter
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import chip  # noqa: E402
import make_cases as mc  # noqa: E402
import ofdm  # noqa: E402
import release_1_0  # noqa: E402

REFINEMENTS = {"1.0": release_1_0.refine, "1.1": chip.refine}

# ==============================================================================
# Frame sets
# ==============================================================================

# 16-QAM, rate 3/4, W 3, four data symbols, one codeword
SHORT = (2, 2, 3, 4, 1)

# 16-QAM, rate 3/4, W 10, 28 data symbols, four codewords
FULL = (2, 2, 10, 28, 4)


def short_tones():
    return [[(c, sir) for c in carriers]
            for sir in (0.0, 2.0, 4.0)
            for carriers in ([31], [31, 14], [31, 14, 22])]


def design_set():
    """The 1,440 frames of the verification plan, section 3.6."""
    return [(SHORT, tones, snr, seed, 401)
            for tones in short_tones() for snr in (13.0, 14.0, 15.0, 16.0) for seed in range(1, 41)]


def fresh_set():
    """The same kind of frame from seeds that the design never used."""
    return [(SHORT, tones, snr, seed, 5000 + seed)
            for tones in short_tones() for snr in (13.0, 14.0, 15.0, 16.0) for seed in range(1001, 1041)]


def clean_set():
    """Frames without interferers, around the SNR where pass 1 starts to fail."""
    return [(SHORT, [], snr, seed, 7000 + seed)
            for snr in (12.0, 13.0, 14.0, 15.0) for seed in range(2001, 2361)]


def fullsize_set():
    """Four-codeword frames, one interferer 0 to 12 dB above the carrier."""
    jobs = []
    for sir in (0.0, -3.0, -6.0, -9.0, -12.0):
        for snr in (14.0, 15.0, 16.0):
            for seed in range(3001, 3025):
                carrier = (seed * 37 + int(-sir) * 11) % ofdm.CARRIERS
                jobs.append((FULL, [(carrier, sir)], snr, seed, 9000 + seed))
    return jobs


SETS = {
    "design": ("1: design, 16-QAM rate 3/4, 1 to 3 interferers 0 to 4 dB below", design_set),
    "fresh": ("2: fresh seeds, as set 1", fresh_set),
    "clean": ("3: no interferer, 16-QAM rate 3/4", clean_set),
    "fullsize": ("4: 16-QAM rate 3/4, four codewords, one interferer 0 to 12 dB above", fullsize_set),
}

# ==============================================================================
# One frame
# ==============================================================================


def receive_frame(job):
    settings_tuple, tones, snr, seed, data_seed = job
    settings = ofdm.Settings(*settings_tuple)
    link = channel.Channel(seed, snr, taps=3)
    burst = mc.Burst(0, 0, mc.frames_for(settings, data_seed), link, tones=tones, reference=False)
    result = {}
    for name, refinement in REFINEMENTS.items():
        for hold in (False, True):
            outcomes = chip.receive(settings, burst.counts, 0, refinement=refinement,
                                    hold_interference=hold)
            decoded = all(o.converged for o in outcomes)
            first = all(o.converged and o.passes == 1 for o in outcomes)
            result[name, hold] = (decoded, first)
    return result


def classify(result, name):
    kept, kept_first = result[name, False]
    held, held_first = result[name, True]
    if kept_first and held_first:
        return "pass 1"
    if kept and held:
        return "both"
    if kept:
        return "cancel only"
    if held:
        return "held only"
    return "neither"


# ==============================================================================
# Table
# ==============================================================================

COLUMNS = ["pass 1", "both", "cancel only", "held only", "neither"]


def report(set_name, title, results):
    frames = len(results)
    print(f"\nSet {title}: {frames} frames")
    print(f"  {'refinement':<12}" + "".join(f"{c:>13}" for c in COLUMNS) + f"{'later pass':>13}")
    tallies = {}
    for name in REFINEMENTS:
        tally = Counter(classify(r, name) for r in results)
        later = sum(1 for r in results if r[name, False][0] and not r[name, False][1])
        tally["later pass"] = later
        tallies[name] = tally
        print(f"  {name:<12}" + "".join(f"{tally[c]:>13}" for c in COLUMNS) + f"{later:>13}")

    new = tallies["1.1"]
    verdicts = []
    if set_name in ("design", "fresh", "fullsize"):
        gained, lost = new["cancel only"], new["held only"]
        verdicts.append((gained > lost, f"cancel only {gained} > held only {lost}"))
        limit = frames / 100.0
        verdicts.append((lost <= limit, f"held only {lost} <= 1% of the set ({limit:.1f})"))
    if set_name == "clean":
        verdicts.append((new["later pass"] >= tallies["1.0"]["later pass"],
                         f"later-pass decodes {new['later pass']} >= release 1.0's {tallies['1.0']['later pass']}"))
    for ok, text in verdicts:
        print(f"  {'MET ' if ok else 'MISS'} {text}")
    return all(ok for ok, _ in verdicts)


# ==============================================================================
# Two-bin test
# ==============================================================================

TWO_BIN_CARRIERS = (31, 44)
TWO_BIN_SNR = 16.0
TWO_BIN_SEED = 3001


def interferer_on_carrier(settings, tones, seed, length, carrier):
    """The interferer alone, turned back to data symbol 0 and averaged."""
    counts = ofdm.to_counts(mc.tone_samples(seed, tones, length))
    symbols = chip.frame_symbols(list(counts), [0] * len(counts), 0, settings.nsym)
    values = []
    for s in range(settings.nsym):
        y = symbols[ofdm.PREAMBLE_SYMBOLS + s].carriers[carrier]
        cosine, sine = chip.phasor(carrier, s)
        values.append(complex(y[0] * cosine + y[1] * sine, y[1] * cosine - y[0] * sine) / 16)
    return sum(values) / len(values)


def coherence_threshold(count):
    """t[n] of the specification as a number, from chip.COHERENCE."""
    return sum(sign * 2.0 ** -shift for sign, shift in chip.COHERENCE[count])


def two_bin_frame(carrier):
    settings = ofdm.Settings(*FULL)
    tones = [(carrier, -12.0)]
    link = channel.Channel(TWO_BIN_SEED, TWO_BIN_SNR, taps=3)
    burst = mc.Burst(0, 0, mc.frames_for(settings, 9000 + TWO_BIN_SEED), link, tones=tones,
                     reference=False)
    found = []
    trace = []

    def refinement(settings_, symbols, estimates, k, posterior):
        chip.refine(settings_, symbols, estimates, k, posterior, trace=trace)
        found.append(complex(*estimates[carrier].j))

    outcomes = chip.receive(settings, burst.counts, 0, refinement=refinement)
    injected = interferer_on_carrier(settings, tones, TWO_BIN_SEED, len(burst.counts), carrier)
    decoded = all(o.converged for o in outcomes)
    tests = [(count, power / residual) for c, count, power, residual in trace if c == carrier and residual > 0]
    return injected, found, decoded, outcomes, tests


def two_bin_verdicts():
    """(met, text) for each carrier of the two-bin test."""
    verdicts = []
    for carrier in TWO_BIN_CARRIERS:
        injected, found, decoded, outcomes, tests = two_bin_frame(carrier)
        passes = " ".join(f"{o.passes}{'+' if o.converged else '-'}" for o in outcomes)
        if len(found) >= 2 and abs(found[1]) > 0:
            error = 20 * math.log10(abs(found[1]) / abs(injected))
            close = abs(error) <= 1.0
            estimate = f"|J| {abs(found[1]):.0f} against {abs(injected):.0f}, {error:+.1f} dB"
        else:
            close = False
            estimate = (f"|J| 0 against {abs(injected):.0f} after the second refinement" if len(found) >= 2
                        else f"{len(found)} refinement(s) only")
        counts = sorted({count for count, _ in tests})
        ratios = ", ".join(f"{ratio:.2f}" for _, ratio in tests)
        against = ", ".join(f"t[{n}] = {coherence_threshold(n):.3f}" for n in counts)
        verdicts.append((close and decoded,
                         f"carrier {carrier}: {estimate}; passes {passes}, "
                         f"{'decoded' if decoded else 'not decoded'}; P / R {ratios or 'not tested'}"
                         + (f" against {against}" if against else "")))
    return verdicts


def two_bin():
    print(f"\nTwo-bin test: one interferer 12 dB above the carrier, 16-QAM rate 3/4 "
          f"four codewords, SNR {TWO_BIN_SNR:.0f} dB, seed {TWO_BIN_SEED}")
    met = True
    for ok, text in two_bin_verdicts():
        met &= ok
        print(f"  {'MET ' if ok else 'MISS'} {text}")
    return met


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sets", default=",".join(SETS))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()

    met = True
    for set_name in args.sets.split(","):
        title, build = SETS[set_name]
        jobs = build()
        if args.quick:
            jobs = jobs[::8]
        started = time.time()
        with Pool(args.jobs) as pool:
            results = pool.map(receive_frame, jobs, chunksize=4)
        met &= report(set_name, title, results)
        print(f"  ({time.time() - started:.0f} s)", flush=True)
    # The two-bin test runs on every run, whatever the sets
    met &= two_bin()
    print("\nACCEPTANCE " + ("MET" if met else "MISSED"))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
