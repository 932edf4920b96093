import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Add Activ fill to the top cell of a sealed GDS.")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LAYERS AND PATTERN
# The pattern is the kit's Activ filler: 3.4 um squares at a 5 um pitch on
# the filler datatype.
EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
SQUARE_UM = 3.4
PITCH_UM = 5.0
SEAL_MARGIN_UM = 5.0
KEEP_OUT_UM = 1.5  # from every cell outline (AFil.d and AFil.i are 1.0 and 1.5 um)

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# FILL REGION
# Activ fill goes inside the seal ring and outside every cell outline, so it
# lands in the macro gaps and halos, the strips without rows and around the
# pad ring. Inside the cells the kit's layouts already set the density.
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("No seal ring (EdgeSeal) in the top cell")
inside = seal.merged().holes().sized(-um(SEAL_MARGIN_UM))

# The seal ring and the kit's metal fill cells are placed in the top cell
# too, so they are left out of the outlines.
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
fill_region = inside - outlines.sized(um(KEEP_OUT_UM))

# FILL
fill_cell = layout.create_cell("efp_activ_fill")
margin = (PITCH_UM - SQUARE_UM) / 2
fill_cell.shapes(layout.layer(*ACTIV_FILL)).insert(
    db.Box(um(margin), um(margin), um(margin + SQUARE_UM), um(margin + SQUARE_UM)))
footprint = db.Box(0, 0, um(PITCH_UM), um(PITCH_UM))
top.fill_region(fill_region, fill_cell.cell_index(), footprint, None)

filled = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
print(f"Activ fill: {filled.area() * dbu * dbu / 1e6:.3f} mm2 in {fill_region.area() * dbu * dbu / 1e6:.3f} mm2 "
      f"of free area inside the seal ring")
layout.write(args.output)
