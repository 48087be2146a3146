#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_compare.py : endpoints whose slack moves most between Liberty sets
# ----------------------------------------------------------------------------
#
#   python3 scripts/liberty_compare.py build/liberty_compare ldpc_dec madras_rx
#
# Ports carry no hierarchy divider, so a path between instance pins has a
# "/" in both of its names.

import sys
from pathlib import Path

SETS = ("package", "kit")
CHECKS = (("setup", "slow"), ("hold", "fast"))
COUNT = 5


def fail(message):
    print(f"FAIL liberty_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            endpoint, slack, startpoint = fields
            slacks[endpoint] = (float(slack), startpoint)
        except ValueError:
            fail(f"{path}:{number} not understood: {line!r}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def main():
    if len(sys.argv) < 3:
        fail("usage: liberty_compare.py FOLDER LEVEL...")
    folder = Path(sys.argv[1])
    lines = []

    for level in sys.argv[2:]:
        for check, corner in CHECKS:
            old, new = (read_table(folder / f"{level}_{name}_{check}.tsv") for name in SETS)
            common = sorted(set(old) & set(new))
            if not common:
                fail(f"{level} {check}: no endpoint in both tables")
            moves = sorted(common, key=lambda end: (-abs(new[end][0] - old[end][0]), end))
            worst_old, worst_new = (round(min(slack for slack, _ in table.values()), 3) for table in (old, new))
            inside = [end for end in common if "/" in end and "/" in old[end][1] and "/" in new[end][1]]
            if not inside:
                fail(f"{level} {check}: no path between instance pins")
            inside_old, inside_new = (round(min(table[end][0] for end in inside), 3) for table in (old, new))

            lines.append(f"{level} {check} at the {corner} corner: {len(common)} endpoints in both, "
                         f"{len(old) - len(common)} only on the package's Liberty, "
                         f"{len(new) - len(common)} only on the kit's")
            lines.append(f"    worst slack {worst_old:.3f} ns on the package's Liberty, "
                         f"{worst_new:.3f} ns on the kit's ({worst_new - worst_old:+.3f})")
            lines.append(f"    worst slack without ports {inside_old:.3f} ns on the package's Liberty, "
                         f"{inside_new:.3f} ns on the kit's ({inside_new - inside_old:+.3f})")
            width = max(len(end) for end in moves[:COUNT])
            lines.append(f"    {'endpoint':<{width}} {'package':>8} {'kit':>8} {'change':>8}  startpoint on the kit's")
            for end in moves[:COUNT]:
                before, after = round(old[end][0], 3), round(new[end][0], 3)
                lines.append(f"    {end:<{width}} {before:8.3f} {after:8.3f} {after - before:+8.3f}  {new[end][1]}")
            lines.append("")

    text = "\n".join(lines)
    (folder / "summary.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
