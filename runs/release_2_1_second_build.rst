Release 2.1, second build: decap floor and near-limit antenna diodes
====================================================================

The first build of release 2.1 (``release_2_1.rst``, commit d9f43c0) missed
two of the release's own checks: the decap window minimum (4.62 pF against the
specification's 5 pF, in the window above the south macro row at x = 1925 to
2025 um) and the strict antenna deck (two gate shapes of ``_22208_/A2`` at a
cumulative ratio of 200.3 on Metal4). Its views read-back also failed on the
four unused ID-cell ties. This build keeps the RTL, constraints, pinout,
outline, macros, clocks, modes and chains, and changes the placement and the
ECO stage.

Builds
------

Each row is one attempt. Two clean checkouts were built side by side from
7233194 on, each with eight threads on its own cores, and every stage from
synthesis on was redone in both, since the flow's configuration changed.

.. list-table::
   :header-rows: 1

   * - commit
     - stage
     - result
   * - 595ba8e
     - place to route
     - target density 0.50 without a floor. At placement the densest
       window's logic was 5.8 thousand um2 against the first build's 5.9,
       2% less where 5% was needed, so the run was stopped in detailed
       routing.
   * - workspace, before 7233194
     - place
     - with the decap floor, placement stopped at the placement check: repair
       had buffered the long core-side net of ``adc_data[6]`` and left the
       boundary cell's tap buffer behind the new buffer.
       ``flow/scripts/boundary_taps.tcl`` moves such a tap back onto the
       pad's net; placement then passed (setup +0.749 ns at placement, where
       the density trial had +0.632 ns).
   * - 7233194
     - place to route
     - placement, clock tree, global route (no overflow, setup -0.021 ns at
       the ``push_trig`` pin) and detailed route (0 violations, no antenna
       round, 46 min) with the same hashes in both checkouts.
   * - 7233194
     - ECO
     - stopped (FLW-0984): at a margin of 5%, 16 input pins near the
       antenna limit got diodes; one of their nets, ``net8733``, came out of
       its new route at 219 on Metal2 at ``_15936_/B`` and kept it through
       three rounds of the router's diodes, which the legalizer had put 270
       to 320 um (Manhattan) from the gate for want of a free site among the
       decap.
   * - b325a9d
     - ECO
     - margin 1% (5 pins): stopped in legalization (DPL-0036), a repair
       buffer (``wire11480``) dropped on a logic cell found no free site in
       the legalizer's window, since the floor leaves the channel few gaps.
   * - a78b5b1
     - ECO, final
     - the ECO clears the decap within 4 um of each new or resized cell and,
       before each round of the router's diodes, of each violating gate:
       104 decap cells for the ECO's cells and 13 for its one antenna round
       (4 nets), 0 antenna nets, 0 routing violations; final database and
       GDS written in both checkouts.

Decap floor
-----------

From ``reports/3_decap_floor.rpt`` and ``reports/5_decap.rpt``::

    decap_8 cells          22114
    blocks moved           99
    blocks left out        103
    block                  2 cells every 64 sites
    channel                924.56 to 4613.73 um by 818.73 to 1173.14 um

    decap_8 cells          72209
    decap_4 cells          5639
    sites kept free        11380
    channel windows        36 x 3 of 100 um, 0 without gaps (below 5.50 pF with them)
    lowest window          7.36 pF at column 10 row 0

The floor alone gives 5.1 to 6.4 pF in each window of the two lower window
rows and 7.9 to 9.4 pF in the merged top row (measured on the placed
database). Before detailed routing the lowest window holds 7.36 pF, the
same window that held 4.62 pF on the first build's final database.

Hashes
------

Both checkouts of a78b5b1 gave the same files:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 8)
   * - 3_place.odb
     - bc0deba9
   * - 4_1_cts.odb
     - 571f80c2
   * - 5_1_grt.odb
     - 33e59258
   * - 5_route.odb, 6_final.odb
     - a7a07488
   * - 6_final.gds
     - fd26b70a
   * - 6_final.v
     - d061f2c3

ECO stage
---------

From ``reports/5_eco.rpt``::

    figure                       before      after
    setup_slow                  -0.0261     0.0689
    hold_slow                    0.0975     0.0941
    slew_slow                        12          2
    board_slow                       85         84
    hold_fast                    0.0408     0.0381
    Cells inserted 19, resized 10, moved 0, removed 117
    Antenna diodes 11 at u_core.g_bank[8].u_sram.u_macro/A_ADDR[9], ...
    Nets rerouted 49, antenna rounds 1, antenna nets 0
    Input pins within 1 % of an antenna limit before the ECO 5
    Routing violations 0 before, 0 after
    Decap cells 99962 before, 99845 after

The five pins within 1% of the limit by OpenROAD's reading were
``_21814_/A2`` (199.58), ``_28946_/A2`` (199.80), ``_28485_/A2`` (199.32),
``_15936_/B`` (199.41, all on Metal4) and the data pin of
``u_readout.running_q[2][22]``, whose net the ECO's own repair had changed
before the reading (353.81 on its old wires). The slew and board figures are
the flow's own SDC, whose output loads are harsher than the sign-off's pad
tables; the sign-off's electrical check is below.
