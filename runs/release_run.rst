Release run: clean checkout of commit b88fd55
==============================================

A fresh clone of commit b88fd55, with an empty build folder, ran::

    make final
    make signoff        # signoff run signoff/efp_chip.toml --record -j 8
    make checks         # started two minutes after make signoff, on the same build
    make views

``make final`` took 51 minutes at 8 threads, from synthesis to the filled and
sealed GDS, ECO stage included. Its floorplan, placement, clock-tree,
global-route and routed databases have the same hashes as route 8's
(``runs/route_7_8.rst``), and so do the final GDS and netlist. The ECO stage
cleared 8 slew misses at the slow corner (9 cells resized, 6 inserted, 47
nets rerouted) and left every cell on its supplies.

Sign-off
--------

The run took 105 minutes (drc alone 6,318 s) and ended::

    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the ``tool:`` row of ``signoff/pending``: 21 bond-pad
pins over the SDC's 1 ns slew under the board load, which the command cannot
take as pad pins (``scripts/check_bond_pads.tcl`` passes in its place).

The clone lies outside the workspace that holds the locked limits, so the
lock check had nothing to compare (N/A); the limits file in the clone is the
locked one. The run wrote its figures into ``runs/signoff.csv``, which is
committed from it.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figures
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 17,204 mapped cells of the 34,600 allowed
   * - bench, coverage, mutants, gatesim
     - PASS
     - 11 of 11 bench runs; mutants 26 of 30, 20 of 20 in control logic;
       gatesim 22 of 22
   * - slack, corners, parasitics, clocks, sdc, constrained, exceptions
     - PASS
     - setup +0.660 ns (func, slow), hold +0.050 ns (fast)
   * - electrical
     - OPEN (``tool:`` row)
     - 21 bond-pad pins over the SDC's 1 ns, and no other pin
   * - placement, macros, grid, routing, antenna, lvs
     - PASS
     - 0 router markers, 0 antenna nets, LVS 25 of 25
   * - power, ir
     - PASS
     - 115.8 mW over the full-rate window; drop 0.64% on VSS, 0.51% on VDD
   * - drc
     - PASS
     - 0 markers, density passes; 842 Pad.fR markers inside the kit's
       bond pad and I/O cells are not counted
   * - goals
     - PASS
     - 2.000 samples and 9.94 read-modify-writes per cycle (at least 1.99
       and 7.96); die 10,698,481 um2 (at most 10,700,000)

The sign-off's power report puts 79.1 mW of the 115.8 mW in the macros. The
macro Liberty at the power corner (slow, 1.08 V, 125 C) gives 36.08 pJ per
read and 46.03 pJ per write at the clock pin, 84.6 mW for ten banks that read
and write every cycle at 103 MHz.

Own checks
----------

``make checks`` passed on the same build. Excerpts of its logs::

    scan shift: 8 passed, 0 failed
    SCAN SHIFT PASS
    start ones: DONE captured 20519 core cycles after the TCK edge that set RUN
      (still running at 20488), bound 40000
    start ones: march at the macro pins: 20480 core cycles from the first
      operation of port A to the last of port B, 20 of 20 ports complete
    MBIST SIM PASS
    start ones: FAULT ... g_bank[3].u_sram.u_macro ... word 677 bit 13 stuck at 1 port 2
    start ones: MBIST flagged the injected fault on bank 3 only
    CHECK SCAN PASS
    WORKLOAD SIM PASS
    rail mode     drop mV  x1.25 mV  % 1.08 V result
    VDD  func        5.05      6.31     0.58   pass
    VSS  func        5.11      6.39     0.59   pass
    BOND PADS PASS: 21 bond pads, each driven by one listed pad and no slower
      than its outside pin

The four-state run was added to ``make checks`` after b88fd55 (commit
b99be58), so it ran on the release netlist by hand::

    python3 scripts/four_state.py --netlist .../results/6_final.v
    FOUR-STATE PASS

The same run with ``--bad`` (``jtag_trst_n`` left high) also passed on the
netlist, so it did not catch the bad input there: the netlist run shows no
unknown control output, but it is not shown to be able to fail. On RTL the
bad input fails, as in CI.

Views
-----

``make views`` wrote every view and the test program data, and its read-back
passed every item but one. The port slack of the views differs from the
sign-off's on 2 ports, such as ``adc_data[0]`` with 3.4578 ns of setup slack
in the views against 3.0481 ns in the sign-off. The views were not at
fault: both set-ups time the same paths with the same delays, and the
read-back took the first path of the first path group (a scan data pin
behind its max_delay) where the sign-off takes the worst over all groups
(the clk_adc capture register). With the read-back sorting by slack (commit
6459bff), the same views pass on a copy against the release run's full
sign-off: ``VIEWS CHECK PASS``, 37 ports within 0.001 ns, worst setup
2.0527 ns on the ADC bus and 17.7297 ns on the spectrum bus. The views
themselves are those of b88fd55's scripts, and the release checkout's own
``make views`` (its read-back of b88fd55) still ends ``VIEWS CHECK FAIL`` on
that item.

Not run
-------

- ``signoff run signoff/efp_chip.toml --release`` was not run on this
  checkout. It ran on release 1.0 (``runs/release_1_0.rst``).
