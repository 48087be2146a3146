# ----------------------------------------------------------------------------
# gds_merge.py : macro layouts into a streamed level, one tree each
# ----------------------------------------------------------------------------

# The kit's SRAM files share the names of many subcells (RSC_IHPSG13_*, the
# bit-cell kit) but draw them differently. A merge that adds a cell's content
# to a same-named cell stacks the versions on each other and doubles the
# hierarchy at every level, which made the top's SRAM arrays billions of
# shapes deep. Each macro is therefore copied into its own placeholder as a
# separate tree, and a subcell whose name is taken gets a new one.

import re

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# Cells that the kit draws empty, as the level's settings name them
with open(config) as settings:
    found = re.search(r"set flow\(gds_allow_empty\)\s+\{([^}]*)\}", settings.read())
if not found:
    raise SystemExit("gds_merge.py: no flow(gds_allow_empty) in " + config)
allowed = re.compile(found.group(1) + r"(\$\d+)?")

for path in macros.split():
    source = db.Layout()
    source.read(path)
    for source_top in source.top_cells():
        target = layout.cell(source_top.name)
        if target is None or target.parent_cells() == 0:
            continue
        if not target.is_empty():
            raise SystemExit("gds_merge.py: %s already has a layout in %s" % (source_top.name, input))
        target.copy_tree(source_top)
        print("MERGE %s from %s" % (source_top.name, path))

# Libraries' cells that the level does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    raise SystemExit("gds_merge.py: cell names are not unique")

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.parent_cells() > 0 and not allowed.fullmatch(cell.name))
if empty:
    raise SystemExit("gds_merge.py: %d placed cells have no layout: %s" % (len(empty), " ".join(empty[:10])))

if len(layout.top_cells()) != 1:
    raise SystemExit("gds_merge.py: %d top cells" % len(layout.top_cells()))

renamed = sum(1 for name in names if "$" in name)
print("MERGE %s: %d cells, %d of them renamed macro subcells" % (top.name, len(names), renamed))
# No time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
