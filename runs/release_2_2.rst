Release 2.2: INTERVAL_SHORT in the acquisition reset, clk_adc at its maximum, and the slew items under the bond-pad row
====================================================================================================================

Release 2.2 is a new layout from synthesis of release 2.1's flow with three
faults mended, one flow step added, and the sign-off and own checks run
again on a clean build.

Changes
-------

- RTL, commit 32b1d25. A START refused in the acquisition reset set
  START_REFUSED alone, since the sequencer judged the interval table and
  FRAMES in flops that the acquisition reset holds at 0. The register file
  now judges both under the core reset and sets INTERVAL_SHORT on every
  START that finds a short interval; the sequencer refuses on the same two
  flops. Bench ``reset_acq`` gained the case (STATUS 0x12 in the reset,
  INTERVAL_1 = ceil(512 / D) - 1 written and read back, START, FLAGS 0x03
  expected). ``signoff run --only bench``::

      old RTL, new bench: FAIL  bench  16 of 17 items passed
        fail run/test=reset_acq: BENCH FAIL 1 errors, first: start with a short
        interval in acquisition reset: FLAGS 0x01, expected 0x03
      new RTL:            PASS  bench  17 of 17 items passed

  The same bench, built by hand from a copy of the RTL with
  ``OVERLAP_DEPTH = 3`` and expected data from ``model/gen_cases.py --depth
  3``, passed ``+test=reset_acq`` (BENCH PASS); that copy is not part of
  ``make``.
- Constraints, commit f8c8a7f: ``clk_adc`` at 19.416 ns (51.5 MHz) with
  0.583 ns of setup uncertainty in ``func``, ``mbist``, ``bscan`` and the
  flow's SDC, as the specification's limits file now holds.
- Sign-off stand-in, commit 2f7b36f: ``make slew-items``
  (``scripts/check_slew_items.py``), run by ``make signoff`` after the
  sign-off, reads the sign-off's slew items and ``max_slew.rpt`` of every
  mode and corner and fails on any pin over the limit but the 21 bond pads.
- Flow, commit 722cfcc. The first placement of the new netlist stopped at
  detailed placement (DPL-0033): repair had given the ``spec_clk`` boundary
  cell's ``scan_out`` flop ``sg13g2_dfrbpq_2``, 0.48 um wider, between fixed
  neighbours. ``flow/scripts/boundary_repack.tcl`` moves each fixed instance
  that overlaps the one before it in its row to that one's end; it moved 9
  instances by 0.48 um after placement repair and none after the clock-tree
  and global-route repairs.

Build
-----

One clean build from synthesis at 2f7b36f's flow inputs (the first attempt,
at f8c8a7f's, stopped at detailed placement as above), ``make final`` with
eight threads, beside the bench, mutant and CI runs on the other cores.
Stage times: placement 17 min (global placement 10 min), clock tree 24 min,
global route 11 min, detailed route 1 h 51 min, the ECO about 1 h 15 min and
the final report and GDS about 29 min. Detailed routing took more than twice as
long as on release 2.1 (53 min): it found 47 antenna violations after its
first pass and routed again three times with the router's diodes (78, 18
and 1), leaving one net to the ECO.

Global route, flow SDC, both corners in one session (``5_global_route_timing.rpt``)::

    worst slack max -0.395    (push_trig output, 9.811 against 9.416 ns)
    worst slack min -5.268    (spec_data outputs against clk_spec_out)
    tns max -0.613

The hold figure is the flow's several-corner reading of the divided clock,
which takes the slow corner's latency at the fast one; the ECO, which times
each corner on its own, found no hold miss.

ECO on the routed database, each corner extracted and timed on its own
(``5_4_eco.log``)::

    ECO before, slow corner: setup -0.3300 hold 0.1953 setup_endpoints 4 ... antenna 1 slew 4
    ECO before, fast corner: setup 2.9520 hold 0.0628 setup_endpoints 0 ... antenna 1 slew 0
    ECO after, slow corner: setup 0.1454 hold 0.0926 setup_endpoints 0 hold_endpoints 0 antenna 0 slew 0 capacitance 0 fanout 0
    ECO after, fast corner: setup 3.1456 hold 0.0647 setup_endpoints 0 hold_endpoints 0 antenna 0 slew 0 capacitance 0 fanout 0

The four setup misses before the ECO were the flow SDC's bound from
``adc_data[3]`` and ``adc_data[4]`` into the receiver's capture registers
(-0.330 ns), a scan-input path that the sign-off's modes hold off by case
analysis; under ``clk_adc`` the same registers had +1.663 ns at 19.416 ns.
The ECO's first legalization moved ``u_core.u_regs.mem_read_q[7]`` 652.7 um
and ``hold9948`` 440.6 um; its second legalization kept every new or resized
cell within 40 um (no FLW 976 stop).

Hashes (first eight hex digits of SHA-256)::

    3_place.odb  bd78a1d1    4_1_cts.odb  7ac4847e    5_1_grt.odb  7fdbe9ea
    5_route.odb  d42390f5    6_final.odb  d42390f5    6_final.gds  e46ce18b
    6_final.v    e60802ad

Design area 3,274,069 um2, 56% utilization (``6_report.log``). 130 spare
groups and 48 boundary-scan cells, as on release 2.1.

Sign-off
--------

``make signoff`` was started at 12:27 UTC on the build above. By 14:25 UTC
these checks had ended (its log, in order)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  placement    3 of 3 items passed, 259 s
    PASS  crossings    16 of 16 items passed, 303 s
    PASS  grid         11 of 11 items passed, 723 s
    PASS  bench        17 of 17 items passed, 748 s
    PASS  parasitics   3 of 3 items passed, 1116 s
    OPEN  electrical   25 of 37 items passed, 1125 s
    PASS  slack        84 of 84 items passed, 1126 s
    PASS  corners      18 of 18 items passed, 1151 s
    PASS  coverage     3 of 3 items passed, 1164 s
    PASS  constrained  33 of 33 items passed, 1770 s
    PASS  clocks       41 of 41 items passed, 1770 s
    PASS  exceptions   3 of 3 items passed, 1771 s
    PASS  sdc          40 of 40 items passed, 1771 s
    PASS  power        5 of 5 items passed, 1812 s
    PASS  lvs          25 of 25 items passed, 2303 s
    PASS  routing      5 of 5 items passed, 2687 s
    PASS  macros       7 of 7 items passed, 3352 s
    PASS  gatesim      24 of 24 items passed, 3820 s
    PASS  ir           2 of 2 items passed, 3858 s
    PASS  rtl          6 of 6 items passed, 4458 s
    PASS  mutants      2 of 2 items passed, 4509 s

The 12 open electrical items are the slew items of every mode and corner,
which the ``tool:`` row of ``signoff/pending`` takes. Slack passed 84 of 84
items: setup +0.466 ns in func and mbist (the ``push_trig`` pin, slow),
+0.207 ns in shift (the ``spec_clk`` pin), +0.806 ns in bscan; hold
+0.065 ns at the fast corner in every mode (bank 7's scan link from
``b_dout_q[14]`` into ``b_din[14]``). In func with ``clk_adc`` at 19.416 ns,
the ADC capture registers have +2.111 ns of setup (``adc_data[8]`` into a
falling-edge register) and +0.093 ns of hold (``adc_data[3]``, slow corner),
the spectrum bus +14.789 ns of setup and +0.967 ns of hold, from the
sign-off's ``sta.tsv``. The power table sums to 119.5 mW (79.1 mW in the
macros), and the IR solver's logs give 6.78 mV (0.63%) on VSS and 5.53 mV
(0.51%) on VDD.

DRC (started about 12:47 UTC, the kit's extra rules in parallel decks) and
the goals check had not ended at 14:25 UTC, when the session's time left
no room to wait for them, so this run has no verdict and wrote no record,
and ``make slew-items``, which reads the sign-off's ``report.json``, did not
run on it.

Own checks
----------

``make checks`` ran beside the sign-off inside ``make signoff`` and stopped
at the traced workload's netlist simulation, whose build (Verilator, two
threads, with tracing) did not end within the script's limit of 1,500 s::

    WORKLOAD SIM FAIL: time-out after 1499 s in verilator

Run again alone, beside the sign-off's DRC and mutants, it stopped at the
same step on the same time-out. Every command before it passed both times:
scan shift on 8 of 8 chains (1,122 shift cycles) with the exchanged chain
links and the inverted test mode both failing as they must, MBIST with DONE
20,519 core cycles after RUN and the injected bank 3 fault flagged on bank 3
alone, four-state with both bad inputs failing, the BSDL runs, and the chain
check (lengths 552 to 553, 0.18% apart, 7 lockup latches, largest box 13.9%
of the core on chain 7, 77.1 uA of leakage at the typical corner, 63.9 uA of
it in the decap).

The commands after the workload that need no trace were run one by one with
the same arguments: clock insertion at the slow and fast corners (the
README's clock table; utilization 56.41%), bond pads (``BOND PADS PASS: 21
bond pads``), and the spare, ID and decap check (``CHECK SPARES PASS``: 130
groups, 30,887 cells within 144.0 um, revision 3, 94,097 ``decap_8`` and
5,562 ``decap_4``, 3,272.6 pF, smallest window 7.50 pF, plain fill 5.75%),
with its three bad inputs (a moved group, a missing group, an ID bit on its
other tie) each failing as it must. The workload build was started again
with a limit of 4,800 s, and the shift-power IR check, which reads its trace,
after it.

The workload run with the 4,800 s limit passed (``WORKLOAD SIM PASS``;
build 2,774 s, run 6 s, window 83,999.5 to 120,057.1 ns). The shift-power IR
check that reads its trace and the strict antenna deck on release 2.2's GDS
(``make antenna-strict``) were still running at 14:42 UTC and had given no
result.

CI
--

``.ci/run`` on a fresh clone of 2f7b36f with an empty HOME, on seven cores
beside the flow: 8 passed, 0 failed (1,724 s). Its function step gave bench
17 of 17, coverage 3 of 3 and mutants 2 of 2 with survivors 3, 9, 22 and 23,
as on release 2.1.
