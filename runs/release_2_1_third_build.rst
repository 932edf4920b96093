Release 2.1, third and fourth builds: diodes on the traced macro pins
=====================================================================

The second build of release 2.1 (``release_2_1_second_build.rst``, commit
a78b5b1, record e8a66cb) passed the sign-off but for the bond-pad ``tool:``
row, and passed ``make checks`` and ``make views``, while the strict antenna
deck flagged four gates inside the macros of banks 8 and 4 at 205.8 to 225.3
on Metal3. Both builds below change only the ECO stage's list of diode pins
(``flow/eco.mk``), so each was rebuilt from the ECO stage in two clean
checkouts, with placement, clock tree and routing kept from the second build
(3_place bc0deba9, 4_1_cts 571f80c2, 5_1_grt 33e59258).

Third build
-----------

Commit 05221ef gave a diode to each input pin nearest in x to a flagged gate:
``B_ADDR[2]`` and ``B_BIST_ADDR[2]``, ``A_MEN`` and ``B_DIN[30]`` on bank 8,
``A_WEN`` and ``A_REN`` on bank 4. The build ran at bdb0146, which also trims
the padding from the margin in the ECO's log. From ``reports/5_eco.rpt``::

    Cells inserted 25, resized 10, moved 0, removed 117
    Antenna diodes 17 at ...
    Nets rerouted 55, antenna rounds 1, antenna nets 0
    Routing violations 0 before, 0 after
    Decap cells 99962 before, 99845 after

Both checkouts wrote the same files (5_route.odb and 6_final.odb 107e7728,
6_final.gds a739d3da, 6_final.v d061f2c3, unchanged since diodes are left out
of the netlist). ``make signoff`` on one of them ended as on the second
build::

    OPEN  electrical   25 of 37 items passed, 664 s
    PASS  lvs          25 of 25 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 5644 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.492 ns and hold +0.038 ns, and ``make checks`` passed. The
strict deck cleared three of the four gates and kept the fourth::

    GATE (4235.42, 1230.43) Ant.b_Metal3 ratio 225.3 limit 200.0
    GATE (4235.42, 1232.03) Ant.b_Metal3 ratio 225.3 limit 200.0
    STRICT ANTENNA FAIL: 2 gate shapes flagged, worst cumulative ratio 225.3

The ratio did not move, so neither new diode joined that gate's net. We
followed each gate through the macro's own layout (GatPoly to Metal4, from
the kit's GDS of ``RM_IHPSG13_2P_1024x32_c2_bm_bist``) to the LEF pin that its
net reaches, with ``scripts/macro_pin_of_gate.py``:

.. list-table::
   :header-rows: 1

   * - gate (chip, um)
     - bank
     - in the macro (um)
     - macro's own metal
     - pin
   * - 4235.42, 1230.43
     - 8
     - 317.18, 47.29
     - Metal2 14.4 um2
     - ``B_ADDR[6]``
   * - 4276.22, 1192.665
     - 8
     - 357.98, 9.53
     - Metal2 3.1 um2
     - ``A_MEN``
   * - 4576.27, 1194.69
     - 8
     - 658.03, 11.55
     - Metal2 3.0 um2
     - ``B_DIN[30]``
   * - 2786.93, 1196.83
     - 4
     - 360.53, 13.69
     - Metal2 4.1 um2
     - ``A_REN``

The three cleared gates trace to pins that had a diode, which confirms the
tracing. The remaining gate lies 47 um inside the macro on the wiring of
``B_ADDR[6]``, not of the nearest pin. The script fails on a gate whose net
reaches no pin inside its window (bank 4, 316.86 um up). The trace covers Metal1 to
Metal4 in a window of 400 um around the gate, and has not been compared with
the strict deck's own net extraction.

Fourth build
------------

Commit e5eb542 gives the diode of bank 8 to ``B_ADDR[6]`` and drops the
diodes of ``B_ADDR[2]``, ``B_BIST_ADDR[2]`` and ``A_WEN``, whose nets reach no
flagged gate.

The ECO placed 15 diodes, rerouted 53 nets in one antenna round and left no
antenna net and no routing violation; its timing figures equal the third
build's (setup from -0.026 to +0.069 ns, hold +0.038 ns at the fast corner, by
its own extraction). Both checkouts wrote the same files:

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
     - 6ac88282
   * - 6_final.gds
     - 4149a259
   * - 6_final.v
     - d061f2c3

The two ``6_final.spef`` files differ only in their ``*DATE`` line.

``make signoff`` on one checkout ended::

    OPEN  electrical   25 of 37 items passed, 1229 s
    PASS  slack        84 of 84 items passed, 1230 s
    PASS  lvs          25 of 25 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 5306 s
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    sign-off command exit 0
    own checks and strict antenna deck exit 0 (make_checks.log, make_antenna_strict.log)

and on the same build the strict deck read::

    STRICT ANTENNA PASS: no gate shape flagged

The worst items of each mode, from the sign-off's timing tables:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns)
     - worst setup item
     - hold (ns)
     - worst hold item
   * - func, mbist
     - +0.492 slow
     - ``push_trig`` pin from ``u_sequencer.push_trig``
     - +0.038 fast
     - bank 3 ``b_dout_q[5]`` to ``b_din[5]`` (SCD)
   * - shift
     - +0.554 slow
     - ``spi_miso`` pin from ``u_spi.spi_miso_oe``
     - +0.038 fast
     - the same link
   * - bscan
     - +0.596 slow
     - readout ``bin_q[0]`` to bank 0 ``a_addr[3]``
     - +0.038 fast
     - the same link

Power 119.30 mW (79.13 mW in the macros), static drop 6.66 mV (0.62%),
cell area 631,264 um2 and 19,472 cells in the synthesised netlist. The
record (``runs/signoff.csv``) holds these figures as commit f0acfe3.

``make checks`` passed with the spare, ID-cell and decap figures of the second
build (130 groups, coverage worst 142.4 um over 30,772 cells, 94,228
``decap_8`` and 5,617 ``decap_4`` cells at 3,278 pF, smallest window 7.36 pF,
plain fill 5.68%). ``make views`` wrote every view and read them back::

    PASS  port slack of the views against the sign-off: 37 ports, setup and hold within 0.001 ns; worst setup adc 1.7976, spectrum 17.2836 ns
    VIEWS CHECK PASS

The scan chains are those of the second build; in the region table two
regions count one and three cells fewer, with the same
leakage. The layout picture from ``make final-image`` is the same file as the
second build's.

The sign-off's electrical check stays open on the bond-pad ``tool:`` row.
With the 21 ``IO_BOND_*/pad`` pins added under ``[[timing.macro_pin]]`` in a
copy of the configuration, ``--only electrical`` on this build was refused
again::

    error run: [[timing.macro_pin]] IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin (INSTANCE/PIN)

Release run
-----------

With the record committed as f0acfe3 and pulled, the release run
(``signoff run signoff/efp_chip.toml --release -j 8``, 2,091 s) ended::

    FAIL  electrical   25 of 37 items passed, 562 s
    PASS  lvs          25 of 25 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 2087 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The electrical items at the slow and typical corners count 23 pins over the
limit, where the bond-pad ``tool:`` row names 21, and the fast corner counts
21. The slow corner's ``max_slew.rpt`` (the same in every mode) gives the two
others::

    _25189_/Y                               1.000000    2.080899   -1.080899 (VIOLATED)
    wire11480/A                             1.000000    2.081447   -1.081447 (VIOLATED)

``_25189_`` is a ``sg13g2_nand4_1`` at (2579.52, 994.14) um, and ``wire11480``
is the buffer that the ECO inserted on its output net ``_08135_``, legalized
at (3098.88, 963.90) um, 520 um away. The ECO's legalization of its 29 new
and resized cells reports a largest move of 564.1 um (``logs/5_4_eco.log``);
the log does not name the cell, and the buffer's place before legalization
was not read. The ECO's
report counts these two pins after its repair (``slew_slow 12 2``). Since the sign-off's electrical item is
pending as a whole, the verdict of ``make signoff`` (SIGNOFF OPEN) does not
show them; they were read from the release run's reports after the record.
The second build's release run also counted 23 pins at the slow corner; its
pins were not read. No fix has been run.

CI
--

``.ci/run`` on a fresh clone of e5eb542 with an empty HOME, pinned to four
cores: 8 passed, 0 failed, 781 s.
