# Ocanaridge-EFP

Ocanaridge-EFP is a time-of-flight acquisition chip in IHP SG13G2. It fires a mass
spectrometer's pusher on an irregular sequence of intervals, accumulates the ADC record that
follows each push into the SRAM histogram of that push's place in the sequence, and streams
out the minimum of each bin over all histograms, which removes the records of overlapping
pushes. At the chosen overlap depth D = 5 the chip holds ten two-port 1024x32 SRAMs, ten
accumulate pipelines and about 17,300 cells, runs its core at 103 MHz from a pad, and sits in
a ring of 70 pads. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the pad map in `doc/pads.rst` and the plan review in
`doc/design_review.rst`.

![Routed and filled layout](runs/final.png)

The picture shows the routed and filled database of route 5 (commit cf11576, see
`runs/runs.rst`): the ten macros in two facing rows, the logic in the channel and at both
ends, the pad ring and the seal ring. `runs/place.png` shows the placement of place 2.

**Status: not signed off (SIGNOFF OPEN).** The whole flow runs from RTL to a routed,
filled and sealed GDS with `make`, and one full `signoff run signoff/efp_chip.toml --record`
on route 5 passed 27 checks with two open, both listed in `signoff/pending`
(`runs/route_5_signoff.rst`). Timing in every mode and corner, clocks and port skew, LVS,
antennas, power, IR, the bench on RTL and netlists, coverage and the mutant bar pass. Open are
slew on the kit's bond-pad instances under the board load, which the sign-off command cannot
take as a pad pin (a `tool:` row, with an own check standing in), and two DRC rules: TM2.bR
(7 markers, TopMetal2 wires beside the 6 um straps) and M5Fil.b (2 markers in the own Metal5
fill). `runs/signoff.csv` holds the run's figures, written by `signoff run --record`.

**RTL freeze** is declared at commit 5447ab1. Later RTL changes need a reason from a report,
a review or a failing test, named in the commit.

## Targets and results

Figures are from route 5 (flow of commit c6f0a93, fill of commit cf11576) unless a row says
otherwise. "signoff" means `signoff run signoff/efp_chip.toml`, in full (`build/signoff/efp_chip/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns), setup and hold in every mode at slow and fast | setup +0.029 ns, hold +0.045 ns, worst over func, mbist and shift at the slow, typical and fast corners | route 5, signoff |
| port timing | ADC and spectrum budgets, port registers within 0.6 ns of their clock's mean | all port budgets met; clocks check 36 of 36 | route 5, signoff |
| electrical | slew, capacitance and fanout limits | met on every core pin; 21 bond-pad pins over the SDC's 1 ns under the board load (pending, `tool:`) | route 5, signoff |
| rate | 2 samples and 2D read-modify-writes per cycle (goals 1.99 and 7.96) | 2.000 samples and 9.94 read-modify-writes per cycle | bench run `rate`, signoff |
| bench | every run passes, on RTL and on both netlists | 11 of 11 runs; gatesim 22 of 22 | signoff |
| coverage | 90% of lines and branches | 3 of 3 coverage items pass | signoff |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | signoff, commit bedb9bb |
| push trigger latency | at most 3 core cycles from match to pad | 1 core cycle to the pad register, plus pad delay | RTL, bench offset checks |
| memory BIST | March C- on both ports of every macro, under 40,000 cycles | 20,519 core cycles at the pins on the final netlist; an injected stuck bit in bank 3 is flagged on bank 3 alone | `make checks`, `scripts/mbist_sim.py` |
| scan | 8 chains within 2%, lockup latch at each domain change, each box under 1/4 of the core | 8 chains of 552 and 553 flops (0.18%), 6 lockup latches, boxes 1.8 to 4.5% of the core; all 8 shift on the final netlist | `make checks`, `scripts/check_scan.py`, `scripts/scan_shift_sim.py` |
| power and static IR drop | under 1.6% per rail at the workload's power | 31.2 mW on the bench workload; signoff ir passes on both rails | route 5, signoff |
| scan-shift IR (review S4) | each rail under 2% at 1.25 times the worse of shift and workload power | shift 16.6 mW against a functional 136.8 mW (default activity with every macro reading and writing each cycle, over four times the sign-off's workload power); worst 7.5 mV at 1.25 times (0.70% of 1.08 V) | `make checks`, `scripts/shift_power.tcl` |
| chain leakage | per-region estimate for the delta-IDDQ program | 0.89 to 1.99 uA per chain region, 12.5 uA in all (typical corner) | `make checks`, `scripts/check_scan.py` |
| clock tree | IHP fanout of 8, SRAM clock lead of 0.3 ns (R13) | fanout met; lead 0.361 ns worst at the slow corner (flow); insertion 1.99 to 3.92 ns on clk_core, 2.03 to 3.19 ns on clk_adc (slow) | route 5, `scripts/clock_report.tcl` |
| core shape | 4:1, long side south, 53% utilization | 4812 x 1206 um, 52.85% at floorplan, 55.47% routed | route 5, `scripts/clock_report.tcl` |
| layout | placement, routing, grid, antennas, LVS | all pass; 0 router markers, 0 antenna nets, LVS 25 of 25 | route 5, signoff |
| density | the kit's density rules after fill | pass | route 5, signoff drc |
| DRC | no marker | TM2.bR 7 and M5Fil.b 2 (pending); TopVia2 and slit markers of route 1 gone | route 5, signoff |
| four-state | no output unknown after reset | pass; fails when jtag_trst_n is left high | `scripts/four_state.py` |
| cell count | about 31,000 (planned) | 17,263 mapped cells (19,160 with the flow's buffers) | signoff size |

## Open items

- Bond-pad slew (`tool:` row). The output pads' outside pins are listed under
  `timing.macro_pin`, and the sign-off command then holds their board load to the pads' delay
  tables. The kit's bond-pad instances on the same nets (`IO_BOND_*/pad`) are refused there,
  so they stay held to the SDC's 1 ns (worst 5.6 ns on the 4 mA pads into 5 pF).
  `scripts/check_bond_pads.tcl` stands in: every bond pad is driven by one listed pad and sees
  no worse slew than its outside pin.
- DRC. TM2.bR, the kit's rule for 5 um of space beside TopMetal2 lines wider than 5 um over
  runs of 50 um, is broken by 7 signal wires beside the 6 um core straps. A trial with 4.8 um
  straps (route 6) cleared it, but its moved placement missed setup by 0.367 ns on 8 sequencer
  endpoints, so it was not kept. M5Fil.b is broken by two own Metal5 fill boxes 0.27 and
  0.40 um from other fill. Pad.fR markers are the kit's bond pad against its I/O cell, which
  the sign-off command notes and does not count.
- A clean checkout's `make final` (commit ed00114) rebuilt route 5: the floorplan, placement,
  clock-tree and routed databases have the same hashes, and sign-off timing on its results gave
  the same figures (setup +0.029 ns, hold +0.045 ns). Its global-route database and final GDS
  differ from route 5's in their bytes, which was not looked into. `make signoff` from a clean
  checkout has not run in one piece.
- `signoff/pending` also holds a project row on the specification's `cells = 62000`, which
  states twice the requirements' planned 31,000 cells as the planned size.
- Mutants 3, 8, 20, 21 and 90 survive. None changes a pin behaviour that the specification
  defines at RTL (reasons in the mutant notes of the last bench change, commit bedb9bb).
- There is no ECO stage on the routed database. A trial ECO script on a copy of an earlier
  routed chip repaired hold but took setup from +0.041 to -0.444 ns, since repair timed its
  new nets without wires, so the last fixes were made in the tree and route stages instead.
- The placer pulls the plan's west and east blocks into the channel; no region constraint
  enforces them. 4,725 tie cells (one per tied pin) are left as the flow makes them.
- The SRAM clock lead of 0.3 ns is a slow-corner target, since R13 concerns the slow-corner
  read slack. At the fast corner the lead is smaller and one bank's registers come before its
  macro.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/efp_chip/` |
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing, the finished GDS with seal ring and fill, and the hand-off views |
| `make signoff` | every stage to the GDS, then the whole sign-off (`signoff run signoff/efp_chip.toml`) |
| `make checks` | the own checks on the final layout: scan shift, MBIST with and without a fault, chains and leakage, shift power and IR, clock insertion, bond pads |
| `make ci-place` | placement, then the floorplan and scan checks |
| `make ci` | the CI test command: the function checks of `signoff`, the flow through placement with `signoff --early`, the model tests and the four-state simulation |

`.ci/run` installs what the tests need and calls `make ci`. A stage reruns when the content of
its inputs changes. `signoff run signoff/efp_chip.toml -D results=FOLDER` judges a copy of
the results.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the four-state bench, the scan shift bench and the netlist MBIST bench |
| `model/` | the Python reference model and the generator of the bench's expected data |
| `tests/cases/` | generated expected data (each file names its generator command) |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS configuration, pad map and hook scripts |
| `scripts/` | own checks and the CI runner |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, pad map and design review |
| `runs/` | run table, run records and the layout pictures |
