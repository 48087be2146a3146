#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing.py : slack change from a level's metal fill
# ----------------------------------------------------------------------------

import re
import sys

TIMING = re.compile(r"^TIMING (\S+) (fill_bare|fill) (\S+) (\S+) (setup|hold): worst slack (\S+) ns, TNS (\S+) ns$")
SHAPES = re.compile(r"^FILL (\S+): (\d+) metal fill shapes in the database$")

slacks = {}
shapes = None
level = None
with open(sys.argv[1]) as log:
    for line in log:
        line = line.strip()
        found = TIMING.match(line)
        if found:
            level, run, mode, corner, check, worst, _ = found.groups()
            slacks[(mode, corner, check, run)] = float(worst)
        found = SHAPES.match(line)
        if found:
            shapes = int(found.group(2))

keys = sorted({key[:3] for key in slacks})
changes = {"setup": [], "hold": []}
problems = []
if shapes is None:
    problems.append("the log gives no count of fill shapes")
if not keys:
    problems.append("the log gives no timing")

print("Slack with and without metal fill, %s, %s fill shapes (ns)" % (level, shapes))
print("%-8s %-6s %-6s %9s %9s %8s" % ("Mode", "Corner", "Check", "No fill", "Fill", "Change"))
for mode, corner, check in keys:
    bare = slacks.get((mode, corner, check, "fill_bare"))
    filled = slacks.get((mode, corner, check, "fill"))
    if bare is None or filled is None:
        problems.append("%s %s %s has no pair of figures" % (mode, corner, check))
        continue
    print("%-8s %-6s %-6s %+9.3f %+9.3f %+8.3f" % (mode, corner, check, bare, filled, filled - bare))
    changes[check].append(filled - bare)
    if filled < 0:
        problems.append("%s %s %s slack %.3f ns with fill" % (mode, corner, check, filled))

for problem in problems:
    print("FAIL fill_timing/%s: %s" % (level, problem))
if not problems:
    print("PASS fill_timing/%s: largest change of setup slack %+.3f ns, of hold slack %+.3f ns, no negative slack"
          % (level, max(changes["setup"], key=abs),
             max(changes["hold"], key=abs)))
sys.exit(1 if problems else 0)
