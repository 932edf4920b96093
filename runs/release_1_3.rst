Release 1.3: clean checkout of commit 97f79df
=============================================

Release 1.3 is commit 97f79df. Its RTL, constraints and flow settings are
those of release 1.2 (commit daa267c), with one change to the flow: the ECO
stage puts an ``sg13g2_antennanp`` beside each of the four pins that the
strict antenna deck flagged on release 1.2 (``runs/antenna_diodes.rst``).

A fresh clone of 97f79df, with an empty build folder, ran::

    make final
    make signoff        # signoff run signoff/efp_chip.toml --record -j 8
    make checks         # started two minutes after make signoff, same build
    signoff run signoff/efp_chip.toml --release -j 6 --out build/signoff/release
    make views          # after make signoff had ended
    make antenna-strict # after the release run had ended

The release run was started 28 minutes after ``make signoff``, beside it on
the same build with its own output folder.

Result
------

The design is not signed off. ``make signoff`` ended SIGNOFF OPEN with the
bond-pad ``tool:`` row as its only open item, and the release run ended SIGNOFF
FAIL on that item alone, with the record check passing::

    make signoff:
    OPEN  electrical   19 of 28 items passed, 446 s
    PASS  drc          3 of 3 items passed, 5884 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

    release run:
    FAIL  electrical   19 of 28 items passed, 423 s
            fail slew/func/slow_1p08V_125C: 21 pins over; worst
            IO_BOND_u_pad_spi_miso/pad 5.595 ns (at most 1), ...
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults

As on the earlier releases, the release run's DRC left out the kit's extra
rules, which ``make signoff``'s DRC ran. The ECO stage's report
(``reports/5_eco.rpt``) is the same as in the working-tree run: 14 slew misses
and 2 antenna nets cleared, 4 diodes placed, 57 nets rerouted, no routing
violation, setup 0.2516 to 0.2507 ns and hold 0.0738 to 0.0736 ns in its own
timing at the slow corner.

Before this release the bond-pad row was tried once more, with ``signoff run
--only electrical`` on the working-tree database that carries the diodes and
a ``[[timing.macro_pin]]`` list that also names the 21 bond pads. The command
refused them as before ("IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro
or pad pin").

Repeatability
-------------

The clock-tree and global-route databases have release 1.2's hashes
(``4_1_cts.odb`` 5e06294d, ``5_1_grt.odb`` 8ba81656). The ECO's database
(``5_route.odb`` bbd8ecec), the final GDS (``6_final.gds`` de867164) and the
final netlist (``6_final.v`` f7222414) have the same hashes as the
working-tree run of ``runs/antenna_diodes.rst``, which started from release
1.2's routed database in another folder. ``make signoff`` left
``runs/signoff.csv`` unchanged. The logs of ``make checks`` equal those of the
working-tree run apart from folder names and run times.

Build times at 8 threads: ``make final`` 60 minutes, ``make signoff`` 98
minutes (95% of it DRC with the extra rules), ``make checks`` 18 minutes, the
release run 72 minutes beside the sign-off's DRC, ``make views`` 2 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, slow
     - +0.461 ns
     - +0.461 ns
   * - hold slack
     - +0.047 ns
     - +0.047 ns
   * - power, full-rate window
     - 114.213 mW
     - 114.212 mW
   * - cell area
     - 561,537 um2
     - 561,559 um2
   * - routed design area
     - 3,203,210 um2
     - 3,203,231 um2
   * - wire length
     - 2,265,238 um
     - 2,265,258 um
   * - strict antenna deck
     - FAIL, 12 gate shapes, worst 255.2
     - PASS, no gate shape flagged

``make antenna-strict`` ran for 62 minutes after the release run and
passed on the release's GDS::

    STRICT ANTENNA PASS: no gate shape flagged

``make checks`` passed (scan shift 8 of 8 chains, MBIST DONE at 20,519 core
cycles and the bank 3 fault flagged on bank 3 alone, four-state with both bad
inputs caught, chains, shift power with the worst drop 0.58% of 1.08 V, clock
insertion, bond pads). ``make views`` read the views back (VIEWS CHECK PASS),
with the same port figures as release 1.2 (worst ADC setup 2.0552 ns,
spectrum 17.5594 ns).

Not run or not checked
----------------------

- The release's ``make checks`` is that of commit 97f79df. The two scan shift
  runs with bad inputs that were added to ``make checks`` after it (chain
  links exchanged, test mode inverted) were run on the working tree's final
  netlist, whose hash is that of release 1.3, and both were caught.
- The lock check is not applicable in a clean clone.
- Mutants 3, 8, 20 and 21 survive as before (``runs/mutants.rst``).
