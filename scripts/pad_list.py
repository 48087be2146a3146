# ----------------------------------------------------------------------------
# pad_list.py : lead list of the 80-lead package from the DEF
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Leads of each side as the Madras-RX architecture plan gives them (section 7):
# core supply pairs, I/O supply pairs, leads without a pad, and the clock that
# stands at the centre of the side
LEADS_PER_SIDE = 20
PLAN = {
    #        core  I/O  unconnected  centre clock
    "west":  (1,   1,   0,           "afe_clk"),
    "east":  (1,   1,   1,           "host_clk"),
    "north": (3,   2,   3,           "clk"),
    "south": (3,   2,   0,           None),
}
CORE_SUPPLIES = ("VDD", "VSS")
IO_SUPPLIES = ("IOVDD", "IOVSS")

# Lead numbering of the usual QFP, seen from above: lead 1 at the north end of
# the west side, then counter-clockwise. Each side gives its axis and whether
# its leads count towards the lower coordinate.
NUMBERING = (("west", 1, True), ("south", 0, False), ("east", 1, False), ("north", 0, True))

ROTATED = ("W", "E", "FW", "FE")


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print("FAIL " + text)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Class and size of each macro."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path, macros):
    """Die, ring cells, bond pads, pins and the nets of the bond pads."""
    design = {"dbu": 1000.0, "die": None, "cells": {}, "pins": {}, "nets": {}}
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    statement = ""
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = component.search(statement)
                    statement = ""
                    if match and match.group(2) in macros:
                        cell_class = macros[match.group(2)]["class"]
                        if cell_class.startswith("PAD") or cell_class.startswith("COVER"):
                            name, master, x, y, orient = match.groups()
                            design["cells"][name] = {"master": master, "class": cell_class,
                                                     "origin": (int(x), int(y)), "orient": orient}
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    statement = ""
                    pin = {"net": fields[fields.index("NET") + 1] if "NET" in fields else fields[1],
                           "direction": fields[fields.index("DIRECTION") + 1].lower() if "DIRECTION" in fields else "",
                           "use": fields[fields.index("USE") + 1].lower() if "USE" in fields else "signal"}
                    design["pins"][fields[1]] = pin
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = words[1]
                for inst, pin in connection.findall(line):
                    if inst in design["cells"]:
                        design["nets"].setdefault(inst, set()).add(net)
    return design


def read_interface(path):
    """Signal ports of the interface specification's section 1.1, by bit."""
    ports = {}
    with open(path) as text:
        lines = text.read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip().startswith("1.1 "))
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())][:3]
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[a:b if k < len(columns) - 1 else None].strip() for k, (a, b) in enumerate(columns)]
        if not cells[0]:
            continue
        name = cells[0].strip("`")
        bits = int(cells[2])
        names = [name] if bits == 1 else ["%s[%d]" % (name, i) for i in range(bits)]
        for bit in names:
            ports[bit] = {"direction": {"in": "input", "out": "output"}.get(cells[1], cells[1]),
                          "side": cells[3].lower()}
    return ports


# ----------------------------------------------------------------------------
# Lead positions
# ----------------------------------------------------------------------------

def footprint(cell, macros):
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in ROTATED:
        width, height = height, width
    return cell["origin"][0], cell["origin"][1], width, height


def lead_number(first, descending, index):
    return first + (LEADS_PER_SIDE - 1 - index if descending else index)


def build_leads(design, macros, failures):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    ring = []
    bonds = []
    for name, cell in design["cells"].items():
        x, y, w, h = footprint(cell, macros)
        box = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
        entry = dict(cell, name=name, box=box)
        (bonds if cell["class"].startswith("COVER") else ring).append(entry)

    # The ring's depth is the pad height, and each side's lead row runs
    # between the corner cells
    def side_of(box):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gaps = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                "south": centre[1] - die[1], "north": die[3] - centre[1]}
        return min(gaps, key=gaps.get)

    def across(box):
        if side_of(box) in ("west", "east"):
            return box[2] - box[0]
        return box[3] - box[1]

    depth = max(across(c["box"]) for c in ring if c["class"] != "PAD SPACER")
    outer = (min(c["box"][0] for c in ring), min(c["box"][1] for c in ring),
             max(c["box"][2] for c in ring), max(c["box"][3] for c in ring))

    def in_band(box, side):
        if side == "west":
            return box[2] <= outer[0] + depth + 1e-3
        if side == "east":
            return box[0] >= outer[2] - depth - 1e-3
        if side == "south":
            return box[3] <= outer[1] + depth + 1e-3
        return box[1] >= outer[3] - depth - 1e-3

    leads = []
    for order, (side, axis, descending) in enumerate(NUMBERING):
        first = order * LEADS_PER_SIDE + 1
        start = outer[axis] + depth
        length = outer[axis + 2] - depth - start
        cells = [c for c in ring if in_band(c["box"], side) and c["box"][axis] >= start - 1e-3
                 and c["box"][axis + 2] <= start + length + 1e-3]
        pads = sorted((c for c in cells if c["class"] != "PAD SPACER"), key=lambda c: c["box"][axis])
        fillers = [c for c in cells if c["class"] == "PAD SPACER"]
        if len(pads) < 2:
            failures.add("%s side: %d pads, too few to find the lead pitch" % (side, len(pads)))
            continue

        # Lead pitch from the closest pads, and the positions that it gives
        centres = [(c["box"][axis] + c["box"][axis + 2]) / 2 for c in pads]
        pitch = min(b - a for a, b in zip(centres, centres[1:]))
        count = length / pitch
        if abs(count - round(count)) > 1e-3 or round(count) != LEADS_PER_SIDE:
            failures.add("%s side: %.2f lead positions of %.3f um in %.3f um, not %d"
                         % (side, count, pitch, length, LEADS_PER_SIDE))
            continue
        positions = [None] * LEADS_PER_SIDE
        for pad, centre in zip(pads, centres):
            index = (centre - start) / pitch - 0.5
            if abs(index - round(index)) > 1e-3:
                failures.add("%s side: pad %s is off the lead grid" % (side, pad["name"]))
                continue
            positions[round(index)] = pad

        # A position without a pad must hold I/O fillers over its whole pitch
        for index, pad in enumerate(positions):
            if pad is not None:
                continue
            low, high = start + index * pitch, start + (index + 1) * pitch
            covered = sum(max(0.0, min(high, c["box"][axis + 2]) - max(low, c["box"][axis])) for c in fillers)
            if abs(covered - pitch) > 1e-3:
                failures.add("%s side: lead %d has no pad and %.3f of %.3f um of I/O filler"
                             % (side, lead_number(first, descending, index), covered, pitch))

        indices = range(LEADS_PER_SIDE - 1, -1, -1) if descending else range(LEADS_PER_SIDE)
        for index in indices:
            leads.append({"number": lead_number(first, descending, index), "side": side, "index": index,
                          "pad": positions[index]})

    # Each bond pad belongs to the pad beside it, and carries the lead's net
    for bond in bonds:
        side = side_of(bond["box"])
        axis = 1 if side in ("west", "east") else 0
        centre = ((bond["box"][0] + bond["box"][2]) / 2, (bond["box"][1] + bond["box"][3]) / 2)
        owner = [lead for lead in leads if lead["side"] == side and lead["pad"] is not None
                 and lead["pad"]["box"][axis] <= centre[axis] <= lead["pad"]["box"][axis + 2]]
        if len(owner) != 1:
            failures.add("bond pad %s stands beside %d pads" % (bond["name"], len(owner)))
            continue
        if "bond" in owner[0]:
            failures.add("pad %s has two bond pads" % owner[0]["pad"]["name"])
        owner[0]["bond"] = bond
        owner[0]["centre"] = centre
    return leads


# ----------------------------------------------------------------------------
# Nets and checks
# ----------------------------------------------------------------------------

def assign_nets(leads, design, failures):
    net_pins = {pin["net"]: pin for pin in design["pins"].values()}
    for lead in leads:
        pad = lead["pad"]
        lead.update(net="", direction="")
        if pad is None:
            continue
        if "bond" not in lead:
            failures.add("pad %s has no bond pad" % pad["name"])
            continue
        nets = design["nets"].get(lead["bond"]["name"], set())
        if len(nets) != 1:
            failures.add("bond pad %s is on %d nets" % (lead["bond"]["name"], len(nets)))
            continue
        net = next(iter(nets))
        pin = net_pins.get(net)
        if pin is None:
            failures.add("net %s of pad %s is no pin of the chip" % (net, pad["name"]))
            continue
        lead["net"] = net
        if pin["use"] in ("power", "ground"):
            lead["direction"] = pin["use"]
            if pad["class"] != "PAD POWER":
                failures.add("supply %s on pad %s of class %s" % (net, pad["name"], pad["class"]))
        else:
            lead["direction"] = pin["direction"]
            if net not in design["nets"].get(pad["name"], set()):
                failures.add("pad %s is not on the net %s of its bond pad" % (pad["name"], net))
            expected = {"PAD INPUT": "input", "PAD OUTPUT": "output", "PAD INOUT": "inout"}.get(pad["class"])
            if expected != pin["direction"]:
                failures.add("%s port %s on pad %s of class %s" % (pin["direction"], net, pad["name"], pad["class"]))


def check_plan(leads, ports, failures):
    by_net = {}
    for lead in leads:
        if lead["net"]:
            by_net.setdefault(lead["net"], []).append(lead)

    for port, spec in ports.items():
        found = by_net.get(port, [])
        if len(found) != 1:
            failures.add("port %s has %d pads" % (port, len(found)))
            continue
        if found[0]["side"] != spec["side"]:
            failures.add("port %s is on the %s side, the interface specification puts it %s"
                         % (port, found[0]["side"], spec["side"]))
        if found[0]["direction"] != spec["direction"]:
            failures.add("port %s is %s at its pad, the interface specification says %s"
                         % (port, found[0]["direction"], spec["direction"]))
    supplies = CORE_SUPPLIES + IO_SUPPLIES
    for net in by_net:
        if net not in ports and net not in supplies:
            failures.add("pad net %s is neither a port of the interface specification nor a supply" % net)

    for side, (core, io, unconnected, clock) in PLAN.items():
        on_side = [lead for lead in leads if lead["side"] == side]
        counts = {net: sum(1 for lead in on_side if lead["net"] == net) for net in supplies}
        for nets, pairs in ((CORE_SUPPLIES, core), (IO_SUPPLIES, io)):
            for net in nets:
                if counts[net] != pairs:
                    failures.add("%s side: %d %s pads, the plan has %d" % (side, counts[net], net, pairs))
        empty = sum(1 for lead in on_side if lead["pad"] is None)
        if empty != unconnected:
            failures.add("%s side: %d leads without a pad, the plan has %d" % (side, empty, unconnected))
        if clock:
            found = [lead for lead in on_side if lead["net"] == clock]
            if found and found[0]["index"] not in (LEADS_PER_SIDE // 2 - 1, LEADS_PER_SIDE // 2):
                failures.add("%s side: clock %s at lead %d is not at the centre"
                             % (side, clock, found[0]["number"]))


def read_leads(def_file, lef_files, interface, failures):
    """The die and its 80 leads, checked against the plan and the interface."""
    macros = read_lef(lef_files)
    design = read_def(def_file, macros)
    leads = build_leads(design, macros, failures)
    assign_nets(leads, design, failures)
    check_plan(leads, read_interface(interface), failures)
    return design, leads


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

HEADER = ["Lead", "Side", "Pad", "Cell", "Net", "X (um)", "Y (um)", "Direction"]


def microns(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def rows(leads):
    for lead in leads:
        pad = lead["pad"]
        if pad is None:
            yield [str(lead["number"]), lead["side"].capitalize(), "-", "I/O filler", "-", "-", "-", "-"]
        else:
            centre = lead.get("centre", ("", ""))
            yield [str(lead["number"]), lead["side"].capitalize(), pad["name"], pad["master"], lead["net"],
                   microns(centre[0]), microns(centre[1]), lead["direction"]]


def write_csv(path, leads):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(HEADER)
        writer.writerows(rows(leads))


def write_rst(path, leads, source):
    body = [[("``%s``" % cell) if k in (2, 4) and cell != "-" else cell for k, cell in enumerate(row)]
            for row in rows(leads)]
    widths = [max(len(row[k]) for row in [HEADER] + body) for k in range(len(HEADER))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(cell.ljust(widths[k]) for k, cell in enumerate(row)).rstrip()

    with open(path, "w") as out:
        out.write(".. " + "=" * 76 + "\n")
        out.write(".. padlist.rst : lead list of the 80-lead package\n")
        out.write(".. " + "=" * 76 + "\n")
        out.write("..\n")
        out.write(".. Written by scripts/pad_list.py from %s (make padlist-doc).\n" % source)
        out.write(".. Edit the script or the layout, not this file.\n\n")
        out.write(rule + "\n" + line(HEADER) + "\n" + rule + "\n")
        for row in body:
            out.write(line(row) + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lead list of the package from the layout's DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the I/O cells and bond pads")
    parser.add_argument("--interface", required=True, help="interface specification (reStructuredText)")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--source", default=None, help="name of the DEF as the table's note gives it")
    args = parser.parse_args()

    failures = Failures()
    design, leads = read_leads(args.def_file, args.lef, args.interface, failures)

    sides = {}
    for lead in leads:
        sides.setdefault(lead["side"], []).append(lead)
    for side, on_side in sides.items():
        signals = sum(1 for lead in on_side if lead["direction"] in ("input", "output", "inout"))
        supplies = sum(1 for lead in on_side if lead["direction"] in ("power", "ground"))
        empty = sum(1 for lead in on_side if lead["pad"] is None)
        print("LEADS %-5s %2d-%2d: %2d signals, %2d supplies, %d without a pad"
              % (side, on_side[0]["number"], on_side[-1]["number"], signals, supplies, empty))
    if len(leads) != 4 * LEADS_PER_SIDE:
        failures.add("%d lead positions, not %d" % (len(leads), 4 * LEADS_PER_SIDE))

    if failures.lines:
        print("PAD LIST FAIL: %d faults" % len(failures.lines))
        return 1
    if args.csv:
        write_csv(args.csv, leads)
    if args.rst:
        write_rst(args.rst, leads, args.source or args.def_file)
    print("PAD LIST PASS: %d leads" % len(leads))
    return 0


if __name__ == "__main__":
    sys.exit(main())
