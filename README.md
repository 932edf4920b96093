# Ocanaridge-EFP

Ocanaridge-EFP is a time-of-flight acquisition chip in IHP SG13G2. It fires a mass
spectrometer's pusher on an irregular sequence of intervals, accumulates the ADC record that
follows each push into the SRAM histogram of that push's place in the sequence, and streams
out the minimum of each bin over all histograms, which removes the records of overlapping
pushes. At the chosen overlap depth D = 5 the chip holds ten two-port 1024x32 SRAMs, ten
accumulate pipelines and 17,128 cells, runs its core at 103 MHz from a pad, and sits in a
ring of 70 pads. The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the pad map in `doc/pads.rst` and the plan review in
`doc/design_review.rst`.

![Placed layout](runs/place.png)

The picture shows the placed design (run "place 2" in `runs/runs.rst`, commit 00ef785): the ten macros in two
facing rows, the logic in the channel between them and the pad ring around the core.

**Status: not signed off.** The RTL, bench, constraints and the whole flow to a routed, filled
and sealed GDS are in place, and the sign-off command has judged the first routed database group by
group. Its misses (setup on two far-bank endpoints, ADC port skew, slew and SRAM output capacitance,
antennas) stand in `signoff/pending`. No single `signoff run` of every check has been made yet.
Figures below come from the runs named in each row, on the commits given in `runs/runs.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns), setup and hold in every mode at slow and fast | setup -0.331 ns (func and mbist, slow, 2 of 10,394 endpoints), hold +0.042 ns worst over all modes and corners | route 1, `signoff --only timing` |
| placed timing bar | worst setup slack no worse than -0.49 ns in func and mbist | +0.911 ns at placement (flow SDC, placement parasitics) | place 2 |
| rate | 2 samples and 2D read-modify-writes per cycle (goals 1.99 and 7.96) | 2.000 samples and 9.94 read-modify-writes per cycle | bench run `rate` |
| bench | every run passes | 11 of 11 runs pass | `signoff --only lock,design,bench,mutants`, commit 28e2e41 |
| coverage | 90% of lines and branches | 97.2% of lines, 93.1% of branches | `signoff --only mutants,coverage`, commit e07c5ba RTL |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20 (pending, see below) | commit 28e2e41 |
| push trigger latency | at most 3 core cycles from match to pad | 1 core cycle to the pad register, plus pad delay | RTL, bench offset checks |
| memory BIST | March C- on both ports of every macro, under 40,000 cycles | 20,498 cycles on RTL | bench run `mbist` |
| core shape | 4:1, long side south, 53% utilization | 4812 x 1206 um (3.99:1), 52.85% at floorplan, 53.44% placed | place 2 |
| scan | 8 chains within 2%, lockup latch at each domain change, each box under 1/4 of the core | 8 chains of 551 and 552 flops (0.18%), 6 lockup latches, boxes 1.9 to 4.1% of the core | place 2, `scripts/check_scan.py` |
| scan shift | every chain shifts | 8 of 8 chains pass on the placed netlist (not yet the final one) | `scripts/scan_shift_sim.py` |
| static IR drop | under 1.6% per rail at the workload's power | signoff `ir` PASS on both rails at the full-rate workload | route 1, `runs/route_1_signoff.rst` |
| logic and gate level | equivalence, structure, crossings, gate simulation | equiv, rtl, structure, crossings, size and gatesim (22 of 22, final netlist) pass | route 1, `runs/route_1_signoff.rst` |
| layout | placement, routing, grid, antennas | placement, macros, grid and routing pass; 31 antenna nets fail (4 after the later repair rounds, not yet judged) | route 1 |
| LVS | no error | PASS, 25 of 25 | route 1 |
| clocks | port-register skew within budget, clock slew under 150 ps | ADC port skew 0.865 ns against 0.6 ns; clock-pin slew at most 92 ps (flow, typical) | route 1 |
| electrical | slew, capacitance, fanout | 769 pins over slew at slow, 6 SRAM DOUT pins over capacitance | route 1 |
| four-state | no output unknown after reset | pass; fails when jtag_trst_n is left high | `scripts/four_state.py` |
| cell count | about 31,000 (planned) | 17,128 after the flow's synthesis, D chosen to come nearest | `runs/first_synthesis.rst` |

## Open items

- Timing: setup -0.331 ns on the readout's clear broadcast into the far bank, ADC port-register
  skew, slew and SRAM DOUT capacitance (`runs/route_1_timing.rst`). The SRAM clock lead of
  0.3 ns (design review R13) is met at the slow corner (0.352 ns worst) but not at the fast one.
- Antennas: 31 nets in route 1; the flow's three repair rounds leave 4, not yet judged.
- DRC of the full chip had not finished on route 1 at landing. Its partial marker files show
  TopVia2 spacing and width at the pad straps, Metal1, Metal5 and GatPoly fill density, and
  slots on the TopMetal rings (`runs/route_1_signoff.rst`); the verdict is not recorded.
- No single full `signoff run signoff/efp_chip.toml` and no `make signoff` from a clean checkout
  yet. Scan shift and MBIST simulations have run on the placed netlist and on RTL, not yet on the
  final netlist; the MBIST fault-injection run does not exist yet.
- `signoff/pending` lists every known miss with its figure, the mutant survivors (24 of 30
  caught) and a project row on the specification's `cells = 62000`, which states twice the
  requirements' planned 31,000 cells as the planned size.
- Static IR drop with scan-shift activity (second review case S4) has no script yet.
- A START with `adc_clk` stopped across a reset release is accepted while the ADC domain is
  still in reset; the specification leaves that case open.
- The placer pulls the plan's west and east blocks into the channel; no region constraint
  enforces them yet. 4,725 tie cells (one per tied pin) are left as the flow makes them.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/efp_chip/` |
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing, the finished GDS with seal ring and fill, and the hand-off views |
| `make ci-place` | placement, then the floorplan and scan checks |
| `make ci` | the CI test command: the function checks of `signoff`, the flow through placement with `signoff --early`, the model tests and the four-state simulation |
| `signoff run signoff/efp_chip.toml` | the sign-off of the finished layout |

`.ci/run` installs what the tests need and calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the four-state bench and the scan shift bench |
| `model/` | the Python reference model and the generator of the bench's expected data |
| `tests/cases/` | generated expected data (each file names its generator command) |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | ORFS configuration, pad map and hook scripts |
| `scripts/` | own checks and the CI runner |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, pad map and design review |
| `runs/` | run table, run records and the layout picture |
