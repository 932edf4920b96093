Route 5, full sign-off run
==========================

Route 5 is the flow of commit c6f0a93 with the fill of commit cf11576, built
by ``make final`` from the placement of commit e96dc17 onward (synthesis,
floorplan and placement inputs unchanged since). The whole sign-off ran once
on it, with every group and the record of its figures::

    signoff run signoff/efp_chip.toml --record -j 8

.. list-table::
   :header-rows: 1

   * - group
     - result
     - note
   * - lock, design, bench, coverage, mutants, gatesim
     - PASS
     - 11 of 11 bench runs; 26 of 30 mutants in the all draw, 19 of 20 in control logic
   * - size, structure, equiv, rtl, crossings
     - PASS
     - 17,263 mapped cells; 6 listed lockup latches
   * - placement, macros, grid, routing, antenna, power, ir, lvs
     - PASS
     - 0 router markers, 0 antenna nets, LVS 25 of 25
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - PASS
     - setup +0.029 ns, hold +0.045 ns; ADC port registers within the 0.6 ns
   * - electrical
     - OPEN (``tool:`` row)
     - 21 bond-pad pins over the SDC's 1 ns under the board load, and no other pin
   * - drc
     - see below
     - TM2.bR (7) and M5Fil.b (2) in the marker files

The bond pads are the kit's ``bondpad_70x70`` instances on the output nets.
Their pad cells' outside pins are listed under ``timing.macro_pin``, but the
list refuses the bond pads themselves::

    [[timing.macro_pin]] IO_BOND_u_pad_spec_valid/pad matches no macro or
    pad pin (INSTANCE/PIN)

``scripts/check_bond_pads.tcl`` stands in for that item (``runs/route_5_checks.rst``).

DRC
---

The density part passes with the new GatPoly, Metal1 and Metal5 fill, and the
TopVia2 and slit markers of route 1 are gone with the finger pad straps.
Two rules remain in the marker files::

    TM2.bR  7  Min. space of TopMetal2 lines if at least one line is wider
               than 5 um and the parallel run is more than 50 um is 5 um
    M5Fil.b 2  Min. Metal5:filler space = 0.42

TM2.bR comes from signal wires that the router lays on TopMetal2 beside the
6 um core straps, since the router keeps only the LEF's spacing. Route 6, a
trial with 4.8 um straps, cleared it (the kit deck's topmetal2 table found no
marker, against 7 on route 5), but the moved placement missed setup by
0.367 ns on 8 sequencer endpoints (``state_q`` into ``frames_left_q``), so the
change was not kept. The M5Fil.b markers are two own Metal5 fill boxes 0.27
and 0.40 um from other fill, which the fill's own 0.5 um spacing should have
prevented and which the trial on the placed chip did not show.
