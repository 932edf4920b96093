#!/usr/bin/env python3
"""Proof that the TAP never holds test mode and EXTEST together.

The script copies rtl/efp_tap.sv into a work folder, adds two properties
before its endmodule, and proves them by k-induction with SymbiYosys:

- test_mode_q and extest_q are never 1 together (the scan mode bit and the
  EXTEST select that drives the boundary multiplexers);
- extest_q is 1 exactly when the instruction register holds EXTEST, the
  helper that makes the first property inductive.

TCK, TRST*, TMS and TDI are free inputs, both clock edges of TCK and the
asynchronous TRST* are modelled (multiclock), and the properties apply from
the first time TRST* has been low. The design file itself is not changed.

With --bad the copy also loses the line that clears the scan mode bit when
EXTEST is loaded, and the proof must then fail. The script ends with
TAP PROOF PASS or TAP PROOF FAIL; an undecided or crashed run is a fail.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAP_SOURCE = ROOT / "rtl" / "efp_tap.sv"
OVERLAP_DEPTH = 5  # as efp_chip instantiates the core
DEPTH = 64
TIMEOUT_S = 600

PROPERTIES = """
`ifdef FORMAL
  // PROPERTIES (added by scripts/prove_tap.py to a copy of this module)
  // From the first time TRST* is low, test mode and EXTEST are never on
  // together, and the EXTEST select follows the instruction register.
  (* gclk *) logic formal_clock;
  logic formal_reset_seen = 1'b0;
  always_ff @(posedge formal_clock) begin
    if (!trst_n) formal_reset_seen <= 1'b1;
  end
  always_comb begin
    if (formal_reset_seen) begin
      assert (!(test_mode_q && extest_q));
      assert (extest_q == (ir_q == INSTRUCTION_EXTEST));
    end
  end
`endif
"""

# The bad input: loading EXTEST no longer clears the scan mode bit.
BAD_PATTERN = re.compile(
    r"end else if \(state_q == UPDATE_IR && ir_shift_q == INSTRUCTION_EXTEST\) begin\s*\n"
    r"\s*test_mode_q <= 1'b0;\s*\n")

SBY = """[options]
mode prove
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read -formal efp_tap.sv
chparam -set OVERLAP_DEPTH {overlap_depth} efp_tap
prep -top efp_tap

[files]
efp_tap.sv
"""


def fail(message):
    print(f"TAP PROOF FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "formal" / "tap"),
                        help="work folder, emptied first")
    parser.add_argument("--bad", action="store_true",
                        help="leave out the clear of the scan mode bit on EXTEST; the proof must fail")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        fail("sby is not on PATH")
    source = TAP_SOURCE.read_text()
    if source.count("endmodule") != 1:
        fail(f"{TAP_SOURCE} does not hold exactly one endmodule")
    if args.bad:
        source, count = BAD_PATTERN.subn("", source)
        if count != 1:
            fail("the bad input's line (clear of test_mode_q on EXTEST) was not found once")
    source = source.replace("endmodule", PROPERTIES + "\nendmodule")

    work = Path(args.out)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "efp_tap.sv").write_text(source)
    (work / "tap.sby").write_text(SBY.format(depth=DEPTH, overlap_depth=OVERLAP_DEPTH))

    try:
        result = subprocess.run(["sby", "-f", "tap.sby"], cwd=work, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"sby did not end within {TIMEOUT_S} s")
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status_file = work / "tap" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "missing"
    summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
    print("\n".join(summary[-8:]))
    print(f"sby status {status}, exit {result.returncode} ({'bad input' if args.bad else 'design'})")
    if args.bad:
        if status == "FAIL" and result.returncode != 0:
            print("TAP PROOF PASS: the bad input fails as it should")
            return
        fail(f"the bad input did not fail the proof (status {status})")
    if status == "PASS" and result.returncode == 0:
        print("TAP PROOF PASS: test mode and EXTEST are never on together")
        return
    fail(f"status {status}, see {work / 'sby.log'}")


if __name__ == "__main__":
    main()
