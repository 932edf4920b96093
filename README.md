# Ocanaridge-EFP

Ocanaridge-EFP is a time-of-flight acquisition chip in IHP SG13G2. It fires a mass
spectrometer's pusher on an irregular sequence of intervals, accumulates the ADC record that
follows each push into the SRAM histogram of that push's place in the sequence, and streams
out the minimum of each bin over all histograms, which removes the records of overlapping
pushes. At the chosen overlap depth D = 5 the chip holds ten two-port 1024x32 SRAMs, ten
accumulate pipelines and about 19,300 cells, runs its core at 103 MHz from a pad, and sits in
a ring of 70 pads on a die of 5538.7 x 1931.6 um.

![Routed layout without fill, cells coloured by unit](runs/final_units.png)

The picture shows release 2.0's routed database without fill cells or wires: the ten macros
in two facing rows, the logic in the channel between them, coloured by unit, the 48
boundary-scan cells (green) along the south strip and in the channel under the north pads,
the pad ring and the seal ring outline. `runs/place_units.png` shows the same placement before
the clock tree.

**Status: release 2.0 is commit 15a856e, and it is not signed off: the sign-off ends SIGNOFF
OPEN on one `tool:` row.** Release 2.0 adds IEEE 1149.1 boundary scan: a 48-cell
boundary-scan register with SAMPLE/PRELOAD and EXTEST, the TAP's updates on the falling TCK
edge, a clk_tck chain around the pad ring and a fourth timing mode, `bscan`
(`runs/release_2_0.rst`, with the trial and failed builds in `runs/boundary_scan.rst`). A
clean checkout of 791a863, whose flow inputs are those of 15a856e, ran `make final`, and
`make signoff` on the same build ended SIGNOFF OPEN with 27 checks passing and electrical open
on the one row of `signoff/pending`, a `tool:` row: the sign-off command refuses the kit's
bond-pad instances as pad pins (tried again on this build), so 21 bond-pad pins stay held to
the SDC's 1 ns slew under the board load, and `scripts/check_bond_pads.tcl` stands in. On the
same build `make checks` and `make antenna-strict` passed, `make views` wrote and read back
every view and the BSDL (VIEWS CHECK PASS), and the release run, `signoff run
signoff/efp_chip.toml --release`, ended SIGNOFF FAIL on electrical alone (the `tool:` row,
which a release does not let stand), with 28 checks and the record (20 of 20) passing. The sign-off
counts no DRC marker with the kit's extra rules, no core pin is over a limit, setup has +0.073
ns at the slow corner (shift mode's `spec_clk` pin, now driven by its boundary multiplexer;
+0.816 ns in func) and hold +0.046 ns. The first build recorded as release 2.0 (6cbfc30)
failed the strict antenna deck on two gate shapes in bank 8 and was withdrawn
(`runs/release_2_0_first_build.rst`); this build adds an ECO diode beside each of the two
nearest pins. The figures below come from the release 2.0 build unless a row says otherwise.
`.ci/run` passed on fresh clones of cb515e4 (557 s) and 51ea107 (594 s), 8 steps each, with an
empty HOME.

**RTL freeze** was declared at commit 5447ab1. Two RTL changes followed, each with its
reason: the sequencer's frame count, from a slack report (commit 5d38f72), and the IEEE 1149.1
boundary-scan register with the TAP's update on the falling TCK edge (commit 9a649f7), since
release 1.4's TAP had no SAMPLE/PRELOAD or EXTEST. The outline of RTL freeze is fixed in the
flow's settings and stayed.

## Targets and results

Each row names its run. "Release run" is `signoff run signoff/efp_chip.toml --release` on the
clean checkout of release 2.0, in full, and "signoff" is `make signoff` on the clean checkout
of the release that the row names. Slack is the worst over func, mbist, shift and bscan at the
slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns), setup and hold in every mode at slow and fast | setup +0.073 ns (shift, `spec_clk` pin against the tester's strobe, slow), +0.816 ns in func; hold +0.046 ns (fast) | release 2.0, signoff |
| port timing | ADC and spectrum budgets, port registers near their clock's mean (the specification's limit for each clock, 0.5 ns on clk_core, 0.6 ns on clk_adc) | all port budgets met; ADC capture setup +2.315 ns (+2.181 ns on the scan-in paths of adc_data[7:0]), spectrum bus +17.199 ns; clocks 41 of 41, the 69 boundary flops listed as clocked apart | release 2.0, signoff |
| push trigger | fixed latency, at most 3 core cycles from sequencer match to pad | `trig_q` 1 cycle after the match, then clock pad to `push_trig` pad within one period, through the boundary multiplexer: output slack +0.824 ns (slow) | release 2.0, signoff |
| SPI | up to 10 MHz, oversampled | every bench run drives SPI mode 0 at 10 MHz | signoff bench |
| boundary scan | IEEE 1149.1 TAP: BYPASS, IDCODE, SAMPLE/PRELOAD and EXTEST over every signal pin but the TAP's; pins under EXTEST within the `bscan` budgets against `jtag_tck` | bench run `bscan` passes on RTL and both netlists; test mode and EXTEST never on together, proved by `scripts/prove_tap.py` (CI); the BSDL run on the final netlist drives 20 of 20 outputs to 0 and 1, floats `spi_miso` and captures 27 of 27 inputs at 0 and 1; EXTEST outputs +3.530 ns (`push_trig`); 48 cells within their distance limits (*Ocanaridge-EFP pad map*) | release 2.0, signoff and `make checks` |
| core and layers | 4:1 rectangle, long side south, Metal1 to TopMetal2 | core 4812.96 x 1205.82 um (3.99:1), routed on Metal1 to TopMetal2 | release 2.0, signoff routing, `scripts/check_floorplan.py` |
| electrical | slew, capacitance and fanout limits | met on every core pin; 21 bond-pad pins over the SDC's 1 ns under the board load (pending, `tool:`) | release 2.0, signoff |
| rate | 2 samples and 8 read-modify-writes per cycle (goals 1.99 and 7.96) | 2.000 samples and 9.94 read-modify-writes per cycle at D = 5 | bench run `rate`, signoff |
| bench | every run passes, on RTL and on both netlists | 12 of 12 runs (17 of 17 items); gatesim 24 of 24 | release 2.0, signoff |
| coverage | 90% of lines and branches | 3 of 3 coverage items pass (on RTL before the release: 98.96% of lines, 98.64% of branches) | release 2.0, signoff |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 (all six drawn in the TAP and boundary register caught) | release 2.0, signoff |
| cells | 17,300 planned, set at 34,600 in the specification's limits | 19,342 cells with the flow's buffers (release 1.4: 19,047) | release 2.0, signoff size |
| outline | die at most 10,700,000 um2, fixed at RTL freeze | 5538.72 x 1931.58 um (10,698,481 um2), core 4812.96 x 1205.82 um, unchanged | release 2.0, signoff goals, `scripts/check_floorplan.py` |
| utilization | 53% at the floorplan | 55.40% routed (release 1.4: 52.88% at the floorplan, 55.19% routed) | release 2.0, `make checks` |
| power | workload power over the full-rate window | 114.4 mW (release 1.4: 114.2 mW) | release 2.0, signoff power |
| static IR drop | under 1.6% per rail at the workload's power | 0.62% on VSS (6.67 mV) and 0.49% on VDD (5.32 mV) | release 2.0, signoff ir |
| scan-shift IR (review S4) | each rail under 2% at 1.25 times the worse of shift and workload | workload 111.5 mW (traced on the final netlist), shift 16.3 mW; worst 8.31 mV on VSS at 1.25 times (0.77% of 1.08 V). At the workload the script gives 5.30 mV on VDD and 6.65 mV on VSS, against the sign-off's 5.32 and 6.67 mV | `make checks` on release 2.0, `scripts/shift_power.tcl` (`runs/ir_compare.rst`) |
| memory BIST | March C- on both ports of every macro, under 40,000 cycles | 20,480 cycles of march at the macro pins, DONE 20,519 core cycles after the TCK edge that sets RUN on the final netlist (the RTL bench polls every 2 us and first reads DONE at 20,663); an injected stuck bit in bank 3 is flagged on bank 3 alone | `make checks` on release 2.0, signoff bench |
| scan | 8 chains within 2%, lockup latch at each domain change, each chain's box under a quarter of the core | 8 chains of 553 flops, 7 lockup latches, largest box 11.5% of the core; the TAP and boundary flops on no chain; all 8 shift on the final netlist, and the shift fails with two chain links exchanged or with the scan enable's test mode inverted | `make checks` on release 2.0 |
| chain leakage | per-region estimate for the delta-IDDQ program | 12.4 uA in all at the typical corner, 70.4 uA at 125 C, estimates from the Liberty leakage tables; the 61 TAP and 69 boundary flops lie in no region | `make views` on release 2.0, *Ocanaridge-EFP production test* |
| four-state | no output unknown from power-up with `jtag_trst_n` low (review B5) | pass on RTL (CI on a fresh clone of cb515e4) and on release 2.0's final netlist; with TRST high from power-up or the core reset left out, both fail | `scripts/four_state.py` |
| clock tree | IHP fanout of 8, SRAM clock lead of 0.3 ns (R13) | see the clock table below | `make checks`, `scripts/clock_report.tcl` |
| layout | placement, routing, grid, antennas, LVS | all pass; 0 antenna nets, LVS 25 of 25 (the SRAM, pad, bond-pad and I/O filler cells as the kit's black boxes); the strict antenna deck flags no gate shape | release 2.0, signoff and `make antenna-strict` |
| DRC | no marker | 0 markers with the kit's extra rules (5,604 s); density passes; 842 Pad.fR markers inside the kit's bond pads and I/O cells are not counted by the sign-off | release 2.0, signoff drc |

Clock insertion at the pins of each clock's registers, from `scripts/clock_report.tcl` on
release 2.0 (`make checks`):

| clock | corner | pins | min (ns) | mean (ns) | max (ns) | skew (ns) |
|---|---|---|---|---|---|---|
| clk_core | slow | 4,040 | 2.073 | 3.001 | 3.225 | 1.152 |
| clk_core macro pins | slow | 40 | 2.073 | 2.155 | 2.224 | 0.151 |
| clk_adc | slow | 382 | 2.217 | 3.073 | 3.301 | 1.083 |
| clk_tck | slow | 134 | 1.602 | 3.045 | 4.944 | 3.342 |
| clk_spec | slow | 37 | 5.252 | 5.314 | 5.517 | 0.265 |
| clk_core | fast | 4,040 | 0.948 | 1.405 | 1.537 | 0.589 |
| clk_core macro pins | fast | 40 | 0.948 | 1.031 | 1.093 | 0.145 |
| clk_adc | fast | 382 | 1.004 | 1.358 | 1.451 | 0.446 |
| clk_tck | fast | 134 | 0.736 | 1.430 | 2.430 | 1.693 |
| clk_spec | fast | 37 | 2.347 | 2.384 | 2.506 | 0.158 |

The macro clock pins lead the registers, as R13 asks: at the slow corner they reach at most
2.224 ns and the registers start at 2.787 ns. Without them, clk_core's registers run from
2.787 to 3.225 ns; the latest are the readout's gated branch (3.040 to 3.225 ns), and the
accumulator branches lie within 2.952 to 3.138 ns. Release 1.4's clk_core ran from 1.998 to
3.319 ns (skew 1.321 ns) with its registers from 2.673 ns; the boundary cells' `clk` tap,
which joins the clock wire ahead of the root buffers, left the tree's skew lower, not higher
(review B2). clk_tck's spread of 3.3 ns at the slow corner is the chain around the pad ring,
which clocks each boundary cell no later than the cell that shifts into it (release 1.4: 64
pins on the TAP alone, skew 0.818 ns).

## Closed since route 5

- Strict antenna deck on release 2.0: the first build failed it on two gate shapes inside
  bank 8's macro (ratio 243.6 on Metal3); with ECO diodes beside `A_ADDR[5]` and
  `A_BIST_ADDR[5]` of bank 8 the release build passes it (`runs/release_2_0.rst`).
- Test mode and EXTEST are never on together once TRST* has been low (review B5):
  `scripts/prove_tap.py` proves it by k-induction (SymbiYosys, depth 64, both TCK edges and
  the asynchronous TRST* modelled) on a copy of the TAP with the property added, and with the
  clear of the scan mode bit on EXTEST left out of the copy the proof fails at step 41. Both
  runs are in `make ci`; the bench run `bscan` shows the same at the pins.
- IEEE 1149.1 boundary scan (release 2.0): SAMPLE/PRELOAD and EXTEST over 48 cells beside
  their pads, updates on the falling TCK edge, a BSDL written from the final netlist and read
  back by a netlist run, and the `bscan` mode closed at every corner (`runs/release_2_0.rst`).
- Setup margin: +0.029 to +0.660 ns, from an RTL change in the sequencer, gated clock branches
  balanced after the tree (225 to 39 hold buffers) and scan inputs taken off the ADC pads'
  delay cells (`runs/route_7_8.rst`, with the ten worst paths before and after).
- DRC: TM2.bR (7 markers) with 4.8 um TopMetal2 straps, and M5Fil.b (2) with the own fill kept
  0.5 um from all other fill.
- An ECO stage (`make eco`) on the routed database, with each corner extracted and timed on its
  own; on route 6 it took setup from -0.367 to +0.079 ns, and on releases 1.1 and 1.2 it
  cleared 14 slew misses and 2 antenna nets.
- Power over the workload's full-rate window (114.2 mW on releases 1.3 and 1.4, 79.1 mW of it
  in the macros, against the Liberty's 84.6 mW for ten banks reading and writing every cycle),
  and the scan-shift IR check on the traced workload.
- Clock insertion by branch in `scripts/clock_report.tcl`; the readout's gated branch no longer
  comes 0.7 ns late, and since release 1.1 no macro clock pin hangs on a leaf far from its
  macro, so the SRAM lead step adds no buffer and bank 5's registers are no longer 0.45 ns late
  (`runs/release_1_1.rst`).
- Mutant 90 is caught (20 of 20 in control logic); coverage runs in CI.
- Repeatability: clean checkouts of b88fd55, cffc960 and 5f9d12b rebuilt route 8's
  floorplan, placement, clock-tree, global-route and routed databases, final GDS and netlist
  with the same hashes (`runs/route_7_8.rst`).
- The four-state run now fails on the final netlist as well as on RTL when the TAP reset or
  the core reset is left out; before, the bench's declared-low resets acted as a reset of
  no width on the netlist's flops.
- The corner blocks stay in the channel, with the figures of two region trials in the
  specification's floorplan section.
- Hand-off views and test program data, read back by `make views` on releases 1.0 to 1.4 and
  2.0 (VIEWS CHECK PASS), with the production test and integration notes in `doc/`, which name
  the release of each figure. Since release 1.2 the Liberty views leave out the constraints'
  board driver, which `write_timing_model` had counted into every arc (0.36 ns on `adc_clk`).
- The release run's record check passes (releases 1.2 to 1.4 and 2.0).
- The own IR check read lower than the sign-off (4.98 against 5.44 mV on VDD, 4.86 against
  6.64 mV on VSS on release 1.3) because it fed each rail over the pad straps, and the solver
  joins a source only to TopMetal2, so the VSS pads' TopMetal1 straps carried no current. It
  feeds each rail at its supply pads' bond pads since release 1.4, and comes within 0.07 mV of
  the sign-off at every cell pin (`runs/ir_compare.rst`).
- Antennas under the kit's deck with a diode counted only on the layers where it is joined
  (`make antenna-strict`). On release 1.2's GDS it flagged 12 gate shapes over the ratio of
  200 (cumulative ratios 203 to 255) on four nets whose drivers join only on Metal4 or Metal5:
  three behind address pins inside banks 8 and 9 and one flop's reset input. The ECO stage puts
  a diode beside each of the four pins (`runs/antenna_diodes.rst`), and the deck passes on
  release 1.3's GDS (`runs/release_1_3.rst`). The pins are named in `flow/eco.mk`, so a change
  that moves the routing needs the deck again.

## Open items

- Bond-pad slew (`tool:` row, tried again with signoff 1.6d on release 2.0's build). The
  output pads' outside pins are listed under `timing.macro_pin`, and the sign-off command then
  holds their board load to the pads' delay tables. The kit's bond-pad instances on the same
  nets (`IO_BOND_*/pad`) are refused there ("matches no macro or pad pin"; the platform's `bondpad_70x70` LEF is CLASS
  COVER and has no Liberty), so they stay held to the SDC's 1 ns (worst 5.6 ns on the 4 mA
  pads into 5 pF). `scripts/check_bond_pads.tcl` stands in: every bond pad is driven by one
  listed pad and sees no worse slew than its outside pin.
- Setup margin fell from +0.461 ns on release 1.4 to +0.073 ns on release 2.0. The worst
  item is shift mode's `spec_clk` pin against the tester's strobe, 10 ns before the rising
  edge of a 40 ns shift clock: the path now ends in the boundary multiplexer, an
  `sg13g2_mux2_2` that drives the 16 mA pad with a 0.28 ns slew, where release 1.4 drove it
  from an `sg13g2_buf_16` (0.04 ns), and the pad's delay rose with it. The plan keeps the
  multiplexer as the last cell before each pad, and the kit has no stronger two-input
  multiplexer. A second driver beside the multiplexer cost another 0.30 ns and missed by
  0.064 ns on a trial build (`runs/boundary_scan.rst`). In func the worst path is release 1.4's
  readout path (`u_readout.bin_q[0]`, merged with `ro_parity_q`, to `running_q[1][19]`),
  now at +0.816 ns after a different placement and repair; its fan-out of five levels of
  `sg13g2_buf_1` is unchanged in the RTL (`runs/eco_margin_trial.rst` tried a deeper ECO on
  release 1.3).
- The lock check is not applicable in a clean clone, which lies outside the workspace that
  holds the locked limits. In the workspace `signoff lock` passes on the same limits file.
- The timing logs of every mode carry STA-1010 warnings ("no common period") for clk_core with
  clk_adc and with clk_tck. The SDCs bound every path between clk_core and either of them by a
  `set_max_delay` of one core period. An earlier version of this list said that paths from
  `adc_data` to a scan chain's first flop in the clk_spec domain were held to a bound of about
  2,988 ns. A probe by hand on release 1.0's database (not part of `make`; OpenROAD at the
  slow corner with the sign-off's parasitics and each mode's SDC) found no path from clk_adc
  to clk_spec, and no endpoint in func, mbist or shift whose required time exceeds 100 ns.
- Mutants 3, 9, 22 and 23 survive, and the 'all' draw meets its bar of 26 of 30 exactly; the
  boundary scan moved the draw, and these are release 1.4's survivors 3, 8, 20 and 21 under new
  numbers. All six mutants drawn in the TAP and the boundary register are caught. By reading
  the RTL, none of the survivors changes an output of the RTL; mutant 22's change (the scan
  enable's test mode inverted) is caught by the scan shift simulation on the final netlist,
  which `make checks` runs as a bad input, and the FIFO reset sweeps catch a synchronizer that
  keeps its contents through reset but not mutant 23 (`runs/mutants.rst`). A bench check on
  internal signals is refused by the sign-off's design check. None was proved equivalent.
- The functional power figures come from zero-delay runs. A timed run of the workload on the
  final netlist of a clean build of 04e1901, which has release 1.4's hashes, with SDF delays
  at the slow corner, adds 0.15 mW (0.14%) over the full-rate window, most of it in logic
  ahead of the FIFO and accumulators (`runs/glitch_power.rst`). Only one corner and one seed
  were run, without OCV, and a glitch is counted at full swing. On release 2.0's hashes it
  adds 0.127 mW (0.11%), from an incremental build of the release commit's flow inputs.
- ACQ_RESET, made by two SPI writes, is never shorter than about 4.2 us against its minimum of
  8 core cycles. The readout-handshake reset sweeps meet all 44 combinations of bin-period
  cycle and formatter lag (`runs/reset_sweeps.rst`). The sign-off's bench and gatesim run
  both sweeps on the RTL and on release 2.0's two netlists (pass); the bad-input copies of
  that record were run after release 1.4 only.
- In zero-delay RTL simulation the formatter takes a request made on a core edge that is also a
  `clk_spec` edge on that same edge, one `clk_spec` period earlier than the chip, where the
  constraints time that edge as a hold check. The RTL bench thus sees formatter lags of 0 to 3
  core cycles where the chip has 1 to 4; the zero-delay netlist runs were not probed. The
  handshake waits for the acknowledge, and the timed workload run of `runs/glitch_power.rst`
  passes its bench; the reset sweeps were not run with delays.
- The SRAM clock lead of 0.3 ns is a slow-corner target, since R13 concerns the slow-corner
  read slack. At the fast corner the lead is smaller: on release 1.1 the macro clock pins
  reach at most 1.068 ns and the pipeline registers start at 1.278 ns; the clock-tree stage's
  own report gives a worst fast-corner lead of 0.094 ns (bank 9).
- The readout's gated branch spans 2.871 to 3.319 ns at the slow corner (0.448 ns), the widest
  of the gated branches; it is not balanced inside.
- 4,736 tie cells (4,402 tie-high and 334 tie-low, one per tied pin) are left as the flow
  makes them.
- The Liberty views carry no arc for the spectrum bus, whose clock is made inside the chip;
  its pin timing is given in the integration notes.
- Boundary scan departs from IEEE 1149.1 where the kit's pads give no choice: the input pads
  have no pull-up or pull-down, so an undriven `jtag_tms`, `jtag_tdi` or `jtag_trst_n` does not
  read 1, and with no power-on reset the EXTEST select can power up set. Boards drive
  `jtag_trst_n` low from power-up and pull TMS and TDI high (*Ocanaridge-EFP integration notes*,
  JTAG and boundary scan). The IDCODE's manufacturer field is 0.
- The `bscan` pin budgets give the other devices on the board 10 ns each way, as for the probe
  on TDI and TDO; a board with slower parts needs a slower TCK. An acquisition that overlaps
  EXTEST is not valid, since the ADC receiver then takes the board's test values.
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
| `make signoff` | every stage to the GDS, then the whole sign-off with its record (`signoff run signoff/efp_chip.toml --record`) and, beside it on the same build, `make checks` followed by `make antenna-strict`; it fails if any of them fails |
| `make checks` | the own checks on the final layout: scan shift, MBIST with and without a fault, four-state, SAMPLE/PRELOAD and EXTEST from the BSDL, chains and leakage, the traced workload and shift power with IR, clock insertion by branch, bond pads |
| `make views` | the hand-off views (with the BSDL and the `bscan` constraints) and the test program data, read back against the sign-off's timing |
| `make antenna-strict` | the kit's antenna deck with a diode counted only on the layers where it is joined, on the final GDS (about an hour) |
| `make place-image`, `make final-image` | the pictures, cells coloured by unit |
| `make ci-place` | placement, then the floorplan and scan checks |
| `make ci` | the CI test command: the function checks of `signoff` (lock, design, bench, mutants, coverage), the flow through placement with `signoff --early`, the model tests, the four-state simulation and the TAP proof, each with its bad input |

`.ci/run` installs what the tests need and calls `make ci`. A stage reruns when the content of
its inputs changes. Run one `make` at a time in a build folder: two at once can both start a stage
that is out of date. `signoff run signoff/efp_chip.toml -D results=FOLDER` judges a copy of
the results.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the four-state bench, the scan shift bench, the netlist MBIST bench and the BSDL netlist bench |
| `model/` | the Python reference model and the generator of the bench's expected data |
| `tests/cases/` | generated expected data (each file names its generator command) |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS configuration, pad map and hook scripts |
| `scripts/` | own checks, the views and the CI runner |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, pad map, design review, test and integration notes |
| `runs/` | run table, run records and the layout pictures |
