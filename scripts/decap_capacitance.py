#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
LOW_BOUND = 1e-15
HIGH_BOUND = 500e-15
FLATNESS = 0.02
OSDI_MODELS = ["psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi"]

# name, model section, supply (V), temperature (C), Liberty file
CORNERS = [
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("typical", "mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("fast", "mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
]


class DecapError(Exception):
    pass


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        raise DecapError(f"{name} is not set")
    return Path(value)


def existing(path):
    if not path.is_file():
        raise DecapError(f"missing file {path}")
    return path


# KIT VIEWS
def check_subcircuit(netlist, cell):
    pattern = rf"^\.subckt\s+{re.escape(cell)}\s+VDD\s+VSS\s*$"
    if not re.search(pattern, netlist.read_text(), re.M | re.I):
        raise DecapError(f"no subcircuit {cell} with pins VDD VSS in {netlist}")


def cell_area(lef, cell):
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", lef.read_text(), re.M | re.S)
    if not match:
        raise DecapError(f"no MACRO {cell} in {lef}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        raise DecapError(f"no SIZE for {cell} in {lef}")
    return float(size.group(1)) * float(size.group(2))


def liberty_leakage(liberty, cell):
    text = liberty.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
    if scale is None:
        raise DecapError(f"no leakage_power_unit in {liberty}")
    match = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{(.*?)\n\s*}}", text, re.S)
    if not match:
        raise DecapError(f"no cell {cell} in {liberty}")
    value = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", match.group(1))
    if not value:
        raise DecapError(f"no cell_leakage_power for {cell} in {liberty}")
    return float(value.group(1)) * scale


def ngspice_version():
    try:
        result = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DecapError(f"ngspice -v failed: {error}")
    match = re.search(r"ngspice-(\S+)", result.stdout)
    if result.returncode != 0 or not match:
        raise DecapError("ngspice -v gave no version")
    return match.group(1)


# SIMULATION
# The OSDI models are loaded inside the deck, as the kit's own .spiceinit does, because a batch run
# from a work folder would not read that file.
def write_deck(path, osdi, models, section, netlist, cell, supply, temperature):
    loads = "\n".join(f"pre_osdi {osdi / name}" for name in OSDI_MODELS)
    path.write_text(f"""* {cell} supply capacitance and leakage, {section}
.control
{loads}
.endc

.lib {models} {section}
.include {netlist}
.temp {temperature}

xdecap vdd 0 {cell}
vsupply vdd 0 dc {supply} ac 1

.control
op
let leakage = -i(vsupply)
echo "LEAKAGE $&leakage"
ac dec 10 1meg 100meg
let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)
let cmin = vecmin(capacitance)
let cmax = vecmax(capacitance)
let cmean = mean(capacitance)
echo "CMIN $&cmin"
echo "CMAX $&cmax"
echo "CMEAN $&cmean"
quit 0
.endc
.end
""")


def simulate(deck):
    log = deck.with_suffix(".log")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True, text=True,
                                timeout=300, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DecapError(f"ngspice on {deck} failed: {error}")
    log.write_text(result.stdout + result.stderr)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.search(r"\berror\b|unknown model|ignored", line, re.I)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise DecapError(f"ngspice on {deck}: {detail.strip()} (log {log})")

    values = {}
    for key in ["LEAKAGE", "CMIN", "CMAX", "CMEAN"]:
        match = re.search(rf"^{key} (\S+)\s*$", result.stdout, re.M)
        if not match:
            raise DecapError(f"no {key} in ngspice output of {deck} (log {log})")
        try:
            values[key] = float(match.group(1))
        except ValueError:
            raise DecapError(f"unparsed {key} value {match.group(1)!r} in {log}")
        if not math.isfinite(values[key]):
            raise DecapError(f"{key} is not finite in {log}")
    return values


def measure(cell, corner, paths, work):
    name, section, supply, temperature, liberty_name = corner
    deck = work / f"{cell}_{name}.cir"
    write_deck(deck, paths["osdi"], paths["models"], section, paths["netlist"], cell, supply, temperature)
    values = simulate(deck)

    capacitance = values["CMEAN"]
    if not LOW_BOUND <= capacitance <= HIGH_BOUND:
        raise DecapError(f"{cell} {name}: {capacitance * 1e15:.2f} fF is outside 1 fF to 500 fF")
    spread = (values["CMAX"] - values["CMIN"]) / capacitance
    if spread > FLATNESS:
        raise DecapError(f"{cell} {name}: capacitance varies by {spread:.1%} over 1 MHz to 100 MHz")
    if values["LEAKAGE"] <= 0:
        raise DecapError(f"{cell} {name}: leakage {values['LEAKAGE']:.3e} A is not positive")

    liberty_power = liberty_leakage(existing(paths["liberty"] / liberty_name), cell)
    return {
        "cell": cell,
        "corner": name,
        "section": section,
        "supply": supply,
        "temperature": temperature,
        "capacitance": capacitance,
        "leakage": values["LEAKAGE"],
        "liberty_leakage": liberty_power / supply,
        "liberty_power": liberty_power,
    }


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_report(out, results, areas, version):
    header = ["Cell", "Corner", "Section", "VDD (V)", "T (C)", "C (fF)", "C/area (fF/um2)",
              "Leakage, ngspice (nA)", "Leakage, Liberty (nA)"]
    rows = []
    for item in results:
        rows.append([
            item["cell"], item["corner"], item["section"], f"{item['supply']:.2f}", str(item["temperature"]),
            f"{item['capacitance'] * 1e15:.2f}", f"{item['capacitance'] * 1e15 / areas[item['cell']]:.3f}",
            f"{item['leakage'] * 1e9:.3f}", f"{item['liberty_leakage'] * 1e9:.3f}",
        ])
    area_rows = [[cell, f"{areas[cell]:.4f}"] for cell in areas]

    lines = [
        ".. Generated by scripts/decap_capacitance.py. Do not edit by hand.",
        "",
        "The capacitance between VDD and VSS of each decap cell comes from an ngspice "
        f"{version} AC analysis (1 MHz to 100 MHz, C = Im(I) / (2 pi f V)) of the cell's netlist in the PDK's "
        "sg13g2_stdcell.spice, with the PSP 103 models of the PDK's libs.tech/ngspice/models/cornerMOSlv.lib "
        "in the section given for each corner. "
        "The leakage is the supply current of the DC operating point at the same corner, beside the "
        "cell_leakage_power of the PDK's Liberty for that corner divided by its voltage. "
        "Each transistor has its drain tied to its source and body, so this current is gate tunnelling. "
        "It follows the oxide thickness of the section and the supply more than the temperature, "
        "and it is largest at the fast corner. "
        "The capacitance is the mean over the band and varies by less than 2 % across it. "
        "It contains the gate oxide and overlap of both transistors, and no well junction or wiring.",
        "",
    ]
    lines += rst_table(header, rows)
    lines += ["", "The cell areas come from the LEF of the platform.", ""]
    lines += rst_table(["Cell", "Area (um2)"], area_rows)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "decap_capacitance.rst")
    parser.add_argument("--cell", action="append", help="cell to measure (repeatable)")
    parser.add_argument("--work", type=Path, help="folder for decks and logs")
    args = parser.parse_args()

    try:
        pdk = environment_path("PDK_ROOT") / "ihp-sg13g2"
        platform = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2"
        paths = {
            "netlist": existing(pdk / "libs.ref" / "sg13g2_stdcell" / "spice" / "sg13g2_stdcell.spice"),
            "models": existing(pdk / "libs.tech" / "ngspice" / "models" / "cornerMOSlv.lib"),
            "osdi": pdk / "libs.tech" / "ngspice" / "osdi",
            "liberty": platform / "lib",
        }
        for name in OSDI_MODELS:
            existing(paths["osdi"] / name)
        lef = existing(platform / "lef" / "sg13g2_stdcell.lef")

        if args.work:
            args.work.mkdir(parents=True, exist_ok=True)
            work = args.work
        else:
            work = Path(tempfile.mkdtemp(prefix="decap_"))

        version = ngspice_version()
        cells = args.cell or CELLS
        areas = {}
        results = []
        for cell in cells:
            check_subcircuit(paths["netlist"], cell)
            areas[cell] = cell_area(lef, cell)
            for corner in CORNERS:
                item = measure(cell, corner, paths, work)
                results.append(item)
                print(f"{cell:16s} {item['corner']:8s} {item['section']} {item['supply']:.2f} V "
                      f"{item['temperature']:4d} C  C = {item['capacitance'] * 1e15:7.2f} fF  "
                      f"leakage {item['leakage'] * 1e9:.3f} nA (Liberty {item['liberty_leakage'] * 1e9:.3f} nA)")
    except DecapError as error:
        print(f"DECAP CAPACITANCE FAIL: {error}")
        return 1

    write_report(args.out, results, areas, version)
    print(f"DECAP CAPACITANCE PASS: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
