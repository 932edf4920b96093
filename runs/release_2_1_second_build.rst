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

Sign-off
--------

``make signoff`` (``signoff run signoff/efp_chip.toml --record -j 8``) on the
clean checkout of a78b5b1 ended::

    OPEN  electrical   25 of 37 items passed, 480 s
    PASS  slack        84 of 84 items passed, 480 s
    PASS  lvs          25 of 25 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 4914 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.492 ns (func and mbist, slow), +0.594 ns in shift and +0.603 ns in
bscan; hold +0.038 ns (fast, every mode) and +0.094 ns at the slow corner.
Against the first build: setup +0.452 and hold +0.014 ns. Power 119.31 mW,
79.13 mW in the macros; static drop 6.66 mV (0.62%). The record holds the
figures of this run (commit e8a66cb).

The electrical check is open on the 21 bond-pad pins of the ``tool:`` row
alone. A copy of the configuration that lists the ``IO_BOND_*/pad`` pins
under ``[[timing.macro_pin]]``, run with ``--only electrical`` on this build,
was refused as before::

    error run: [[timing.macro_pin]] IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

Own checks
----------

``make checks`` passed on the same build, its bad inputs failing as they must.
From the spare check::

    PASS  coverage: 30768 cells, worst 142.4 um (wire9159 from group 90), 0 beyond 150 um
    PASS  decap count: 94228 sg13g2_decap_8, 5617 sg13g2_decap_4, 3278.0 pF at 33.77 and 17.07 fF
    PASS  decap windows: 36 x 3 windows of 100 um over the channel 3689.2 x 354.4 um (edge remainders merged), min 7.36 pF at column 10 row 0, mean 15.94 pF, limit 5.0 pF
    PASS  plain fill share: 5.68% of the band and strip spacer area is plain fill (74,565 of 1,312,102 um2), limit 8.0%

``make antenna-strict`` failed::

    GATE (4235.42, 1230.43) Ant.b_Metal3 ratio 225.3 limit 200.0
    GATE (4276.22, 1192.665) Ant.b_Metal3 ratio 211.3 limit 200.0
    GATE (4576.27, 1194.69) Ant.b_Metal3 ratio 206.0 limit 200.0
    GATE (2786.93, 1196.83) Ant.b_Metal3 ratio 205.8 limit 200.0
    STRICT ANTENNA FAIL: 8 gate shapes flagged, worst cumulative ratio 225.3

(one line of each gate's pair shown). All four gates lie inside macros, 9 to
47 um above their pin edge, where the deck counts the macro's own wiring from
pin to gate, as on releases 1.2 and 2.0. The input pins nearest in x are, in
bank 8, ``B_ADDR[2]`` (0.17 um away, ``B_BIST_ADDR[2]`` 0.35 um), ``A_MEN``
(0.04 um) and ``B_DIN[30]`` (0.32 um), and in bank 4 ``A_WEN`` (0.04 um,
``A_REN`` 0.48 um). OpenROAD's check read ``A_MEN`` at 195.01 and
``B_DIN[30]`` at 190.16 on Metal3 before the stopped ECO at 5%, which gave
them diodes; at 1% they had none. The gates the strict deck flagged on the
first build (``_22208_/A2``) and every standard-cell gate pass. A diode beside
each of these pins in ``flow/eco.mk`` and a new build from the ECO stage were
not run in this session.

Views
-----

``make views`` on the same build, before the release run: every view and the
BSDL (IDCODE 0x3EF04001) written, and the read-back passed::

    PASS  slow parasitics: 2570 drivers without parasitics, all of them ports, pad pins by their bond pads, dummy loads without a net or drivers of a net without load; 0 partly annotated
    PASS  port slack of the views against the sign-off: 37 ports, setup and hold within 0.001 ns; worst setup adc 1.7975, spectrum 17.2836 ns
    VIEWS CHECK PASS

Release run
-----------

With the record committed as e8a66cb and pulled, the release run
(``signoff run signoff/efp_chip.toml --release -j 4``, about 2,600 s) ended::

    PASS  drc          3 of 3 items passed, 2588 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Electrical fails on the bond-pad ``tool:`` row alone, which a release does not
let stand.

CI
--

``.ci/run`` on a fresh clone of a78b5b1 with an empty HOME, pinned to four
cores: 8 passed, 0 failed, 806 s.
