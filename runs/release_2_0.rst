Release 2.0: clean checkout of commit 791a863
=============================================

Release 2.0 adds IEEE 1149.1 boundary scan, a functional change after
release 1.4 (commit 9a649f7 gives its reason). The TAP gains EXTEST and
SAMPLE/PRELOAD over a 48-cell boundary-scan register in pad-ring order, and
its instruction, EXTEST select, RUN, SCAN_MODE and update flops now change on
the falling TCK edge. The cells sit beside their pads, clk_tck reaches them
over a chain of buffers around the ring, and a fourth timing mode, ``bscan``,
closes the pins under EXTEST against ``jtag_tck``. The trial and failed
builds that led here are in ``runs/boundary_scan.rst``.

This is the second build recorded as release 2.0. The first, a clean checkout
of d32b100 recorded as 6cbfc30, failed the strict antenna deck on two gate
shapes inside bank 8's macro and was withdrawn
(``runs/release_2_0_first_build.rst``). Commit 791a863 adds a diode beside
each of the two pins nearest those shapes, ``A_ADDR[5]`` and
``A_BIST_ADDR[5]`` of bank 8, in the ECO stage (``flow/eco.mk``); nothing
else in the flow's inputs changed. The release commit is 15a856e, the record
of this build's figures.

A fresh clone of 791a863, with an empty build folder, ran::

    make final          # 48 min, 18:40 to 19:28 UTC

The clone was then brought to cb515e4 by a fast-forward pull, which adds the
TAP proof (``scripts/prove_tap.py``, run by CI) and a bench change that lets
Icarus compile the bench (``runs/glitch_power.rst``); neither is an input of
a flow stage, and no stage was out of date. On that build it ran::

    make signoff        # sign-off with --record -j 8, make checks, make antenna-strict

and, after the record was committed as 15a856e and pulled, the release run
and ``make views`` side by side.

The TAP proof proves by k-induction (SymbiYosys, depth 64, with both TCK
edges and the asynchronous TRST* modelled) that test mode and EXTEST are
never on together once TRST* has been low, on a copy of the TAP with the
property added. With the clear of the scan mode bit on EXTEST left out of the
copy (``--bad``), the base case fails at step 41, the figure given since
commit 709e4e9; a run on commit 5c3844d, whose TAP has since taken its
revision from the ID cells, fails at the same step.

Hashes
------

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 8)
   * - 4_1_cts.odb
     - 7182ff83
   * - 5_1_grt.odb
     - 0cc885c2
   * - 5_route.odb
     - 6d9445ca
   * - 6_final.gds
     - dbc2633e
   * - 6_final.v
     - 03593045

The clock-tree, global-route and final netlist hashes equal the first
build's: the diodes enter at the ECO stage, and ``6_final.v`` leaves antenna
diodes out. An incremental build of the same commit from the first build's
folder, which redid only the ECO and final stages, gave the same five hashes.

ECO stage
---------

From ``reports/5_eco.rpt``::

    setup_slow                  -0.2492     0.0873
    hold_fast                    0.0439     0.0458
    Cells inserted 19, resized 12, moved 0, removed 0
    Antenna diodes 6 at u_core.g_bank[8].u_sram.u_macro/A_ADDR[9],
      u_core.g_bank[8].u_sram.u_macro/A_ADDR[5],
      u_core.g_bank[8].u_sram.u_macro/A_BIST_ADDR[5],
      u_core.g_bank[9].u_sram.u_macro/A_ADDR[9],
      u_core.g_bank[9].u_sram.u_macro/A_ADDR[7],
      u_core.g_bank[8].u_accum.fetch_1_q*/RESET_B
    Nets rerouted 61, antenna rounds 0, antenna nets 0
    Routing violations 0 before, 0 after

Sign-off
--------

``make signoff`` (``signoff run signoff/efp_chip.toml --record -j 8``) ended::

    OPEN  electrical   25 of 37 items passed, 390 s
    PASS  drc          3 of 3 items passed, 5604 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=19342 ... power_mw=114.41 period_ns=9.708
      setup_slack_ns=0.0725 hold_slack_ns=0.04581 timed_endpoints=45136
      exceptions=51 ...
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    sign-off command exit 0
    own checks and strict antenna deck exit 0 (make_checks.log, make_antenna_strict.log)

The lock check is not applicable in the clone, which lies outside the
workspace; ``signoff lock`` passes in the workspace on the same limits file.
Electrical is open on the 21 bond-pad pins of the ``tool:`` row alone (worst
5.595 ns on ``spi_miso`` and ``jtag_tdo`` at the slow corner). The row was
tried again on this build: a copy of the configuration that lists the
``IO_BOND_*/pad`` pins under ``[[timing.macro_pin]]`` beside the pads'
outside pins, run with ``--only electrical``, was refused as before
("IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin").

Timing, worst item of each mode over the three corners (slow for setup, fast
for hold), with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns)
     - path
     - hold (ns)
   * - func
     - +0.816
     - ``u_readout.bin_q[0]`` to ``u_readout.running_q[1][19]``
     - +0.046
   * - mbist
     - +0.816
     - the same
     - +0.046
   * - shift
     - +0.073
     - ``clk`` to the ``spec_clk`` pin (tester strobe)
     - +0.055
   * - bscan
     - +0.816
     - the same as func; EXTEST outputs +3.530 (``push_trig``), ``jtag_tdo``
       +2.833
     - +0.046

``push_trig`` has +0.824 ns in func with the boundary multiplexer in its
path (release 1.4: +0.835 ns). These figures equal the first build's to the
picosecond; the ECO diodes load only the five address and reset nets.

Other figures: power 114.41 mW over the workload window (79.13 mW in the
macros), static drop 6.67 mV on VSS (0.62%) and 5.32 mV on VDD, DRC 0 markers
with the kit's extra rules (842 Pad.fR markers inside the kit's bond pads and
I/O cells not counted), LVS 25 of 25, bench 17 of 17, gatesim 24 of 24 (every
bench run, the reset sweeps among them, on the synthesized and final
netlists), mutants 26 of 30 and 20 of 20 with survivors 3, 9, 22 and 23,
coverage 98.95% of lines and 98.64% of branches, 19,342 cells.

Own checks
----------

``make checks`` on the final netlist and database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains of 553; bad inputs (links exchanged, test mode
       inverted)
     - pass (1,122 shift cycles at 25 MHz); both caught
   * - MBIST with and without the injected fault
     - pass; DONE 20,519 core cycles after the TCK edge that sets RUN
   * - four-state from power-up with ``jtag_trst_n`` low; bad inputs (TRST
       high from power-up, core reset left out)
     - pass; both caught
   * - BSDL run (SAMPLE/PRELOAD and EXTEST from the BSDL alone); BSDL with
       two cells exchanged
     - pass; caught
   * - chains and leakage (``check_scan.py``)
     - pass, largest chain box 11.5% of the core
   * - workload trace and IR at 1.25 times the worse of workload and shift
     - workload 111.48 mW, shift 16.32 mW; worst 0.77% of 1.08 V against 2%
   * - bond pads
     - pass, 21 bond pads
   * - strict antenna deck (``make antenna-strict``)
     - pass: "STRICT ANTENNA PASS: no gate shape flagged"

Clock insertion at the slow corner (``scripts/clock_report.tcl``), equal to
the first build's:

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - clk_core
     - 4,040
     - 2.073
     - 3.001
     - 3.225
     - 1.152
   * - clk_core macro pins
     - 40
     - 2.073
     - 2.155
     - 2.224
     - 0.151
   * - clk_adc
     - 382
     - 2.217
     - 3.073
     - 3.301
     - 1.083
   * - clk_tck
     - 134
     - 1.602
     - 3.045
     - 4.944
     - 3.342
   * - clk_spec
     - 37
     - 5.252
     - 5.314
     - 5.517
     - 0.265

Release run
-----------

``signoff run signoff/efp_chip.toml --release -j 4 --out build/signoff/release``
was started at 21:03 UTC on the same build, with the clone at 15a856e, beside
``make views``, and ended in 2,045 s::

    FAIL  electrical   25 of 37 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1924 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults

Electrical fails on the 21 bond-pad pins of the ``tool:`` row alone, which a
release run does not let stand open. Its DRC left out the kit's extra rules,
which ``make signoff``'s DRC ran (0 markers). The record check compares this
run's figures with ``runs/signoff.csv`` of 15a856e and passes.

Views
-----

``make views`` (79 s, beside the release run) wrote the GDS, LEF, netlist,
three Liberty and SPEF corners, each Liberty in a session of its own, the SDC
of all four modes and the test program data, and read them back::

    PASS  port slack of the views against the sign-off: 37 ports, setup and hold
      within 0.001 ns; worst setup adc 2.1812, spectrum 17.1992 ns
    VIEWS CHECK PASS

The BSDL, written from the same final netlist ahead of ``make checks``, and the chain
definition equal the first build's; the region table differs only in the cell
count of chain 7's rectangle (70,359 against 70,360), and its leakage estimate
is 12.4 uA at the typical corner and 70.4 uA at 125 C. The BSDL's read-back is
the netlist run of ``make checks`` above.

Not run or not met
------------------

- Electrical stays open on the ``tool:`` row; ``scripts/check_bond_pads.tcl``
  stands in.
- The glitch-power run (``runs/glitch_power.rst``) ran on the incremental
  build of the same commit, whose final database, GDS and netlist have this
  build's hashes, not on this clone.
- The reset sweeps ran as part of the sign-off's bench and gatesim; the
  bad-input copies of ``runs/reset_sweeps.rst`` were not run again.
