Release 1.4: clean checkout of commit 106907c
=============================================

Release 1.4 is commit 106907c. Its RTL, constraints and flow settings are
those of release 1.3 (commit 97f79df). What changed since release 1.3:

- ``make signoff`` runs the sign-off with its record and, beside it on the
  same build, ``make checks`` followed by ``make antenna-strict``, and fails
  if any of them fails.
- The bench sweeps ``rst_n`` and ACQ_RESET across the readout handshake and
  ``rst_n`` across the SPI frames (``runs/reset_sweeps.rst``, first version
  with 16 handshake steps).
- The own IR check feeds each rail at its supply pads' bond pads
  (``runs/ir_compare.rst``).
- ``scripts/glitch_power.py`` was added, outside ``make``
  (``runs/glitch_power.rst``).
- The design review's later rows, the documents and the pending row's text.

A fresh clone of 106907c, with an empty build folder, ran::

    make final
    make signoff        # sign-off with --record -j 8, make checks, make antenna-strict
    signoff run signoff/efp_chip.toml --release -j 4 --out build/signoff/release
    make views          # after make signoff had ended

The release run was started eight minutes after ``make signoff``, beside it
on the same build with its own output folder. ``.ci/run`` passed on a fresh
clone of commit 1454904, which follows this release, with an empty HOME in
654 s while the sign-off was running.

Result
------

The design is not signed off. ``make signoff`` ended SIGNOFF OPEN with the
bond-pad ``tool:`` row as its only open item, and the release run ended SIGNOFF
FAIL on that item alone, with the record check passing::

    make signoff:
    OPEN  electrical   19 of 28 items passed, 364 s
    PASS  drc          3 of 3 items passed, 5141 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    sign-off command exit 0
    own checks and strict antenna deck exit 0 (make_checks.log, make_antenna_strict.log)

    release run:
    FAIL  electrical   19 of 28 items passed, 312 s
            fail slew/func/slow_1p08V_125C: 21 pins over; worst
            IO_BOND_u_pad_spi_miso/pad 5.595 ns (at most 1), ...
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults

The release run's DRC left out the kit's extra rules, which ``make signoff``'s
DRC ran. Both DRC runs left 842 Pad.fR markers inside the bond pads and I/O
cells uncounted, as on release 1.3.

The own checks of ``make signoff`` passed: scan shift on 8 of 8 chains, with
the exchanged chain links and the inverted test mode both caught, MBIST DONE
20,519 core cycles after RUN with the bank 3 fault flagged on bank 3 alone,
four-state with both bad inputs caught, chains, the traced workload, clock
insertion (the same table as release 1.3), bond pads, and the IR check with
the new feed::

    shift      16.07      1.44     0.01  VDD      1.00     0.09  clkbuf_1_0_1_core_clk_regs (2565, 995 um) from 5 pads
    VDD  func        5.38      6.72     0.56     0.62   pass
    VSS  func        6.60      8.25     0.69     0.76   pass
    Worst drop 0.76% of 1.08 V against 2.0%

The strict antenna deck passed on the release's GDS (``STRICT ANTENNA PASS:
no gate shape flagged``). ``make views`` read the views back (VIEWS CHECK
PASS), with the port figures of release 1.3 (worst ADC setup 2.0552 ns,
spectrum 17.5594 ns) and the same chain leakage (12,194 nA at the typical
corner, 69,336 nA at 125 C).

Repeatability
-------------

The machine was replaced before this release, and the build folders of
earlier releases were gone. ``make final`` rebuilt the databases with
release 1.3's hashes (``4_1_cts.odb`` 5e06294d, ``5_1_grt.odb`` 8ba81656,
``5_route.odb`` bbd8ecec, ``6_final.gds`` de867164, ``6_final.v``
f7222414). A clean checkout of commit 04e1901, built before it on the
same machine, gave the same hashes, and its ``make signoff`` and release run
gave the same outcome and figures as release 1.3. The probes of
``runs/ir_compare.rst``, ``runs/glitch_power.rst`` and
``runs/reset_sweeps.rst`` ran on that build. On it the bond-pad row was tried
again with ``signoff run --only electrical`` and a ``[[timing.macro_pin]]``
list that also names the 21 bond pads, and the command refused them as
before::

    ERROR electrical   0 of 1 items passed, 148 s
            error run: [[timing.macro_pin]] IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

The platform's ``bondpad_70x70`` LEF declares the cell CLASS COVER, and the
kit gives it no Liberty.

Build times at 8 threads: ``make final`` 55 minutes, ``make signoff`` 86
minutes (nearly all of it the DRC with the extra rules, 5,141 s, with the own
checks and the strict deck beside it), the release run 31 minutes at 4 threads beside the
sign-off, ``make views`` 1 minute. ``make signoff`` left
``runs/signoff.csv`` unchanged.

Figures
-------

The release run's figures equal release 1.3's, and those of the clean build of
04e1901, in every field::

    setup_slack_ns=0.46116 hold_slack_ns=0.047135 power_mw=114.21
    synth_cells=19047 cell_area_um2=5.6156e+05 wire_length_um=2.2653e+06
    die_area_um2=1.0698e+07 bench_mbist_cycles=20663 bench_rmw_per_cycle=9.9417

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - own IR check, worst rail at 1.25 times
     - 6.23 mV on VDD (0.58%)
     - 8.25 mV on VSS (0.76%)
   * - own IR check at the workload, VDD / VSS
     - 4.98 / 4.86 mV
     - 5.38 / 6.60 mV
   * - sign-off ir, VDD / VSS
     - 5.44 / 6.64 mV
     - 5.44 / 6.64 mV
   * - resets across the readout handshake
     - one in each of reset_core and reset_acq
     - 16 steps in each

Not run or not checked
----------------------

- The bench of commit 1454904, whose handshake sweeps meet all 44
  combinations of cycle and formatter lag, came after this release. It was
  run with bench, gatesim, mutants and coverage on the netlists of the 04e1901
  build, which have this release's hashes (``runs/reset_sweeps.rst``).
- The lock check is not applicable in a clean clone.
- Mutants 3, 8, 20 and 21 survive as before (``runs/mutants.rst``).
