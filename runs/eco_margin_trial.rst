ECO setup margin trial (working tree, after release 1.3)
========================================================

Question
--------

Release 1.3's worst setup path, +0.461 ns at the slow corner, runs from
``u_readout.bin_q[0]`` (merged with ``ro_parity_q``) through a fan-out tree
of one ``sg13g2_buf_4`` and five levels of ``sg13g2_buf_1`` into the column
comparators. The ECO stage repairs setup only where a path misses, and its
margin is 0.05 ns, so it never touches this tree. The trial asked whether the
ECO's repair would rebuild the tree if it were asked to repair below a larger
margin.

Run
---

A copy of release 1.3's build folder was taken through ``make eco`` with a
scratch change to ``flow/scripts/eco.tcl`` (setup counted as missed below
``EFP_ECO_SETUP_MARGIN`` in place of below 0) and the margin set on the
command line. A first try at 0.45 ns stopped repairing at once, since the
readout path already had 0.461 ns in the ECO's own timing. A second try at
0.8 ns gave::

    ECO session: worst setup 0.252 ns, worst hold 0.047 ns
    [INFO RSZ-0094] Found 39 endpoints with setup violations.
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0094] Found 21 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 5 buffers.
    ECO session after repair: worst setup 0.491 ns, worst hold 0.047 ns

The ECO's worst path before repair, 0.252 ns, is a scan input
(``u_fifo.memory[0][19]/SCD``), which the sign-off's shift and func modes
time at 2.055 ns or more; the flow's SDC leaves ``scan_en`` free. After
repair the ECO's worst path was the ADC receiver's ``rise_q[13]``, so the
readout path had at least 0.491 ns in the ECO's timing, a gain of 0.03 ns or
more.

Outcome
-------

The run was stopped during the ECO's detailed routing. Neither try was
routed, filled or signed off, and the scratch change was taken back. The
gain that the ECO's timing shows is small against the rerouting and the new
release that it would take, so the margin stays at 0.05 ns and the path
stays an open item. A larger gain would need the select's fan-out to be
split in the RTL (for example a copy of ``ro_parity_q`` for each column),
which was not tried.
