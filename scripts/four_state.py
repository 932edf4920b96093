#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", nargs="?", const="trst", choices=["trst", "rst"],
                        help="leave out the TAP reset (trst, the default) or the core reset (rst); "
                             "the check must then fail")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--out", default="build/four_state")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / args.netlist] if args.netlist else [ROOT / name for name in design["files"]]
    missing = [str(path) for path in sources + KIT_MODELS if not path.exists()]
    if missing:
        print("FOUR-STATE FAIL: missing " + ", ".join(missing))
        return 1

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "four_state.vvp"
    compile_cmd = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(binary)]
    compile_cmd += [str(path) for path in KIT_MODELS + sources]
    compile_cmd.append(str(ROOT / "tb" / "four_state_tb.sv"))
    result = subprocess.run(compile_cmd, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FOUR-STATE FAIL: compile error")
        return 1

    run_cmd = ["vvp", "-n", str(binary)] + (["+skip_" + args.bad] if args.bad else [])
    try:
        result = subprocess.run(run_cmd, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FOUR-STATE FAIL: time-out")
        return 1
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    print("\n".join(lines[-8:]))
    passed = "FOUR-STATE PASS" in lines
    failed = any(line.startswith("FOUR-STATE FAIL") for line in lines)
    if args.bad:
        if failed:
            print("four-state check caught the bad input")
            return 0
        print("FOUR-STATE FAIL: the bad input was not caught")
        return 1
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
