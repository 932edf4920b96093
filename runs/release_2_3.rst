Release 2.3: diodes for the strict antenna deck's gates of release 2.2
=====================================================================

Release 2.3 is release 2.2's routed database with the ECO stage run again
on three more diode pins. Every stage before the ECO is release 2.2's.

Change
------

Flow, commit 8ae4368. The strict antenna deck (``make antenna-strict``)
failed on release 2.2's GDS on six gate shapes inside three macros::

    GATE (4246.64, 1222.03) Ant.b_Metal3 ratio 234.9 limit 200.0
    GATE (4246.64, 1223.63) Ant.b_Metal3 ratio 234.9 limit 200.0
    GATE (1278.77, 1234.665) Ant.b_Metal4 ratio 213.1 limit 200.0
    GATE (1278.77, 1236.69) Ant.b_Metal4 ratio 213.1 limit 200.0
    GATE (2453.73, 798.22) Ant.b_Metal3 ratio 206.7 limit 200.0
    GATE (2453.73, 796.62) Ant.b_Metal3 ratio 206.7 limit 200.0

``scripts/macro_pin_of_gate.py`` traced each pair through the macro's own
layout, with the point given in the macro's frame (banks 8 and 0 placed N,
bank 5 placed FS and so mirrored about its horizontal axis)::

    bank 8, gate at (328.400, 38.890): Metal2 11.2 um2, pins: B_ADDR[1]
    bank 0, gate at (344.210, 51.525): Metal2 14.8 um2, pins: A_ADDR[4]
    bank 5, gate at (27.330, 10.510):  Metal2 3.0 um2,  pins: B_DIN[1]

The three pins joined the ECO's list of diode pins in ``flow/eco.mk``.

Build
-----

``make final`` at 8ae4368 on release 2.2's build folder reran the ECO stage
and the final stage alone, from 17:48 to 18:49 UTC (ECO run time 2,465 s,
eight threads, beside a CI run; fill, report and GDS 19 min). The ECO's own timing equals
release 2.2's (``5_4_eco.log``)::

    ECO before, slow corner: setup -0.3300 hold 0.1953 setup_endpoints 4 ... antenna 1 slew 4
    ECO before, fast corner: setup 2.9520 hold 0.0628 setup_endpoints 0 ... antenna 1 slew 0
    ECO after, slow corner: setup 0.1454 hold 0.0927 setup_endpoints 0 hold_endpoints 0 antenna 0 slew 0 capacitance 0 fanout 0
    ECO after, fast corner: setup 3.1456 hold 0.0647 setup_endpoints 0 hold_endpoints 0 antenna 0 slew 0 capacitance 0 fanout 0

It placed 17 diodes on listed pins (the new three as ``eco_antenna_diode_10``
to ``_12``), inserted 25 cells and resized 14 in all, removed 231 decap cells
(99,888 to 99,657), rerouted 89 nets with no routing violation, and moved no
new or resized cell more than 39.8 um after its second legalization.

Hashes (first eight hex digits of SHA-256)::

    5_route.odb  b83e79be    6_final.odb  b83e79be    6_final.gds  cf18fc40
    6_final.v    e60802ad

The netlist equals release 2.2's, since it leaves out the diodes. Design
area 3,274,080 um2, 56% utilization (``6_report.log``).

Sign-off and own checks
-----------------------

The four parts of ``make signoff`` were started by hand side by side at
18:49 UTC, so that the strict deck runs beside ``make checks`` rather than
after it: ``signoff run signoff/efp_chip.toml --record -j 8``, ``make
checks``, ``make antenna-strict``, and ``make slew-items`` once the sign-off
has ended.

``make checks`` passed in 30 min. The traced workload reused its simulation
build, since the netlist is unchanged (build 1 s, run 3 s). Its figures:
scan shift on 8 of 8 chains, with the exchanged links (1,132 mismatches) and
the inverted test mode (2,284) failing as they must; MBIST DONE 20,519 core
cycles after RUN, and the injected bank 3 fault flagged on bank 3 alone;
four-state, with both bad inputs failing; the BSDL run, and its copy with two
cells exchanged caught; the chain check (7 lockup latches, largest box 13.9%
of the core on chain 7); the shift-power IR check (worst 8.45 mV on VSS at
1.25 times the workload's drop, 0.78% of 1.08 V against 2%); clock insertion
(utilization 56.41%, 33,489 cells); bond pads (21 of 21); the spare, ID and
decap check (130 groups, 30,889 cells within 144.0 um, revision 3, 94,095
``decap_8`` and 5,562 ``decap_4``, 3,272.5 pF, smallest window 7.50 pF,
plain fill 5.76%), with its three bad inputs failing as they must.

The strict antenna deck passed on release 2.3's GDS, from 18:49 to 20:11 UTC
(one thread busy for most of it, beside the sign-off's DRC)::

    STRICT ANTENNA PASS: no gate shape flagged

The sign-off command ended at 20:37 UTC (exit 0)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  placement    3 of 3 items passed, 314 s
    PASS  crossings    16 of 16 items passed, 330 s
    PASS  antenna      1 of 1 items passed, 439 s
    PASS  grid         11 of 11 items passed, 781 s
    PASS  power        5 of 5 items passed, 928 s
    PASS  macros       7 of 7 items passed, 1098 s
    PASS  parasitics   3 of 3 items passed, 1112 s
    OPEN  electrical   25 of 37 items passed, 1115 s
    PASS  slack        84 of 84 items passed, 1116 s
    PASS  corners      18 of 18 items passed, 1118 s
    PASS  constrained  33 of 33 items passed, 1508 s
    PASS  exceptions   3 of 3 items passed, 1508 s
    PASS  clocks       41 of 41 items passed, 1508 s
    PASS  sdc          40 of 40 items passed, 1509 s
    PASS  bench        17 of 17 items passed, 1626 s
    PASS  lvs          25 of 25 items passed, 1798 s
    PASS  coverage     3 of 3 items passed, 1877 s
    PASS  routing      5 of 5 items passed, 2790 s
    PASS  ir           2 of 2 items passed, 2940 s
    PASS  gatesim      24 of 24 items passed, 2989 s
    PASS  rtl          6 of 6 items passed, 3136 s
    PASS  mutants      2 of 2 items passed, 3248 s
    PASS  drc          3 of 3 items passed, 6498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The open electrical items are the 12 slew items of the ``tool:`` row, each
with the 21 bond pads alone over the SDC's 1 ns (worst 5.595 ns slow,
3.626 ns typical, 2.537 ns fast). DRC found 0 markers with the kit's extra
rules (6,498 s; 842 markers inside the black boxes where a bond pad meets its
I/O cell are not counted). Setup +0.466 ns in func and mbist, +0.207 ns in
shift, +0.801 ns in bscan at the slow corner; hold +0.065 ns at the fast
corner and +0.093 ns in func at the slow corner; power 119.5 mW (79.1 mW in
the macros); static drop 6.78 mV (0.63%) on VSS and 5.53 mV (0.51%) on VDD.
The record (``runs/signoff.csv``) differs from release 2.2's in cell area
(632,407 um2), wire length and the fifth digit of the slacks.

The ``tool:`` row was tried again on this build (signoff 1.6d): a copy of
the configuration with the 21 bond pads' ``IO_BOND_*/pad`` pins added to
``[[timing.macro_pin]]``, run with ``--only electrical`` into its own output
folder, gave ``ERROR electrical`` in 84 s: "IO_BOND_g_pad_spec_data[0].u_pad/pad
matches no macro or pad pin (INSTANCE/PIN)". The copy was not kept.

``make slew-items`` then passed, and failed on its bad input as it must::

    SLEW ITEMS PASS: 12 slew items, every mode and corner timed; no pin over
    the limit but the 21 bond pads on the listed pads' board nets
    slew item check failed on the added core pin, as it must

``make views`` wrote the hand-off views of release 2.3 and read them back
against this sign-off run (``VIEWS CHECK PASS``; port slack of the views
within 0.001 ns of the sign-off, worst setup 2.1112 ns on the ADC ports and
14.7891 ns on the spectrum bus).

CI
--

``.ci/run`` on a fresh clone of bd9d3f3, whose flow inputs are release
2.3's, with an empty HOME on seven cores beside the ECO: 8 passed, 0 failed
(16 min 30 s). On a fresh clone of cd2d3fa, after the records: 8 passed,
0 failed (15 min 35 s on eight cores).
