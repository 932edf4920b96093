"""Check the kit's rule TM2.bR on a GDS: TopMetal2 space beside a wide line over a long run.

Rule TM2.bR of the SG13G2 layout rules: the space between TopMetal2 lines is at least 5.0 um
where at least one of them is wider than 5.0 um and they run side by side for more than
50.0 um. The kit's KLayout deck runs the rule as a separation between TopMetal2 and its own
wide part, and KLayout's two-layer separation reports no pair between shapes that lie on both
layers, so the deck passes two 10 um lines 2 um apart over any length. This check measures the
space of the merged TopMetal2 itself (space and notch) and keeps the pairs with a run over
50.0 um whose one edge lies on a line wider than 5.0 um for more than 50.0 um.

With --bad it writes a GDS with two TopMetal2 lines 10 um wide, 2 um apart and 200 um long,
runs the same check on it and exits 0 only if that check fails on TM2.bR.
"""
import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE = 5.0  # um
WIDTH = 5.0  # um, a line wider than this is wide
RUN = 50.0  # um, a run longer than this counts


def markers(gds, top_name):
    """Edge pairs that break TM2.bR, in um, and the TopMetal2 polygon count."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"TM2 WIDE SPACE FAIL: no cell {top_name} in {gds}")
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise SystemExit(f"TM2 WIDE SPACE FAIL: no TopMetal2 layer {TOPMETAL2} in {gds}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise SystemExit(f"TM2 WIDE SPACE FAIL: TopMetal2 is empty in {gds}")

    half = round(WIDTH / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    # An edge of a wide line lies inside the line grown by one database unit.
    wide_grown = wide.sized(1)
    run = round(RUN / dbu)
    pairs = metal.space_check(round(SPACE / dbu), False, db.Region.Euclidian, None, run + 1, None)
    found = []
    for pair in pairs.each():
        on_wide = [db.Edges([edge]).inside_part(wide_grown).length() for edge in (pair.first, pair.second)]
        if max(on_wide) > run:
            box = pair.bbox()
            found.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                          max(pair.first.length(), pair.second.length()) * dbu))
    return found, metal.count()


def report(found, count, gds):
    print(f"TopMetal2 of {gds}: {count} merged polygons")
    for x, y, distance, length in sorted(found):
        print(f"TM2.bR at ({x:.2f}, {y:.2f}): space {distance:.3f} um over {length:.2f} um")
    if found:
        print(f"TM2 WIDE SPACE FAIL: {len(found)} markers of TM2.bR")
        return 1
    print("TM2 WIDE SPACE PASS: no TopMetal2 line wider than 5.0 um is closer than 5.0 um "
          "to another over a run of more than 50.0 um")
    return 0


def bad_input(folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("efp_chip")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0, 0, 200, 10))
    top.shapes(layer).insert(db.DBox(0, 12, 200, 22))
    gds = Path(folder) / "tm2_wide_space_bad.gds"
    layout.write(str(gds))
    return gds


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="efp_chip")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    if args.bad:
        with tempfile.TemporaryDirectory() as folder:
            gds = bad_input(folder)
            found, count = markers(gds, "efp_chip")
            if report(found, count, "the bad input") == 0:
                print("TM2 WIDE SPACE BAD INPUT NOT CAUGHT: two 10 um lines 2 um apart passed")
                return 1
        print("TM2 WIDE SPACE bad input failed, as it must")
        return 0
    if not args.gds or not Path(args.gds).exists():
        print(f"TM2 WIDE SPACE FAIL: no GDS {args.gds}")
        return 1
    found, count = markers(args.gds, args.top)
    return report(found, count, args.gds)


if __name__ == "__main__":
    sys.exit(main())
