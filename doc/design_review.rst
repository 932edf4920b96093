=============
Design review
=============

Before design work the plan was reviewed against the requirements by working
concrete cases through it: operation, limits and mode changes, and budgets.
R1 to R14 are the findings of that review. A second review of the corrected
plan found four more cases, S1 to S4. S3 replaced the fix of R6. Every case
below held for the plan as written, and every fix is part of
*Ocanaridge-EFP specification*.

Bench runs are named by their test name. Other checks are the sign-off
command's checks and the project's own scripts on the final layout.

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
     - bench run workload (a fixed-flight-time peak in every histogram,
       checked against the model)
   * - R2
     - After an odd start one slot must serve bin 1023 of one push and bin 0
       of the next in one cycle, with one bin counter.
     - medium
     - None needed. R1 removes it, because a pair never straddles two pushes
       of one slot.
     - bench run rate (shortest intervals, windows back to back)
   * - R3
     - At D = 3 or 5 with eight intervals, histogram k mod 2D mixes places of
       the sequence and the minimum removes nothing.
     - medium
     - The sequence has 2D intervals, so histogram h holds place h.
     - bench run workload at the chosen D, against the model
   * - R4
     - The SRAMs power up random and only readout clears them, so the first
       spectrum and any after a reset or abort are wrong.
     - high
     - A clear pass on both ports (512 cycles) follows ``rst_n``, the
       acquisition reset and an abort, and START is refused until it ends.
     - bench run reset_acq (acquisition after a reset in mid-run), bench run
       reset_core, signoff gatesim (memories filled at random)
   * - R5
     - In shift, a 1 through the acquisition reset bit or a 0 through a reset
       synchronizer resets other chain flip-flops, so unloads are corrupt.
     - high
     - In test mode the reset synchronizers pass ``rst_n`` through, ACQ_RESET
       is blocked and the tester holds ``rst_n`` high.
     - scan shift simulation on the final netlist, with patterns that toggle
       those flip-flops
   * - R6
     - ``rst_n`` did not reset the TAP. With ``jtag_trst_n`` floating, test mode
       can power up set, deselecting the macros and switching the clock
       multiplexers, and four-state simulation shows X on them.
     - medium
     - The plan's fix (``rst_n`` also resets the TAP) was replaced by S3.
       Boards hold ``jtag_trst_n`` low in normal use, which keeps the TAP in
       reset and test mode off.
     - four-state simulation with both resets, and with ``jtag_trst_n`` left
       high as a case that must fail, and bench run reset_tap
   * - R7
     - A lockup latch between the rising and falling trees of ``adc_clk``
       opens on the edge on which the falling-edge register samples, so the
       chain gains a stage or races.
     - medium
     - In test mode every scanned register runs on the rising edge of
       ``clk_core``. Lockup latches sit only between the trees of functional
       domains.
     - scan shift simulation on the final netlist, chain lengths against the
       scan definition
   * - R8
     - In shift ``clk_adc`` and ``clk_core`` come from two asynchronous pads,
       so a chain that crosses them has no hold check and no fixed phase.
     - medium
     - One scan clock. The ADC and divided domains take ``clk_core`` through
       test clock multiplexers in test mode.
     - signoff timing, shift mode, slow and fast corners, and the scan shift
       simulation
   * - R9
     - A clock left out of one mode's constraints leaves its registers
       unclocked.
     - medium
     - Every clock that reaches a register is defined in every mode.
     - signoff constrained and slack checks in func, mbist and shift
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
     - signoff timing, func mode, fast corner
   * - R12
     - The plan routed north-south signals over a macro row on Metal5, which
       runs east-west. Only TopMetal1 runs north-south over the macros.
     - low
     - Corrected. North-south nets are counted against the gaps and row ends.
     - global route congestion at the first placement, signoff routing
   * - R13
     - The SRAM read slack is about 1.1 ns, not 1.4 ns, and about 0.6 ns
       worse at global route.
     - low
     - ``DOUT`` is registered at the pin, and the macro clock pins lead by at
       least 0.3 ns as a clock tree target.
     - signoff early check at placement, signoff timing, func mode, slow
       corner
   * - R14
     - Bin 0 precedes ``push_trig`` by the receiver, FIFO and lane latency plus
       up to one core cycle of synchronizer uncertainty, which the plan did
       not state.
     - low
     - The fixed offset and the one-cycle spread are stated in the
       specification.
     - bench run workload (offset measured on every push)
   * - S1
     - A START written during readout is accepted. The new push writes into
       words that readout has not reached, so those samples enter the old
       spectrum and are then zeroed, and both jobs need the same macro ports.
       Tests that wait for the spectrum to end pass.
     - high
     - BUSY covers the time from an accepted START until readout has written
       its last zero, and a START meanwhile is refused and flagged.
     - bench run refuse
   * - S2
     - Ending MBIST with ``jtag_trst_n`` leaves words at all ones with no clear
       pass, and a START during MBIST is accepted. Leaving scan mode keeps the
       last scan pattern in the sequencer, which can fire the pusher.
     - high
     - START is refused during MBIST. A clear pass follows MBIST however it
       ends. Leaving test mode resets the core from unscanned synchronizer
       flip-flops, and a clear pass follows.
     - bench runs mbist and reset_tap
   * - S3
     - ``rst_n`` resets the TAP, which IEEE 1149.1 forbids. On a board chain
       the TAP drops out of Shift-DR while others shift, and in scan mode
       ``rst_n`` clears SCAN_MODE, so the reset bypass cannot be tested.
     - medium
     - The TAP is reset by ``jtag_trst_n`` alone, asynchronously and with no
       release synchronizer, and boards hold it low in normal use. This
       replaces the fix of R6.
     - bench run reset_tap (``rst_n`` during Shift-DR), four-state simulation
   * - S4
     - Scan shift was judged by total power only. Its current flows in other
       places than in acquisition, in the east block above all, which has no
       core supply pad on its own edge, so a drop over 1.6% there goes unseen.
     - medium
     - The static IR analysis runs a second time with scan-shift activity,
       each rail against the same 1.6%.
     - static IR analysis with scan-shift activity on the final layout,
       next to signoff ir
