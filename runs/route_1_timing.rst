First routed database, sign-off timing
======================================

The first routed database (clock tree with the SRAM clock lead, global route
with no overflow, detailed route with zero router violations, written at
18:10 from the flow of commit 00ef785 plus the clock tree, route and finish
settings of the following commit) was timed by the sign-off command alone::

    signoff run signoff/efp_chip.toml --only timing

It reads the database afresh, extracts parasitics and times each of the three
modes at the slow, typical and fast corners one corner per session.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - worst item
   * - parasitics, corners, constrained, sdc, exceptions
     - PASS
     -
   * - slack
     - FAIL, 61 of 63
     - setup -0.331 ns in func and mbist at the slow corner, 2 of 10,394 endpoints
   * - clocks
     - FAIL, 34 of 36
     - ADC port register skew 0.865 ns against 0.6 ns
   * - electrical
     - FAIL, 10 of 28
     - slew on 769 pins at slow, capacitance on 6 SRAM DOUT pins (86 fF against 64 fF)

The setup misses are the readout's clear broadcast into the far bank::

    setup/func/slow_1p08V_125C: -0.33124 ns,
      u_core.u_readout.clear_valid$_DFF_PN0_/Q to u_core.g_bank[9].u_accum.b_din[21]$_SDFF_PP0_/D

``clear_valid`` leaves the readout at the east end and reaches every bank's
port B data register through one cycle; the bank registers near the far end
need a local register stage or a replicated driver. Hold is met at every corner
(worst +0.042 ns). The ADC port skew comes from the falling-edge capture
registers sitting on a different branch than the rising ones (2.849 ns against
a mean of 1.984 ns), which the tree must balance at the pads. The slew misses
start at the bond-pad side of the tri-state pads (``spi_miso``, ``jtag_tdo``)
and at the hold-buffer chains; the DOUT capacitance misses are the macros'
long pin wires into the channel.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (flow estimate)
     - routed (sign-off)
   * - setup slack, slow
     - +0.911 ns
     - -0.331 ns
   * - hold slack, all corners
     - -0.655 ns before repair
     - +0.042 ns
   * - timed endpoints
     - 
     - 32,639

These figures are from one run and have not been repaired yet.
