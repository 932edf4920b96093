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

``make signoff`` was started at 12:27 UTC on the build above and stopped
with the session's time while DRC and the goals check were running; that
run has no verdict and wrote no record. ``make signoff`` was started again
at 15:26 UTC on the same build folder, whose stages were up to date (no
stage reran), and ended at 17:46 UTC. The sign-off command (exit 0)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  placement    3 of 3 items passed, 202 s
    PASS  antenna      1 of 1 items passed, 252 s
    PASS  bench        17 of 17 items passed, 884 s
    PASS  crossings    16 of 16 items passed, 895 s
    PASS  coverage     3 of 3 items passed, 927 s
    PASS  parasitics   3 of 3 items passed, 974 s
    OPEN  electrical   25 of 37 items passed, 976 s
    PASS  slack        84 of 84 items passed, 977 s
    PASS  corners      18 of 18 items passed, 978 s
    PASS  power        5 of 5 items passed, 984 s
    PASS  grid         11 of 11 items passed, 1078 s
    PASS  routing      5 of 5 items passed, 1722 s
    PASS  lvs          25 of 25 items passed, 1768 s
    PASS  macros       7 of 7 items passed, 2029 s
    PASS  ir           2 of 2 items passed, 2174 s
    PASS  constrained  33 of 33 items passed, 2653 s
    PASS  clocks       41 of 41 items passed, 2653 s
    PASS  exceptions   3 of 3 items passed, 2654 s
    PASS  sdc          40 of 40 items passed, 2654 s
    PASS  gatesim      24 of 24 items passed, 3107 s
    PASS  rtl          6 of 6 items passed, 3390 s
    PASS  mutants      2 of 2 items passed, 3442 s
    PASS  drc          3 of 3 items passed, 7801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The 12 open electrical items are the slew items of every mode and corner,
which the ``tool:`` row of ``signoff/pending`` takes: 21 pins over the
SDC's 1 ns in each, all of them bond pads (worst ``IO_BOND_u_pad_spi_miso/pad``
and ``IO_BOND_u_pad_jtag_tdo/pad``, 5.595 ns slow, 3.626 ns typical, 2.537 ns
fast). Capacitance, fanout and port buffers pass. DRC found 0 markers with
the kit's extra rules (7,801 s); its note leaves out 842 markers inside the
black boxes where a bond pad meets its I/O cell (Pad.fR). The goals are
2.000 samples and 9.9417 read-modify-writes per cycle and a die of
10,698,481 um2. The record (``runs/signoff.csv``) holds 18 figures, among
them 19,576 synthesised cells, setup +0.207 ns and hold +0.065 ns,
119.499 mW and 2,637,849 um of wire.

Slack passed 84 of 84 items: setup +0.466 ns in func and mbist (the
``push_trig`` pin, slow), +0.207 ns in shift (the ``spec_clk`` pin),
+0.806 ns in bscan; hold +0.065 ns at the fast corner in every mode (bank
7's scan link from ``b_dout_q[14]`` into ``b_din[14]``). In func with
``clk_adc`` at 19.416 ns, the ADC capture registers have +2.111 ns of setup
(``adc_data[8]`` into a falling-edge register) and +0.093 ns of hold
(``adc_data[3]``, slow corner), the spectrum bus +14.789 ns of setup and
+0.967 ns of hold, from the sign-off's ``sta.tsv``. The power figure is
119.5 mW (79.1 mW in the macros), and the IR solver gives 6.78 mV (0.63%)
on VSS and 5.53 mV (0.51%) on VDD. These equal the figures of the first,
unfinished run on the same build.

The ``tool:`` row was tried again in this run's session: a copy of the
configuration with the 21 bond pads' ``IO_BOND_*/pad`` pins added to
``[[timing.macro_pin]]``, run with ``--only electrical`` into its own output
folder, gave ``ERROR electrical``: "IO_BOND_g_pad_spec_data[0].u_pad/pad
matches no macro or pad pin (INSTANCE/PIN)" (signoff 1.6d). The copy was
not kept.

``make slew-items`` after the sign-off passed::

    SLEW ITEMS PASS: 12 slew items, every mode and corner timed; no pin over
    the limit but the 21 bond pads on the listed pads' board nets

Own checks
----------

In the first run, ``make checks`` stopped twice at the traced workload's
netlist simulation on the script's former limit of 1,500 s for build and
run (``WORKLOAD SIM FAIL: time-out after 1499 s in verilator``); run by hand
with a limit of 4,800 s it passed (build 2,774 s). The limit is now
4,800 s (commit c07c3c7).

In the second run ``make checks`` passed in full beside the sign-off: scan
shift on 8 of 8 chains, with the exchanged chain links (1,132 mismatches)
and the inverted test mode (2,284) failing as they must; MBIST with DONE
20,519 core cycles after the TCK edge that sets RUN (20,480 cycles of march
at the macro pins) and the injected stuck bit (bank 3, word 677, bit 13)
flagged on bank 3 alone; four-state, with TRST high from power-up and with
the core reset left out both failing; the BSDL run, and its copy with two
cells exchanged caught; the chain check (552 to 553 flops, 7 lockup latches,
largest box 13.9% of the core on chain 7); the traced workload (build
1,519 s, run 2 s); the shift-power IR check (func 116.50 mW, shift 17.87 mW;
worst VSS 6.76 mV in func, 8.45 mV at 1.25 times, 0.78% of 1.08 V against
2%); clock insertion (the README's clock table, utilization 56.41%); bond
pads (``BOND PADS PASS: 21 bond pads``); the spare, ID and decap check (130
groups, 30,887 cells within 144.0 um, revision 3, 94,097 ``decap_8`` and
5,562 ``decap_4``, 3,272.6 pF, smallest window 7.50 pF, plain fill 5.75%),
with its three bad inputs failing as they must.

The strict antenna deck (``make antenna-strict``) then failed on release
2.2's GDS, so ``make signoff`` failed (own checks and strict deck exit 2)::

    GATE (4246.64, 1222.03) Ant.b_Metal3 ratio 234.9 limit 200.0
    GATE (4246.64, 1223.63) Ant.b_Metal3 ratio 234.9 limit 200.0
    GATE (1278.77, 1234.665) Ant.b_Metal4 ratio 213.1 limit 200.0
    GATE (1278.77, 1236.69) Ant.b_Metal4 ratio 213.1 limit 200.0
    GATE (2453.73, 798.22) Ant.b_Metal3 ratio 206.7 limit 200.0
    GATE (2453.73, 796.62) Ant.b_Metal3 ratio 206.7 limit 200.0
    STRICT ANTENNA FAIL: 6 gate shapes flagged, worst cumulative ratio 234.9

The three pairs of gate shapes lie inside the macros of banks 8 and 0
(north row, 39 um and 52 um above their lower edges) and bank 5 (south row,
10.5 um below its upper edge), where the sign-off's antenna check and
OpenROAD's see no gate. The ECO's diode list in ``flow/eco.mk`` names the
pins that the deck found on release 2.1's routing; the new routing of
release 2.2 moved the excess to other pins.

CI
--

``.ci/run`` on a fresh clone of 2f7b36f with an empty HOME, on seven cores
beside the flow: 8 passed, 0 failed (1,724 s). Its function step gave bench
17 of 17, coverage 3 of 3 and mutants 2 of 2 with survivors 3, 9, 22 and 23,
as on release 2.1. On a fresh clone of c07c3c7, on eight cores beside the
sign-off's DRC and the strict deck: 8 passed, 0 failed (18 min 22 s).
