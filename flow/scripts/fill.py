# ----------------------------------------------------------------------------
# fill.py : density fill of a level, one fill cell a pattern
# ----------------------------------------------------------------------------

import os
import pickle
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
THREADS = int(globals().get("threads", 8))
LEVEL = globals().get("level", "chip")
KEEP_CELLS = globals().get("keep_cells", "").split()
LAYERS = globals().get("layers", "").split()
BOXES = globals().get("boxes", "")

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

# Metal fill in passes. The first lays bars of 5.0 by 2.0 um on the level's
# grid, the kit's own shape; the next fill what the bars leave, each polygon
# on its own grid: 1.0 um wide slots up to 4.6 um long along the layer's
# routing direction, which fit the gaps of five tracks or more between
# routes, then 1.0 um squares. Fill keeps 0.45 um from the layer's wires
# (MFil.c asks 0.42) and 1.0 um from device markers (MFil.d), and shapes are
# 0.45 um apart (MFil.b). Layers named in dense_layers take the bars 0.6 um
# apart, the others 1.2 um apart with no slots; the top's Metal3 to Metal5
# stay sparse, because the pad ring already brings them near the 75% window
# maximum there, and its Metal5 takes the bars alone. Top metals: 5.0 by 10.0
# um, 3.0 um apart and from their wires (TM1Fil.c).
DENSE_BAR = ((5.6, 2.6), (5.0, 2.0))
SPARSE_BAR = ((6.2, 3.2), (5.0, 2.0))
SLOT = {"v": ((1.45, 5.05), (1.0, 4.6)), "h": ((5.05, 1.45), (4.6, 1.0))}
SQUARE = ((1.45, 1.45), (1.0, 1.0))
TOP_METAL_BAR = ((8.0, 13.0), (5.0, 10.0))
DENSE_LAYERS = globals().get("dense_layers", "8/22 10/22").split()
BARS_ALONE = globals().get("bars_alone", "67/22").split()
METALS = [
    # drawing, pin, fill, routing direction, space to wires
    ((8, 0),   (8, 2),   (8, 22),   "h", 0.45),
    ((10, 0),  (10, 2),  (10, 22),  "v", 0.45),
    ((30, 0),  (30, 2),  (30, 22),  "h", 0.45),
    ((50, 0),  (50, 2),  (50, 22),  "v", 0.45),
    ((67, 0),  (67, 2),  (67, 22),  "h", 0.45),
    ((126, 0), (126, 2), (126, 22), None, 3.0),
    ((134, 0), (134, 2), (134, 22), None, 3.0),
]


def patterns_of(filler, direction):
    name = "%d/%d" % filler
    if direction is None:
        return [TOP_METAL_BAR]
    if name in DENSE_LAYERS:
        return [DENSE_BAR, SLOT[direction], SQUARE]
    if name in BARS_ALONE:
        return [SPARSE_BAR]
    return [SPARSE_BAR, SQUARE]


DEVICE_MARK = (26, 0)
ROUTING_NAMES = {(8, 22): "Metal1", (10, 22): "Metal2", (30, 22): "Metal3", (50, 22): "Metal4",
                 (67, 22): "Metal5", (126, 22): "TopMetal1", (134, 22): "TopMetal2"}

# The kit's SRAMs hold their bit cells as empty cells, though the memories
# block Metal1 to Metal4: no fill there over any SRAM
SRAM_METALS = [(8, 22), (10, 22), (30, 22), (50, 22)]
SRAM_PREFIX = "RM_IHPSG13_"
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# The I/O cells carry next to no Metal2 (0 to 31%), and their ring is a fifth
# of the die: Metal2 fill goes into them too, clear of their own Metal2, and
# stays out of the bond pads alone
PAD_METALS = [(10, 22)]
BOND_PREFIXES = ("bondpad",)

# A partition fills Metal1 to Metal5 and the front end itself; the top keeps
# those layers 1.0 um clear of the partition and fills the top metals over it
PARTITION_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22)]
PARTITION_SPACE = 1.0
EDGE_SPACE = 1.0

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
    if cell.name.startswith(SRAM_PREFIX):
        cell.clear()
keep_top = keep_layout.cell(top.name)


def um(value):
    return int(round(value / dbu))


def boxes_of(prefixes, cell, transform, found, depth):
    """Outlines of the instances of cells named with a prefix, at any level"""
    for instance in cell.each_inst():
        child = instance.cell
        total = transform * instance.cplx_trans
        if child.name.startswith(prefixes):
            found.insert(child.bbox().transformed(total))
        elif depth > 0 and not child.name.startswith(("VIA", "via")):
            boxes_of(prefixes, child, total, found, depth - 1)


def make_fill_cell(name, fill_shapes, size):
    cell = layout.create_cell(name)
    for spec, box in fill_shapes.items():
        cell.shapes(layout.layer(*spec)).insert(db.Box(*[um(v) for v in box]))
    return cell, db.Box(0, 0, um(size[0]), um(size[1]))


def tile_arrays(cell, footprint, region, grid):
    """Fill one region on the level's grid, or on each polygon's own where
    grid is None, and hand back its tile arrays"""
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(region, cell.cell_index(), footprint, grid)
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


def covered(arrays, footprint):
    """Footprints of placed tile arrays, as one region"""
    region = db.Region()
    for x, y, ax, ay, bx, by, na, nb in arrays:
        right = x + footprint.width() + ax * (na - 1) + bx * (nb - 1)
        top_edge = y + footprint.height() + ay * (na - 1) + by * (nb - 1)
        region.insert(db.Box(x, y, right, top_edge))
    return region


def window_fill(job, window):
    """Tile arrays of each pattern of one job in one window"""
    name, patterns, keep, outlines, space, _ = job
    reach = window.enlarged(um(space + 1.0), um(space + 1.0))
    blocked = db.Region()
    for spec in keep:
        blocked.insert(keep_top.begin_shapes_rec_touching(keep_layout.layer(*spec), reach))
    if outlines == "cells":
        for instance in top.each_overlapping_inst(reach):
            if not instance.cell.name.startswith(("VIA", "via", "fill_", "sealring", LEVEL + "_fill_")):
                blocked.insert(instance.bbox())
    else:
        blocked += outlines & db.Region(reach)
    free = (inside & db.Region(window)) - blocked.merged().sized(um(space))
    marks = db.Region(keep_top.begin_shapes_rec_touching(keep_layout.layer(*DEVICE_MARK), reach))
    if outlines != "cells" and not marks.is_empty():
        free -= marks.sized(um(1.0 if space < 3.0 else 4.9))
    found = []
    for index, (cell, footprint) in enumerate(patterns):
        if free.is_empty():
            break
        arrays = tile_arrays(cell, footprint, free, origin if index == 0 else None)
        found.append((index, arrays))
        free -= covered(arrays, footprint)
    return found


def windows_of(footprint):
    """Windows on the first pattern's grid, so that no tile straddles two"""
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

# Area to fill: inside the seal ring at the top, inside the outline less an
# edge margin in a partition, whose neighbours' wires meet its pins there
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if not seal.is_empty():
    inside = seal.merged().holes()
    if inside.is_empty():
        raise SystemExit("fill.py: the seal ring (39/0) of %s encloses nothing" % input)
else:
    inside = db.Region(top.bbox()).sized(-um(EDGE_SPACE))
bounds = inside.bbox()
origin = db.Point(bounds.left, bounds.bottom)

# Outlines: the pad ring, every SRAM at either level, and the partitions that
# fill themselves
pads = db.Region()
boxes_of(PAD_PREFIXES, top, db.ICplxTrans(), pads, 0)
srams = db.Region()
boxes_of(SRAM_PREFIX, top, db.ICplxTrans(), srams, 2)
partitions = db.Region()
if KEEP_CELLS:
    boxes_of(tuple(KEEP_CELLS), top, db.ICplxTrans(), partitions, 0)
    if partitions.is_empty():
        raise SystemExit("fill.py: no instance of %s in %s" % (" ".join(KEEP_CELLS), input))
bond_pads = db.Region()
boxes_of(BOND_PREFIXES, top, db.ICplxTrans(), bond_pads, 0)
pads.merge()
bond_pads.merge()
srams.merge()
partitions = partitions.merged().sized(um(PARTITION_SPACE))


def outlines_of(filler):
    found = bond_pads.dup() if filler in PAD_METALS else pads.dup()
    if filler in SRAM_METALS:
        found += srams
    if filler in PARTITION_LAYERS:
        found += partitions
    return found


# Front-end fill keeps out of every cell's outline; metal fill out of the
# pads, and out of the SRAMs on Metal1 to Metal4
def wanted(name):
    return not LAYERS or name in LAYERS


unknown = set(LAYERS + DENSE_LAYERS + BARS_ALONE) - {"front_end"} - {"%d/%d" % metal[2] for metal in METALS}
if unknown:
    raise SystemExit("fill.py: unknown layers " + " ".join(sorted(unknown)))
jobs = []
if wanted("front_end"):
    front_end = make_fill_cell(LEVEL + "_fill_front_end", FRONT_END_TILE["shapes"], FRONT_END_TILE["size"])
    jobs.append(("front_end", [front_end], FRONT_END_KEEP, "cells", FRONT_END_SPACE, list(FRONT_END_TILE["shapes"])))
for drawing, pin, filler, direction, space in METALS:
    if not wanted("%d/%d" % filler):
        continue
    cells = []
    for number, (size, bar) in enumerate(patterns_of(filler, direction)):
        fill_shapes = {filler: ((size[0] - bar[0]) / 2, (size[1] - bar[1]) / 2,
                                (size[0] + bar[0]) / 2, (size[1] + bar[1]) / 2)}
        cells.append(make_fill_cell("%s_fill_%d_%d_%d" % (LEVEL, filler[0], filler[1], number), fill_shapes, size))
    jobs.append(("%d/%d" % filler, cells, [drawing, pin], outlines_of(filler), space, [filler]))

work = [(index, window) for index, job in enumerate(jobs) for window in windows_of(job[1][0][1])]
print("FILL %s: %d windows in %d processes, set up in %.0f s" % (LEVEL, len(work), THREADS, time.time() - start))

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

# Fill cells placed in the level's own cell as arrays. The metal tiles are
# also listed, an array a line with its shape, for the extraction that bounds
# the fill's effect on timing.
# The tile shapes are looked up before any insertion: a layer lookup updates
# the whole layout, which grows with every array inserted.
tile_shapes = {}
for index, job in enumerate(jobs):
    for number, (cell, footprint) in enumerate(job[1]):
        tile_shapes[(index, number)] = [(ROUTING_NAMES[spec], cell.bbox_per_layer(layout.layer(*spec)))
                                        for spec in job[5] if spec in ROUTING_NAMES]
shape_areas = {}
for index, job in enumerate(jobs):
    for number, (cell, footprint) in enumerate(job[1]):
        shape_areas[(index, number)] = sum(cell.bbox_per_layer(layout.layer(*spec)).area() for spec in job[5])

counts = {}
listing = open(BOXES, "w") if BOXES else None
for index, per_pattern in results:
    for number, arrays in per_pattern:
        cell = jobs[index][1][number][0]
        shapes = tile_shapes[(index, number)]
        for x, y, ax, ay, bx, by, na, nb in arrays:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by),
                                        na, nb))
            counts[(index, number)] = counts.get((index, number), 0) + na * nb
            for name, box in shapes if listing else []:
                listing.write("%s %d %d %d %d %d %d %d %d %d %d %d %d\n" % (name, x, y, ax, ay, bx, by, na, nb,
                                                                           box.left, box.bottom, box.right, box.top))
if listing:
    listing.close()

fill_area = inside.area() * dbu * dbu
for index, (name, patterns, keep, outlines, space, fills) in enumerate(jobs):
    total = 0.0
    tiles = 0
    for number, (cell, footprint) in enumerate(patterns):
        placed = counts.get((index, number), 0)
        total += placed * shape_areas[(index, number)] * dbu * dbu
        tiles += placed
    print("FILL %-9s %8d tiles, %5.1f%% of the area filled" % (name, tiles, 100.0 * total / fill_area))

print("FILL done in %.0f s" % (time.time() - start))
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
