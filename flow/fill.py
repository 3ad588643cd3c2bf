# ----------------------------------------------------------------------
# fill.py
# Activ, GatPoly and Metal1 to Metal5 fill
# ----------------------------------------------------------------------

import pya

# ================================================================ arguments
# Given with -rd: design, output and threads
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
seal_hole = pya.Region(top.begin_shapes_rec(EDGE_SEAL)).merged().holes()
if seal_hole.is_empty():
    raise RuntimeError("no seal ring in the layout")
inside = seal_hole.sized(-um(SEAL_MARGIN))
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

# ================================================================ metal fill
# Metal1 to Metal5 are filled wherever MFil.c (0.42 um) to the drawn metal
# holds, over the macros too, since no rule keeps fill off them. The kit's
# script fills these layers on a single fixed raster with wide gaps, which
# left the routed core and the SRAMs near 1% fill. Each layer here takes
# squares in open areas, then strips along the routing direction, then
# small squares, and each pass moves the raster per polygon to reach the
# channels between wires.
METAL_LAYERS = [
    ("Metal1", 8,  "horizontal"),
    ("Metal2", 10, "vertical"),
    ("Metal3", 30, "horizontal"),
    ("Metal4", 50, "vertical"),
    ("Metal5", 67, "horizontal"),
]
FILL_DATATYPE      = 22
KEEP_OUT_DATATYPES = [0, 2]
NO_FILL_DATATYPES  = [23, 24]
NO_METAL_FILL      = (160, [0])
TRANS              = (26, [0])

METAL_SPACE = 0.42
FILL_SPACE  = 0.42
TRANS_SPACE = 1.0
STRIP       = (1.0, 4.0)
SMALL       = 1.0
TILE        = 200.0

# Open areas keep the kit's squares and gaps, which hold each layer near
# 45% there and the global figure under its 60% limit.
OPEN_SQUARE       = {"Metal1": (3.5, 1.5), "Metal2": (3.5, 1.5)}
OPEN_SQUARE_UPPER = (4.0, 2.0)

# Fill must lie on the 5 nm drawing grid, so the raster is worked out in a
# scratch layout of that unit and copied over at five times the scale.
GRID = 0.005
to_grid = pya.ICplxTrans(dbu / GRID)
scale = int(round(GRID / dbu))
grid_layout = pya.Layout()
grid_layout.dbu = GRID
grid_top = grid_layout.create_cell("grid")
grid_shape = grid_layout.layer(1, 0)


def grid(value):
    return int(round(value / GRID))


def layers_of(number, datatypes):
    found = [layout.find_layer(number, datatype) for datatype in datatypes]
    return [index for index in found if index is not None]


class Rooms(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, column, row, tile, room, dbu, clip):
        self.tiles.append(room.dup())


# The free room of a layer is worked out on tiles in parallel. Each tile is
# shrunk by half the fill space, so fill in neighbouring tiles keeps
# FILL_SPACE across the tile lines. The keep-out from metal is one grid
# step over MFil.c, because the move to the 5 nm grid can round an oblique
# edge of the room outward.
def rooms_of(number):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.tile_border(TRANS_SPACE + 0.5, TRANS_SPACE + 0.5)
    processor.input("hole", seal_hole)
    processor.var("edge", um(FILL_SPACE / 2))
    processor.var("metal_space", um(METAL_SPACE + GRID))
    processor.var("trans_space", um(TRANS_SPACE))

    script = "var room = hole & _tile.sized(-edge)"
    for name, indices, term in (
        ("metal", layers_of(number, KEEP_OUT_DATATYPES), "metal.merged.sized(metal_space)"),
        ("no_fill", layers_of(number, NO_FILL_DATATYPES) + layers_of(*NO_METAL_FILL), "no_fill"),
        ("trans", layers_of(*TRANS), "trans.sized(trans_space)"),
    ):
        if indices:
            processor.input(name, pya.RecursiveShapeIterator(layout, top, indices))
            script += f"; room = room - {term}"
    rooms = Rooms()
    processor.output("room", rooms)
    processor.queue(script + "; _output(room, room, false)")
    processor.execute(f"{number} fill room")
    return rooms.tiles


# Each fill shape sits in a footprint with half its gap on every side, and
# footprints never overlap, so any two shapes keep the gap. The footprints
# may reach only half the fill space past the room, because a wider reach
# would close over the narrowest keep-out (a 0.16 um wire and its spaces).
def pattern(name, layer, width, height, gap):
    cell = layout.create_cell(name)
    cell.shapes(layer).insert(pya.Box(0, 0, um(width), um(height)).moved(um(gap / 2), um(gap / 2)))
    scratch = grid_layout.create_cell(name)
    scratch.shapes(grid_shape).insert(pya.Box(0, 0, grid(width), grid(height)).moved(grid(gap / 2), grid(gap / 2)))
    return cell.cell_index(), scratch.cell_index()


# Fill instances go into the top cell only after the last layer, because
# each insertion makes the next search of the top cell sort its instances
# again.
fill_instances = []


def place(room, cells, width, height, gap):
    cell, scratch = cells
    footprint = pya.Box(0, 0, grid(width + gap), grid(height + gap))
    grid_top.fill_region_multi(room.sized(grid(FILL_SPACE / 2)), scratch, footprint,
                               pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                               pya.Vector(0, 0), None, pya.Box())
    placed = pya.Region()
    placed.insert(grid_top.begin_shapes_rec(grid_shape))

    for instance in grid_top.each_inst():
        array = instance.cell_inst
        array.cell_index = cell
        array.trans = pya.Trans(array.trans.disp * scale)
        if array.is_regular_array():
            array.a, array.b = array.a * scale, array.b * scale
        fill_instances.append(array)
    grid_top.clear_insts()
    return placed


for name, number, direction in METAL_LAYERS:
    layer = layout.layer(number, FILL_DATATYPE)
    square, gap = OPEN_SQUARE.get(name, OPEN_SQUARE_UPPER)
    strip = STRIP if direction == "vertical" else STRIP[::-1]
    passes = [
        ("OPEN", square, square, gap),
        ("STRIP", *strip, FILL_SPACE),
        ("SMALL", SMALL, SMALL, FILL_SPACE),
    ]
    passes = [(pattern(f"AROSA_FILL_{name.upper()}_{kind}", layer, width, height, space), width, height, space)
              for kind, width, height, space in passes]
    filled = 0
    for room in rooms_of(number):
        room = room.transformed(to_grid)

        # Later passes keep the gap of the pass before, so the lanes between
        # the open squares stay empty.
        for cells, width, height, space in passes:
            placed = place(room, cells, width, height, space)
            room -= placed.sized(grid(space))
            filled += placed.area()
    print(f"{name}: {filled * GRID * GRID / 1e6:.3f} mm2 of filler")

for array in fill_instances:
    top.insert(array)

# ================================================================ write
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}")
