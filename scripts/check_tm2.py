# ----------------------------------------------------------------------------
# check_tm2.py : TopMetal2 spacing beside wide lines (TM2.bR)
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

# The kit's TM2.bR: 5.0 um between TopMetal2 lines where one of them is
# wider than 5.0 um and they run side by side for more than 50.0 um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0
TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


metal = db.Region()
for spec in TOP_METAL2:
    index = layout.find_layer(*spec)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    print("FAIL tm2_spacing: no TopMetal2 in %s" % input)
    sys.exit(1)

# Parts wider than the limit survive shrinking by half of it
wide = metal.sized(-um(WIDE / 2)).sized(um(WIDE / 2)) & metal

# Spaces under the limit over the run length, kept where one side is a wide
# part. A separation check of the metal against its own wide parts finds
# nothing, because the two layers overlap.
spaces = metal.space_check(um(SPACE), False, db.Metrics.Projection, None, um(RUN) + 1, None)
pairs = db.EdgePairs()
for pair in spaces.each():
    if not (db.Edges([pair.first]) & wide).is_empty() or not (db.Edges([pair.second]) & wide).is_empty():
        pairs.insert(pair)

print("TM2 %d polygons, %d of them wider than %.1f um" % (metal.count(), wide.count(), WIDE))
for index, pair in enumerate(pairs.each()):
    if index >= 20:
        print("  and %d more" % (pairs.count() - 20))
        break
    box = pair.bbox()
    print("  %.3f um apart over %.1f um at (%.1f, %.1f) to (%.1f, %.1f)"
          % (pair.distance() * dbu, max(pair.first.length(), pair.second.length()) * dbu,
             box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
if pairs.count() > 0:
    print("FAIL tm2_spacing: %d places under %.1f um beside a line wider than %.1f um over %.0f um"
          % (pairs.count(), SPACE, WIDE, RUN))
    sys.exit(1)
print("PASS tm2_spacing: every TopMetal2 line keeps %.1f um beside lines wider than %.1f um" % (SPACE, WIDE))
