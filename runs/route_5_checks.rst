Route 5, own checks on the final layout
=======================================

``make checks`` ran on the final database, netlist and SPEF of route 5 (flow of
commit c6f0a93, fill of commit cf11576). Each script exits nonzero on a miss
and was seen to fail on a bad input first: a swapped chain link (scan shift),
a missing netlist, a cycle bound of 20,000 and a netlist with bank 3's fail
flags tied off (MBIST), a floorplan database without straps (shift power), an
unknown corner (clock report), and a pad list with an extra entry (bond pads).

Scan and memory BIST
--------------------

::

    chain 0 length 553 compared 570 mismatches 0 first_mismatch_cycle -1
    ...
    chain 7 length 552 compared 571 mismatches 0 first_mismatch_cycle -1
    SCAN SHIFT PASS

    PASS  balance: lengths 552 to 553, 0.18% apart (limit 2%)
    PASS  chain 7 box: 760 x 344 um, 4.5% of the core
    CHECK SCAN PASS

The MBIST run drives March C- through the TAP on the final netlist with the
kit's SRAM model, from three random start states and from all ones. DONE is
read 20,519 core cycles after RUN is set, and the march takes 20,480 cycles at
the macro pins. With ``--inject-fault`` (bank 3, address 0x2a5, bit 13 stuck at
1, in a run-time copy of the model) MBIST flags bank 3 on both ports and no
other bank. Both runs print ``MBIST SIM PASS``. The simulation is zero-delay
and two-state, so the macros' setup and hold are not exercised here.

Power, drop and leakage
-----------------------

::

    mode    power mW  pads mW rail   drop mV  x1.25 mV  % 1.2 V % 1.08 V result
    func      136.80     0.03  VDD      5.99      7.49     0.62     0.69   pass
    func      136.80     0.03  VSS      6.01      7.51     0.63     0.70   pass
    shift      16.63     0.01  VDD      0.91      1.14     0.09     0.11   pass
    shift      16.63     0.01  VSS      0.94      1.18     0.10     0.11   pass

Scan shift toggles every scan flop 0.5 times a 40 ns cycle with the macros
deselected. The functional figure uses OpenSTA's default activity (0.1 a
cycle) with every macro reading and writing each cycle, since no bench run
writes a VCD for this script. The sources are the core supply pads' straps.
Shift power is an eighth of the workload's, and its worst drop lies in the
channel, not in the east block that review case S4 named.

Estimated leakage by chain region, typical corner: 0.89 to 1.99 uA, 12.5 uA in
all, of which the macros take 6.4 uW. The pads have no leakage in their Liberty.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - slow min / mean / max (ns)
     - fast min / mean / max (ns)
   * - clk_core
     - 4040
     - 1.988 / 2.967 / 3.921
     - 0.918 / 1.379 / 1.880
   * - clk_adc
     - 380
     - 2.025 / 2.948 / 3.190
     - 0.921 / 1.312 / 1.409
   * - clk_tck
     - 64
     - 1.860 / 1.945 / 2.662
     - 0.843 / 0.889 / 1.182
   * - clk_spec
     - 37
     - 4.480 / 4.486 / 4.490
     - 2.029 / 2.037 / 2.044

Utilization is 55.47% (577,641 um2 of cells in 30,543 instances and 2,641,673
um2 of macros over a core of 5,803,563 um2). The spread on clk_core comes from
the gated bank branches against the free-running macro and readout branches.

Bond pads
---------

All 21 bond pads on output nets are driven by one listed output pad and see
2.812 ns (16 mA pads) or 5.595 ns (4 mA pads) at the slow corner, below the
3.749 ns and 7.46 ns at the pads' outside pins.
