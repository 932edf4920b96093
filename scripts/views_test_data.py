#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan  # noqa: E402

LIBRARY_DIR = check_scan.FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib"
CORNERS = {
    "typ": {
        "volts": 1.20,
        "label": "typical, 1.20 V, 25 C",
        "liberties": [check_scan.STD_LIBERTY, check_scan.SRAM_LIBERTY, check_scan.IO_LIBERTY],
    },
    "hot": {
        "volts": 1.08,
        "label": "slow, 1.08 V, 125 C",
        "liberties": [
            LIBRARY_DIR / "sg13g2_stdcell_slow_1p08V_125C.lib",
            check_scan.PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
            check_scan.PDK / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib",
        ],
    },
}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    print(f"TEST DATA FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# REGION LEAKAGE
# Every core cell and macro counts in the region rectangle that holds its centre, the rule of
# check_scan.py, so the typical figures match its table.
def region_leakage(block, regions, leakage):
    dbu = block.getDbUnitsPerMicron()
    totals = {index: {"cells": 0, "macros": 0, "watts": 0.0, "spare_watts": 0.0, "decap_watts": 0.0}
              for index in regions}
    unknown = set()
    outside = []
    for inst in block.getInsts():
        master = check_scan.master_name(inst)
        kind = inst.getMaster().getType()
        if not (kind.startswith("CORE") or kind.startswith("BLOCK")) or master.startswith("sg13g2_IOPad"):
            continue
        if master not in leakage:
            if not PHYSICAL.match(master):
                unknown.add(master)
            continue
        x, y = check_scan.center(inst, dbu)
        region = next((index for index, (x0, y0, x1, y1) in regions.items() if x0 <= x <= x1 and y0 <= y <= y1), None)
        if region is None:
            outside.append(inst.getName())
            continue
        totals[region]["macros" if kind.startswith("BLOCK") else "cells"] += 1
        totals[region]["watts"] += leakage[master]
        if plain(inst.getName()).startswith("spare_"):
            totals[region]["spare_watts"] += leakage[master]
        if master.startswith("sg13g2_decap"):
            totals[region]["decap_watts"] += leakage[master]
    if unknown:
        fail(f"no Liberty leakage for {sorted(unknown)[:3]}")
    if outside:
        fail(f"{len(outside)} cells lie in no region, such as {outside[0]}")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definition and the delta-IDDQ region table.")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--definition", required=True, help="scan definition written by the stitch")
    parser.add_argument("--report", required=True, help="chain report written by the stitch, with the regions")
    parser.add_argument("--out", required=True, help="folder for scan_chains.json and iddq_regions.csv")
    args = parser.parse_args()

    for path in [Path(args.odb), Path(args.definition), Path(args.report)]:
        if not path.exists():
            fail(f"missing {path}")
    for corner in CORNERS.values():
        for path in corner["liberties"]:
            if not path.exists():
                fail(f"missing {path}")
    try:
        definition = json.loads(Path(args.definition).read_text())
        report = json.loads(Path(args.report).read_text())
    except ValueError as error:
        fail(f"cannot read the stitch's files: {error}")
    try:
        import odb
    except ImportError:
        fail("the odb module is missing: run under 'openroad -python'")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        fail(f"{args.odb} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # CHAINS IN THE FINAL DATABASE
    # The stitch's definition gives the domains and reset drivers. The order is taken from the
    # final database and must agree with it, flop for flop.
    stitched = {chain["index"]: chain for chain in definition.get("chains", [])}
    reported = {chain["index"]: chain for chain in report.get("chains", [])}
    if sorted(stitched) != list(range(check_scan.CHAINS)) or sorted(reported) != list(range(check_scan.CHAINS)):
        fail(f"the stitch's files do not hold chains 0 to {check_scan.CHAINS - 1}")
    chains = []
    boxes = {}
    for index in range(check_scan.CHAINS):
        cells, detail = check_scan.trace_chain(block, index)
        if cells is None:
            fail(detail)
        names = [cell.getName() for cell in cells]
        expected = [cell["name"] for cell in stitched[index]["cells"]]
        if names != expected:
            first = next((position for position, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            fail(f"chain {index} differs from the stitch's definition at cell {first + 1}")
        kinds = {cell["name"]: cell for cell in stitched[index]["cells"]}
        flops = []
        latches = []
        for cell in cells:
            if check_scan.SCAN_FLOP.match(check_scan.master_name(cell)):
                flops.append(plain(cell.getName()))
            else:
                latches.append({"name": plain(cell.getName()), "after_flop": len(flops),
                                "gate_domain": kinds[cell.getName()]["domain"]})
        points = [check_scan.center(cell, dbu) for cell in cells
                  if check_scan.SCAN_FLOP.match(check_scan.master_name(cell))]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        boxes[index] = [round(min(xs), 2), round(min(ys), 2), round(max(xs), 2), round(max(ys), 2)]
        chains.append({
            "index": index,
            "scan_in": stitched[index]["scan_in"],
            "scan_out": stitched[index]["scan_out"],
            "length": len(flops),
            "lockup_latches": latches,
            "reset_driver_flops": [position + 1 for position in stitched[index].get("reset_driver_positions", [])],
            "flops": flops,
        })
        print(f"chain {index}: {chains[-1]['scan_in']} to {chains[-1]['scan_out']}, {len(flops)} flops, "
              + (", ".join(f"lockup latch after flop {latch['after_flop']}" for latch in latches) or "no lockup latch"))

    # Flop 1 is next to the scan input, so the bit applied in the first shift cycle sits in the
    # last flop after a full load.
    output = Path(args.out)
    output.mkdir(parents=True, exist_ok=True)
    (output / "scan_chains.json").write_text(json.dumps({
        "generator": f"scripts/views_test_data.py from {Path(args.odb).name}",
        "design": definition.get("design", "efp_chip"),
        "shift_clock": definition.get("shift_clock", "clk"),
        "shift_frequency_mhz": 25,
        "scan_enable": definition.get("scan_enable", "scan_en"),
        "test_mode": "TAP instruction SCAN_MODE (0110), data register bit 1",
        "order": "flop 1 is next to scan_in; a lockup latch sits between flop after_flop and the next",
        "chains": chains,
    }, indent=1) + "\n")

    # REGION TABLE
    regions = {index: reported[index].get("region_um") for index in range(check_scan.CHAINS)}
    if any(rect is None or len(rect) != 4 for rect in regions.values()):
        fail("the chain report has no region rectangle for every chain")
    figures = {}
    for corner, setting in CORNERS.items():
        leakage = {}
        for path in setting["liberties"]:
            leakage.update(check_scan.leakage_table(path))
        figures[corner] = region_leakage(block, regions, leakage)

    # FLOPS ON NO CHAIN
    # No chain loads the TAP or the boundary-scan register, so a delta-IDDQ load never changes
    # them and they lie outside every region. Their leakage still counts in the rectangle that
    # holds each of them, as for every other cell.
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    off_chain = {"tap": "u_core.u_tap.", "boundary": "u_core.u_boundary.", "spare": "spare_"}
    off_chain_flops = {group: [] for group in off_chain}
    for inst in block.getInsts():
        name = plain(inst.getName())
        group = next((group for group, prefix in off_chain.items() if name.startswith(prefix)), None)
        if group is None or not check_scan.FLOP.match(check_scan.master_name(inst)):
            continue
        if name in on_chain:
            fail(f"{name} is on a chain")
        off_chain_flops[group].append(check_scan.center(inst, dbu))
    for group, points in off_chain_flops.items():
        if not points:
            fail(f"no flops under {off_chain[group]}")

    def holder(point):
        return next((index for index, (x0, y0, x1, y1) in regions.items()
                     if x0 <= point[0] <= x1 and y0 <= point[1] <= y1), None)

    rows = []
    for index in range(check_scan.CHAINS):
        typical = figures["typ"][index]
        hot = figures["hot"][index]
        if typical["cells"] != hot["cells"] or typical["macros"] != hot["macros"]:
            fail(f"region {index} counts different cells at the two corners")
        x0, y0, x1, y1 = regions[index]
        rows.append({
            "chain": index,
            "flops": chains[index]["length"],
            "flop_box_um": " ".join(f"{value:.2f}" for value in boxes[index]),
            "region_um": " ".join(f"{value:.2f}" for value in regions[index]),
            "region_core_percent": f"{100 * (x1 - x0) * (y1 - y0) / core_area:.1f}",
            "cells": typical["cells"],
            "macros": typical["macros"],
            "leakage_typ_na": f"{typical['watts'] / CORNERS['typ']['volts'] * 1e9:.1f}",
            "leakage_125c_na": f"{hot['watts'] / CORNERS['hot']['volts'] * 1e9:.1f}",
            "spare_leakage_typ_na": f"{typical['spare_watts'] / CORNERS['typ']['volts'] * 1e9:.1f}",
            "decap_leakage_typ_na": f"{typical['decap_watts'] / CORNERS['typ']['volts'] * 1e9:.1f}",
            "tap_flops_in_rectangle": sum(1 for point in off_chain_flops["tap"] if holder(point) == index),
            "boundary_flops_in_rectangle": sum(1 for point in off_chain_flops["boundary"] if holder(point) == index),
            "spare_flops_in_rectangle": sum(1 for point in off_chain_flops["spare"] if holder(point) == index),
        })
    for group, points in off_chain_flops.items():
        xs, ys = [x for x, _ in points], [y for _, y in points]
        rows.append({
            "chain": group,
            "flops": len(points),
            "flop_box_um": f"{min(xs):.2f} {min(ys):.2f} {max(xs):.2f} {max(ys):.2f}",
            "region_um": "none",
            "region_core_percent": "",
            "cells": "",
            "macros": "",
            "leakage_typ_na": "",
            "leakage_125c_na": "",
            "spare_leakage_typ_na": "",
            "decap_leakage_typ_na": "",
            "tap_flops_in_rectangle": "",
            "boundary_flops_in_rectangle": "",
            "spare_flops_in_rectangle": "",
        })
    with open(output / "iddq_regions.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    print()
    print(f"Estimated leakage by chain region, {CORNERS['typ']['label']} and {CORNERS['hot']['label']}")
    print(f"{'chain':>5} {'flops':>6} {'cells':>7} {'macros':>6} {'typ nA':>9} {'125 C nA':>10} {'TAP':>4} {'boundary':>8}")
    region_rows = rows[:check_scan.CHAINS]
    for row in region_rows:
        print(f"{row['chain']:>5} {row['flops']:>6} {row['cells']:>7} {row['macros']:>6} "
              f"{row['leakage_typ_na']:>9} {row['leakage_125c_na']:>10} {row['tap_flops_in_rectangle']:>4} "
              f"{row['boundary_flops_in_rectangle']:>8}")
    total_typ = sum(float(row["leakage_typ_na"]) for row in region_rows)
    total_hot = sum(float(row["leakage_125c_na"]) for row in region_rows)
    print(f"{'all':>5} {sum(row['flops'] for row in region_rows):>6} {sum(row['cells'] for row in region_rows):>7} "
          f"{sum(row['macros'] for row in region_rows):>6} {total_typ:>9.1f} {total_hot:>10.1f}")
    for row in rows[check_scan.CHAINS:]:
        print(f"{row['chain']}: {row['flops']} flops on no chain and outside every region, box {row['flop_box_um']} um; "
              "their leakage is counted in the rectangles that hold them (columns TAP and boundary)")
    print("TEST DATA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
