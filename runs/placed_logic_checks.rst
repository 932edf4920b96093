Logic and gate-level checks on the placed database
==================================================

Before the clock tree was built, the sign-off command was pointed at the
placed, scan-stitched database (``3_place.odb`` of run "place 2", commit
00ef785) through a scratch copy of ``signoff/efp_chip.toml`` whose ``odb``
entry names that file. The checks that do not need routing were run::

    signoff run build/placed_check.toml --only size,structure,crossings
    signoff run build/placed_check.toml --only placement,macros,grid,equiv,gatesim

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - size
     - PASS
     - 17,120 cells against the specification's 62,000
   * - structure
     - PASS
     - 6 listed latches (the scan lockup latches)
   * - crossings
     - PASS, 13 of 13
     - shift mode not searched; the BIST fail flags are listed, not verified
   * - placement
     - PASS
     -
   * - macros
     - PASS
     -
   * - grid
     - PASS, 11 of 11
     -
   * - equiv
     - PASS, 6 of 6
     - compared with scan_en = 0; spec_data[7:0] not compared (scan outputs)
   * - gatesim
     - PASS, 22 of 22
     - every bench run on the synthesized and the placed netlist, from random and all-ones starts

These results are for the placed netlist. The routed and final netlists have
not been through the same checks yet.
