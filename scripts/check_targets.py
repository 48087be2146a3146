# ----------------------------------------------------------------------------
# check_targets.py : clock and hold-buffer targets from the flow's reports
# ----------------------------------------------------------------------------

import re
import sys

# The specification's targets
INSERTION_NS = 3.5
SKEW_NS = 0.6
HOLD_PCT = 10.0

clock_report, hold_report = sys.argv[1:3]
failures = 0


def result(ok, name, detail):
    global failures
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


# One CLOCK line a corner: insertion from the pad, and skew over registers,
# SRAM clock pins and the partition's registers
pattern = re.compile(r"CLOCK (\S+) (\S+) (\S+): insertion ([-\d.]+) ns from the pad.*"
                     r"over registers, SRAMs and partition ([-\d.]+) ns")
found = 0
with open(clock_report) as report:
    for line in report:
        match = pattern.search(line)
        if match:
            found += 1
            level, clock, corner, insertion, skew = match.groups()
            result(float(insertion) <= INSERTION_NS, "insertion/%s" % corner,
                   "%s ns from the %s pad, at most %.1f" % (insertion, clock, INSERTION_NS))
            result(float(skew) <= SKEW_NS, "skew/%s" % corner,
                   "%s ns over flops, SRAM clock pins and the partition, at most %.1f" % (skew, SKEW_NS))
result(found > 0, "clock_report", "%d corners in %s" % (found, clock_report))

pattern = re.compile(r"HOLD (\S+): (\d+) hold cells, ([\d.]+) um2, ([\d.]+)% of")
with open(hold_report) as report:
    match = pattern.search(report.read())
if match:
    result(float(match.group(4)) < HOLD_PCT, "hold_cells",
           "%s cells, %s um2, %s%% of the cell area, under %.0f%%" % (match.group(2), match.group(3), match.group(4), HOLD_PCT))
else:
    result(False, "hold_cells", "no HOLD line in %s" % hold_report)

sys.exit(1 if failures else 0)
