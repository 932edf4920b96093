Release 2.1, fifth build: the ECO's legalization kept near its nets
====================================================================

The fourth build of release 2.1 (``release_2_1_third_build.rst``, commit
e5eb542, record f0acfe3) passed the sign-off but for its electrical item,
and its release run counted two core pins over the slew limit at the slow and
typical corners beside the 21 bond pads of the ``tool:`` row: ``_25189_/Y``
and ``wire11480/A`` on net ``_08135_``, 2.08 ns against 1 ns.

Cause
-----

Net ``_08135_`` runs 150 um from a ``sg13g2_nand4_1`` at (2579.52,
994.14) um to one load at (2426.88, 1024.38) um, and the ECO's
``repair_design`` put the buffer ``wire11480`` on it. The ECO clears the
LOCKED decap beside each new or resized cell so that the legalizer finds a
site, and it looked the cell's row up by the cell's lower edge. Repair drops
a buffer on its net's wire, off the rows, so that lookup matched no row and
no decap was cleared beside the buffer. The legalizer then found its nearest
free site 520 um away. The ECO's report counted the two pins after repair
(``slew_slow 12 2``) and did not stop on them, since it stopped only on
figures worse than before.

Changes
-------

Commit f711a9b (``flow/scripts/eco.tcl``, ``flow/eco.mk``):

- the decap clearing takes the row under the cell's centre;
- after legalization every new or resized cell is compared with the place
  that repair gave it; one moved more than 40 um (``EFP_ECO_LEGAL_MOVE``)
  goes back there, the decap within 20 um (``EFP_ECO_WIDE_ROOM``) in its row
  and two rows each side is removed, and the legalizer runs again; a cell
  still moved more than 40 um stops the ECO (FLW 976);
- a slew, capacitance or fanout miss left after the ECO at either corner
  stops it (FLW 975).

The first rebuild from the ECO stage at f711a9b, in two clean checkouts,
stopped at FLW 976 in both::

    Legalizer moved u_core.g_bank\[6\].u_accum.read_value\[31\]$_DFFE_PP_ 76.0 um
    Legalizer moved hold9915 442.0 um
    Legalizer moved eco_antenna_diode_9 43.4 um
    Legalizer moved eco_antenna_diode_7 41.7 um
    Legalizer moved eco_antenna_diode_2 50.5 um
    Legalizer moved eco_antenna_diode_0 66.8 um
    ...
    Legalizer moved hold9915 442.0 um
    [ERROR FLW-0976] The legalizer moved 1 new or resized cells further than 40    um twice: hold9915.

The row fix had worked for ``wire11480``, which no longer moved far. Repair
had resized ``hold9915`` from a 4.32 um ``dlygate4sd3_1`` to a 12 um
``buf_16``, and it sits among the tie cells of bank 1's macro pins, so
clearing the decap alone left no gap wide enough. The fourth build's log
names no cell for its largest move (564.1 um), and that build's database was
not kept, so which cell made it was not read.

Commit 58dc9b7 lets the cells within 20 um and two rows of a far cell move in
the second legalization, each held to the same 40 um, except cells on a net
of the clock tree, ``dont_touch`` cells, the flow's own delay cells kept from
repair and cells that are not PLACED (the spare groups and ID cells are
FIRM).

Each of the two new stops is seen to fail once: FLW 976 on the first
rebuild above, and FLW 975 on a copy of the fifth build's checkout whose
``eco.tcl`` leaves ``repair_design`` out, run as the ECO stage alone with four
threads::

    slew_slow                        12         12
    [ERROR FLW-0975] The ECO left electrical misses: slew_slow 12.

Fifth build
-----------

Both clean checkouts were brought to 58dc9b7 and rebuilt from the ECO stage
by ``make final``, with placement, clock tree and routing kept from the
second build. ``make signoff`` then ran on one of them, and the machine was
replaced before its record was committed, so none of that build's results
was kept. Two new clean checkouts of 58dc9b7 were then built from
synthesis by ``make signoff`` and ``make final``, eight threads each, on the
new machine (below). Both rebuilds give the same ECO report. From
``reports/5_eco.rpt``::

    figure                       before      after
    setup_slow                  -0.0261     0.0696
    hold_slow                    0.0975     0.0940
    slew_slow                        12          0
    setup_fast                   3.0835     3.1463
    hold_fast                    0.0408     0.0381
    ...
    Cells inserted 25, resized 10, moved 2, removed 212
    Nets rerouted 56, antenna rounds 2, antenna nets 0
    Routing violations 0 before, 0 after
    Legalization rounds 2, cells free to move beside them 69, largest move 32.2 um
    Decap cells 99962 before, 99750 after
    Worse after the ECO: none

The ECO stage took 2,150 s on the earlier machine and 3,250 s in the
rebuild from synthesis (detailed route 3,173 s). Of the 212 decap cells
that it removed, 102 come from the floor. ``wire11480`` now lies at (2568.96, 997.92) um, beside its
driver, and ``hold9915`` at its own place, (1350.72, 820.26) um.

The two checkouts rebuilt from synthesis on the new machine wrote the
files below, each the same in both. The placement, clock-tree and
global-route databases are those of the second build, which the two
checkouts rebuilt from the ECO stage kept, and their routed and final
databases, GDS and netlist are the same as those of the two rebuilt from the
ECO stage on the earlier machine:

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
     - 852840a1
   * - 6_final.gds
     - 32ac27e4
   * - 6_final.v
     - d061f2c3

Synthesis, floorplan and each step of placement matched between the two
new checkouts as well. The ``6_final.spef`` files differ only in their
``*DATE`` line. The netlist is the fourth build's, since the ECO inserts and resizes the same
cells and only their places differ.

Sign-off and own checks
-----------------------

``make signoff`` on the first of the two new checkouts (eight threads, the
own checks beside it) ended::

    OPEN  electrical   25 of 37 items passed, 1414 s
    PASS  slack        84 of 84 items passed, 1417 s
    PASS  lvs          25 of 25 items passed, 1716 s
    PASS  drc          3 of 3 items passed, 7790 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Its record is commit a2514d6, the release commit. The 12 open electrical
items, slew in each mode at each corner, hold only the pins of the
``tool:`` row: the ``max_slew.rpt`` of every mode and corner lists 63 pins
over the limit, the 21 bond pads (``IO_BOND_*/pad``), the 21 output pads'
outside pins and the 21 output ports, and no core pin; each item counts the
21 bond pads ("21 pins over"), since the outside pins are held to the pads'
delay tables under ``[[timing.macro_pin]]``. Worst slack from the
sign-off's ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
     - hold, slow (ns)
   * - func, mbist
     - +0.492 (``push_trig``)
     - +0.038
     - +0.094
   * - shift
     - +0.554 (``spi_miso``)
     - +0.038
     - +0.094
   * - bscan
     - +0.592 (``bin_q[0]`` to bank 0's ``a_addr[3]``)
     - +0.038
     - +0.094

The worst hold items are bank 3's scan links from ``b_dout_q`` into
``b_din`` (bit 5 at the fast corner, bit 13 at the slow). Power 119.31 mW
(79.13 mW in the macros), static drop 6.66 mV (0.62%), 0 DRC markers with
the kit's extra rules, 0 router violations, cell area 631,275 um2 in 33,374
cells.

``make checks`` on the same build passed, each bad input failing as it
must: scan shift through the 8 chains of 553, MBIST (20,480 cycles of march)
with and without the fault on bank 3, four-state, the BSDL run, chains and
leakage (77,170.6 nA in all, 76,706.6 nW of it in the decap), the workload
(116.30 mW, 79.12 mW in the macros) and scan-shift drop (8.32 mV on VSS at
1.25 times, 0.77%), bond pads, and the spare check::

    PASS  coverage: 30774 cells, worst 142.4 um (wire9159 from group 90), 0 beyond 150 um
    PASS  revision value: layout reads 3, expected 3
    PASS  decap count: 94150 sg13g2_decap_8, 5600 sg13g2_decap_4, 3275.0 pF at 33.77 and 17.07 fF
    PASS  decap windows: ... min 7.36 pF at column 10 row 0, mean 15.91 pF, limit 5.0 pF
    PASS  plain fill share: 5.76% of the band and strip spacer area is plain fill (75,601 of 1,312,023 um2), limit 8.0%

22,012 of the ``decap_8`` cells are the floor's. Utilization 56.40%.
``make antenna-strict`` then passed on the final GDS: ``STRICT ANTENNA PASS:
no gate shape flagged``. The target ended ``sign-off command exit 0`` and
``own checks and strict antenna deck exit 0``; the whole of ``make signoff``,
from synthesis, took about 5 h 10 min.

``make views`` after the sign-off wrote every view and the BSDL, whose
IDCODE version field is 0011 (0x3EF04001), and read them back: VIEWS CHECK
PASS, 35 items passed, none failed.

Bond-pad ``tool:`` row, tried again
-----------------------------------

A third clean checkout, its build linked to the second's, with
``IO_BOND_g_pad_spec_data[0].u_pad/pad`` added to the output pads'
``[[timing.macro_pin]]``, run as ``signoff run signoff/efp_chip.toml
--only electrical`` with its own ``--out`` (signoff 1.6d, 232 s)::

    ERROR electrical   0 of 1 items passed, 232 s
            error run: [[timing.macro_pin]] IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

The row stays as it was.

Release run
-----------

``signoff run signoff/efp_chip.toml --release -j 8`` was started after the
record commit a2514d6, on the second new checkout, brought to that commit
with its build kept (3,337 s)::

    FAIL  electrical   25 of 37 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 3337 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults

Each of the 12 failing electrical items reads "21 pins over", the bond pads
of the ``tool:`` row, since the release bars take no pending row.

CI
--

``.ci/run`` on a fresh clone of 58dc9b7, with an empty HOME and seven
cores, passed 8 of 8 steps in 961 s.
