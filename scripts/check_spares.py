import argparse
import json
import os
import re
import sys

GROUP_MIX = {
    "flop_0": "sg13g2_sdfrbp_1",
    "flop_1": "sg13g2_sdfrbp_1",
    "tie_0": "sg13g2_tielo",
    "tie_1": "sg13g2_tielo",
    "tie_2": "sg13g2_tielo",
    "tie_3": "sg13g2_tielo",
    "tie_4": "sg13g2_tielo",
    "inv_0": "sg13g2_inv_2",
    "inv_1": "sg13g2_inv_2",
    "nand2_0": "sg13g2_nand2_2",
    "nand2_1": "sg13g2_nand2_2",
    "nor2_0": "sg13g2_nor2_2",
    "nor2_1": "sg13g2_nor2_2",
    "and2": "sg13g2_and2_2",
    "or2": "sg13g2_or2_2",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_2",
    "buf": "sg13g2_buf_4",
    "a21oi": "sg13g2_a21oi_1",
    "delay": "sg13g2_dlygate4sd3_1",
}
TIE_INPUTS_MAX = 8
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
ID_BITS = 4
ID_PREFIX = "u_core.u_revision.g_bit"
DECAP_MASTERS = ("sg13g2_decap_8", "sg13g2_decap_4")
FILL_MASTERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
CLOCK_PORT = "clk"
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate|s?lgcp)")
BAD_SHIFT_UM = 400.0

failures = []


def item(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def info(name, detail):
    print(f"INFO  {name}: {detail}")


def finish(figures, report_path):
    if report_path:
        try:
            with open(report_path, "w") as handle:
                json.dump(figures, handle, indent=2)
                handle.write("\n")
        except OSError as error:
            item(False, "report", f"cannot write {report_path}: {error}")
    print(f"CHECK SPARES {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# GEOMETRY
def box_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def centre_um(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def distance_to_box(x, y, box):
    dx = max(0.0, box[0] - x, x - box[2])
    dy = max(0.0, box[1] - y, y - box[3])
    return dx + dy


def regions(block, dbu, halo):
    core = box_um(block.getCoreArea(), dbu)
    middle = (core[1] + core[3]) / 2
    macros = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    if not macros:
        raise RuntimeError("the database holds no macro")
    south = [box for box in macros if box[3] < middle]
    north = [box for box in macros if box[3] >= middle]
    if not south or not north:
        raise RuntimeError(f"macro rows not found ({len(south)} south, {len(north)} north of the core's middle)")
    low = max(box[3] for box in south) + halo
    high = min(box[1] for box in north) - halo
    left = min(box[0] for box in macros) - halo
    right = max(box[2] for box in macros) + halo
    return {
        "core": core,
        "channel": (left, low, right, high),
        "band": (core[0], low, core[2], high),
        "strip": (core[0], core[1], core[2], min(box[1] for box in south) - halo),
    }


# NETS
def loads(net, own):
    if net is None:
        return 0
    count = sum(1 for iterm in net.getITerms() if iterm != own)
    return count + sum(1 for _ in net.getBTerms())


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def pad_port(pad):
    iterm = pad.findITerm("pad")
    net = iterm.getNet() if iterm else None
    if net is None:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    return None


def clock_source(net):
    """Walks back from a clock pin's net through the tree's buffers, inverters and gates to a port."""
    inversions = 0
    stages = 0
    for _ in range(64):
        if net is None:
            return None, inversions, stages
        for bterm in net.getBTerms():
            return bterm.getName(), inversions, stages
        iterm = driver(net)
        if iterm is None:
            return None, inversions, stages
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            return pad_port(inst), inversions, stages
        if not CLOCK_PASS.match(master):
            return f"{inst.getName()} ({master})", inversions, stages
        inversions += master.startswith("sg13g2_inv")
        stages += 1
        pin = "CLK" if "lgcp" in master else "A"
        net = inst.findITerm(pin).getNet()
    return None, inversions, stages


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == direction]


# SPARE GROUPS
def find_groups(block):
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return groups


def group_boxes(groups, dbu):
    return {index: union([box_um(inst.getBBox(), dbu) for inst in cells.values()])
            for index, cells in groups.items()}


def design_cells(block, dbu):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE") or master.getType() == "CORE_SPACER":
            continue
        if name.startswith(("sg13g2_fill", "sg13g2_decap")) or inst.getName().startswith("spare_"):
            continue
        if inst.isPlaced():
            x, y = centre_um(inst, dbu)
            cells.append((inst.getName(), x, y))
    return cells


def nearest_groups(cells, boxes):
    nearest = []
    for name, x, y in cells:
        best, best_index = float("inf"), None
        for index, box in boxes.items():
            distance = distance_to_box(x, y, box)
            if distance < best:
                best, best_index = distance, index
        nearest.append((name, best, best_index))
    return nearest


def regs_clock_net(block):
    for inst in block.getInsts():
        if inst.getName().startswith("u_core.u_regs.") and inst.findITerm("CLK") is not None:
            return inst.findITerm("CLK").getNet()
    return None


def check_groups(block, groups, dbu, min_groups, figures):
    indices = sorted(groups)
    absent = sorted(set(range(max(indices) + 1)) - set(indices)) if indices else []
    item(len(groups) >= min_groups and not absent, "group count",
         f"{len(groups)} groups (at least {min_groups})"
         + (f", numbers {', '.join(str(i) for i in absent[:5])} absent" if absent else ""))

    mix_problems = []
    tie_problems = []
    input_problems = []
    output_problems = []
    status_problems = []
    row_problems = []
    tie_loads = []
    for index in indices:
        cells = groups[index]
        missing = sorted(set(GROUP_MIX) - set(cells))
        extra = sorted(set(cells) - set(GROUP_MIX))
        wrong = sorted(name for name, inst in cells.items()
                       if name in GROUP_MIX and inst.getMaster().getName() != GROUP_MIX[name])
        if missing or extra or wrong:
            mix_problems.append(f"group {index}: missing {missing}, extra {extra}, wrong master {wrong}")

        tie_nets = {}
        for name, inst in cells.items():
            if not name.startswith("tie_") or inst.findITerm("L_LO") is None:
                continue
            pin = inst.findITerm("L_LO")
            net = pin.getNet()
            expected = f"spare_{index}_low_{name[4:]}"
            if net is None or net.getName() != expected:
                tie_problems.append(f"{inst.getName()} drives {net.getName() if net else 'no net'}, not {expected}")
                continue
            tie_nets[net.getName()] = net
            count = loads(net, pin)
            tie_loads.append(count)
            if count > TIE_INPUTS_MAX:
                tie_problems.append(f"{expected} holds {count} inputs")
            outside = [iterm.getInst().getName() for iterm in net.getITerms()
                       if iterm != pin and not iterm.getInst().getName().startswith(f"spare_{index}_")]
            if outside or net.getBTerms():
                tie_problems.append(f"{expected} reaches beyond the group ({(outside or ['a port'])[0]})")

        for name, inst in cells.items():
            for pin in signal_pins(inst, "INPUT"):
                if pin.getMTerm().getName() == "CLK":
                    continue
                net = pin.getNet()
                if net is None or net.getName() not in tie_nets:
                    input_problems.append(f"{inst.getName()}/{pin.getMTerm().getName()} on "
                                          f"{net.getName() if net else 'no net'}")
            if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
                status_problems.append(f"{inst.getName()} {inst.getPlacementStatus()}"
                                       f"{'' if inst.isDoNotTouch() else ', not dont_touch'}")
            if name.startswith("tie_"):
                continue
            for pin in signal_pins(inst, "OUTPUT"):
                if loads(pin.getNet(), pin):
                    output_problems.append(f"{inst.getName()}/{pin.getMTerm().getName()} drives "
                                           f"{pin.getNet().getName()}")

        rows = sorted({inst.getBBox().yMin() for inst in cells.values()})
        heights = {inst.getBBox().getDY() for inst in cells.values()}
        if len(rows) != 2 or len(heights) != 1 or rows[1] - rows[0] != heights.pop():
            row_problems.append(f"group {index} on rows " + ", ".join(f"{y / dbu:.2f}" for y in rows))

    figures["group_count"] = len(groups)
    figures["tie_inputs"] = [min(tie_loads), max(tie_loads)] if tie_loads else None

    def summary(problems, good):
        return good if not problems else f"{len(problems)} faults, such as " + "; ".join(problems[:3])

    item(not mix_problems, "group mix", summary(mix_problems, f"every group holds the {len(GROUP_MIX)} cells of the mix"))
    item(not row_problems, "group rows", summary(row_problems, "every group fills two abutting rows"))
    item(not tie_problems and tie_loads, "group ties",
         summary(tie_problems, f"{len(tie_loads)} tie nets, {min(tie_loads)} to {max(tie_loads)} inputs each "
                               f"(at most {TIE_INPUTS_MAX})" if tie_loads else "no tie nets found"))
    item(not input_problems, "inputs held low", summary(input_problems, "every data input on its group's tie nets"))
    item(not output_problems, "outputs open", summary(output_problems, "no spare output drives a load"))
    item(not status_problems, "fixed and dont_touch", summary(status_problems, "every spare FIRM and dont_touch"))

    # A spare flop's SCE and SCD are checked above with the other inputs, so a
    # flop that the stitcher took into a chain fails there as well as here.
    regs_net = regs_clock_net(block)
    clock_problems = []
    scan_problems = []
    clock_nets = set()
    same_as_regs = 0
    for index in indices:
        for name in ("flop_0", "flop_1"):
            inst = groups[index].get(name)
            if inst is None:
                continue
            net = inst.findITerm("CLK").getNet()
            port, inversions, stages = clock_source(net)
            if port != CLOCK_PORT or inversions % 2:
                clock_problems.append(f"{inst.getName()} clocked from {port}"
                                      f"{' inverted' if inversions % 2 else ''}")
            else:
                clock_nets.add(net.getName())
                same_as_regs += net == regs_net
            for pin in ("SCE", "SCD"):
                chain_net = inst.findITerm(pin).getNet()
                if chain_net is None or not chain_net.getName().startswith(f"spare_{index}_low_"):
                    scan_problems.append(f"{inst.getName()}/{pin} on {chain_net.getName() if chain_net else 'no net'}")
    item(not clock_problems and clock_nets, "flops on clk_core",
         summary(clock_problems, f"every spare flop traced to the {CLOCK_PORT} port over {len(clock_nets)} "
                                 f"clock nets ({same_as_regs} on the u_core.u_regs clock net)"))
    item(not scan_problems, "flops off the chains", summary(scan_problems, "every spare SCE and SCD on a tie"))


# COVERAGE
def check_coverage(nearest, reach, figures):
    if not nearest:
        item(False, "coverage", "no placed standard cells or no groups")
        return
    worst_name, worst, worst_group = max(nearest, key=lambda entry: entry[1])
    beyond = sum(1 for _, distance, _ in nearest if distance > reach)
    figures["coverage"] = {"cells": len(nearest), "reach_um": reach, "worst_um": round(worst, 2),
                           "worst_cell": plain(worst_name), "beyond": beyond}
    item(beyond == 0, "coverage",
         f"{len(nearest)} cells, worst {worst:.1f} um ({plain(worst_name)} from group {worst_group}), "
         f"{beyond} beyond {reach:.0f} um")


# ID CELLS
def id_cells(block):
    wanted = {f"{ID_PREFIX}[{bit}].u_{half}": (bit, half) for bit in range(ID_BITS) for half in ("high", "low")}
    found = {}
    for inst in block.getInsts():
        key = wanted.get(plain(inst.getName()))
        if key:
            found[key] = inst
    return found


def id_value(found):
    value = 0
    problems = []
    for bit in range(ID_BITS):
        high, low = found.get((bit, "high")), found.get((bit, "low"))
        if high is None or low is None:
            problems.append(f"bit {bit} has no ID pair")
            continue
        high_pin, low_pin = high.findITerm("L_HI"), low.findITerm("L_LO")
        if high_pin is None or low_pin is None:
            problems.append(f"bit {bit} pair is {high.getMaster().getName()} and {low.getMaster().getName()}")
            continue
        driven = (loads(high_pin.getNet(), high_pin) > 0, loads(low_pin.getNet(), low_pin) > 0)
        if driven[0] == driven[1]:
            problems.append(f"bit {bit} has {'both' if driven[0] else 'neither'} outputs loaded")
            continue
        value |= driven[0] << bit
    return value, problems


def check_id(block, dbu, revision, figures):
    found = id_cells(block)
    problems = []
    for bit in range(ID_BITS):
        high, low = found.get((bit, "high")), found.get((bit, "low"))
        if high is None or low is None:
            continue
        if high.getMaster().getName() != "sg13g2_tiehi" or low.getMaster().getName() != "sg13g2_tielo":
            problems.append(f"bit {bit} masters {high.getMaster().getName()}, {low.getMaster().getName()}")
        a, b = high.getBBox(), low.getBBox()
        if a.yMin() != b.yMin() or (a.xMax() != b.xMin() and b.xMax() != a.xMin()):
            problems.append(f"bit {bit} tie-high and tie-low do not abut")
        for inst in (high, low):
            if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
                problems.append(f"{plain(inst.getName())} {inst.getPlacementStatus()}"
                                f"{'' if inst.isDoNotTouch() else ', not dont_touch'}")
    absent = [f"{ID_PREFIX}[{bit}].u_{half}" for bit in range(ID_BITS) for half in ("high", "low")
              if (bit, half) not in found]
    if absent:
        problems.insert(0, f"absent {', '.join(absent[:2])}" + (" and more" if len(absent) > 2 else ""))
    rows = {inst.getBBox().yMin() for inst in found.values()}
    if len(rows) > 1:
        problems.append("pairs on rows " + ", ".join(f"{y / dbu:.2f}" for y in sorted(rows)))
    placed = ""
    if found:
        x, y = centre_um(found[min(found)], dbu)
        placed = f" at {x:.1f}, {y:.1f} um"
    item(not problems, "ID cells",
         f"{len(found)} of {2 * ID_BITS} cells" + (f": {'; '.join(problems[:3])}" if problems else
                                                  f" in one row, bit 0{placed}, abutting pairs, FIRM and dont_touch"))

    value, value_problems = id_value(found)
    figures["revision"] = None if value_problems else value
    item(not value_problems and value == revision, "revision value",
         "; ".join(value_problems) if value_problems else f"layout reads {value}, expected {revision}")


# DECAP
def check_decap(block, dbu, areas, args, figures):
    if args.window_min is None or args.fill_share_max is None:
        item(False, "decap options", "--window-min and --fill-share-max are required with the decap check")
        return
    counts = {master: 0 for master in DECAP_MASTERS}
    caps = {"sg13g2_decap_8": args.cap_8, "sg13g2_decap_4": args.cap_4}
    decaps = []
    unlocked = []
    fill_area = 0.0
    decap_area = 0.0
    band, strip, channel = areas["band"], areas["strip"], areas["channel"]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        is_decap = master in DECAP_MASTERS
        if not is_decap and master not in FILL_MASTERS:
            continue
        box = box_um(inst.getBBox(), dbu)
        if is_decap:
            counts[master] += 1
            decaps.append((centre_um(inst, dbu), caps[master]))
            if inst.getPlacementStatus() != "LOCKED":
                unlocked.append(inst.getName())
        in_band = box[1] >= band[1] - 1e-3 and box[3] <= band[3] + 1e-3
        in_strip = box[3] <= strip[3] + 1e-3
        if in_band or in_strip:
            area = (box[2] - box[0]) * (box[3] - box[1])
            if is_decap:
                decap_area += area
            else:
                fill_area += area
    total = sum(counts[master] * caps[master] for master in DECAP_MASTERS) / 1000
    figures["decap"] = {"counts": counts, "total_pF": round(total, 1),
                        "cap_fF": {master: caps[master] for master in DECAP_MASTERS}}
    item(sum(counts.values()) > 0, "decap count",
         ", ".join(f"{counts[m]} {m}" for m in DECAP_MASTERS) + f", {total:.1f} pF at {args.cap_8} and {args.cap_4} fF")
    item(decaps and not unlocked, "decap locked",
         f"{len(unlocked)} not LOCKED, such as {unlocked[0]}" if unlocked else
         "every decap cell LOCKED" if decaps else "no decap cells")

    # Channel windows are tiled from its lower-left corner. The remainder at the
    # east and north edges, shorter than a window, is merged into the last full
    # window of its column or row, so that every site of the channel counts.
    side = args.window
    columns = max(1, int((channel[2] - channel[0]) // side))
    rows = max(1, int((channel[3] - channel[1]) // side))
    windows = [[0.0] * columns for _ in range(rows)]
    for (x, y), cap in decaps:
        if channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]:
            column = min(int((x - channel[0]) // side), columns - 1)
            row = min(int((y - channel[1]) // side), rows - 1)
            windows[row][column] += cap / 1000
    flat = [value for line in windows for value in line]
    lowest = min(flat)
    at = next((row, column) for row in range(rows) for column in range(columns) if windows[row][column] == lowest)
    mean = sum(flat) / len(flat)
    figures["decap"]["windows"] = {"size_um": side, "columns": columns, "rows": rows, "edges": "merged",
                                   "channel_um": [round(v, 2) for v in channel],
                                   "min_pF": round(lowest, 3), "mean_pF": round(mean, 3)}
    item(lowest >= args.window_min, "decap windows",
         f"{columns} x {rows} windows of {side:.0f} um over the channel {channel[2] - channel[0]:.1f} x "
         f"{channel[3] - channel[1]:.1f} um (edge remainders merged), min {lowest:.2f} pF at column {at[1]} "
         f"row {at[0]}, mean {mean:.2f} pF, limit {args.window_min} pF")

    share = 100 * fill_area / (fill_area + decap_area) if fill_area + decap_area else float("inf")
    figures["decap"]["fill_share_pct"] = round(share, 2)
    item(share <= args.fill_share_max, "plain fill share",
         f"{share:.2f}% of the band and strip spacer area is plain fill ({fill_area:,.0f} of "
         f"{fill_area + decap_area:,.0f} um2), limit {args.fill_share_max}%")


# BAD INPUTS
def release(inst):
    inst.setDoNotTouch(False)
    inst.setPlacementStatus("PLACED")


def apply_bad(block, dbu, bad, groups, nearest, core):
    if bad == "id":
        found = id_cells(block)
        high, low = found.get((0, "high")), found.get((0, "low"))
        if high is None or low is None:
            raise RuntimeError("no ID pair for bit 0")
        high_pin, low_pin = high.findITerm("L_HI"), low.findITerm("L_LO")
        used, other = (high_pin, low_pin) if loads(high_pin.getNet(), high_pin) else (low_pin, high_pin)
        net = used.getNet()
        for inst in (high, low):
            inst.setDoNotTouch(False)
        used.disconnect()
        if other.getNet() is not None:
            other.disconnect()
        other.connect(net)
        for inst in (high, low):
            inst.setDoNotTouch(True)
        info("bad input", f"ID bit 0 net {plain(net.getName())} moved from {used.getMTerm().getName()} "
                          f"to {other.getMTerm().getName()}")
        return

    share = {}
    for _, _, index in nearest:
        share[index] = share.get(index, 0) + 1
    if not share:
        raise RuntimeError("no group covers a cell")
    index = max(share, key=share.get)
    cells = groups[index]
    if bad == "missing":
        import odb
        for inst in list(cells.values()):
            release(inst)
            odb.dbInst.destroy(inst)
        info("bad input", f"group {index} ({share[index]} cells nearest to it) deleted")
        return

    box = union([box_um(inst.getBBox(), dbu) for inst in cells.values()])
    shift = BAD_SHIFT_UM if box[2] + BAD_SHIFT_UM <= core[2] else -BAD_SHIFT_UM
    for inst in cells.values():
        x, y = inst.getLocation()
        release(inst)
        inst.setLocation(x + round(shift * dbu), y)
        inst.setPlacementStatus("FIRM")
        inst.setDoNotTouch(True)
    info("bad input", f"group {index} ({share[index]} cells nearest to it) moved by {shift:+.0f} um in x")


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups, ID cells and decap of efp_chip.")
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--min-groups", type=int, default=50)
    parser.add_argument("--reach", type=float, default=150.0, help="um, Manhattan from a cell's centre to a group")
    parser.add_argument("--halo", type=float, default=10.0, help="um around every macro")
    parser.add_argument("--revision", type=int, default=3)
    parser.add_argument("--final", action="store_true", help="also check the decap of a final database")
    parser.add_argument("--cap-8", type=float, default=33.77, help="fF of a sg13g2_decap_8")
    parser.add_argument("--cap-4", type=float, default=17.07, help="fF of a sg13g2_decap_4")
    parser.add_argument("--window", type=float, default=100.0, help="um side of a channel window")
    parser.add_argument("--window-min", type=float, help="pF of decap in every channel window")
    parser.add_argument("--fill-share-max", type=float, help="percent of plain fill in the band and strip rows")
    parser.add_argument("--only", action="append", choices=("groups", "coverage", "id", "decap"))
    parser.add_argument("--bad", choices=("moved", "missing", "id"),
                        help="bad input applied before the checks, which must then fail")
    parser.add_argument("--report", help="JSON file of the figures")
    args = parser.parse_args()

    checks = set(args.only) if args.only else {"groups", "coverage", "id"} | ({"decap"} if args.final else set())
    figures = {"odb": args.odb, "bad": args.bad}
    if not os.path.isfile(args.odb):
        item(False, "input", f"{args.odb} is missing")
        return finish(figures, args.report)
    try:
        import odb
    except ImportError:
        item(False, "input", "the odb module is missing: run under 'openroad -python'")
        return finish(figures, args.report)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, args.odb)
    except Exception as error:
        item(False, "input", f"cannot read {args.odb}: {error}")
        return finish(figures, args.report)
    if database.getChip() is None or database.getChip().getBlock() is None:
        item(False, "input", f"{args.odb} holds no design")
        return finish(figures, args.report)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    try:
        areas = regions(block, dbu, args.halo)
    except RuntimeError as error:
        item(False, "regions", str(error))
        return finish(figures, args.report)

    groups = find_groups(block)
    cells = design_cells(block, dbu) if "coverage" in checks or args.bad else []
    nearest = nearest_groups(cells, group_boxes(groups, dbu)) if groups else []
    if args.bad:
        try:
            apply_bad(block, dbu, args.bad, groups, nearest, areas["core"])
        except Exception as error:
            item(False, "bad input", f"--bad {args.bad} cannot be applied: {error}")
            return finish(figures, args.report)
        groups = find_groups(block)
        nearest = nearest_groups(cells, group_boxes(groups, dbu)) if groups else []

    boxes = group_boxes(groups, dbu)
    figures["groups"] = [{"group": index, "centre_um": [round((box[0] + box[2]) / 2, 2), round((box[1] + box[3]) / 2, 2)],
                          "bbox_um": [round(value, 2) for value in box], "cells": len(groups[index])}
                         for index, box in sorted(boxes.items())]

    runs = [("groups", lambda: check_groups(block, groups, dbu, args.min_groups, figures)),
            ("coverage", lambda: check_coverage(nearest, args.reach, figures)),
            ("id", lambda: check_id(block, dbu, args.revision, figures)),
            ("decap", lambda: check_decap(block, dbu, areas, args, figures))]
    for name, run in runs:
        if name not in checks:
            continue
        try:
            run()
        except Exception as error:
            item(False, name, f"the check cannot run: {type(error).__name__}: {error}")
    return finish(figures, args.report)


if __name__ == "__main__":
    sys.exit(main())
