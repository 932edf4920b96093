import os
import re
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STD_LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = PDK / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_CORE = PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
SRAM_WRAPPER = PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
DEFAULT_NETLIST = ROOT / "build" / "efp_chip" / "results" / "6_final.v"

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


class SimulationError(Exception):
    pass


# Verilator runs make and the compiler below it, so a time-out ends the whole process group.
def run(command, log, timeout, cwd=None):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True, cwd=cwd)
    except OSError as error:
        raise SimulationError(f"cannot run {command[0]}: {error}")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log.write_text(f"time-out after {timeout:.0f} s: {' '.join(map(str, command))}\n")
        raise SimulationError(f"time-out after {timeout:.0f} s in {Path(command[0]).name}, see {log}")
    log.write_text(stdout + stderr)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


# Verilator skips its own run on unchanged inputs, but judges large files by their dates, so a file
# is rewritten only when its text changes.
def write_text(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def check_inputs(paths):
    for path in [STD_LIBERTY, IO_LIBERTY, SRAM_CORE, SRAM_WRAPPER, *paths]:
        if not Path(path).exists():
            raise SimulationError(f"missing {path}")


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+efp_chip\b", text, re.M):
        raise SimulationError(f"{path} holds no module efp_chip")
    return text


def macro_instances(netlist_text):
    """Bank index and instance name of every macro, from the flat netlist."""
    banks = {}
    for name in re.findall(rf"^\s*{MACRO}\s+(\\\S+|\w+)\s*\(", netlist_text, re.M):
        plain = name.lstrip("\\")
        match = re.search(r"g_bank\[(\d+)\]", plain)
        if not match:
            raise SimulationError(f"macro instance {plain} carries no bank index")
        banks[int(match.group(1))] = plain
    if not banks or sorted(banks) != list(range(len(banks))):
        raise SimulationError(f"the netlist holds macros of banks {sorted(banks)}")
    return banks


def build_models(work, netlist_text):
    """Cell models from the Liberty, the clock gates, and empty modules for physical cells."""
    written = work / "cells_liberty.yosys.v"
    written.unlink(missing_ok=True)
    script = (f"read_liberty -ignore_miss_func {STD_LIBERTY}; read_liberty {IO_LIBERTY}; "
              f"delete sg13g2_lgcp_1 sg13g2_slgcp_1; write_verilog -noattr {written}")
    result = run(["yosys", "-q", "-p", script], work / "models.log", 300)
    if result.returncode != 0 or not written.exists():
        raise SimulationError(f"yosys could not write cell models from Liberty, see {work / 'models.log'}")
    models = write_text(work / "cells_liberty.v", written.read_text())
    gates = write_text(work / "cells_clock_gate.v", CLOCK_GATE_MODELS)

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
            raise SimulationError(f"no model for cell {master}")
        ports = ", ".join(f"input wire {pin}" for pin in sorted(pins))
        stubs.append(f"module {master} ({ports});\nendmodule\n")
    physical = write_text(work / "cells_physical.v", "\n".join(stubs))
    return [models, gates, physical]


# FUNCTIONAL selects the kit model's branch without timing checks, whose delayed nets Verilator
# would leave undriven.
VERILATOR_OPTIONS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                     "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
                     "-CFLAGS", "-O1"]
