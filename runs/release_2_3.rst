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
