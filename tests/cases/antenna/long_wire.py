# ----------------------------------------------------------------------------
# long_wire.py : bad input for the strict antenna check
# ----------------------------------------------------------------------------
#
# Writes a small GDS (klayout -b -r long_wire.py -rd output=FILE) with two
# antenna faults on the inputs of the kit's sg13g2_inv_1, read from the kit's
# GDS at run time:
#
# - "float": input A joined to a 1,000 um Metal1 wire and nothing else, a
#   Metal1 ratio of about 1,200 against the kit's 200. Both the kit's deck and
#   the strict one must flag it.
# - "late": the same wire, whose only driver, a second inverter's output,
#   joins it through Metal2. The kit's deck counts that driver's diffusion at
#   Metal1 already and passes the net; the strict deck does not, since the
#   wire is etched before Metal2 joins it.
#
# The file is generated: nothing of it is committed.

import os
import pya

output = globals().get("output") or os.environ.get("output")
if not output:
    raise SystemExit("long_wire.py: give -rd output=FILE")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = pya.Layout()
layout.read(kit)
layout.dbu = 0.001
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("long_wire.py: no sg13g2_inv_1 in " + kit)

top = layout.create_cell("antenna_bad")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def um(value):
    return int(round(value / layout.dbu))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))


def place(x, y):
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(um(x), um(y))))


# Pin A of sg13g2_inv_1 is the Metal1 box (0.31, 1.52)-(0.625, 1.85), pin Y
# the box (0.855, 0.61)-(1.085, 3.175), in the cell's own coordinates.

# float: a wire leaving pin A to the left at y 1.52 to 1.85
place(0.0, 0.0)
box(metal1, -1000.0, 1.52, 0.625, 1.85)

# late: the victim at y = 20, its wire to the left, and a driver whose output
# reaches the wire's far end through Metal2
place(0.0, 20.0)
box(metal1, -1000.0, 21.52, 0.625, 21.85)
place(-1010.0, 20.0)
driver_y = (-1010.0 + 0.855, -1010.0 + 1.085)
box(metal1, driver_y[0], 23.0, driver_y[1], 23.4)
box(via1, driver_y[0] + 0.02, 23.1, driver_y[0] + 0.21, 23.29)
box(metal2, driver_y[0] - 0.05, 23.0, -999.0, 23.4)
box(via1, -999.6, 23.1, -999.41, 23.29)
box(metal1, -999.7, 21.52, -999.3, 23.4)

# keep only the test cell and the inverter
for cell in [c for c in layout.top_cells() if c.cell_index() != top.cell_index()]:
    cell.delete()
layout.write(output)
print("wrote", output)
