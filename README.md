# Ocanaridge-EFP

Ocanaridge-EFP is a time-of-flight acquisition chip in IHP SG13G2. It fires a mass
spectrometer's pusher on an irregular sequence of intervals, accumulates the ADC record that
follows each push into the SRAM histogram of that push's place in the sequence, and streams
out the minimum of each bin over all histograms, which removes the records of overlapping
pushes. At the chosen overlap depth D = 5 the chip holds ten two-port 1024x32 SRAMs, ten
accumulate pipelines and about 17,200 cells, runs its core at 103 MHz from a pad, and sits in
a ring of 70 pads on a die of 5538.7 x 1931.6 um.

![Routed layout without fill, cells coloured by unit](runs/final_units.png)

The picture shows release 1.0's routed database without fill cells or wires: the ten macros
in two facing rows, the logic in the channel between them, coloured by unit, the pad ring and
the seal ring outline. `runs/place_units.png` shows the same placement before the clock tree.

**Status: release 1.0 is commit 5f9d12b, and it is not signed off.** A clean checkout of
5f9d12b ran `make final`, `make signoff`, `make checks`, `signoff run
signoff/efp_chip.toml --release` and `make views` (`runs/release_1_0.rst`). `make signoff`
ended SIGNOFF OPEN with 27 checks passing and electrical open, and the release run ended
SIGNOFF FAIL on the same item, since the release bars allow nothing open. The one row in
`signoff/pending` is a `tool:` row: the sign-off command refuses the kit's bond-pad instances
as pad pins, so 21 bond-pad pins stay held to the SDC's 1 ns slew under the board load, and
`scripts/check_bond_pads.tcl` stands in. `make checks` and `make views` passed on the same
build. No DRC marker is left, no core pin is over a limit, and setup has +0.660 ns at the
slow corner. The figures below come from that build unless a row says otherwise.

**RTL freeze** was declared at commit 5447ab1. One RTL change followed, with its reason from
a slack report (commit 5d38f72, the sequencer's frame count); the outline of RTL freeze is
fixed in the flow's settings.

## Targets and results

Figures are from release 1.0 (clean checkout of commit 5f9d12b, `make signoff`, `make
checks` and `make views`). "signoff" means `signoff run signoff/efp_chip.toml --record`, in
full. Slack is the worst over func, mbist and shift at
the slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns), setup and hold in every mode at slow and fast | setup +0.660 ns (func, slow), hold +0.050 ns (fast) | release 1.0, signoff |
| port timing | ADC and spectrum budgets, port registers near their clock's mean (the sign-off's limit for each clock, 0.5 ns on clk_core, 0.6 ns on clk_adc) | all port budgets met; worst ADC capture setup +2.522 ns, spectrum bus +17.730 ns; clocks 36 of 36 | release 1.0, signoff |
| electrical | slew, capacitance and fanout limits | met on every core pin; 21 bond-pad pins over the SDC's 1 ns under the board load (pending, `tool:`) | release 1.0, signoff |
| rate | 2 samples and 8 read-modify-writes per cycle (goals 1.99 and 7.96) | 2.000 samples and 9.94 read-modify-writes per cycle at D = 5 | bench run `rate`, signoff |
| bench | every run passes, on RTL and on both netlists | 11 of 11 runs (16 of 16 items); gatesim 22 of 22 | release 1.0, signoff |
| coverage | 90% of lines and branches | 3 of 3 coverage items pass | release 1.0, signoff |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | release 1.0, signoff |
| cells | 17,300 planned, set at 34,600 in the specification's limits | 17,204 mapped cells (19,047 with the flow's buffers) | release 1.0, signoff size |
| outline | die at most 10,700,000 um2, fixed at RTL freeze | 5538.72 x 1931.58 um (10,698,481 um2), core 4812.96 x 1205.82 um | release 1.0, signoff goals, `scripts/check_floorplan.py` |
| utilization | 53% at the floorplan | 52.88% at the floorplan, 55.32% routed | release 1.0 |
| power | workload power over the full-rate window | 115.8 mW, 79.1 mW of it in the macros | release 1.0, signoff power |
| static IR drop | under 1.6% per rail at the workload's power | 0.64% on VSS (6.91 mV) and 0.51% on VDD (5.51 mV) | release 1.0, signoff ir |
| scan-shift IR (review S4) | each rail under 2% at 1.25 times the worse of shift and workload | workload 112.5 mW (traced on the final netlist), shift 16.5 mW; worst 6.39 mV on VSS at 1.25 times (0.59% of 1.08 V) | `make checks`, `scripts/shift_power.tcl` |
| memory BIST | March C- on both ports of every macro, under 40,000 cycles | 20,519 core cycles at the pins on the final netlist (the RTL bench reports 20,663 by its own count); an injected stuck bit in bank 3 is flagged on bank 3 alone | `make checks`, signoff bench |
| scan | 8 chains within 2%, lockup latch at each domain change | 8 chains of 553 flops, 6 lockup latches; all 8 shift on the final netlist | `make checks` |
| chain leakage | per-region estimate for the delta-IDDQ program | 12.4 uA in all at the typical corner, 70.2 uA at 125 C | `make views`, *Ocanaridge-EFP production test* |
| four-state | no control output unknown after reset | pass on RTL (CI) and on the final netlist; with the TAP reset or the core reset left out, both fail | `scripts/four_state.py` |
| clock tree | IHP fanout of 8, SRAM clock lead of 0.3 ns (R13) | see the clock table below | `make checks`, `scripts/clock_report.tcl` |
| layout | placement, routing, grid, antennas, LVS | all pass; 0 router markers, 0 antenna nets, LVS 25 of 25 | release 1.0, signoff |
| DRC | no marker | 0 markers with the kit's extra rules; density passes; 842 Pad.fR markers inside the kit's bond pads and I/O cells are not counted by the sign-off | release 1.0, signoff drc |

Clock insertion at the pins of each clock's registers, from `scripts/clock_report.tcl` on
release 1.0 (`make checks`):

| clock | corner | pins | min (ns) | mean (ns) | max (ns) | skew (ns) |
|---|---|---|---|---|---|---|
| clk_core | slow | 4,041 | 1.986 | 2.927 | 3.449 | 1.463 |
| clk_core macro pins | slow | 40 | 1.986 | 2.108 | 2.371 | 0.385 |
| clk_adc | slow | 380 | 2.014 | 2.885 | 3.097 | 1.083 |
| clk_tck | slow | 64 | 1.978 | 2.072 | 2.794 | 0.816 |
| clk_spec | slow | 37 | 4.259 | 4.263 | 4.273 | 0.014 |
| clk_core | fast | 4,041 | 0.916 | 1.352 | 1.575 | 0.659 |
| clk_core macro pins | fast | 40 | 0.916 | 0.989 | 1.134 | 0.218 |
| clk_adc | fast | 380 | 0.917 | 1.283 | 1.373 | 0.455 |
| clk_tck | fast | 64 | 0.894 | 0.944 | 1.240 | 0.346 |
| clk_spec | fast | 37 | 1.918 | 1.922 | 1.927 | 0.009 |

The macro clock pins lead the registers by the 0.3 ns target of R13, as designed. The rest of
clk_core's spread comes from the SRAM lead buffers, which hold each bank's pipeline registers
behind its macro (bank 5's by 0.45 ns, open item below). On route 5 clk_core ran from 1.988 to
3.921 ns at the slow corner, with the readout's gated branch 0.7 ns late.

## Closed since route 5

- Setup margin: +0.029 to +0.660 ns, from an RTL change in the sequencer, gated clock branches
  balanced after the tree (225 to 39 hold buffers) and scan inputs taken off the ADC pads'
  delay cells (`runs/route_7_8.rst`, with the ten worst paths before and after).
- DRC: TM2.bR (7 markers) with 4.8 um TopMetal2 straps, and M5Fil.b (2) with the own fill kept
  0.5 um from all other fill.
- An ECO stage (`make eco`) on the routed database, with each corner extracted and timed on its
  own; on route 6 it took setup from -0.367 to +0.079 ns, on the release build it cleared 8
  slew misses.
- Power over the workload's full-rate window (115.8 mW, 79.1 mW of it in the macros, against
  the Liberty's 84.6 mW for ten banks reading and writing every cycle), and the scan-shift IR
  check on the traced workload.
- Clock insertion by branch in `scripts/clock_report.tcl`; the readout's gated branch no longer
  comes 0.7 ns late.
- Mutant 90 is caught (20 of 20 in control logic); coverage runs in CI.
- Repeatability: clean checkouts of b88fd55, cffc960 and 5f9d12b rebuilt route 8's
  floorplan, placement, clock-tree, global-route and routed databases, final GDS and netlist
  with the same hashes (`runs/route_7_8.rst`).
- The four-state run now fails on the final netlist as well as on RTL when the TAP reset or
  the core reset is left out; before, the bench's declared-low resets acted as a reset of
  no width on the netlist's flops.
- The corner blocks stay in the channel, with the figures of two region trials in the
  specification's floorplan section.
- Hand-off views and test program data, read back by `make views` on release 1.0 (VIEWS
  CHECK PASS), with the production test and integration notes in `doc/`.

## Open items

- Bond-pad slew (`tool:` row, tried again with signoff 1.6d). The output pads' outside pins
  are listed under `timing.macro_pin`, and the sign-off command then holds their board load to
  the pads' delay tables. The kit's bond-pad instances on the same nets (`IO_BOND_*/pad`) are
  refused there ("matches no macro or pad pin"), so they stay held to the SDC's 1 ns (worst
  5.6 ns on the 4 mA pads into 5 pF). `scripts/check_bond_pads.tcl` stands in: every bond pad
  is driven by one listed pad and sees no worse slew than its outside pin.
- Release 1.0 is not signed off: its release run ended SIGNOFF FAIL on the bond-pad row
  above, and that run's DRC left out the kit's extra rules, which `make signoff`'s DRC ran.
- The lock check is not applicable in a clean clone, which lies outside the workspace that
  holds the locked limits. In the workspace `signoff lock` passes on the same limits file.
- Bank 5's accumulator registers reach their clock 0.45 ns after the free-running tree,
  behind five SRAM lead buffers that keep them 0.35 ns after bank 5's macro, whose clock
  comes late among the ten (`runs/route_7_8.rst`). It costs no timing check; moving late
  macro clocks up the tree instead of delaying their registers is not done.
- Under `constraints/efp_chip_func.sdc`, paths from `adc_data` to a scan chain's first flop
  in the clk_spec domain have no common period with clk_adc (STA-1010), so they are held to a
  bound of about 2,988 ns. The flow's SDC has a false path for them; the sign-off modes do
  not. They are met on the release build.
- Mutants 3, 8, 20 and 21 survive, and the 'all' draw meets its bar of 26 of 30 exactly. By
  reading the RTL, none of them changes an output of the RTL; mutant 20 is caught by the scan
  shift simulation on a netlist with the same change, and the FIFO reset sweeps added for
  mutant 21 catch a synchronizer that keeps its contents through reset but not the mutant
  (`runs/mutants.rst`). None was proved equivalent.
- The functional power figures come from a zero-delay run, so glitch power is left out.
- The SRAM clock lead of 0.3 ns is a slow-corner target, since R13 concerns the slow-corner
  read slack. At the fast corner the lead is smaller: on release 1.0 the macro clock pins
  reach at most 1.134 ns and the registers behind the lead buffers from 1.318 ns, but the
  clock-tree stage's own report gave bank 5 a lead of -0.101 ns there.
- 4,736 tie cells (4,402 tie-high and 334 tie-low, one per tied pin) are left as the flow
  makes them.
- The Liberty views carry no arc for the spectrum bus, whose clock is made inside the chip;
  its pin timing is given in the integration notes.
- The design review's cases were worked at D = 4 and not again at D = 5; the runs that cover
  them are at D = 5.
- The sign-off's equivalence check compares only with `scan_en` = 0 and leaves out
  `spec_data[7:0]`, which carry the scan outputs; the scan shift simulation covers those
  pins in test mode.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/efp_chip/` |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the ECO on the routed database, and the finished GDS with seal ring and fill |
| `make signoff` | every stage to the GDS, then the whole sign-off with its record (`signoff run signoff/efp_chip.toml --record`) |
| `make checks` | the own checks on the final layout: scan shift, MBIST with and without a fault, chains and leakage, the traced workload and shift power with IR, clock insertion by branch, bond pads |
| `make views` | the hand-off views and the test program data, read back against the sign-off's timing |
| `make place-image`, `make final-image` | the pictures, cells coloured by unit |
| `make ci-place` | placement, then the floorplan and scan checks |
| `make ci` | the CI test command: the function checks of `signoff` (lock, design, bench, mutants, coverage), the flow through placement with `signoff --early`, the model tests and the four-state simulation |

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
| `scripts/` | own checks, the views and the CI runner |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, pad map, design review, test and integration notes |
| `runs/` | run table, run records and the layout pictures |
