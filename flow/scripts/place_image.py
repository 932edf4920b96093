import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LAYOUT
# Cells come from their LEF abstracts, so the picture shows cell outlines,
# the top-level power grid and the pad ring, not the cells' own layout.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_lef_labels = False
config.produce_labels = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

# Abstract cells are drawn with their names, so the picture is taken from a
# flattened copy.
layout.top_cell().flatten(True)

# LAYERS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
shown = [
    ("15/0", "#9fd3b5", "#9fd3b5", 0),
    ("17/0", "#a9c4ee", "#a9c4ee", 0),
    ("19/0", "#eeb1aa", "#eeb1aa", 0),
    ("235/0", "#202020", "#808080", 1),
]
for source, frame, fill, dither in shown:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# PICTURE
box = layout.top_cell().dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.output, args.width, height)
print(f"Wrote {args.output}, {args.width} x {height} pixels")
