# ----------------------------------------------------------------------------
# check_partition_gds.py : the top's partition cell against its own GDS
# ----------------------------------------------------------------------------

# The sign-off command's DRC of the top does not look inside the partition,
# so the partition's cell in the top's GDS must hold exactly the shapes and
# instances of the partition's GDS, which its own whole run checked with the
# full deck.

import hashlib
import sys

import klayout.db as db

CELL = "ldpc_dec"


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


digests = []
for path in (top, partition):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(CELL)
    if cell is None or cell.is_empty():
        print("FAIL partition_gds: no %s layout in %s" % (CELL, path))
        sys.exit(1)
    digests.append(signature(layout, cell, {}))

same = digests[0] == digests[1]
print("%s partition_gds: %s in %s %s the layout of %s (%s, %s)" % ("PASS" if same else "FAIL", CELL, top,
      "holds" if same else "differs from", partition, digests[0][:16], digests[1][:16]))
sys.exit(0 if same else 1)
