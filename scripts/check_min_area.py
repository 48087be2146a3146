# ----------------------------------------------------------------------------
# check_min_area.py : minimum metal area over the whole flat GDS
# ----------------------------------------------------------------------------

# The sign-off command's DRC of the top takes the partition as a black box:
# its copy keeps the partition's wires, drops their via cells, and does not
# count the markers inside. This check judges the whole flat GDS.

import sys

import klayout.db as db

# The kit's rules M1.d to M5.d, in um2
LIMITS = [("Metal1", (8, 0), 0.09), ("Metal2", (10, 0), 0.144), ("Metal3", (30, 0), 0.144),
          ("Metal4", (50, 0), 0.144), ("Metal5", (67, 0), 0.144)]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
failures = 0

for name, spec, limit in LIMITS:
    index = layout.find_layer(*spec)
    if index is None:
        print("FAIL min_area/%s: no %d/%d shapes in %s" % (name, spec[0], spec[1], input))
        failures += 1
        continue
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print("FAIL min_area/%s: no %s in %s" % (name, name, input))
        failures += 1
        continue
    small = metal.with_area(0, int(limit / (dbu * dbu)), False)
    for polygon in list(small.each())[:5]:
        box = polygon.bbox().to_dtype(dbu)
        print("  %s %.4f um2 at (%.3f, %.3f)" % (name, polygon.area() * dbu * dbu, box.left, box.bottom))
    ok = small.is_empty()
    failures += 0 if ok else 1
    print("%s min_area/%s: %d of %d polygons under %.3f um2" % ("PASS" if ok else "FAIL", name, small.count(),
                                                                 metal.count(), limit))

sys.exit(1 if failures else 0)
