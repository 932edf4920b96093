Antenna diodes by ECO (working tree after release 1.2)
=====================================================

Cause
-----

The kit's antenna deck clears a whole net once any diode joins it. With the
deck edited so that a diode counts only on the layers where it is joined
(``make antenna-strict``), release 1.2's GDS shows 12 gate shapes over the
ratio of 200. They belong to four nets, whose drivers join them on Metal4 or
Metal5 only. OpenROAD's ``check_antennas -verbose`` on release 1.2's database
gives the same partial ratio on Metal3 for each of them, so each net was named
by that figure:

.. list-table::
   :header-rows: 1

   * - gate
     - net and pin
     - Metal3 ratio (deck, OpenROAD)
     - cumulative ratio on Metal3 (deck)
   * - inside bank 9, at (4288.97, 758.86)
     - ``net7892``, bank 9 ``A_ADDR[9]``
     - 149.9, 149.91
     - 255.2
   * - inside bank 8, at (4288.97, 1230.43)
     - ``net7963``, bank 8 ``A_ADDR[9]``
     - 174.76, 174.76
     - 250.2
   * - inside bank 9, at (4286.42, 754.62)
     - ``net7894``, bank 9 ``A_ADDR[7]``
     - 138.91, 138.91
     - 232.6
   * - bank 8 flop ``u_accum.fetch_1_q``
     - ``net6070``, its ``RESET_B``
     - 198.57, 198.57
     - 203.1

Inside the macros the deck also counts the macros' own Metal2 from the pin to
the gate (a Metal2 ratio of 75 to 93, against 5 to 9 from the routing), which
OpenROAD leaves out. OpenROAD's check and the sign-off's antenna check pass all
four nets.

Fix
---

The ECO stage puts an ``sg13g2_antennanp`` beside each listed pin
(``EFP_ECO_DIODE_PINS`` in ``flow/eco.mk``), legalizes it and routes its net
again. The pins are named by cell and pin, so that a rerun of the flow finds
them again, and a name that matches no cell or more than one stops the ECO.

Run
---

The run was made in the working tree (flow files of the commit that adds the
ECO's diodes), from release 1.2's routed database: global and detailed routing
were redone with the same flow files, then the ECO, the GDS, the sign-off
(``signoff run signoff/efp_chip.toml --record -j 8``), ``make checks`` and the
strict deck. It is not a clean checkout, and no release run was made on it.

``reports/5_eco.rpt``::

    setup_slow                   0.2516     0.2507
    hold_slow                    0.0738     0.0736
    slew_slow                        14          0
    antenna_slow                      2          0
    Cells inserted 10, resized 11, moved 0, removed 0
    Antenna diodes 4 at u_core.g_bank[8].u_sram.u_macro/A_ADDR[9],
      u_core.g_bank[9].u_sram.u_macro/A_ADDR[9],
      u_core.g_bank[9].u_sram.u_macro/A_ADDR[7],
      u_core.g_bank[8].u_accum.fetch_1_q*/RESET_B
    Nets rerouted 57, antenna rounds 2, antenna nets 0
    Routing violations 0 before, 0 after

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with the diodes
   * - strict antenna deck
     - FAIL, 12 gate shapes, worst 255.2
     - PASS, no gate shape flagged
   * - sign-off
     - SIGNOFF OPEN, electrical (``tool:`` row)
     - SIGNOFF OPEN, electrical (``tool:`` row), 28 passed with the lock
   * - setup slack, slow
     - +0.461 ns
     - +0.461 ns
   * - hold slack
     - +0.047 ns
     - +0.047 ns
   * - power, full-rate window
     - 114.213 mW
     - 114.212 mW
   * - placed cells, cell area
     - 29,586, 561,537 um2
     - 29,590, 561,559 um2
   * - wire length
     - 2,265,238 um
     - 2,265,258 um

``make checks`` passed on the same build (scan shift 8 of 8, MBIST DONE at
20,519 cycles and the bank 3 fault flagged, four-state with both bad inputs
caught, chains, shift power, bond pads). Its clock and power logs differ from
release 1.2's by at most 1 ps and 0.01 mW. The sign-off renewed
``runs/signoff.csv`` with these figures.

Not done
--------

The fix was in no release when this run was made: release 1.2 carries the 12
flagged gate shapes. Release 1.3 carries the diodes, and the strict deck passes
on its GDS (``runs/release_1_3.rst``). The pins are listed from this run of the strict deck, so a change
that moves the routing must be followed by ``make antenna-strict`` again.
