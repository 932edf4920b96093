# Ocanaridge-EFP

Ocanaridge-EFP is a time-of-flight acquisition chip in IHP SG13G2. It fires a mass
spectrometer's pusher on an irregular sequence of intervals, accumulates the ADC record that
follows each push into the SRAM histogram of that push's place in the sequence, and streams
out the minimum of each bin over all histograms, which removes the records of overlapping
pushes. At the chosen overlap depth D = 5 the chip holds ten two-port 1024x32 SRAMs, ten
accumulate pipelines and about 19,500 cells, runs its core at 103 MHz from a pad, and sits in
a ring of 70 pads on a die of 5538.7 x 1931.6 um.

![Routed layout without fill, cells coloured by unit](runs/final_units.png)

The picture shows release 2.2's routed database without fill cells or wires (release 2.3 adds
three diode cells to it, and the supply grid, whose ring release 2.4 narrows, is not drawn): the ten macros
in two facing rows, the logic in the channel between them, coloured by unit, the 48
boundary-scan cells (green), the 130 spare groups (dark red), the ID cells (blue, beside the
TAP's data register) and the decap (light blue), whose floor shows as a regular grid among the
logic of the channel, the pad ring and the seal ring outline. `runs/place_units.png` shows the
same placement before the clock tree.

**Status: release 2.4 (release commit 3b80c3b, flow inputs of 0ad2577) is SIGNOFF OPEN and
not signed off: its one open item is the bond-pad `tool:` row.** Release 2.4 is release 2.3's
routed database with the core ring's two TopMetal2 lines on the north and south sides cut
back to 5.0 um apart in the final stage, for the kit's rule TM2.bR; a clean build from
synthesis gave release 2.3's databases up to the ECO. `make signoff` ran as one command on the
release's build and passed (`runs/release_2_4.rst`). The figures below come from release 2.4
unless a row names another run.

**RTL freeze** was declared at commit 5447ab1. Four RTL changes followed, each with its
reason: the sequencer's frame count, from a slack report (commit 5d38f72), the IEEE 1149.1
boundary-scan register with the TAP's update on the falling TCK edge (commit 9a649f7), since
release 1.4's TAP had no SAMPLE/PRELOAD or EXTEST, the metal-programmable revision
(commit cfc8307), since release 2.0's revision was synthesised logic that a metal change could
not move and the host could not read, and the START judgment under the core reset (commit
32b1d25), since a START refused in the acquisition reset did not set INTERVAL_SHORT. The outline of RTL freeze is fixed in the
flow's settings and stayed.

## Targets and results

Each row names its run: "signoff" is `signoff run signoff/efp_chip.toml --record` on the build
of the release that the row names, and a `make` target is that target's run on the same build.
Slack is the worst over func, mbist, shift and bscan at the
slow, typical and fast corners, with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns), setup and hold in every mode at slow and fast | setup +0.466 ns (func and mbist, `push_trig` pin, slow), +0.207 ns in shift (`spec_clk` pin), +0.801 ns in bscan (readout's `bin_q[0]` to bank 0's `a_addr[0]`); hold +0.065 ns in every mode at the fast corner (bank 7's scan link from `b_dout_q[14]` into `b_din[14]`), and at the slow corner +0.093 ns in func and mbist (`adc_data[3]` into `rise_q[3]`) and +0.198 ns in shift and bscan | release 2.4, signoff |
| port timing | ADC and spectrum budgets with `adc_clk` at 51.5 MHz (19.416 ns), port registers near their clock's mean (the specification's limit for each clock, 0.5 ns on clk_core, 0.583 ns on clk_adc) | all port budgets met; ADC capture setup +2.111 ns and hold +0.093 ns, spectrum bus setup +14.789 ns and hold +0.967 ns; clocks 41 of 41 | release 2.4, signoff |
| push trigger | fixed latency, at most 3 core cycles from sequencer match to pad | `trig_q` 1 cycle after the match, then clock pad to `push_trig` pad within one period, through the boundary multiplexer: output slack +0.466 ns (slow) | release 2.4, signoff |
| SPI | up to 10 MHz, oversampled | every bench run drives SPI mode 0 at 10 MHz | signoff bench |
| boundary scan | IEEE 1149.1 TAP: BYPASS, IDCODE, SAMPLE/PRELOAD and EXTEST over every signal pin but the TAP's; pins under EXTEST within the `bscan` budgets against `jtag_tck` | bench run `bscan` passes on RTL and both netlists; test mode and EXTEST never on together, proved by `scripts/prove_tap.py` (CI); the BSDL run on the final netlist drives 20 of 20 outputs to 0 and 1, floats `spi_miso` and captures 27 of 27 inputs at 0 and 1; the `bscan` mode meets setup and hold at every corner (+0.801 ns at the slow corner) | release 2.4, signoff and `make checks` |
| revision | metal-programmable, read through IDCODE and SPI | IDCODE 0x3EF04001 and REVISION 3 on RTL and both netlists (bench), on the final netlist (MBIST run); the layout reads 3 from the ID cells (`scripts/check_spares.py`) | release 2.4, signoff and `make checks` |
| spare cells | every cell within 150 um of a spare group | 130 groups of 20 (2,600 cells), 30,889 cells within 144.0 um; 8 chains of 552 to 553 with the 260 spare flops off them | release 2.4, `make checks` |
| decap | every free site of the channel band and strip, at least 5 pF in each 100 um window of the channel, plain fill at most 8% | 94,095 `decap_8` and 5,562 `decap_4`, 3.27 nF at the slow corner; windows from 7.50 pF to a mean of 15.91 pF; plain fill 5.76% | release 2.4, `make checks` |
| core and layers | 4:1 rectangle, long side south, Metal1 to TopMetal2 | core 4812.96 x 1205.82 um (3.99:1), routed on Metal1 to TopMetal2 | release 2.4, signoff figures and routing; `scripts/check_floorplan.py` on release 2.1 |
| electrical | slew, capacitance and fanout limits | 12 slew items open, pending on the `tool:` row: in each mode and corner the 21 bond-pad pins and no other pin are over the SDC's 1 ns under the board load (worst 5.595 ns slow, 3.626 ns typical, 2.537 ns fast); capacitance, fanout and port buffers pass; `make slew-items` passes | release 2.4, signoff and `make slew-items` |
| rate | 2 samples and 8 read-modify-writes per cycle (goals 1.99 and 7.96) | 2.000 samples and 9.94 read-modify-writes per cycle at D = 5, with `adc_clk` at half the core clock | release 2.4, signoff goals (bench run `rate`) |
| bench | every run passes, on RTL and on both netlists | 12 of 12 runs (17 of 17 items), `reset_acq` with the START refused in the acquisition reset; gatesim 24 of 24 | release 2.4, signoff |
| coverage | 90% of lines and branches | 3 of 3 coverage items pass | release 2.4, signoff |
| mutants | 26 of 30, 14 of 20 in control logic | 2 of 2 items pass (survivors 3, 9, 22 and 23) | release 2.4, signoff |
| cells | 17,300 planned, set at 34,600 in the specification's limits | 19,576 cells with the flow's buffers in the synthesised netlist, 17,659 without buffers and ties; the spare groups (2,600), decap and fill come after synthesis | release 2.4, signoff size |
| outline | die at most 10,700,000 um2, fixed at RTL freeze | 5538.72 x 1931.58 um (10,698,481 um2), core 4812.96 x 1205.82 um, unchanged | release 2.4, signoff goals; `scripts/check_floorplan.py` on release 2.1 |
| utilization | 53% at the floorplan | 56.41% routed, decap and fill left out | release 2.4, `scripts/clock_report.tcl` |
| power | workload power over the full-rate window | 119.5 mW, 79.1 mW of it in the macros (the power check passes 5 of 5) | release 2.4, signoff power and record |
| static IR drop | under 1.6% per rail at the workload's power | 0.67% (7.20 mV) on VSS, 0.54% (5.83 mV) on VDD, from the sign-off's solver logs (the ir check passes 2 of 2) | release 2.4, signoff ir |
| scan-shift IR (review S4) | each rail under 2% at 1.25 times the worse of shift and workload | workload 116.50 mW, shift 17.87 mW; worst 7.18 mV on VSS in func, 8.97 mV at 1.25 times (0.83% of 1.08 V) | release 2.4, `make checks`, `scripts/shift_power.tcl` |
| memory BIST | March C- on both ports of every macro, under 40,000 cycles | 20,480 cycles of march at the macro pins, DONE 20,519 core cycles after the TCK edge that sets RUN on the final netlist; an injected stuck bit in bank 3 is flagged on bank 3 alone | release 2.4, `make checks`, signoff bench |
| scan | 8 chains within 2%, lockup latch at each domain change, each chain's box under a quarter of the core | 8 chains of 552 to 553 flops, 7 lockup latches, largest box 13.9% of the core (chain 7); the TAP, boundary and spare flops on no chain; all 8 shift on the final netlist, and the shift fails with two chain links exchanged or with the scan enable's test mode inverted | release 2.4, `make checks` |
| chain leakage | per-region estimate for the delta-IDDQ program | 77.1 uA in all at the typical corner, 63.9 uA of it in the decap; estimates from the Liberty leakage tables | release 2.4, `make checks`, *Ocanaridge-EFP production test* |
| four-state | no output unknown from power-up with `jtag_trst_n` low (review B5) | pass on RTL (CI) and on release 2.4's final netlist; with TRST high from power-up or the core reset left out, both fail | `scripts/four_state.py` in `make checks` |
| clock tree | IHP fanout of 8, SRAM clock lead of 0.3 ns (R13) | see the clock table below | `make checks`, `scripts/clock_report.tcl` |
| layout | placement, routing, grid, antennas, LVS | placement 3 of 3, routing 5 of 5, grid 11 of 11, antenna 1 of 1, LVS 25 of 25 (the SRAM, pad, bond-pad and I/O filler cells as the kit's black boxes); the strict antenna deck passes | release 2.4, signoff and `make antenna-strict` |
| DRC | no marker | 0 markers with the kit's extra rules (6,052 s); 842 markers inside the black boxes, where a bond pad meets its I/O cell, are not counted; TM2.bR, which the kit's deck does not flag, 0 markers from `scripts/check_tm2_wide_space.py` on the final GDS | release 2.4, signoff drc and `make checks` |

Clock insertion at the pins of each clock's registers, from `scripts/clock_report.tcl` on
release 2.4 (`make checks`):

| clock | corner | pins | min (ns) | mean (ns) | max (ns) | skew (ns) |
|---|---|---|---|---|---|---|
| clk_core | slow | 4,300 | 2.039 | 3.623 | 3.916 | 1.876 |
| clk_core macro pins | slow | 40 | 2.039 | 2.120 | 2.210 | 0.170 |
| clk_adc | slow | 380 | 2.309 | 3.177 | 3.367 | 1.058 |
| clk_tck | slow | 134 | 1.616 | 3.030 | 5.472 | 3.856 |
| clk_spec | slow | 38 | 6.274 | 6.330 | 6.501 | 0.227 |
| clk_core | fast | 4,300 | 0.950 | 1.682 | 1.902 | 0.952 |
| clk_core macro pins | fast | 40 | 0.950 | 1.013 | 1.085 | 0.135 |
| clk_adc | fast | 380 | 1.036 | 1.406 | 1.482 | 0.446 |
| clk_tck | fast | 134 | 0.738 | 1.409 | 2.620 | 1.882 |
| clk_spec | fast | 38 | 2.789 | 2.819 | 2.920 | 0.132 |

The clk_core tree reaches the 260 spare flops, which lie over the whole core, the row ends
and the south strip among it, so its registers sit at 3.623 ns on average at the slow corner.
The worst setup item of func and mbist is the `push_trig` pin (+0.466 ns), of shift the
`spec_clk` pin (+0.207 ns) and of bscan readout's `bin_q[0]` into bank 0's `a_addr[0]`
(+0.801 ns). The worst hold item of every mode at the fast corner is the scan link from bank
7's `b_dout_q[14]` into `b_din[14]` (SCD, +0.065 ns), and at the slow corner `adc_data[3]`
into `rise_q[3]` (+0.093 ns) in func and mbist. With `clk_adc` at 19.416 ns the ADC capture
registers keep +2.111 ns of setup (`adc_data[8]` into a falling-edge register) and the FIFO's
read side +3.085 ns.

The macro clock pins lead the registers, as R13 asks: at the slow corner they reach at most
2.210 ns and the registers start at 3.339 ns.

## Open items

- The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
  than 50 um) is not flagged by the kit's deck, which runs it as a separation between TopMetal2
  and its own wide part, and KLayout reports no pair between shapes that lie on both layers; so
  the sign-off's DRC does not judge it. `scripts/check_tm2_wide_space.py` (`make checks`)
  measures it on the final GDS, with two wide lines 2 um apart as its bad input. pdngen draws
  the core ring's north and south TopMetal2 lines 10 um wide and 2 um apart, and the final
  stage (`flow/scripts/ring_space.tcl`) cuts their facing edges back to 8.5 um wide and 5.0 um
  apart on the routed database, with the pad straps' fingers and the TopVia2 arrays in them;
  the ring's settings in `flow/scripts/power_grid.tcl` were left as they are, since a change
  there reruns every stage. The narrower ring raises the static drop by 0.42 mV on VSS and
  0.30 mV on VDD.
- The strict antenna deck sees gates inside the SRAM macros that OpenROAD's check and the
  sign-off's antenna check do not, so the ECO's diodes on macro pins are listed by name in
  `flow/eco.mk` from the deck's findings, and a change that moves the routing needs the deck
  again. `scripts/macro_pin_of_gate.py` extracts the macro's nets from GatPoly to Metal4 in a
  window of 400 um around the gate; its extraction was not compared with the deck's own. The
  two bank 8 pins given diodes on release 2.0 (`A_ADDR[5]` and `A_BIST_ADDR[5]`) were not
  traced, so both keep theirs.
- The decap fills every free site of the channel band and south strip on top of a uniform
  floor, rather than in proportion to the local current from a grid analysis; the grid analysis
  before insertion was not run. The row ends above and below the channel band keep plain fill.
- The ECO stage reads the antenna ratios for its near-limit diodes after its own timing repair,
  so a net that the repair changed is read on its old wires: on release 2.1 one such pin
  (`u_readout.running_q[2][22]`, 353.81 on stale Metal5) got a diode that its new route may not
  need.
- Timing margins are small: setup +0.207 ns at the `spec_clk` pin in shift and +0.466 ns at
  the `push_trig` pin in func and mbist, and hold +0.065 ns on a scan link into bank 7's
  accumulator at the fast corner, which the ECO repairs only to its margins (0.05 and
  0.03 ns) on its own extraction.
- The revision reads 3 on releases 2.2 to 2.4 as on release 2.1, although release 2.2's layout
  changes every layer and release 2.4 changes TopMetal2 and TopVia2; it was left as it was,
  since no change beyond the faults and the ring was made.
- Detailed routing of release 2.2 took 1 h 51 min, with three rounds of the router's diodes
  after 47 antenna violations in its first pass.
- The flow is slower than on release 2.0: on release 2.1 global route takes 17 to 18 min,
  detailed route 46 to 53 min and the ECO stage 36 to 54 min (the higher figures from the
  rebuild on this machine, with a second build beside it), where release 2.0's whole `make final` took 48 min.
  The decap floor leaves the channel few free gaps, so the ECO stage clears decap beside each
  cell that it inserts or resizes and beside each gate that still breaks the antenna ratio
  before a round of the router's diodes, and where the legalizer still moves a new or resized
  cell more than 40 um it clears decap within 20 um and two rows of it and legalizes again
  (212 decap cells removed on release 2.1); without that, the legalizer put a diode 270 to
  320 um from its gate, a repair buffer found no site at all
  (`runs/release_2_1_second_build.rst`), and a repair buffer landed 520 um from its net
  (`runs/release_2_1_fifth_build.rst`).
- Spare groups: 130 where the plan expected about 60, since the row ends are covered site by
  site. The sign-off's structure check flags none of the spares, so none is listed under
  `[[allow]]`: an entry naming `spare_*` failed as matching no finding on a trial.
- A metal-only change of the revision (the join moved inside the pairs on Metal1, Metal2 and
  Via1) has not been tried, and the sign-off's `[frozen]` check has not been run against a
  release database.
- The decap's gate-tunnelling leakage (76.8 uW at the typical corner) dominates each delta-IDDQ
  region's quiescent current, which raises the floor under which a defect can be seen
  (*Ocanaridge-EFP production test*, Delta-IDDQ).
- Bond-pad slew (`tool:` row, signoff 1.6d). The output pads' outside pins are listed under
  `timing.macro_pin`, and the sign-off command then holds their board load to the pads' delay
  tables. The kit's bond-pad instances on the same nets (`IO_BOND_*/pad`) are refused there
  ("matches no macro or pad pin"; the platform's `bondpad_70x70` LEF is CLASS COVER and has no
  Liberty), so they stay held to the SDC's 1 ns (worst 5.6 ns on the 4 mA pads into 5 pF); a
  run with those pins listed was tried again on release 2.4's build and refused in the same
  words (`runs/release_2_4.rst`). The
  pending row takes every slew item, so two own checks stand in: `make slew-items` fails on
  any other pin over the limit in any mode and corner, from the sign-off's own items and slew
  reports, and `scripts/check_bond_pads.tcl` shows every bond pad driven by one listed pad and
  no slower than its outside pin (slow corner, func).
- The lock check is not applicable in a clean clone, which lies outside the workspace that
  holds the locked limits. In the workspace `signoff lock` passes on the same limits file.
- The timing logs of every mode carry STA-1010 warnings ("no common period") for clk_core with
  clk_adc and with clk_tck. The SDCs bound every path between clk_core and either of them by a
  `set_max_delay` of one core period. On release 2.1 chain 7 begins at the formatter's
  `fmt_ack` on clk_spec, so `adc_data[7]` reaches its scan input; func and mbist first timed
  that link as a synchronous path and failed it by up to 4.7 ns, and now bound clk_adc to
  clk_spec the same way (commit 18a5247). The flow's SDC cuts the two clocks apart, so the
  flow never saw the path. The stitcher does not keep a chain from starting on clk_spec.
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
- 4,736 tie cells on release 2.0 (4,402 tie-high and 334 tie-low, one per tied pin) are left
  as the flow makes them; release 2.1 adds the spare groups' 650 tie-low cells and the eight
  ID cells.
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
`scripts/decap_capacitance.py`, which writes the decap table of the specification, also needs
ngspice with the kit's compiled device models; it is not part of `make`.
`scripts/macro_pin_of_gate.py`, which traces a gate inside an SRAM macro to the macro's pin
for the ECO's diode list, needs a Python with the klayout module; it is not part of `make`
either.

## Build and test

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/efp_chip/` |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the ECO on the routed database, and the finished GDS with seal ring and fill |
| `make signoff` | every stage to the GDS, then the whole sign-off with its record (`signoff run signoff/efp_chip.toml --record`) and, beside it on the same build, `make checks` followed by `make antenna-strict`, and after it `make slew-items`; it fails if any of them fails |
| `make slew-items` | the stand-in of the bond-pad `tool:` row: every slew item and slew report of the sign-off's output (`SIGNOFF_OUT`, default `build/signoff/efp_chip`) in every mode and corner, failing on any pin over the limit but the 21 bond pads, with a core pin added to a report as the bad input |
| `make checks` | the own checks on the final layout: scan shift, MBIST with and without a fault, four-state, SAMPLE/PRELOAD and EXTEST from the BSDL, chains and leakage, the traced workload and shift power with IR, clock insertion by branch, bond pads, the spare groups, ID cells and decap figures with three bad inputs, and the kit's rule TM2.bR on the final GDS with its bad input |
| `make views` | the hand-off views (with the BSDL and the `bscan` constraints) and the test program data, read back against the sign-off's timing |
| `make antenna-strict` | the kit's antenna deck with a diode counted only on the layers where it is joined, on the final GDS (about an hour) |
| `make place-image`, `make final-image` | the pictures, cells coloured by unit |
| `make ci-place` | placement, then the floorplan, scan and spare checks, the last with its bad inputs |
| `make ci` | the CI test command: the function checks of `signoff` (lock, design, bench, mutants, coverage), the flow through placement with `signoff --early`, the model tests, the four-state simulation and the TAP proof, each with its bad input, and the bad input of the TM2.bR check |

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
