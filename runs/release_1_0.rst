Release 1.0: clean checkout of commit 5f9d12b
=============================================

Release 1.0 is commit 5f9d12b. A fresh clone of it, with an empty build
folder, ran::

    make final
    make signoff        # signoff run signoff/efp_chip.toml --record -j 8
    make checks         # started two minutes after make signoff, same build
    signoff run signoff/efp_chip.toml --release -j 8 --out build/signoff/release
    make views          # after make signoff had ended

The release run of the sign-off was started 26 minutes after ``make
signoff``, once that run was in its DRC step, and ran beside it on the same
build with its own output folder. The sign-off builds nothing, so neither run
depends on the other's outcome. ``make signoff`` rewrote ``runs/signoff.csv``
with the same figures as the committed file before the release run compared
them.

The design is not signed off. ``make signoff`` ended SIGNOFF OPEN, with the
bond-pad ``tool:`` row as its only open item, and the release run ended
SIGNOFF FAIL on that same item, since the release bars allow nothing open.

Build
-----

``make final`` took 45 minutes at 8 threads (07:57 to 08:42). Its
floorplan, placement, clock-tree, global-route and routed databases, the final
GDS and the final netlist have the same MD5 as route 8's and those of the
clean checkouts of b88fd55 and cffc960 (table in ``runs/route_7_8.rst``). The
design is the one that the release run of b88fd55 signed off
(``runs/release_run.rst``); the commits since then change the benches, the
own checks, the views' read-back and the documents, and no input of the flow.

Sign-off
--------

``make signoff`` took 84 minutes, 5,045 s of it in DRC with the kit's
extra rules, and ended::

    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The release run took 59 minutes and ended::

    FAIL  electrical   19 of 28 items passed, 188 s
            fail slew/func/slow_1p08V_125C: 21 pins over; worst
            IO_BOND_u_pad_spi_miso/pad 5.595 ns (at most 1) [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults

Its DRC took 1,486 s, with the note "the kit's extra rules were not run:
this is a release of over 10,000 cells". Those rules ran in ``make
signoff``'s DRC on the same GDS and passed.

.. list-table::
   :header-rows: 1

   * - group
     - make signoff
     - release run
     - figures
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - PASS
     - 17,204 mapped cells (34,600 planned in the specification's limits)
   * - bench, coverage, mutants, gatesim
     - PASS
     - PASS
     - 16 of 16 bench items; mutants 26 of 30 and 20 of 20; gatesim 22 of 22
   * - slack, corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS
     - PASS
     - setup +0.660 ns (func and mbist, slow); hold +0.050 ns (fast),
       +0.132 ns (slow)
   * - electrical
     - OPEN (``tool:`` row)
     - FAIL
     - 21 bond-pad pins over the SDC's 1 ns, worst 5.595 ns (slow), and no
       other pin
   * - placement, macros, grid, routing, antenna, lvs
     - PASS
     - PASS
     - LVS 25 of 25
   * - power, ir
     - PASS
     - PASS
     - 115.8 mW over the full-rate window, 79.1 mW of it in the macros;
       drop 6.91 mV (0.64%)
   * - drc
     - PASS
     - PASS
     - 0 markers; 842 Pad.fR markers inside the kit's bond pads and I/O
       cells are not counted
   * - goals
     - PASS
     - PASS
     - 2.000 samples and 9.94 read-modify-writes per cycle; die
       10,698,481 um2
   * - record
     - N/A (written)
     - PASS
     - 20 of 20 figures within 2% of ``runs/signoff.csv``

The lock check had nothing to compare in the clone, which lies outside the
workspace that holds the locked limits. In the workspace, ``signoff lock``
on the same limits file gives ``LOCK PASS``.

Own checks
----------

``make checks`` passed on the same build (14 minutes). Excerpts::

    chain 0 length 553 compared 570 mismatches 0 first_mismatch_cycle -1
    ...
    scan shift: 8 passed, 0 failed
    SCAN SHIFT PASS
    start ones: DONE captured 20519 core cycles after the TCK edge that set RUN
      (still running at 20488), bound 40000
    MBIST SIM PASS
    start ones: FAULT ... g_bank[3].u_sram.u_macro ... word 677 bit 13 stuck at 1 port 2
    start ones: MBIST flagged the injected fault on bank 3 only
    FOUR-STATE PASS
    FAIL after reset: spi_miso=x jtag_tdo=x           (TAP reset left out)
    four-state check caught the bad input
    FAIL after reset: push_trig=x spec_valid=x spec_clk=x spec_data=xxxx
                                                      (core reset left out)
    four-state check caught the bad input
    CHECK SCAN PASS
    WORKLOAD SIM PASS
    rail mode     drop mV  x1.25 mV  % 1.2 V % 1.08 V result
    VDD  func        5.05      6.31     0.53     0.58   pass
    VSS  func        5.11      6.39     0.53     0.59   pass
    BOND PADS PASS: 21 bond pads, each driven by one listed pad and no slower
      than its outside pin

The four-state run is on the final netlist, so the scan shift, MBIST and
four-state simulations that the requirements ask for all ran on the release
netlist.

Views
-----

``make views`` wrote the GDS, LEF, Liberty and SPEF at three corners, the
netlist, one SDC for each mode, the scan chain definition and the
delta-IDDQ region table, and read them back::

    PASS  port slack of the views against the sign-off: 37 ports, setup and
      hold within 0.001 ns; worst setup adc 2.0527, spectrum 17.7297 ns
    PASS  slow model against the sign-off, ADC capture: 80 checks; model within
      0.002 ns of the views without derates, and the sign-off 0.259 to 0.350 ns
      below it; worst sign-off slack setup 2.522, hold 0.132 ns
    PASS  slow model, spectrum bus: no arc in the model, as its clock is made
      inside; its pin timing is checked on the views above
    VIEWS CHECK PASS

Not run or not checked
----------------------

- The release bars cannot pass while the bond-pad ``tool:`` row is open.
- The release run's DRC left out the kit's extra rules; ``make signoff``'s
  DRC ran them.
- The lock check was not applicable in the clone (see above).
