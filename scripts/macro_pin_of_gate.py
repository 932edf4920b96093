"""Name the macro pin whose net inside the macro reaches a gate at a given point."""
import argparse
import os
import re
import sys

import klayout.db as db

LAYERS = {"poly": (5, 0), "cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}
STACK = list(LAYERS)


def lef_pins(path):
    pins = []
    text = open(path).read()
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", text, re.S | re.M):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer in LAYERS:
                pins.append((match.group(1), layer, db.DBox(*map(float, words[1:5]))))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_1024x32_c2_bm_bist")
    parser.add_argument("--origin", nargs=2, type=float, required=True,
                        help="the macro's placed origin in um, orientation N")
    parser.add_argument("--gate", nargs=2, type=float, required=True,
                        help="a point of the gate in um, chip coordinates")
    parser.add_argument("--reach", type=float, default=200.0,
                        help="half width of the window around the gate, um")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
    layout = db.Layout()
    layout.read(os.path.join(kit, "gds", args.macro + ".gds"))
    top = layout.top_cell()
    x = args.gate[0] - args.origin[0]
    y = args.gate[1] - args.origin[1]

    # FLAT WINDOW
    # The extractor takes no clipped hierarchy, so the window is copied flat.
    window = db.DBox(x - args.reach, top.dbbox().bottom, x + args.reach,
                     min(y + args.reach, top.dbbox().top)).to_itype(layout.dbu)
    flat = db.Layout()
    flat.dbu = layout.dbu
    clip = flat.create_cell("clip")
    for layer, (number, datatype) in LAYERS.items():
        shapes = db.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), window))
        clip.shapes(flat.layer(number, datatype)).insert(shapes & db.Region(window))

    # CONNECTIVITY
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, clip, []))
    regions = {layer: extractor.make_layer(flat.layer(*LAYERS[layer]), layer) for layer in STACK}
    for lower, upper in zip(STACK, STACK[1:]):
        extractor.connect(regions[lower], regions[upper])
    for layer in STACK:
        extractor.connect(regions[layer])
    extractor.extract_netlist()

    # PROBE
    net = None
    for dx in (0.0, -0.2, 0.2):
        for dy in (0.0, -0.2, 0.2, 0.8, 1.6):
            net = extractor.probe_net(regions["poly"], db.DPoint(x + dx, y + dy))
            if net is not None and not extractor.shapes_of_net(net, regions["poly"], True).is_empty():
                break
            net = None
        if net is not None:
            break
    if net is None:
        sys.exit(f"no gate poly at ({x:.3f}, {y:.3f}) in {args.macro}")

    found = set()
    for name, layer, box in lef_pins(os.path.join(kit, "lef", args.macro + ".lef")):
        shapes = extractor.shapes_of_net(net, regions[layer], True)
        if not (shapes & db.Region(box.to_itype(layout.dbu))).is_empty():
            found.add(name)
    areas = ", ".join(f"{layer} {extractor.shapes_of_net(net, regions[layer], True).area() * layout.dbu ** 2:.1f} um2"
                      for layer in ("Metal1", "Metal2", "Metal3"))
    print(f"gate at ({x:.3f}, {y:.3f}) in {args.macro}: {areas}")
    if not found:
        sys.exit("no pin of the macro on the gate's net inside the window")
    print("pins: " + " ".join(sorted(found)))


if __name__ == "__main__":
    main()
