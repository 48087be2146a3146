#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strict_antenna_deck.py : the kit's antenna deck, made strict, for one run
# ----------------------------------------------------------------------------
#
# Usage: strict_antenna_deck.py KIT_DECK OUTPUT
#
# The kit's antenna deck passes every gate of a net that holds a diffusion
# area of 0.16 um2 or more at any layer, so a gate whose only driver joins it
# through a higher metal passes, although its lower wires are etched with no
# diode on them. That is the case of the nets that the hardened partition
# drives at the top, whose drivers' diffusion the top's abstract does not
# show. The copy written here judges each layer's cumulative ratio with the
# diffusion that is joined up to that layer only:
#
# - the net-wide diode flag is held at 0;
# - a layer's ratio is 0 where a diffusion over 0.16 um2 is joined at that
#   layer, and the kit's ratio elsewhere;
# - the deck's own folder is named, so that its included files are found.
#
# The copy is written to the build folder at each run and never committed.
# Each edit must match exactly once; a kit deck that no longer matches stops
# the check.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strict_antenna_deck.py KIT_DECK OUTPUT")
    kit, output = sys.argv[1], sys.argv[2]
    try:
        text = open(kit).read()
    except OSError as error:
        sys.exit(f"strict_antenna_deck.py: cannot read the kit's deck: {error}")
    folder = kit.rsplit("/", 1)[0]

    edits = [
        ("net-wide diode flag",
         re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
        ("diffusion joined at the layer",
         re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
        ("ratio cleared where that diffusion is",
         re.compile(r"area\(#\{var\}\)"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
        ("deck folder",
         re.compile(r"^ *script_dir = .*$", re.M), f"script_dir = '{folder}'"),
    ]
    for name, pattern, replacement in edits:
        text, count = pattern.subn(replacement, text)
        if count != 1:
            sys.exit(f"strict_antenna_deck.py: edit '{name}' matched {count} times in {kit}, expected once")

    with open(output, "w") as handle:
        handle.write(f"# Written by scripts/strict_antenna_deck.py from {kit}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
