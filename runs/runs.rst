Runs
====

Each row is one flow run of ``efp_chip`` at D = 5. Slack is at the slow corner
(1.08 V, 125 C, 5% OCV); area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place 1
     - ec40b34
     - detailed placement, stopped by the placement check
     - -1.801 (scan_en), +0.911 functional
     - -1723
     - not repaired
     - 0 (trial global route)
     - not run
     - 3,101,700
     - place_grid.rst
   * - place 2
     - 00ef785
     - detailed placement, checks pass, chains stitched
     - +0.911
     - 0
     - -0.655 (before repair)
     - not run
     - not run
     - 3,101,700
     - place_grid.rst
