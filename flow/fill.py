# ----------------------------------------------------------------------
# fill.py
# Activ and GatPoly fill around the placed cells
# ----------------------------------------------------------------------

import pya

# ================================================================ arguments
# Given with -rd: design and output
layout = pya.Layout()
layout.read(design)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ================================================================ rules
# Filler layers, squares within the largest filler width (5 um), and the
# margins that keep them clear of the cells' wells, diffusions and gates
ACTIV_FILL = layout.layer(1, 22)
POLY_FILL = layout.layer(5, 22)
EDGE_SEAL = layout.layer(39, 0)

ACTIV_SIDE, ACTIV_PITCH = 4.6, 5.6
POLY_SIDE, POLY_PITCH = 4.6, 5.4
CELL_MARGIN = 1.2
SEAL_MARGIN = 2.0
ZONE_GAP = 1.2

# Upright stripes of the free area go to Activ or GatPoly fill, POLY_STRIPES
# of every STRIPE_CYCLE to GatPoly, since both densities are short of the
# rules without fill.
STRIPE = 48.0
STRIPE_CYCLE = 5
POLY_STRIPES = 2

# ================================================================ free area
# Inside the seal ring and outside the outline of every cell, pad and
# macro that holds front-end layers. The seal ring's own instance spans
# the die and is left out of the outlines, as are fill cells of metal.
inside = pya.Region(top.begin_shapes_rec(EDGE_SEAL)).merged().holes()
if inside.is_empty():
    raise RuntimeError("no seal ring in the layout")
inside = inside.sized(-um(SEAL_MARGIN))
die = top.bbox()

FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]
front_end = [layout.find_layer(number, datatype) for number, datatype in FRONT_END]
front_end = [index for index in front_end if index is not None]
devices = {cell.cell_index() for cell in layout.each_cell()
           if any(not cell.bbox_per_layer(index).empty() for index in front_end)}

outlines = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell_index not in devices:
        continue
    if box.width() * 2 > die.width() and box.height() * 2 > die.height():
        continue
    outlines.insert(box)
outlines.merge()

free = inside - outlines.sized(um(CELL_MARGIN))
print(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2 of {die.width() * die.height() * dbu * dbu / 1e6:.3f}")

# ================================================================ zones
stripe = um(STRIPE)
poly_stripes = pya.Region()
for column in range(die.left // stripe, die.right // stripe + 1):
    if column % STRIPE_CYCLE < POLY_STRIPES:
        poly_stripes.insert(pya.Box(column * stripe, die.bottom, (column + 1) * stripe, die.top))
poly_stripes.merge()

half_gap = um(ZONE_GAP / 2)
poly_zone = (free & poly_stripes).sized(-half_gap)
activ_zone = (free - poly_stripes).sized(-half_gap)

# ================================================================ fill
def fill_cell(name, layer, side, pitch):
    cell = layout.create_cell(name)
    offset = um((pitch - side) / 2)
    cell.shapes(layer).insert(pya.Box(offset, offset, offset + um(side), offset + um(side)))
    return cell, pya.Box(0, 0, um(pitch), um(pitch))


for zone, name, layer, side, pitch in (
    (activ_zone, "AROSA_FILL_ACTIV", ACTIV_FILL, ACTIV_SIDE, ACTIV_PITCH),
    (poly_zone, "AROSA_FILL_POLY", POLY_FILL, POLY_SIDE, POLY_PITCH),
):
    cell, footprint = fill_cell(name, layer, side, pitch)
    top.fill_region(zone, cell.cell_index(), footprint, pya.Point(0, 0))
    filled = pya.Region(top.begin_shapes_rec(layer)).area() * dbu * dbu
    print(f"{name}: {filled / 1e6:.3f} mm2 of filler")

# ================================================================ write
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}")
