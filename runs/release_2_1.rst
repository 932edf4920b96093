Release 2.1: spare cells, decap and a metal-programmable revision
==================================================================

Release 2.1 adds three things to the base layers of release 2.0, so that a
late fix can be made in the metal layers alone: 130 groups of spare cells
fixed before global placement, 3.28 nF of decap inserted before detailed
routing, and a 4-bit revision from four ID cells that drives IDCODE's version
field and a new REVISION register (an RTL change after the freeze, for the
revision alone). Pinout, outline, macros, clocks, modes and chains are those
of release 2.0.

Builds
------

The release was built in a clean clone, first of cfc8307. Each failure below
was fixed by a commit pulled into the same clone, and ``make final`` then
redid the stages whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - commit
     - stage
     - result
   * - cfc8307
     - place
     - 105 spare groups; on the trial placement in the workspace three repair
       buffers in the row ends lay 160 to 186 um from the nearest group
   * - c22075d
     - place
     - channel lines over the full core width, row ends covered from a
       lattice: 130 groups, worst cell 144.3 um from a group
   * - c22075d
     - cts
     - stopped: ODB-0370, the tree builder cannot rewire the clock pin of the
       ``dont_touch`` spare_129_flop_1
   * - a5318c7
     - cts
     - stopped: RSZ-3017, the clock pin slew repair cannot buffer
       spare_68_flop_0/CLK once the mark was back at its start
   * - 08899d1
     - cts to ECO
     - tree and routing pass (94,007 ``decap_8`` and 6,157 ``decap_4``
       inserted, 0 routing violations, 89, 6 and 1 diodes in the router's
       three antenna rounds); the ECO stopped with one net over the antenna
       ratio, ``fanout6553/A`` (362 on Metal2 against 200), whose diodes all
       went beside the net's other pins
   * - d9f43c0
     - ECO, final
     - the ECO puts a diode beside ``fanout6553/A`` and clears the decap
       under it: antenna nets 0, final database and GDS written

The sign-off of the ECO database of 08899d1 then failed setup and hold in
func and mbist on one path, ``adc_data[7]`` into ``u_core.u_formatter.fmt_ack``
(SCD), since chain 7 now begins in the formatter on clk_spec. Commit 18a5247
bounds that link in the func and mbist constraints as the other ADC
crossings are bounded. It changes no flow input.

Stage times of the last pass: place 3 min for global placement, clock tree
9 min, global route 9 min, detailed route 54 min (three antenna rounds, each
about 10 min, where release 2.0's took about 3), ECO 19.5 min, final about
11 min.

Hashes
------

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 8)
   * - 4_1_cts.odb
     - 333d578f
   * - 5_1_grt.odb
     - e470c3d4
   * - 5_route.odb
     - 8c4b3d90
   * - 6_final.gds
     - 112f4d4e
   * - 6_final.v
     - 91d32732

ECO stage
---------

From ``reports/5_eco.rpt``::

    setup_slow                  -0.2995     0.0176
    hold_slow                    0.0546     0.0140
    hold_fast                    0.0297     0.0297
    antenna_slow                      1          0
    Cells inserted 10, resized 7, moved 0, removed 6
    Antenna diodes 7 at u_core.g_bank[8].u_sram.u_macro/A_ADDR[9], fanout6553/A, ...
    Nets rerouted 23, antenna rounds 1, antenna nets 0
    Decap cells 100164 before, 100158 after, removed by name: decap_26861,
      decap_15618, decap_15619, decap_87136, decap_27563, decap_27564

The six decap cells removed are those under the ECO's own diodes and resized
cells. The setup repair works on the flow's constraints, which bound the
ADC capture registers more tightly than the sign-off's modes, and it turned
four hold delay cells on ADC paths into buffers (``hold9777``,
``hold9819``, ``hold9822``, ``hold9838``).

Sign-off
--------

``make signoff`` (``signoff run signoff/efp_chip.toml --record -j 8``) on the
clean clone, pulled to 18a5247 with no stage out of date, ended::

    OPEN  electrical   25 of 37 items passed, 435 s
    PASS  slack        84 of 84 items passed, 461 s
    PASS  lvs          25 of 25 items passed, 982 s
    PASS  drc          3 of 3 items passed, 4771 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=19472 ... cell_area_um2=6.2875e+05
      wire_length_um=2.5042e+06 power_mw=118.89 period_ns=9.708
      setup_slack_ns=0.45175 hold_slack_ns=0.014033 timed_endpoints=45128
      exceptions=53 ...
    SIGNOFF OPEN efp_chip (not signed off): 27 passed; open: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    sign-off command exit 0
    own checks and strict antenna deck exit 2 (make_checks.log, make_antenna_strict.log)

The record was committed as a11aad3, the release commit. The lock check is
not applicable in the clone, which lies outside the workspace. Structure,
equiv and rtl pass with the spare cells in the final netlist; structure flags
none of them. Mutants 26 of 30 and 20 of 20 (survivors 3, 9, 22 and 23, as on
release 2.0), coverage 3 of 3, bench 17 of 17, gatesim 24 of 24 (REVISION and
IDCODE read 3 on both netlists). Power 118.89 mW over the workload window,
79.13 mW in the macros, 0.50 mW in the spare groups and 0.02 mW of decap
leakage; static drop 6.75 mV on VSS (0.62%) and 5.96 mV on VDD (0.55%).

Repeatability
-------------

A second clean clone of d9f43c0, built by ``make final`` from an empty
folder (at a lower priority, beside the first build's sign-off), gave the
same hashes as the first build for every file in the table above, 6_final.odb
(8c4b3d90) among them.

Timing, worst item of each mode over the three corners, with extracted
parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns, slow)
     - path
     - hold (ns)
     - path
   * - func
     - +0.452
     - ``u_sequencer.push_trig`` to the ``push_trig`` pin
     - +0.014 (slow), +0.030 (fast)
     - ``adc_data[3]`` to ``u_adc_rx.fall_q[3]``; bank 7 ``b_dout_q[18]``
       to ``b_din[19]`` (SCD)
   * - mbist
     - +0.452
     - the same
     - +0.014, +0.030
     - the same
   * - shift
     - +0.481
     - ``clk`` to the ``spec_clk`` pin (tester strobe)
     - +0.030 (fast)
     - bank 7 ``b_dout_q[18]`` to ``b_din[19]`` (SCD)
   * - bscan
     - +1.456
     - ``u_readout.bin_q[0]`` to ``u_readout.running_q[1][9]``; EXTEST
       outputs +3.546 (``push_trig``), ``jtag_tdo`` +3.083
     - +0.030 (fast)
     - the same as shift

Release 2.0 had +0.816 ns (func), +0.073 ns (shift) and +0.046 ns of hold.
The clk_core tree reaches 4,301 pins where release 2.0's reached 4,040, the
spare flops among them, over the whole core, and its registers sit 0.58 ns
later on average at the slow corner (3.584 against 3.001 ns), which takes
0.37 ns from the ``push_trig`` pin. The slow-corner hold item lost its delay
cells in the ECO (see above).

The electrical check is open on the 21 bond-pad pins of the ``tool:`` row
alone. The row was tried again on this build: a copy of the configuration
that lists the ``IO_BOND_*/pad`` pins under ``[[timing.macro_pin]]``, run
with ``--only electrical``, was refused as before
("IO_BOND_g_pad_spec_data[0].u_pad/pad matches no macro or pad pin").

Own checks
----------

``make checks`` on the final netlist and database stopped at its last check,
the spare check, which fails on the decap window minimum. Every check before
it passed, and the spare check's three bad inputs, which ``make checks`` runs
after it, were run by hand on the same database with the same recipe and
failed as they must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 8 chains of 553; bad inputs (links exchanged, test mode
       inverted)
     - pass; both caught (1,132 and 2,560 mismatches)
   * - MBIST with and without the injected fault
     - pass; DONE 20,519 core cycles after the TCK edge that sets RUN;
       REVISION reads 3 and IDCODE 0x3EF04001 on the final netlist
   * - four-state from power-up with ``jtag_trst_n`` low; bad inputs
     - pass; both caught
   * - BSDL run (IDCODE 0x3EF04001 in the BSDL); BSDL with two cells
       exchanged
     - pass; caught
   * - chains and leakage (``check_scan.py``)
     - pass; largest chain box 4.8% of the core; 77.2 uA at the typical
       corner, 64.0 uA of it in the decap and 0.49 uA in the spares
   * - workload trace and IR at 1.25 times the worse of workload and shift
     - workload 115.93 mW, shift 17.61 mW; worst 0.78% of 1.08 V against 2%
   * - clock insertion by branch, bond pads
     - pass
   * - spare check (``check_spares.py --final``)
     - FAIL on one item: decap windows, smallest 4.62 pF against 5 pF
       (mean 15.95 pF). Pass: 130 groups of the mix, ties of 6 or 7
       inputs, spare flops traced to ``clk`` and off the chains, every one
       of 30,672 cells within 144.3 um of a group, ID cells abutting in one
       row and reading 3, 94,001 ``decap_8`` and 6,157 ``decap_4``
       (3,279.5 pF at the slow corner) all LOCKED, plain fill 5.81%
   * - spare check's bad inputs (group moved, group removed, ID bit on its
       other tie)
     - all three fail as they must (120 cells beyond 150 um; 129 groups;
       the layout reads 2)
   * - strict antenna deck (``make antenna-strict``, run by hand since
       ``make checks`` failed)
     - FAIL: "STRICT ANTENNA FAIL: 2 gate shapes flagged, worst cumulative
       ratio 200.3" (Ant.b_Metal4 at (1483.7, 1126.99) and (1483.7,
       1128.6) um, limit 200.0)

Release run and views
---------------------

With the record committed as a11aad3 and pulled, the release run
(``signoff run signoff/efp_chip.toml --release -j 4``, about 2,530 s)
ended::

    FAIL  electrical   25 of 37 items passed, 2000 s
    PASS  drc          3 of 3 items passed, 2523 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL efp_chip (not signed off): 28 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults

Electrical fails on the bond-pad ``tool:`` row alone, which a release does
not let stand. Its DRC leaves out the kit's extra rules at this size.

``make views`` then wrote every view and the BSDL, whose IDCODE register
reads version 0011 (0x3EF04001), and its read-back ended VIEWS CHECK FAIL on
the slow, typical and fast parasitics items: "4 nets without parasitics, such
as u_core.u_revision.g_bit[0].u_low/L_LO". These are the open outputs of the
unused tie in each ID pair, nets with a driver and no load and so no wire.
The other 32 items passed.
