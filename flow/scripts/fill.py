# ----------------------------------------------------------------------------
# fill.py : density fill in tiles inside the seal ring
# ----------------------------------------------------------------------------

import time

import klayout.db as db

EDGE_SEAL = (39, 0)

# Front-end fill: one tile holds a 4.0 um Activ square and a GatPoly bar
# below the next square, each 1.1 um from the other (AFil.c, GFil.d);
# squares stand 1.0 um apart (AFil.b), bars 0.8 um (GFil.c). It keeps 1.1 um
# from every cell and from drawn Activ, GatPoly, Cont and NWell.
FRONT_END_TILE = {
    "size":   (5.0, 7.4),
    "shapes": {(1, 22): (0.5, 0.0, 4.5, 4.0), (5, 22): (0.4, 5.1, 4.6, 6.3)},
}
FRONT_END_KEEP = [(1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (46, 21), (7, 21), (28, 0), (14, 0)]
FRONT_END_SPACE = 1.1

# Metal fill: 5.0 by 2.0 um bars 1.2 um apart, as the kit's own pattern, 1.0
# um from the layer's wires (MFil.c asks 0.42); top metals 5.0 by 10.0 um,
# 3.0 um apart and from their wires (TM1Fil.c)
METALS = [
    # drawing, pin, fill, tile, bar, space to wires
    ((8, 0),   (8, 2),   (8, 22),   (6.2, 3.2),  (5.0, 2.0),  1.0),
    ((10, 0),  (10, 2),  (10, 22),  (6.2, 3.2),  (5.0, 2.0),  1.0),
    ((30, 0),  (30, 2),  (30, 22),  (6.2, 3.2),  (5.0, 2.0),  1.0),
    ((50, 0),  (50, 2),  (50, 22),  (6.2, 3.2),  (5.0, 2.0),  1.0),
    ((67, 0),  (67, 2),  (67, 22),  (6.2, 3.2),  (5.0, 2.0),  1.0),
    ((126, 0), (126, 2), (126, 22), (8.0, 13.0), (5.0, 10.0), 3.0),
    ((134, 0), (134, 2), (134, 22), (8.0, 13.0), (5.0, 10.0), 3.0),
]

# Layers on which the kit's SRAMs hold bit cells that their layout leaves
# empty: no fill over the macros there
SRAM_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22)]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# The die is filled window by window, so that no layer is ever held flat
# whole; every window lays its tiles on one grid from the seal ring's corner
WINDOW = 250.0


def layer_region(spec, box):
    return db.Region(top.begin_shapes_rec_touching(layout.layer(*spec), box))


def make_tile(name, shapes, size):
    tile = layout.create_cell(name)
    for spec, box in shapes.items():
        tile.shapes(layout.layer(*spec)).insert(db.Box(*[um(v) for v in box]))
    return tile, db.Box(0, 0, um(size[0]), um(size[1]))


seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("fill.py: no seal ring (39/0) in " + input)
origin = db.Point(inside.bbox().left, inside.bbox().bottom)

# Cells, macros and pads by their outlines
cells = db.Region()
srams = db.Region()
pads = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        continue
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
cells.merge()
srams.merge()
pads.merge()

jobs = [("front_end", make_tile("fill_front_end", FRONT_END_TILE["shapes"], FRONT_END_TILE["size"]),
         FRONT_END_KEEP, FRONT_END_SPACE, None)]
for drawing, pin, filler, size, bar, space in METALS:
    shapes = {filler: ((size[0] - bar[0]) / 2, (size[1] - bar[1]) / 2,
                       (size[0] + bar[0]) / 2, (size[1] + bar[1]) / 2)}
    jobs.append(("%d/%d" % filler, make_tile("fill_%d" % drawing[0], shapes, size), [drawing, pin], space, filler))

counts = {name: 0 for name, *_ in jobs}
start = time.time()
bounds = inside.bbox()
step = um(WINDOW)
y = bounds.bottom
while y < bounds.top:
    x = bounds.left
    while x < bounds.right:
        window = db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
        area = inside & db.Region(window)
        if not area.is_empty():
            reach = window.enlarged(um(5.0), um(5.0))
            for name, (tile, footprint), keep, space, filler in jobs:
                blocked = db.Region()
                for spec in keep:
                    blocked += layer_region(spec, reach)
                if filler is None:
                    blocked += cells & db.Region(reach)
                else:
                    blocked += pads & db.Region(reach)
                    if filler in SRAM_LAYERS:
                        blocked += srams & db.Region(reach)
                free = area - blocked.merged().sized(um(space))
                if free.is_empty():
                    continue
                before = top.child_instances()
                top.fill_region(free, tile.cell_index(), footprint, origin)
                counts[name] += top.child_instances() - before
        x += step
    y += step
print("FILL %.0f s: %s" % (time.time() - start, ", ".join("%s %d" % item for item in counts.items())))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
