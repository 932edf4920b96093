Runs
====

Each row is one flow run of ``efp_chip`` at D = 5. Setup slack is at the
slow corner (1.08 V, 125 C, 5% OCV). Sign-off hold is the worst over all
corners, which has been the fast corner (1.32 V, -40 C) from route 5 on. Area
is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place 1
     - ec40b34
     - detailed placement, stopped by the placement check
     - -1.801 (scan_en), +0.911 functional
     - -1723
     - not repaired
     - 0 (trial global route)
     - not run
     - 3,101,700
     - place_grid.rst
   * - place 2
     - 00ef785
     - detailed placement, checks pass, chains stitched
     - +0.911
     - 0
     - -0.655 (before repair)
     - not run
     - not run
     - 3,101,700
     - place_grid.rst
   * - cts 1
     - bd3ae3d
     - clock tree, repaired
     - +0.040 (flow, single-corner sessions)
     - 0
     - -0.087
     - not measured
     - not run
     - 3,151,670
     - no record
   * - route 1
     - between 00ef785 and bd3ae3d (one antenna round after detailed route)
     - routed, filled, sealed GDS
     - -0.331 (signoff, slow); flow +0.187
     - -0.438
     - +0.042 (signoff)
     - 0
     - 0 router markers; 31 antenna nets
     - 3,188,424
     - route_1_timing.rst, route_1_signoff.rst
   * - route 2
     - bd3ae3d
     - routed, filled, sealed GDS, three antenna rounds
     - +0.187 (flow, single-corner sessions)
     - 0
     - +0.041 (flow)
     - 0
     - 0 router markers; 4 antenna nets
     - 3,189,317
     - not yet judged by signoff
   * - place 3
     - e96dc17
     - detailed placement, checks pass, chains stitched (8 of 552 and 553)
     - +0.626 (flow)
     - 0
     - not repaired
     - not measured
     - not run
     - 3,118,885
     - no record
   * - route 3
     - b69b94f
     - routed, filled, sealed GDS
     - +0.741 (signoff, slow)
     - 0
     - -3.426 (signoff, ADC capture registers)
     - 0
     - 0 router markers; 0 antenna nets
     - 3,212,998
     - route_3_4_signoff.rst
   * - route 4
     - f1456a2
     - routed, filled, sealed GDS
     - +0.346 (signoff, slow)
     - 0
     - +0.053 (signoff)
     - 0
     - 0 router markers; 0 antenna nets
     - 3,211,315
     - route_3_4_signoff.rst
   * - route 5
     - c6f0a93 (fill of cf11576)
     - routed, filled, sealed GDS
     - +0.029 (signoff, slow)
     - 0
     - +0.045 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; density passes
     - 3,219,314
     - route_5_signoff.rst, route_5_checks.rst
   * - route 6 (trial)
     - 4e2a67d with 4.8 um TopMetal2 straps, not committed
     - routed, filled, sealed GDS
     - -0.367 (signoff, slow, 8 endpoints in the sequencer)
     - -2.07
     - +0.043 (signoff)
     - 0
     - 0 router markers; TM2.bR clear (kit deck, topmetal2 table)
     - 3,217,672
     - route_5_signoff.rst
   * - route 6 with ECO (trial)
     - ECO script of c471a3d on a copy of route 6
     - routed ECO database, timing only
     - +0.079 (signoff timing, slow)
     - 0
     - +0.043 (signoff)
     - 0
     - 0 router markers; 9 cells resized, 8 inserted
     - not measured
     - route_7_8.rst
   * - place trials A and B
     - route 7's floorplan with corner regions (scripts outside the repository)
     - detailed placement, global route for A
     - -17.46 (A), -15.28 (B), placement estimates
     - -1909 (A), -2896 (B)
     - not repaired
     - 58 (A), not run (B)
     - not run
     - 3,201,689 (A), 3,212,913 (B)
     - *Ocanaridge-EFP specification*, Floorplan
   * - route 7
     - 4263729 (draft fill script)
     - routed database; final stage stopped
     - +0.747 (signoff timing, slow)
     - 0
     - -0.878 (signoff, a scan input on clk_adc)
     - 0
     - 0 router markers; 1 antenna net; 16 core pins over the slew limit
     - 3,118,269 at placement
     - route_7_8.rst
   * - route 8
     - c471a3d
     - routed, ECO, filled, sealed GDS
     - +0.660 (signoff, slow)
     - 0
     - +0.050 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; ECO cleared 8 slew misses; 418 cells left off the supplies by the ECO (grid and ir fail)
     - 3,210,553
     - route_7_8.rst
   * - release run
     - b88fd55, clean checkout, make signoff and make checks
     - routed, ECO, filled, sealed GDS; SIGNOFF OPEN (27 pass, electrical open on the tool: row)
     - +0.660 (signoff, slow)
     - 0
     - +0.050 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; DRC 0 markers; LVS 25 of 25
     - 3,210,553
     - release_run.rst
   * - release 1.0
     - 5f9d12b, clean checkout, make signoff, make checks, signoff --release, make views
     - routed, ECO, filled, sealed GDS, same hashes as route 8; SIGNOFF OPEN (27 pass, electrical open on the tool: row); release run SIGNOFF FAIL on the same item
     - +0.660 (signoff, slow)
     - 0
     - +0.050 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; DRC 0 markers; LVS 25 of 25
     - 3,210,553
     - release_1_0.rst
   * - route 9 (working tree)
     - flow files of 6255db1, before the commit
     - clock tree and global route from release 1.0's placement; stopped there once the clean checkout of 6255db1 had started
     - -0.128 (global route, flow's two-corner estimate, clk_spec)
     - -0.233
     - not judged
     - 0
     - not run
     - not judged
     - release_1_1.rst
   * - release 1.1
     - 6255db1, clean checkout, make signoff, make checks, signoff --release, make views
     - routed, ECO, filled, sealed GDS; SIGNOFF OPEN (27 pass, electrical open on the tool: row); release run SIGNOFF FAIL on electrical and record
     - +0.461 (signoff, slow)
     - 0
     - +0.047 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; DRC 0 markers; LVS 25 of 25
     - 3,203,210
     - release_1_1.rst
   * - release 1.2
     - daa267c, clean checkout, make signoff, make checks, signoff --release, make views
     - routed, ECO, filled, sealed GDS, same hashes as release 1.1; SIGNOFF OPEN (27 pass, electrical open on the tool: row); release run SIGNOFF FAIL on electrical alone, record passes
     - +0.461 (signoff, slow)
     - 0
     - +0.047 (signoff)
     - 0
     - 0 router markers; 0 antenna nets (strict deck: 12 gate shapes); DRC 0 markers; LVS 25 of 25
     - 3,203,210
     - release_1_2.rst
   * - eco diodes (working tree)
     - flow files of the commit that adds the ECO's antenna diodes, from release 1.2's routed database
     - routed again, ECO with 4 antenna diodes, filled, sealed GDS; SIGNOFF OPEN (28 pass with the lock, electrical open on the tool: row); strict antenna deck PASS
     - +0.461 (signoff, slow)
     - 0
     - +0.047 (signoff)
     - 0
     - 0 router markers; 0 antenna nets; strict deck 0; DRC 0 markers; LVS 25 of 25
     - 3,203,231
     - antenna_diodes.rst
   * - release 1.3
     - 97f79df, clean checkout, make signoff, make checks, signoff --release, make views, make antenna-strict
     - routed, ECO with 4 antenna diodes, filled, sealed GDS, same hashes as the eco diodes run; SIGNOFF OPEN (27 pass, electrical open on the tool: row); release run SIGNOFF FAIL on electrical alone, record passes
     - +0.461 (signoff, slow)
     - 0
     - +0.047 (signoff)
     - 0
     - 0 router markers; 0 antenna nets (strict deck: pass); DRC 0 markers; LVS 25 of 25
     - 3,203,231
     - release_1_3.rst
   * - eco margin trial (working tree)
     - release 1.3's build copied, ECO with repair below a setup margin of 0.8 ns (scratch change, taken back)
     - ECO repair only, stopped during its detailed routing; not signed off
     - +0.491 in the ECO's own timing after repair (+0.252 before)
     - not measured
     - +0.047 (ECO timing)
     - not run
     - not run
     - not measured
     - eco_margin_trial.rst
   * - release 1.4
     - 106907c, clean checkout, make signoff (with make checks and make antenna-strict), signoff --release, make views
     - routed, ECO with 4 antenna diodes, filled, sealed GDS, same hashes as release 1.3; SIGNOFF OPEN (27 pass, electrical open on the tool: row); release run SIGNOFF FAIL on electrical alone, record passes
     - +0.461 (signoff, slow)
     - 0
     - +0.047 (signoff)
     - 0
     - 0 router markers; 0 antenna nets (strict deck: pass); DRC 0 markers; LVS 25 of 25
     - 3,203,231
     - release_1_4.rst
   * - boundary scan, clean build 1
     - 61af353, clean checkout, make final
     - stopped at global placement (FLW-0983): the floorplan's buffer removal took the 28 tap buffers
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - boundary_scan.rst
   * - boundary scan, clean build 2
     - c850d44, clean checkout, make final, signoff --only logic,timing, make checks
     - final database; shift spec_clk -0.064 ns, 23 pin-mux select pins over the slew limit, chain check failed on the pin muxes
     - -0.064 (signoff, shift, slow); +0.911 func
     - -0.064
     - +0.048 (signoff)
     - 0
     - not run
     - not measured
     - boundary_scan.rst
   * - boundary scan, clean build 3
     - c7ac65c, clean checkout, make final
     - clk_tck chain built; stopped during detailed routing once build 2 had shown the fixes of d32b100
     - -0.34 (global route, flow timing)
     - -1.03 (global route)
     - not reached
     - 0
     - not run
     - not measured
     - boundary_scan.rst
   * - release 2.0, first build (withdrawn)
     - d32b100 (record 6cbfc30), clean checkout, make signoff, make checks and make antenna-strict again after 02cafde, make views, signoff --release
     - routed, ECO, filled, sealed GDS; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks pass; strict antenna deck FAIL (2 gate shapes in bank 8); make views pass; release run SIGNOFF FAIL on electrical alone, record passes
     - +0.073 (signoff, shift, slow); +0.816 func
     - 0
     - +0.046 (signoff)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 2 shapes
     - 3,214,933
     - release_2_0_first_build.rst
   * - release 2.0, diodes on the first build's folder
     - 791a863, incremental (ECO and final stages redone), make antenna-strict; glitch power after cb515e4
     - final database with the first build's clock-tree, global-route and netlist hashes; strict antenna deck PASS; glitch power +0.127 mW
     - +0.087 (ECO's own estimate, slow)
     - 0
     - +0.046 (ECO, fast)
     - 0
     - strict deck 0 shapes
     - not measured
     - release_2_0.rst, glitch_power.rst
   * - release 2.0
     - 791a863 (record 15a856e), clean checkout, make final, make signoff after cb515e4, make views and signoff --release after 15a856e
     - routed, ECO, filled, sealed GDS; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks pass; strict antenna deck PASS; make views pass; release run SIGNOFF FAIL on electrical alone (tool: row), record 20 of 20
     - +0.073 (signoff, shift, slow); +0.816 func
     - 0
     - +0.046 (signoff)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 0 shapes
     - 3,214,943
     - release_2_0.rst
   * - release 2.1, trial placement
     - cfc8307, workspace build
     - detailed placement; 105 spare groups, three repair buffers 160 to 186 um from a group
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - release_2_1.rst
   * - release 2.1, first build
     - c22075d to 08899d1, clean checkout, stages redone after each fix
     - clock tree stopped twice (ODB-0370, RSZ-3017 on spare flops), then routed; ECO stopped with one antenna net (fanout6553/A)
     - -0.300 before the ECO, +0.018 after it (ECO's own estimate, slow); sign-off of the ECO database failed func and mbist on adc_data[7] to fmt_ack/SCD until 18a5247
     - 0 after the ECO
     - +0.0007 slow (sign-off of the ECO database)
     - 0
     - not run
     - not measured
     - release_2_1.rst
   * - release 2.1
     - d9f43c0 (record a11aad3), clean checkout, make final, make signoff after 18a5247, make checks, make antenna-strict, signoff --release and make views after a11aad3; a second clean checkout of d9f43c0 for the hashes
     - routed, ECO, filled, sealed GDS; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks FAIL on the decap window minimum alone; release run SIGNOFF FAIL on electrical alone (tool: row), record 20 of 20; make views FAIL on 4 loadless ID-cell nets without parasitics
     - +0.452 (signoff, func, push_trig pin, slow)
     - 0
     - +0.014 (signoff, slow)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 2 shapes at 200.3 (FAIL)
     - 3,270,422
     - release_2_1.rst
   * - release 2.1, density trial
     - 595ba8e, clean checkout
     - placement at a target density of 0.50 without a floor: the densest window's logic at placement only 2% below the first build's (5.8 against 5.9 thousand um2, 5% needed); stopped in detailed routing
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not measured
     - release_2_1_second_build.rst
   * - release 2.1, floor trial placement
     - workspace build of the decap floor, before 7233194
     - detailed placement stopped by the placement check: the tap buffer of adc_data[6] behind a repair buffer; with the tap moved back, placement passed (floor 5.1 to 6.4 pF a window, setup +0.749 ns at placement)
     - +0.749 (placement estimate)
     - 0
     - not repaired
     - not run
     - not run
     - not measured
     - release_2_1_second_build.rst
   * - release 2.1, second build
     - 7233194 and b325a9d, two clean checkouts side by side
     - placement, tree, global and detailed routing with the same hashes in both; route 0 violations, no antenna round; the ECO stopped twice: at a 5% antenna margin with net8733 over the ratio after three rounds (FLW-0984), at 1% in legalization (DPL-0036)
     - -0.021 at global route (push_trig); -0.026 before the ECO, +0.068 after it (ECO's own estimate, slow)
     - 0 at global route
     - +0.041 before the ECO (fast)
     - 0
     - not run
     - not measured
     - release_2_1_second_build.rst
   * - release 2.1, second build (release)
     - a78b5b1 (record e8a66cb), two clean checkouts, make final, make signoff, make checks, make antenna-strict, make views, signoff --release after e8a66cb
     - routed, ECO, filled, sealed GDS, the same hashes in both checkouts; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks pass; strict antenna deck FAIL (8 gate shapes inside banks 8 and 4); make views pass; release run SIGNOFF FAIL on electrical alone (tool: row), record 20 of 20
     - +0.492 (signoff, func, slow)
     - 0
     - +0.038 (signoff, fast)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 8 shapes at 205.8 to 225.3 (FAIL)
     - 3,272,915
     - release_2_1_second_build.rst
   * - release 2.1, third build
     - bdb0146, two clean checkouts, make final from the ECO stage, make signoff
     - ECO with diodes on the macro pins nearest the strict deck's four gates, filled, sealed GDS, the same hashes in both checkouts; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks pass; strict antenna deck FAIL (2 gate shapes of one bank 8 gate, traced to B_ADDR[6])
     - +0.492 (signoff, func, slow)
     - 0
     - +0.038 (signoff, fast)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 2 shapes at 225.3 (FAIL)
     - not measured
     - release_2_1_third_build.rst
   * - release 2.1, fourth build (release)
     - e5eb542 (record f0acfe3), two clean checkouts, make final from the ECO stage, make signoff, make checks, make antenna-strict, make views, signoff --release after f0acfe3
     - routed, ECO, filled, sealed GDS, the same hashes in both checkouts; SIGNOFF OPEN (27 pass, electrical open on the tool: row); make checks pass; strict antenna deck PASS; make views pass; release run SIGNOFF FAIL on electrical alone (the tool: row and two core pins over the slew limit at slow and typical, _25189_/Y and wire11480/A), record 20 of 20
     - +0.492 (signoff, func, slow)
     - 0
     - +0.038 (signoff, fast)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets (sign-off); strict deck 0 shapes
     - 3,272,937
     - release_2_1_third_build.rst
   * - release 2.1, fifth build, first rebuild
     - f711a9b, two clean checkouts, make final from the ECO stage
     - stopped in the ECO stage at FLW 976 in both: the legalizer moved ``hold9915`` (resized to ``buf_16``) 442 um twice
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured
     - release_2_1_fifth_build.rst
   * - release 2.1, fifth build (earlier machine)
     - 58dc9b7, two clean checkouts, make final from the ECO stage, make signoff on one
     - routed, ECO (largest move 32.2 um, slew_slow 12 to 0), filled, sealed GDS, the same hashes in both checkouts; SIGNOFF OPEN (27 pass, electrical open on the tool: row alone); make checks pass; strict antenna deck PASS; the machine was replaced before the record was committed, and no result of this build was kept
     - +0.492 (signoff, func, slow)
     - 0
     - +0.038 (signoff, fast)
     - 0
     - DRC 0 markers; LVS 25 of 25; 0 antenna nets
     - not kept
     - release_2_1_fifth_build.rst
   * - release 2.1, fifth build (release)
     - 58dc9b7 (record a2514d6), two clean checkouts from synthesis, make signoff on one and make final on the other, make views, signoff --release after a2514d6
     - routed, ECO, filled, sealed GDS, the same hashes in both checkouts and as on the earlier machine; SIGNOFF OPEN (27 pass, electrical open on the tool: row alone, 21 bond-pad pins, no core pin); make checks pass; strict antenna deck PASS; make views pass (35 items); release run SIGNOFF FAIL on electrical alone (the 21 bond-pad pins of the tool: row, no core pin), record 20 of 20
     - +0.492 (signoff, func, slow)
     - 0
     - +0.038 (signoff, fast)
     - 0
     - DRC 0 markers (7,790 s); LVS 25 of 25; 0 antenna nets (sign-off); strict deck 0 shapes
     - 3,272,948
     - release_2_1_fifth_build.rst
   * - release 2.2, first attempt
     - f8c8a7f, make final from synthesis
     - stopped at detailed placement (DPL-0033): repair widened the ``spec_clk`` boundary cell's ``scan_out`` flop between fixed neighbours
     - +0.808 at placement (ideal clocks)
     - 0
     - not measured
     - not reached
     - not run
     - not measured
     - release_2_2.rst
   * - release 2.2
     - 2f7b36f, one clean build from synthesis, make signoff on it twice (the first stopped with the session)
     - routed (detailed route 1 h 51 min, three rounds of the router's diodes), ECO (slew 4 to 0, antenna 1 to 0), filled, sealed GDS; SIGNOFF OPEN (28 pass, electrical open on the tool: row alone), record written; make checks pass; make slew-items pass; strict antenna deck FAIL (6 gate shapes inside banks 8, 0 and 5, worst 234.9), so make signoff fails
     - +0.207 (signoff, shift, slow); +0.466 func
     - 0
     - +0.065 (signoff, fast)
     - 0
     - DRC 0 markers (7,801 s); LVS 25 of 25; antenna 1 of 1; strict deck 6 shapes
     - 3,274,069 (6_report)
     - release_2_2.rst
   * - release 2.3
     - 8ae4368, make final on release 2.2's build folder (ECO and final stages), the parts of make signoff side by side
     - ECO with three more diodes on macro pins (17 listed diodes, 89 nets rerouted, largest move 39.8 um), filled, sealed GDS; SIGNOFF OPEN (28 pass, electrical open on the tool: row alone), record written; make checks pass; make slew-items pass; strict antenna deck PASS; make views pass; the tool: row tried again with the bond pads listed, refused (signoff 1.6d)
     - +0.207 (signoff, shift, slow); +0.466 func
     - 0
     - +0.065 (signoff, fast)
     - 0
     - DRC 0 markers (6,498 s); LVS 25 of 25; antenna 1 of 1; strict deck 0 shapes
     - 3,274,080 (6_report)
     - release_2_3.rst
   * - release 2.4
     - 0ad2577, one clean build from synthesis on a new machine (release 2.3's databases to the ECO), make signoff as one command
     - release 2.3's routed database with the core ring's TopMetal2 lines cut back to 5.0 um apart in the final stage (TM2.bR; 262 TopVia2 arrays redrawn), filled, sealed GDS; SIGNOFF OPEN (28 pass, electrical open on the tool: row alone), record equal to release 2.3's; make checks pass, TM2.bR check 0 markers; make slew-items pass; strict antenna deck PASS; make views pass; the tool: row tried again, refused (signoff 1.6d)
     - +0.207 (signoff, shift, slow); +0.466 func
     - 0
     - +0.065 (signoff, fast)
     - 0
     - DRC 0 markers (6,052 s); LVS 25 of 25; antenna 1 of 1; strict deck 0 shapes
     - 3,274,080 (6_report)
     - release_2_4.rst
