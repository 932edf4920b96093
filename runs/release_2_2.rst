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

@SIGNOFF@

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

@CHECKS2@

CI
--

``.ci/run`` on a fresh clone of 2f7b36f with an empty HOME, on seven cores
beside the flow: 8 passed, 0 failed (1,724 s). Its function step gave bench
17 of 17, coverage 3 of 3 and mutants 2 of 2 with survivors 3, 9, 22 and 23,
as on release 2.1.
