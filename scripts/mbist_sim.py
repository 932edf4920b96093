#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STD_LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = PDK / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_CORE = PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
SRAM_WRAPPER = PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
BENCH = ROOT / "tb" / "mbist_netlist_tb.sv"
DEFAULT_NETLIST = ROOT / "build" / "efp_chip" / "results" / "6_final.v"

CORE_PERIOD = 9.708
WORDS = 1024
OPERATIONS = 10 * WORDS
DEFAULT_FAULT = "3:0x2a5:13:1"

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

# The fault sits in the patched copy of the array model and picks its instance by name at time 0.
# Port 2 is the cell itself, seen by both ports. Ports 0 and 1 are a fault in the read path of
# port A or port B alone.
STUCK_DECLARATIONS = """
// STUCK-AT FAULT, inserted by scripts/mbist_sim.py
string  stuck_instance;
integer stuck_address = 0;
integer stuck_bit = 0;
integer stuck_value = 0;
integer stuck_port = 2;
reg     stuck_here = 1'b0;
string  stuck_path;

initial begin
    stuck_path = $sformatf("%m");
    if ($value$plusargs("stuck_instance=%s", stuck_instance)) begin
        void'($value$plusargs("stuck_address=%d", stuck_address));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        void'($value$plusargs("stuck_port=%d", stuck_port));
        for (int start = 0; start + stuck_instance.len() <= stuck_path.len(); start++)
            if (stuck_path.substr(start, start + stuck_instance.len() - 1) == stuck_instance)
                stuck_here = 1'b1;
    end
    if (stuck_here)
        $display("FAULT %s word %0d bit %0d stuck at %0d port %0d", stuck_path, stuck_address, stuck_bit,
                 stuck_value, stuck_port);
end

function [P_DATA_WIDTH-1:0] stuck_word(input [P_DATA_WIDTH-1:0] word, input [P_ADDR_WIDTH-1:0] address,
                                       input integer port);
    stuck_word = word;
    if (stuck_here && address == stuck_address && (stuck_port == 2 || stuck_port == port))
        stuck_word[stuck_bit] = stuck_value[0];
endfunction
"""


def fail(message):
    print(f"MBIST SIM FAIL: {message}")
    sys.exit(1)


# Verilator runs make and the compiler below it, so a time-out ends the whole process group.
def run(command, log, timeout):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log.write_text(f"time-out after {timeout:.0f} s: {' '.join(map(str, command))}\n")
        fail(f"time-out after {timeout:.0f} s in {Path(command[0]).name}, see {log}")
    log.write_text(stdout + stderr)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def parse_fault(text):
    fields = text.split(":")
    if len(fields) != 4:
        raise argparse.ArgumentTypeError(f"'{text}' is not BANK:ADDRESS:BIT:VALUE")
    try:
        bank, address, bit, value = (int(field, 0) for field in fields)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' holds a field that is not a number")
    if not (0 <= address < WORDS and 0 <= bit < 32 and value in (0, 1) and bank >= 0):
        raise argparse.ArgumentTypeError(f"'{text}' is out of range (word 0 to 1023, bit 0 to 31, value 0 or 1)")
    return bank, address, bit, value


def macro_instances(netlist_text):
    """Bank index and instance name of every macro, from the flat netlist."""
    banks = {}
    for name in re.findall(rf"^\s*{MACRO}\s+(\\\S+|\w+)\s*\(", netlist_text, re.M):
        plain = name.lstrip("\\")
        match = re.search(r"g_bank\[(\d+)\]", plain)
        if not match:
            fail(f"macro instance {plain} carries no bank index")
        banks[int(match.group(1))] = plain
    return banks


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
    for path in [models, gates, SRAM_CORE, SRAM_WRAPPER]:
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
    return [models, gates, physical]


def patch_sram_core(work):
    """Copy of the kit's array model with a stuck-at fault in the read data of one instance."""
    text = SRAM_CORE.read_text()
    declaration = re.compile(r"^\s*reg\s*\[P_DATA_WIDTH-1:0\]\s*mem_arr\s*\[0:P_ADDR_COUNT-1\]\s*;\s*$", re.M)
    if len(declaration.findall(text)) != 1:
        fail(f"the array declaration in {SRAM_CORE} is not where the patch expects it")
    text = declaration.sub(lambda match: match.group(0) + "\n" + STUCK_DECLARATIONS, text)
    for port, number in (("a", 0), ("b", 1)):
        read = re.compile(rf"\bdr_{port}_r\s*<=\s*(.*?);")
        if len(read.findall(text)) != 2:
            fail(f"{SRAM_CORE} does not load dr_{port}_r in the two places the patch expects")
        text = read.sub(lambda match: f"dr_{port}_r <= stuck_word({match.group(1)}, "
                                      f"{port.upper()}_ADDR_MUX, {number});", text)
    patched = work / "sram_core_stuck.v"
    patched.write_text("// Generated by scripts/mbist_sim.py from the kit's " + SRAM_CORE.name + "\n" + text)
    return patched


def parse_results(lines):
    results = {}
    for line in lines:
        match = re.match(r"RESULT (\w+) (\S+)$", line)
        if match:
            results[match.group(1)] = match.group(2)
    return results


def parse_monitors(lines):
    monitors = {}
    pattern = re.compile(r"MONITOR (\S+) port ([AB]) operations (\d+) complete (\d) errors (\d+) quiet_errors (\d+) "
                         r"enable_changes (\d+) first_ns (\S+) last_ns (\S+)$")
    for line in lines:
        if not line.startswith("MONITOR"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed monitor line: {line}")
        bank = re.search(r"g_bank\[(\d+)\]", match.group(1))
        if not bank:
            fail(f"monitor without a bank index: {line}")
        key = (int(bank.group(1)), match.group(2))
        if key in monitors:
            fail(f"two monitors for bank {key[0]} port {key[1]}")
        monitors[key] = {"operations": int(match.group(3)), "complete": match.group(4) == "1",
                         "errors": int(match.group(5)), "quiet_errors": int(match.group(6)),
                         "enable_changes": int(match.group(7)), "first_ns": float(match.group(8)),
                         "last_ns": float(match.group(9))}
    return monitors


def judge(result, banks, expected_fail, args, label):
    lines = result.stdout.splitlines()
    problems = []
    if result.returncode != 0:
        problems.append(f"simulation exited with {result.returncode}")
    if sum(1 for line in lines if line.startswith("BENCH END")) != 1:
        return problems + ["the bench did not finish"]
    problems += [line for line in lines if line.startswith("ERROR")]

    # STATUS FROM THE TAP
    results = parse_results(lines)
    try:
        depth = int(results["depth"])
        done_cycles = int(results["done_capture_cycles"])
        running_cycles = int(results["last_running_capture_cycles"])
        fail_flags = int(results["fail"], 16)
        status = int(results["status"], 16)
    except (KeyError, ValueError) as error:
        return problems + [f"bench output lacks or garbles a result ({error})"]
    if 2 * depth != len(banks):
        problems.append(f"ID reports D = {depth}, so {2 * depth} macros, but the netlist has {len(banks)}")
    print(f"{label}: D = {depth}, MBIST_STATUS 0x{status:0{(4 * depth + 5) // 4}x}, fail flags 0x{fail_flags:05x}")
    print(f"{label}: DONE captured {done_cycles} core cycles after the TCK edge that set RUN "
          f"(still running at {running_cycles}), bound {args.max_cycles}")
    if done_cycles < 0:
        problems.append("DONE never captured")
    elif done_cycles >= args.max_cycles:
        problems.append(f"DONE after {done_cycles} core cycles, not under {args.max_cycles}")
    if fail_flags != expected_fail:
        flagged = [f"bank {index // 2} port {'AB'[index % 2]}" for index in range(4 * depth) if fail_flags >> index & 1]
        problems.append(f"fail flags 0x{fail_flags:05x} ({', '.join(flagged) or 'none'}), expected 0x{expected_fail:05x}")

    # MARCH AT THE MACRO PINS
    monitors = parse_monitors(lines)
    for bank in sorted(banks):
        for port in "AB":
            monitor = monitors.get((bank, port))
            if monitor is None:
                problems.append(f"no monitor report for bank {bank} port {port}")
                continue
            if (monitor["operations"] != OPERATIONS or not monitor["complete"] or monitor["errors"]
                    or monitor["quiet_errors"] or monitor["enable_changes"] != 2):
                problems.append(f"bank {bank} port {port}: {monitor['operations']} operations, "
                                f"{'complete' if monitor['complete'] else 'incomplete'} March C-, "
                                f"{monitor['errors']} sequence errors, {monitor['quiet_errors']} quiet-cycle errors, "
                                f"{monitor['enable_changes']} BIST_EN changes")
        if (bank, "A") in monitors and (bank, "B") in monitors:
            if monitors[(bank, "B")]["first_ns"] <= monitors[(bank, "A")]["last_ns"]:
                problems.append(f"bank {bank}: port B starts before port A has finished")
    for port in "AB":
        starts = {round(monitor["first_ns"], 3) for key, monitor in monitors.items() if key[1] == port}
        if len(starts) > 1:
            problems.append(f"port {port} march starts at {len(starts)} different times, not in parallel")
    if monitors and all(monitor["first_ns"] >= 0 for monitor in monitors.values()):
        span = (max(monitor["last_ns"] for monitor in monitors.values())
                - min(monitor["first_ns"] for monitor in monitors.values()))
        complete = sum(1 for monitor in monitors.values() if monitor["complete"] and monitor["errors"] == 0)
        print(f"{label}: march at the macro pins: {span / CORE_PERIOD + 1:.0f} core cycles from the first "
              f"operation of port A to the last of port B, {complete} of {len(monitors)} ports complete")

    # FAULT PLACEMENT
    faults = [line for line in lines if line.startswith("FAULT ")]
    if args.inject_fault:
        bank = args.inject_fault[0]
        if len(faults) != 1 or f"g_bank[{bank}]." not in faults[0]:
            problems.append(f"the fault was placed {len(faults)} times: {faults}")
        else:
            print(f"{label}: {faults[0]}")
            if fail_flags == expected_fail:
                print(f"{label}: MBIST flagged the injected fault on bank {bank} only")
    elif faults:
        problems.append(f"fault in a fault-free run: {faults}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Memory BIST simulation of a gate-level efp_chip through its TAP.")
    parser.add_argument("--netlist", default=str(DEFAULT_NETLIST),
                        help="gate-level efp_chip (default: the final netlist)")
    parser.add_argument("--work", help="folder for models, build and logs (default: build/mbist_sim/pass or fault)")
    parser.add_argument("--inject-fault", nargs="?", const=DEFAULT_FAULT, type=parse_fault,
                        metavar="BANK:ADDRESS:BIT:VALUE",
                        help=f"stuck-at fault at a port address of macro BANK (g_bank index), default {DEFAULT_FAULT}; "
                             "the run passes only if MBIST flags that bank and port and no other")
    parser.add_argument("--fault-port", choices=["both", "A", "B"], default="both",
                        help="both: a stuck cell, seen by both ports; "
                             "A or B: a stuck bit in that port's read path only")
    parser.add_argument("--max-cycles", type=int, default=40000,
                        help="bound on core cycles from RUN set to DONE captured")
    parser.add_argument("--starts", default="1,2,3,ones",
                        help="start states of flops and memories, one run each: seeds, or 'ones' for all ones")
    parser.add_argument("--timeout", type=int, default=1200, help="limit for build and run together, in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    # INPUTS
    netlist = Path(args.netlist)
    for path in [netlist, BENCH, STD_LIBERTY, IO_LIBERTY, SRAM_CORE, SRAM_WRAPPER]:
        if not path.exists():
            fail(f"missing {path}")
    for tool in ["yosys", "verilator"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work = Path(args.work) if args.work else ROOT / "build" / "mbist_sim" / ("fault" if args.inject_fault else "pass")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    netlist_text = netlist.read_text()
    if not re.search(r"^\s*module\s+efp_chip\b", netlist_text, re.M):
        fail(f"{netlist} holds no module efp_chip")
    banks = macro_instances(netlist_text)
    if sorted(banks) != list(range(len(banks))) or not banks:
        fail(f"the netlist holds macros of banks {sorted(banks)}")
    print(f"netlist {netlist}: {len(banks)} macros {MACRO}")

    models = build_models(work, netlist_text)
    plusargs = []
    expected_fail = 0
    sram_core = SRAM_CORE
    if args.inject_fault:
        bank, address, bit, value = args.inject_fault
        if bank not in banks:
            fail(f"no bank {bank} in the netlist, which has banks 0 to {len(banks) - 1}")
        sram_core = patch_sram_core(work)
        port = {"A": 0, "B": 1, "both": 2}[args.fault_port]
        plusargs += [f"+stuck_instance={banks[bank]}.", f"+stuck_address={address}", f"+stuck_bit={bit}",
                     f"+stuck_value={value}", f"+stuck_port={port}"]
        expected_fail = {0: 1, 1: 2, 2: 3}[port] << (2 * bank)
        print(f"fault: {banks[bank]} word 0x{address:03x} bit {bit} stuck at {value}, "
              f"{'cell' if port == 2 else 'port ' + args.fault_port + ' read path'}")

    # BUILD
    # FUNCTIONAL selects the kit model's branch without timing checks, whose delayed nets
    # Verilator would leave undriven.
    remaining = args.timeout - (time.monotonic() - started)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "mbist_netlist_tb",
             "-j", "2", "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "mbist_sim",
             *map(str, models), str(sram_core), str(SRAM_WRAPPER), str(netlist), str(BENCH)]
    result = run(build, work / "build.log", max(remaining, 1))
    binary = work / "obj" / "mbist_sim"
    if result.returncode != 0 or not binary.exists():
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"verilator build failed, see {work / 'build.log'}")
    built = time.monotonic()

    # RUNS
    failed = []
    for start in args.starts.split(","):
        if start == "ones":
            state = ["+verilator+rand+reset+1"]
        elif start.isdigit():
            state = [f"+verilator+seed+{start}", "+verilator+rand+reset+2"]
        else:
            fail(f"start '{start}' is neither a seed nor 'ones'")
        label = f"start {start}"
        log = work / f"run_{start}.log"
        remaining = args.timeout - (time.monotonic() - started)
        result = run([str(binary), *state, *plusargs], log, max(remaining, 1))
        problems = judge(result, banks, expected_fail, args, label)
        if problems:
            for problem in problems:
                print(f"{label}: {problem}")
            print(f"{label}: FAIL, see {log}")
            failed.append(label)
        else:
            print(f"{label}: pass")
    print(f"build {built - started:.0f} s, runs {time.monotonic() - built:.0f} s")
    if failed:
        fail(f"{', '.join(failed)} failed")
    print("MBIST SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
