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

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STD_LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = PDK / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
]
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAINS = 8
SCAN_ENABLE_CELL = "u_core.u_scan_enable.u_and"

# read_liberty leaves out integrated clock gates, so they are modelled here.
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Cells without logic, which a netlist written from the layout still lists.
PHYSICAL_CELLS = re.compile(r"^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+|sg13g2_fill_\d+|"
                            r"sg13g2_decap_\d+|sg13g2_antennanp|sealring\w*)$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s: {' '.join(map(str, command))}\n")
        fail(f"time-out after {timeout} s in {Path(command[0]).name}, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def verilog_name(name):
    """An odb instance name as the netlist writes it: brackets unescaped, escaped identifier."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def load_chains(path):
    try:
        definition = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the scan definition {path}: {error}")
    chains = sorted(definition.get("chains", []), key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail(f"the scan definition has chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"adc_data[{index}]" or chain["scan_out"] != f"spec_data[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        if len(flops) != chain["length"]:
            fail(f"chain {index} lists {len(flops)} flops for a length of {chain['length']}")
    return chains


# PATTERNS
# Alternating bits, with the phase set by the chain, plus two single-bit markers at
# chain-specific cycles. The first marker walks through every flop during the load and the
# second during the unload, so that a chain one flop too long or too short, or two chains
# crossed, cannot match.
def make_patterns(chains):
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    bits = []
    for chain in chains:
        index = chain["index"]
        markers = {5 + 3 * index, longest + 9 + 2 * index}
        bits.append([((cycle + index) & 1) ^ (cycle in markers) for cycle in range(cycles)])
    words = [sum(bits[index][cycle] << index for index in range(CHAINS)) for cycle in range(cycles)]
    return cycles, bits, words


def build_models(work, netlist_text):
    models = work / "cells_liberty.v"
    script = (f"read_liberty -ignore_miss_func {STD_LIBERTY}; read_liberty {IO_LIBERTY}; "
              f"delete sg13g2_lgcp_1 sg13g2_slgcp_1; write_verilog -noattr {models}")
    result = run(["yosys", "-q", "-p", script], work / "models.log", 300)
    if result.returncode != 0 or not models.exists():
        fail(f"yosys could not write cell models from Liberty, see {work / 'models.log'}")
    gates = work / "cells_clock_gate.v"
    gates.write_text(CLOCK_GATE_MODELS)

    defined = set()
    for path in [models, gates] + SRAM_MODELS:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    used = {}
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        used.setdefault(master, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    stubs = []
    for master, pins in sorted(used.items()):
        if master in defined or master == "efp_chip":
            continue
        if not PHYSICAL_CELLS.match(master):
            fail(f"no model for cell {master}")
        ports = ", ".join(f"input wire {pin}" for pin in sorted(pins))
        stubs.append(f"module {master} ({ports});\nendmodule\n")
    physical = work / "cells_physical.v"
    physical.write_text("\n".join(stubs))
    return [models, gates, physical] + SRAM_MODELS


def swap_links(netlist_text, chains):
    """Exchange the scan inputs of the middle flops of chains 0 and 1."""
    picked = []
    for chain in chains[:2]:
        flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        picked.append(flops[len(flops) // 2])
    nets = []
    spans = []
    for name in picked:
        start = netlist_text.find(" " + verilog_name(name) + " (")
        if start < 0:
            start = netlist_text.find(" " + verilog_name(name) + "(")
        if start < 0:
            fail(f"flop {name} not found in the netlist")
        end = netlist_text.find(");", start)
        match = re.search(r"\.SCD\((.*?)\)\s*[,)]", netlist_text[start:end + 2], re.S)
        if not match:
            fail(f"flop {name} has no SCD connection in the netlist")
        nets.append(match.group(1))
        spans.append((start + match.start(1), start + match.end(1)))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net, second_net = (nets if spans[0] < spans[1] else nets[::-1])
    text = (netlist_text[:first_start] + second_net + netlist_text[first_end:second_start]
            + first_net + netlist_text[second_end:])
    print(f"bad input: scan inputs of {picked[0]} (chain 0) and {picked[1]} (chain 1) exchanged")
    return text


def invert_test_mode(netlist_text):
    """Invert the test mode input of the scan enable's AND cell."""
    name = verilog_name(SCAN_ENABLE_CELL)
    start = netlist_text.find(" " + name + " (")
    if start < 0:
        fail(f"cell {SCAN_ENABLE_CELL} not found in the netlist")
    end = netlist_text.find(");", start)
    match = re.search(r"\.B\((.*?)\)\s*[,)]", netlist_text[start:end + 2], re.S)
    if not match:
        fail(f"cell {SCAN_ENABLE_CELL} has no B connection in the netlist")
    print(f"bad input: test mode inverted at {SCAN_ENABLE_CELL}/B")
    return netlist_text[:start + match.start(1)] + "~" + netlist_text[start + match.start(1):]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="gate-level efp_chip from the stitched or final database")
    parser.add_argument("--chains", required=True, help="scan definition written by the stitch (3_scan_definition.json)")
    parser.add_argument("--work", default="build/scan_shift", help="folder for models, build and logs")
    parser.add_argument("--bad", choices=["links", "test-mode"],
                        help="simulate a copy of the netlist with two chain links exchanged (links) or the scan "
                             "enable's test mode input inverted (test-mode); the check passes only if the shift fails")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--timeout", type=int, default=270, help="limit for build and run together, in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    netlist = Path(args.netlist)
    chains_path = Path(args.chains)
    for path in [netlist, chains_path, BENCH, STD_LIBERTY, IO_LIBERTY] + SRAM_MODELS:
        if not path.exists():
            fail(f"missing {path}")
    for tool in ["yosys", "verilator"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    chains = load_chains(chains_path)
    netlist_text = netlist.read_text()
    if not re.search(r"^\s*module\s+efp_chip\b", netlist_text, re.M):
        fail(f"{netlist} holds no module efp_chip")
    if args.bad == "links":
        netlist_text = swap_links(netlist_text, chains)
    elif args.bad == "test-mode":
        netlist_text = invert_test_mode(netlist_text)
    design = work / "netlist.v"
    design.write_text(netlist_text)

    models = build_models(work, netlist_text)
    cycles, bits, words = make_patterns(chains)
    (work / "patterns.hex").write_text("".join(f"{word:02x}\n" for word in words))
    (work / "lengths.hex").write_text("".join(f"{chain['length']:04x}\n" for chain in chains))

    # BUILD
    remaining = args.timeout - (time.monotonic() - started)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-j", "4", "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "scan_shift",
             *map(str, models), str(design), str(BENCH)]
    result = run(build, work / "build.log", max(remaining, 1))
    binary = work / "obj" / "scan_shift"
    if result.returncode != 0 or not binary.exists():
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"verilator build failed, see {work / 'build.log'}")

    # RUN
    remaining = args.timeout - (time.monotonic() - started)
    result = run([str(binary), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                  f"+patterns={work / 'patterns.hex'}", f"+lengths={work / 'lengths.hex'}", f"+cycles={cycles}"],
                 work / "run.log", max(remaining, 1))
    lines = result.stdout.splitlines()
    chain_lines = [line for line in lines if line.startswith("chain ")]
    print("\n".join(chain_lines))
    for line in lines:
        if line.startswith("SCAN SHIFT FAIL"):
            print(line)

    # RESET DRIVERS
    # Each flop that reaches an asynchronous clear must carry both values and a marker while
    # the others shift, which the unload then shows to be harmless.
    for chain in chains:
        flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        for position in chain.get("reset_driver_positions", []):
            seen = {bits[chain["index"]][cycle - position] for cycle in range(position, cycles)}
            print(f"reset driver {flops[position]} is flop {position + 1} of chain {chain['index']} "
                  f"and holds {'both values' if seen == {0, 1} else 'one value'} during the shift")

    passed = result.returncode == 0 and "SCAN SHIFT PASS" in lines and len(chain_lines) == CHAINS
    failed_chains = sum(1 for line in chain_lines if not line.split()[7] == "0")
    print(f"{cycles} shift cycles at 25 MHz, {time.monotonic() - started:.0f} s")
    print(f"scan shift: {CHAINS - failed_chains} passed, {failed_chains} failed")
    if args.bad:
        if len(chain_lines) == CHAINS and failed_chains > 0:
            print("scan shift check caught the bad input")
            return 0
        fail("the bad input was not caught")
    if not passed:
        fail(f"see {work / 'run.log'}")
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
