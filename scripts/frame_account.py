#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frame_account.py : cycle account of the measured frame by code rate
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Testbench run, its case and the code rate that the case sets
RUNS = [
    ("workload", "top_workload", "1/2"),
    ("latency34", "top_latency34", "3/4"),
    ("latency56", "top_latency56", "5/6"),
]

# Schedule steps, each with the monitor's step names that it sums
GROUPS = [
    ("Sample path to the framing", [r"front\.sample_path"]),
    ("FFT wait behind the other phases", [r"front\.fft_wait\.\w+"]),
    ("FFT of the last symbol", [r"front\.fft"]),
    ("Demapping", [r"codeword\d\.pass\d\.demap\w*"]),
    ("Iterations, edge cycles", [r"codeword\d\.pass\d\.edges"]),
    ("Iterations, layer stalls", [r"codeword\d\.pass\d\.stall_(hazard|update|generator|other)"]),
    ("Iterations, stopping-check waits", [r"codeword\d\.pass\d\.stall_check"]),
    ("Check sweeps", [r"codeword\d\.pass\d\.sweep"]),
    ("Decoder start and stop", [r"codeword\d\.pass\d\.decode_(start|stop)"]),
    ("Refinement, stream and pipeline", [r"codeword\d\.pass\d\.refine(_start|_drain|_wait_other)?"]),
    ("Refinement, posterior read waits", [r"codeword\d\.pass\d\.refine_wait_posterior"]),
    ("Control handoffs", [r"control\.[\w.]+", r"codeword\d\.pass\d\.control"]),
    ("Bytes out of the decoder", [r"codeword\d\.pass\d\.bytes\w*"]),
    ("Last bytes through the host FIFO", [r"output\.host_fifo"]),
    ("Testbench time base", [r"timebase"]),
]

ITERATION_GROUPS = [
    "Iterations, edge cycles",
    "Iterations, layer stalls",
    "Iterations, stopping-check waits",
]

# The frame schedule planned for rate 1/2, in the groups above
PLANNED = [
    ("FFT of the last symbol behind one FFT of each other phase",
     ["Sample path to the framing", "FFT wait behind the other phases", "FFT of the last symbol"], 7200),
    ("Demapping", ["Demapping"], 3120),
    ("Estimate refinement", ["Refinement, stream and pipeline", "Refinement, posterior read waits"], 6400),
    ("Output of a codeword", ["Bytes out of the decoder", "Last bytes through the host FIFO"], 2000),
    ("Not in the schedule", ["Check sweeps", "Decoder start and stop", "Control handoffs", "Testbench time base"], 0),
]


def group_of(step):
    for name, patterns in GROUPS:
        if any(re.fullmatch(pattern, step) for pattern in patterns):
            return name
    return None


def read_log(path, dropped):
    steps = {}
    counts = {}
    figure = None
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "ACCOUNT" and fields[1] not in dropped:
            steps[fields[1]] = steps.get(fields[1], 0) + int(fields[2])
        elif len(fields) == 3 and fields[0] == "COUNT":
            counts[fields[1]] = counts.get(fields[1], 0) + int(fields[2])
        elif line.startswith("FIGURE frame_latency "):
            figure = int(fields[2])
        elif line.strip() == "BENCH PASS":
            passed = True
    return steps, counts, figure, passed


def decode_rows(steps, counts):
    rows = []
    for codeword in range(4):
        for passes in range(1, 4):
            prefix = f"codeword{codeword}.pass{passes}."
            part = {key[len(prefix):]: value for key, value in steps.items() if key.startswith(prefix)}
            if not part:
                continue
            stalls = sum(part.get(f"stall_{kind}", 0) for kind in ("hazard", "update", "generator", "other"))
            iteration = part.get("edges", 0) + stalls + part.get("stall_check", 0)
            iterations = counts.get(prefix + "iterations", 0)
            if iterations and iteration % iterations == 0:
                each = f"{iteration // iterations:,}"
            else:
                each = f"{iteration / iterations:,.1f}" if iterations else ""
            refine = sum(value for key, value in part.items() if key.startswith("refine"))
            rows.append([
                str(codeword), str(passes), str(iterations), f"{iteration:,}", each,
                f"{part.get('edges', 0):,}", f"{stalls:,}", f"{part.get('stall_check', 0):,}",
                f"{counts.get(prefix + 'stall_check_behind_write', 0):,}",
                f"{refine:,}" if refine else "",
                f"{part.get('refine_wait_posterior', 0):,}" if refine else "",
            ])
    return rows


def table(header, rows, align):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            cells.append(cell.rjust(widths[column]) if align[column] == "r" else cell.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Cycle account of the measured frame at each code rate")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"),
                        help="build folder (default: $BUILD or build)")
    parser.add_argument("--reuse", action="store_true",
                        help="read the logs of the last runs instead of running them again")
    parser.add_argument("--drop", action="append", default=[], metavar="STEP",
                        help="leave a step of the monitor out of the sum (the check must then fail)")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    if not build.is_absolute():
        build = ROOT / build
    out_dir = build / "frame_account"
    runs = [run for run in RUNS
            if all((ROOT / "tests" / "cases" / f"{run[1]}.{kind}.hex").is_file() for kind in ("afe", "cfg", "expect"))]
    tests = [run[0] for run in runs]

    failed = False
    if not arguments.reuse:
        result = subprocess.run(["make", "--no-print-directory", "frame-account", f"BUILD={build}",
                                 f"FRAME_ACCOUNT_TESTS={' '.join(tests)}"], cwd=ROOT)
        if result.returncode != 0:
            print("frame account: a testbench run failed", file=sys.stderr)
            failed = True

    accounts = []
    for test, case, rate in runs:
        log = out_dir / f"{test}.log"
        if not log.is_file():
            print(f"frame account of {test}: FAIL, no log {log}")
            failed = True
            continue
        steps, counts, figure, passed = read_log(log, set(arguments.drop))
        totals = {name: 0 for name, _ in GROUPS}
        for step, cycles in steps.items():
            group = group_of(step)
            if group is None:
                print(f"frame account of {test}: FAIL, step {step} has no place in the schedule")
                failed = True
                continue
            totals[group] += cycles
        summed = sum(steps.values())
        if not passed:
            print(f"frame account of {test}: FAIL, the testbench run did not pass")
            failed = True
        if figure is None or not steps:
            print(f"frame account of {test}: FAIL, no FIGURE frame_latency or no ACCOUNT line in {log}")
            failed = True
            continue
        if summed != figure:
            print(f"frame account of {test}: FAIL, the steps add up to {summed:,} cycles, "
                  f"FIGURE frame_latency is {figure:,}")
            failed = True
        else:
            print(f"frame account of {test}: {len(steps)} steps add up to FIGURE frame_latency {figure:,}")
        accounts.append((test, case, rate, totals, figure, steps, counts))

    if not accounts:
        return 1

    # Report
    lines = [
        ".. " + "=" * 76,
        ".. account.rst : written by scripts/frame_account.py, do not edit",
        ".. " + "=" * 76,
        "",
        "=====================================",
        "Cycle account of the measured frame",
        "=====================================",
        "",
        "1 Account by step",
        "=================",
        "",
        "The table below gives the cycles from the measured frame's last sample to its",
        "last byte, by step of the frame schedule, for each testbench run "
        f"({', '.join(f'``{test}``' for test, *_ in accounts)}).",
        "",
    ]
    header = ["Step"] + [f"Rate {rate}" for _, _, rate, *_ in accounts]
    rows = [[name] + [f"{totals[name]:,}" for _, _, _, totals, *_ in accounts] for name, _ in GROUPS]
    iteration_row = ["Iterations in all"] + [f"{sum(totals[g] for g in ITERATION_GROUPS):,}"
                                             for _, _, _, totals, *_ in accounts]
    other_row = ["Other than iterations"] + [f"{figure - sum(totals[g] for g in ITERATION_GROUPS):,}"
                                             for _, _, _, totals, figure, *_ in accounts]
    total_row = ["Frame latency (``FIGURE frame_latency``)"] + [f"{account[4]:,}" for account in accounts]
    lines += table(header, rows + [iteration_row, other_row, total_row], ["l"] + ["r"] * len(accounts))
    lines += [""]

    lines += [
        "2 Against the frame schedule",
        "============================",
        "",
        "The table below sets the steps other than iterations against the frame schedule",
        "that was planned for rate 1/2.",
        "",
    ]
    header = ["Schedule step", "Planned"] + [f"Rate {rate}" for _, _, rate, *_ in accounts]
    rows = []
    for name, groups, planned in PLANNED:
        rows.append([name, f"{planned:,}" if planned else ""]
                    + [f"{sum(totals[g] for g in groups):,}" for _, _, _, totals, *_ in accounts])
    rows.append(["Total", f"{sum(p for *_, p in PLANNED):,}"]
                + [f"{figure - sum(totals[g] for g in ITERATION_GROUPS):,}"
                   for _, _, _, totals, figure, *_ in accounts])
    lines += table(header, rows, ["l", "r"] + ["r"] * len(accounts))
    lines += [""]

    section = 3
    for test, case, rate, totals, figure, steps, counts in accounts:
        title = f"{section} Decodes of rate {rate} (``{test}``)"
        lines += [title, "=" * len(title), "",
                  "The table below gives each decode of the measured frame, by codeword and pass,",
                  "with the refinement that follows it.", ""]
        header = ["Codeword", "Pass", "Iterations", "Cycles", "Each", "Edges", "Layer stalls", "Check waits",
                  "Behind a write", "Refinement", "Posterior waits"]
        lines += table(header, decode_rows(steps, counts), ["r"] * len(header))
        lines += [""]
        unanswered = sorted({value for key, value in counts.items() if key.endswith("posterior_reads_unanswered")})
        if unanswered:
            lines += [f"At each refinement start ``soft_symbol`` counted "
                      f"{' or '.join(str(value) for value in unanswered)} posterior reads in flight "
                      "that the decoder never answers.", ""]
        if "clk_period_ps" in counts:
            lines += [f"The time base step is the testbench's rounding. Its clk period is "
                      f"{counts['clk_period_ps']:,} ps, and the figure divides by {counts['nominal_period_ps']:,} ps "
                      f"over {counts['clk_edges']:,} edges, the first of them "
                      f"{counts['sample_to_first_edge_ps']:,} ps after the last sample.", ""]
        section += 1

    if failed:
        print("frame account: FAIL, account.rst not written")
        return 1
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "account.rst").write_text("\n".join(lines))
    print(f"frame account: {out_dir / 'account.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
