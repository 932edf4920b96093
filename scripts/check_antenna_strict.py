"""Run the kit's antenna deck on the final GDS with a diode counted only where it joins each layer."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

TIMEOUT = 3 * 3600

# STRICT DECK
# The kit's deck clears a whole net once any diode joins it, even one that only a higher metal
# reaches, so a gate whose own lower metal is charged before its driver joins goes unreported.
# The edits below drop that net-wide flag and clear a layer's ratio only where a diode is joined
# on that layer. Each must match the deck exactly once, or the deck has changed and the check stops.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"^ *script_dir = .*$", None),
]

LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
          "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{kit_deck.parent}'"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"STRICT ANTENNA FAIL: '{pattern}' matched the kit's deck {count} times, expected once")
    out.write_text(text)


def marker_ratio(category, values):
    """The cumulative ratio that an Ant.b marker breaks, or None for other rules."""
    if not category.startswith("Ant.b_"):
        return None
    short = LAYERS.get(category.split("_", 1)[1])
    key = "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    return values.get(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="efp_chip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    # KLayout takes a relative report path from the GDS's folder.
    out = Path(args.out).resolve()
    gds = Path(args.gds).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.exists() or not gds.exists():
        sys.exit(f"STRICT ANTENNA FAIL: missing {kit_deck if not kit_deck.exists() else gds}")

    deck = out / "antenna_strict.drc"
    report = out / "antenna_strict.lyrdb"
    strict_deck(kit_deck, deck)
    report.unlink(missing_ok=True)

    # DECK RUN
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"STRICT ANTENNA FAIL: deck did not finish in {TIMEOUT} s")
    (out / "antenna_strict.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        sys.exit(f"STRICT ANTENNA FAIL: klayout exit {result.returncode}, see {out / 'antenna_strict.log'}")

    # MARKERS
    # One gate is flagged again on every layer above the one that breaks the rule, so markers are
    # grouped by their polygon and each gate keeps its worst ratio and first layer.
    root = ElementTree.parse(report).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        found = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", "").strip())
        if found:
            limits[name] = float(found.group(1))
    gates = {}
    unparsed = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:")):
                polygon = text.split(":", 1)[1].strip()
        ratio = marker_ratio(category, values)
        if polygon is None or (category.startswith("Ant.b_") and ratio is None):
            unparsed.append(category)
            continue
        worst = gates.get(polygon)
        if worst is None or (ratio or 0) > (worst[0] or 0):
            gates[polygon] = (ratio, category if worst is None else worst[1], limits.get(category))
    for polygon, (ratio, category, limit) in sorted(gates.items(), key=lambda entry: -(entry[1][0] or 0)):
        corner = re.match(r"\(([-0-9.]+),([-0-9.]+)", polygon)
        where = f"({corner.group(1)}, {corner.group(2)})" if corner else polygon
        print(f"GATE {where} {category} ratio {ratio if ratio is None else round(ratio, 1)} limit {limit}")
    if unparsed:
        print(f"STRICT ANTENNA FAIL: {len(unparsed)} markers not read, such as {unparsed[0]}")
        return 1
    if gates:
        worst = max(ratio or 0 for ratio, _, _ in gates.values())
        print(f"STRICT ANTENNA FAIL: {len(gates)} gate shapes flagged, worst cumulative ratio {worst:.1f}")
        return 1
    print("STRICT ANTENNA PASS: no gate shape flagged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
