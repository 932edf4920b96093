Release 2.0, first build: clean checkout of commit d32b100
==========================================================

This build was recorded as release 2.0 (commit 6cbfc30) and then withdrawn,
since it fails the strict antenna deck. The release is the second build, with
two more ECO diodes, in ``runs/release_2_0.rst``. The record below is kept as
it was written.

Release 2.0 adds IEEE 1149.1 boundary scan, a functional change after
release 1.4 (commit 9a649f7 gives its reason). The TAP gains EXTEST and
SAMPLE/PRELOAD over a 48-cell boundary-scan register in pad-ring order, and
its instruction, EXTEST select, RUN, SCAN_MODE and update flops now change on
the falling TCK edge. The cells sit beside their pads, clk_tck reaches them
over a chain of buffers around the ring, and a fourth timing mode, ``bscan``,
closes the pins under EXTEST against ``jtag_tck``. The trial and failed
builds that led here are in ``runs/boundary_scan.rst``.

A fresh clone of d32b100, with an empty build folder, ran::

    make final          # 55 min
    make signoff        # sign-off with --record -j 8, make checks, make antenna-strict

``make checks`` stopped in the IR check's VCD read (``stoll``, see
``runs/boundary_scan.rst``), so the strict antenna deck did not start. The
fix (commit 02cafde) changes only ``scripts/workload_sim.py``, which no stage
of the flow reads. The clone was brought to 02cafde by a fast-forward pull,
no stage was out of date, and ``make checks`` and ``make antenna-strict`` ran
again on the same build while the sign-off's DRC was still running.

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
     - 0c66554e
   * - 6_final.gds
     - 420de976
   * - 6_final.v
     - 03593045

Sign-off
--------

``make signoff`` (``signoff run signoff/efp_chip.toml --record -j 8``) ended::

    PASS  drc          3 of 3 items passed, 5016 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=19342 ... power_mw=114.41 period_ns=9.708
      setup_slack_ns=0.072504 hold_slack_ns=0.045819 timed_endpoints=45136
      exceptions=51 excepted_endpoints=1088 max_delays_ns=63.708
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks and strict antenna deck exit 2 (make_checks.log, make_antenna_strict.log)

The lock check is not applicable in the clone, which lies outside the
workspace; ``signoff lock`` passes in the workspace on the same limits file,
the locked copy with ``bscan`` in the clock entries of ``func`` and
``mbist``. The record was committed as 6cbfc30, the release commit.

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
     - the same as func; EXTEST outputs +3.530 (``push_trig``)
     - +0.046; boundary flops +0.150

``push_trig`` keeps +0.824 ns in func with the boundary multiplexer in its
path (release 1.4: +0.835 ns). Shift mode's ``spec_clk`` fell from +0.905 to
+0.073 ns: the boundary multiplexer (``sg13g2_mux2_2``) now drives the 16 mA
pad, with a 0.28 ns slew where a ``sg13g2_buf_16`` gave 0.04 ns, and its own
delay of 0.34 ns. The func margin rose from +0.461 to +0.816 ns on the same
readout path, which this build placed and repaired differently.

The electrical check fails only on the 21 bond-pad pins of the ``tool:`` row
(worst 5.595 ns on ``spi_miso`` and ``jtag_tdo`` at the slow corner), as on
release 1.4. The clocks check lists the 69 boundary flops as registers
clocked apart ([[timing.offset]]), since the chain spreads them by design.

Own checks
----------

``make checks`` on the final netlist and database, after the fix:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains; bad inputs (links exchanged, test mode inverted)
     - pass; both caught
   * - MBIST with and without the injected fault
     - pass
   * - four-state from power-up with ``jtag_trst_n`` low; bad inputs (TRST
       high from power-up, core reset left out)
     - pass; both caught
   * - BSDL run (SAMPLE/PRELOAD and EXTEST from the BSDL alone); BSDL with
       two cells exchanged
     - pass (20 of 20 outputs at 0 and 1, ``spi_miso`` floated, 27 of 27
       inputs at 0 and 1); caught
   * - chains and leakage (``check_scan.py``)
     - pass
   * - workload trace and IR at 1.25 times the worse of workload and shift
     - workload 111.48 mW, shift 16.32 mW; worst 8.31 mV on VSS (0.77% of
       1.08 V) against 2%
   * - bond pads
     - pass, 21 bond pads
   * - strict antenna deck
     - fail: 2 gate shapes inside ``u_core.g_bank[8].u_sram.u_macro``, at
       (4262.45, 1230.43) and (4262.45, 1232.03) um, cumulative ratio 243.6
       on Metal3 against 200

Clock insertion at the slow corner (``scripts/clock_report.tcl``):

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

On release 1.4, clk_core ran from 1.998 to 3.319 ns (skew 1.321 ns) and
clk_tck from 1.981 to 2.799 ns over 64 pins. clk_core's registers now start
at 2.787 ns, 0.56 ns after the latest macro clock pin.

Strict antenna deck
-------------------

``make antenna-strict`` ran on the same GDS after the checks and failed::

    GATE (4262.45, 1230.43) Ant.b_Metal3 ratio 243.6 limit 200.0
    GATE (4262.45, 1232.03) Ant.b_Metal3 ratio 243.6 limit 200.0
    STRICT ANTENNA FAIL: 2 gate shapes flagged, worst cumulative ratio 243.6

Both shapes lie inside bank 8's macro, behind one of its input pins, as the
three of release 1.2 did (``runs/antenna_diodes.rst``): the deck counts the
macro's own Metal2 from the pin to the gate, and the driver joins the net
only on a higher metal. The ECO stage puts diodes only beside the pins named
in ``flow/eco.mk``, and the routing of this build reaches another pin. The
nearest pins to the shapes are ``A_ADDR[5]`` (2.5 um) and ``A_BIST_ADDR[5]``
(3.0 um) on the macro's south edge, 47 um below them; which of the two it is
was not traced. No diode was added, so this release fails the strict deck. The fix is one more pin in ``EFP_ECO_DIODE_PINS`` and a new ECO, routing,
final GDS and sign-off.

Release run
-----------

``signoff run signoff/efp_chip.toml --release -j 4 --out build/signoff/release``
was started at 17:47 UTC on the same build, with the record of 6cbfc30 in the
clone's working tree, beside ``make views``, and ended in 2,161 s::

    FAIL  electrical   25 of 37 items passed, 900 s
    PASS  drc          3 of 3 items passed, 2156 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults

Electrical fails on the 21 bond-pad pins of the ``tool:`` row alone, which a
release run does not let stand open. Its DRC left out the kit's extra rules,
which ``make signoff``'s DRC ran (0 markers). The figures equal those of
``make signoff``.

Views
-----

``make views`` (after ``make signoff``) wrote the GDS, LEF, netlist, three
Liberty and SPEF corners, the SDC of all four modes, the test program data and
the BSDL, and read them back: VIEWS CHECK PASS. The port slack of the views
agrees with the sign-off within 0.001 ns (worst setup ADC 2.181 ns, spectrum
17.199 ns). The region table puts the 61 TAP and 69 boundary flops on no chain
and in no region; the chain regions' leakage estimate is 12.4 uA at the typical
corner and 70.4 uA at 125 C. The BSDL's read-back is the netlist run of ``make
checks`` above.

Not run or not met
------------------

- The strict antenna deck fails (above).
- The reset sweeps and the timed glitch-power run were not repeated on this
  release's netlists.
- CI passed on fresh clones of 5698299 (578 s) and 6f0660d (532 s), each with
  an empty HOME; both have this release's RTL, constraints and flow.
