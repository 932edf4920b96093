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
     - not finished at landing
     - partial marker files below

The antenna misses appeared after detailed routing although global route had
repaired every net with a ratio margin of 30. The flow now runs three repair
rounds after detailed routing, which leaves 4 nets; that rebuilt database has
not been through the sign-off command yet.

DRC had not finished when this record was written (the extra-rule tiles were
still running). The marker files already written by the kit's deck hold these
rule categories, which are the next work on the layout:

.. list-table::
   :header-rows: 1

   * - deck part
     - rule
     - markers
     - likely source
   * - back end
     - TV2.a, TV2.b
     - 96, 204
     - TopVia2 arrays of the direct pad straps
   * - back end
     - Pad.fR on Metal2 to TopMetal2
     - 842
     - the kit's bond pad against its I/O cell, which signoff notes and does not count
   * - density
     - M5Fil.h, M1Fil.h, GFil.g
     - 11, 6, 1
     - Metal5 and Metal1 fill short of the density rule, no GatPoly fill
   * - extra rules
     - Slt.c on TopMetal1 and TopMetal2
     - 5, 5
     - the 10 um core ring, wide enough to need slots

The front-end, wells and the first extra-rule parts had no markers. These are
counts from incomplete marker files, not signoff's verdict.
