#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from netlist_sim import (DEFAULT_NETLIST, MACRO, PDK, PHYSICAL_CELLS, ROOT, SRAM_CORE, SRAM_WRAPPER, SimulationError,
                         read_netlist, run, write_text)
from workload_sim import BENCH, CASES, SIGNOFF_CONFIG, signoff_window

SCRIPT_TCL = ROOT / "scripts" / "glitch_power.tcl"
KIT_CELLS = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
KIT_PRIMITIVES = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
KIT_PADS = PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def fail(message):
    print(f"GLITCH POWER FAIL: {message}")
    sys.exit(1)


# CELL MODELS
# Icarus refuses the kit's ifnone edge paths and ignores COND in SDF, so every path keeps one
# unconditional form per edge. The kit's 10 ps precision would round each annotated delay, so the
# copies run at 1 ps.
def timed_cells(source, target):
    def reduce(block):
        kept = []
        for statement in block.group(1).split(";"):
            statement = re.sub(r"\s+", " ", statement).strip()
            statement = re.sub(r"^ifnone ", "", statement)
            statement = re.sub(r"^if \(.*?\) (?=\()", "", statement)
            if statement and statement not in kept:
                kept.append(statement)
        return "specify\n" + "".join(f"\t\t{statement};\n" for statement in kept) + "\tendspecify"

    text = re.sub(r"specify(.*?)endspecify", reduce, Path(source).read_text(), flags=re.S)
    return write_text(target, text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))


# The macro's timing branch reads its inputs through the delayed nets of its conditional timing
# checks, so the functional branch is kept and only the clock-to-DOUT paths are added to it.
def timed_sram(source, target):
    text = Path(source).read_text()
    head, rest = text.split("`ifdef FUNCTIONAL", 1)
    functional, timing = rest.split("`else", 1)
    paths = re.findall(r"^\s*\(posedge \w+ \*> \(\w+ : \w+\)\) = \([^)]*\);", timing, re.M)
    if len(paths) != 4:
        raise SimulationError(f"found {len(paths)} clock-to-DOUT paths in {source}, 4 expected")
    return write_text(target, "`timescale 1ns/1ps\n" + head + functional + "\n    specify\n" +
                      "\n".join(paths) + "\n    endspecify\n\nendmodule\n`endcelldefine\n")


def output_pins(paths):
    outputs = {}
    for path in paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", Path(path).read_text(),
                                     re.M | re.S):
            pins = []
            for names in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                pins += [pin.strip() for pin in names.split(",")]
            outputs[name] = pins
    return outputs


# NETLIST
# The SDF reader follows every dot of an instance name into the hierarchy, and the flat netlist's
# names carry the dots of the RTL hierarchy, so every instance is renamed c<number> for the run and
# the trace takes the real names back.
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def rename_instances(netlist_text):
    names = {}
    masters = {}

    def rename(match):
        indent, master, space, name, opening = match.groups()
        if master in KEYWORDS:
            return match.group(0)
        original = name[1:] if name.startswith("\\") else name
        short = f"c{len(names)}"
        names[original] = short
        masters[short] = master
        return f"{indent}{master}{space}{short}{opening}"

    return INSTANCE.sub(rename, netlist_text), names, masters


# SDF
# Conditional arcs and the macros' per-bit DOUT arcs are folded into one unconditional path of the
# worst rise and fall, which the reduced models can take. Timing checks are dropped (Icarus ignores
# them), and so are the port nets' entries, which carry the SDC's driving cell.
def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def worst(values):
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values)]
    return max(numbers) if numbers else None


def delay_list(text):
    return [worst(group) for group in re.findall(r"\(([^()]*)\)", text)]


def rewrite_sdf(source, target, names):
    text = Path(source).read_text()
    counts = {"cells": 0, "iopaths": 0, "folded": 0, "interconnects": 0, "port_nets": 0, "outside": 0,
              "checks": 0, "unknown": 0}
    cells = []
    interconnects = []
    for cell in re.finditer(r"\(CELL\s*\(CELLTYPE \"(\w+)\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)\n \)", text, re.S):
        celltype, instance, body = cell.group(1), cell.group(2).strip(), cell.group(3)
        counts["checks"] += len(re.findall(r"\((?:SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD)\s",
                                           body))
        if instance == "":
            for source_pin, load_pin, delays in re.findall(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)",
                                                           body):
                ends = [re.split(r"(?<!\\)/", pin) for pin in (source_pin, load_pin)]
                if any(len(parts) != 2 for parts in ends):
                    counts["port_nets"] += 1
                    continue
                if any(sdf_name(parts[0]) not in names for parts in ends):
                    counts["outside"] += 1
                    continue
                ends = [f"{names[sdf_name(parts[0])]}/{sdf_name(parts[1])}" for parts in ends]
                values = " ".join(f"({value:.4f})" for value in delay_list(delays) if value is not None)
                interconnects.append(f"    (INTERCONNECT {ends[0]} {ends[1]} {values})")
                counts["interconnects"] += 1
            continue
        name = sdf_name(instance)
        if name not in names:
            counts["unknown"] += "IOPATH" in body
            continue
        paths = {}
        for source_pin, load_pin, delays in re.findall(
                r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", body):
            load_pin = re.sub(r"\[\d+\]$", "", sdf_name(load_pin))
            key = (sdf_name(source_pin), load_pin)
            values = delay_list(delays)
            counts["iopaths"] += 1
            if key in paths:
                counts["folded"] += 1
                old = paths[key]
                values = [max(a, b) if a is not None and b is not None else (a if b is None else b)
                          for a, b in zip(old, values)]
            paths[key] = values
        if celltype == MACRO:
            for port in "AB":
                key = (f"{port}_CLK", f"{port}_DOUT")
                if key in paths:
                    paths[(f"{port}_BIST_CLK", f"{port}_DOUT")] = paths[key]
        lines = []
        for (source_pin, load_pin), values in paths.items():
            delays = " ".join("()" if value is None else f"({value:.4f})" for value in values)
            lines.append(f"    (IOPATH {source_pin} {load_pin} {delays})")
        cells.append(f" (CELL\n  (CELLTYPE \"{celltype}\")\n  (INSTANCE {names[name]})\n  (DELAY\n   (ABSOLUTE\n" +
                     "\n".join(lines) + "\n   )\n  )\n )")
        counts["cells"] += 1
    header = re.search(r"^\(DELAYFILE.*?(?=\s*\(CELL)", text, re.S).group(0)
    top = (f" (CELL\n  (CELLTYPE \"efp_chip\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n" + "\n".join(interconnects) +
           "\n   )\n  )\n )")
    Path(target).write_text(header + "\n" + top + "\n" + "\n".join(cells) + "\n)\n")
    return counts


# TRACE
# The trace holds the cells' outputs, since power reads each load pin's activity from its driver.
# It opens at the window's start and closes at its end, and the bench runs on to its own checks.
def trace_module(target, masters, outputs, from_ps, to_ps, sdf):
    lines = ["`timescale 1ns/1ps", "module glitch_trace;", "  initial begin"]
    if sdf:
        lines.append(f"    $sdf_annotate(\"{sdf}\", efp_tb.dut);")
    lines += [f"    #({from_ps / 1000.0:.3f});", "    $dumpfile(\"window.vcd\");"]
    traced = 0
    for short, master in masters.items():
        for pin in outputs.get(master, []):
            lines.append(f"    $dumpvars(0, efp_tb.dut.{short}.{pin});")
            traced += 1
    lines += [f"    #({(to_ps - from_ps) / 1000.0:.3f});", "    $dumpoff;", "    $dumpflush;", "  end", "",
              "  always #10000 begin\n    $display(\"TRACE %0d ns\", $stime);\n    $fflush;\n  end", "endmodule", ""]
    write_text(target, "\n".join(lines))
    return traced


# Each signal's transitions after its first value are counted, and changes to x or z apart.
def window_trace(source, target, names, to_ps):
    originals = {short: original for original, short in names.items()}
    scope = []
    signals = {}
    widths = {}
    values = {}
    transitions = {}
    unknown = 0
    last = None
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            if line.startswith("$scope module"):
                name = line.split()[2]
                name = originals.get(name, name)
                scope.append(name)
                out.write(f"$scope module {name} $end\n")
                continue
            if line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                signals[fields[3]] = f"{scope[-1]}/{fields[4]}"
                widths[fields[3]] = int(fields[2])
            elif line.startswith("$dumpoff"):
                break
            elif line.startswith("#"):
                now = int(line[1:])
                if now > to_ps:
                    break
                last = now
            elif last is not None and line[0] in "01xzXZb":
                value, key = (line[0], line[1:].strip()) if line[0] != "b" else line[1:].split()
                if key in values and values[key] != value:
                    old = values[key]
                    width = widths.get(key, 1)
                    old, value = old.rjust(width, old[0] if old[0] in "xz" else "0"), \
                        value.rjust(width, value[0] if value[0] in "xz" else "0")
                    for before, after in zip(old, value):
                        if before != after:
                            transitions[key] = transitions.get(key, 0) + 1
                            unknown += after in "xzXZ"
                values[key] = value
            out.write(line)
        if last is None:
            raise SimulationError(f"{source} holds no time steps")
        if last < to_ps:
            out.write(f"#{to_ps}\n")
    counts = {}
    for key, count in transitions.items():
        counts[signals.get(key, key)] = counts.get(signals.get(key, key), 0) + count
    return counts, unknown


# Cell kinds for the transition counts, from the masters and the clock tree's instance names.
def cell_kind(name, master):
    if re.match(r"sg13g2_s?lgcp_", master) or re.match(r"clk(buf|load|inv)", name):
        return "clock"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "register"
    if master == MACRO:
        return "macro"
    if master.startswith("sg13g2_IOPad"):
        return "pad"
    return "logic"


def judge_bench(log):
    lines = Path(log).read_text().splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    return verdict[-1] if verdict else "no verdict"


def power_report(results):
    values = json.loads(Path(results).read_text())
    return {group: values[group] * 1000.0 for group in GROUPS}


def main():
    parser = argparse.ArgumentParser(
        description="Workload power of the final efp_chip from a zero-delay and an SDF-annotated Icarus run.")
    parser.add_argument("--odb", default=str(DEFAULT_NETLIST.with_suffix(".odb")), help="final database")
    parser.add_argument("--netlist", default=str(DEFAULT_NETLIST), help="final netlist written from that database")
    parser.add_argument("--spef",
                        help="parasitics (default: the database's name with .spef), or placement for estimates")
    parser.add_argument("--work", default=str(ROOT / "build" / "efp_chip" / "checks" / "glitch"),
                        help="folder for models, SDF, builds, logs, traces and reports")
    parser.add_argument("--from-ns", type=float, help="window start, with --to-ns in place of the configuration's")
    parser.add_argument("--to-ns", type=float, help="window end")
    parser.add_argument("--seed", type=int, default=1, help="bench seed")
    parser.add_argument("--timeout", type=int, default=7200, help="limit for each simulation, in seconds")
    parser.add_argument("--reuse-sdf", action="store_true", help="keep an SDF already written in the work folder")
    args = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    odb = Path(args.odb).resolve()
    netlist = Path(args.netlist).resolve()
    spef = args.spef if args.spef == "placement" else Path(args.spef or odb.with_suffix(".spef")).resolve()
    inputs = [odb, netlist, BENCH, CASES, KIT_CELLS, KIT_PRIMITIVES, KIT_PADS, SRAM_CORE, SRAM_WRAPPER, SCRIPT_TCL]
    for path in inputs + ([] if spef == "placement" else [spef]):
        if not Path(path).exists():
            fail(f"missing {path}")
    for tool in ["iverilog", "vvp", "openroad"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if args.from_ns is not None and args.to_ns is not None:
        from_ns, to_ns = args.from_ns, args.to_ns
    else:
        from_ns, to_ns = signoff_window(SIGNOFF_CONFIG)
    from_ps, to_ps = round(from_ns * 1000), round(to_ns * 1000)
    if not 0 < from_ps < to_ps:
        fail(f"window {from_ns} to {to_ns} ns is empty")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"netlist {netlist}")
    print(f"window {from_ns:.1f} to {to_ns:.1f} ns ({(to_ns - from_ns) / 9.708:.0f} core cycles)")

    # SDF AT THE POWER CORNER
    sdf = work / "final.sdf"
    environment = dict(os.environ, EFP_STEP="sdf", EFP_ODB=str(odb), EFP_PARASITICS=str(spef), EFP_SDF=str(sdf))
    if not (args.reuse_sdf and sdf.exists()):
        result = subprocess.run(["openroad", "-exit", "-threads", "2", str(SCRIPT_TCL)], env=environment,
                                capture_output=True, text=True)
        (work / "sdf.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not sdf.exists():
            fail(f"write_sdf failed, see {work / 'sdf.log'}")

    # MODELS AND NETLIST
    cells = timed_cells(KIT_CELLS, work / "cells_timed.v")
    primitives = write_text(work / "primitives.v",
                            KIT_PRIMITIVES.read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    pads = write_text(work / "pads.v", KIT_PADS.read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    sram = timed_sram(SRAM_WRAPPER, work / "sram_timed.v")
    netlist_text, names, masters = rename_instances(read_netlist(netlist))
    renamed = write_text(work / "netlist_renamed.v", netlist_text)
    outputs = output_pins([cells, pads, sram])
    defined = set(outputs)
    stubs = []
    for master in sorted(set(masters.values()) - defined):
        if not PHYSICAL_CELLS.match(master):
            fail(f"no model for cell {master}")
        pins = set()
        for body in re.findall(rf"^\s*{master}\s+c\d+\s*\((.*?)\);", netlist_text, re.M | re.S):
            pins.update(re.findall(r"\.(\w+)\s*\(", body))
        stubs.append(f"module {master} ({', '.join(f'input wire {pin}' for pin in sorted(pins))});\nendmodule\n")
    physical = write_text(work / "cells_physical.v", "`timescale 1ns/1ps\n" + "\n".join(stubs))
    print(f"{len(names)} instances, {sum(1 for master in masters.values() if master in defined)} with models")

    annotated = work / "annotate.sdf"
    counts = rewrite_sdf(sdf, annotated, names)
    print("SDF: {cells} cells, {iopaths} IOPATH entries into cell paths ({folded} folded), "
          "{interconnects} INTERCONNECT entries kept, {port_nets} port-net entries and {checks} timing checks "
          "dropped, {outside} INTERCONNECT entries to cells outside the netlist dropped".format(**counts))
    if counts["unknown"]:
        fail(f"{counts['unknown']} SDF cells with delay paths are not in the netlist")

    # BUILD
    sources = [primitives, cells, pads, physical, SRAM_CORE, sram, renamed, BENCH]
    runs = {}
    for label, timed in (("zero", False), ("timed", True)):
        folder = work / label
        folder.mkdir(exist_ok=True)
        (folder / "tests").mkdir(exist_ok=True)
        link = folder / "tests" / "cases"
        if not link.exists():
            link.symlink_to(CASES)
        traced = trace_module(folder / "trace.v", masters, outputs, from_ps, to_ps, annotated if timed else None)
        command = ["iverilog", "-g2012", "-s", "efp_tb", "-s", "glitch_trace", "-o", str(folder / "sim.vvp")]
        if timed:
            command += ["-gspecify", "-ginterconnect", "-Tmax"]
        result = run(command + [str(path) for path in sources] + [str(folder / "trace.v")], folder / "build.log",
                     1800)
        if result.returncode != 0:
            print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
            fail(f"iverilog failed for the {label} run, see {folder / 'build.log'}")
        runs[label] = folder
    print(f"{traced} cell outputs traced")

    # RUN
    # Both runs take the same bench, seed and window, and run side by side.
    processes = {}
    for label, folder in runs.items():
        log = open(folder / "run.log", "w")
        command = ["vvp", "-n", str(folder / "sim.vvp"), "+test=workload", f"+seed={args.seed}"]
        if label == "timed":
            command.append("-sdf-warn")
        processes[label] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                             start_new_session=True), time.monotonic(), log)
    walls = {}
    for label, (process, begun, log) in processes.items():
        try:
            process.wait(timeout=max(args.timeout - (time.monotonic() - begun), 1))
        except subprocess.TimeoutExpired:
            for other, _, _ in processes.values():
                if other.poll() is None:
                    os.killpg(other.pid, 9)
            fail(f"the {label} run passed its limit of {args.timeout} s")
        log.close()
        walls[label] = time.monotonic() - begun

    # JUDGE AND TRACE
    problems = []
    traces = {}
    transitions = {}
    for label, folder in runs.items():
        verdict = judge_bench(folder / "run.log")
        print(f"{label}: {verdict}, {walls[label]:.0f} s")
        if verdict != "BENCH PASS":
            problems.append(f"the {label} run ended with {verdict}")
        vcd = folder / "window.vcd"
        if not vcd.exists():
            problems.append(f"the {label} run wrote no trace")
            continue
        traces[label] = work / f"{label}.vcd"
        transitions[label], unknown = window_trace(vcd, traces[label], names, to_ps)
        print(f"{label}: {sum(transitions[label].values())} transitions in the window on "
              f"{len(transitions[label])} signals, {unknown} of them to x or z")
    if len(transitions) == 2:
        print(f"{'cells':<14} {'zero':>10} {'timed':>10} {'added %':>8}")
        for kind in ["register", "clock", "macro", "pad", "logic"]:
            zero, timed = (sum(count for name, count in transitions[label].items()
                               if cell_kind(name.rsplit("/", 1)[0], masters[names[name.rsplit("/", 1)[0]]]) == kind)
                           for label in ("zero", "timed"))
            print(f"{kind:<14} {zero:10d} {timed:10d} {100.0 * (timed - zero) / zero if zero else 0.0:8.1f}")
        added = {name: count - transitions["zero"].get(name, 0) for name, count in transitions["timed"].items()}
        more = [name for name, count in added.items() if count > 0]
        fewer = [name for name, count in added.items() if count < 0]
        print(f"{len(more)} signals switch more often with delays ({sum(added[name] for name in more)} transitions), "
              f"{len(fewer)} less often ({sum(added[name] for name in fewer)})")
        for name in sorted(more, key=lambda name: -added[name])[:10]:
            print(f"  {name}: {transitions['zero'].get(name, 0)} without delays, {transitions['timed'][name]} with")
    log_text = (runs["timed"] / "run.log").read_text()
    # Icarus names each SDF entry that it could not place, and prints its notice on multi-bit paths
    # many times over, so the messages are counted by kind.
    messages = {}
    refused = 0
    for line in log_text.splitlines():
        match = re.match(r"(SDF (?:WARNING|ERROR)): \S+ (.*?)(?: in \S+)?$", line) or \
            re.match(r"(sorry): (.*)$", line)
        if match:
            key = f"{match.group(1)}: {re.sub(r'c[0-9]+', 'c*', match.group(2))}"
            messages[key] = messages.get(key, 0) + 1
            refused += match.group(1) == "SDF ERROR"
    for message, count in sorted(messages.items(), key=lambda item: -item[1]):
        print(f"{count:8d} x {message}")
    if refused > 0.01 * (counts["cells"] + counts["interconnects"]):
        problems.append(f"Icarus refused {refused} SDF entries, over 1% of them")
    if problems:
        for problem in problems:
            print(problem)
        fail("see the run logs")

    # POWER
    figures = {}
    for label, vcd in traces.items():
        results = work / f"power_{label}.json"
        results.unlink(missing_ok=True)
        environment = dict(os.environ, EFP_STEP="power", EFP_ODB=str(odb), EFP_PARASITICS=str(spef),
                           EFP_ACTIVITY=str(vcd), EFP_RESULTS=str(results))
        result = subprocess.run(["openroad", "-exit", "-threads", "2", str(SCRIPT_TCL)], env=environment,
                                capture_output=True, text=True)
        (work / f"power_{label}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not results.exists():
            fail(f"power from the {label} trace failed, see {work / f'power_{label}.log'}")
        figures[label] = power_report(results)

    print("")
    print(f"{'group':<14} {'zero mW':>9} {'timed mW':>9} {'added mW':>9} {'added %':>8}")
    for group in GROUPS:
        zero, timed = figures["zero"][group], figures["timed"][group]
        share = 100.0 * (timed - zero) / zero if zero else 0.0
        print(f"{group:<14} {zero:9.3f} {timed:9.3f} {timed - zero:9.3f} {share:8.1f}")
    print(f"wall time {time.monotonic() - started:.0f} s")
    print("GLITCH POWER DONE")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimulationError as error:
        fail(str(error))
