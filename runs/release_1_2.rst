Release 1.2: clean checkout of commit daa267c
=============================================

Release 1.2 is commit daa267c. Its design inputs (RTL, constraints, flow
settings and scripts) are those of release 1.1 (commit 6255db1). Two things
changed after release 1.1:

- The Liberty views are written without the SDC's board driver. With the
  driver, ``write_timing_model`` counted ``sg13g2_buf_4`` into every arc
  (``adc_clk``'s clock-tree path read 2.906 ns at the slow corner, 2.544 ns
  without it), and an integrator's own driver would have come on top. The
  read-back in ``make views`` now compares the models with the views timed
  without derates or board driver.
- ``runs/signoff.csv`` holds release 1.1's figures, so the release run's
  record check compares against the build that it judges.

A fresh clone of daa267c, with an empty build folder, ran::

    make final
    make signoff        # signoff run signoff/efp_chip.toml --record -j 8
    make checks         # started two minutes after make signoff, same build
    signoff run signoff/efp_chip.toml --release -j 6 --out build/signoff/release
    make views          # after make signoff had ended

The release run was started 28 minutes after ``make signoff``, beside it on
the same build with its own output folder.

Result
------

The design is not signed off. ``make signoff`` ended SIGNOFF OPEN with the
bond-pad ``tool:`` row as its only open item, and the release run ended SIGNOFF
FAIL on that item alone. The record check now passes::

    make signoff:
    PASS  drc          3 of 3 items passed, 5713 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

    release run:
    FAIL  electrical   19 of 28 items passed, 198 s
            fail slew/func/slow_1p08V_125C: 21 pins over; worst
            IO_BOND_u_pad_spi_miso/pad 5.595 ns (at most 1), ...
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults

As on the earlier releases, the release run's DRC left out the kit's extra
rules, which ``make signoff``'s DRC ran. The bond-pad row was tried once more
before this release with ``signoff run --only electrical`` on release 1.1's
database and a ``[[timing.macro_pin]]`` list that names the bond pads. The
command refused them again ("IO_BOND_g_pad_spec_data[0].u_pad/pad matches no
macro or pad pin").

Repeatability
-------------

Every database has the same hash as in release 1.1's clean checkout
(``4_1_cts.odb`` 5e06294d, ``5_1_grt.odb`` 8ba81656, ``5_route.odb``
352e6179, ``6_final.gds`` 697f999c). The sign-off figures equal the committed
record, and ``make signoff`` left ``runs/signoff.csv`` unchanged. The logs of
``make checks`` (scan shift, MBIST with and without the fault, chains, shift
power and IR, clock insertion) match release 1.1's line for line, apart from
the folder names. The figures of release 1.1's record and of the README hold
for release 1.2.

Build times at 8 threads: ``make final`` 57 minutes, ``make signoff`` 95
minutes (95% of it DRC with the extra rules), ``make checks`` 18 minutes, the
release run 29 minutes, ``make views`` 2 minutes.

Views
-----

``make views`` read the views back (VIEWS CHECK PASS)::

    PASS  port slack of the views against the sign-off: 37 ports, setup and
      hold within 0.001 ns; worst setup adc 2.0552, spectrum 17.5594 ns
    PASS  slow model against the sign-off, ADC capture: 80 checks; model
      within 0.002 ns of the views without derates or board driver, and the
      sign-off 0.321 to 0.464 ns below it; worst sign-off slack setup 2.493,
      hold 0.118 ns

The ADC figures of the read-back include the FIFO's scan-data pins on
``clk_adc``. The receiver's own capture registers have 2.646 ns of setup slack
(``adc_data[3]``, falling-edge register), and the worst port path, 2.055 ns, is
the scan input ``adc_data[6]`` into the first flop of chain 6.

Not run or not checked
----------------------

- The strict antenna deck (``make antenna-strict``, added after this release)
  fails on release 1.2's GDS with 12 gate shapes over the deck's ratio of 200
  on Metal3 and above: gates inside banks 8 and 9 behind ``A_ADDR[9]`` (250 and
  255) and bank 9's ``A_ADDR[7]`` (233), and the reset input of one bank 8 flop
  (203). The sign-off's antenna check and OpenROAD's pass these nets.
- The lock check is not applicable in a clean clone.
- The four mutants 3, 8, 20 and 21 survive as before (``runs/mutants.rst``).
