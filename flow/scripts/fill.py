# ----------------------------------------------------------------------------
# fill.py : density fill of the top, one fill cell a layer
# ----------------------------------------------------------------------------

import os
import pickle
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
THREADS = int(globals().get("threads", 8))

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

# The kit's SRAMs hold their bit cells as empty cells, though the memories
# block Metal1 to Metal4: no fill there over any SRAM, the partition's too
SRAM_METALS = [(8, 22), (10, 22), (30, 22), (50, 22)]
SRAM_PREFIX = "RM_IHPSG13_"
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# Keep-outs and free area are worked out in windows of about this size, in
# parallel processes, so that no layer is ever held flat whole
WINDOW = 200.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# The keep-outs are read from a second copy, whose SRAMs are emptied: their
# arrays of empty bit cells take a shape search minutes a window, and each
# SRAM is kept out whole by its outline anyway
keep_layout = db.Layout()
keep_layout.read(input)
for cell in keep_layout.each_cell():
    if cell.name.startswith("RM_IHPSG13_"):
        cell.clear()
keep_top = keep_layout.cell(top.name)


def um(value):
    return int(round(value / dbu))


def boxes_of(prefix, cell, transform, found, depth):
    """Outlines of the instances of cells named with prefix, at any level"""
    for instance in cell.each_inst():
        child = instance.cell
        total = transform * instance.cplx_trans
        if child.name.startswith(prefix):
            found.insert(child.bbox().transformed(total))
        elif depth > 0 and not child.name.startswith(("VIA", "via")):
            boxes_of(prefix, child, total, found, depth - 1)


def make_fill_cell(name, fill_shapes, size):
    cell = layout.create_cell(name)
    for spec, box in fill_shapes.items():
        cell.shapes(layout.layer(*spec)).insert(db.Box(*[um(v) for v in box]))
    return cell, db.Box(0, 0, um(size[0]), um(size[1]))


def window_fill(job, window):
    """Arrays of fill tiles of one job in one window: corner, steps, counts"""
    name, (cell, footprint), keep, outlines, space, _ = job
    reach = window.enlarged(um(space + 1.0), um(space + 1.0))
    blocked = db.Region()
    for spec in keep:
        blocked.insert(keep_top.begin_shapes_rec_touching(keep_layout.layer(*spec), reach))
    if outlines == "cells":
        for instance in top.each_overlapping_inst(reach):
            if not instance.cell.name.startswith(("VIA", "via", "fill_", "sealring")):
                blocked.insert(instance.bbox())
    else:
        blocked += outlines & db.Region(reach)
    free = (inside & db.Region(window)) - blocked.merged().sized(um(space))
    if free.is_empty():
        return []
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(free, cell.cell_index(), footprint, origin)
    arrays = []
    for instance in scratch.each_inst():
        corner = instance.trans.disp
        if instance.is_regular_array():
            arrays.append((corner.x, corner.y, instance.a.x, instance.a.y, instance.b.x, instance.b.y,
                           instance.na, instance.nb))
        else:
            arrays.append((corner.x, corner.y, 0, 0, 0, 0, 1, 1))
    layout.delete_cell(scratch.cell_index())
    return arrays


def windows_of(footprint):
    """Windows on the fill grid of one job, so that no tile straddles two"""
    step_x = footprint.width() * max(1, int(um(WINDOW) / footprint.width()))
    step_y = footprint.height() * max(1, int(um(WINDOW) / footprint.height()))
    found = []
    y = origin.y
    while y < bounds.top:
        x = origin.x
        while x < bounds.right:
            found.append(db.Box(x, y, x + step_x, y + step_y))
            x += step_x
        y += step_y
    return found


start = time.time()
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.merged().holes()
if inside.is_empty():
    raise SystemExit("fill.py: no seal ring (39/0) in " + input)
bounds = inside.bbox()
origin = db.Point(bounds.left, bounds.bottom)

# Outlines: the pad ring, and every SRAM at either level
pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(PAD_PREFIXES):
        pads.insert(instance.bbox())
srams = db.Region()
boxes_of(SRAM_PREFIX, top, db.ICplxTrans(), srams, 2)
pads.merge()
srams.merge()

# Front-end fill keeps out of every cell's outline; metal fill out of the
# pads, and out of the SRAMs on Metal1 to Metal4
jobs = [("front_end", make_fill_cell("fill_front_end", FRONT_END_TILE["shapes"], FRONT_END_TILE["size"]),
         FRONT_END_KEEP, "cells", FRONT_END_SPACE, list(FRONT_END_TILE["shapes"]))]
for drawing, pin, filler, size, bar, space in METALS:
    fill_shapes = {filler: ((size[0] - bar[0]) / 2, (size[1] - bar[1]) / 2,
                            (size[0] + bar[0]) / 2, (size[1] + bar[1]) / 2)}
    outlines = pads + srams if filler in SRAM_METALS else pads
    jobs.append(("%d/%d" % filler, make_fill_cell("fill_%d_%d" % filler, fill_shapes, size),
                 [drawing, pin], outlines, space, [filler]))

work = [(index, window) for index, job in enumerate(jobs) for window in windows_of(job[1][1])]
print("FILL %d windows in %d processes, set up in %.0f s" % (len(work), THREADS, time.time() - start))

# Each process takes every n-th window and hands back its tile arrays
children = []
for worker in range(THREADS):
    read_end, write_end = os.pipe()
    pid = os.fork()
    if pid == 0:
        os.close(read_end)
        found = [(index, window_fill(jobs[index], window)) for index, window in work[worker::THREADS]]
        with os.fdopen(write_end, "wb") as channel:
            pickle.dump(found, channel)
        os._exit(0)
    os.close(write_end)
    children.append((pid, read_end))

results = []
for pid, read_end in children:
    with os.fdopen(read_end, "rb") as channel:
        results.extend(pickle.load(channel))
    _, status = os.waitpid(pid, 0)
    if status != 0:
        raise SystemExit("fill.py: a fill process failed")

# One fill cell a layer, placed in the top cell as arrays
counts = [0] * len(jobs)
for index, arrays in results:
    cell = jobs[index][1][0]
    for x, y, ax, ay, bx, by, na, nb in arrays:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        counts[index] += na * nb

die_area = inside.area() * dbu * dbu
for (name, (cell, footprint), keep, outlines, space, fills), placed in zip(jobs, counts):
    shape_area = sum(cell.bbox_per_layer(layout.layer(*spec)).area() for spec in fills) * dbu * dbu
    print("FILL %-9s %7d tiles, %5.1f%% of the area inside the seal ring" % (name, placed, 100.0 * placed * shape_area / die_area))

print("FILL done in %.0f s" % (time.time() - start))
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
