Own IR check against the sign-off's ir (commit 04e1901)
=======================================================

``scripts/shift_power.tcl`` solves the static drop of VDD and VSS with
OpenROAD's ``analyze_power_grid`` on the final database, once with the traced
bench workload and once with scan-shift activity, and judges each rail at 1.25
times the worse of the two (review case S4). On release 1.3 its workload drop
was 4.98 mV on VDD and 4.86 mV on VSS, while the sign-off's ir gave 5.44 and
6.64 mV. We compared the two models on a clean build of commit 04e1901. The
sign-off's ir on that build, from a ``make signoff`` still under way, gave the
same figures as on release 1.3.

Cause
-----

The two models differ in where the supply enters the grid, and in nothing
else that moves the drop. The sign-off's help for its ir check says that a net
is fed over its block pins on their highest layer (with pads, only those on a
pad), that the resistances are the kit's, and that the pads' own current is
left out. Its ir script on this build feeds each rail at the five 70 um bond
pads of its core supply pads on TopMetal2. It gives the technology LEF's sheet
and cut resistances, which are the values that our script sets.

Our script fed each rail over the pad straps instead. It tiled the bounding
box of each supply pad's straps with squares of the box's short side (two
squares of 56 um for a VDD pad, three of 25.8 um for a VSS pad). PDNSim joins a
source square only to nodes on the net's top layer, and takes the node nearest
the square's centre when the square holds none
(``IRSolver::generateSourceNodesFromShapes``). As a result:

- On VDD the squares covered the TopMetal2 straps and the outer ring, so the
  straps between the pad's pin and the ring carried no current.
- On VSS the straps are on TopMetal1 while the top layer is TopMetal2. The
  squares over the pad found no TopMetal2 and took nodes on the inner ring,
  and the square nearest the core lay on the ring itself. The two 10.9 um
  TopMetal1 straps of each VSS pad and their TopVia2 cuts were left out of the
  VSS drop, which is why VSS read 1.8 mV low and VDD only 0.5 mV.

The current is the same in both models. The sign-off's power of 114.21 mW
holds 2.76 mW in the 70 pads, which its ir leaves out, so its solver takes
111.46 mW. Our script holds the board side of the output pads still, so its
pads draw 0.04 mW and it solves 110.95 mW of core power. The macros draw 79.12
mW against the sign-off's 79.13 mW, at their Metal4 supply pins in both, and
the cells 31.83 mW against 32.33 mW. Both use the slow corner's Liberty at
1.08 V. The comparison of 111.0 with 114.2 mW in the README was therefore one
of nearly equal currents.

Fix
---

The script now feeds each rail at the block pins of its net that touch one of
its own core supply pads and lie on the top layer of the net's grid, which are
the bond pads. It stops when a supply pad has no such pin. A pin that is not
square is still tiled with squares of its short side.

Figures
-------

Workload figures are at the traced power, shift figures with every scan flop
toggling on half the cycles. The sign-off column is its ir on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - script before
     - script after
     - sign-off ir
   * - core power solved
     - 110.95 mW
     - 110.95 mW
     - 111.46 mW
   * - VDD worst / average drop
     - 4.98 / 3.29 mV
     - 5.38 / 3.64 mV
     - 5.44 / 3.66 mV
   * - VSS worst / average drop
     - 4.86 / 3.32 mV
     - 6.60 / 4.87 mV
     - 6.64 / 4.90 mV
   * - own drop less the sign-off's, over every cell pin, VDD
     - -0.45 to 0.00 mV
     - -0.07 to +0.06 mV
     -
   * - the same on VSS
     - -1.87 to +0.21 mV
     - -0.07 to +0.06 mV
     -
   * - shift drop, VDD / VSS
     - 0.94 / 0.96 mV
     - 1.00 / 1.21 mV
     -
   * - worst rail at 1.25 times
     - 6.23 mV on VDD (0.58%)
     - 8.25 mV on VSS (0.76%)
     - 8.30 mV on VSS (0.77%)

All three put the worst VDD pin at ``clkbuf_2_1_0_core_clk`` (2168, 971 um),
and the worst VSS pin in the channel at y = 854 um, between x = 2607 and 2619
um. The figures before the fix equal release 1.3's to the last digit. The
remaining difference of up to 0.07 mV comes with the 0.5 mW of cell power
(our script reads the flow's SPEF, the sign-off its own extraction) and was
not traced further. From the fixed script's summary::

    func      110.95     79.12     0.04  VDD      5.38     0.50  clkbuf_2_1_0_core_clk (2168, 971 um) from 5 pads
    func      110.95     79.12     0.04  VSS      6.60     0.61  fanout7251 (2616, 854 um) from 5 pads
    VDD  func        5.38      6.72     0.56     0.62   pass
    VSS  func        6.60      8.25     0.69     0.76   pass

Bad inputs
----------

- With the limit set to 0.5% in a copy of the fixed script, both rails read
  FAIL and the script exits with 1.
- On a copy of the database with the VSS bond-pad pin of ``u_pad_vss_0``
  removed, the func session stops with ``u_pad_vss_0 has no VSS pin on the top
  layer of the grid.`` and the script exits with 1. The previous script passed
  on that database with unchanged figures, since it never read the pins.

Commands
--------

``BUILD`` is the results folder of the clean build and ``WORK`` a scratch
folder. The previous script ran from a copy of commit 04e1901's file::

    python3 scripts/workload_sim.py --netlist $BUILD/6_final.v --work $WORK/workload
    EFP_ODB=$BUILD/6_final.odb EFP_REPORT_DIR=$WORK/power \
      EFP_ACTIVITY=$WORK/workload/workload.vcd openroad -exit -threads 2 scripts/shift_power.tcl

The sign-off's figures were read from its ``ir/VDD.log``, ``ir/VSS.log``,
``ir/*.voltage.csv``, ``ir/*.tcl`` and ``power/instances.tsv``.

Not checked
-----------

- Only the IR script ran, not the rest of ``make checks``. The release 1.3
  database was not run again.
- The sign-off's ir and power folders were read before its run had ended, so
  its verdict is not part of this record.
- The pad cells' metal between the bond pad and the supply bus is not in
  their LEF. PDNSim joins the pin shapes of one cell through terminal
  connections of 1 mOhm, so that path is taken as nearly ideal in both models,
  as are the pad ring's supply buses, which join the supply pads around the
  die. Bond wires and package are outside both models.
- Current density is not judged, and the macros' own grids below their Metal4
  pins are not modelled.
