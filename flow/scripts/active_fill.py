import argparse
import math
import time

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Add Activ, GatPoly and Metal1/Metal5 fill to the top cell of a sealed GDS.")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
start = time.time()

# LAYERS
EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0),
               (32, 0), (44, 0), (46, 21)]
METALS = {"Metal1": 8, "Metal5": 67}

# PATTERN
# Each 5 um tile holds the kit's 3.4 um Activ square under a 4.0 um GatPoly
# square. The poly covers the Activ with 0.3 um to spare (GFil.j asks 0.18)
# and leaves 1.0 um between tiles (GFil.c asks 0.8). Poly only beside the
# Activ squares would stay near 28% of the free area, too little for GFil.g.
PITCH_UM = 5.0
ACTIV_UM = 3.4
GATPOLY_UM = 4.0
SEAL_MARGIN_UM = 5.0
KEEP_OUT_UM = 1.5  # from every cell outline (AFil.i 1.5, GFil.d to GFil.f 1.1)

# Metal fill goes into what the kit's filler left, largest box first.
METAL_SPACE_UM = 0.5  # to drawn metal and other fill (MFil.b and MFil.c are 0.42)
TRANS_SPACE_UM = 1.0
METAL_BOXES_UM = [(4.0, 4.0), (4.0, 2.0), (2.0, 4.0), (2.0, 2.0), (1.2, 1.2)]
# Strips too narrow for a box this wide are dropped. They are mostly the gaps
# in the kit's own pattern, and filling those took Metal5 past its 60% limit.
METAL_MIN_FREE_UM = 1.2
METAL_TARGET = 0.35  # tiles already covered this far get no more fill
TILE_UM = 200.0
GRID_NM = 5

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def area_mm2(region):
    return region.area() * dbu * dbu / 1e6


def square_cell(name, layers, pitch):
    cell = layout.create_cell(name)
    for spec, size in layers:
        margin = (pitch - size) / 2
        cell.shapes(layout.layer(*spec)).insert(
            db.Box(um(margin), um(margin), um(margin + size), um(margin + size)))
    return cell


# A free polygon that follows the seal ring's 45 degree corners can give its
# fill an origin off the drawing grid, so it is filled on the global grid.
def fill(region, cell, box, row_step, column_step):
    left = db.Region()
    for polygons, origin in [(region.rectilinear(), None), (region.non_rectilinear(), db.Point(0, 0))]:
        parts = db.Region()
        untouched = db.Region()
        top.fill_region(polygons, cell.cell_index(), box, row_step, column_step, origin, parts, db.Vector(),
                        untouched)
        left += parts + untouched
    return left


def off_grid(cell):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        array = instance.cell_inst
        for i in range(max(array.na, 1)):
            for j in range(max(array.nb, 1)):
                origin = array.trans.disp + array.a * i + array.b * j
                if origin.x % GRID_NM or origin.y % GRID_NM:
                    count += 1
    return count


# FILL REGION
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("No seal ring (EdgeSeal) in the top cell")
inside = seal.merged().holes().sized(-um(SEAL_MARGIN_UM))
if inside.is_empty():
    raise SystemExit("The seal ring encloses no area")

# ACTIV AND GATPOLY
# Fill goes outside every cell outline, so it lands in the macro gaps and
# halos, the strips without rows and around the pad ring. Inside the cells
# the kit's layouts already set the density. The seal ring and the kit's metal
# fill cells are placed in the top cell too, so they are left out of the
# outlines.
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
for spec in FEOL_LAYERS:
    index = layout.find_layer(*spec)
    if index is not None:
        outlines.insert(db.Region(top.shapes(index)))
# Activ and GatPoly fill from an earlier step sits in cells left out above
for spec in [ACTIV_FILL, GATPOLY_FILL]:
    index = layout.find_layer(*spec)
    if index is not None:
        outlines.insert(db.Region(top.begin_shapes_rec(index)))
outlines.merge()
feol_region = inside - outlines.sized(um(KEEP_OUT_UM))

feol_cell = square_cell("efp_activ_fill", [(ACTIV_FILL, ACTIV_UM), (GATPOLY_FILL, GATPOLY_UM)], PITCH_UM)
footprint = db.Box(0, 0, um(PITCH_UM), um(PITCH_UM))
fill(feol_region, feol_cell, footprint, db.Vector(um(PITCH_UM), 0), db.Vector(0, um(PITCH_UM)))

activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
gatpoly = db.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL)))
print(f"Activ fill: {area_mm2(activ):.3f} mm2, GatPoly fill: {area_mm2(gatpoly):.3f} mm2, "
      f"in {area_mm2(feol_region):.3f} mm2 of free area inside the seal ring")
failed = off_grid(feol_cell)
if feol_cell.parent_cells() == 0:
    feol_cell.delete()

# METAL
# The kit's filler steps its boxes on one fixed grid, so the bands between
# the rails of fill-cell rows and the gaps between sparse wires are mostly
# left empty. Here each free polygon gets its own origin. The free area is
# found in tiles and cut apart along the tile edges, which keeps the origins
# local. Boxes from two origins are kept apart only by their footprints, so
# each footprint carries half of METAL_SPACE_UM around its box and the free
# area keeps the other half from metal, fill and TRANS.
tiles = db.TilingProcessor()
tiles.threads = args.threads
tiles.dbu = dbu
extent = top.dbbox()
tiles.tile_size(TILE_UM, TILE_UM)
tiles.tile_origin(extent.left, extent.bottom)
# With a single tile the processor runs untiled and the script sees no tile.
columns = max(2, math.ceil(extent.width() / TILE_UM))
rows = max(2, math.ceil(extent.height() / TILE_UM))
tiles.tiles(columns, rows)
tiles.tile_border(TRANS_SPACE_UM + 1.0, TRANS_SPACE_UM + 1.0)
tiles.input("inside", inside)
tiles.input("trans", layout, top.cell_index(), layout.layer(*TRANS))
tiles.input("no_fill", layout, top.cell_index(), layout.layer(*NO_METAL_FILL))
tiles.var("keep_out", um(METAL_SPACE_UM / 2))
tiles.var("trans_keep_out", um(TRANS_SPACE_UM - METAL_SPACE_UM / 2))


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = (tile, obj)


free = {}
covered = {}
for name, number in METALS.items():
    for suffix, datatype in [("drawn", 0), ("pin", 2), ("filler", 22), ("nofill", 23), ("slit", 24)]:
        tiles.input(f"{name}_{suffix}", layout, top.cell_index(), layout.layer(number, datatype))
    free[name] = db.Region()
    tiles.output(f"{name}_free", free[name])
    tiles.queue(
        f"var blocked = {name}_drawn.sized(keep_out) + {name}_pin.sized(keep_out)"
        f" + {name}_filler.sized(keep_out) + {name}_nofill + {name}_slit + trans.sized(trans_keep_out) + no_fill;"
        f"_output({name}_free, inside - blocked)")
    covered[name] = TileAreas()
    tiles.output(f"{name}_covered", covered[name])
    tiles.queue(f"_output({name}_covered, (({name}_drawn + {name}_filler) & _tile).area, false)")
tiles.execute("Free metal area")

seam = um(GRID_NM / 1000)
seams = db.Region()
for column in range(columns + 1):
    x = um(extent.left + column * TILE_UM)
    seams.insert(db.Box(x - seam, um(extent.bottom), x + seam, um(extent.top)))
for row in range(rows + 1):
    y = um(extent.bottom + row * TILE_UM)
    seams.insert(db.Box(um(extent.left), y - seam, um(extent.right), y + seam))

for name, number in METALS.items():
    layer = layout.layer(number, 22)
    before = db.Region(top.begin_shapes_rec(layer)).area()
    dense = db.Region()
    for tile, covered_area in covered[name].areas.values():
        if covered_area > METAL_TARGET * tile.area():
            dense.insert(tile)
    half = um((METAL_MIN_FREE_UM + METAL_SPACE_UM) / 2)
    cut = free[name] - seams - dense
    remaining = cut.sized(-half).sized(half) & cut
    margin = um(METAL_SPACE_UM / 2)
    for width, height in METAL_BOXES_UM:
        cell = layout.create_cell(f"efp_{name.lower()}_fill_{width:g}x{height:g}")
        cell.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
        footprint = db.Box(-margin, -margin, um(width) + margin, um(height) + margin)
        remaining = fill(remaining, cell, footprint, db.Vector(footprint.width(), 0),
                         db.Vector(0, footprint.height()))
        failed += off_grid(cell)
        if cell.parent_cells() == 0:
            cell.delete()
    after = db.Region(top.begin_shapes_rec(layer)).area()
    print(f"{name} fill: {(after - before) * dbu * dbu / 1e6:.3f} mm2 added to the kit's "
          f"{before * dbu * dbu / 1e6:.3f} mm2")

if failed:
    raise SystemExit(f"{failed} fill cells placed off the {GRID_NM} nm grid")
if len(layout.top_cells()) != 1:
    raise SystemExit(f"More than one top cell: {', '.join(cell.name for cell in layout.top_cells())}")
# KLayout writes the current time into every library and cell record, which
# made two builds of the same design differ. The dates are written as zeros.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"Fill written to {args.output} in {time.time() - start:.0f} s")
