Routes 3 and 4, sign-off timing and layout
==========================================

Both databases were copied aside after the final stage and judged with the
sign-off command on the copies, one group at a time::

    signoff run signoff/efp_chip.toml -D results=build/snap3 --only timing
    signoff run signoff/efp_chip.toml -D results=build/snap3 --only layout,decks
    signoff run signoff/efp_chip.toml -D results=build/snap4 --only timing
    signoff run signoff/efp_chip.toml -D results=build/snap4 --only electrical

Route 3 is the flow of commit b69b94f (the clear request registered in each
bank, finger pad straps, repair margins and the first ADC clock balancing).
Route 4 is commit f1456a2, which reads the ADC clock latency at the slow
corner alone and splits clock nets over eight loads.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 3
     - route 4
   * - setup slack, worst mode and corner (ns)
     - -0.331
     - +0.741
     - +0.346
   * - hold slack, worst mode and corner (ns)
     - +0.042
     - -3.426
     - +0.053
   * - ADC port register, worst distance from the clk_adc mean, slow (ns)
     - 0.865
     - 2.690
     - 0.889
   * - clock nets over a fanout of 8
     - 
     - 6
     - 0
   * - core pins over the 1 ns slew limit, slow
     - 
     - 8
     - 8

The clear broadcast no longer limits setup: the far-bank path that failed on
route 1 now starts at the bank's own copy of the request.

On route 3 the ADC balancing read some registers' latency from the fast
corner and put up to five delay cells in front of registers that were
already late, so the falling-edge capture registers came 2.69 ns after the
mean and missed hold from the pins by 3.4 ns. Route 4 fixed the measurement.
Its capture registers lie within 0.39 ns of each other (rise 2.53 to 2.59 ns,
fall 2.87 to 2.91 ns), but the sign-off mean is taken over all 380 registers
of clk_adc, most of them FIFO words at about 1.92 ns::

    port_skew/func/slow_1p08V_125C/clk_adc: 0.88908 ns (at most 0.6),
      u_core.u_adc_rx.fall_q[19]$_DFF_P_/CLK at 2.913, mean 2.024

The tree stage therefore now lifts the whole clk_adc domain to the latest
capture register, with a fixed target (route 5).

The remaining slew misses are the board side of the output pads and eight
core pins at 1.01 to 1.03 ns. The pads' outside pins (``u_pad_*/pad``) are
listed under ``timing.macro_pin``, but the kit's bond-pad instances on the same
nets (``IO_BOND_*/pad``) are refused there ("matches no macro or pad pin")
and are still held to the SDC's 1 ns, at up to 5.6 ns under the board load.

Layout and decks, route 3
-------------------------

Placement, grid, routing, macros, power, LVS (25 of 25) and static IR pass.
check_antennas finds no violation, so the antenna row of the pending list is
obsolete. The density part of the kit's deck still reports M5Fil.h (11
windows), M1Fil.h (6) and GFil.g (1, no GatPoly fill). The main deck had not
finished when this record was written.
