# ----------------------------------------------------------------------------
# bonding_diagram.py : bond wires from the pads to an 80-lead frame
# ----------------------------------------------------------------------------

import math
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list  # noqa: E402

# Assumed lead frame, not a package drawing: the inner tips stand on a square
# of 5.2 mm centred on the die, 0.2 mm apart and centred on each side, and
# each lead runs straight out for 1.7 mm
TIP_HALF = 2600.0
TIP_PITCH = 200.0
TIP_WIDTH = 100.0
LEAD_LENGTH = 1700.0

# Wire limits assumed for 25 um gold wire
ANGLE_LIMIT = 45.0
LENGTH_LIMIT = 2500.0

WIRE_WIDTH = 15.0
TEXT = 100.0
IMAGE_PIXELS = 1800
EXTENT = 4750.0

COLOURS = {
    "ring":   0xd9d9d9,
    "die":    0x404040,
    "input":  0x1f5fbf,
    "output": 0xc8401e,
    "core":   0x7b3294,
    "io":     0x1b8a3a,
    "bond":   0xd4a017,
    "lead":   0xb0b0b0,
    "wire":   0x202020,
    "text":   0x000000,
}

failures = pad_list.Failures()
design, leads = pad_list.read_leads(def_file, lefs.split(), interface, failures)
if failures.lines:
    print("BOND FAIL: the pad list has %d faults" % len(failures.lines))
    sys.exit(1)

dbu = design["dbu"]
die = [v / dbu for v in design["die"]]
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bonding_diagram")
layers = {}
for number, name in enumerate(COLOURS):
    layers[name] = layout.layer(number + 1, 0)


def point(x, y):
    return pya.DPoint(x, y)


def box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def outline(name, x0, y0, x1, y1, width):
    corners = [point(x0, y0), point(x1, y0), point(x1, y1), point(x0, y1), point(x0, y0)]
    top.shapes(layers[name]).insert(pya.DPath(corners, width))


def label(text, x, y, size, rotate=False, halign=pya.HAlign.HAlignLeft):
    item = pya.DText(text, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y)))
    item.size = size
    item.font = 2
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(item)


def local(x, y):
    return x - centre_x, y - centre_y


# Die outline and pad ring
half_x, half_y = (die[2] - die[0]) / 2, (die[3] - die[1]) / 2
outline("die", -half_x, -half_y, half_x, half_y, 12.0)
macros = pad_list.read_lef(lefs.split())
for name, cell in design["cells"].items():
    if cell["class"].startswith("COVER"):
        continue
    x, y, w, h = pad_list.footprint(cell, macros)
    x0, y0 = local(x / dbu, y / dbu)
    box("ring", x0, y0, x0 + w, y0 + h)

# Lead frame and wires: the lead's inner tip faces the die, and its axis
# runs along the outward normal of the side
normals = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
longest = (0.0, 0)
steepest = (0.0, 0)
for lead in leads:
    side = lead["side"]
    nx, ny = normals[side]
    along = (lead["index"] - (pad_list.LEADS_PER_SIDE - 1) / 2) * TIP_PITCH
    tx, ty = (nx * TIP_HALF, along) if nx else (along, ny * TIP_HALF)
    ex, ey = tx + nx * LEAD_LENGTH, ty + ny * LEAD_LENGTH
    if nx:
        box("lead", tx, ty - TIP_WIDTH / 2, ex, ey + TIP_WIDTH / 2)
    else:
        box("lead", tx - TIP_WIDTH / 2, ty, ex + TIP_WIDTH / 2, ey)

    # Lead number beyond the lead's end, and the net along the lead from
    # its tip; text on the west and south sides ends at its point
    align = pya.HAlign.HAlignRight if nx < 0 or ny < 0 else pya.HAlign.HAlignLeft
    label(str(lead["number"]), ex + nx * 1.2 * TEXT, ey + ny * 1.2 * TEXT, TEXT, rotate=not nx, halign=align)
    label(lead["net"] or "n/c", tx + nx * 60.0, ty + ny * 60.0, 0.9 * TEXT, rotate=not nx, halign=align)

    if lead["pad"] is None:
        continue
    pad = lead["pad"]
    x, y, w, h = pad_list.footprint(pad, macros)
    x0, y0 = local(x / dbu, y / dbu)
    if lead["direction"] in ("power", "ground"):
        kind = "core" if lead["net"] in pad_list.CORE_SUPPLIES else "io"
    else:
        kind = "output" if lead["direction"] == "output" else "input"
    box(kind, x0, y0, x0 + w, y0 + h)
    bond = lead["bond"]["box"]
    bx0, by0 = local(bond[0], bond[1])
    bx1, by1 = local(bond[2], bond[3])
    box("bond", bx0, by0, bx1, by1)

    # Wire from the bond pad's centre to the lead's tip
    px, py = local(*lead["centre"])
    top.shapes(layers["wire"]).insert(pya.DPath([point(px, py), point(tx, ty)], WIRE_WIDTH))
    length = math.hypot(tx - px, ty - py)
    normal = abs(tx - px) if nx else abs(ty - py)
    sideways = abs(ty - py) if nx else abs(tx - px)
    angle = math.degrees(math.atan2(sideways, normal))
    longest = max(longest, (length, lead["number"]))
    steepest = max(steepest, (angle, lead["number"]))

# Title and legend in the free corners
title = ("madras_rx, 80 leads", "Bond wires to an assumed lead", "frame, not a package drawing.",
         "Inner tips on a %.1f mm square" % (2 * TIP_HALF / 1000), "at %.1f mm pitch." % (TIP_PITCH / 1000))
for row, text in enumerate(title):
    label(text, -EXTENT + 100.0, EXTENT - 150.0 - row * 200.0, TEXT if row == 0 else 0.85 * TEXT)
legend = (("input", "input pad"), ("output", "output pad"), ("core", "core supply VDD, VSS"),
          ("io", "I/O supply IOVDD, IOVSS"), ("bond", "bond pad"))
for row, (kind, text) in enumerate(legend):
    y = -TIP_HALF - 350.0 - row * 220.0
    box(kind, -EXTENT + 100.0, y - 70.0, -EXTENT + 240.0, y + 70.0)
    label(text, -EXTENT + 320.0, y, 0.85 * TEXT)

print("BOND longest wire %.0f um (lead %d), largest angle from the pad normal %.1f deg (lead %d)"
      % (longest[0], longest[1], steepest[0], steepest[1]))
status = 0
if longest[0] > LENGTH_LIMIT:
    print("BOND FAIL: wire of lead %d over %.0f um" % (longest[1], LENGTH_LIMIT))
    status = 1
if steepest[0] > ANGLE_LIMIT:
    print("BOND FAIL: wire of lead %d over %.0f deg" % (steepest[1], ANGLE_LIMIT))
    status = 1

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
for name, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(COLOURS).index(name) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "-1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_box(pya.DBox(-EXTENT, -EXTENT, EXTENT, EXTENT))
view.save_image(output, IMAGE_PIXELS, IMAGE_PIXELS)
print("BOND picture %s" % output)
sys.exit(status)
