#!/usr/bin/env python3
"""Slew items under the bond-pad row of the sign-off's pending list.

The pending row takes every slew item of every mode and corner, since the sign-off cannot judge the
kit's bond pads. This check reads the sign-off's own report of each such item and fails on any pin
over the slew limit other than a bond pad on a listed pad's board net, so that a miss on any other
pin still fails. The pads' outside pins and the chip's output ports on the same board nets are held
to the pads' tables by the sign-off itself; they may appear in its slew report, are not counted by
its items, and are left to it. Every mode and corner that the sign-off times must have its item and
its report, and every line of a report must be read.

    python3 scripts/check_slew_items.py build/signoff/efp_chip
    python3 scripts/check_slew_items.py build/signoff/efp_chip --bad core-pin

The bad input adds a core pin 1.08 ns over the limit to the first report that it reads, in memory,
and the check must then fail.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "efp_chip.toml"

ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s*(\((?:VIOLATED|MET)\))?$")
HEADER = re.compile(r"^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$")
ITEM_COUNT = re.compile(r"^(\d+) pins? over")
BAD_ROW = "_25189_/Y                               1.000000    2.080899   -1.080899 (VIOLATED)"


def fail(message):
    print(f"SLEW ITEMS FAIL: {message}")
    sys.exit(1)


def listed_pads():
    """Outside pins under [[timing.macro_pin]], the bond-pad pins and the ports on their nets."""
    text = CONFIG.read_text()
    match = re.search(r"\[\[timing\.macro_pin\]\]\s*name = \[([^\n]*)\]\n", text)
    if not match:
        fail(f"no timing.macro_pin list in {CONFIG}")
    outside = re.findall(r'"([^"]+)"', match.group(1))
    if len(outside) == 0:
        fail(f"the timing.macro_pin list in {CONFIG} is empty")
    bond, ports = set(), set()
    for pin in outside:
        instance = pin.rsplit("/", 1)[0]
        bond.add(f"IO_BOND_{instance}/pad")
        generated = re.fullmatch(r"g_pad_(.+)\.u_pad", instance)
        single = re.fullmatch(r"u_pad_(.+)", instance)
        if not (generated or single):
            fail(f"cannot name the port of pad {instance}")
        ports.add((generated or single).group(1))
    return set(outside), bond, ports


def read_report(path, bad):
    """Pins over the limit in one max_slew.rpt, with their slews."""
    if not path.is_file():
        fail(f"no report {path}")
    lines = path.read_text().splitlines()
    if bad:
        lines.append(BAD_ROW)
    over = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text == "" or HEADER.match(text):
            continue
        row = ROW.match(text)
        if not row:
            fail(f"unread line {number} of {path}: {text}")
        limit, slew, slack = float(row.group(2)), float(row.group(3)), float(row.group(4))
        if slack < 0.0 or slew > limit:
            over[row.group(1)] = slew
    return over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="the sign-off's output folder, with report.json")
    parser.add_argument("--bad", choices=["core-pin"], help="add a core pin over the limit, which must fail")
    arguments = parser.parse_args()

    report_file = arguments.out / "report.json"
    if not report_file.is_file():
        fail(f"no {report_file}")
    checks = json.loads(report_file.read_text()).get("checks", {})
    for name in ("electrical", "slack"):
        if name not in checks or not checks[name].get("items"):
            fail(f"no items of the check '{name}' in {report_file}")

    # Every mode and corner that the sign-off times, from its setup items.
    timed = set()
    for item in checks["slack"]["items"]:
        parts = item["name"].split("/")
        if parts[0] == "setup" and len(parts) == 3:
            timed.add((parts[1], parts[2]))
    if not timed:
        fail(f"no setup items in {report_file}")

    slew_items = {}
    for item in checks["electrical"]["items"]:
        parts = item["name"].split("/")
        if parts[0] == "slew":
            if len(parts) != 3:
                fail(f"unread item name {item['name']}")
            slew_items[(parts[1], parts[2])] = item
    missing = sorted(timed - set(slew_items))
    if missing:
        fail(f"no slew item for {', '.join('/'.join(pair) for pair in missing)}")

    outside, bond, ports = listed_pads()
    failures = 0
    bad = arguments.bad == "core-pin"
    for mode, corner in sorted(slew_items):
        item = slew_items[(mode, corner)]
        over = read_report(arguments.out / "timing" / mode / corner / "max_slew.rpt", bad)
        bad = False
        others = sorted(pin for pin in over if pin not in bond | outside | ports)
        bond_over = sorted(pin for pin in over if pin in bond)
        counted = 0
        if item["status"] != "pass":
            count = ITEM_COUNT.match(item.get("text", ""))
            if not count:
                fail(f"unread text of item slew/{mode}/{corner}: {item.get('text', '')}")
            counted = int(count.group(1))
        verdict = "pass"
        if others or counted != len(bond_over):
            verdict = "FAIL"
            failures += 1
        worst = max((over[pin] for pin in bond_over), default=0.0)
        print(f"{mode:6} {corner:18} item {item['status']:8} counts {counted:3}; report: {len(bond_over):2} bond pads "
              f"(worst {worst:.3f} ns), {len(over) - len(bond_over) - len(others):2} outside pins and ports, "
              f"{len(others)} other pins  {verdict}")
        for pin in others:
            print(f"    other pin over the limit: {pin} {over[pin]:.3f} ns")

    if failures:
        fail(f"{failures} of {len(slew_items)} slew items hold a pin other than a listed bond pad, "
             "or count other than the bond pads over the limit")
    print(f"SLEW ITEMS PASS: {len(slew_items)} slew items, every mode and corner timed; no pin over the limit but the "
          f"{len(bond)} bond pads on the listed pads' board nets")


if __name__ == "__main__":
    main()
