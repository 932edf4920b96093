=============
Design review
=============

Before design work the plan was reviewed against the requirements by working
concrete cases through it: operation, limits and mode changes, and budgets.
R1 to R14 are the findings of that review. A second review of the corrected
plan found four more cases, S1 to S4. S3 replaced the fix of R6. T1 to T5
come from a review of two later changes, B1 to B5 from the review of the
boundary scan added after release 1.4, and E1 to E5 from the review of the
spare cells, decap and revision of release 2.1, at the end. Every case
below held for the plan as written, and every fix is part of
*Ocanaridge-EFP specification*.

The cases were first worked at D = 4, the depth planned at the time, and then
worked again at D = 5, the depth of the design. No fix depends on D. Where a
row has a figure that does, it is given at D = 5: R1 and R2 (the shortest
interval of 103 pairs and the gap of 3 pairs between the windows of one slot),
R3 (ten intervals), R4 (ten macros cleared in one pass) and S1 (the length of
a readout). The other rows concern resets, test mode, clocks, constraints,
routing, timing and the trigger offset, and read the same at both depths.

Bench runs are named by their test name, and the cases they load are
``full_rate`` (workload and rate, every interval at the shortest legal value),
``mixed`` (refuse, the four reset runs, regs_tap, mbist and overflow) and
``near_full`` with ``saturate`` and ``mixed`` (saturate). Other checks are the
sign-off command's checks and the project's own scripts. Where a row rests on
the routed layout, the check ran on release 1.3, a clean checkout of commit
97f79df built and run through the sign-off by ``make signoff`` with ``make
checks`` on the same build (run record *Release 1.3*). Release 1.4 (commit
106907c) rebuilt the same databases and gave the same sign-off figures (run
record *Release 1.4*). The early check at placement is CI's, on commit
1454904, whose RTL, constraints and flow are those of both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A push at an odd sample fires in the same core cycle as one at the even
       sample before it, but its bin 0 is one sample later. Its histogram sits
       one bin late and the minimum erases peaks one bin wide.
     - high
     - Intervals are counted in sample pairs, so every push starts at an even
       sample.
     - bench runs workload and rate. At D = 5 the shortest interval of 103
       pairs is odd, so their pushes alternate between the first and the
       second pair of a word, and the spectra are checked against the model.
       The irregular intervals of the ``mixed`` case (refuse, saturate and
       the reset runs) also start pushes on both pairs.
   * - R2
     - After an odd start one slot must serve bin 1023 of one push and bin 0
       of the next in one cycle, with one bin counter.
     - medium
     - None needed. R1 removes it, because a pair never straddles two pushes
       of one slot.
     - bench run rate (shortest intervals). At D = 5 the windows of one slot
       are at least 3 pairs apart, so the case cannot arise, and the rate run
       brings them closest.
   * - R3
     - At D = 3 or 5 with eight intervals, histogram k mod 2D mixes places of
       the sequence and the minimum removes nothing.
     - medium
     - The sequence has 2D intervals, so histogram h holds place h.
     - bench runs workload and rate at D = 5 with ten intervals, against the
       model
   * - R4
     - The SRAMs power up random and only readout clears them, so the first
       spectrum and any after a reset or abort are wrong.
     - high
     - A clear pass on both ports follows ``rst_n``, the acquisition reset and
       an abort, and START is refused until it ends. At D = 5 it clears all
       ten macros in the same 512 cycles.
     - bench runs reset_acq and reset_core (words written through MEM_ADDR
       and MEM_DATA before a reset in mid-run, then a checked acquisition),
       refuse (START during the clear pass), regs_tap (words read back as 0
       after ``rst_n``), signoff gatesim (memories filled at random and with
       all ones)
   * - R5
     - In shift, a 1 through the acquisition reset bit or a 0 through a reset
       synchronizer resets other chain flip-flops, so unloads are corrupt.
     - high
     - In test mode the reset synchronizers pass ``rst_n`` through, ACQ_RESET
       is blocked and the tester holds ``rst_n`` high.
     - scan shift simulation on the final netlist, with patterns that toggle
       those flip-flops (layout stage)
   * - R6
     - ``rst_n`` did not reset the TAP. With ``jtag_trst_n`` floating, test mode
       can power up set, deselecting the macros and switching the clock
       multiplexers, and four-state simulation shows X on them.
     - medium
     - The plan's fix (``rst_n`` also resets the TAP) was replaced by S3.
       Boards hold ``jtag_trst_n`` low in normal use, which keeps the TAP in
       reset and test mode off.
     - four-state simulation with both resets on RTL and on the final
       netlist, and with the TAP reset (``jtag_trst_n`` high, ``jtag_tms``
       low) or the core reset left out as cases that must fail, and bench run
       reset_tap (power-up with ``jtag_trst_n`` high, TAP reset through
       ``jtag_tms``)
   * - R7
     - A lockup latch between the rising and falling trees of ``adc_clk``
       opens on the edge on which the falling-edge register samples, so the
       chain gains a stage or races.
     - medium
     - In test mode every scanned register runs on the rising edge of
       ``clk_core``. Lockup latches sit only between the trees of functional
       domains.
     - scan shift simulation on the final netlist, chain lengths against the
       scan definition (layout stage)
   * - R8
     - In shift ``clk_adc`` and ``clk_core`` come from two asynchronous pads,
       so a chain that crosses them has no hold check and no fixed phase.
     - medium
     - One scan clock. The ADC and divided domains take ``clk_core`` through
       test clock multiplexers in test mode.
     - signoff timing, shift mode, slow and fast corners, and the scan shift
       simulation (both layout stage)
   * - R9
     - A clock left out of one mode's constraints leaves its registers
       unclocked.
     - medium
     - Every clock that reaches a register is defined in every mode.
     - signoff early check at placement (constrained endpoints in func,
       mbist and shift), then signoff timing in every mode (layout stage)
   * - R10
     - The rate run's ADC clock (19.416 ns) is faster than the constrained
       20 ns, so it cannot be the power workload.
     - medium
     - The power workload runs at the nominal clocks, and the throughput
       figures come from a separate run.
     - bench runs workload (power) and rate (figures)
   * - R11
     - The falling-edge ADC capture registers miss hold by 0.13 to 0.71 ns at
       the fast corner before repair.
     - low
     - Delay goes on each register's own clock branch or data input, not on
       the shared pad net, with the input transition set in the constraints.
     - signoff timing, func mode, fast corner (layout stage)
   * - R12
     - The plan routed north-south signals over a macro row on Metal5, which
       runs east-west. Only TopMetal1 runs north-south over the macros.
     - low
     - Corrected. North-south nets are counted against the gaps and row ends.
     - global route congestion at the first placement, signoff routing
       (layout stage)
   * - R13
     - The SRAM read slack is about 1.1 ns, not 1.4 ns, and about 0.6 ns
       worse at global route.
     - low
     - ``DOUT`` is registered at the pin, and the macro clock pins lead by at
       least 0.3 ns as a clock tree target.
     - signoff early check at placement, then signoff timing, func mode, slow
       corner (layout stage). On release 1.3 the worst read path, bank 0's
       ``A_DOUT[1]``, has +1.192 ns at the slow corner, and the worst on port
       B +1.246 ns (bank 4).
   * - R14
     - Bin 0 precedes ``push_trig`` by the receiver, FIFO and lane latency plus
       up to one core cycle of synchronizer uncertainty, which the plan did
       not state.
     - low
     - The offset for each pair of a word and the one-cycle spread are
       stated in the specification.
     - every bench run that checks a spectrum except reset_core measures the
       offset on every push and fails when the pushes on either pair of a
       word spread over more than one core cycle
   * - S1
     - A START written during readout is accepted. The new push writes into
       words that readout has not reached, so those samples enter the old
       spectrum and are then zeroed, and both jobs need the same macro ports.
       Tests that wait for the spectrum to end pass.
     - high
     - BUSY covers the time from an accepted START until readout has written
       its last zero, and a START meanwhile is refused and flagged.
     - bench run refuse (START and settings written during readout). At
       D = 5 a readout lasts 11,265 core cycles (109.4 us).
   * - S2
     - Ending MBIST with ``jtag_trst_n`` leaves words at all ones with no clear
       pass, and a START during MBIST is accepted. Leaving scan mode keeps the
       last scan pattern in the sequencer, which can fire the pusher.
     - high
     - START is refused during MBIST. A clear pass follows MBIST however it
       ends. Leaving test mode resets the core from unscanned synchronizer
       flip-flops, and a clear pass follows.
     - bench runs mbist (START and memory writes during MBIST, ``jtag_trst_n``
       during MBIST), reset_tap (``jtag_trst_n`` in scan mode and in each
       cycle of the MBIST start crossing) and regs_tap (acquisition after
       leaving scan mode)
   * - S3
     - ``rst_n`` resets the TAP, which IEEE 1149.1 forbids. On a board chain
       the TAP drops out of Shift-DR while others shift, and in scan mode
       ``rst_n`` clears SCAN_MODE, so the reset bypass cannot be tested.
     - medium
     - The TAP is reset by ``jtag_trst_n`` alone, asynchronously and with no
       release synchronizer, and boards hold it low in normal use. This
       replaces the fix of R6.
     - bench runs reset_tap and reset_core (``rst_n`` during Shift-DR),
       regs_tap (``rst_n`` in scan mode keeps SCAN_MODE), four-state
       simulation
   * - S4
     - Scan shift was judged by total power only. Its current flows in other
       places than in acquisition, in the east block above all, which has no
       core supply pad on its own edge, so a drop over 1.6% there goes unseen.
     - medium
     - The static IR analysis runs a second time with scan-shift activity.
       Each rail must stay under 2% at 1.25 times the worse of shift and
       the workload, which is the 1.6% at the workload's power that the
       sign-off holds.
     - ``scripts/shift_power.tcl`` in ``make checks``: static IR with
       scan-shift activity and with the bench workload traced on the final
       netlist, each rail at 1.25 times the worse of the two against 2%,
       next to signoff ir (layout stage)

Review of the later changes
===========================

Two changes to the architecture came after the review: the overlap depth of
D = 5 in place of the planned 4, and the placement of the sequencer, receiver,
FIFO, formatter, SPI, registers, TAP and MBIST controller in the channel in
place of the core's ends. They were reviewed in the same way, from the
requirements and the specification alone. The review found no case that
breaks the function. The cases that held cover the core and pad budgets at
D = 5, the setup budgets of ``push_trig``, the ADC and spectrum buses, SPI,
TCK and scan, slot reuse and address collisions at D = 5, the rate, the
readout length, the MBIST cycle count with a full readout wait (31,763 cycles
at most), the register fields for ten macros and intervals, and the macro
power arithmetic. Its findings are T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The placement comparison uses ideal clocks at the slow corner, so it
       says nothing of port hold. With the ADC capture registers in the
       channel, the ``adc_clk`` tree is longer than the data path from the
       south pads, and the ADC hold budget is 0.45 ns less the flop's hold
       time.
     - medium
     - None to the placement. Hold is judged with propagated clocks at the
       fast corner by the sign-off, and the specification's placement section
       now says so and points at the pin figures.
     - signoff timing, func mode, on release 1.3: ADC hold +0.118 ns (slow
       corner) and spectrum hold +0.711 ns (fast corner) (*Ocanaridge-EFP integration
       notes*, ADC and spectrum buses)
   * - T2
     - The pad map kept the supply pads on a drop that the specification did
       not state, and the specification still argued from an east block fed
       from the north and south edges. Ten macros draw 25% more than eight.
     - medium
     - The pad map points at the measured drop, and the east-block sentence
       is replaced.
     - signoff ir at the workload's power, and ``scripts/shift_power.tcl``
       with the traced workload and with scan shift (layout stage)
   * - T3
     - The requirements give eight macros, eight intervals, four overlapping
       records and eight read-modify-writes per cycle. At D = 5 the design has
       ten, ten, five and ten, and only the rate was reconciled.
     - medium
     - The specification's overlap depth section states that these are the
       figures of D = 4, which the accepted range of 3 to 5 scales, and that
       none of the specification's limits counts macros or intervals.
     - signoff macros (ten macros placed), bench runs workload and rate at
       D = 5 with ten intervals
   * - T4
     - The specification said that ``trig_q`` sits next to the pad. It is
       placed in the channel.
     - low
     - Corrected. The fixed latency still holds: one register cycle, then
       the clock-to-pad path within one core period.
     - signoff timing, port budget of ``push_trig`` in func and mbist (layout
       stage)
   * - T5
     - Stale text: the row ends kept for the west and east blocks, the south
       strip leading to the two blocks, and "at most 0.6 ns on a port" where
       the second trial gained 0.68 ns on ``push_trig``.
     - low
     - Corrected in the specification's core size, floorplan and placement
       sections.
     - none needed (text)


Review of the boundary scan
===========================

The boundary-scan register and the TAP's move to the update timing of IEEE
1149.1, added after release 1.4, were reviewed in the same way, from the
requirements, the whole plan and release 1.4's documents, constraints and
RTL. The review covered operation, limits and mode changes, and budgets, and
found B1 to B5. The layout runs that cover them ran on release 2.0, a clean
checkout of commit 791a863 built by ``make final`` and judged by ``make
signoff`` with ``make checks`` on the same build (run record *Release 2.0*);
the first build recorded as release 2.0 (d32b100) gave the same timing and
check results. The bench runs are the sign-off's, on RTL and on both
netlists of that build.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The plan of the change still let ``rst_n`` reset the TAP, which S3
       had removed. Under EXTEST a 0 on ``rst_n`` would send the TAP to
       Test-Logic-Reset, so the 0 is never captured, and after the release
       IDCODE (32 bits) is selected in place of the 48-cell register, which
       misaligns every later device on a board chain.
     - high
     - Only ``jtag_trst_n`` and Test-Logic-Reset reset the TAP, the EXTEST
       select and the update flops. ``rst_n`` has an input cell like any
       other pin.
     - bench run bscan (``rst_n`` captured at 0 and at 1 under EXTEST and
       SAMPLE/PRELOAD, ``rst_n`` pulsed in mid-EXTEST leaves the instruction
       and the pins unchanged), on RTL and both netlists, and the BSDL
       netlist run in ``make checks`` (``rst_n`` captured at 0 and at 1 and
       pulsed in mid-EXTEST on the final netlist). Both pass.
   * - B2
     - The north macro row reaches the core's north edge, so no row lies
       within 100 um of the north pads above it (``rst_n``, ``clk``,
       ``scan_en`` and the SPI pins). The nearest channel row is about
       438 um away, and a ``clk`` tap at the pad would add that wire to the
       ``clk_core`` root.
     - medium
     - The cells of the south pads and of pads beyond the row ends stay
       within about 100 um of their pads. The cells of the north pads above
       the row go to the nearest channel rows or row ends, each with its
       distance and delay stated, and the ``clk`` tap joins the pad net ahead
       of the clock tree's root buffer.
     - placement check (``scripts/check_floorplan.py``) of each boundary
       cell's distance to its pad against the table in *Ocanaridge-EFP pad
       map*, Boundary-scan cells (all 48 within their limits; it fails with
       one spectrum cell moved 150 um), and ``clk_core`` insertion and skew
       from ``scripts/clock_report.tcl`` on releases 1.4 and 2.0 (README).
   * - B3
     - Capturing ``spec_data[7:0]`` after the scan-out multiplexer gives
       those eight capture flops a next state of 0 in the synthesized
       netlist, where the scan outputs are tied off, and the last flop of a
       chain in the final one. The equivalence check holds only ``scan_en``,
       so ``equiv`` and ``rtl`` fail.
     - medium
     - Output cells capture the functional value ahead of the scan-out and
       boundary multiplexers (``spec_data_func`` for ``spec_data``).
     - signoff equiv and rtl on release 2.0 pass (with ``scan_en`` held at
       0, as before)
   * - B4
     - In shift the ADC pins carry 15 ns of input delay against
       ``clk_core``, so the 9.708 ns bound from ``clk_core`` to ``clk_tck``
       fails the 20 paths from pin to capture flop by about 5.3 ns. In
       ``bscan`` the pins, budgeted against TCK, make paths from ``clk_tck``
       to ``clk_adc`` that nothing bounds (a 5 ns synchronous window). The
       reset crossings list only ``func`` and ``mbist``.
     - medium
     - Each mode bounds the pin paths that it does not time as its subject,
       with a maximum delay, no hold check and a written reason. The crossing
       entries gain ``bscan``.
     - signoff timing, constrained and crossings in ``func``, ``mbist``,
       ``shift`` and ``bscan`` at every corner pass on release 2.0 (84 of 84
       slack items, 33 of 33 constrained, 16 of 16 crossings)
   * - B5
     - The kit's input pads have no pull-up, so an undriven ``jtag_tms``,
       ``jtag_tdi`` or ``jtag_trst_n`` does not read 1 as IEEE 1149.1
       requires. With no power-on reset, the EXTEST select can power up set
       and hand the 19 outputs, ``push_trig`` among them, to update flops
       that were never cleared.
     - low
     - The departure is stated in the BSDL, the specification and the
       integration notes. Boards drive ``jtag_trst_n`` low from power-up and
       pull ``jtag_tms`` and ``jtag_tdi`` high.
     - ``scripts/four_state.py`` from power-up with ``jtag_trst_n`` low (no
       output unknown), and its bad input with ``jtag_trst_n`` released
       (``--bad trst``), which must fail. Both hold on RTL and on the final
       netlist.


Review of the late-fix base
===========================

Release 2.1 adds spare cells, decoupling capacitance and a metal-programmable
revision to the base layers of release 2.0. The plan of that change was
reviewed in the same way, against the requirements and release 2.0's flow,
and the review found E1 to E5. The layout runs that cover them ran on
release 2.1, a clean checkout of commit 58dc9b7 built from synthesis by
``make signoff``, which ran ``make checks`` on the same build (run record
*Release 2.1, fifth build: the ECO's legalization kept near its nets*).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The kit's decap cells are CORE SPACER, and ``insert_decap`` leaves
       them PLACED. The ECO stage runs ``remove_fillers``, which deletes every
       unlocked spacer, and refills with plain fill, and it always runs (the
       diode pins), so the final database would hold no decap and no report
       would count the loss.
     - high
     - Decap cells are LOCKED when inserted, the ECO stage removes and
       replaces only the plain fill, and removes by name and counts the decap
       cells under a cell that it inserts or resizes. The decap figures are
       measured on the final database.
     - ECO report on release 2.1: 99,962 decap cells before the stage and
       99,750 after, 212 removed by name under or beside its own cells,
       beside the gates of its antenna rounds and, in its second
       legalization, within 20 um of a cell moved over 40 um; the spare
       check (``scripts/check_spares.py --final``) counts 94,150 ``decap_8``
       and 5,600 ``decap_4`` on the final database, every one LOCKED.
       Pass.
   * - E2
     - A spare ``sdfrbp_1`` with its clock tied low stops the scan stitcher
       (FLW 964, a clock that reaches no root) at global placement, leaves
       about 80 unclocked register pins and fails the constrained check in
       every mode. A later fix would find no clock leaf with room under the
       fanout limit of 8. The kit's scan enable pin is SCE, not SE.
     - medium
     - The spare flops are sinks of the ``clk_core`` tree with ``D``,
       ``SCE``, ``SCD`` and ``RESET_B`` held low, and the stitcher leaves
       ``spare_*`` out by name. The tree builder cannot rewire the clock pin
       of a ``dont_touch`` cell, so the flops lose the mark during the tree
       and its repair.
     - CI places the design through global placement with the spare flops
       (``make ci-place``: the stitcher's chains, the spare check's flop
       trace to ``clk``, and ``signoff --early`` constrained 33 of 33); on
       release 2.1 the sign-off's constrained check passes 33 of 33 in all
       four modes, ``check_scan.py`` finds 8 chains of 553 with the 260
       spare flops off them and their SCE tied low, and the spare check
       traces every spare flop to ``clk``. All pass.
   * - E3
     - About 40 groups cannot keep every cell within 150 um. The channel
       (3,689 by 354 um) needs at least 30 groups at perfect tiling and the
       strip at least 13, and a group has 32 data inputs, so one or two tie
       cells a group exceed the eight inputs a tie.
     - medium
     - The grid is sized from the channel, the strip and the row ends, with
       five tie cells a group (6 or 7 inputs each). Every row site that the
       channel and strip lines leave beyond reach is covered as well, since
       repair puts buffers in the row ends.
     - spare check on release 2.1's final database: 130 groups, every one of
       30,772 cells within 142.4 um of a group. A group moved 400 um fails
       it, and so does a removed group (with the group count as well): on
       the final database each leaves 38 cells beyond 150 um (worst
       161.5 um), on CI's placed database 54 (worst 170.1 um).
   * - E4
     - A ``decap_8`` holds at most about 48 fF, so 3 nF needs about 62,600
       cells (0.8 to 1.0 mm2), while the channel has about 0.76 mm2 free. The
       plan's own target fails.
     - medium
     - The target is every free site of the channel, of the row-end rows at
       its mouths and of the south strip, with a minimum of 5 pF for every
       100 um window of the channel, and the droop is stated at the total
       reached. The kit's models give 33.8 fF a ``decap_8`` at the slow
       corner, not 48. A floor of decap, a quarter of the channel's sites,
       is placed before global placement, so that the densest logic cannot
       take a window's last sites.
     - spare check on release 2.1's final database: 3.28 nF of decap at the
       slow corner (89 mV of droop for one cycle's charge, in the
       specification), a mean of 15.94 pF per 100 um window of the channel
       and 7.36 pF in the smallest, against the minimum of 5 pF (the first
       build, without the floor, held 4.62 pF there). Pass. The capacitance
       per cell comes from ``scripts/decap_capacitance.py``.
   * - E5
     - Plain fill kept beside the spares for a later fix cannot serve a
       metal-only fix, which the frozen base-layers check holds to the same
       cells in the same places, fill included. Such a fix also has no delay
       cell for a hold repair on a rerouted macro input (about 1 ns at the
       slow corner).
     - low
     - Plain fill is left only where the release's own router and ECO stage
       insert cells (one gap of four sites for every 50 um of decap) and in
       runs too short for a ``decap_4``. A ``dlygate4sd3_1`` joins each
       group's mix.
     - spare check on release 2.1's final database: plain fill is 5.68% of
       the cell-free sites of the band and strip (limit 8%), and every group
       holds the 20 cells of the mix, the delay cell among them. Pass.
