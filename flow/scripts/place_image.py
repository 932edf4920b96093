import argparse
import re
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--output", required=True)
parser.add_argument("--units", action="store_true",
                    help="colour the standard cells by unit, leave out fillers and signal wires, "
                         "and print each unit's box and centroid")
args = parser.parse_args()

# UNITS
# A cell belongs to the unit whose instance path its name begins with. Cells that synthesis and
# repair left without a path take the unit that most of their named nets and neighbours have.
UNITS = [
    ("sequencer", "#d62728", r"u_core\.u_sequencer\."),
    ("ADC receiver and FIFO", "#1f77b4", r"u_core\.(u_adc_rx|u_fifo)\."),
    ("lanes", "#17becf", r"u_core\.u_lane_\w+\."),
    ("crossbar", "#9467bd", r"u_core\.u_xbar\."),
    ("accumulators", "#2ca02c", r"u_core\.g_bank\[\d+\]\.u_accum\."),
    ("SRAM wrappers", "#bcbd22", r"u_core\.g_bank\[\d+\]\.u_sram\."),
    ("MBIST collars", "#8c564b", r"u_core\.g_bank\[\d+\]\.u_collar\."),
    ("readout", "#ff7f0e", r"u_core\.u_readout\."),
    ("formatter", "#e377c2", r"u_core\.u_formatter\."),
    ("SPI", "#393b79", r"u_core\.u_spi\."),
    ("registers", "#637939", r"u_core\.u_regs\."),
    ("TAP", "#e7ba52", r"u_core\.u_tap\."),
    ("MBIST", "#ff00ff", r"u_core\.u_mbist\."),
    ("clock tree buffers", "#000000",
     r"(clkbuf_|clkload|sram_lead_buf_|clock_slew_buf|clock_fanout_buf|gate_branch_dly|adc_skew_dly)"),
    ("boundary scan", "#00e000", r"u_core\.u_boundary\."),
    ("spare cells", "#8b0000", r"spare_\d+_"),
    ("ID cells", "#0000ff", r"u_core\.u_revision\."),
    ("other", "#b0b0b0", r"u_core\."),
    ("decoupling capacitance", "#cde4f7", r"^$"),
]
# Boundary-scan cells are a few um wide at about 4 um a pixel, so each is drawn this much larger on
# every side. The figures use the cells' own boxes.
MARKED_UNITS = {"boundary scan": 8.0, "spare cells": 6.0, "ID cells": 12.0}
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, _, pattern in UNITS]
BANK_PATTERN = re.compile(r"u_core\.g_bank\[(\d+)\]\.(u_accum|u_sram|u_collar)\.")
STANDARD_CELLS = re.compile(r"sg13g2_(?!IOPad|Corner|Filler|fill_|decap_|antenna)")
# Scan links and clock leaves join registers whatever their units, so those pins are left out.
SKIPPED_PINS = {"SCD", "SCE", "CLK", "GATE_N"}
# Nets above this fanout (clocks, resets, enables) say nothing about where a cell belongs.
VOTE_FANOUT = 16


def plain(name):
    return name.replace("\\", "")


# A bank's units are told apart by a label such as "accumulators g_bank[3]", so that the cells
# without a path join the right bank.
def label_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            bank = BANK_PATTERN.match(name)
            return f"{unit} g_bank[{bank.group(1)}]" if bank else unit
    return None


def unit_of_label(label):
    return label.split(" g_bank[")[0]


def read_def(path):
    """Masters of the instances and the cells on each net, less its scan and clock pins."""
    masters = {}
    nets = {}
    section = None
    net_name = None
    net_text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net_name = plain(words[1])
                    net_text = " ".join(words[2:])
                elif net_name is not None:
                    net_text += " " + line.strip()
                if net_name is not None and ("+" in net_text or ";" in net_text):
                    head = re.split(r"\s[+;]", " " + net_text, maxsplit=1)[0]
                    nets[net_name] = [plain(inst) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                      if inst != "PIN" and pin not in SKIPPED_PINS]
                    net_name = None
    return masters, nets


def assign_labels(masters, nets):
    labels = {}
    fixed = set()
    for name, master in masters.items():
        if STANDARD_CELLS.match(master):
            labels[name] = label_of(name)
            if labels[name] is not None:
                fixed.add(name)
    cell_nets = defaultdict(list)
    for net, cells in nets.items():
        if len(cells) <= VOTE_FANOUT:
            for cell in cells:
                if cell in labels:
                    cell_nets[cell].append(net)
    net_labels = {net: label_of(net) for net in nets}

    # Labels grow out from the named cells one net at a time, and a cell keeps the label it first
    # gets, so that no label floods along a chain of unnamed cells in one pass. A tie is broken by
    # the cell's name, not by the labels' order, which would favour one unit.
    while True:
        found = {}
        for name, label in labels.items():
            if label is not None:
                continue
            votes = Counter()
            for net in cell_nets.get(name, []):
                if net_labels[net] not in (None, "other", "clock tree buffers"):
                    votes[net_labels[net]] += 1
                for other in nets[net]:
                    if other != name and labels.get(other) not in (None, "clock tree buffers"):
                        votes[labels[other]] += 1
            if votes:
                best = max(votes.values())
                tied = sorted(label for label, count in votes.items() if count == best)
                found[name] = tied[zlib.crc32(name.encode()) % len(tied)]
        if not found:
            break
        labels.update(found)
    voted = sum(1 for name, label in labels.items() if name not in fixed and label is not None)
    print(f"{len(fixed)} standard cells placed in a unit by their names, {voted} by their nets, "
          f"{len(labels) - len(fixed) - voted} left to other")
    return {name: label or "other" for name, label in labels.items()}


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
if args.units:
    config.instance_property_name = "name"
    config.produce_routing = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
die = top.dbbox()

# UNIT COLOURS
# Each standard cell is replaced by a box on its unit's layer. Macros and pads keep their outlines.
legend_layers = []
if args.units:
    masters, nets = read_def(args.def_file)
    labels = assign_labels(masters, nets)
    unit_layers = {name: layout.layer(300 + index, 0) for index, (name, _, _) in enumerate(UNITS)}
    boxes = defaultdict(list)
    removed = []
    for inst in top.each_inst():
        name = inst.property("name")
        if name is None:
            continue
        name = plain(name)
        master = masters.get(name, "")
        if master.startswith("sg13g2_decap_"):
            top.shapes(unit_layers["decoupling capacitance"]).insert(inst.dbbox())
        if name in labels:
            box = inst.dbbox()
            top.shapes(unit_layers[unit_of_label(labels[name])]).insert(box)
            margin = MARKED_UNITS.get(unit_of_label(labels[name]))
            if margin:
                top.shapes(unit_layers[unit_of_label(labels[name])]).insert(box.enlarged(margin, margin))
            boxes[labels[name]].append(box)
        if re.match(r"sg13g2_(?!IOPad|Corner|Filler)", master):
            removed.append(inst)
    placed = sum(len(found) for found in boxes.values())
    if placed == 0 or placed < 0.99 * len(labels):
        raise SystemExit(f"Only {placed} of the {len(labels)} standard cells in {args.def_file} are placed "
                         "and named in the layout")
    for inst in removed:
        inst.delete()
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Legend in rows of five below the die
    unit = die.width() / 60
    legend = layout.layer(399, 0)
    columns = 5
    for index, (name, _, _) in enumerate(UNITS):
        x = die.left + (index % columns) * die.width() / columns
        y = die.bottom - (1.5 + 1.6 * (index // columns)) * unit
        top.shapes(unit_layers[name]).insert(db.DBox(x, y, x + unit, y + unit))
        top.shapes(legend).insert(db.DText(name, db.DTrans(x + 1.4 * unit, y + 0.2 * unit)))
    legend_layers.append(("399/0", "#000000", "#000000", 0))

    # FIGURES
    print(f"Die {die.width():.0f} x {die.height():.0f} um; unit cells by their centres, "
          f"the centroid weighted by cell area")
    print(f"{'unit':<36} {'cells':>6} {'area um2':>9} {'box x um':>13} {'box y um':>13} "
          f"{'10-90% x um':>13} {'10-90% y um':>13} {'centroid um':>13}")

    def unit_row(label, listed):
        xs = sorted(box.center().x for box in listed)
        ys = sorted(box.center().y for box in listed)
        area = sum(box.area() for box in listed)
        centre_x = sum(box.center().x * box.area() for box in listed) / area
        centre_y = sum(box.center().y * box.area() for box in listed) / area
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        print(f"{label:<36} {len(listed):>6} {area:>9.0f} {xs[0]:>6.0f}-{xs[-1]:<6.0f} "
              f"{ys[0]:>6.0f}-{ys[-1]:<6.0f} {xs[low]:>6.0f}-{xs[high]:<6.0f} {ys[low]:>6.0f}-{ys[high]:<6.0f} "
              f"{centre_x:>6.0f},{centre_y:<6.0f}")

    for name, _, _ in UNITS:
        listed = [box for label, found in boxes.items() if unit_of_label(label) == name for box in found]
        if listed:
            unit_row(name, listed)
    for label in sorted((label for label in boxes if " g_bank[" in label),
                        key=lambda label: (int(label.split("[")[1].rstrip("]")), label)):
        unit_row(label, boxes[label])

# Abstract cells are drawn with their names, so the picture is taken from a
# flattened copy.
top.flatten(True)

# LAYERS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.set_config("text-visible", "true" if args.units else "false")
view.set_config("default-text-size", str(die.width() / 90))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
shown = [
    ("15/0", "#9fd3b5", "#9fd3b5", 0),
    ("17/0", "#a9c4ee", "#a9c4ee", 0),
    ("19/0", "#eeb1aa", "#eeb1aa", 0),
    ("235/0", "#202020", "#808080", 1),
]
if args.units:
    shown = [("235/0", "#202020", "#ffffff", 1)]
    shown += [(f"{300 + index}/0", colour, colour, 0) for index, (_, colour, _) in enumerate(UNITS)]
    shown += legend_layers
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
box = top.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.output, args.width, height)
print(f"Wrote {args.output}, {args.width} x {height} pixels")
