Release 2.4: the core ring's TopMetal2 lines 5.0 um apart
=========================================================

Release 2.4 is release 2.3's routed database with the core ring's two
TopMetal2 lines on the north and south sides cut back in the final stage, so
that they stand 5.0 um apart as the kit's rule TM2.bR asks. Every stage up to
the ECO was rebuilt from synthesis on a new machine and gave release 2.3's
databases.

Change
------

Flow, commit 0ad2577. pdngen draws the ring's north and south sides on
TopMetal2 as two lines 10 um wide and 2 um apart (VDD outside, VSS inside),
side by side over the whole core width. TM2.bR asks for 5.0 um beside a
TopMetal2 line wider than 5.0 um over a run of more than 50 um, so each side
broke it once, at (2769.36, 347.38) and (2769.36, 1584.20). The kit's KLayout
deck runs the rule as a separation between TopMetal2 and its own wide part;
KLayout's two-layer separation reports no pair between shapes that lie on
both layers, so the deck passes two 10 um lines 2 um apart over 200 um, and
the sign-off's DRC did not show the rule.

``flow/scripts/ring_space.tcl`` runs in the final stage on the routed
database (the flow's hook after density fill) and writes ``6_1_fill.odb``.
Its log (``6_1_fill.log``)::

    Ring lines on the south side: 2.0 um apart, VDD cut by 1.5 um and VSS by 1.5 um
    Ring lines on the north side: 2.0 um apart, VDD cut by 1.5 um and VSS by 1.5 um
    Ring space: 15 TopMetal2 shapes cut back, 0 removed, 262 TopVia2 arrays redrawn, 20 single TopVia2 cuts removed
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The 15 shapes are the VDD pad straps' TopMetal2 fingers, which now end at the
new edge of the VDD line. The 262 arrays are pdngen's TopVia2 arrays where
the TopMetal1 straps and ring sides cross the two lines, redrawn with 4 rows
in place of 5 (enclosure 0.86 um in place of 0.63 um). The 20 cuts are the
row of the south VSS pad straps' TopVia2 cuts that the narrower VSS line no
longer encloses; each of these straps keeps three rows.

``scripts/check_tm2_wide_space.py`` measures TM2.bR on the merged
TopMetal2 of a GDS. Run on the supply shapes of this build's floorplan
database written to a GDS, it gave the two markers before the cut and none
after::

    TM2.bR at (2769.36, 347.38): space 2.000 um over 4851.13 um
    TM2.bR at (2769.36, 1584.20): space 2.000 um over 4851.13 um
    TM2 WIDE SPACE FAIL: 2 markers of TM2.bR

Build
-----

The new machine's checkout of 1bbe454 was built from synthesis into an empty
folder with ``make eco``, and ``make final`` then ran with the flow inputs of
0ad2577, which change no stage before the final one. From 06:19 to 08:45
UTC, eight threads: placement 9 min, clock tree 11 min, global route 6 min,
detailed route 60 min, ECO 34 min, final stage 23 min.

Hashes (first eight hex digits of SHA-256)::

    3_place.odb  bd78a1d1    4_cts.odb    7ac4847e    5_1_grt.odb  7fdbe9ea
    5_route.odb  b83e79be    6_final.odb  0fa0c1f2    6_final.gds  8351946f
    6_final.v    e60802ad

``5_route.odb`` and the netlist are release 2.3's. The final database and GDS
differ from release 2.3's by the ring alone.

A windowed run of the kit's deck (TopMetal1, TopVia2 and TopMetal2 tables)
on two strips of the final GDS across the ring (x 300 to 5240 um, y 280 to
372 um and 1556 to 1650 um), cut out flat, found 10 TM1.a markers, each on
the strips' cut edges, and none else. This is not the sign-off's DRC.

Sign-off and own checks
-----------------------

``make signoff`` ran as one command on this build, from 08:45 to 10:30 UTC
(exit 0): the sign-off with its record (eight threads), ``make checks`` and
then ``make antenna-strict`` beside it, and ``make slew-items`` after it.

The sign-off command (exit 0)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 228 s
    PASS  antenna      1 of 1 items passed, 245 s
    PASS  crossings    16 of 16 items passed, 279 s
    PASS  grid         11 of 11 items passed, 516 s
    PASS  bench        17 of 17 items passed, 697 s
    PASS  routing      5 of 5 items passed, 1170 s
    PASS  macros       7 of 7 items passed, 1170 s
    PASS  power        5 of 5 items passed, 1205 s
    PASS  parasitics   3 of 3 items passed, 1228 s
    OPEN  electrical   25 of 37 items passed, 1231 s
    PASS  slack        84 of 84 items passed, 1232 s
    PASS  corners      18 of 18 items passed, 1232 s
    PASS  lvs          25 of 25 items passed, 1235 s
    PASS  coverage     3 of 3 items passed, 1473 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  clocks       41 of 41 items passed, 1868 s
    PASS  constrained  33 of 33 items passed, 1868 s
    PASS  sdc          40 of 40 items passed, 1869 s
    PASS  exceptions   3 of 3 items passed, 1869 s
    PASS  gatesim      24 of 24 items passed, 1892 s
    PASS  rtl          6 of 6 items passed, 2264 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  drc          3 of 3 items passed, 6052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN efp_chip (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The open electrical items are the 12 slew items of the ``tool:`` row, each
with the 21 bond pads alone over the SDC's 1 ns (worst 5.595 ns slow,
3.626 ns typical, 2.537 ns fast). DRC found 0 markers with the kit's extra
rules (6,052 s; 842 markers inside the black boxes where a bond pad meets its
I/O cell are not counted). LVS 25 of 25 and grid 11 of 11 pass on the cut
ring. Static drop from the sign-off's solver logs: 7.20 mV (0.67%) on VSS
and 5.83 mV (0.54%) on VDD, against release 2.3's 6.78 mV and 5.53 mV on the
full-width ring. The record (``runs/signoff.csv``) equals release 2.3's in
every figure, setup +0.207 ns and hold +0.065 ns among them.

``make checks`` passed (08:45 to 09:21 UTC), with every bad input failing as
it must. Its figures equal release 2.3's but for the shift-power IR check,
which reads the cut ring: worst 7.18 mV on VSS in func, 8.97 mV at 1.25
times (0.83% of 1.08 V against 2%). TM2.bR on the final GDS, and its bad
input::

    TopMetal2 of build/efp_chip/results/6_final.gds: 227 merged polygons
    TM2 WIDE SPACE PASS: no TopMetal2 line wider than 5.0 um is closer than 5.0 um to another over a run of more than 50.0 um
    TM2.bR at (100.00, 11.00): space 2.000 um over 200.00 um
    TM2 WIDE SPACE FAIL: 1 markers of TM2.bR
    TM2 WIDE SPACE bad input failed, as it must

The strict antenna deck passed (09:21 to 10:30 UTC)::

    STRICT ANTENNA PASS: no gate shape flagged

``make slew-items`` passed::

    SLEW ITEMS PASS: 12 slew items, every mode and corner timed; no pin over
    the limit but the 21 bond pads on the listed pads' board nets

The ``tool:`` row was tried again on this build (signoff 1.6d), with a copy
of the configuration that adds the 21 bond pads' ``IO_BOND_*/pad`` pins to
``[[timing.macro_pin]]``, run with ``--only electrical`` into its own output
folder: ``ERROR electrical`` in 138 s, "IO_BOND_g_pad_spec_data[0].u_pad/pad
matches no macro or pad pin (INSTANCE/PIN)". The copy was not kept.

``make views`` then wrote the hand-off views of release 2.4 and read them back
against this sign-off run (``VIEWS CHECK PASS``; port slack of the views
within 0.001 ns of the sign-off, worst setup 2.1112 ns on the ADC ports and
14.7891 ns on the spectrum bus).
