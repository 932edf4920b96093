First routed database, layout, logic and deck checks
====================================================

The first routed, filled and sealed database (run "route 1", results of
18:10 and the GDS of 18:20, copied aside so that later flow runs could not
change them under the check) went through every group of the sign-off
command except the bench, coverage and mutants (run separately on the same
RTL) and timing (``runs/route_1_timing.rst``)::

    signoff run build/snap1.toml --only layout,decks,logic,gatesim

``build/snap1.toml`` is ``signoff/efp_chip.toml`` with its three ``[files]``
entries pointing at the copies.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - size, structure, placement, grid, macros, crossings
     - PASS
     - 17,120 cells; 6 listed lockup latches
   * - equiv, rtl
     - PASS
     - compared with scan_en = 0; spec_data[7:0] not compared (scan outputs)
   * - routing
     - PASS, 5 of 5
     - no router marker, open or short
   * - power, ir
     - PASS
     - full-rate workload on the final netlist, static drop under the specification's 1.6%
   * - gatesim
     - PASS, 22 of 22
     - every bench run on the synthesized and the final netlist
   * - lvs
     - PASS, 25 of 25
     - the kit's pads, fillers and SRAM are black boxes
   * - antenna
     - FAIL
     - 31 nets over the ratio, worst 338 against 200 on Metal3
   * - drc
     - see below
     -

The antenna misses appeared after detailed routing although global route had
repaired every net with a ratio margin of 30. The flow now runs three repair
rounds after detailed routing, which leaves 4 nets; that rebuilt database has
not been through the sign-off command yet.
