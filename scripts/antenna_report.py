#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py : verdict of an antenna deck's run from its report
# ----------------------------------------------------------------------------
#
# Usage: antenna_report.py --label NAME --log LOG [--items FILE] REPORT.lyrdb
#
# Prints "PASS NAME: ..." when the report holds no item, "FAIL NAME: ..."
# with the worst items when it holds any (exit 1). The run must have reached
# the deck's last rule (Ant.i in the log) and the report must hold the deck's
# categories, Ant.b_Metal1 among them; otherwise the check did not run and
# fails (exit 2). --items writes one line an item: category, cell, the
# polygon's lower-left corner and the largest ratio among its values.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(label, why):
    print(f"FAIL {label}: {why}")
    sys.exit(2)


def read_items(root):
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        corner = None
        worst = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                if points:
                    corner = (min(float(x) for x, _ in points), min(float(y) for _, y in points))
            match = re.match(r"\[#\w+_ratio\] float: ([-0-9.eE+]+)", text)
            if match:
                worst = max(worst, float(match.group(1)))
        items.append((category, cell, corner, worst))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--items")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        fail(args.label, f"no log: {error}")
    if "Executing rule Ant.i" not in log:
        fail(args.label, f"the deck did not reach its last rule (see {args.log})")
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(args.label, f"no readable report: {error}")

    categories = [(c.findtext("name") or "").strip("'") for c in root.iter("category")]
    if "Ant.b_Metal1" not in categories:
        fail(args.label, f"the report has no category Ant.b_Metal1 ({len(categories)} categories)")

    items = read_items(root)
    if any(corner is None for _, _, corner, _ in items):
        fail(args.label, "an item has no polygon")
    if args.items:
        with open(args.items, "w") as handle:
            for category, cell, corner, worst in items:
                handle.write(f"{category} {cell} {corner[0]:.3f} {corner[1]:.3f} {worst:.1f}\n")

    if not items:
        print(f"PASS {args.label}: no gate over the antenna rules in {len(categories)} categories")
        return
    counts = {}
    for category, _, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"FAIL {args.label}: {len(items)} items ({summary})")
    for category, cell, corner, worst in sorted(items, key=lambda item: -item[3])[:10]:
        print(f"    {category} in {cell} at ({corner[0]:.2f}, {corner[1]:.2f}) um, ratio {worst:.1f}")
    sys.exit(1)


if __name__ == "__main__":
    main()
