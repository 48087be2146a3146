#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_bad.py : the strict antenna check on its bad input
# ----------------------------------------------------------------------------
#
# Usage: check_bad.py STRICT_ITEMS KIT_ITEMS
#
# Reads the item lists that scripts/antenna_report.py wrote for the strict
# deck and for the kit's deck on the GDS of long_wire.py. The strict deck
# must flag Metal1 on both victims ("float" below y = 10 um, "late" above),
# the kit's deck on "float" alone, which shows both that the check fails on
# a bad input and what the strict copy adds.

import sys


def victims(path):
    found = set()
    for line in open(path):
        category, _, _, y, _ = line.split()
        if category == "Ant.b_Metal1":
            found.add("float" if float(y) < 10.0 else "late")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_bad.py STRICT_ITEMS KIT_ITEMS")
    strict, kit = victims(sys.argv[1]), victims(sys.argv[2])
    if strict == {"float", "late"} and kit == {"float"}:
        print("PASS antenna-strict/bad: the strict deck flags both long wires, the kit's deck the floating one only")
        return
    print(f"FAIL antenna-strict/bad: strict deck flagged {sorted(strict)}, kit's deck {sorted(kit)}; "
          "expected float and late, and float alone")
    sys.exit(1)


if __name__ == "__main__":
    main()
