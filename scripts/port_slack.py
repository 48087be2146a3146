#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py : slack at the chip's ports, from a sign-off run of the top
# ----------------------------------------------------------------------------
#
# Reads the timing tables that the sign-off command writes for each mode and
# corner (OUT/timing/MODE/CORNER/sta.tsv) and prints the RST table of the
# integration notes, section 5: for each group of ports and modes, the least
# setup (with recovery) and hold (with removal) slack of the paths that are
# the worst into an endpoint and start at one of the group's inputs, or end
# at one of its outputs. A check that the budget tables leave out prints n/a,
# and a group without a path prints a dash.
#
#   python3 scripts/port_slack.py build/signoff/madras_rx
#
# Fails if a mode or corner folder is missing, if a slack row cannot be read
# or if no row names a port of any group.

import os
import re
import sys

GROUPS = [
    # name, ports (regular expressions), kind, modes, checks left out
    ("West inputs", r"afe_data\[\d+\]|afe_phase\[\d+\]|afe_frame", "in", ("func", "mbist"), ()),
    ("West inputs", r"afe_data\[\d+\]|afe_phase\[\d+\]|afe_frame", "in", ("shift",), ()),
    ("``spi_cs_n``, ``spi_mosi``", r"spi_cs_n|spi_mosi", "in", ("func", "mbist"), ()),
    ("``spi_cs_n``, ``spi_mosi``", r"spi_cs_n|spi_mosi", "in", ("shift",), ()),
    ("``host_ready``", r"host_ready", "in", ("func", "mbist"), ()),
    ("``host_ready``", r"host_ready", "in", ("shift",), ()),
    ("``rst_n``", r"rst_n", "in", ("func", "mbist"), ("hold",)),
    ("``rst_n``", r"rst_n", "in", ("shift",), ()),
    ("``scan_in``", r"scan_in\[\d+\]", "in", ("func", "mbist"), ()),
    ("``scan_in``", r"scan_in\[\d+\]", "in", ("shift",), ()),
    ("``scan_en``", r"scan_en", "in", ("func", "mbist"), ("setup", "hold")),
    ("``scan_en``", r"scan_en", "in", ("shift",), ()),
    ("East outputs", r"host_data\[\d+\]|host_valid|host_last|host_phase\[\d+\]|host_phase|host_error",
     "out", ("func", "mbist"), ()),
    ("East outputs", r"host_data\[\d+\]|host_valid|host_last|host_phase\[\d+\]|host_phase|host_error",
     "out", ("shift",), ()),
    ("``spi_miso``", r"spi_miso", "out", ("func", "mbist"), ()),
    ("``spi_miso``", r"spi_miso", "out", ("shift",), ()),
    ("``irq``", r"irq", "out", ("func", "mbist"), ()),
    ("``irq``", r"irq", "out", ("shift",), ()),
    ("``scan_out``", r"scan_out\[\d+\]", "out", ("func", "mbist"), ("setup", "hold")),
    ("``scan_out``", r"scan_out\[\d+\]", "out", ("shift",), ()),
]
CORNERS = ("slow", "fast")
SETUP = {"setup", "recovery", "output setup"}
HOLD = {"hold", "removal", "output hold"}


def fail(message):
    print(f"FAIL port_slack: {message}", file=sys.stderr)
    sys.exit(1)


def corner_folder(base, mode, corner):
    folder = os.path.join(base, "timing", mode)
    if not os.path.isdir(folder):
        fail(f"no timing folder {folder}")
    names = [name for name in os.listdir(folder) if name.startswith(corner + "_")]
    if len(names) != 1:
        fail(f"{folder} holds {len(names)} folders of the {corner} corner")
    return os.path.join(folder, names[0], "sta.tsv")


def read_slacks(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields in a slack row")
            _, _, check, _, slack, endpoint, startpoint = fields
            if check not in SETUP | HOLD:
                fail(f"{path}:{number}: unknown check {check}")
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack} is not a number")
            rows.append(("setup" if check in SETUP else "hold", value, endpoint, startpoint))
    if not rows:
        fail(f"{path} has no slack rows")
    return rows


def main():
    if len(sys.argv) != 2:
        fail("usage: port_slack.py SIGNOFF_RUN_FOLDER")
    base = sys.argv[1]
    slacks = {}
    for mode in ("func", "mbist", "shift"):
        for corner in CORNERS:
            slacks[mode, corner] = read_slacks(corner_folder(base, mode, corner))

    found = 0
    lines = []
    for name, pattern, kind, modes, left_out in GROUPS:
        port = re.compile(rf"(?:{pattern})$")
        cells = []
        for check in ("setup", "hold"):
            for corner in CORNERS:
                if check in left_out:
                    cells.append("n/a")
                    continue
                values = [value for mode in modes for (kind_of, value, endpoint, startpoint) in slacks[mode, corner]
                          if kind_of == check and port.match(startpoint if kind == "in" else endpoint)]
                found += len(values)
                cells.append(f"{min(values):+.3f}" if values else "--")
        lines.append((name, ", ".join(modes), cells))
    if found == 0:
        fail("no slack row names a port of any group")

    rule = "==========================  ===========  ========  ========  ========  ========"
    print(rule)
    print(f"{'Ports':<26}  {'Modes':<11}  {'Setup':<8}  {'Setup':<8}  {'Hold':<8}  Hold")
    print(f"{'':<26}  {'':<11}  {'slow':<8}  {'fast':<8}  {'slow':<8}  fast")
    print(rule)
    for name, modes, cells in lines:
        print(f"{name:<26}  {modes:<11}  " + "  ".join(f"{cell:<8}" for cell in cells).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
