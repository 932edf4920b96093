import argparse
import csv
import os
import re
import sys

# TARGETS
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 53.0
DIE_UM = (5538.72, 1931.58)
DIE_AREA_MAX_UM2 = 10700000.0
OUTLINE_TOLERANCE_UM = 0.005
UTILIZATION_TOLERANCE_PCT = 1.0
MACRO_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
MACRO_GAP_UM = (50.0, 80.0)
MIN_ROUTING_LAYER = "Metal1"
MAX_ROUTING_LAYER = "TopMetal2"
BOUNDARY_PREFIX = "u_core.u_boundary."
BOUNDARY_CELLS = 48
PADS_DOC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "pads.rst")
BOUNDARY_SECTION = "Boundary-scan cells"

results = []


def report(item, passed, detail):
    results.append(passed)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict:<12} {item:<24} {detail}")


def not_checked(item, detail):
    print(f"{'NOT CHECKED':<12} {item:<24} {detail}")


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load_block(odb, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, db.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def bank_index(name):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_outline(block, scale, settings):
    core = box_of(block.getCoreArea(), scale)
    width = core[2] - core[0]
    height = core[3] - core[1]
    die = box_of(block.getDieArea(), scale)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    report("die outline", abs(die_width - DIE_UM[0]) <= OUTLINE_TOLERANCE_UM
           and abs(die_height - DIE_UM[1]) <= OUTLINE_TOLERANCE_UM
           and die_width * die_height <= DIE_AREA_MAX_UM2,
           f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2, the outline at RTL "
           f"freeze is {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um within {DIE_AREA_MAX_UM2:,.0f} um2")
    wanted = (float(settings.get("EFP_CORE_WIDTH", "nan")), float(settings.get("EFP_CORE_HEIGHT", "nan")))
    report("core outline", abs(width - wanted[0]) <= OUTLINE_TOLERANCE_UM
           and abs(height - wanted[1]) <= OUTLINE_TOLERANCE_UM,
           f"{width:.2f} x {height:.2f} um against the settings' {wanted[0]:.2f} x {wanted[1]:.2f} um")
    aspect = width / height
    report("core aspect", abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {ASPECT_RATIO:.0f}:1 within 2%")
    report("long side south", width > height, "the core's south edge is its long side")
    return core


def check_utilization(block, scale, core):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        kind = master.getType()
        if kind.startswith("CORE"):
            cell_area += area
        elif kind.startswith("BLOCK"):
            macro_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cell_area + macro_area) / core_area


def check_macros(block, scale, core, settings):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == MACRO_MASTER:
            macros[bank_index(inst.getName())] = inst
    count = len(macros)
    good_indices = count > 0 and count % 2 == 0 and sorted(macros) == list(range(count))
    report("macro count", good_indices, f"{count} macros g_bank[0..{count - 1}]")
    if not good_indices:
        return []

    columns = count // 2
    north = [macros[2 * column] for column in range(columns)]
    south = [macros[2 * column + 1] for column in range(columns)]
    north_boxes = [box_of(inst.getBBox(), scale) for inst in north]
    south_boxes = [box_of(inst.getBBox(), scale) for inst in south]

    rows_level = (len({round(box[1], 3) for box in north_boxes}) == 1
                  and len({round(box[1], 3) for box in south_boxes}) == 1)
    north_above = min(box[1] for box in north_boxes) > max(box[3] for box in south_boxes)
    report("macro rows", rows_level and north_above,
           "even macros level in the north row, odd macros level in the south row below it")

    orientations = [inst.getOrient() for inst in north] + [inst.getOrient() for inst in south]
    report("macro orientation", all(o == "R0" for o in orientations[:columns])
           and all(o == "MX" for o in orientations[columns:]),
           "north row " + " ".join(orientations[:columns]) + ", south row "
           + " ".join(orientations[columns:]))

    facing = True
    for inst, box, edge in [(i, b, "south") for i, b in zip(north, north_boxes)] + \
                           [(i, b, "north") for i, b in zip(south, south_boxes)]:
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            pin = box_of(iterm.getBBox(), scale)
            at_edge = abs(pin[1] - box[1]) < 0.5 if edge == "south" else abs(pin[3] - box[3]) < 0.5
            if not at_edge:
                facing = False
                print(f"             pin {inst.getName()}/{iterm.getMTerm().getName()} is not on the {edge} edge")
                break
    channel = min(box[1] for box in north_boxes) - max(box[3] for box in south_boxes)
    report("pins face channel", facing, f"all signal pins on the channel side, channel {channel:.2f} um")

    west_to_east = all(north_boxes[c][0] < north_boxes[c + 1][0] for c in range(columns - 1))
    aligned = all(abs(n[0] - s[0]) < 0.01 for n, s in zip(north_boxes, south_boxes))
    gaps = [north_boxes[c + 1][0] - north_boxes[c][2] for c in range(columns - 1)]
    gaps_ok = all(MACRO_GAP_UM[0] <= gap <= MACRO_GAP_UM[1] for gap in gaps)
    report("macro columns", west_to_east and aligned and gaps_ok,
           "columns west to east, gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")

    inside = all(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
                 for box in north_boxes + south_boxes)
    report("macros in core", inside, "every macro lies inside the core")

    halo_target = float(settings.get("EFP_MACRO_HALO", "0"))
    halos = []
    for inst in north + south:
        halo = inst.getHalo()
        if halo is None:
            halos.append(0.0)
        else:
            halos.append(min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / scale)
    report("macro halos", halo_target > 0 and all(h >= halo_target for h in halos),
           f"smallest halo {min(halos):.2f} um, setting {halo_target:.2f} um")
    return [(inst, box_of(inst.getBBox(), scale), h) for inst, h in zip(north + south, halos)]


def check_keepouts(block, scale, macros):
    kept_out = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box, halo in macros]
    intruders = 0
    for inst in block.getInsts():
        if not inst.getMaster().getType().startswith("CORE") or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), scale)
        if any(overlaps(box, zone) for zone in kept_out):
            intruders += 1
    report("halos kept free", intruders == 0, f"{intruders} standard cells inside a macro halo")

    soft = [b for b in block.getBlockages() if b.isSoft()]
    report("strip blockage", len(soft) >= 1, f"{len(soft)} soft blockage over the south routing strip")

    north = sorted(box for inst, box, _ in macros if inst.getOrient() == "R0")
    gaps = [(north[c][2], north[c + 1][0]) for c in range(len(north) - 1)]
    gap_rows = 0
    for row in block.getRows():
        box = box_of(row.getBBox(), scale)
        if any(box[0] >= left - 0.01 and box[2] <= right + 0.01 for left, right in gaps):
            gap_rows += 1
    report("gaps free of rows", gap_rows == 0, f"{gap_rows} rows between macro columns")


def pad_instance(block, signal):
    bterm = block.findBTerm(signal)
    if bterm is not None and bterm.getNet() is not None:
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getType().startswith("PAD"):
                return iterm.getInst()
        return None
    return block.findInst("u_pad_" + signal.lower())


def check_pads(block, scale, padmap):
    die = box_of(block.getDieArea(), scale)
    expected = {"south": [], "north": [], "east": [], "west": []}
    with open(padmap) as handle:
        for row in csv.DictReader(handle):
            expected[row["edge"]].append((int(row["position"]), row["signal"], row["cell"]))

    for edge, rows in expected.items():
        rows.sort()
        placed = []
        problems = []
        for _, signal, cell in rows:
            inst = pad_instance(block, signal)
            if inst is None:
                problems.append(f"{signal} has no pad")
                continue
            if inst.getMaster().getName() != cell:
                problems.append(f"{signal} is a {inst.getMaster().getName()}")
            box = box_of(inst.getBBox(), scale)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"south": centre[1] - die[1], "north": die[3] - centre[1],
                         "west": centre[0] - die[0], "east": die[2] - centre[0]}
            if min(distances, key=distances.get) != edge:
                problems.append(f"{signal} is not on the {edge} edge")
            placed.append((centre[0] if edge in ("south", "north") else centre[1], signal))
        order = [signal for _, signal in sorted(placed)]
        wanted = [signal for _, signal, _ in rows]
        if order != wanted and not problems:
            first = next(i for i, (a, b) in enumerate(zip(order, wanted)) if a != b)
            problems.append(f"order differs at position {first}: {order[first]} in place of {wanted[first]}")
        direction = "west to east" if edge in ("south", "north") else "south to north"
        report(f"pads {edge}", not problems,
               "; ".join(problems) if problems else f"{len(rows)} pads in map order, {direction}")


# BOUNDARY-SCAN CELLS
# Each cell is found from its pad as the flow finds it: the tap buffer on an
# input pad's core-side net, or the multiplexer that drives an output pad or
# its enable. Its distance is that of its farthest instance from the pad pin,
# along x plus y, and must not exceed the distance given in the pad map's
# table of boundary-scan cells.
def read_boundary_table(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == BOUNDARY_SECTION), None)
    if start is None:
        raise RuntimeError(f"{path} has no section {BOUNDARY_SECTION}")
    table_start = next((i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::")), None)
    if table_start is None:
        raise RuntimeError(f"{path} has no table under {BOUNDARY_SECTION}")
    rows = []
    for line in lines[table_start + 1:]:
        if re.match(r"^\S", line):
            break
        item = re.match(r"^\s+(\*)?\s+- ?(.*)$", line)
        if item:
            if item.group(1):
                rows.append([])
            rows[-1].append(item.group(2).strip().strip("`"))
    header = rows[0]
    table = {}
    for row in rows[1:]:
        entry = dict(zip(header, row))
        table[(entry["Pin"], entry["Pad pin"])] = float(entry["Distance (um)"])
    return table


def boundary_cells(block, padmap):
    cells = []
    with open(padmap) as handle:
        for row in csv.DictReader(handle):
            cell = row["cell"]
            if not re.match(r"sg13g2_IOPad(In|Out|TriOut)", cell) or row["signal"].startswith("jtag_"):
                continue
            pad = pad_instance(block, row["signal"])
            if pad is None:
                cells.append((row["signal"], "", None, None, "no pad"))
                continue
            pins = ["p2c"] if cell == "sg13g2_IOPadIn" else ["c2p", "c2p_en"] if "TriOut" in cell else ["c2p"]
            for pin_name in pins:
                iterm = pad.findITerm(pin_name)
                net = iterm.getNet()
                anchor = None
                if net is not None and pin_name == "p2c":
                    # After the clock tree, the clk tap hangs on the output of the first repair
                    # buffer on the pad's wire, still ahead of the tree's root buffers.
                    feeds = [net]
                    for load in net.getITerms():
                        inst = load.getInst()
                        if load.isInputSignal() and inst.getName().startswith("wire") and inst.findITerm("X"):
                            feeds.append(inst.findITerm("X").getNet())
                    for feed in feeds:
                        for load in feed.getITerms():
                            if load.isInputSignal() and load.getInst().getName().startswith(BOUNDARY_PREFIX):
                                anchor = load.getInst()
                elif net is not None:
                    driver = net.getFirstOutput()
                    if driver is not None and driver.getInst().getName().startswith(BOUNDARY_PREFIX):
                        anchor = driver.getInst()
                problem = None
                if anchor is None:
                    problem = f"{pad.getName()}/{pin_name} has no boundary-scan cell as its nearest cell"
                cells.append((row["signal"], pin_name, iterm, anchor, problem))
    return cells


def check_boundary(block, scale, padmap, doc, move):
    try:
        table = read_boundary_table(doc)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        report("boundary cells", False, f"the distance table cannot be read: {error}")
        return
    cells = boundary_cells(block, padmap)
    prefixes = {}
    for signal, pin_name, iterm, anchor, problem in cells:
        if anchor is not None:
            prefixes[anchor.getName().rsplit(".", 1)[0]] = []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(BOUNDARY_PREFIX):
            prefix = name.rsplit(".", 1)[0]
            if prefix in prefixes:
                prefixes[prefix].append(inst)

    # Bad input: one cell's instances moved by DX and DY um before they are measured
    if move:
        prefix = next((p for p in prefixes if p.replace("\\", "") == move[0]), None)
        if prefix is None:
            report("boundary cells", False, f"--move-boundary-cell: no cell {move[0]}")
            return
        for inst in prefixes[prefix]:
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + round(float(move[1]) * scale), y + round(float(move[2]) * scale))
        print(f"{'INFO':<12} {'bad input':<24} {move[0]} moved by {move[1]}, {move[2]} um")

    problems = []
    worst = float("-inf")
    for signal, pin_name, iterm, anchor, problem in cells:
        if problem:
            problems.append(problem)
            continue
        insts = list(prefixes[anchor.getName().rsplit(".", 1)[0]])
        if anchor.getMaster().getName().startswith("sg13g2_mux2"):
            for load in anchor.findITerm("A0").getNet().getITerms():
                other = load.getInst()
                if other != anchor and other.getName().startswith(BOUNDARY_PREFIX) \
                        and other.getName().rsplit(".", 1)[0] not in prefixes:
                    insts.append(other)
        found, pin_x, pin_y = iterm.getAvgXY()
        distance = 0.0
        for inst in insts:
            box = inst.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            distance = max(distance, (abs(centre_x - pin_x) + abs(centre_y - pin_y)) / scale)
        limit = table.get((signal, pin_name))
        if limit is None:
            problems.append(f"{signal} ({pin_name}) is not in the table")
        elif distance > limit:
            problems.append(f"{signal} ({pin_name}) at {distance:.1f} um, table {limit:.0f} um")
        if limit is not None:
            worst = max(worst, distance - limit)
    if len(cells) != BOUNDARY_CELLS:
        problems.append(f"{len(cells)} cells found on the pads, expected {BOUNDARY_CELLS}")
    report("boundary cells", not problems,
           "; ".join(problems) if problems else
           f"{len(cells)} cells within their table distance of the pad pin, tightest "
           f"{-worst:.1f} um inside")


def check_layers(block, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report("routing layers (flow)", low == MIN_ROUTING_LAYER and high == MAX_ROUTING_LAYER,
           f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}")
    tech = block.getDataBase().getTech()
    levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers()
              if layer.getRoutingLevel() > 0}
    low_db = levels.get(block.getMinRoutingLayer())
    high_db = levels.get(block.getMaxRoutingLayer())
    report("routing layers (db)", low_db == MIN_ROUTING_LAYER and high_db == MAX_ROUTING_LAYER,
           f"database routes signals on {low_db} to {high_db}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="database at the end of the floorplan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--padmap", required=True)
    parser.add_argument("--pads-doc", default=PADS_DOC, help="pad map with the boundary-scan cell table")
    parser.add_argument("--move-boundary-cell", nargs=3, metavar=("CELL", "DX", "DY"),
                        help="bad input: move the cell with this instance prefix by DX and DY um before "
                             "the check, which must then fail")
    args = parser.parse_args()

    for path in (args.odb, args.floorplan_odb, args.config, args.padmap, args.pads_doc):
        if not os.path.isfile(path):
            print(f"FAIL         input                    {path} is missing")
            return 1

    import odb

    settings = read_config(args.config)
    try:
        _, floorplan = load_block(odb, args.floorplan_odb)
        _, block = load_block(odb, args.odb)
    except Exception as error:
        print(f"FAIL         input                    {error}")
        return 1
    scale = block.getDbUnitsPerMicron()

    core = check_outline(block, scale, settings)
    floorplan_core = box_of(floorplan.getCoreArea(), scale)
    utilization = check_utilization(floorplan, scale, floorplan_core)
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{utilization:.2f}% at the floorplan (cells and macros over the core), target "
           f"{UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point")
    print(f"{'INFO':<12} {'placed utilization':<24} {check_utilization(block, scale, core):.2f}% "
          "after placement and repair")
    macros = check_macros(block, scale, core, settings)
    if macros:
        check_keepouts(block, scale, macros)
    check_pads(block, scale, args.padmap)
    check_boundary(block, scale, args.padmap, args.pads_doc, args.move_boundary_cell)
    check_layers(block, settings)
    not_checked("scan chains", "held to the scan targets by check_scan.py on the same database")

    failures = results.count(False)
    print(f"{len(results) - failures} passed, {failures} failed, 1 not checked")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
