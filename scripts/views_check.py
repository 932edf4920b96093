#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "views_check.tcl"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist", "bscan"]
SIGNOFF_CORNER = "slow_1p08V_125C"
TIMEOUT = 900

# ADC BUS, FUNCTIONAL MODE
# From the functional constraints: data changes 0.5 to 4.5 ns after each adc_clk edge, the
# opposite edge half a period (9.708 ns) later captures it, setup uncertainty 0.583 ns and hold
# uncertainty 0.05 ns.
HALF_PERIOD = 9.708
INPUT_MAX = 4.5
INPUT_MIN = 0.5
SETUP_UNCERTAINTY = 0.583
HOLD_UNCERTAINTY = 0.05
# The model gives each margin as the worse of rise and fall, as the slack below is, and 2 ps
# covers the printed digits.
MODEL_AGREEMENT = 0.002
# The views and the sign-off read the same netlist, parasitics and constraints.
VIEW_AGREEMENT = 0.001

# Ports that the model gives no arc. scan_en is held at 0 in functional mode, and the spectrum
# bus is clocked by the divided clock that the chip makes inside, which the model cannot name.
ARCLESS = re.compile(r"^(scan_en|spec_data\[\d+\]|spec_valid|spec_clk|IOVDD|IOVSS|VDD|VSS)$")

failures = []


def item(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def session(views, threads, **settings):
    environment = {"EFP_VIEWS_DIR": str(views)} | {f"EFP_{key.upper()}": value for key, value in settings.items()}
    label = "_".join(settings.values())
    log = views / "logs" / f"check_{label}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(SESSION)],
                                capture_output=True, text=True, timeout=TIMEOUT,
                                env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        item(False, f"session {label}", f"time-out after {TIMEOUT} s")
        return []
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = text.splitlines()
    problems = [line for line in lines if re.match(r"^\[(WARNING|ERROR)|^Error", line)]
    done = result.returncode == 0 and "SESSION DONE" in lines
    item(done and not problems, f"session {label}",
         "no warning" if done and not problems else
         (problems[0] if problems else f"exit {result.returncode} without SESSION DONE") + f", see {log}")
    return lines


# LIBERTY
def liberty_checks(path):
    """Each pin's constraint arcs as {(related pin, timing type): worst of rise and fall}."""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = {}
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+)", body)
            values = [float(value) for value in re.findall(r'values\("([-0-9.eE+]+)"\)', body)]
            if kind:
                key = (related.group(1) if related else "", kind.group(1))
                arcs[key] = max(values + [arcs.get(key, float("-inf"))]) if values else arcs.get(key)
        pins[match.group(1)] = arcs
    return pins


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare their port timing with the sign-off.")
    parser.add_argument("--views", required=True, help="views folder written by make views")
    parser.add_argument("--odb", required=True, help="final database the views were written from")
    parser.add_argument("--signoff-timing", required=True, help="folder of a 'signoff run --only timing' on that database")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    views = Path(args.views)
    signoff = Path(args.signoff_timing)
    (views / "logs").mkdir(parents=True, exist_ok=True)

    expected = [views / name for name in ["efp_chip.gds", "efp_chip.lef", "efp_chip.v", "scan_chains.json", "iddq_regions.csv", "efp_chip.bsdl"]]
    expected += [views / f"efp_chip_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [views / f"efp_chip_{mode}.sdc" for mode in MODES]
    missing = [path.name for path in expected if not path.exists() or path.stat().st_size == 0]
    item(not missing, "files", f"{len(expected)} views present" if not missing else f"missing or empty: {', '.join(missing)}")

    # SIGN-OFF RUN
    # The comparison is only meaningful for a timing run on the same database and constraints.
    report_path = signoff / "report.json"
    tsv_path = signoff / "timing" / "func" / SIGNOFF_CORNER / "sta.tsv"
    judged = signoff / "layout" / "final.odb"
    for path in [report_path, tsv_path, judged, Path(args.odb)]:
        if not path.exists():
            item(False, "sign-off run", f"missing {path}")
            return finish()
    report = json.loads(report_path.read_text())
    digest = lambda path: hashlib.sha256(path.read_bytes()).hexdigest()
    same_database = digest(judged) == digest(Path(args.odb))
    changed = [name for name, value in report.get("inputs", {}).items()
               if name.startswith("constraints/") and digest(ROOT / name) != value]
    statuses = {name: check.get("status") for name, check in report.get("checks", {}).items()}
    item(same_database and not changed and statuses.get("slack") == "pass", "sign-off run",
         f"{signoff.name}: database {'the same' if same_database else 'DIFFERENT'}, "
         f"constraints {'unchanged' if not changed else 'changed: ' + ', '.join(changed)}, slack {statuses.get('slack')}")

    # ABSTRACT AND MODELS
    netlist = (views / "efp_chip.v").read_text()
    header = re.search(r"^module efp_chip\s*\((.*?)\);", netlist, re.M | re.S)
    ports = set()
    if header:
        for name in re.findall(r"[\w\[\]]+", header.group(1)):
            ports.add(name)
    declared = {}
    for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", netlist, re.M):
        if bus:
            high, low = map(int, bus.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                declared[f"{name}[{bit}]"] = direction
        else:
            declared[name] = direction
    models = {}
    for corner in CORNERS:
        lines = session(views, args.threads, part="abstract", corner=corner)
        mismatches = [line for line in lines if line.startswith("MISMATCH")]
        item(not mismatches and any(line.startswith("ABSTRACT") for line in lines), f"abstract and {corner} model pins",
             next((line for line in lines if line.startswith("ABSTRACT")), "no pin count")
             if not mismatches else mismatches[0])
        models[corner] = liberty_checks(views / f"efp_chip_{corner}.lib")
        signal = {name for name in models[corner] if name not in ("IOVDD", "IOVSS", "VDD", "VSS")}
        item(signal == set(declared), f"{corner} model against netlist ports",
             f"{len(signal)} signal pins, as the netlist's {len(declared)} ports" if signal == set(declared) else
             f"model only {sorted(signal - set(declared))[:3]}, netlist only {sorted(set(declared) - signal)[:3]}")
        arcless = sorted(name for name, arcs in models[corner].items() if not arcs and not ARCLESS.match(name))
        item(not arcless, f"{corner} model arcs",
             "every signal pin but scan_en and the spectrum bus has an arc" if not arcless
             else f"no arc on {', '.join(arcless[:4])}")

    # NETLIST, PARASITICS AND PORT TIMING
    view_ports = {}
    nominal = {}
    captured = {}
    for corner in CORNERS:
        settings = {"part": "parasitics", "corner": corner} | ({"mode": "func"} if corner == "slow" else {})
        lines = session(views, args.threads, **settings)
        summary = next((line for line in lines if line.startswith("NETLIST")), "")
        count = re.search(r"unmodelled (\d+)", summary)
        item(count is not None and count.group(1) == "0", f"{corner} netlist link", summary or "no link summary")
        found = [re.match(r"Found (\d+) (partially )?unannotated drivers", line) for line in lines]
        found = [match for match in found if match]
        listed = []
        reading = False
        for line in lines:
            if re.match(r"Found \d+ unannotated drivers", line):
                reading = True
                continue
            if reading and line.startswith(" "):
                listed.append(line.strip())
            else:
                reading = False
        wireless = {line.split(" ", 1)[1] for line in lines if line.startswith("WIRELESS ")}
        stray = [name for name in listed if name not in wireless and name.replace("\\", "") not in wireless]
        partial = next((int(match.group(1)) for match in found if match.group(2)), None)
        item(len(found) == 2 and not stray and partial == 0, f"{corner} parasitics",
             f"{len(listed)} drivers without parasitics, all of them ports, pad pins by their bond pads, "
             f"dummy loads without a net or drivers of a net without load; {partial} partly annotated" if len(found) == 2 and not stray and partial == 0
             else (f"{len(stray)} nets without parasitics, such as {stray[0]}" if stray else "no annotation report"))
        for line in lines:
            match = re.match(r"^PORT (\S+) (max|min) ([-0-9.]+) (\S+)$", line)
            if match:
                view_ports[(match.group(1), match.group(2))] = float(match.group(3))

    # NOMINAL ADC CAPTURE
    lines = session(views, args.threads, part="nominal", corner="slow", mode="func")
    for line in lines:
        if line.startswith("CAPTURE "):
            captured[line.split()[1]] = line.split()[2]
        match = re.match(r"^NOMINAL (\S+) (max|min) (rising|falling) ([-0-9.]+)$", line)
        if match:
            nominal[match.groups()[:3]] = float(match.group(4))

    # CONSTRAINTS
    for mode in MODES:
        lines = session(views, args.threads, part="constraints", corner="slow", mode=mode)
        summary = next((line for line in lines if line.startswith("CONSTRAINTS")), "")
        item(bool(summary), f"{mode} constraints read", summary or "not read")

    # SIGN-OFF PORT FIGURES
    # Worst slack of each ADC input and spectrum output, in functional mode at the slow corner,
    # as the sign-off's timing run lists them.
    signoff_ports = {}
    capture = {}
    for row in tsv_path.read_text().splitlines():
        fields = row.split("\t")
        if len(fields) < 7 or fields[0] != "slack":
            continue
        kind, check, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        port = startpoint if startpoint.startswith("adc_data[") else endpoint if re.match(r"spec_(data\[|valid$)", endpoint) else None
        if port is None or check not in ("setup", "hold", "output setup", "output hold"):
            continue
        signoff_ports[(port, kind)] = min(value, signoff_ports.get((port, kind), value))
        edge = captured.get(endpoint)
        if edge:
            capture[(port, kind, edge)] = min(value, capture.get((port, kind, edge), value))
    names = [f"adc_data[{bit}]" for bit in range(20)] + [f"spec_data[{bit}]" for bit in range(16)] + ["spec_valid"]
    gaps = []
    for name in names:
        for kind in ("max", "min"):
            if (name, kind) not in signoff_ports or (name, kind) not in view_ports:
                gaps.append(f"{name} {kind} not timed")
            elif abs(signoff_ports[(name, kind)] - view_ports[(name, kind)]) > VIEW_AGREEMENT:
                gaps.append(f"{name} {kind} {view_ports[(name, kind)]:.4f} against {signoff_ports[(name, kind)]:.4f}")
    adc_worst = min(value for (name, kind), value in signoff_ports.items() if name.startswith("adc") and kind == "max")
    spec_worst = min(value for (name, kind), value in signoff_ports.items() if name.startswith("spec") and kind == "max")
    item(not gaps, "port slack of the views against the sign-off",
         f"37 ports, setup and hold within {VIEW_AGREEMENT} ns; worst setup adc {adc_worst:.4f}, spectrum {spec_worst:.4f} ns"
         if not gaps else f"{len(gaps)} differ, such as {gaps[0]}")

    # MODEL AGAINST THE SIGN-OFF
    # The slow model's setup and hold margins at the ADC pins, turned into slack with the ADC
    # budget. They must match the views timed without derates and board driver, as the model is
    # made, and the sign-off, which derates, may only be worse.
    model = models.get("slow", {})
    rows = []
    misses = []
    for bit in range(20):
        name = f"adc_data[{bit}]"
        arcs = model.get(name, {})
        for edge in ("rising", "falling"):
            for kind, check in (("max", "setup"), ("min", "hold")):
                margin = arcs.get(("adc_clk", f"{check}_{edge}"))
                measured = capture.get((name, kind, edge))
                plain = nominal.get((name, kind, edge))
                if margin is None or measured is None or plain is None:
                    misses.append(f"{name} {check} {edge}: model {margin}, nominal {plain}, sign-off {measured}")
                    continue
                if check == "setup":
                    predicted = HALF_PERIOD - INPUT_MAX - SETUP_UNCERTAINTY - margin
                else:
                    predicted = INPUT_MIN - HOLD_UNCERTAINTY - margin
                rows.append((name, check, edge, margin, predicted, plain, measured))
                if abs(predicted - plain) > MODEL_AGREEMENT or measured > predicted + MODEL_AGREEMENT:
                    misses.append(f"{name} {check} {edge}: model gives {predicted:.3f}, nominal {plain:.3f}, "
                                  f"sign-off {measured:.3f} ns")
    if rows:
        print()
        print("Slow model against the views without derates or board driver and against the sign-off, ADC capture (ns)")
        print(f"{'port':<14} {'check':<6} {'edge':<8} {'margin':>7} {'model':>7} {'nominal':>8} {'signoff':>8}")
        for name, check, edge, margin, predicted, plain, measured in rows:
            print(f"{name:<14} {check:<6} {edge:<8} {margin:>7.3f} {predicted:>7.3f} {plain:>8.3f} {measured:>8.3f}")
        print()
    worst = {check: min((row[6] for row in rows if row[1] == check), default=float("nan")) for check in ("setup", "hold")}
    spread = [row[4] - row[6] for row in rows]
    item(not misses and len(rows) == 80, "slow model against the sign-off, ADC capture",
         f"80 checks; model within {MODEL_AGREEMENT} ns of the views without derates or board driver, and the sign-off "
         f"{min(spread):.3f} to {max(spread):.3f} ns below it; worst sign-off slack setup {worst['setup']:.3f}, "
         f"hold {worst['hold']:.3f} ns" if not misses and len(rows) == 80
         else f"{len(misses)} differ, such as {misses[0]}" if misses else f"{len(rows)} checks")
    spec_arcs = [name for name in model if re.match(r"spec_(data\[|valid$)", name) and model[name]]
    item(not spec_arcs, "slow model, spectrum bus",
         "no arc in the model, as its clock is made inside; its pin timing is checked on the views above"
         if not spec_arcs else f"unexpected arcs on {spec_arcs[0]}")
    return finish()


def finish():
    if failures:
        print(f"VIEWS CHECK FAIL: {', '.join(failures)}")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
