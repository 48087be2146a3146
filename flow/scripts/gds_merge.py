# ----------------------------------------------------------------------------
# gds_merge.py : macro layouts into a streamed level, one tree each
# ----------------------------------------------------------------------------

# The kit's SRAM files share the names of many subcells (RSC_IHPSG13_*, the
# bit-cell kit) but draw them differently. A merge that adds a cell's content
# to a same-named cell stacks the versions on each other and doubles the
# hierarchy at every level, which made the top's SRAM arrays billions of
# shapes deep. Each macro is therefore copied into its placeholder cell by
# cell. A subcell that the level already holds with the same content is
# shared, and one whose name is taken by other content gets a new name.

import hashlib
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


def signature(source, cell, known):
    """Digest of a cell's shapes and of its instances' cells and placements"""
    index = cell.cell_index()
    if index in known:
        return known[index]
    digest = hashlib.sha256()
    for layer in sorted(source.layer_indexes(), key=lambda li: str(source.get_info(li))):
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        if shapes:
            digest.update(str(source.get_info(layer)).encode())
            digest.update("\n".join(shapes).encode())
    children = sorted("%s %s %s %s %d %d" % (signature(source, instance.cell, known), instance.cplx_trans,
                                             instance.a, instance.b, instance.na, instance.nb)
                      for instance in cell.each_inst())
    digest.update("\n".join(children).encode())
    known[index] = digest.hexdigest()
    return known[index]


level_signatures = {}
source_signatures = {}


def copy_cell(source, cell, copied, target=None):
    """Index of the level's cell that holds the source cell's layout"""
    index = cell.cell_index()
    if index in copied:
        return copied[index]
    if target is None:
        existing = layout.cell(cell.name)
        if existing is not None and \
                signature(layout, existing, level_signatures) == signature(source, cell, source_signatures):
            copied[index] = existing.cell_index()
            return copied[index]
        name = cell.name
        suffix = 0
        while layout.cell(name) is not None:
            suffix += 1
            name = "%s$%d" % (cell.name, suffix)
        target = layout.create_cell(name)
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        child = copy_cell(source, instance.cell, copied)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    copied[index] = target.cell_index()
    return copied[index]


for path in macros.split():
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        raise SystemExit("gds_merge.py: %s has another database unit" % path)
    source_signatures = {}
    copied = {}
    for source_top in source.top_cells():
        placeholder = layout.cell(source_top.name)
        if placeholder is None or placeholder.parent_cells() == 0:
            continue
        if not placeholder.is_empty():
            raise SystemExit("gds_merge.py: %s already has a layout in %s" % (source_top.name, input))
        copy_cell(source, source_top, copied, placeholder)
        print("MERGE %s from %s" % (source_top.name, path))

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
