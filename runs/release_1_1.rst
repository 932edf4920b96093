Release 1.1: clean checkout of commit 6255db1
=============================================

Release 1.1 is commit 6255db1. It differs from release 1.0 (commit 5f9d12b)
in one flow step: after the clock tree is built, each macro clock pin whose
driver lies more than 250 um away is moved onto the net that drives another
clock pin of the same macro (``flow/scripts/cts_repair.tcl``, section MACRO
CLOCK PINS). The RTL, the constraints, the floorplan and the placement are
those of release 1.0.

A fresh clone of 6255db1, with an empty build folder, ran::

    make final
    make signoff        # signoff run signoff/efp_chip.toml --record -j 8
    make checks         # started two minutes after make signoff, same build
    signoff run signoff/efp_chip.toml --release -j 8 --out build/signoff/release
    make views          # after make signoff had ended

The release run was started 29 minutes after ``make signoff``, beside it on
the same build with its own output folder, as for release 1.0.

The design is not signed off. ``make signoff`` ended SIGNOFF OPEN, with the
bond-pad ``tool:`` row as its only open item. The release
run ended SIGNOFF FAIL on two items: the bond-pad ``tool:`` row
(electrical), and the record check, since the setup slack moved by more than
2% of the period from the committed record and the release run compared its
figures before ``make signoff`` had renewed ``runs/signoff.csv``.

Why the clock step changed
--------------------------

On release 1.0 the tree builder had hung 7 of the 40 macro clock pins on
leaves 370 to 1,400 um away, bank 5's ``A_CLK`` behind two repeaters from a
leaf 1.5 mm off, while its other three pins were 190 to 220 um from their
leaf. At placement that pin read 0.5 ns later than the other macros' pins,
so the SRAM lead step put five rounds of buffers (202 in all) in front of
bank 5's pipeline registers. On the routed chip those registers came
0.45 ns after the rest of clk_core. The pin is now on the leaf of the same
macro's ``B_CLK``, and the lead step adds no buffer.

.. list-table:: Clock-tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - macro clock pins moved (``4_macro_clock_pins.rpt``)
     - none
     - 7 (banks 0, 1, 2, 3 and 5)
   * - SRAM lead buffers (``4_sram_clock_lead.rpt``)
     - 202 in 5 rounds
     - 0
   * - bank 5 macro clock, latest pin
     - 3.519 ns
     - 2.731 ns
   * - worst SRAM lead, slow / fast
     - 0.372 / -0.101 ns (bank 5)
     - 0.449 / 0.094 ns
   * - clock pin slew buffers, first round
     - 20
     - 15

On the routed chip (``scripts/clock_report.tcl`` in ``make checks``, slow
corner, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - branch
     - release 1.0 min / mean / max (ns)
     - release 1.1 min / mean / max (ns)
   * - clk_core, all 4,041 pins
     - 1.986 / 2.927 / 3.449
     - 1.998 / 2.910 / 3.319
   * - macro clock pins (40)
     - 1.986 / 2.108 / 2.371
     - 1.998 / 2.094 / 2.250
   * - free ``u_sram`` registers (640)
     - 2.877 / 2.967 / 3.449
     - 2.764 / 2.943 / 3.025
   * - bank 5 accumulator branch (195)
     - 3.365 / 3.377 / 3.392
     - 2.868 / 2.880 / 2.898
   * - all accumulator branches (1,951)
     - 2.769 / 2.930 / 3.392
     - 2.782 / 2.893 / 2.989
   * - readout branch (235)
     - 2.857 / 2.942 / 3.290
     - 2.871 / 2.946 / 3.319

At the fast corner the macro clock pins reach at most 1.068 ns and the
pipeline registers from 1.278 ns.

Build
-----

``make final`` took 51 minutes at 8 threads (13:58 to 14:49). The
clock-tree database has the same hash as that of a run of the same commit
in the working tree, which was stopped after global routing once the clean
checkout had started (global-route setup in the flow's two-corner estimate
-0.128 ns, against -0.095 ns on release 1.0, on the same clk_spec
endpoints). The ECO stage found 14 slew misses and 2 antenna nets and
cleared them (``reports/5_eco.rpt``: setup 0.2516 to 0.2507 ns, hold
0.0738 to 0.0736 ns at the slow corner in its own timing; 6 cells inserted,
11 resized, 53 nets rerouted, 0 routing violations).

Sign-off
--------

``make signoff`` took 100 minutes (14:49 to 16:29), 6,010 s of it in DRC
with the kit's extra rules, and ended::

    PASS  drc          3 of 3 items passed, 6010 s
            note: not counted: 842 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

It renewed ``runs/signoff.csv`` with release 1.1's figures (setup slack
0.461 ns, hold 0.047 ns, power 114.2 mW, cell area 561,537 um2, wire length
2,265,238 um), which is committed with this record.

The release run took 45 minutes and ended::

    FAIL  electrical   19 of 28 items passed, 228 s
    PASS  drc          3 of 3 items passed, 2040 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.46116, recorded as 0.65973 (within 0.194)
    SIGNOFF FAIL efp_chip (not signed off): 27 passed; failed: electrical,
    record; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC left out the kit's extra rules ("a release of over 10,000 cells"),
as on release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow (func and mbist)
     - +0.660 ns
     - +0.461 ns
   * - hold slack, fast / slow
     - +0.050 / +0.132 ns
     - +0.047 / +0.074 ns
   * - power over the full-rate window
     - 115.8 mW
     - 114.2 mW (79.1 mW in the macros, 16.8 mW in the clock network)
   * - static drop, worst rail
     - 6.91 mV (0.64%)
     - 6.64 mV (0.61%)
   * - placed cells, cell area
     - 29,941, 568,880 um2
     - 29,586, 561,537 um2
   * - wire length
     - 2,275,316 um
     - 2,265,238 um
   * - clock skew figure (sign-off), clock slew
     - 1.494 ns
     - 1.462 ns, 94.6 ps

Setup margin fell by 0.199 ns. The worst path is inside the readout's gated
branch, from ``u_readout.bin_q[0]`` to ``u_readout.running_q[1][22]``: the
bin counter's bit drives a tree of ``sg13g2_buf_1`` fan-out buffers with
slews up to 0.79 ns, which the flow's repair left as they are, since the
path meets timing. Both ends sit in the same branch, so the clock change did
not move them against each other; the path changed with the placement of
the repair buffers. It is listed as a weakness, not fixed.

Own checks
----------

``make checks`` passed on the same build (17 minutes). Excerpts::

    scan shift: 8 passed, 0 failed
    start ones: DONE captured 20519 core cycles after the TCK edge that set RUN
      (still running at 20488), bound 40000
    start ones: MBIST flagged the injected fault on bank 3 only
    four-state check caught the bad input       (TAP reset left out)
    four-state check caught the bad input       (core reset left out)
    CHECK SCAN PASS
    WORKLOAD SIM PASS
    func      110.96     79.12     0.04  VDD      4.98     0.46
    shift      16.07      1.44     0.01  VDD      0.94     0.09
    VDD  func        4.98      6.23     0.52     0.58   pass
    VSS  func        4.86      6.08     0.51     0.56   pass
    BOND PADS PASS: 21 bond pads, each driven by one listed pad and no slower
      than its outside pin

Views
-----

``make views`` ran after ``make signoff`` (16:29 to 16:31) and read the
views back::

    PASS  port slack of the views against the sign-off: 37 ports, setup and
      hold within 0.001 ns; worst setup adc 2.0552, spectrum 17.5594 ns
    PASS  slow model against the sign-off, ADC capture: 80 checks; model within
      0.002 ns of the views without derates, and the sign-off 0.260 to 0.354 ns
      below it; worst sign-off slack setup 2.493, hold 0.118 ns
    TEST DATA PASS
    VIEWS CHECK PASS

The test data give 8 chains of 553 flops and a chain-region leakage of
12,194 nA in all at the typical corner and 69,336 nA at 125 C.

Not run or not checked
----------------------

- The release bars cannot pass while the bond-pad ``tool:`` row is open. The
  row was tried again before this release with signoff 1.6d, with the 21
  ``IO_BOND_*/pad`` pins added to ``timing.macro_pin``, on release 1.0's
  database (``--only electrical``): "matches no macro or pad pin".
- The release run's record check compared with release 1.0's record; a
  release run after ``make signoff`` was not made in this record.
- The release run's DRC left out the kit's extra rules; ``make signoff``'s
  DRC ran them.
- The lock check was not applicable in the clone.
- The production test and integration notes keep release 1.0's figures.
